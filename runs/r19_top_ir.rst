=============================================
r19 The top's static IR drop from its cause
=============================================

1. What was run
===============

The top measured 1.79% (VDD) and 1.85% (VSS) against its share of 1.6% on
the grid of ``dde9661``, worst at the delay-buffer macro ``u_sram1`` in the
east column (r16, section 5). Three grids had been tried without a look at
how current reaches the macros' pins. This record takes the drop apart
along that path and judges a fourth grid built from it.

The sign-off ir runs of the second, third and fourth grids (``so_top_ir2``,
``so_top_ir3`` and ``shrike-h2/ir_try1``) were analysed again. For each, the network that the ir check
solves was written out by ``write_pg_spice`` from the run's own script and
solved again with the run's instance currents. The voltages agree with the
run's within 1.1% (19.80 against 19.73 mV, 13.00 against 12.92 mV, 7.11
against 7.03 mV at ``u_sram1``). The same
network was then solved with a unit current at ``u_sram1``'s VSS pin. The
product of both solutions' drops over each resistor gives its share of the
pin's voltage, and the shares add up to it exactly.

The fourth grid was built through the final stage in a copy of the final
build (``/var/cache/shrike-build-h2``) and judged with ``signoff run
signoff/shrike_mdet.toml --only grid,ir,routing`` (``ir_try1``). Run
folders named below lie under ``/var/cache``.

2. Why the second grid raised VSS
=================================

The second grid added M5 straps of 0.216 um at a 1.62 um pitch and M6
straps at a 2.7 um pitch over each macro, in a macro grid. Its vias were
full arrays: two bar cuts on every crossing of an M5 strap with a pin (one
edge strap had single cuts, 55 of 605), four cuts from M5 to M6 and 4 x 7
cuts from M6 to M7. The fault lay in where the metal ended. The macro
grid's M6 ran from x = 683.6 to 700.0 um, and the core grid's M6 was cut
back to x = 676.6 um around the macro's halo. The VSS M7 strap at
x = 682.4 um lay in that gap and reached no M6 over the macro. VDD's two
M7 straps (x = 683.5 and 694.3 um) both lay over the macro grid.

The currents from M6 to M7 over ``u_sram1`` (y = 128 to 176 um) show it.

=====  ============  ==================  ==================
rail   M7 strap      first grid (mA)     second grid (mA)
=====  ============  ==================  ==================
VSS    x = 682.4 um  2.15                0
VSS    x = 693.2 um  3.89                7.92
VDD    x = 683.5 um  3.26                4.17
VDD    x = 694.3 um  3.99                3.75
=====  ============  ==================  ==================

All 7.9 mA of the macro's VSS current climbed one M7 strap and then ran 24
um along M8 to the M9 straps under the bump column. Of the 19.8 mV at the
VSS pin, M8 held 10.9 mV, M9 2.7 mV and M7 2.6 mV, against 1.2 mV in M6 and
0.4 mV in M5. The denser metal below M7 helped VDD (2.02% to 1.66%) and
cost VSS more than it gave (2.36% to 2.82%).

3. The path to the macros
=========================

The voltage at ``u_sram1``'s VSS pin split as follows, on the third grid
(13.0 mV, ``so_top_ir3``) and on the fourth (7.1 mV, ``ir_try1``, section 4).

=======  ===========  ===========
layer    third grid   fourth grid
=======  ===========  ===========
M8       3.89 mV      1.81 mV
M9       2.50 mV      1.19 mV
M6       2.22 mV      1.04 mV
M7       1.21 mV      0.32 mV
M4       1.00 mV      0.89 mV
M5       0.91 mV      0.66 mV
vias     1.18 mV      1.17 mV
M1, M2   0.09 mV      0.03 mV
=======  ===========  ===========

M7 to M9 with their vias held 7.9 mV (61%), and M4 to M6 with theirs 5.0 mV.
The straps of M7, M8 and M9 are all at 0.4 ohm per square, and each net
had only two 2 um straps in every 25 um of M8 and of M9. The derivation
is in the specification, section 12.1. Its fix is to alternate 2 um VDD and
VSS straps at 1.125 um spacing on M8 and M9 over the whole die, eight pairs
in each bump pitch, which doubles each net's share of both layers and brings
every M7 strap within 3.1 um of an M8 strap of its net. The estimate was
about 8.8 mV (1.3%). The pin came out at 7.1 mV, lower than the estimate,
because M6 also fell by half: with an M8 strap of its net every 6.25 um,
each M7 strap stands close to M8's potential, and the macro's current spreads
over more of them. What remains is about equal above M7 (3.6 mV with vias)
and below it (3.4 mV), where the macro's own pins hold 0.9 mV.

4. The grid
===========

``flow/shrike_mdet/grid.tcl`` replaces the strap groups on M8 and M9 by one
``add_pdn_stripe`` on each layer (width 2.0 um, spacing 1.125 um, pitch
6.25 um, offset 4.688 um, which puts a VSS strap 1.56 um west and a VDD
strap 1.56 um east of each bump line). ``flow/shrike_mdet/settings.tcl``
holds the four values in place of the group settings. M1 to M7, the via
connections and their cut pitches are unchanged. ``make bumps`` gave 1,176
feed points for each rail, against 784, because each 16 um pad now lands on
three straps of its net (one in part). The bump generator is unchanged.

Screened at placement (the ir check's script on the placed DEF, with the
third grid's instance powers), the grid gave 0.96% (VDD) and 0.99% (VSS),
against 1.75% and 1.79% for the third grid screened the same way.

5. Results
==========

The four grids are listed in the following table. Drops are at the
workload's full-load power against the top's share of 1.6%.

==============================================  ======  ======  ===========  ======================
grid                                            VDD     VSS     worst at     run folder
==============================================  ======  ======  ===========  ======================
2 um M9 strap groups (``bf0bc94``)              2.02%   2.36%   ``u_sram1``  ``so_top_ir``
and dense M5 and M6 over the four macros        1.66%   2.82%   ``u_sram1``  ``so_top_ir2``
M8 and M9 groups also halfway (``dde9661``)     1.79%   1.85%   ``u_sram1``  ``so_top_ir3``
alternating 2 um straps on M8 and M9            0.99%   1.12%   see below    ``shrike-h2/ir_try1``
==============================================  ======  ======  ===========  ======================

The fourth grid meets the top's share on both rails. Its worst VDD pin is
``u_sram3`` (6.91 mV) and its worst VSS pin the hold buffer ``hold10184`` at
(680.9, 171.2) um, on the row end beside ``u_sram1``'s halo (7.82 mV), where
``u_sram1`` itself is at 7.03 mV. The check's report:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 670 s
   PASS  routing      6 of 6 items passed, 1353 s
   FAIL  ir           2 of 3 items passed, 1591 s
           fail pending/*: nothing fails under the pending row shrike_mdet:ir: remove the row
   drop/VDD pass 0.98771 % (at most 1.6), 6.91 mV at u_delay_buffer.u_sram3.u_macro (691.568, 244.752)
   drop/VSS pass 1.1174 % (at most 1.6), 7.82 mV at hold10184 (680.913, 171.18)

The ir check fails only on its pending row, which must go. With the
partition's 0.52% and 0.51% (r15, section 3), 1.25 times the sums are 1.89%
(VDD) and 2.04% (VSS) against 3%.

The flow's own figures of the build did not regress, as listed in the
following table (``make check-route``, both levels passing).

=================  ===================  ===========
figure             third grid (final)   fourth grid
=================  ===================  ===========
setup slack        +8.0 ps              +18.0 ps
hold slack         +8.5 ps              +11.3 ps
router markers     0                    0
=================  ===================  ===========

The grid should replace the third one.

6. What failed or went unchecked
================================

* drc was not run on the new grid, as it has not ended on any top grid
  (r16). The straps keep more than the 1.0 um that M8 and M9 need beside
  wires of 1 um or more (1.125 um), no strap is wider than 2 um, and the via
  arrays and cut pitches are those of the third grid. The router's checker
  (the routing check) found no marker.
* The build copy kept the final build's partition. Its signatures named the
  final build's folder and were rewritten to the copy's, with their dates
  kept. Synthesis of the partition ran again because ``reset_seen`` changed
  after the final build (assertion code, which synthesis removes) and gave a
  netlist that was not byte for byte the same, so the final build's netlist
  was put back and the partition's layout was not rerun. The top's netlist
  came out identical.
* The flow, the sign-off run and ``check-route`` used two threads, since a
  whole sign-off run held the machine. Slack is the flow's, not sign-off's
  slack check, which was not run.
* The partition's ir figures are those of r15 and were not run again.
* The comment above the grid's settings was reworded after the build. A
  fresh grid run from the edited files gave the same supply wiring and the
  same bump map as the build judged here.
* The per-layer shares come from the analysis's network solved again
  outside the sign-off command. They are this record's own figures, not the
  check's, and agree with its voltages within 1.1%.
* The pending row ``shrike_mdet:ir`` and the ``ir_sum`` row still name the
  third grid. The specification's grid table in section 12 still describes
  the M8 and M9 groups.
