==========================================
shrike-mdet soft-output MIMO detector
==========================================

1. Design
=========

shrike-mdet detects the four airborne users of a base-station receiver with
eight antennas in 16-QAM and gives 6-bit max-log soft bits for each of them.
It is one block of the baseband SoC, and the SoC carries two of them, one per
array face. The block is built in ASAP7 for a core clock of 1.41 GHz (709 ps)
at the SS corner, 0.63 V and 100 C.

The FFT delivers one received vector (one subcarrier) per transfer. The top
counts the vectors into resource blocks (RB) of 12 subcarriers and hands
RB *r* to partition *r* mod 4 in a slot of a fixed admission frame. Each
partition holds the channel matrices of its RBs and ``LANES`` detector lanes.
For every RB a lane reads the RB's matrix, computes its QR decomposition,
detects the 12 subcarriers with a slicing K-best search (K = 4), updates the
matrix by LMS from the hard decisions, decomposes the updated matrix, detects
the subcarriers again and writes the updated matrix back. The soft bits of the
second detection return to the top, where a delay buffer releases every
subcarrier exactly L = 480 cycles after it was accepted.

The block is built in two levels, listed in the following table.

============  ================  ======  ====================================
level         module            copies  macros
============  ================  ======  ====================================
partition     ``mdet_part``     4       6 x 256x128, 2 x 64x256 per lane
top           ``shrike_mdet``   1       4 x 256x64
============  ================  ======  ====================================

The sizing parameter ``LANES`` (1 or 2) sets the lanes per partition. It is
set once, in the package ``mdet_size_pkg``. The top and every partition take
it from there, also where the partition is synthesized on its own, and the
top passes it to the received-vector ingress. At two lanes the block accepts
one subcarrier per cycle, which covers three 400 MHz sectors. At one lane it accepts one subcarrier every second cycle.

2. Signal model and number formats
==================================

The received vector of one subcarrier is

.. math::

   y = \tfrac{1}{8} H x + n

with *y* and the channel matrix *H* (8 x 4) in 12-bit signed integers for the
real and imaginary part, and *x* the users' symbols with real and imaginary
parts in {-3, -1, +1, +3}. The factor 1/8 is the fixed scale between the
matrix and the vector. Every intermediate quantity of the lane is an integer
of the width in the following table. Right shifts are arithmetic (rounding to
minus infinity) and saturation clamps to the signed range of the stated
width.

=====================  =======  =========================================
quantity               bits     format
=====================  =======  =========================================
received vector *y*    12       integer, I and Q
channel *H*            12       integer, I and Q
working column *v*     16       *H* with 4 fractional bits
*q* (columns of Q)     14       12 fractional bits
*R*                    18       units of *v*, diagonal real
rotated vector *ỹ*     22       128 Q\ :sup:`H` y, same units as *R x*
metric difference      12       (z - R\ :sub:`kk` x) >> 6, saturated
path metric            24       unsigned, saturating
LMS accumulator        20       *H* with 8 fractional bits
LLR                    6        signed, -31 to +31
=====================  =======  =========================================

The word layouts at the ports and inside the partition follow.

=====================  ==========  ==================================================
word                   bits        layout
=====================  ==========  ==================================================
received vector        192         antenna *a*: I in [24a+11:24a], Q in [24a+23:24a+12]
channel matrix         768         entry *e* = 8u + a: I in [24e+11:24e], Q in [24e+23:24e+12]
soft bits              96          LLR *n* = 4u + b in [6n+5:6n]
=====================  ==========  ==================================================

The four labels *b* of a user's symbol are the I sign, the I outer bit, the Q
sign and the Q outer bit. A sign bit is 1 for a negative level and an outer
bit is 1 for a level of magnitude 3, so the labels are Gray coded in each
dimension.

3. Lane arithmetic
==================

The bit-exact definition of every step is the reference model
(``model/mdet_arith.py``). This section states the method and the rules that
the model makes exact.

3.1 QR decomposition
--------------------

The decomposition is modified Gram-Schmidt on the columns in user order 1 to
4. For column *k* the squared norm of the working column is normalised by an
even shift into [2\ :sup:`8`, 2\ :sup:`10`), and its upper bits index a table
of 192 reciprocal square roots (entry *i* = round(2\ :sup:`16` / sqrt(4i + 2))).
The column of Q is the working column times the table value, shifted back.
R\ :sub:`kj` = q\ :sub:`k`\ :sup:`H` v\ :sub:`j` for *j* >= *k*, and the
working columns *j* > *k* lose their projection on q\ :sub:`k`. The diagonal
R\ :sub:`kk` is real and positive, its imaginary part is set to zero. A
column of zero norm gives q\ :sub:`k` = 0 and a zero row of R.

3.2 Rotation
------------

The rotated vector is ỹ = Q\ :sup:`H` y, scaled so that ỹ equals R x for a
noiseless vector.

3.3 Slicing K-best search
-------------------------

The search visits the layers from user 4 down to user 1. For each survivor the
interference of the layers already decided is cancelled,

.. math::

   z = \tilde{y}_k - \sum_{j > k} R_{kj} x_j ,

and *z* is sliced against the thresholds t R\ :sub:`kk`, t = -4 to 4, in each
dimension. The thresholds are the integers of the slicing list detector,
scaled by the diagonal instead of dividing *z* by it. The 10 x 10 regions
select one of 100 decision lists of four symbols each. The lists minimise the
mean-squared error of the list distances of the criterion in *Reduced-Complexity
MIMO Detection via a Slicing Breadth-First Tree Search*, Section III-B, at an
SNR of 0 dB. They are computed once by the model (Monte Carlo with 250,000
samples and a fixed seed, folded into one quadrant, exhaustive search over the
1,820 four-symbol subsets, the other quadrants by symmetry) and emitted as the
generated package ``rtl/mdet_tables_pkg.sv``. Each list is ordered by I level
and then Q level.

The first layer keeps its four list symbols in list order. In every other
layer each of the four survivors is extended by its four list symbols, the
metric increment \|z - R\ :sub:`kk` x\|\ :sup:`2` (after the scaling of section 2)
is added, and the four smallest of the 16 candidates survive in ascending
order of metric. Ties go to the lower candidate index (survivor x 4 + list
position).

3.4 Soft bits
-------------

The LLRs are the max-log values of the same reference, Section V-B, from the
four final survivors. For each label the smallest metric among survivors with
the label 0 (M0) and with the label 1 (M1) give

.. math::

   \mathrm{LLR} = \mathrm{clamp}\left((M_0 - M_1) \gg s_{llr},\ -31,\ 31\right),

so a positive LLR favours a 1. A label that has the same value in all four
survivors gets the saturated LLR of that value (+31 for 1, -31 for 0).

3.5 LMS update
--------------

The hard decision of a subcarrier is the first survivor of the first
detection. The channel is updated over the 12 subcarriers of the RB in order,

.. math::

   H \leftarrow H + 2^{-m} (8 y - H \hat{x}) \hat{x}^H ,

in a 20-bit accumulator with 8 fractional bits that saturates after every
step. Padded subcarriers (section 4.3) take part with a zero vector. The
updated matrix is rounded to 12 bits, decomposed again, used for the second
detection and written back for the next symbol. The multiplications by the
symbol levels are shifts and additions.

3.6 Configuration
-----------------

The lane takes three fields of the configuration ring when it starts an RB,
listed here.

===============  ====  =======  ====================================================
field            bits  default  use
===============  ====  =======  ====================================================
``lms_shift``    4     7        LMS step 2\ :sup:`-m` on the error 8\ *y* - *H* x̂
``llr_shift``    4     12       LLR scaling *s*\ :sub:`llr`
``lms_enable``   1     1        0 leaves the matrix unchanged
===============  ====  =======  ====================================================

4. Admission and release
========================

4.1 Frame and slots
-------------------

Times are core cycles from t = 0, the cycle that starts at the fifth rising
clock edge after ``rst_n`` rises (the sixth if the reset synchronizer misses
the first). ``rxv_ready`` and ``chest_ready`` rise together at that edge, so
t = 0 is the first cycle after a core reset in which ``rxv_ready`` can be
high. The admission frame runs freely with a period of 96 cycles and phase
phi(t) = (t + 72) mod 96, so the first subcarrier after a reset is accepted
at once. The slots of the frame are listed in the following table.

=======  =========================  ===========  =========
LANES    slot *j* starts at phi     partition    lane
=======  =========================  ===========  =========
2        12 *j*, *j* = 0 to 7       *j* mod 4    *j* div 4
1        24 *j*, *j* = 0 to 3       *j*          0
=======  =========================  ===========  =========

A partition therefore has a slot every P\ :sub:`s` = 48 cycles at two lanes
and every 96 cycles at one lane, and every lane starts its RBs a whole
multiple of 96 cycles apart.

4.2 Opening an RB
-----------------

RB indices count from 0 after a reset and after every RB that holds
``rxv_last``, and otherwise by one per RB (modulo 1024). RB *r* goes to
partition *r* mod 4 at address *r* div 4. In a cycle *t* with no open RB, the
target S of the next RB is the earliest slot start of its partition with
S >= t + 12 that comes after the target of the previous RB and at least 192
cycles after the start of the last RB with the same index. ``rxv_ready`` is
high if S <= t + 24, and a subcarrier accepted then opens the RB with target
S. While the open RB has fewer than 12 subcarriers, ``rxv_ready`` stays high.
An RB needs up to 24 entries of ingress storage.

At full load the source offers a subcarrier in every cycle, and every RB
opens exactly 24 cycles before its slot, so the block accepts one subcarrier
per cycle at two lanes without a gap.

4.3 Closing an RB
-----------------

An RB closes after its 12th subcarrier or after a subcarrier with
``rxv_last``. If its target arrives before it is complete, the target moves
once by P\ :sub:`s`. If the moved target arrives first too, the RB closes
short. The target is judged before the acceptance in its own cycle. An RB
whose 12th subcarrier is accepted in cycle S therefore moves to
S + P\ :sub:`s`, and a subcarrier accepted in the cycle of the moved target
opens the next RB. A short RB (closed by ``rxv_last`` before the 12th
subcarrier, or by the moved target) is completed with zero vectors that are
detected but never released, and sets the sticky error ``rxv_last_error`` or
``rxv_gap_error``.
Idle cycles of the source inside an RB are normal. At least P\ :sub:`s` of
them (48 at two lanes, 96 at one) are absorbed in every RB without loss.

Every RB takes 12 sequence numbers (9 bits), padded subcarriers included, so
every RB starts on an even number and a delay-buffer word never holds two RBs.

4.4 Write-back marks
--------------------

Each RB carries a no-write-back mark from its close to its write-back. The
mark is set for a short RB and for every RB that closes after one, up to and
including the next RB that holds ``rxv_last``. An RB with the mark is detected
normally, but its updated matrix is discarded. The mark travels with the RB,
so the RBs of a faulty symbol that are still in the lanes when the next
symbol starts are suppressed too.

4.5 Release
-----------

Every real subcarrier accepted in cycle *a* leaves the soft-bit port in cycle
*a* + L with ``llr_valid`` high, its LLRs on ``llr_data`` and ``llr_last``
high if it carried ``rxv_last``. In every other cycle the three outputs are
zero, with one exception at a core reset: ``llr_valid`` and ``llr_last`` fall
as soon as ``rst_n`` falls, and ``llr_data`` becomes zero at the third clock
edge after it. The soft-bit port has no ready.

4.6 Channel estimates
---------------------

``chest_ready`` is high whenever the core is out of reset. A beat is steered
to the partition of ``chest_rb``. Each partition gathers its own matrix, so
beats of RBs of different partitions may interleave. The six beats of one RB
are gathered under a six-bit mask, and the complete matrix is written in one
cycle, so a lane never reads a half-updated matrix. A beat of another RB of
the same partition while a matrix is partly gathered discards the partial
matrix and sets the sticky error ``chest_partial_error``. A repeated beat
number replaces the earlier beat.

An RB that starts at S uses a complete estimate of its index whose last beat
was accepted in a cycle before S. An estimate accepted at S or later is not
used by that RB, and it cancels that RB's write-back, so the estimate is the
matrix that the next symbol reads. An RB whose matrix was never loaded since
reset or MBIST gives zero LLRs, writes nothing back and sets the sticky error
``unloaded_error``.

4.7 Sector numbering
--------------------

Three sectors share one block. Their RBs must be numbered consecutively
through all three sectors, ``chest_rb`` uses the same numbering, and
``rxv_last`` is asserted only on the last subcarrier of the last sector. The
channel memory holds 1,024 RBs in all.

5. Latency
==========

L is a constant of the design, 480 cycles. The following table derives the
largest time from acceptance to the soft bits' arrival at the delay buffer,
for subcarrier *i* of an RB whose first subcarrier was accepted in cycle
*a*\ :sub:`0`. The lane cycles are those of section 6.

======================================================  =========  =========
contribution                                            LANES = 2  LANES = 1
======================================================  =========  =========
opening window, first acceptance to slot S              24         24
one moved target                                        48         96
slot to the lane's first cycle (S + 3)                  3          3
lane, first cycle to the LLRs of subcarrier 0           234        234
four cycles per later subcarrier, less the one-cycle    3 *i*      3 *i*
spacing of acceptances (*i* at most 11)
partition output register and lane merge                2          1
partition pins to the delay-buffer write, at most       12         12
total for *i* = 11                                      356        403
======================================================  =========  =========

The release at *a* + 480 therefore leaves at least 77 cycles of margin at one
lane. The bench asserts the constant latency on every subcarrier, and the
delay buffer asserts that every word is written before its release.

6. Lane
=======

The lane runs a static schedule with an initiation interval of 96 cycles.
Lane cycle 0 is the cycle in which the lane sees the start of an RB (S + 3).
Every unit is used by the first and the second pass of an RB at phases 48
cycles apart, so the RBs in flight never meet. The schedule is listed below,
with *i* the subcarrier (0 to 11).

=============================================  =====================
step                                           lane cycle
=============================================  =====================
vectors written into buffer B                  1 to 12
matrix from the channel memory                 2
QR, first pass, start (51 cycles)              3
copy of vector *i* from buffer B to buffer A   13 + 4 *i* (read), 15 + 4 *i* (write)
rotation, first pass                           54 + 4 *i*
R loaded, detection of the first pass          60, 61 + 4 *i*
hard decision, LMS iteration                   86 + 4 *i*, 87 + 4 *i*
updated matrix complete                        139
QR, second pass, start, and write-back         147
rotation, second pass                          198 + 4 *i*
R loaded, detection of the second pass         204, 205 + 4 *i*
LLR unit in, lane output                       230 + 4 *i*, 234 + 4 *i*
=============================================  =====================

Modulo 96 the QR starts at phases 3 and 51, and each rotation and detection
pass takes 48 cycles. On buffer A, rotation reads fall on phase 0 modulo 4,
LMS reads on phase 1 and copy writes on phase 3. The unit latencies are QR 51,
rotation 7, detection 25 and LLR 3 cycles. The binding margin is the 8 cycles
between the end of the LMS update and the second QR.

Vectors are written only into buffer B during the lane's slot and copied
into buffer A afterwards, so no read of buffer A falls into the write window
and no prefetch register is needed. The detector keeps R in two banks, one
for each pass in flight, and every subcarrier carries its bank bit.

7. Top
======

The top's units, west to east, are the ingress with the admission frame, the
estimate ingress, the broadcast pipeline (one registered copy of the vector
and its tags for each partition, placed at its pin edge), the LLR collection, the delay
buffer of four 256x64 macros used as 256 words of 256 bits, and the egress
with the output registers at the east pins.

8. Memories
===========

The macros are listed here with their use. The block has 44 at two lanes
and 36 at one lane, the built size.

=====================  ==========  ==========  ======  =================================================
macro                  LANES = 2   LANES = 1   word    contents
=====================  ==========  ==========  ======  =================================================
``fakeram_256x128``    24          24          128     one 768-bit matrix per RB, six per partition
``fakeram7_64x256``    16          8           256     received vectors and tags, two per lane
``fakeram_256x64``     4           4           64      soft bits of two subcarriers per 256-bit word
=====================  ==========  ==========  ======  =================================================

Every macro output is registered next to the macro and every input is driven
from a register, because the clock-to-output time is about a third of the
period. The kit's models are not used in simulation. The project has its own
models of the three macros in ``tests/models``.

Each macro's clock passes a clock gate in its wrapper, which opens on that
macro's own chip enable as it leaves the MBIST multiplexer, and on
``scan_en``. The macro models draw a whole access's energy (1.345 pJ) on every
clock edge, whatever the chip enable, and the macros are idle in most cycles:
the channel memories outside the lanes' matrix reads, write-backs and
estimate writes, buffer A in about half of the cycles and buffer B in about
three quarters. An enable taken from the lane's schedule would lose estimate
writes, which take any free cycle, delay-buffer writes, which take any cycle
without a read, and every MBIST access, so the gate follows the enable that
the macro itself sees. Two assertions in each wrapper fail if the gate holds
back the edge of an access or passes one in an idle cycle. The gate moves
the macro's clock pin one cell below the register tree's leaf, and every
macro path had at least 20 ps of setup and of hold at release 1.0.

9. Clocks, resets and modes
===========================

The block has three clocks, listed here.

=============  =======  ===============================================
clock          period   use
=============  =======  ===============================================
``clk``        709 ps   core
``ring_clk``   10 ns    configuration ring, asynchronous to the core
``scan_clk``   10 ns    scan shift, muxed onto the core and ring clocks
=============  =======  ===============================================

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low,
asserted asynchronously and released through a two-flop synchronizer, after
which the core reset is pipelined through register stages to the
partitions. ``rxv_ready`` and ``chest_ready`` fall as soon as ``rst_n`` falls
and rise only after every pipelined reset stage has released. A core reset
discards all traffic in flight and clears the matrix valid bits and the sticky
errors. A ring reset alone returns the ring to its defaults and leaves the
core's configuration as it is.

The modes are functional, scan shift and MBIST at core speed. MBIST and scan
overwrite state, so both resets must follow either.

10. Test
========

Scan covers every register except those with an asynchronous reset, which
are the two stages of each reset synchronizer and the ``llr_valid`` and
``llr_last`` output registers. The scan ports stand in the RTL with their
outputs tied low, and the flow replaces the flops by scan flops and stitches
the chains by location: 16 chains at the block's pins, 4 in each partition.
ASAP7's scan flop has no asynchronous reset, so registers use synchronous
resets behind the reset synchronizers, and datapath registers have none.
Once the clock tree is built, each chain keeps its flops and its two ends
and is reordered so that the flops of one clock leaf follow each other. A
shift hop between two leaves carries their skew and mostly needs a hold
buffer, while a hop on one leaf seldom does.
Clock gates are instantiated through a wrapper of ``ICGx1_ASAP7_75t_R`` with
the test enable on ``scan_en``.

MBIST runs March C- on every macro at core speed. It starts when
``mbist_mode`` rises and reports on ``mbist_done`` and ``mbist_fail``. Each
macro's result is readable through the ring.

11. Floorplan
=============

The outline is a rectangle about twice as wide as tall. The partitions sit in
two rows with a horizontal spine between them, which holds the top's
pipeline, ring and MBIST logic. A west column holds the input registers at the
west pins, and an east column holds the delay-buffer macros and the output
registers at the east pins. The two partitions of a row are 12 um apart. The
north partitions (``u_part0`` west, ``u_part1`` east) are placed R0 and the
south ones (``u_part2``, ``u_part3``) MX, so every partition's pin edge faces
the spine. Received vectors and estimates enter on the west edge, soft bits
leave on the east edge, and the ring, test, clock and reset pins are on the
south edge.

The partition's core is sized for 63% utilization of its cells and macros,
with every flip-flop counted as its scan twin, at an aspect ratio of 2 to 1.
Inside it, the six 256x128 macros stand in pairs along the far edge, and the
lane's two 64x256 macros stand at the lane's west edge next to the pin edge.
Partitions route on M1 to M6 with their supply pins on M6. The top routes on
M1 to M7 and only on M7 over a partition. M8 and M9 carry supply only.

The sizes follow from the synthesis and floorplan of the RTL frozen at
commit ``5609693``, as listed in the following table.

============================  ==================  =======================================
item                          size                derivation
============================  ==================  =======================================
partition cells               126,130             synthesis at one lane
partition core                315.3 x 157.4 um    63% of cells (19,731 um2 with scan
                                                  flops) and macros (11,539 um2), 2 to 1
partition outline             317.5 x 159.6 um    the core and a 1.08 um margin
die                           701.9 x 350.2 um    west column 20, two partitions, channel
                                                  12, east column 35; two rows and a
                                                  spine of 31, which gives the seventh
                                                  bump row 25 um inside the north edge
============================  ==================  =======================================

12. Power grid
==============

Bumps stand at a 50 um pitch over the whole die and alternate VDD and VSS in
both directions. The grid of each level is listed in the following table.

=====  ==========================================  ==========================================
layer  partition                                   top
=====  ==========================================  ==========================================
M1/M2  rails on every row, 18 nm                   rails on every row, 18 nm
M5     straps 0.12 um, pitch 5.4 um, over the      straps 0.12 um, pitch 5.4 um, in the
       macros too (their supply pins are on M4),   columns and the spine
       and a pair within 1 um of every row end
       at a macro halo
M6     straps 0.288 um, pitch 5.4 um: the          straps 0.288 um, pitch 5.4 um
       partition's supply pins
M7                                                 straps 0.544 um, pitch 10.8 um over the
                                                   whole die, vias to the partitions' M6
M8                                                 2 um VDD and VSS straps in turn, 1.125 um
                                                   apart, eight pairs in each 50 um bump
                                                   pitch (section 12.1)
M9                                                 the same, vertical
=====  ==========================================  ==========================================

Each bump is taken as a 16 um pad whose vias land only on the straps of
its own net, so it feeds those straps over the pad's width. M8 and M9 allow
straps of 2 um at most (the deck's M8 and M9 width rules) and carry no
signals, so both layers are filled with straps of the two nets in turn.
Section 12.1 derives their pitch from the east column's supply path.

The static IR-drop limit of 3% per rail at 1.25 times the peak workload's
power is shared as 1.0% for the partition and 2.0% for the top, so at the
workload's own power the limits are 0.8% and 1.6%.

In the workload run of the first whole sign-off (r12) the partition drew
0.149 W from each rail, 3.0 W/mm2 over its core. The M6 and M5 straps bring this to every 5.4 um of row, and
the drop that remains lies in the M1 and M2 rails, about 28 ohm per um for
the pair, between a cell and its nearest M5 strap. A leaf clock buffer
draws about 30 uW, or 42 uA. Midway between two straps it sees 2.7 um of
rail on each side, about 1.6 mV (0.23%). Where a row ends at a macro halo
with the last strap 4.8 um away, the same buffer sees 134 ohm on one side
only, 5.6 mV (0.8%) before the mesh's own share, which is where that
layout's worst drop lay (0.94% VDD, 1.11% VSS). Every row end at a macro
halo therefore gets a strap pair of its own within 1 um, which bounds that
rail to 28 ohm. Macro power for the IR
analysis is 2.6 mW per 256x128, 2.2 mW per 64x256 and 1.6 mW per 256x64
macro, and the results are estimates.

12.1 East column supply
-----------------------

The east column holds the four 256x64 delay-buffer macros, 16.72 x 42.0 um
each, between x = 683.2 and 699.9 um, stacked at a 46.4 um pitch from
y = 84.2 um. Each macro has 56 VDD and 56 VSS pins on M4. They run
horizontally across the macro, 0.096 um wide, at a 1.536 um pitch for each
net, and the two nets alternate every 0.768 um. The IR analysis feeds a
macro's current into the middle of each pin (x = 691.6 um) and ties the pins
of one net together.

In the workload a macro draws 5.54 mW, the 1.6 mW of section 12 and its
model's 3.94 mW (3.81 mW internal, 0.13 mW leakage). That is 7.9 mA from each
rail at 0.7 V, so the column draws 31.7 mA of the top's 68 mA on each rail.
The top's share of 1.6% is 11.2 mV, which allows about 1.4 ohm from the bumps
to a macro's pins, less what the column's other loads add on the paths they
share.

The nearest bumps stand on the column at x = 675 um, and their pads
alternate nets at the 50 um pitch. VSS reaches ``u_sram1`` (y = 130.7 to
172.7 um) from the pad at y = 125 um and VDD from the pad at y = 175 um, 17 um
west of the macro's middle and 23 to 27 um from it in y. The current runs from
the pad through the M9 straps under it, along M8 and M9 to the column, down
M7 to the M6 and M5 straps that cross the macro, and through V4 into the pins.
The elements of that path are listed in the following table with the
resistances of the IR analysis. The last column gives each element's share of
the 13.0 mV (1.86%) at ``u_sram1``'s VSS pin on the grid of ``dde9661``, from
the network of that analysis solved again with a unit current at the pin, so
that the shares add up to the pin's voltage (r19).

=======  ===========================================  ===========  ========
element  on the path                                  resistance   share
=======  ===========================================  ===========  ========
M9       2 um straps, 0.401 ohm/sq, vertical          0.20 ohm/um  2.50 mV
V8       17 x 18 cuts at 6.3 ohm                      0.021 ohm    0.16 mV
M8       2 um straps, 0.401 ohm/sq, horizontal        0.20 ohm/um  3.89 mV
V7       26 x 7 cuts at 8.2 ohm                       0.045 ohm    0.12 mV
M7       0.544 um straps, 10.8 um pitch a net,        0.74 ohm/um  1.21 mV
         two of each net over a macro
V6       4 x 7 cuts at 8.2 ohm                        0.29 ohm     0.14 mV
M6       0.288 um straps, 0.38 ohm/sq, 5.4 um pitch   1.32 ohm/um  2.22 mV
V5       2 bar cuts of 8 cuts each at 11.8 ohm        0.74 ohm     0.30 mV
M5       0.12 um straps, 0.463 ohm/sq, 5.4 um pitch,  3.86 ohm/um  0.91 mV
         three of each net over a macro
V4       2 cuts at 11.8 ohm on each pin crossing      5.9 ohm      0.42 mV
M4       the macro's pins, 0.487 ohm/sq               5.07 ohm/um  1.00 mV
V3       1 x 2 cuts at 17.2 ohm, M4 to M3             8.6 ohm
M3       landing pads, 0.654 ohm/sq
V2       1 x 3 cuts at 17.2 ohm, M3 to the M2 rail    5.7 ohm
M1, M2   rails of the cells nearby, 18 nm, 1.27 and   27.9 ohm/um  0.09 mV
         0.832 ohm/sq, joined by V1 every 36 nm
=======  ===========================================  ===========  ========

The rows from V3 down carry the current of the cells, not of the macro, and
have no share of their own. Their sheet resistances follow from the kit's
resistance per micron of each layer taken at its minimum width of 18 nm, as
those of M4 to M7 do, and V1 to V3 take the kit's 17.2 ohm per cut. A V5 bar
cut of 0.024 x 0.288 um counts as the 8 cuts that the kit's cut class gives
it.

M7 to M9 with their vias hold 7.9 mV, 61% of the drop. Every strap on that
path is at 0.4 ohm per square, and the current spreads over 17 to 27 um
between the pad and the macro. Each net had two 2 um straps in every 25 um of
M8 and of M9, 16% of each layer. Neither layer allows a strap wider than 2 um,
and a strap of 1 um or more needs 1 um of space, so the top grid alternates 2
um VDD and VSS straps at 1.125 um spacing over the whole die, eight pairs in
each bump pitch. Each net then has 32% of each layer, which halves the M8 and
M9 shares (3.2 mV less), and M7 reaches an M8 strap of its net within 3.1 um
instead of up to 10 um, which removes most of its 1.2 mV. That leaves about
8.8 mV (1.3%). The offset puts a VSS strap 1.56 um west and a VDD strap 1.56
um east of every bump line, so each 16 um pad lands on 5.2 um of straps of its
own net, against 4 um before. On the routed layout the grid gave 0.99% (VDD)
and 1.12% (VSS), the worst VSS at a cell on the row end beside ``u_sram1``'s
halo (r19).

Below M7 the path held 5.0 mV, and 3.4 mV on the new grid, where each M7
strap meets an M8 strap of its net every 6.25 um and the macro's current
spreads over more M7 straps. Metal added below M7 must reach every M7 strap
of its net over the macro. Denser M5 and M6 that ended at the macro's edge
left the VSS strap at x = 682.4 um unconnected, so all 7.9 mA of
``u_sram1`` climbed the one VSS strap at x = 693.2 um, and the drop rose from
2.36% to 2.82% while VDD, with both of its straps over the macro, fell
(r19).

13. Clocking
============

``clk`` and ``ring_clk`` each pass a clock multiplexer next to their pins,
which puts ``scan_clk`` on the net in scan mode. The core clock feeds the
top's registers and the four partitions' clock pins, which sit at the middle
of each partition's pin edge, facing the spine. Clock gates are instantiated
through the ``clock_gate`` wrapper for the register banks that load rarely,
which are the ingress storage entries, the QR unit's column, Q and R stores, the detector's
two R banks and the lane's R register, and the estimate assembly, and for
every SRAM macro (section 8). Every
register that crosses between ``clk`` and ``ring_clk`` is a two-flop
synchronizer or held data qualified by a synchronized toggle.

The top's tree balances each partition's clock pin with the latency range
of its timing view, which would leave the partition's registers ahead of the
top's own. The partition flow therefore records the mean latency of its
registers below the clock pin at each corner, and the top places each
partition's registers on the mean latency of its own registers, within half
a buffer's delay, by buffers at the partition's clock pin. The port budgets
of both levels count from this common mean.

14. MBIST
=========

Each macro has its own March C- engine: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), down(r0) with all-zeros and all-ones data. A
256-word macro takes 2,565 cycles and a 64-word macro 645. All engines start
together when ``mbist_mode`` rises, and ``mbist_done`` rises when the last one
has finished. While MBIST runs, the functional accesses to the macros are
blocked and the matrix valid bits are cleared. Traffic in flight when
``mbist_mode`` rises is lost. From then until the core reset that must follow
MBIST, ``llr_valid``, ``llr_data``, ``llr_last`` and the sticky errors are
undefined.

A core reset stops MBIST. If ``mbist_mode`` is still high when the reset
ends, MBIST starts again from the beginning.

15. Spare cells
===============

Both levels carry spare gates and flip-flops in their base layers, so that a
later functional change needs new metal only. The spares are grouped in
modules of one row, spread so that every standard-cell site has a module
within reach.

15.1 Module
-----------

A module holds the cells listed in the following table side by side in one
row, 7.182 um wide (1.94 um2). Every cell is RVT, the threshold of the
registers. SLVT cells would move the block's SLVT share, and LVT cells leak
more. The gate kinds follow the control units of release 1.1's partition
netlist (the lane schedule, the MBIST controllers and the channel-memory
contexts), which are built mostly of INVx1, SDFHx1, AO32x1, AND2x2, NOR2x1,
NAND2x1, OAI22x1, AO21x1 and four- and five-input ANDs and ORs.

====================  =======  =====  ==============================================
role                  cell     count  reason
====================  =======  =====  ==============================================
``inv_0``, ``inv_1``  INVx2    2      inversion, and ``inv_0`` inverts the select of
                                      ``ao22``
``buf``               BUFx2    1      a second drive for a net with more loads
``nand2``             NAND2x1  1      two-input gate, as NAND2x1 and AND2x2 in the
                                      control units
``nor2``              NOR2x1   1      two-input gate, as NOR2x1
``aoi21``             AOI21x1  1      AND-OR of three inputs, as AO21x1
``oai21``             OAI21x1  1      OR-AND, as OAI22x1
``ao32``              AO32x1   1      five-input AND-OR, the control units' most
                                      common complex gate
``ao22``              AO22x1   1      2:1 select
``xor2``              XOR2x2   1      compare and parity
``hold_0``,           HB1xp67  2      hold padding of a change (section 15.4)
``hold_1``
``flop_0``,           SDFHx1   2      the design's register cell
``flop_1``
``tie_lo``            TIELOx1  1      low tie of gate inputs and of the flops' D
``tie_hi``            TIEHIx1  1      high tie of gate inputs
====================  =======  =====  ==============================================

The hold buffers are named in the flow's settings by cell, because the list
of cells not to use bars every ``xp`` cell. Every other gate is sized to
drive 30 um of wire, the reach of section 15.2, at the SS corner. The
following table gives each gate's worst arc into 30 um of signal wire and
one NAND2x1 input, from the RVT SS Liberty of the kit timed by static timing
analysis. The wire counts 0.1733 fF/um (5.20 fF), the kit's figure for
signal wires, and the input 0.92 fF, for 6.12 fF in all. The input
transition is 100 ps, about what these gates give into that load. The
wire's resistance of 0.0323 kohm/um adds about 3.4 ps at the far end.

=======  ============  ========  =================
gate     worst arc     delay     output transition
=======  ============  ========  =================
NAND2x1  A to Y, rise  84.9 ps   111.4 ps
NOR2x1   B to Y, rise  75.7 ps   107.4 ps
AOI21x1  B to Y, rise  78.9 ps   110.7 ps
INVx2    A to Y, rise  54.8 ps   67.3 ps
XOR2x2   B to Y, rise  90.8 ps   52.9 ps
=======  ============  ========  =================

Every transition stays well inside the library's limit of 320 ps.

15.2 Placement
--------------

Every standard-cell site of a level must lie within 30 um of a module's
centre, measured Manhattan. Module centres start from a checkerboard lattice
with a pitch of 2p along the rows and p across them. The Manhattan cell of
each lattice point is then a diamond of radius p, and the diamonds tile the
core. With p = 28 um, 2 um of the reach is left for moving a module onto a
free spot. A module takes the free spot nearest its lattice point within
10 um, and a lattice point without one is left out. The sites that a moved
or missing module leaves uncovered are found by a fill pass, which sweeps
the rows upward and adds a module beside every site that still lies more
than 29 um (the reach less a 1 um margin) from every centre. A site with no
free spot within 29 um stops the flow.

Modules keep the distances listed in the following table.

=============================  ========  =============================================
from                           distance  reason
=============================  ========  =============================================
macros in the partition        3 um      room for the macros' hold buffers at their
                                         pin edges
partitions and macros at the   2 um      the halo, because the channel's rows are 8 um
top                                      wide inside the halos
the core's edge                4 um      the port registers
=============================  ========  =============================================

Each module covers a diamond of 2p\ :sup:`2` = 1,568 um2, so on an open
lattice it takes about 0.12% of the area that it covers. The core's edges,
the macros and the top's narrow regions (the columns of 20 and 35 um, the
spine of 31 um and the channel of 12 um) need more modules for their area.
The module counts and their share of the sites at each level are given in
run record r29 (release 1.2).

15.3 Connections
----------------

Each gate's inputs are tied to the module's own tie cells, and its output is
left open. ``nand2``, ``aoi21``, ``oai21``, ``ao32`` and ``ao22`` are tied
high, and the other gates low. Gates, ties and tie nets are marked
dont_touch, so that repair, buffer removal and resizing leave them alone.

Each spare flop takes D from the low tie, its clock from the clock root
ahead of every clock gate and buffer, so it is an ungated sink of the
tree, and SE from the scan enable. The spare flops are stitched into the
scan chains by location like every other flop, so scan shift tests them.
They are not marked dont_touch, because the clock tree builder stops at a
protected sink. At the top, two more spare flops with a low tie of their
own sit beside the configuration ring's registers on the ring clock.

15.4 Use in a change
--------------------

A change that uses a module disconnects the inputs that it needs from the
tie net and connects them to its own nets, connects the gate's output to
its loads, and routes the new nets. A spare flop is used by moving its D
from the tie, and its clock and scan connections stay. A change must not
resize or add cells.

A new path into a spare flop from a flop on another clock leaf can be short
enough to fail hold. It is padded by passing the data through one or both
of the module's HB1xp67 in series, never by a new buffer. At the FF corner,
with a 20 ps input transition and no wire, one HB1xp67 into a flop's D adds
16 to 18 ps and two in series add 28 to 29 ps.

15.5 Names
----------

Module cells are named ``spare_x<X>_y<Y>_<role>``, with X and Y the module's
centre in um and the role of section 15.1 (``spare_x098_y130_nand2``). The
tie nets are ``spare_x<X>_y<Y>_const0`` and ``spare_x<X>_y<Y>_const1``,
since a net may not share its name with the tie cell that drives it. The
ring's spare flops at the top are named ``spare_ring_x<X>_y<Y>_flop_0`` and
``_flop_1``, with their tie ``spare_ring_x<X>_y<Y>_tie_lo``.

15.6 Checks
-----------

No check of the project leaves a spare cell out. Each accepts the spares
for the following reasons, which follow from section 15.3.

* Equivalence with the RTL holds the scan enable at 0 and takes the scan
  outputs off both sides. A spare gate drives no net, and a spare flop's
  output reaches only the next flop's scan input, which a held scan enable
  does not select. No spare cell therefore reaches a compared point, and
  every cell of the design is still compared.
* The routed-layout gate counts endpoints without a clock or path
  constraint and signal nets of two or more pins without wire. A spare
  flop is clocked from the tree's root, so its data, scan input and scan
  enable are clocked endpoints. A spare gate's output has no net, and its
  input nets and the flops' pins are routed like any other net.
* The scan check follows every chain through each flop, and the spare
  flops are stitched in by location like the design's, so each chain's
  length counts them.
* The netlist simulations start from unknown states. A spare flop's D is
  the low tie, so it holds 0 after its first clock edge, and in scan shift
  it passes the chain's data on like every other flop, so the flush tests
  it. The four-state reset run judges control outputs, which no spare
  cell drives.
