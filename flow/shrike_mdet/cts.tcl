# ============================================================================
# cts.tcl : partitions' registers on the top's mean clock latency
# ============================================================================

# Partition latency below its clock pin
set latency_file [open $::env(PARTITION_VIEWS)/${CTS_PARTITION_MASTER}_ss.latency]
set partition_latency [string trim [read $latency_file]]
close $latency_file

# Partition gaps in ps (top mean less partition mean)
proc partition_gaps {master pin_name internal} {
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_property $pin instance] ref_name] eq $master} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set own_mean [expr {$total / max(1, $count)}]
    set gaps [dict create]
    foreach inst [get_cells -filter "ref_name == $master" *] {
        set arrival [get_property [get_pins [get_full_name $inst]/$pin_name] arrival_max_rise]
        dict set gaps [get_full_name $inst] [expr {$own_mean - $arrival - $internal}]
    }
    return $gaps
}

# The tree balances a partition's clock pin with its view's latency range,
# which leaves the partition's registers a few ps ahead of the top's own mean.
# Both levels' port budgets count from that mean, so the gap is closed below.
set gaps [partition_gaps $CTS_PARTITION_MASTER $CTS_PARTITION_CLOCK_PIN $partition_latency]
dict for {name gap} $gaps {
    puts [format "Clock tree: %s registers %.1f ps from the top's mean" $name [expr {-$gap}]]
}

# Each partition has a leaf of its own. Where the gap is more than about a
# buffer's delay, a buffer at the clock pin takes the bulk of it. The cell
# that drives the pin is then sized to the size that brings the gap nearest
# to zero, in steps of a few ps.
set block [ord::get_db_block]
dict for {name gap} $gaps {
    set iterm [[$block findInst $name] findITerm $CTS_PARTITION_CLOCK_PIN]
    if {[llength [[$iterm getNet] getITerms]] != 2} {
        puts "Clock tree: $name shares its leaf, left as built"
        continue
    }
    set buffers 0
    while {$gap > $CTS_PARTITION_BUFFER_GAP && $buffers < 4} {
        insert_buffer -load_pins [list $name/$CTS_PARTITION_CLOCK_PIN] -buffer_cell $CTS_PARTITION_BUFFER \
            -buffer_name align_${name}_clk -net_name align_${name}_clk
        set gap [dict get [partition_gaps $CTS_PARTITION_MASTER $CTS_PARTITION_CLOCK_PIN $partition_latency] $name]
        incr buffers
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set best_master [[$driver getMaster] getName]
    set best_gap $gap
    foreach size $CTS_PARTITION_LEAF_SIZES {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set trial [dict get [partition_gaps $CTS_PARTITION_MASTER $CTS_PARTITION_CLOCK_PIN $partition_latency] $name]
        if {abs($trial) < abs($best_gap)} {
            set best_master $size
            set best_gap $trial
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $best_master]
    puts [format "Clock tree: %s, %d buffers at its clock pin, driver %s, registers %.1f ps from the top's mean" \
              $name $buffers $best_master [expr {-$best_gap}]]
}
estimate_parasitics -placement
