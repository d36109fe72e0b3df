# ============================================================================
# 2_scan_swap.tcl : flops to scan flops
# ============================================================================

set previous_stage 1_floorplan
source flow/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
set twins [dict create]
foreach {flop twin} $SCAN_FLOP_MAP {
    foreach vt {L R SL} {
        dict set twins ${flop}_ASAP7_75t_$vt [[ord::get_db] findMaster ${twin}_ASAP7_75t_$vt]
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The odb cannot swap masters whose pins differ, so each flop is rebuilt under
# its own name with the scan master. SI stays open until the chains are
# stitched after the first global placement.
set enable [$block findNet $SCAN_ENABLE_PORT]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [dict get $twins $master] $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
}

puts "Scan: $swapped flops swapped to scan flops"
foreach line $kept { puts "Scan: not swapped $line" }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results/2_scan_swap.odb
write_def $results/2_scan_swap.def
