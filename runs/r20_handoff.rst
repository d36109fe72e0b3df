=====================================================
r20 Hand-off model check: reset pins and scan inputs
=====================================================

1. What was run
===============

``make handoff`` and then ``make handoff-fault`` were run on the final
build of commit dde9661 (top database of 2026-12-21 22:11 UTC), from the
working tree of commit 2fae20c with the changes of this record to the
hand-off's check script, its make file and the new SoC bound script. The
targets were called through a make file that holds only the tools' and the
hand-off's rules, so that no layout stage could run on the final build, and
wrote into ``/var/cache/shrike-h3/final/handoff`` and ``handoff_work``.
Each session ran on two threads, one at a time, beside a whole sign-off
run. The whole target took 63 minutes. The nine timing models came out
byte for byte equal to those of run record r16, as did the LEF and the
SDC files.

The probes named below are timing sessions of the same netlists and SPEF,
flat or on the model alone, under copies of the mode's SDC. Their scripts
and logs are in ``/var/cache/shrike-h3/probe``.

2. Reset pins
=============

The check of r16 failed twelve rows of ``rst_n`` and ``ring_rst_n``, the
setup rows in ``func`` and ``mbist`` at every corner, with the model 322.8
to 538.8 ps optimistic. The block's SDC bounds both pins with
``set_max_delay 1418 -ignore_clock_latency``, and the check timed that
bound on both sides. The model's arc from each reset pin is a setup check
against its clock pin, and it holds the block's clock insertion delay,
which the bound leaves out on the flat side only. The excess follows that
delay within 9 ps. At SS, ``rst_n`` reaches six registers with insertion
delays of up to 525 ps and ``ring_rst_n`` two with 530 ps, against excesses
of 525.7 and 538.8 ps.

Both sides of the check now read this bound with the latency counted, so
the rows compare the recovery arcs that the model carries. A probe before
the change gave, in ``func`` at SS, 1,401.29 ps on the model against
1,399.56 ps flat for rst_n and 1,758.27 against 1,757.27 ps for
ring_rst_n. The check then times the bound as written once more on each
side, and ``scripts/soc_bound.py`` derives from those slacks the bound that
the SoC sets on the model's reset pins with ``-ignore_clock_latency``. It
is 1,418 ps less the largest excess, 879 ps. A probe with the SoC's
constraints on the model gave the slacks below, none above flat timing's.

=======  ==========  ======================  ===========================
corner   pin         model, SoC's 879 ps     flat, block's 1,418 ps
=======  ==========  ======================  ===========================
ss       rst_n       868.15                  881.46
ss       ring_rst_n  1,226.95                1,227.16
tt       rst_n       923.97                  1,066.68
tt       ring_rst_n  1,155.21                1,289.63
ff       rst_n       948.37                  1,164.62
ff       ring_rst_n  1,113.17                1,326.55
=======  ==========  ======================  ===========================

``mbist`` gave the same figures. The integration notes (section 2.5) give
the SoC's constraints.

3. Scan inputs
==============

``scan_in[3]``, ``[8]`` and ``[11]`` failed in ``shift`` at SS, the model
8.2 to 9.0 ps pessimistic in setup and 7.4 to 7.7 ps optimistic in hold.
The first cell of every ``scan_in`` net stands 72 to 147 um from its pin, up
the channel between the south partitions, where the other inputs have
theirs within 43 um (median 17 um). The model holds that wire only as the
pin's capacitance. The three failing pins and two others compare as follows
at SS, with the distance from the pin to the first cell's centre measured
along x and y.

===============  ===========  ==============  ===============  ==============
pin              first cell   capacitance     setup, shift     hold, shift
===============  ===========  ==============  ===============  ==============
``scan_in[8]``   146.1 um     21.92 fF        -8.96 ps         +7.67 ps
``scan_in[3]``   147.4 um     18.57 fF        -8.32 ps         +7.43 ps
``scan_in[11]``  129.2 um     15.76 fF        -8.24 ps         +7.59 ps
``scan_in[0]``   74.8 um      7.15 fF         -2.14 ps         +1.91 ps
``rst_n``        3.1 um       0.80 fF         -0.06 ps         +0.01 ps
===============  ===========  ==============  ===============  ==============

For ``scan_in[3]`` the SDC's driver (``BUFx4_ASAP7_75t_L``) takes 18.1 ps
into the routed net flat, whose 24.9 ps of wire then follow inside the
block, and 28.2 ps into the model's 18.6 fF. The model's later arrival
makes setup pessimistic and hold optimistic. A probe with the driver taken
away and a 60 ps ramp at the pin on both sides left hold equal within
0.01 ps, and setup 5.8 ps optimistic on the model. The model's setup table
rises less with the pin's slew than flat timing does. It is exact at a slew
of 0 ps, 3.8 ps optimistic at 40 ps and 7.0 ps at 80 ps. Both errors grow
with the slow slew of a long wire at the pin.

The wire comes from the top's layout. At the end of placement each
``scan_in`` net ran from its pin to a buffer of timing repair (for
``scan_in[3]`` 105 um up the channel), and the buffer that the port
buffering had put at the pin was gone, with the 291 buffers that the
stage's setup repair removed. The chains' reordering along the clock leaves
then joins each chain's first flop to the pin's own net and removes the
buffers that fed only a scan input, so that later repair buffered the wire
from its far end.

The cure needs two changes of the layout flow, which was left as it is
because the top's layout is built anew elsewhere. The placement stage
would keep the scan inputs' port buffers, marked ``dont_touch`` and fixed at
their pins, and the reordering would begin each chain at its first flop's
present scan input net rather than at the pin's net. Each pin would then
see one buffer input and a few microns of wire, as ``rst_n`` does. The
tolerance was not widened.

4. Results
==========

The check before (run record r16, ``build8/handoff/model_check.txt``) and
after (``/var/cache/shrike-h3/final/handoff/model_check.txt``) is summarised
in the following table, with the largest difference in ps and the count of
failing rows.

=====  ======  ============  ===========  ============  ==========
mode   corner  worst before  worst after  fails before  fails after
=====  ======  ============  ===========  ============  ==========
func   ss      538.79        7.17         2             0
func   tt      404.58        5.59         2             0
func   ff      325.62        4.38         2             0
shift  ss      8.96          8.96         3             3
shift  tt      7.35          7.35         0             0
shift  ff      6.17          6.17         0             0
mbist  ss      538.79        7.17         2             0
mbist  tt      404.58        5.59         2             0
mbist  ff      325.62        4.38         2             0
=====  ======  ============  ===========  ============  ==========

The rows that failed before are listed below with the difference (model
minus flat, ps) before and after.

=====  ======  ===============  ========  ======  ========  =====  ======
mode   corner  port             clock     check   before    after  status
=====  ======  ===============  ========  ======  ========  =====  ======
func   ss      ``ring_rst_n``   ring_clk  setup   +538.79   +1.00  ok
func   ss      ``rst_n``        clk       setup   +525.69   +1.73  ok
func   tt      ``ring_rst_n``   ring_clk  setup   +404.58   +1.27  ok
func   tt      ``rst_n``        clk       setup   +396.29   +1.71  ok
func   ff      ``ring_rst_n``   ring_clk  setup   +325.62   +1.22  ok
func   ff      ``rst_n``        clk       setup   +322.76   +1.75  ok
mbist  ss      ``ring_rst_n``   ring_clk  setup   +538.79   +1.00  ok
mbist  ss      ``rst_n``        clk       setup   +525.69   +1.73  ok
mbist  tt      ``ring_rst_n``   ring_clk  setup   +404.58   +1.27  ok
mbist  tt      ``rst_n``        clk       setup   +396.29   +1.71  ok
mbist  ff      ``ring_rst_n``   ring_clk  setup   +325.62   +1.22  ok
mbist  ff      ``rst_n``        clk       setup   +322.76   +1.75  ok
shift  ss      ``scan_in[3]``   scan_clk  setup   -8.32     -8.32  FAIL
shift  ss      ``scan_in[8]``   scan_clk  setup   -8.96     -8.96  FAIL
shift  ss      ``scan_in[11]``  scan_clk  setup   -8.24     -8.24  FAIL
=====  ======  ===============  ========  ======  ========  =====  ======

Every other row of the 18 port tables, the reset pins' rows in ``shift``
included, is the same as in r16. The SoC bound (``soc_bound.txt``) came out
at 879 ps against the 879 ps stated and passed. The target failed on the
three ``scan_in`` rows alone, and its last lines read as follows.

.. code-block:: text

   PASS  SoC bound: 879 ps found, 879 ps stated, see .../handoff/soc_bound.txt
   FAIL  shift ss scan_in[11] scan_clk inside setup 5263.59 5271.83 -8.24
   FAIL  shift ss scan_in[3] scan_clk inside setup 5216.46 5224.78 -8.32
   FAIL  shift ss scan_in[8] scan_clk inside setup 5308.37 5317.33 -8.96
   FAIL  model check: 3 rows beyond 8 ps, see .../handoff/model_check.txt

5. Fault runs
=============

``make handoff-fault`` passed. The model with the ``llr_valid`` arc made
50 ps faster failed its setup row at +29.17 ps (and its hold row at
-16.17 ps), where the true model's row passed, and the SoC bound failed
when 1,418 ps were stated, against the 879 ps found.

A one-off probe lowered the setup constraint of ``rst_n`` in the
functional SS model by 50 ps. Its row failed at +51.73 ps, the only row
beyond 8 ps, so the reset rows as now compared catch an optimistic arc.

6. Not run and open
===================

* The three ``scan_in`` rows fail until the top's layout keeps a buffer at
  each scan input. Until then the SoC raises the hold requirement of every
  ``scan_in`` pin by 8 ps (integration notes, section 2.4).
* The weaker slew dependence of the model's setup tables was measured on
  ``scan_in[3]`` at SS only. At the pins of the other inputs the slew under
  the SDC's driver stays small, and their rows differ by about 2 ps.
* The SoC bound of 879 ps holds for this layout. Each new layout gives its
  own figure in ``soc_bound.txt``, and the target fails when the stated one
  exceeds it.
* The table head of ``model_check.txt`` still reads that every row is timed
  under the mode's SDC, without the reset bound's latency change.
* The arcs between ``clk`` and ``ring_clk`` are not compared (integration
  notes, section 2.4).
