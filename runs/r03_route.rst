=====================================================
r03 Clock tree and routing of both levels
=====================================================

1. What was run
===============

The new stages ran from an empty build folder with 6 threads, first on the
partition and then on the top, on the RTL of the working tree of commit
``6af4347`` (with the lane changes in progress at that time):
``make BUILD=build/route NUM_CORES=6 route-part``, then ``make route``. The
partition views of the top came from the routed partition
(``ABSTRACT_SOURCE=final``). The new stages load the SS and FF corners
together, so setup is repaired at SS and hold at FF in one session. Figures
are the flow's own: estimates after the tree, global routes after global
routing, and the platform's extraction rules after detailed routing. Section
5 gives a partial sign-off of the routed partition.

The stages and their scripts are listed below.

===================================  ==========================  ==================
stage                                script                      database
===================================  ==========================  ==================
clock tree, SDC again, repair        ``flow/5_cts.tcl``          ``5_cts.odb``
global route, repair, antenna check  ``flow/6_groute.tcl``       ``6_groute.odb``
fill, detailed route, antenna check  ``flow/7_route.tcl``        ``7_route.odb``
final database, DEF, netlist         ``flow/8_final.tcl``        ``final.odb``
GDS merge                            ``scripts/merge_gds.py``    ``final.gds``
partition LEF and Liberty            ``flow/9_abstract.tcl``     ``views/``
===================================  ==========================  ==================

2. Partition
============

The partition closed at every stage, and the detailed route ended clean.
Its figures are given below (SS setup, FF hold, in ps).

==========================  =========  =========  =========  ===================
stage                       WNS        TNS        hold WNS   other
==========================  =========  =========  =========  ===================
placement (r02 flow)        -0.2       -0.4       not run    area 32,192 um2
tree built, before repair   -86.0      -9,492     -38.0      area 32,415 um2
after tree repair           +2.0       0          +10.0      area 33,164 um2
global route, before        -121.2     -4,868     -14.2      overflow 774 tracks
global route, after repair  +3.7       0          +10.0      overflow 650 tracks
final, extracted            +5.5       0          +8.6       0 router markers
==========================  =========  =========  =========  ===================

The tree has 865 BUFx12 cells on 22,663 sinks, eight levels deep. The tree
builder's own figure at SS is a latency of 337.1 to 356.9 ps with 19.7 ps of
skew and 44.1 ps of largest slew at a register. The eight SRAM clock pins
were taken off the tree while it was built and then joined to the nearest
ungated leaf, 3.4 to 18.1 um away. After extraction, the clock pins of
registers and SRAMs lie between 281.4 and 374.6 ps at SS (early and late
derates included) and between 168.2 and 225.3 ps at FF. The SRAM pins are
the latest, because of the wire from their leaf.

Global routing overflows nowhere against the tracks that exist: the 650
tracks are over the capacity less its 25% adjustment, and the router reports
no edge short of tracks. The densest spot, at (37.6, 51.3) um, was 111% of
what the detailed router can fill, and 2.0% of the die was over 100%. The
detailed router started from 13,472 markers and reached 0 in the 12th
iteration, in about a minute. There are 138,181 fill and decap cells, and
1,113,235 um of signal wire. ASAP7's technology LEF has no antenna rules, so
the antenna checks report 0 at every stage and no diodes were added.

Hold repair inserted 13,055 buffers (8,025 after the tree and 5,030 at global
route), and 13,023 of them are left in the final netlist, 9% of its cells.
Of the pins that these buffers drive, 4,826 are scan inputs (SI), 4,733 are
further hold buffers and 2,200 are data inputs.
The hold margin is 10 ps, of which 4 to 6 ps covers the difference between
the partition timed alone and flat timing. The SS view gives a minimum
period of 703.5 ps, and clock tree paths of 270.6 to 330.8 ps.

Run times were 2.6 minutes for the tree, 1.7 for global routing, 1.0 for
detailed routing, 0.5 for the final stage, 0.8 for the GDS and 1.6 for the
three views. At the top they were 1.5 minutes for the tree, 1.8 for global
routing and 1.3 for detailed routing.

3. Top
======

The top was placed again on the routed partition's views, then taken
through the tree and global routing twice. Its figures are given below.

==========================  =========  ===========  =========  =====================
stage                       WNS        TNS          hold WNS   other
==========================  =========  ===========  =========  =====================
placement                   +26.8      0            not run
tree, after repair          -161.9     -161.9       +13.0      one endpoint
global route, first try     -379.7     -130,069     +5.2       overflow 2,584 tracks
global route, second try    -209.6     -818.6       +2.8       overflow 1,957 tracks
==========================  =========  ===========  =========  =====================

In the first try, repairs on global routes buffered 3,432 nets into and over
the partitions against crosstalk (3,660 buffers), which no limit asks for.
The setup repair that followed was taken back by the tool, because it cost
hold slack. For the second try that cure was turned off in the layout tool's
settings (``tools/``), and TNS fell from -130 ns to -0.8 ns.

Two groups of paths still fail at global route:

* The scan input ``scan_in[0]`` into the head of a chain in the ring domain
  (``u_cfg_ring.ring_status[31]``, pin SI) misses by 209.6 ps. The flow
  frees ``scan_en``, so this shift path is timed in the functional mode. Its
  input delay counts from the mean latency of ``clk`` at the top registers
  (about 600 ps), and the crossing bound ``set_max_delay 709
  -ignore_clock_latency`` then includes that latency.
* Inputs of the east partitions (``est_data``, ``est_addr``, ``rb_mark``,
  ``vec_data``) miss by up to 40.0 ps. They cross the die from the west
  column along the spine.

The top tree is 20 levels deep. It starts the partitions' clock pins at
about 200 ps and delays the top registers to about 600 ps, to meet the
partition registers behind their own tree. The timer sees the registers of
``clk`` 118.1 ps apart, derates included. Hold repair at global route added
9,178 buffers, mostly on scan inputs of ``u_rxv_ingress``, and the spine is
where routing is tight: horizontal congestion west of x = 150 um and at the
south channel, with the densest spot at (86.6, 173.3) um at 110%.

The detailed route of the second try took 51 s and left 4 markers, all at
the south edge. The top pins ``ring_shift`` and ``scan_in[7]`` on M5 at
x = 347.04 and 347.16 um lie on a VSS strap in the mouth of the channel,
which gives two shorts and two end-of-line spacing markers:

::

  violation type: Short
          srcs: net:ring_shift net:VSS
          bbox = (347.0400, 0.0000) - (347.0640, 0.0840) on Layer M5
  violation type: Short
          srcs: net:scan_in[7] net:VSS
          bbox = (347.1360, 0.0000) - (347.1600, 0.0840) on Layer M5

The pins are placed in the floorplan before the grid exists, so nothing kept
them off the straps. The final stage then stopped at extraction (RCX-0577,
two faults of the layout). Its outputs take their names only once the stage
has passed, so the top has no final database, DEF, netlist or GDS from this
run.

4. GDS
======

Each level's GDS is its final DEF, read with the platform's layer map, with
the platform's cell GDS and, at the top, the partition's own merged GDS. The
SRAM macros have no layout in the platform and stay empty cells, which
sign-off takes as black boxes. Pin shapes of the level's own top cell are
copied from datatype 251 to the drawn metal, so that the wires of the top
meet the partition's pins. The partition's GDS has 298 cells and 555 pin
shapes drawn as metal.

A LEF path relative to the current folder was first read relative to the
DEF's folder and silently not found: the south partitions were then drawn
mirrored below the die. The script now takes whole paths and fails when an
instance lies outside the die. That check was seen to fail on the top's DEF
merged without the partition's LEF ("2 instances lie outside the die"), and
to pass with it. This test used the DEF that the top's failed final stage
wrote, in a scratch folder: 319 cells, with the four partitions in place.

5. Partial sign-off of the partition
====================================

The partition's sign-off configuration, with its files pointed at this
build, was run with ``--only slack,clocks,electrical`` and 4 cores. Every
item of ``slack`` and ``electrical`` passed. Each check still failed once,
because the pending list holds a row for it that nothing fails under now:

::

  FAIL  electrical   19 of 20 items passed, 2244 s
          fail pending/*: nothing fails under the pending row mdet_part:electrical: remove the row
  FAIL  slack        54 of 55 items passed, 2252 s
          fail pending/*: nothing fails under the pending row mdet_part:slack: remove the row

The worst slacks of that run's timing reports are given below, in ps.

=======  ============  ===========  ===========  ===========
mode     setup SS      setup TT     hold SS      hold FF
=======  ============  ===========  ===========  ===========
func     +11.9         +193.9       +20.4        +7.6
shift    +4,619        +4,738       +20.4        +7.6
mbist    +11.9         +193.9       +20.4        +7.6
=======  ============  ===========  ===========  ===========

Setup at SS came out 6.4 ps better than the flow's extraction, and hold at
FF 1.0 ps worse. The run was stopped by its own limit of 40 minutes before
``clocks`` had finished, so the clock slew and port skew rules were not
judged, and no report file was written.

6. Not checked
==============

* Sign-off's ``clocks``, ``routing``, ``antenna``, ``power``, ``ir``,
  ``drc`` and ``lvs`` were not run on the partition, nor any check on the
  top.
* The top has no routed database: its pin shorts must be mended in the
  floorplan first, and its timing at global route is not met.
* The partition's hold margin of 10 ps was not compared against a smaller
  one, although hold buffers are 9% of its cells.
* Equivalence of the routed netlist with the RTL was not run.
