# ============================================================================
# row_end_straps.tcl : M5 strap pairs at rows ending on macro halos
# ============================================================================

# A row that ends at a macro's halo is fed along its M1 and M2 rails from one
# side only, which gave the partition's worst drop. Each such row end gets a
# strap pair unless a regular pair stands within ROW_END_REACH of it.
proc add_row_end_straps {grid layer width spacing pitch offset reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_left  [expr {[$core xMin] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set pair  [expr {2 * $width + $spacing}]
    set clear 0.2

    # Row ends inside the core, with the side on which the rows lie
    set ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left  [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {$left > $core_left + $pitch} { dict set ends [format %.3f $left] rows_right }
        if {$right < $core_right - $pitch} { dict set ends [format %.3f $right] rows_left }
    }

    set added 0
    dict for {edge side} $ends {
        # Pair's near edge 0.1 um inside the rows
        if {$side eq "rows_left"} {
            set pair_left [expr {$edge - 0.1 - $pair}]
        } else {
            set pair_left [expr {$edge + 0.1}]
        }

        # Regular pairs, first strap centred at core_left + offset + k * pitch
        set k [expr {round(($pair_left + $width / 2 - $core_left - $offset) / $pitch)}]
        set needed 1
        foreach step {-1 0 1} {
            set regular_left [expr {$core_left + $offset + ($k + $step) * $pitch - $width / 2}]
            set regular_right [expr {$regular_left + $pair}]
            if {$side eq "rows_left"} {
                set inside [expr {$regular_right <= $edge && $edge - $regular_right <= $reach}]
            } else {
                set inside [expr {$regular_left >= $edge && $regular_left - $edge <= $reach}]
            }
            if {$inside} { set needed 0 }

            # Keep clear of a regular pair that stands close by
            if {$regular_right + $clear > $pair_left && $regular_left - $clear < $pair_left + $pair} {
                if {$side eq "rows_left"} {
                    set pair_left [expr {$regular_left - $clear - $pair}]
                } else {
                    set pair_left [expr {$regular_right + $clear}]
                }
            }
        }
        if {!$needed} { continue }

        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset [expr {$pair_left + $width / 2 - $core_left}] -number_of_straps 1
        incr added
    }
    puts "row-end strap pairs: $added of [dict size $ends] row ends"
}
