================================================
r12 Whole sign-off runs of the partition and top
================================================

1. What was run
===============

Each level's sign-off configuration was run whole, with two cores and
``--record``, on a layout from an empty build folder:

* the partition: ``signoff run signoff/mdet_part.toml -D build=<folder> -j 2
  --record`` on the RTL of commit ``e06ffeb`` and the flow of ``5609693``.
  Every later clean build gave the same final DEF byte for byte, so the run
  judges the partition that the final flow builds;
* the top: ``signoff run signoff/shrike_mdet.toml -D build=<folder> -j 2
  --record`` on the layout of commit ``a2356f3`` (run E of r10), with the
  partition's GDS of the run above.

The two runs shared the machine with each other and with a CI trial, so
their times are long: the partition's ran for more than three hours and the top's for more than two, and neither had ended when this record was written, so neither gave its verdict line or wrote ``runs/signoff.csv``.

2. Partition
============

The partition's checks are listed below.

=============  ======  ==========================================================
check          result  items, note
=============  ======  ==========================================================
lock           PASS    2 of 2
design, size   PASS    14 of 14, 2 of 2 (126,130 synthesized cells)
structure      PASS    6 of 6
placement      PASS    4 of 4
equiv          PASS    6 of 6, compared with ``scan_en`` at 0
crossings      PASS    4 of 4
lvs            PASS    7 of 7, the SRAMs as black boxes, metal traced to the pins
grid           PASS    7 of 7
power          PASS    3 of 3, activity without cell delays, macros as stated
macros         PASS    11 of 11
electrical     PASS    19 of 19
parasitics     PASS    3 of 3
slack          PASS    54 of 54, every mode at SS and FF
corners        PASS    14 of 14
bench          PASS    15 of 15, through the top's bench in all four copies
coverage       PASS    100% of lines, 99.5% of branches
routing        PASS    6 of 6
ir             FAIL    0.94% (VDD) and 1.11% (VSS) against 0.8%
rtl            FAIL    704 registers of the rotation differ in next state
antenna        N/A     the kit has no antenna rules
gatesim, drc,  -       not ended
clocks, sdc,
constrained,
exceptions,
mutants,
goals, record
=============  ======  ==========================================================

3. Top
======

The top's checks are listed below.

=============  ======  ==========================================================
check          result  items, note
=============  ======  ==========================================================
lock, design,  PASS    2, 14, 2 (24,163 synthesized cells), 6 and 4 of as many
size,
structure,
placement
grid           PASS    7 of 7
crossings      FAIL    4 of 8: two unlisted crossings, an entry that matched
                       nothing, and ``ring_rst_n`` through the reset
                       synchronizer's test bypass
equiv, rtl     FAIL    5 of 6 each: 16 scan inputs of the partitions
lvs            PASS    7 of 7, the partitions traced to their pins
routing        PASS    6 of 6
power          PASS    4 of 4
ir             FAIL    2.12% (VDD) and 2.95% (VSS) against 1.6%
bench          PASS    17 of 17
macros         PASS    11 of 11
electrical     FAIL    18 of 19: ``scan_clk`` meets logic with no port buffer
parasitics     PASS    3 of 3
slack          PASS    every timing item (66 of 67; the 67th is the pending row
                       of the flow's -1.5 ps, under which nothing failed)
corners        PASS    14 of 14
coverage       PASS    100% of lines, 99.6% of branches
antenna        N/A     the kit has no antenna rules
constrained,   PASS    26, 31 and 3 items
sdc,
exceptions
clocks         PASS    21 of 21
gatesim        FAIL    0 of 24: the lane's assertion ``qr_timing`` fires from
                       random starts
drc, mutants,  -       not ended
goals,
levels,
record
=============  ======  ==========================================================

4. Misses and their causes
==========================

The partition's drop lies where the rows end at the halo of the first
channel memory macro (clock buffer ``clkbuf_leaf_3_clk`` at 66.5, 86.7 um):
those row ends are fed along the 18 nm M1 and M2 rails from the M5 strap
5.4 um away. An M5 strap at each halo edge, or a denser M5 pitch there, is
the next step; it changes the partition's grid and its layout.

The rotation's 704 registers hold the sum and carry halves of carry-save
cuts, which synthesis rebuilds: each half differs bit by bit while their
sum is the RTL's. The equivalence checker proves the whole partition with
registers free (r06), and the notes of the sign-off command's kit page
advise a ``[[retimed]]`` entry for such registers. The entry was added to
the partition's configuration after the run.

At the top, the 16 scan inputs of the partitions are fed by the top's
chain segments in the layout and by the ``scan_in`` pins in the RTL.
``[[inserted]]`` names the top's own ports, and whether it can also name a
macro's pins was not tried. ``make equiv`` proves the top with those pins
joined as in the RTL.

The top's drop lies at the east column's delay-buffer macros. The run's
bump map gave 1,960 VDD feed points and 392 VSS ones: pdngen's offset
places a strap's centre, so every pair stood half a strap off its bump line
and each VSS bump's pad lay mostly over the VDD strap. Summed with the
partition's at 1.25 times the workload's power, the drops are 3.82% (VDD)
and 5.07% (VSS) against 3%. These sums were taken by hand from the runs'
logs, and ``scripts/ir_sum.py`` was run on report files written from the
same lines, since neither run wrote its report; it was seen to fail on a
report that lacks the VSS item.

Gate-level simulation of the top starts its netlist from three random
states and from all ones, with the partitions as their RTL. The pipelined
partition reset (``part_reset_n``) then starts at 1, so the lane's
assertions are enabled for a few cycles on a random state before the first
reset reaches them, and ``qr_timing`` fires in every run. The bench passes
from zeros. Holding the lane's assertions off until a reset has been seen
is an RTL change after the freeze, with this run as its reason, and was not
made.

The crossing ``reset/rst_n`` fails because the check takes ``ring_rst_n`` as
reaching the held configuration registers of the ring through the test
bypass of the ring's reset synchronizer (``rst_out_n = test_mode ? rst_in_n
: stage``). In the functional and MBIST modes ``scan_mode`` is 0, but the
check reads the structure. Mending it means a synchronizer whose bypass
the check can follow, or a crossing entry of its own, and was not done.

5. Changes after the runs
=========================

The top's configuration gained two crossing entries after the run (the ring
domain's synchronized reset into a core reset synchronizer, and the ring's
scan chain into a partition chain), and ``mbist_mode``, which case analysis
holds in every mode, left the synchroniser entry. A run of ``--only
crossings`` on the same layout then passed 9 of 10 items. The top's grid
offsets were corrected, so that each bump's gap lies under the bump line
(the run's bump map gave 1,960 VDD feed points and only 392 VSS ones,
because each pad lay mostly over the other net's strap), and ``scan_clk``
gets a port buffer. These two changes were built through routing
(a clean build of commit ``61e8a39``: top +10.2 ps setup and +6.5 ps hold, 0 router markers) and were not judged by sign-off in this record.
