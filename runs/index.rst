==========
Run table
==========

Every run that decided something is listed here, newest last. Slack is the
setup WNS and TNS at SS; hold, overflow and DRC are given once the flow
reaches the clock tree and routing.

====  =============  ===========  =========  ============  ===========  ======  ========  =========  ==================
run   level          stage        WNS (ps)   TNS (ns)      hold (ps)    overfl  DRC       area um2   record
====  =============  ===========  =========  ============  ===========  ======  ========  =========  ==================
r01   mdet_part      synthesis    (-275)     (-1,107)      not run      -       -         51,937     r01_trial_synthesis
r02   mdet_part      placement    -64.7      -22.7         not run      -       -         31,632     r02_placement
r02   shrike_mdet    placement    -74.3      -0.13         not run      -       -         206,858    r02_placement
r02t  mdet_part      placement    -0.22      -0.00044      not run      -       -         32,192     r02_partition_timing
ci    mdet_part      placement    -0.22      -0.00044      not run      -       -         32,192     CI of 54086fb
ci    shrike_mdet    placement    +43.2      0             not run      -       -         211,164    CI of 54086fb
r03   mdet_part      final        +5.5       0             +8.6         0       0         33,647     r03_route
r03   shrike_mdet    global rte   -209.6     -0.82         +2.8         1,957   4         -          r03_route
r05   both           coverage     -          -             -            -       -         -          r05_coverage
r07   both           netlist sim  -          -             -            -       -         -          r07_netlist_simulation
r08   shrike_mdet    flat, func   -182.1     -1.06         +6.2         -       -         -          r08_flat_timing
r06   both           equivalence  -          -             -            -       -         -          r06_equivalence
r08   shrike_mdet    flat, F      -3.31      -0.0033       +0.99        -       -         -          r08_flat_timing
r10   mdet_part      final        +0.3       0             +6.2         -       0         33,972     r10_top_route
r10   shrike_mdet    final (E)    -1.5       -             +6.7         -       0         -          r10_top_route
r10   shrike_mdet    final (F)    +10.2      0             +6.5         -       0         -          r10_top_route
r11   both           RTL freeze   -          -             -            -       -         -          r11_rtl_freeze
r12   both           sign-off     met        -             met          -       0         -          r12_signoff
r13   both           bench        -          -             -            -       -         -          r13_bench_length
r14   both           mutants      -          -             -            -       -         -          r14_mutants
r15   mdet_part      final        +5.7       0             +5.4         -       0         -          r15_closure_layout
r15   shrike_mdet    final        +8.0       0             +8.5         -       0         -          r15_closure_layout
r15   shrike_mdet    flat, final  +5.67      0             +8.47        -       -         -          r15_closure_layout
r16   both           sign-off     met        -             met          -       0         -          r16_signoff
r17   mdet_part      sign-off     +9.9       0             +7.8         -       0         -          r17_measurements
r18   both           mutants      -          -             -            -       -         -          r18_mutants
r19   shrike_mdet    final, grid  +18.0      0             +11.3        -       0         -          r19_top_ir
r20   shrike_mdet    hand-off     -          -             -            -       -         -          r20_handoff
r21   shrike_mdet    final        +7.5       0             +8.2         -       0         -          r21_top_signoff
r22   shrike_mdet    IR stand-in  -          -             -            -       -         -          r22_ir_standin
r23   shrike_mdet    scan inputs  -          -             -            -       -         -          r23_scan_inputs
r24   mdet_part      final        +0.2       0             +11.8        -       0         -          r24_candidate
r24   shrike_mdet    final        +30.8      0             +13.9        -       0         -          r24_candidate
r25   mdet_part      release      +5.59      0             +11.75       -       0         -          r25_release
r25   shrike_mdet    release      +32.18     0             +12.55       -       0         -          r25_release
r26   mdet_part      final        +0.4       0             +10.3        -       0         -          r26_power_candidate
r26   shrike_mdet    final        +21.5      0             +14.8        -       0         -          r26_power_candidate
r26   both           flat, func   +0.35      0             +10.27       -       -         -          r26_power_candidate
r27   mdet_part      release 1.1  +5.35      0             +10.06       -       0         -          r27_release_1_1
r27   shrike_mdet    release 1.1  +48.95     0             +9.52        -       0         -          r27_release_1_1
r28   mdet_part      final        +4.4       0             +12.0        -       0         -          r28_spare_candidate
r28   shrike_mdet    final        +33.6      0             +10.2        -       0         -          r28_spare_candidate
r29   mdet_part      release 1.2  +4.86      0             +11.81       -       0         -          r29_release_1_2
r29   shrike_mdet    release 1.2  +22.32     0             +4.91        -       0         -          r29_release_1_2
r29   both           flat, func   +4.44      0             +9.80        -       -         -          r29_release_1_2
r30   changed top    change       +25.63     0             +5.28        -       -         -          r30_change_development
r31   mdet_part      release 1.3  +4.86      0             +11.81       -       0         -          r31_release_1_3
r31   shrike_mdet    release 1.3  +22.32     0             +4.91        -       0         -          r31_release_1_3
r31   both           flat, func   +4.44      0             +9.80        -       -         -          r31_release_1_3
r31   both           modes        -          -             -            -       -         -          r31_release_1_3
====  =============  ===========  =========  ============  ===========  ======  ========  =========  ==================

The r01 slack is synthesis's path report for two lanes, before any repair,
in parentheses because it is not a layout figure. The overflow of r03 counts
tracks over the capacity less its 25% adjustment; no edge is short of real
tracks. The r03 partition figures are the flow's own after extraction.
