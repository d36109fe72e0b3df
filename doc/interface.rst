==========================================
shrike-mdet interface
==========================================

1. Ports
========

All ports of ``shrike_mdet`` are listed here by interface. Inputs and
outputs of the core interfaces are registered at the pins and timed to
``clk``. The budgets are the external delays allowed before the clock edge,
counted from the mean clock arrival at the port registers.

1.1 Received vectors (west edge)
--------------------------------

The ports of the received vectors are listed in the following table.

==============  ===  =====  ===============================================
port            dir  width  function
==============  ===  =====  ===============================================
``rxv_valid``   in   1      a received vector is offered
``rxv_ready``   out  1      the block accepts it in this cycle
``rxv_data``    in   192    antenna *a*: I in [24a+11:24a], Q in [24a+23:24a+12]
``rxv_last``    in   1      last subcarrier of a symbol
==============  ===  =====  ===============================================

A vector is accepted in a cycle with ``rxv_valid`` and ``rxv_ready`` both
high. The source may lower ``rxv_valid`` between any two transfers. The
budget is 250 ps on the inputs and on ``rxv_ready``.

1.2 Channel estimates (west edge)
---------------------------------

The ports of the channel estimates are listed in the following table.

================  ===  =====  ===========================================
port              dir  width  function
================  ===  =====  ===========================================
``chest_valid``   in   1      an estimate beat is offered
``chest_ready``   out  1      high whenever the core is out of reset
``chest_data``    in   128    beat *k*: bits [128k+127:128k] of the matrix
``chest_rb``      in   10     RB index of the matrix
``chest_beat``    in   3      beat number *k*, 0 to 5
================  ===  =====  ===========================================

The budget is 280 ps on the inputs and on ``chest_ready``.

1.3 Soft bits (east edge)
-------------------------

The ports of the soft bits are listed in the following table.

==============  ===  =====  ===============================================
port            dir  width  function
==============  ===  =====  ===============================================
``llr_valid``   out  1      a subcarrier's soft bits
``llr_data``    out  96     LLR *n* = 4u + b in [6n+5:6n], zero when not valid
``llr_last``    out  1      the subcarrier carried ``rxv_last``
==============  ===  =====  ===============================================

The port has no ready. The budget is 355 ps.

1.4 Clocks, resets and ring (south edge)
----------------------------------------

The clocks, resets and register ring ports are listed in the following table.

================  ===  =====  ===============================================
port              dir  width  function
================  ===  =====  ===============================================
``clk``           in   1      core clock, 709 ps
``rst_n``         in   1      core reset, active low, asynchronous assertion
``ring_clk``      in   1      ring clock, 10 ns, asynchronous
``ring_rst_n``    in   1      ring reset, active low
``ring_si``       in   1      ring serial input
``ring_so``       out  1      ring serial output
``ring_shift``    in   1      shift the ring by one bit per ring clock
``ring_update``   in   1      take the configuration bits and request an update
================  ===  =====  ===============================================

The ring ports have a budget of half the ring period.

1.5 Test (south edge)
---------------------

The test ports are listed in the following table.

================  ===  =====  ===============================================
port              dir  width  function
================  ===  =====  ===============================================
``scan_clk``      in   1      test clock, 10 ns
``scan_en``       in   1      scan shift enable
``scan_mode``     in   1      scan mode: test clock on every clock net
``scan_in``       in   16     scan chain inputs
``scan_out``      out  16     scan chain outputs
``mbist_mode``    in   1      run MBIST while high
``mbist_done``    out  1      every macro tested
``mbist_fail``    out  1      a macro failed
================  ===  =====  ===============================================

2. Transfers that meet
======================

The cases in which requests meet on one address or resource are listed with
their outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``rxv_valid`` falls inside an RB
     - Normal. The RB stays open and waits for its remaining subcarriers. If
       it is not complete at its slot, it moves once to its partition's next
       slot, and if it is still short there it is closed short (next row).
   * - RB closed short (``rxv_last`` before the 12th subcarrier, or the moved
       slot reached)
     - The RB is completed with zero vectors that are never released. The
       sticky error ``rxv_last_error`` or ``rxv_gap_error`` is set. This RB and
       every later RB up to and including the next RB with ``rxv_last`` are
       detected but write nothing back. After ``rxv_last`` the next RB is RB 0.
   * - RB whose previous instance is still in a lane
     - The RB waits for a slot at least 192 cycles after the previous start
       of the same index (symbols of fewer than 16 RBs). ``rxv_ready`` stays
       low meanwhile.
   * - estimate and RB on the same index
     - An RB starting at S uses an estimate whose last beat was accepted before
       S. An estimate accepted at S or later is not used and cancels that RB's
       write-back.
   * - beat of another RB of the same partition while a matrix is partly
       gathered
     - The partial matrix is discarded and ``chest_partial_error`` is set. The
       new beat starts a new matrix.
   * - repeated beat number
     - The later beat replaces the earlier one.
   * - RB never loaded
     - Zero LLRs for its subcarriers, no write-back, ``unloaded_error`` set.
   * - the four partitions' soft bits in one cycle
     - Order is free inside the block. Each subcarrier leaves exactly L = 480
       cycles after acceptance.
   * - configuration update while RBs are in the lanes
     - Each lane takes the configuration at the start of an RB. An RB with
       S < T keeps the old values, and one with S >= T takes the new ones
       (T as in section 4.1).

3. Resets
=========

The effect of each reset alone is given here.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` low
     - Any low pulse that meets the reset synchronizers' minimum reset pulse
       width is a full core reset, with or without a clock edge inside it.
       ``rxv_ready`` and ``chest_ready`` fall at once, before the next clock
       edge, and rise together at the fifth rising clock edge after ``rst_n``
       rises (the sixth if the synchronizer misses the first). The cycle that
       starts at this edge is t = 0 of *shrike-mdet soft-output MIMO
       detector*, section 4.1. ``llr_valid`` and ``llr_last`` fall at once
       too, and
       ``llr_data`` is zero from the third clock edge of the reset. All traffic in flight is discarded, no soft bits are released
       for it, the matrix valid bits and sticky errors are cleared, the
       channel memory contents are kept. When the reset ends the core takes
       the ring's held configuration. The first subcarrier offered in the
       first cycle with ``rxv_ready`` high is accepted and is released L
       cycles later. With ``scan_mode`` high the four outputs follow their
       registers alone, so no input pin reaches an output pin while the
       chains shift.
   * - ``ring_rst_n`` low
     - The held configuration and the update toggle return to their defaults.
       The core keeps its configuration and its traffic, because its copy of
       the toggle follows the ring's during the reset. The shift register has
       no reset, so bits shifted from the first ring cycle after the reset
       ends are kept.

4. Configuration ring
=====================

The ring is a shift register on ``ring_clk``. With ``ring_shift`` high it
shifts by one bit per ring clock from ``ring_si`` towards ``ring_so``. With
``ring_update`` high and ``ring_shift`` low the configuration bits are copied
into the held configuration and the update toggle flips. The core takes the
held configuration when it sees the toggle change and when its own reset ends.
With both low the status bits are loaded into the shift register, so the next
shift reads them out. The bit map follows.

The ring is 66 bits long. Bit 0 is next to ``ring_si`` and bit 65 drives
``ring_so``, so a configuration is shifted in with bit 0 last.

=============  ==========================  =======================================
bits           field                       access
=============  ==========================  =======================================
[3:0]          ``lms_shift``               write, reads back the held value
[7:4]          ``llr_shift``               write, reads back the held value
[8]            ``lms_enable``              write, reads back the held value
[15:9]         reserved                    write zero, reads zero
[16]           ``rxv_last_error``          read, sticky
[17]           ``rxv_gap_error``           read, sticky
[18]           ``chest_partial_error``     read, sticky
[19]           ``unloaded_error``          read, sticky
[20]           ``mbist_done``              read
[21]           ``mbist_fail``              read, any macro
[22+10p+k]     partition *p* macro *k*     read, MBIST fail flag
[62+m]         delay-buffer macro *m*      read, MBIST fail flag
=============  ==========================  =======================================

In a partition, macro *k* = 0 to 5 is channel-memory macro *k* and
*k* = 6 + 2l + m is buffer *m* of lane *l*. At one lane, the flags of lane 1
(*k* = 8 and 9) read 0. The sticky errors are cleared by the core reset. The
held configuration and the toggle leave their reset two ring clock edges
after ``ring_rst_n`` rises, and an update before then is ignored. A status
change reaches the shift register within eight ring clock cycles. A ring
cycle with neither shift nor update reloads bits [65:0], so ``ring_update``
must directly follow the last shift of a configuration.

4.1 Update and sticky errors
----------------------------

Let U be the ring clock edge of an update (``ring_update`` high,
``ring_shift`` low) and T the core cycle at whose end the core takes it. T
ends at the third or fourth core clock edge after U, at most 2.84 ns after
U.

An error event sets its sticky error at the end of the core cycle listed in
the following table.

=========================  ===================================================
error                      set at the end of
=========================  ===================================================
``rxv_last_error``         *a* + 1, *a* the acceptance of the subcarrier with
                           ``rxv_last`` that closes the RB short
``rxv_gap_error``          S′, the cycle of the RB's moved target
``chest_partial_error``    *b* + 6, *b* the acceptance of the beat that
                           discards the partial matrix
``unloaded_error``         S + 7, S the cycle in which the RB starts
=========================  ===================================================

