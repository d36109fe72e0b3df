===========================================
r16 Sign-off runs of the closure layouts
===========================================

1. What was run
===============

Every run below judged the final build of the closure flow (section 8 of
r15): the partition of commit ``f60d45d``'s flow, which is byte for byte
that of ``4960eeb``, and the top of ``dde9661``, whose grid was judged
first on a scratch build. Each run was started from a worktree of the
commit named, with ``-D build=<folder>`` pointing at the build, so that
later edits of the working tree could not reach it.

The runs are listed below.

* Partition, whole: ``signoff run signoff/mdet_part.toml -j 6 --record`` at
  commit ``4960eeb``. Killed by the kernel after 69 minutes.
* Top, whole: ``signoff run signoff/shrike_mdet.toml -j 8 --record`` at
  commit ``50ccf03``. Stopped after 25 minutes.
* Partition, remaining checks: ``--only gatesim,clocks,sdc,constrained,
  exceptions,routing,goals,mutants,ir -j 3`` at commit ``f60d45d``
  (section 3).
* Top, every check but drc, mutants, levels and record: ``--only``, ``-j 5``,
  at commit ``dde9661`` (section 4), and ``--only gatesim`` again at commit
  ``0364a40``.
* Top, ir on three grids: ``--only ir`` on scratch builds (section 5).

The partition's whole run was killed by the kernel's out-of-memory handler
after 69 minutes (its own process held 10.6 GB), while the top's whole run,
a CI trial and the project's own netlist simulations ran beside it. It had
then given 17 verdicts; the rest were run again with ``--only``. The top's
whole run was stopped after 25 minutes, once it was clear that its drc check
could not end within the session: it cuts 512 windows of 10 um, and the 36
windows that the partition's run finished took a median of 424 s and a mean
of 499 s each on one core, which puts the top's drc near 70 core-hours.
Every other check of the top was run with ``--only``.

2. Partition, whole run
=======================

The times are those at which each check ended, from the start of the run.

=============  ======  =========  ==========================================
check          result  ended (s)  items, note
=============  ======  =========  ==========================================
lock           PASS    0          2 of 2
size           PASS    130        2 of 2 (126,454 synthesized cells)
design         PASS    145        14 of 14
structure      PASS    158        6 of 6
placement      PASS    185        4 of 4
grid           PASS    223        7 of 7
coverage       PASS    456        100% of lines, 99.47% of branches
crossings      PASS    526        4 of 4
bench          PASS    1,253      15 of 15, through the top's bench in all
                                  four copies
lvs            PASS    1,311      7 of 7
equiv          PASS    1,984      6 of 6
macros         PASS    2,126      11 of 11
electrical     PASS    2,746      19 of 19
parasitics     PASS    2,759      3 of 3
slack          PASS    2,771      54 of 54, every mode at SS and FF
corners        PASS    2,774      14 of 14
rtl            FAIL    3,518      7 of 8: every comparison passed (the
                                  rotation's registers under
                                  ``[[retimed]]``); the one failing item
                                  is the stale pending row
power          PASS    3,706      3 of 3, over the workload's full-load
                                  window (387 to 1,127 ns)
=============  ======  =========  ==========================================

3. Partition, remaining checks
==============================

The partition's remaining checks (gatesim, clocks, sdc, constrained,
exceptions, routing, goals, mutants, ir) were started with ``--only`` at
``-j 3`` on commit ``f60d45d``, beside the top's runs. Gate-level simulation
of the partition runs the top's bench with four netlist copies, 96 runs in
all, and the run had given no verdict when this record was written, about
55 minutes later. Its gatesim also ran on the bench before the fault-path
and assertion fixes of ``0364a40``, which it will need as the top did. The
partition's ir check was run on the earlier build of ``a1927ab`` (r15,
section 3): 0.520% (VDD) and 0.510% (VSS).

4. Top
======

The top's whole run gave these verdicts before it was stopped:

=============  ======  =========  ==========================================
check          result  ended (s)  items, note
=============  ======  =========  ==========================================
lock           PASS    0          2 of 2
placement      PASS    68         4 of 4
size           PASS    68         2 of 2
structure      PASS    79         6 of 6
design         PASS    119        14 of 14
equiv          PASS    666        6 of 6, the partitions' scan inputs held
grid           PASS    812        7 of 7
parasitics     PASS    1,426      3 of 3
electrical     FAIL    1,481      19 of 20: every electrical item passed
                                  (``scan_clk`` has its port buffer); the
                                  failing item is the stale pending row
=============  ======  =========  ==========================================

The top's run of every other check but drc, mutants, levels and record
(``--only``, commit ``dde9661``, 26 checks) gave the verdicts below, in
order of their end:

=============  ======  =========  ==========================================
check          result  ended (s)  items, note
=============  ======  =========  ==========================================
lock, size,    PASS    0 to 119   as in the whole run
structure,
design,
placement
equiv          PASS    475        6 of 6
grid           PASS    762        7 of 7
parasitics     PASS    1,762      3 of 3
electrical     PASS    1,764      19 of 19
corners        PASS    1,774      14 of 14
slack          PASS    1,777      72 of 72, every mode at SS and FF
crossings      PASS    1,793      9 of 9: the reset synchronizers without a
                                  bypass are followed in every mode
coverage       PASS    1,919      100% of lines, 99.64% of branches
bench          PASS    2,041      17 of 17
rtl            PASS    2,043      6 of 6
routing        PASS    2,105      6 of 6
macros         PASS    2,106      11 of 11
lvs            PASS    2,171      7 of 7
gatesim        OPEN    2,239      11 of 24: see below
power          PASS    2,386      4 of 4, over the full-load window
ir             OPEN    2,686      1.79% (VDD), 1.85% (VSS) against 1.6%,
                                  under its pending row (section 5)
clocks         PASS    3,810      21 of 21
sdc            PASS    3,812      31 of 31
goals          PASS    0          4 of 4: throughput 0.5039, latency 480,
                                  die area 245,815 um2
constrained    PASS    3,810      26 of 26
exceptions     PASS    3,809      3 of 3
=============  ======  =========  ==========================================

The run ended with ``SIGNOFF PARTIAL shrike_mdet (not signed off): 24
passed; open: gatesim, ir``.

Gate-level simulation failed in two ways. The MBIST run found none of its
four stuck cells on either netlist from any start, because the flattened
netlists rename the top's instances (``u_u_delay_buffer``, ``u_u_part3``)
and print escaped names with a backslash and a closing space, so the
memory models never matched the bench's fault paths. And the lane's
``qr_timing`` fired 2 ns after the random start of seed 1 in every run on
the final netlist: the pipelined partition reset started low for one edge
and then high, the assertion flag took that as a reset, and the lanes'
synchronous resets had cleared nothing behind it. The fault paths are now
named below ``dut`` and compared without escapes, and the flag waits for
two edges in a row with the reset low (commit ``0364a40``). A run of
``--only gatesim`` on the same layout with that commit passed 24 of 24 in
315 s.

5. The top's IR drop on three grids
===================================

Each grid was built through the final stage on a scratch build and judged
with ``--only ir`` and a bump map of that build. Drops are at the
workload's full-load power, against the top's share of 1.6%.

============================================  ========  ========  ==========
grid                                          VDD       VSS       worst at
============================================  ========  ========  ==========
2 um M9 strap groups, bumps feeding every     2.02%     2.36%     ``u_sram1``
strap under their pad (``bf0bc94``)
and dense M5 (0.216 um, 1.62 um pitch) and    1.66%     2.82%     ``u_sram1``
M6 (2.7 um pitch) over the four macros
M8 and M9 groups also halfway between the     1.79%     1.85%     ``u_sram1``
bump lines (``dde9661``)
============================================  ========  ========  ==========

On the first grid the drop lay over the whole east column between the
second and sixth bump rows (1 to 2%), while the spine stayed near 1% and
the column's ends near 0.05%. Each resistor's current times an estimate of
its resistance
put the largest single drops in M9 between bumps (up to 6.9 mV a segment),
the V5 cuts (6.4 mV), M5 (4.9 mV), M6 (4.6 mV) and M7 (4.0 mV), so no one
layer holds the drop. The third grid is kept. With the partition's 0.52%
and 0.51%, the sum at 1.25 times the workload's power is 2.89% (VDD) and
2.95% (VSS), within the specification's 3%, while the top's own share is
exceeded.

6. Hand-off
===========

``make handoff`` on the final build (two threads a session, 72 minutes
beside the other runs) wrote every view, and its model check failed 15
rows: the register arcs of ``rst_n`` and ``ring_rst_n`` in func and mbist at
every corner (326 to 539 ps, the SDC's latency-free bound, which Liberty
cannot carry) and ``scan_in[3]``, ``[8]`` and ``[11]`` in shift at SS (8.2 to
9.0 ps against the 8 ps tolerance). The rows of ``chest_valid`` and
``chest_rb[8]`` seen on the layout of ``61e8a39`` did not recur.

7. Not run
==========

drc, levels and record at both levels, and the checks of section 3 that
had not ended. The front checks were run again on the bench of ``0364a40``
with ``--only lock,design,bench,coverage,mutants``: the partition passed
every one, its mutants 26 of 30 with 19 of 20 in control logic (710 s). No whole run gave a verdict line or
wrote ``runs/signoff.csv``. Running the whole runs again needs the machine
to itself, one level at a time, with ``-j`` kept to what memory allows
(the partition's own process held 10.6 GB), and the top's drc needs several
sessions at this window time.
