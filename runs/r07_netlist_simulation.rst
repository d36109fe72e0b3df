=====================================================
r07 Scan, MBIST and reset simulation of the netlists
=====================================================

1. What was run
===============

Scan shift and MBIST were simulated on the final netlists of both levels,
and the top's RTL was run from power-up in four states. The netlists came
from the flow run on the working tree of commit ``65ecf32``: the partition's
``final.v`` of 12:35 UTC and the top's ``final.v`` of 12:51 UTC. Both were
copied to ``build/netsim/inputs`` and the targets were pointed there, because
the flow rewrites its own files::

    make netsim PART_NETLIST=build/netsim/inputs/mdet_part.final.v \
                TOP_NETLIST=build/netsim/inputs/shrike_mdet.final.v
    make netsim-fault xcheck-fault PART_NETLIST=build/netsim/inputs/mdet_part.final.v

A last ``make netsim xcheck`` with the defaults, which copy
``build/<level>/final.v`` (unchanged since, by their sha256), passed again
and took 119 s in all, traces and copies included. The simulator's command
lines are ``simulate_netlist`` and ``simulate_xcheck`` in ``tools/tools.mk``.
Every run has a limit of 600 s (``NETSIM_TIMEOUT``) and passes only with
exit status 0 and the line ``BENCH PASS``.

The sizes of the simulated netlists are listed below. Fill, decap and tap
cells are counted apart, because they have no ports.

==========================  ===========  ==========  ===========  ======
netlist                     logic cells  fill, taps  scan flops   macros
==========================  ===========  ==========  ===========  ======
partition ``final.v``       153,601      151,763     22,663       8
top ``final.v``             41,434       118,599     10,963       4
top with four partitions    655,838      725,651     101,615      36
==========================  ===========  ==========  ===========  ======

2. Method
=========

The netlists run in four states with zero delays and their specify blocks
off. Cells are the kit's RVT models, read from the platform folder of the
flow. The netlists also use LVT and SLVT cells, which have no models there,
so ``scripts/cell_variants.py`` writes a wrapper of the RVT model for each
cell of the other two thresholds into the build folder. Macros are the
project's models in ``tests/models``, whose stuck-at switch is set from
``tb/mdet_fault_pkg.sv``. The partition's netlist is read once and serves all
four instances at the top.

``scripts/scan_trace.py`` walks each chain back from ``scan_out`` through
buffers, inverters, scan flops and, at the top, the partition's chain, and
fails when a chain does not reach its ``scan_in`` or a scan flop is left
out. It hands the length and inversion of each chain to the testbench as
plusargs. The testbench (``tb/netlist/scan_check.sv``) then learns the same
figures by simulation, with the test clock at 10 ns and ``scan_en`` high
(at the top also ``scan_mode``, with ``clk`` and ``ring_clk`` running at
their own periods):

* zeros are shifted in from the unknown start state, and the cycle in which
  ``scan_out`` becomes known is one length;
* a random pattern led by a one follows, as long as the longest chain, and
  the cycle in which ``scan_out`` leaves its flushed value is the other;
* every bit after that must equal the pattern, inverted where the flushed
  value is one.

A chain passes when both learned lengths equal the trace, the inversion
agrees and no bit differs. MBIST runs at the core clock after both resets:
a clean pass, which must end with ``mbist_done`` high and no fail at any
time, and a pass with stuck cells, which must flag exactly those macros. At
the top the macro flags are read back through the ring.

The reset check (``tb/netlist/top_xcheck_tb.sv``) holds both resets for
eight core cycles with every clock running and the test pins at their
functional values, releases ``ring_rst_n`` and then ``rst_n``, and samples
the control outputs in each of the following 500 core cycles. ``ring_so`` is
sampled from eight ring clock cycles after ``rst_n`` rises, because the ring's
status register has no reset and takes the status within that time
(shrike-mdet interface, section 4).

3. Results
==========

Every check passed. The chains of the partition are listed below.

=====  ======  =========  ======
chain  flops   inverts    result
=====  ======  =========  ======
0      5,665   yes        pass
1      5,666   no         pass
2      5,666   no         pass
3      5,666   no         pass
=====  ======  =========  ======

The 16 chains of the top each pass through one partition chain, chain *c*
through chain *c* mod 4 of partition *c* div 4, as listed below.

=====  ======  ===========  =========  ======
chain  flops   of the top   inverts    result
=====  ======  ===========  =========  ======
0      5,794   129          no         pass
1      6,388   722          no         pass
2      6,388   722          no         pass
3      6,388   722          no         pass
4      6,387   722          yes        pass
5      6,388   722          no         pass
6      6,388   722          no         pass
7      6,388   722          no         pass
8      6,387   722          yes        pass
9      6,390   724          no         pass
10     6,388   722          no         pass
11     6,389   723          yes        pass
12     6,387   722          yes        pass
13     6,388   722          no         pass
14     6,388   722          no         pass
15     6,389   723          yes        pass
=====  ======  ===========  =========  ======

Chain 0 holds the ring domain. The top's own segments add up to its 10,963
scan flops, and the chains hold all 101,615. Both learned lengths agreed
with the trace in every chain.

The MBIST results are listed below. Cycles count from ``mbist_run`` or
``mbist_mode`` high to ``mbist_done``. The top's count is the same in the
RTL with the same testbench.

=========  ===========  ======  ====================================  ======
level      pass         cycles  outcome                               result
=========  ===========  ======  ====================================  ======
partition  clean        2,567   ``mbist_fail`` 0 throughout           pass
partition  stuck cell   2,567   flag 3 only (channel macro 3)         pass
top        clean        2,573   ``mbist_fail`` 0, ring flags 0        pass
top        stuck cells  2,573   ``mbist_fail`` 1, ring flags 26, 42   pass
=========  ===========  ======  ====================================  ======

Ring flag 26 is buffer 0 of lane 0 in partition 2 and flag 42 is
delay-buffer macro 2.

The reset check found no unknown on ``rxv_ready``, ``chest_ready``,
``llr_valid``, ``llr_last``, ``mbist_done``, ``mbist_fail`` or ``scan_out``
in the 500 cycles, and none on ``ring_so`` from cycle 114 on. ``ring_so`` is
unknown for the first 55 core cycles after ``rst_n`` rises.

4. Failure tests
================

Each check was run once on a bad input, as listed below. ``make
netsim-fault`` and ``make xcheck-fault`` repeat the first, third and last
rows, and pass only when the testbench ends on ``BENCH FAIL`` with the
expected message.

======================================================  ====================================
bad input                                               outcome
======================================================  ====================================
partition copy, first ``SI`` in the file tied to 0      chain 1 never shows the pattern
                                                        (flush 3,029 of 5,666): fail
partition copy, ``u_chan_mem.valid_bits[122]``          chain 1 learned 5,665 against the
bypassed (next ``SI`` joined to its ``SI``)             trace's 5,666: fail; the trace of
                                                        that copy fails too (a flop left out)
partition, stuck cell armed in the clean pass           ``mbist_fail`` in cycle 297: fail
top copy, first ``SI`` in the file tied to 0            chain 10 flushes in 6,188 of
                                                        6,388: fail
top, stuck cells armed in the clean pass                ``mbist_fail`` in cycle 239, ring
                                                        flag 26 while the pass runs: fail
RTL, unknown forced on ``mbist_done`` at cycle 300      201 cycles unknown: fail
======================================================  ====================================

5. Run time and memory
======================

The machine was shared with other flow runs during all of these figures
(load average 8 to 22 on 15 cores), and they vary with that load. Each run
compiles and simulates in one step. The figures are listed below.

===========================================  =======  ==========  ========  =======
run                                          threads  time, s     peak, GB  load
===========================================  =======  ==========  ========  =======
partition, scan and two MBIST passes         1        12 to 14    0.55      8 to 20
partition, same                              4        6.8, 16     0.57      9, 8
partition, same                              4        71          0.71      22
top, scan and two MBIST passes               1        106, 131    1.62      20, 10
top, same                                    4        79 to 158   1.63      9 to 13
reset check, RTL                             4        0.4, 1.3    0.15      9, 15
elaboration alone, partition                 1        4.0         0.57      16
elaboration alone, top                       1        4.4         0.70      16
===========================================  =======  ==========  ========  =======

The chain trace takes 7 s for the partition and 10 s for the top. Under a
load average of 22, 4 threads were five times slower than one on the
partition; at a load of 10 they were 16% faster on the top.
``NETSIM_THREADS`` (4) can be set to 1 where CI shares its cores.

The simulator's compiled two-state mode, which takes Verilator's options, was
measured for comparison. The partition built in 21 s (1.45 GB) and shifted
12,000 cycles in 0.9 s. The top testbench on the placed top netlist with the
final partitions built in 92 s (4.9 GB, 4 build jobs) and ran in 31 s
(2.9 GB). It is not used: build and run together took as long as the
four-state run, with three times the memory, and in two states the flush
cannot show a chain's length or a bit that never becomes known.

6. Findings and what was not checked
====================================

* The netlists hold 36 macros, not the 44 of the specification: each
  partition is built with one lane (``LANES = 1``) and has six 256x128 and
  two 64x256 macros. Flags 8 and 9 of the partition's ``mbist_fail`` are
  constant zero. MBIST covered all 36.
* With the design's assertions in, the reset check first failed: 60 errors
  from ``qr_timing``, ``kbest_timing`` and ``llr_timing`` in ``mdet_lane``,
  ``copy_apart_from_write`` in ``lane_sched`` and ``one_request_b`` in
  ``rxv_buffer``, at the first three clock edges of the power-up. Their
  ``disable iff (!rst_n)`` saw the pipelined reset still unknown there.
  Commit ``e06ffeb`` changed every such term to ``rst_n !== 1'b1``, as the
  top's assertions had it, and the check has run with the assertions on
  since then (500 cycles, no error, no unknown control output).
* MBIST also passed at the partition when started from the unknown state,
  without the scan phase before it.
* The clean pass shows each macro's write and read paths through the
  netlist. Stuck cells were placed in three macros only (channel macro 3 of
  the partition, and at the top lane buffer 0 of partition 2 and delay-buffer
  macro 2), so the flag path of the other macros was not exercised on the
  netlists.
* Timing is not simulated: delays are zero and no SDF is read. Scan capture,
  at-speed paths and the reset bypass in capture mode were not exercised.
  Only the scan shift and the March C- engines are covered.
* The top was built on the partition views of 12:37 UTC, written from the
  same partition run whose ``final.v`` was simulated.
