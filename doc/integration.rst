==========================================
shrike-mdet integration notes
==========================================

1. Block
========

shrike-mdet is delivered as one hard block, ``shrike_mdet``, with a power
grid of its own up to M9. The block measures 701.946 x 350.190 um and holds four
copies of the hardened partition ``mdet_part`` (317.466 x 159.570 um) and 36
SRAM macros. It is built in ASAP7 for a core clock of 1.41 GHz (709 ps) at
the SS corner, and the SoC carries two of them, one per array face. Its
ports, their budgets and the rules where transfers meet are in the interface
document (shrike-mdet interface).

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` writes the views of the current layout into
``build/handoff`` and then checks the timing models against the routed block
(section 2.4). The folder holds the files in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``shrike_mdet.gds``
     - Layout of the block's cell tree, the four partitions included. The
       36 SRAM cells hold no layout, because the kit has none for them, and
       the block's LVS treats them as black boxes.
   * - ``shrike_mdet.lef``
     - Abstract with 482 signal pins on the die edges (section 3), VDD and
       VSS pins on M9 where the bumps land (section 8.1), and obstructions
       over the whole outline on M1 to M9.
   * - ``shrike_mdet_<mode>_<corner>.lib``
     - Timing model of the block for the mode ``func``, ``shift`` or
       ``mbist`` and the corner ``ss``, ``tt`` or ``ff``, nine in all.
   * - ``shrike_mdet.v``
     - Netlist of the top, with the partitions as instances of ``mdet_part``.
   * - ``mdet_part.v``
     - Netlist of the partition.
   * - ``shrike_mdet.spef``
     - Parasitics of the top's nets.
   * - ``mdet_part.spef``
     - Parasitics of one partition, read once for each of its four
       instances.
   * - ``shrike_mdet.<mode>.sdc``
     - The block's constraints of the mode as its sign-off reads them, with
       each port reference resolved to a register pin of the netlists at
       the SS corner.
   * - ``shrike_mdet.bumps.txt``
     - Supply bumps, one line each, with net, centre, column and row, in the
       block's coordinates.
   * - ``ir_report.rst``
     - The IR drop report with its maps (section 8.3).
   * - ``model_check.txt``
     - Port timing of the models against flat timing (section 2.4).
   * - ``soc_bound.txt``
     - The bound that the SoC sets on the reset pins, derived from the
       models and flat timing (section 2.5).

The Liberty files use ps and fF. Their corners are those of the kit, listed
here.

======  =======  ===========
corner  voltage  temperature
======  =======  ===========
ss      0.63 V   100 C
tt      0.70 V   25 C
ff      0.77 V   0 C
======  =======  ===========

2.2 Reading the views
---------------------

The block can be timed in the SoC either as a model or flat. As a model, the
LEF and one Liberty file stand for the whole block, and its netlists and
parasitics are not read. Flat, the SoC reads both netlists, the kit's cell
and memory Liberty of the corner, the top's SPEF once at the block's instance
and the partition's SPEF once at each of ``u_part0`` to ``u_part3`` below it.
The kit's extraction rules hold a single RC model, so the SPEF of each level
serves SS, TT and FF alike. For a block instance ``$block`` below the SoC's
top ``$soc_top`` the reading is as follows.

.. code-block:: tcl

   read_verilog mdet_part.v
   read_verilog shrike_mdet.v
   link_design $soc_top

   read_spef -path $block shrike_mdet.spef
   foreach partition {u_part0 u_part1 u_part2 u_part3} {
       read_spef -path $block/$partition mdet_part.spef
   }

Fill, decap and tap cells have no Liberty and link as empty cells. The
delay-buffer macros (``fakeram_256x64``) have a typical view only, so the
block's SDC derates their delays by 10% either way, and a flat analysis in
the SoC must do the same.

2.3 Timing models
-----------------

Each model is written from the block's SDC of its mode with the
``set_driving_cell`` line left out, so that its input arcs begin at the pin
and do not carry the delay of the block's assumed driver. The SoC times its
drivers and wires to the pins. The arcs include the block's clock tree
below each clock pin.

A model holds only the arcs that its mode's case analysis leaves, so each
mode of the SoC is timed with the model of the same mode, and with the same
pins held, as listed in the following table.

=====  ========================  ====================================  ==============
model  used for                  held by case analysis                 clocks
=====  ========================  ====================================  ==============
func   functional operation      ``scan_mode``, ``scan_en``,           ``clk``,
                                 ``mbist_mode``, ``scan_clk`` at 0     ``ring_clk``
mbist  MBIST at core speed       ``mbist_mode`` at 1, ``scan_mode``,   ``clk``,
                                 ``scan_en``, ``scan_clk`` at 0        ``ring_clk``
shift  scan shift                ``scan_mode``, ``scan_en`` at 1,      ``scan_clk``
                                 ``mbist_mode``, ``clk``,
                                 ``ring_clk`` at 0
=====  ========================  ====================================  ==============

2.4 Model check
---------------

For each mode and corner the check times the worst setup and hold path of
each port and clock twice, once on the routed block flat with both levels'
netlists and SPEF and once on the model alone, under the mode's SDC. A row
fails when the two slacks differ by more than 8 ps, the hold uncertainty of
the block's SDC. A positive difference (model minus flat) is an optimistic
model. ``model_check.txt`` gives a summary per mode and corner, the failing
rows and then all timed rows. ``make handoff`` writes all views before the
check and stops with a failure when any row fails. ``make handoff-fault``
shows the check failing on the functional SS model with the late arc of
``llr_valid`` made 50 ps faster.

Both sides read the SDC with one change. The reset pins' bound
(``set_max_delay`` with ``-ignore_clock_latency``) is read with the clock
latency counted, because the model's arcs hold the block's clock insertion
delay and Liberty cannot take it out again. The rows of ``rst_n`` and
``ring_rst_n`` in ``func`` and ``mbist`` thus compare the recovery arcs
that the model carries. The bound as written is timed separately for the
SoC's bound on these pins (section 2.5). Bounds between ``clk`` and
``ring_clk`` are read as written.

The check compares about 950 rows in each mode and corner, and counts the
rows untimed on both sides without comparing them. On the release 1.2
build every compared row lies within 5.4 ps, and no row fails (run record
r29); on the release 1.1 build it was 4.4 ps (run record r27). On release 1.0's candidate build of commit ef09b37 the largest
difference was 3.7 ps (run record r24). The rows of ``scan_in[3]``, ``[8]`` and ``[11]`` in
``shift`` at SS, which failed by 8.2 to 9.0 ps while the first cell of each
chain stood 72 to 147 um from its pin (run record r20), now differ by
0.03 ps at most, with a buffer within 1.5 um of every ``scan_in`` pin (run
record r23). The arcs listed below are not compared.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - ports
     - difference
     - cause
     - use in the SoC
   * - arcs between ``clk`` and ``ring_clk``
     - not compared
     - ``write_timing_model`` leaves out exceptions with ``-to`` or
       ``-through``, which drops the 709 ps bounds of the crossings.
     - These arcs may be too tight. A failure on one of them is checked
       against the block's flat timing before it is repaired.

Input pins whose first cell stands far from the pin give the same error in
any mode, in proportion to the wire. On the layout of commit 61e8a39 it
made ``chest_valid`` and ``chest_rb[8]`` fail by 8 to 12.5 ps. On the final
build of commit dde9661 the other inputs had their first cell within 43 um
of the pin, and their rows differed by about 2 ps.

2.5 Reset pins in the SoC
-------------------------

The block's SDC bounds the assertion of ``rst_n`` and ``ring_rst_n`` at
1,418 ps (two core periods) from the pin to every register that the reset
reaches, without clock latency and without a hold relation. Liberty cannot
carry a bound that leaves out the clock latency. The model's arc from each
reset pin is a setup check against its clock pin, and that check includes
the block's clock insertion delay. Under the block's bound the model
therefore shows up to 355 ps (FF) and 590 ps (SS) more slack than the block
has.

With the models ``func`` and ``mbist``, the SoC's SDC bounds the two pins
as follows, with ``$block`` the block's instance.

.. code-block:: tcl

   set reset_pins [get_pins [list $block/rst_n $block/ring_rst_n]]
   set_max_delay 803 -ignore_clock_latency -to $reset_pins
   set_false_path -hold -to $reset_pins

The 803 ps are the 1,418 ps less the largest excess of the model's slack
over flat timing under the block's bound, 614.2 ps (``ring_rst_n`` at SS)
on the release 1.2 build, rounded down. The model then shows no more slack
than the block has at any corner. Releases 1.0 and 1.1 stated 828 ps
(excess 589.6 ps and 558.1 ps); on the 1.2 build the block's clock
latency at SS is about 50 ps longer than on 1.1's, and the excess grew
with it. That build's figures are
listed in the following table, the model's taken from its slack under the
block's bound less the 615 ps by which the bound is lowered
(``soc_bound.txt``, run record r29).

=======  ==========  =================  ==================
corner   pin         model, 803 ps      flat, 1,418 ps
=======  ==========  =================  ==================
ss       rst_n       791.2 ps           796.3 ps
ss       ring_rst_n  1,250.1 ps         1,250.9 ps
tt       rst_n       855.2 ps           1,009.3 ps
tt       ring_rst_n  1,149.3 ps         1,304.4 ps
ff       rst_n       886.7 ps           1,125.5 ps
ff       ring_rst_n  1,088.2 ps         1,334.3 ps
=======  ==========  =================  ==================

The bound counts from the SoC's reset source, so the SoC's own reset wiring
to the pins lies within the two core periods. The block's sign-off drives
the pins from a ``BUFx4_ASAP7_75t_L`` with no wire ahead of them. Timed flat,
the SoC can apply the block's own bound instead, as ``set_max_delay 1418
-ignore_clock_latency -through $reset_pins``, since flat timing takes the
latency out exactly. In ``shift`` the reset pins are ordinary inputs on
``scan_clk`` with the shift budget, and the model's arcs hold as they are.

``make handoff`` derives the bound again from each layout into
``soc_bound.txt`` and fails when the figure above (``SOC_RESET_BOUND`` of
the hand-off make file) exceeds it. ``make handoff-fault`` shows it failing
when the SoC is given the block's 1,418 ps.

3. Pins
=======

3.1 Sides and layers
--------------------

The floorplan places the ports by name on three edges, with nothing on the
north edge. The abstract holds them as listed in the following table. The
counts follow from the port list, and the LEF of the first hand-off holds the
same.

=====  =====  =================================================  ======  =======
side   layer  ports                                              inputs  outputs
=====  =====  =================================================  ======  =======
west   M4     ``rxv_*``, ``chest_*``                             336     2
east   M4     ``llr_*``                                          0       98
south  M5     clocks, resets, ring, ``scan_*``, ``mbist_*``      27      19
=====  =====  =================================================  ======  =======

The pins' places are read from the LEF, because the pin placer sets them
with each layout. In the LEF of the first hand-off, the west pins lay between
about y = 160 and 192 um and the east pins between about y = 165 and 178 um,
around the spine. The south pins lay in the mouth of the channel between the
two south partitions, from about x = 338.5 to 348.7 um, with ``clk`` at about
x = 343.0 um and ``rst_n`` 1 um east of it. An M4 pin is 0.084 x 0.024 um and
an M5 pin 0.024 x 0.084 um.

3.2 Budgets
-----------

The budgets are the external delays allowed before the clock edge, counted
from the mean clock arrival at the port registers. The shortest external
delay is 0 on all ports. The budgets of each mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 14 26 20

   * - ports
     - clock
     - ``func``, ``mbist``
     - ``shift`` (``scan_clk``)
   * - ``rxv_valid``, ``rxv_data``, ``rxv_last``, ``rxv_ready``
     - ``clk``
     - 250 ps
     - 5,000 ps
   * - ``chest_valid``, ``chest_data``, ``chest_rb``, ``chest_beat``,
       ``chest_ready``
     - ``clk``
     - 280 ps
     - 5,000 ps
   * - ``llr_valid``, ``llr_data``, ``llr_last``
     - ``clk``
     - 355 ps
     - 5,000 ps
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 5,000 ps, half the ring period
     - 5,000 ps
   * - ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 50 ps, static for the tester
     - 5,000 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, bounded at 1,418 ps inside the block (section 2.5)
     - 5,000 ps
   * - ``scan_mode``, ``scan_en``, ``mbist_mode``
     - none
     - static (case analysis)
     - static (case analysis)

The shift budget is half the test clock period and applies to all outputs
and to all inputs but the clocks and the static pins. In the block's sign-off
the inputs are driven by ``BUFx4_ASAP7_75t_L`` and the outputs drive 4 fF.
With the Liberty model the SoC's drivers and loads are timed as they are.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The block needs three clocks, listed here.

=============  =======  ====================================================
clock          period   source requirement
=============  =======  ====================================================
``clk``        709 ps   core clock, balanced to the block's pin on the south
                        edge
``ring_clk``   10 ns    configuration ring, asynchronous to ``clk``
``scan_clk``   10 ns    tester clock, used only with ``scan_mode`` high
=============  =======  ====================================================

``clk`` and ``ring_clk`` each pass a clock multiplexer next to their pins,
which puts ``scan_clk`` on both nets in scan mode. The block's SDC gives
each clock 21 ps of setup and 8 ps of hold uncertainty and derates cells and
wires by 5% either way.

4.2 Modes
---------

The block has three modes, set by the static pins as listed below.

=====  =============  ===========  ==============  ==============================
mode   ``scan_mode``  ``scan_en``  ``mbist_mode``  clocks
=====  =============  ===========  ==============  ==============================
func   0              0            0               ``clk``, ``ring_clk``
shift  1              1            0               ``scan_clk`` on both clock nets
mbist  0              0            1               ``clk`` at speed, ``ring_clk``
=====  =============  ===========  ==============  ==============================

``scan_mode`` should change only while both resets are asserted, as in the
netlist testbench. ``mbist_mode`` passes a two-flop synchronizer to ``clk``
and is seen only with the core out of reset. MBIST and scan overwrite state,
so both resets must be pulsed after either before functional traffic.

4.3 Start-up sequence
---------------------

The following steps bring the block into service.

1. Assert both resets with both clocks running, then release ``ring_rst_n``
   and ``rst_n``. Each reset is asserted asynchronously and released through
   a two-flop synchronizer on its clock, so it must be released while
   that clock runs.
2. Shift a configuration into the ring (66 bits, bit 0 last) and pulse
   ``ring_update`` in the next ring clock cycle. The core takes it within a few
   ring clock cycles and applies it to every RB that starts afterwards.
3. Wait until ``rxv_ready`` and ``chest_ready`` are high, which follows the
   release of all pipelined reset stages.
4. Load the channel estimates of the RBs in use (six beats each).
5. Start the received-vector stream. RBs are numbered consecutively through
   all sectors that share the block, and ``rxv_last`` marks only the last
   subcarrier of the last sector. The first subcarrier accepted after a core
   reset is the one offered in the first cycle in which ``rxv_ready`` is high.

4.4 Reset of one domain
-----------------------

Either reset can be applied alone. The full behaviour is given in the
interface document (shrike-mdet interface, section 3), and the following
table states what it means for the SoC.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect and what follows
   * - ``rst_n``
     - The ready outputs, ``llr_valid`` and ``llr_last`` fall at once,
       without a clock edge, and ``llr_data`` is zero from the third clock
       edge of the reset. Traffic in flight is discarded without soft bits.
       The matrix valid bits and the sticky errors are cleared, so the
       estimates of the RBs in use must be loaded again, or such an RB gives
       zero soft bits and sets ``unloaded_error``. The channel memory keeps
       its contents. The ring keeps its configuration, and the core takes the
       ring's held configuration when the reset ends.
   * - ``ring_rst_n``
     - The ring's held configuration and update toggle return to their
       defaults. The core keeps its configuration and its traffic. A later
       core reset loads the defaults into the core, so after a ring reset the
       configuration must be shifted in and updated again before the next
       core reset. An update within two ring clock edges of the release is
       ignored.

4.5 Resets in test
------------------

The reset synchronizers have no test bypass and are not in the scan chains.
In scan shift they run on the test clock, ``ring_rst_n``'s through the ring
clock's multiplexer, so each reset ends inside the block two test clock edges
after its pin rises. ``rst_n`` and ``ring_rst_n`` must therefore be released
at least two test clock cycles before shifting starts. With ``scan_mode``
high, ``rxv_ready``, ``chest_ready``, ``llr_valid`` and ``llr_last`` follow
their registers alone, so no input pin reaches an output pin while the chains
shift.

5. Throughput and latency
=========================

With one lane per partition, as built now, the block accepts one subcarrier
every second cycle at full load, which covers 0.7 G subcarriers per second.
Every subcarrier's soft bits leave exactly 480 cycles after it was accepted,
so the decoder's framing can count on a fixed offset. The soft-bit port has
no back-pressure.

6. Register ring
================

The ring's bit map, its access rules and the timing of an update are given in
full in the interface document (shrike-mdet interface, section 4). A
configuration is written by shifting with ``ring_shift`` high and then
pulsing ``ring_update`` in the very next ring clock cycle, because a cycle
with neither loads the status bits over the shift register. Status is read
by one such cycle, at least eight ring clock cycles after the status changed,
after which ``ring_so`` shows bit 65 and each shift brings out the next bit
down.

7. Test
=======

7.1 Scan
--------

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain *c*
runs through a segment of the top's registers and then through chain
*c* mod 4 of partition ``u_part``\ *c* div 4. One chain holds the ring
clock's registers, led by one core register. The two stages of each reset
synchronizer and the ``llr_valid`` and ``llr_last`` output registers have an
asynchronous reset and are not in the chains. The chains shift on
``scan_clk`` at 10 ns with ``scan_mode`` and ``scan_en`` high (section 4.5
for the resets). The hand-off holds no test patterns.

The netlist testbench (``make netsim``) traces each chain from its
``scan_out`` back to its ``scan_in``, learns its length and inversion by
simulation and checks a random pattern through it. Its last run, on the
layout built from the working tree of commit ``65ecf32`` (run record r07,
section 3), found partition chains of 5,665 and 5,666 flops. At the top it
found chain 0, which held the ring clock's registers, with 5,794 flops and
chains 1 to 15 with 6,387 to 6,390, of which chains 4, 8, 11, 12 and 15
invert. That layout predates the RTL freeze and the later changes to the
registers in scan, so the lengths of the delivered netlist differ and are
taken from the testbench's log on it. At 10 ns a load of 6,390 flops takes
about 64 us.

7.2 MBIST
---------

MBIST runs March C- on every macro at core speed, with ``clk`` at 709 ps and
both resets released. It starts when ``mbist_mode`` rises, and all engines
start together. Traffic in flight when ``mbist_mode`` rises is lost. From
then until the core reset that must follow MBIST, ``llr_valid``,
``llr_data``, ``llr_last`` and the sticky errors are undefined. A 256-word
macro takes 2,565 cycles and a 64-word macro 645 (specification, section
14), and ``mbist_done`` rises when the last engine
has finished. On the netlist of run record r07 the top's ``mbist_done`` rose
2,573 cycles after ``mbist_mode``.

``mbist_fail`` is high when any macro failed. The fail flag of each macro is
read through the ring (section 6) once ``mbist_done`` is high. After the
ring is read, ``mbist_mode`` falls, which clears ``mbist_done`` and
``mbist_fail``, and both resets are pulsed. The matrix valid bits are
cleared by MBIST, so the estimates must be loaded again.

8. Power
========

8.1 Supply and bumps
--------------------

The block runs from one supply, VDD and VSS, at 0.7 V nominal. Supply comes
from a bump array over the whole block, which is described in the following
table. The bump table of the hand-off lists each bump by name, net and
centre.

=======================  ====================================================
item                     value
=======================  ====================================================
pitch                    50 um in both directions
array                    14 columns by 7 rows, 49 VDD and 49 VSS
first column, first row  25 um in from the west and south edges
last column, last row    26.946 um in from the east edge, 25.190 um from the
                         north edge
net                      VDD where column plus row is even, so the south-west
                         bump (``B0_00``) is VDD
pad                      16 um square
name                     ``B``\ *row*\ ``_``\ *column*, column in two digits
=======================  ====================================================

M9 carries groups of 2 um straps under every bump column and M8 the same
along every bump row, with the bump line in the gap between a VDD group and
a VSS group. The LEF's supply pins are the parts of each pad that lie on a
strap of the pad's net, so no pin lies over the other net's strap. The block
uses M1 to M7 for signals and M8 and M9 for supply only.

.. figure:: images/bump_map.png
   :width: 100%

   Supply bumps of the block over its outline, each drawn as its 16 um pad
   (red VDD, blue VSS). Rendered from the top's feed-point file as committed
   with commit 61e8a39. The positions and nets are unchanged since.

8.2 Supply current
------------------

The block's power over the workload's full-load window, at TT, is 571.20 mW
in release 1.2, about 816 mA from each rail at 0.7 V: 132.12 mW (189 mA)
in each partition and 42.73 mW in the top's own cells and macros (run
record r29). Release 1.1 drew 562.45 mW (run record r27); the spare cells
that release 1.2 adds draw 1.79 mW of it
(4 x 0.248 mW in the partitions and 0.801 mW at the top, with the clock
buffers that serve mainly spare flops). The figures are estimates, because the macro models charge a
whole access on every clock edge and each macro carries the power that the
specification states for it. Every macro's clock is gated on its own chip
enable, so the current follows the traffic: an idle block draws mostly its
registers' clocks, its clock tree and leakage.

8.3 IR drop
-----------

The static IR drop limit is 3% per rail at 1.25 times the workload's power,
shared as 1.0% for the partition and 2.0% for the top, which is 0.8% and
1.6% at the workload's power. The analysis takes the supply as ideal at
the bump pads, so the package and the bumps are outside the block's 3% and
must be budgeted by the SoC. The figures of the release 1.2 build (run
record r29) are listed below.

=====  =========  ======================  =====  ====================================
rail   level      worst drop              limit  source
=====  =========  ======================  =====  ====================================
VDD    partition  0.558% (3.91 mV)        0.8%   the partition's sign-off ir check
VSS    partition  0.568% (3.98 mV)        0.8%   the partition's sign-off ir check
VDD    top        1.210% (8.47 mV)        1.6%   the grid stand-in, ``make ir-grid``
VSS    top        1.569% (10.98 mV)       1.6%   the grid stand-in, ``make ir-grid``
=====  =========  ======================  =====  ====================================

The sums per rail at 1.25 times the workload's power are 2.21% (VDD) and
2.67% (VSS), within 3%. The top's sign-off check reads 4.65% and 4.46%,
because it draws each partition's whole current at one point of one pin
shape (section 10).

9. Placement
============

9.1 Outline and floorplan
-------------------------

The outline has been fixed since the RTL freeze. The partitions sit in two
rows with a 31 um spine between them. A 20 um west column holds the input
registers and a 35 um east column holds the four delay-buffer macros and the
output registers. The north partitions
(``u_part0`` west, ``u_part1`` east) are placed R0 and the south ones
(``u_part2``, ``u_part3``) MX, 12 um apart in each row.

The LEF obstructs M1 to M9 over the whole outline, so no SoC wire crosses
the block, and all signal pins lie on the die edges. The block's rows, rails
and M7 to M9 straps run to the outline, and the obstructions of the LEF of
the first hand-off reach 0.023 um beyond the north and south edges. The SoC
therefore keeps a halo around the block free of SoC cells and supply
metal, at least the spacing rules of M1 to M9 wide and wider by 0.023 um on
the north and south edges, and enters it only with the wires to the pins on
their layers.

9.2 Second copy
---------------

The clock pin stays on the south edge in both copies, so the copy on the
other array face is mirrored about its vertical axis (MY, ``FN`` in DEF).
This keeps the clock, reset, ring and test pins on the south edge and swaps
the west and east edges. MX and R180 would put those pins on the north edge
and are not used. The LEF has no ``SYMMETRY`` statement, so the orientation
of each copy is set in the SoC's placement. The two copies compare as
follows.

========================================  ======================  ======================
item                                      first copy (R0, N)      second copy (MY, FN)
========================================  ======================  ======================
``rxv_*``, ``chest_*``                    west edge               east edge
``llr_*``                                 east edge               west edge
clocks, resets, ring, test                south edge              south edge
``clk`` from the west corner              about 343.0 um          about 359.0 um
first bump column from the west edge      25.000 um               26.946 um
first bump row from the south edge        25.000 um               25.000 um
south-west bump                           VDD                     VSS
========================================  ======================  ======================

Every bump must land on an SoC bump of its own net on the 50 um grid. If the
SoC's grid has its columns at x = g + 50 *n* and its rows at y = h + 50 *m*,
the first copy's west edge stands at g - 25 um and the second copy's at
g - 26.946 um, and both south edges at h - 25 um, all modulo 50 um. The
bump table, the IR report and the pin places are given in the block's
coordinates, so for the second copy x becomes 701.946 um - x. Where the
mirrored copy stands east of the first in the same bump rows, the outlines
are 46.108 um apart, or that plus a whole number of bump pitches. The timing
models, netlists and SPEF serve both copies unchanged.

10. Open items
==============

The items below are still open, each with its latest figure.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - state
   * - Top static IR drop
     - The sign-off check reads 4.65% (VDD) and 4.46% (VSS) on the release
       1.2 build, drawing each partition's whole current at one point. The
       project's stand-in, which draws it at the partition's pins and
       agrees with the check in the check's own cases, gives 1.21% and
       1.57% against 1.6% (run records r22 and r29).
   * - Model check
     - Every compared row lies within 5.4 ps on the release 1.2 build, and
       the SoC reset bound derived from it is 803 ps, as stated (run record
       r29). The arcs between ``clk`` and ``ring_clk``
       may be too tight (section 2.4).
