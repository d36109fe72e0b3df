=============================================
r17 Sign-off run times and memory, partition
=============================================

1. What was run
===============

The earlier whole runs (r16) were lost to the way the machine was used: the
partition's run was killed for memory beside the top's run, a CI trial and
netlist simulations, and the drc window time of r16 (median 424 s) was
taken on that loaded machine. This record measures the parts of a whole
run on a quieter machine and then gives the partition's whole run.

Every sign-off run below was started from a worktree of the commit named,
on the final build of the partition (the layout of ``dde9661``'s flow,
``/var/cache/shrike-build8``). Wall times come from GNU time. Memory is the
summed resident size of the run's process tree, sampled every 5 s, which
counts shared pages more than once and so errs high. GNU time's maximum
resident size is that of the largest single process.

=========================================  ========  ====  ==========  =========  ==========
run                                        commit    -j    wall        peak tree  largest
                                                                       memory     process
=========================================  ========  ====  ==========  =========  ==========
one drc window of the partition, alone     -         1     86 s        -          0.45 GB
one drc window of the top, alone           -         1     82 s        -          0.46 GB
partition, ``--only drc``                  2fae20c   14    25 min 12   9.1 GB     4.7 GB
partition, ``--only gatesim``              2fae20c   14    12 min 55   9.8 GB     4.5 GB
partition, whole run with ``--record``     f6a8e79   12    80 min 45   41.2 GB    16.0 GB
=========================================  ========  ====  ==========  =========  ==========

The two single windows were run side by side on the otherwise idle machine,
each with the deck and window that an earlier drc check had cut (window 0
of each level), so they show one window's cost without load.

2. DRC windows
==============

The partition's drc check cuts 103 of the die's 512 windows of 10 um. With
``--only drc`` at ``-j 14`` the export of the layout and the cutting took
about 6 minutes, and the windows then ran 14 at a time.

=================  =======  ======  ======  ======  ======
windows            median   p10     p90     least   most
=================  =======  ======  ======  ======  ======
103 (partition)    174 s    76 s    217 s   8 s     237 s
=================  =======  ======  ======  ======  ======

From 7 minutes in, three other jobs shared the machine (a load of 20 to 43
on 15 cores), so each window ran at about half a core. A window alone takes
86 s in 0.45 GB, so 14 windows at a time need about 6.5 GB, and drc is
bound by cores, not memory. The top's 512 windows come to about 12 core-hours,
or under an hour at 14 windows at a time, far from the 70 core-hours that
r16 estimated from its loaded machine.

The check passed: the deck's 258 rules leave 55,541 markers in 13 rule
classes that stock blocks break too, and none in any other class. The
partition's pending row for drc was removed.

3. Gate-level simulation
========================

The partition's gatesim check builds the top's bench with the partition's
netlist flattened into each of the four copies, once for the synthesized and
once for the final netlist. Each build takes about 7 minutes in one
Verilator process of up to 9.8 GB and 2 minutes of C++ compilation; each of
the 24 runs then takes 3 to 13 s. The run with ``--only`` at ``2fae20c`` gave
22 of 24: ``test=mbist`` failed from every start on both netlists.

The flattening names the partition's instances with a second prefix
(``u_u_chan_mem.g_macro[5].u_sram.u_macro``), so the bench's stuck cells in
the partition's macros matched no model and the MBIST result lacked their
fail bits::

    ERROR run mbist segment 0 cycle 579: per-macro MBIST fail bits 40000000000, expected 42800000008

The fault package now takes the second prefix off each name (``f6a8e79``).
A scratch build of the synthesized netlist with the mended package passed
``test=mbist`` from seed 1, and the whole run below passed 24 of 24.

4. Partition, whole run
=======================

``signoff run signoff/mdet_part.toml -j 12 --record`` at ``f6a8e79`` ended
in **SIGNOFF PASS** with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, record). Its 16 main figures went into
``runs/signoff.csv``. The times are those at which each check ended.

=============  ======  =========  ==========================================
check          result  ended (s)  items, note
=============  ======  =========  ==========================================
lock           PASS    0          2 of 2
design         PASS    86         14 of 14
size           PASS    101        2 of 2 (126,446 synthesized cells)
placement      PASS    115        4 of 4
structure      PASS    148        6 of 6
grid           PASS    169        7 of 7
bench          PASS    186        15 of 15, through the top's bench
coverage       PASS    197        100% of lines, 99.47% of branches
crossings      PASS    469        4 of 4
equiv          PASS    530        6 of 6
mutants        PASS    729        26 of 30 (bar 26), control 19 of 20
lvs            PASS    1,106      7 of 7
macros         PASS    1,454      11 of 11
electrical     PASS    2,044      19 of 19
parasitics     PASS    2,048      3 of 3
slack          PASS    2,062      54 of 54 (setup +9.9 ps, hold +7.8 ps)
corners        PASS    2,066      14 of 14
gatesim        PASS    2,365      24 of 24
rtl            PASS    2,697      7 of 7
power          PASS    3,069      157.7 mW over the full-load window at TT
routing        PASS    3,117      6 of 6
drc            PASS    3,178      only stock rule classes, 103 windows
ir             PASS    3,372      0.50% (VDD), 0.47% (VSS) against 0.8%
exceptions     PASS    4,810      3 of 3
constrained    PASS    4,812      26 of 26
clocks         PASS    4,812      15 of 15
sdc            PASS    4,813      29 of 29
goals          PASS    0          1 of 1
=============  ======  =========  ==========================================

Three single-threaded timing sessions (func, shift and mbist at SS) that
serve exceptions, constrained, clocks and sdc started near 2,050 s and ran
for about 46 minutes, so they, not drc, set the run's length. From 2,100 s
on, nothing else of the run was left beside them.

The summed memory of the run's tree, taken at its highest in each five
minutes, is listed in the next table.

===========  ==========  ==================================================
minutes      peak (GB)   what ran
===========  ==========  ==================================================
0 to 5       15.9        the run's own process, layout export
5 to 10      34.5        timing sessions of every mode and corner, crossings
10 to 15     41.2        gatesim's three Verilator builds beside five timing
                         sessions and the run's own 12 GB
15 to 20     37.3        the same, ending
20 to 35     35.2        lvs, macros, electrical
35 to 55     29.7        gatesim runs, rtl, power
55 to 80     19.9        drc, ir, then the three audit sessions (18.2)
===========  ==========  ==================================================

At 13.5 minutes the machine's free memory fell to 1 GB. A swap file of
24 GB was added then, and at most 3.5 GB of it was used. The run's peak of
41.2 GB at ``-j 12`` leaves less than the 4 GB to spare that a run needs
on this 48 GB machine, so ``make signoff`` runs the partition at ``-j 8``,
which holds at most eight tools at once against the ten or so of that peak.
That core count is chosen from this run and has not itself been measured.
The partition's drop over the full-load window, 0.50% and 0.47%, replaces
the figure of r15 in the IR report.

5. Open
=======

* The swap file was a guard added during the run, not part of the machine,
  and ``make signoff`` does not rely on it.
* The single-window times were taken on windows of an earlier layout of
  each level; the partition's window time in its own run came from a loaded
  machine.
