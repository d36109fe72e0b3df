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

========================  =======================================  ==========
run                       command                                   end
========================  =======================================  ==========
partition, whole          ``signoff run signoff/mdet_part.toml      killed by
                          -j 6 --record`` (``4960eeb``)             the kernel
                                                                    at 69 min
top, whole                ``signoff run signoff/shrike_mdet.toml    stopped at
                          -j 8 --record`` (``50ccf03``)             25 min
partition, remaining      ``--only gatesim,clocks,sdc,constrained,  see 3
                          exceptions,routing,goals,mutants,ir``
                          ``-j 3`` (``f60d45d``)
top, all but drc          ``--only`` every check but drc,           see 4
                          mutants, levels and record, ``-j 5``
                          (``dde9661``)
top ir, three grids       ``--only ir`` on scratch builds           section 5
========================  =======================================  ==========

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

To be entered when the run ends.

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

The run of every check but drc is to be entered when it ends.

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

6. Not run
==========

drc, mutants, levels and record at the top, drc and record at the
partition. No whole run gave a verdict line or wrote ``runs/signoff.csv``.
