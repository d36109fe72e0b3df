# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Arguments
lassign $argv top file_list sdc out_dir
set black_boxes [lrange $argv 4 end]
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set threads  [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macro_libs [lmap name {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    string cat $platform/lib/NLDM/$name.lib
}]

# Every flop must have a scan twin (DFFHQN to SDFH), so the DFFHQx4 with Q, the
# falling-edge flops and the latches are barred. Scan flops come from the flow.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
}
read_liberty -dont_use $barred {*}$cell_libs {*}$macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef {*}[lmap name {fakeram_256x128 fakeram7_64x256 fakeram_256x64} { string cat $platform/lef/$name.lef }]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity for the RTL comparison of sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The ingress storage holds 24 vectors of 192 bits in registers.
set_memory_limit 8192

# SLVT cells may be at most 28% of a level: price their leakage at four times the
# default, which leaves room for the cells that repair adds in layout.
set_layout_estimate -figures {leak_price 0.16}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list

set read_options [list -top $top]
foreach module $black_boxes { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $out_dir/reports
write_netlist $out_dir/synth.v
write_register_record $out_dir/reports/registers.tsv
report_results                  > $out_dir/reports/results.rpt
report_cell_usage -flat         > $out_dir/reports/cell_usage.rpt
report_checks -path_count 20    > $out_dir/reports/worst_paths.rpt
report_estimate -path_count 20  > $out_dir/reports/estimate.rpt
