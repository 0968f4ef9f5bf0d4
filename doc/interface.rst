Interface specification
=======================

The pixel dose sequencer loads stripes of 4-bit pixels from the rasterizer,
writes each stripe four times, once per gray-level pass, and drives four 6-bit
dwell codes and a line-start delay code to the blanker driver in every core
cycle of a line. This document gives what you see at the ports of ``pds_top``
and ``pds_lane`` and in the register map. It is written to verify from: the
reference model in ``model/pds_model.py`` and the testbench follow it, not the
RTL. This edition describes release 1.7. Its RTL is that of
release 1.0 (commit 725aeec) with the patches of releases 1.1, 1.4, 1.5, 1.6
and 1.7 applied. Releases 1.2 and 1.3 changed the layout alone. Where a release
changed what you see at the ports, both behaviours are given side by side.

Release 2.0, the 125 MHz grade, has the function of release 1.4 cycle for
cycle at a shorter core period. Every figure counted in core cycles holds for
both grades. Where a figure in nanoseconds differs, the 125 MHz grade's is
given beside the 115 MHz one.

Conventions
-----------

All times are in cycles of ``core_clk`` unless stated. Cycle ``c``
is the time between rising edges ``c`` and ``c+1``. A signal "in cycle c" is
driven after edge ``c`` and sampled at edge ``c+1``. A stripe is 64 lines of
1,024 pixels. Pixel columns are ``x = 0..1023``, lines ``y = 0..63``. Lane
``L`` (``0..3``) owns every column with ``x mod 4 = L``; its column index is
``k = x div 4`` (``0..255``).

The clock periods of the two grades are:

=================  ===========  ===========
Clock              115 MHz      125 MHz
=================  ===========  ===========
``core_clk``       8.695 ns     8.000 ns
``axi_aclk``       17.390 ns    16.000 ns
``stg_clk``        100 ns       100 ns
=================  ===========  ===========

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``core_clk``       in   1      Core clock, 115 MHz or 125 MHz by grade.
``core_rst_n``     in   1      Core reset, active low, taken at rising
                                 ``core_clk`` edges.
``axi_aclk``       out  1      AXI4-Lite clock, ``core_clk`` divided by 2.
``axi_aresetn``    in   1      AXI4-Lite reset, active low, asynchronous assert.
``stg_clk``        in   1      Stage sample clock, 10 MHz, asynchronous.
``stg_rst_n``      in   1      Stage reset, active low, asynchronous assert.
``test_mode``      in   1      1 in scan test. 0 in functional operation.
``scan_en``        in   1      Scan shift enable, used only with ``test_mode`` 1.
``scan_in``        in   20     Scan chain inputs.
``scan_out``       out  20     Scan chain outputs.
=================  ===  =====  ====================================================

Rasterizer stream
~~~~~~~~~~~~~~~~~

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``ras_data``       in   64     16 pixels. Bits ``[4i+3:4i]`` hold pixel ``i``.
``ras_valid``      in   1      Beat valid.
``ras_ready``      out  1      Beat accepted when ``ras_valid`` and ``ras_ready``.
``ras_sos``        in   1      Start of stripe, with beat 0 of a stripe.
``ras_last``       in   1      With beat 0: this stripe is the last of a pattern.
=================  ===  =====  ====================================================

Beat ``b`` (``0..4095``) of a stripe carries line ``b div 64`` and columns
``16 * (b mod 64) + i`` for ``i = 0..15``. The stream uses valid/ready
handshakes on ``core_clk``. ``ras_ready`` is a registered output.

Stage samples
~~~~~~~~~~~~~

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``stg_sample``     in   32     Interferometer position, unsigned, position units.
``stg_valid``      in   1      A new sample, captured on the rising ``stg_clk`` edge.
=================  ===  =====  ====================================================

A sample is captured on every rising edge of ``stg_clk`` at which
``stg_valid`` is 1, so at most one sample arrives per ``stg_clk`` period.

Blanker port
~~~~~~~~~~~~

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``blk_dwell``      out  24     Four dwell codes. Bits ``[6L+5:6L]`` serve column
                                ``4k + L``.
``blk_delay``      out  8      Line-start delay code of the running line.
``blk_valid``      out  1      The dwell codes are valid in this cycle.
=================  ===  =====  ====================================================

All three are registered outputs. In cycle ``j`` of a line (``j = 0..255``)
``blk_dwell`` carries columns ``4j`` to ``4j + 3``. ``blk_delay`` holds the
line's delay code from the line's first cycle to its last, and is 0 when no
line is being written. Between abutting lines it changes from one line's code
to the next without a gap.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave has a 12-bit byte address and 32-bit data, clocked by ``axi_aclk``:
``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and
``axi_rready``. The protection signals are not implemented.

The slave serves one transaction at a time. A write is accepted when both
``axi_awvalid`` and ``axi_wvalid`` are 1, and ``axi_awready`` and
``axi_wready`` then rise together for one cycle. A read is accepted with
``axi_arready``. The response follows in a later cycle and is held until it is
taken. ``axi_wstrb`` is ignored: every write writes the whole register.
Responses are given in the next section.

The slave is idle while it holds no response and serves no request. A request
that waits while the slave is idle, with no write waiting before a read, is
accepted at the second ``axi_aclk`` edge at which it waits, and
``axi_bvalid`` or ``axi_rvalid`` rises at the next edge.

When a write and a read are both waiting in the same cycle, the write is served
first, so the read returns the value just written. A read always returns the
value left by every write whose response has been given.

Responses
---------

Release 1.1 answers an access that selects no register, or that the register
does not allow, with SLVERR (``2'b10``). Release 1.0 answers every access with
OKAY (``2'b00``). In both releases such a write is dropped and such a read
returns 0, and every other access is served as the register map says.

=============================================  ==========  ==========  ==========
Access                                         Data        1.0         1.1
=============================================  ==========  ==========  ==========
Write or read of an unused address: 0x018,     dropped, 0  OKAY        SLVERR
0x01C, 0x040 to 0x0FC, 0x200 to 0xFFC
Write or read of any address with bits         dropped, 0  OKAY        SLVERR
``[1:0]`` not zero
Write to ``LINE_COUNT``                        dropped     OKAY        SLVERR
Read of ``OFFSET0..3`` or ``TABLE``            0           OKAY        SLVERR
Every other access                             served      OKAY        OKAY
=============================================  ==========  ==========  ==========

Both releases decode all twelve address bits, so 0x001, 0x002 and 0x003 select
no register, and neither does any other address with bits ``[1:0]`` not zero,
even next to a register's address. A dropped write changes no register,
``STATUS`` flags included.

The response depends on the address and the direction alone. It is taken from
the accepted address in the cycle in which the write updates the registers or
the read data are captured, so it appears together with ``axi_bvalid`` or
``axi_rvalid`` and stays unchanged while ``axi_bready`` or ``axi_rready`` holds
the response. ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0. Between
responses, ``axi_bresp`` keeps the last write's response and ``axi_rresp`` the
last read's.

``axi_aresetn`` sets both responses to OKAY, so the first write and the first
read after it answer for their own address. ``core_rst_n`` does not act on the
responses. A write to ``OFFSET`` or ``TABLE`` while the core is in reset answers
OKAY, and is lost with the rest of the core's state.

A write and a read that wait in the same cycle are answered in that order, each
with the response of its own address, whether either or both err.

Register map
------------

=======  ================  ======  ==========================================
Address  Name              Access  Fields
=======  ================  ======  ==========================================
0x000    ``CTRL``          RW      ``[0]`` TRACK_EN: the tracker may trigger
                                   lines. Reset 0.

                                   ``[1]`` HALT: the tracker halts on an
                                   exposure error (release 1.4). Reset 0.
0x004    ``STATUS``        R/W1C   See below.
0x008    ``LINE_PITCH``    RW      ``[15:0]`` line pitch in position units.
0x00C    ``TRIG_WINDOW``   RW      ``[15:0]`` trigger window ``W``.
0x010    ``INV_VEL``       RW      ``[15:0]`` inverse velocity, sixteenths of
                                   a core cycle per position unit, times
                                   256.
0x014    ``LINE_COUNT``    RO      ``[15:0]`` lines written since core reset,
                                   wrapping.
0x020    ``ORIGIN0..3``    RW      ``[31:0]`` position of line 0's start in
                                   pass ``p``, at ``0x020 + 4p``.
0x030    ``OFFSET0..3``    WO      Pass ``p`` at ``0x030 + 4p``: ``[1:0]`` dx,
                                   ``[3:2]`` dy, ``[5:4]`` fx, ``[7:6]`` fy.
0x100    ``TABLE``         WO      Dwell code ``[5:0]`` for level ``e`` of pass
                                   ``p`` at ``0x100 + 64p + 4e``.
=======  ================  ======  ==========================================

RW registers reset to 0 on ``axi_aresetn``. A read of ``CTRL`` returns
TRACK_EN and HALT in bits ``[1:0]`` and 0 in the other bits. A written line is
counted in ``LINE_COUNT`` from cycle ``T + 1``, with ``T`` its trigger edge,
and a read returns the count of the cycle before its data are captured.
``OFFSET`` and ``TABLE`` are held in the lanes, in the core domain, and reset
to 0 on ``core_rst_n``. They are write-only and read as 0.

``STATUS`` fields:

===========  ==============  ======  =========================================
Bits         Name            Access  Meaning
===========  ==============  ======  =========================================
``[0]``      STAGING_ERR     W1C     A triggered line was not staged or lay
                                     outside the window. It was not written.
``[1]``      SKIPPED         W1C     The stage passed a line start without a
                                     window sample for that line.
``[2]``      OVERRUN         W1C     A triggered line could not start in its
                                     range because a line was running. It
                                     was not written.
``[3]``      UNDERRUN        W1C     A cycle inside a line had no valid dwell
                                     codes.
``[4]``      FRAME_ERR       W1C     ``ras_sos`` came in the middle of a
                                     stripe, or beat 0 came without it.
``[5]``      LATE            W1C     A line's trigger could not be issued by
                                     ``floor(B) - 7``, or the stage passed a
                                     pending line. It was not written.
``[9:8]``    PASS            RO      Pass being exposed.
``[22:16]``  EXPECTED        RO      Expected line ``E`` (``0..63``).
``[24]``     ARMED           RO      The tracker is armed for this pass.
``[25]``     EXPOSING        RO      The exposure bank holds a stripe whose
                                     passes have not all ended.
``[26]``     FILL_COMPLETE   RO      The fill bank holds a complete stripe.
``[27]``     FINAL           RO      The exposed stripe is the last of a
                                     pattern.
===========  ==============  ======  =========================================

Other bits read as 0. Each read-only field shows its value of one of the 3
cycles before the read data are captured, and the fields of one read may come
from different cycles. While EXPOSING is 0, PASS reads 0 and FINAL keeps the
value of the stripe last exposed (0 after a core reset).

A sticky flag is cleared by writing 1 to its bit. When an event sets a flag in
the same cycle as a write clears it, the flag stays set. Sticky flags live in
the core domain and reset on ``core_rst_n``.

Normal operation
----------------

Loading
~~~~~~~

The block has two banks, each of which holds one stripe. The fill bank takes
the rasterizer's beats. ``ras_ready`` is 1 while the fill bank is not complete
and the core is out of reset. After beat 4095 the fill bank is complete and
``ras_ready`` falls until the banks swap. ``ras_last``, sampled with beat 0,
marks the stripe as the last of a pattern.

The banks swap when the fill bank is complete and the exposure bank is done.
The swap comes at most 4 cycles after the later of the two, and ``ras_ready``
is 1 from the cycle after the swap.
After a core reset the exposure bank counts as done, so the first complete
stripe swaps in at once. The exposure bank is done once all four passes of its
stripe have ended and the last line written has left the blanker port. At the
swap the new stripe starts at pass 0.

Framing: a beat with ``ras_sos`` is beat 0 of a new stripe. If the fill bank
already held beats of an incomplete stripe, FRAME_ERR is set and those beats
are dropped. Beat 0 without ``ras_sos`` is taken as beat 0 and sets FRAME_ERR.

Resampling and dose mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass ``p`` has offsets ``dx``, ``dy`` (whole pixels, 0 to 3) and fractions
``fx``, ``fy`` (quarter pixels, 0 to 3). The source of output column ``x`` on
output line ``y`` is column ``sx = x + dx`` on source line ``sy = y + dy``.
With ``P(c, r)`` the source pixel, the output level is

.. code-block:: text

   v = (4-fx)(4-fy) P(sx, sy)   + fx (4-fy) P(sx+1, sy)
     + (4-fx) fy    P(sx, sy+1) + fx fy     P(sx+1, sy+1)
   level = (v + 8) >> 4
   code  = TABLE[p][level]

``P(c, r)`` is 0 for ``c > 1023``. For ``r > 63`` it is pixel ``c`` of line
``r - 64`` of the next stripe, which must be complete in the fill bank. If the
exposed stripe is the last of a pattern, ``P(c, r)`` is 0 for ``r > 63`` and
no next stripe is needed.

In lane terms, output column ``x = 4k + L`` reads the primary class
``(L + dx) mod 4`` at class index ``k + (L + dx) div 4`` and the neighbor class
``(L + dx + 1) mod 4`` at class index ``k + (L + dx + 1) div 4``.

Stage tracking and line triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage writes a pass by moving forward, in increasing position, over the
64 lines. The start of line ``n`` in pass ``p`` is
``S(n) = ORIGIN[p] + n * LINE_PITCH``. Position compares are made on 32-bit
differences taken as signed, so the origin may lie anywhere.

The tracker does not wait for a sample at the line start. It predicts from
the samples ahead of the line when the stage will cross it, triggers the line
a fixed lead before that time, and the blanker delays the beam by the
fraction that the core clock cannot resolve. At the maximum stage speed the
lines of a pass then follow each other without a gap.

Evaluation
^^^^^^^^^^

The tracker keeps the pass ``P``, the expected line ``E`` (the lowest line of
the pass that has been neither triggered nor passed, nor found late), an armed
flag and at most one pending line. A sample is forward when it is greater
than the sample captured before it, whether or not that one was evaluated.
The first sample after a stage reset is not forward.

A sample is evaluated at core edge ``a``, the third rising ``core_clk`` edge
after the ``stg_clk`` edge that captured it, and sees the tracker's state as
it stood before that edge. Samples are evaluated while TRACK_EN is 1 and the
exposure bank holds a stripe, and ignored otherwise. A sample evaluated at edge
``a`` takes TRACK_EN from every write whose ``axi_bvalid`` rose at edge
``a - 3`` or earlier, and from no later write.

1. A sample that is not forward is ignored. The stage is then travelling back
   or standing still, and nothing is written.
2. If the tracker is not armed and the sample lies before ``S(0)``, it arms,
   and the sample goes on to step 3. A sample that does not arm an unarmed
   tracker is ignored.
3. ``m`` is the number of lines ``E, E+1, ..., E+STAGE_LINES``, up to line
   63, whose start is at or behind the sample. If a line is pending and
   ``m >= 1``, the pending line (which is line ``E``) is late. The other lines
   ``E`` to ``E+m-1`` have been passed.
4. If ``m = STAGE_LINES + 1``, those lines are skipped, ``E`` advances by
   ``STAGE_LINES + 1`` and no line is pending.
5. Otherwise ``n = E + m`` is the line ahead. If ``n <= 63`` and
   ``d = S(n) - sample <= W``, the sample is a window sample of line ``n``.
   Lines ``E`` to ``n-1`` are skipped, ``E`` becomes ``n`` and line ``n`` is
   pending with the sample's prediction ``B`` below, which replaces any
   earlier prediction of that line. While the tracker is halted (see Halt on
   exposure errors below), the sample gives no prediction. Lines ``E`` to
   ``n-1`` are still skipped and ``E`` becomes ``n``, but line ``n`` is
   pending only if it already was, and then keeps its earlier prediction.
6. Otherwise lines ``E`` to ``n-1`` are skipped, ``E`` becomes ``n`` and no
   line is pending.
7. When ``E`` reaches 64 the pass ends. The tracker disarms, ``E`` returns to
   0 and the next pass begins. After pass 3 the exposure bank is done.

A skipped line sets SKIPPED, and a late line sets LATE. Neither is written.
Each line is triggered at most once in a pass. A line that is pending when
TRACK_EN falls is still triggered by its prediction.

Halt on exposure errors
^^^^^^^^^^^^^^^^^^^^^^^

A line that is not written, or is written with a gap, spoils the mask. Set
HALT (``CTRL[1]``) to stop new lines at the first such error. The tracker is
halted while HALT is 1 and any of the five exposure flags is set: STAGING_ERR,
SKIPPED, OVERRUN, UNDERRUN or LATE (``STATUS[3:0]`` and ``STATUS[5]``).
FRAME_ERR does not halt the tracker, because it concerns the stripe being
loaded and not the lines being written.

A halted tracker differs only in step 5, where a window sample makes no line
pending. Every other step runs as usual, so the tracker still arms, advances
``E``, ends passes and lets the banks swap in step with the stage, and lines
are never written out of step with it. A line that is pending when the halt
begins is still triggered by its prediction, as when TRACK_EN falls, and the
line start, the lanes and the blanker port run as before. A line that a halt
keeps from becoming pending is skipped as in step 6 once a later sample passes
its start, and SKIPPED is set.

The halt ends when you clear the flags (W1C) or HALT, and a core reset clears
the flags as well. The next window sample is then taken as usual, in the same
pass or a later one, even for a line whose earlier window samples were halted.
Such a line can still be triggered late or found late by the usual rules.

A window sample evaluated at edge ``a`` is halted when HALT and at least one
of the five flags are 1 in cycle ``a``. Note that HALT and the flags are taken
as they stand after edge ``a``, one edge later than the tracker's own state.
They change at these edges:

=====================================  ======================================
Change                                 First cycle with the new value
=====================================  ======================================
HALT written, or a flag cleared        The first cycle in which the write's
                                       ``axi_bvalid`` is 1.
STAGING_ERR or OVERRUN set             ``T + 1``, with ``T`` the line's
                                       trigger edge.
SKIPPED or LATE set by a sample        ``a + 2``, with ``a`` the edge of the
                                       sample that skipped the line or found
                                       it late.
LATE set by a prediction               ``a + 7``, two cycles after the edge
                                       ``a + 5`` at which the line was found
                                       late.
UNDERRUN set                           The first cycle inside a line in which
                                       ``blk_valid`` is 0.
FRAME_ERR set                          ``b + 1``, with ``b`` the edge at which
                                       the beat is taken.
=====================================  ======================================

Release 1.3 has no HALT. It differs from release 1.4 only here:

=====================================  ==================  ==================
Case                                   1.3                 1.4
=====================================  ==================  ==================
Write of ``CTRL[1]``                   Dropped             Sets HALT
Read of ``CTRL[1]``                    0                   HALT
Window sample after ``CTRL[1]`` is      Makes its line      Makes no line
written with 1, while an exposure      pending (step 5)    pending
flag is set
=====================================  ==================  ==================

Prediction and trigger
^^^^^^^^^^^^^^^^^^^^^^

Times below are counted in core cycles, with cycle ``c`` starting at edge
``c``. The prediction of a window sample evaluated at edge ``a`` is the time
``B``, in sixteenths of a core cycle:

.. code-block:: text

   rel = min(4095, (d * INV_VEL) >> 8)
   B   = 16 * a + rel

``B`` is when the beam must start the line. ``floor(B)`` below means
``B >> 4``, a cycle. A prediction can be used from edge ``a + 5`` on, and
at each edge the tracker uses the newest prediction of the pending line that
can be used. The line's trigger is issued at the first edge ``T`` at which a
prediction can be used and ``T >= floor(B) - 11``. The normal trigger edge is
``floor(B) - 11``, or ``floor(B) - 2A - 7`` with the allowance ``A = 2`` and
the 7-cycle pipeline from the trigger to the ``blk_`` pins. A trigger issued
at an edge after ``floor(B) - 11`` is a late trigger.

A line whose trigger cannot be issued by edge ``floor(B) - 7`` is late. This
is decided at the edge from which its prediction can be used, ``a + 5``. A
line found late by step 3 becomes late at its sample's edge ``a``, unless its
trigger was issued at that edge or before. When both fall on one edge, the
trigger is issued and the sample's step 3 does not make the line late.

At the trigger edge ``E`` becomes the line plus one and the line is no longer
pending. A sample evaluated at that edge or earlier, whose prediction could
not yet be used, has its prediction of the line dropped.

Line start
^^^^^^^^^^

The stream of a triggered line starts in the cycle ``s`` of its first dwell
codes at the ``blk_`` pins, in the range of ``2A + 1 = 5`` cycles that ends
at ``floor(B)``. ``e`` is the cycle after the last codes of the line
written before it (the predecessor), and ``Bp`` the predecessor's held start
below. The predecessor is the last line written since the core reset, in any
pass. With no predecessor, ``e`` lies before every range.

1. If ``Bp + 4096 - 16 <= B < Bp + 4096`` (sixteenths), ``B`` is held at
   ``Bp + 4096``: a line less than one cycle too close to its predecessor is
   moved so that the two do not overlap at the beam. Otherwise ``B`` is kept.
   The range then ends at ``floor(B)`` of the held value.
2. If ``e > floor(B)``, the stream cannot start in its range. The line is an
   overrun and is not written. OVERRUN is set.
3. If ``floor(B) - 4 <= e <= floor(B)``, the planned start is ``e``, so the
   line abuts its predecessor.
4. Otherwise the port is idle before the range, and the planned start is its
   centre, ``floor(B) - 2``.
5. ``s`` is the later of the planned start and ``T + 7``.

A line that is not an overrun is written unless
``n >= E_old + STAGE_LINES``, where ``E_old`` is ``E`` before the window
sample that first made the line pending, or the line's words are not yet
staged at the trigger edge. STAGING_ERR is then set. A line that is not
written still advances ``E``, and does not become a predecessor.

Delay code
^^^^^^^^^^

The delay code of a written line is the time from its first codes to ``B``,
with ``B`` as held in step 1 of the line start:

.. code-block:: text

   delay = B - 16 * s

It is 0 to 79 sixteenths of a core cycle. The beam then starts every line at
``B``, whether its stream was moved within the range or not, and two written
lines whose beam starts are less than 256 cycles apart occur only when the
stage runs faster than the maximum speed. In time the code's unit and range
depend on the grade:

==========================  ===========  ===========
Delay code                  115 MHz      125 MHz
==========================  ===========  ===========
Unit, 1/16 core cycle       0.543 ns     0.500 ns
Largest code, 79            42.9 ns      39.5 ns
==========================  ===========  ===========

Trigger window
^^^^^^^^^^^^^^

Program ``INV_VEL`` to ``4096 / v``, where ``v`` is the stage speed in
position units per core cycle. ``B`` then lies between 2 and 3 cycles after
the time at which the stage crosses ``S(n)``, because the sample reaches edge
``a`` 2 to 3 cycles after its ``stg_clk`` edge, less the truncations of
``rel``. That transfer time varies by less than one cycle between samples.

A line is triggered on time when its first window sample comes at least 16
cycles of travel before ``S(n)``: 11 for the lead and 5 for the prediction.
Samples come every ``m`` core cycles, 100 ns divided by the core period, so program
``W`` to at least ``(m + 17) * v * (1 + t)`` position units, where ``t`` is
the stage's speed tolerance (1% for the maximum speed), and below
``LINE_PITCH`` less one sample step. A larger ``W`` moves the first window
sample earlier and lets the speed error act for longer on ``B``. The table
gives the figures for each grade, at the maximum speed for a ``LINE_PITCH``
of 8,192 position units (``v`` = 32, ``INV_VEL`` = 128 in both grades).

==========================================================  ===========  ===========
Trigger window                                              115 MHz      125 MHz
==========================================================  ===========  ===========
Sample spacing ``m``, core cycles                           11.5         12.5
``(m + 17) * (1 + t)`` at ``t`` = 1%, cycles of travel      28.8         29.8
Least ``W`` at ``v`` = 32                                   922          954
Sample step at ``v`` = 32                                   368          400
==========================================================  ===========  ===========

The maximum stage speed is one line per 256 core cycles, with
``LINE_PITCH * INV_VEL = 4096 * 256`` at that speed. This limit includes the
tolerance. Command the stage at no more than ``1 / (1 + t)`` of it, because a
faster stage can lose lines as overruns. At the maximum speed, with every
sample on time, the first line of a pass starts at the centre of its range and
every later line abuts its predecessor, so a pass of 64 lines takes 16,384
cycles from its first dwell codes to its last. ``INV_VEL`` is programmed
alike in both grades, and in time the stage may run 8.7% faster in the 125 MHz
grade:

==================================  ===============  ===============
At the maximum speed                115 MHz          125 MHz
==================================  ===============  ===============
Line time, 256 cycles               2.226 us         2.048 us
Stage speed                         449.3 lines/ms   488.3 lines/ms
Pass of 64 lines, 16,384 cycles     142.5 us         131.1 us
==================================  ===============  ===============

Staging window
~~~~~~~~~~~~~~

The lanes keep the first words of lines ``E`` to ``E + STAGE_LINES - 1`` of
the current pass staged, so that a triggered line needs no SRAM access before
its first dwell codes. A stage that leads the expected line by up to
``STAGE_LINES - 1`` lines is written without error. ``STAGE_LINES`` is 3, so
the stage may lead by up to two lines.

A line ``y`` is staged once the words of source lines ``y + dy`` and
``y + dy + 1`` have been read, which takes at most 262 core cycles from the
moment the line enters the window or becomes stageable. After an OFFSET write
of the running pass, each line of the window is staged again within 262 core
cycles of the write's response, or of becoming stageable if that is later.
While no stripe is being exposed ``ln_base`` is 64 and nothing is staged. A
line whose source lines pass line 63 can be staged only once the next stripe
is complete in the fill bank, or when the exposed stripe is the last of a
pattern. A late next stripe therefore gives a staging error and never wrong
data.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted from the trigger edge ``T`` to the edge ``s`` that drives a
written line's first dwell codes onto the ``blk_`` pins. It is ``s - T``,
from 7 to 11 cycles, or 12 when step 1 of the line start holds ``B`` into the
next cycle and the line abuts at the end of its range. The limit is 12. The path from the sample to ``B``
runs ahead of the trigger and is not part of the latency. The line's 256
cycles follow without a gap, four pixels in every cycle, unless an underrun
occurs.

Conflicts on one resource
-------------------------

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
AXI write and read waiting in one cycle      The write is served first. The read
                                             returns the new value.
AXI write and read of STATUS, with an event  The event's flag stays set.
AXI write to OFFSET ``p`` while pass ``p``   Lines staged for pass ``p`` are
is being exposed                             dropped and staged again with the
                                             new offsets. A running line keeps
                                             the offsets it started with.
AXI write to OFFSET ``p`` less than 16       The line may show old and new
cycles before a line of pass ``p`` starts    offsets, and words staged under
                                             both.
AXI write to TABLE of the running pass       Lines that start 16 or more cycles
                                             after the write response use the
                                             new entry. A running line may show
                                             old and new codes.
AXI write to ORIGIN, LINE_PITCH,             A sample evaluated at edge ``a``
TRIG_WINDOW or INV_VEL during a pass         uses, for every line start, the
                                             window and its prediction, the
                                             values of every write whose
                                             ``axi_bvalid`` rose at edge
                                             ``a - 3`` or earlier, and of no
                                             later write. A pending prediction
                                             keeps the values it was made with.
                                             Releases 1.0 to 1.4 take the line
                                             starts from writes answered at
                                             ``a - 5`` to ``a - 8``, the window
                                             at ``a - 2``, TRACK_EN at
                                             ``a - 1`` and INV_VEL at
                                             ``a + 1``.
AXI write to OFFSET, TABLE or STATUS that    The write is lost with the rest of
was accepted but not yet answered when       the core state, and is never
``core_rst_n`` falls                         applied after the reset ends.
Rasterizer beat while the fill bank is full  ``ras_ready`` is 0. The beat waits.
Trigger outside the staging window           STAGING_ERR. Not written. ``E``
                                             becomes the line plus one.
Triggered line whose range ends before the   OVERRUN. Not written.
running line's last codes
Trigger for a line already written or        Never happens: lines behind ``E``
passed in this pass                          are not evaluated.
Window sample evaluated at the edge at       The sample sees the new HALT and
which HALT changes, or a flag is set or      flags.
cleared
===========================================  ==================================

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``axi_aresetn`` are taken
at rising ``core_clk`` edges by synchronizers, their assertion as well as
their release, and act from the second or third edge after they change, so
``core_clk`` must run while either is asserted. ``stg_rst_n`` is asserted
asynchronously and released through a synchronizer on ``stg_clk``. In
releases 1.0 to 1.6 ``core_rst_n`` is asserted asynchronously and released
through its synchronizer, and in releases 1.0 to 1.4 ``axi_aresetn`` is
asserted asynchronously and released through a synchronizer on ``axi_aclk``.
In ``test_mode`` each reset comes straight from its pin.

============  ==================  ===========================================
Reset         Minimum length      What it does alone
============  ==================  ===========================================
core_rst_n    4 core_clk cycles   Resets the lanes, the banks (both empty,
                                  exposure done), the tracker (pass 0, line
                                  0, disarmed), the sticky flags, LINE_COUNT,
                                  OFFSET and TABLE, just after the second or
                                  third rising ``core_clk`` edge after the
                                  fall, all at the same edge. Until that edge
                                  the core runs on, and a beat, a line or an
                                  event in those cycles takes its course.
                                  From that edge until the release
                                  ``ras_ready`` and ``blk_valid`` are 0, and
                                  a running line is cut. In releases 1.0 to
                                  1.6 it acts at the fall, except on the
                                  registers behind STATUS and LINE_COUNT,
                                  which release 1.6 clears just after the
                                  second or third edge. ``axi_aclk`` stops
                                  within 4 core cycles of the fall, with
                                  whole pulses only, so the AXI4-Lite port
                                  takes no transfer after that, and restarts
                                  within 4 core cycles of the release. Its
                                  last rising edge comes at or before the
                                  fourth rising ``core_clk`` edge after the
                                  fall. In releases 1.0 to 1.4 it stops at
                                  the fall, and a fall late in a low phase of
                                  ``core_clk`` can cut its pulse short. A
                                  read whose data are captured after the fall
                                  returns each field as it stood after one
                                  core edge, either before the reset acted or
                                  with its reset value, never a mix of the
                                  two. So a count of 255 with a line written
                                  in the cycle of the fall reads 255, 256 or
                                  0. In releases 1.0 to 1.5 a read captured
                                  in the core cycle of the fall can return
                                  bits of both values, and in release 1.6 so
                                  can a field that an event changes in that
                                  cycle. The RW registers keep their values.
axi_aresetn   4 axi_aclk cycles   Resets the AXI4-Lite slave and the RW
                                  registers from the third rising ``core_clk``
                                  edge after the fall (from the fall in
                                  releases 1.0 to 1.4). From that edge until
                                  the release the ready and valid outputs are
                                  0 and both responses are OKAY. TRACK_EN
                                  falls, so the tracker ignores samples until
                                  it is set again. A sample sees the reset as a
                                  write of 0 answered at the edge at which the
                                  reset acts. A running line finishes, and a
                                  pending line keeps its prediction. A write in
                                  flight is applied whole or not at all, and
                                  its response may be lost. A write to OFFSET
                                  or TABLE that has been answered is kept.
stg_rst_n     2 stg_clk cycles    Resets the stage capture. Samples captured
                                  during the reset are ignored, and the first
                                  sample after it is not forward. A sample
                                  captured before the reset whose edge ``a``
                                  comes after ``stg_rst_n`` falls may be
                                  evaluated or ignored. The tracker keeps its
                                  pass, line and arming.
============  ==================  ===========================================

After a reset ends, the port behind it takes a transfer once the
synchronizer has released, which is within 4 cycles of its own clock. A
transfer offered from the first cycle after the release waits for the ready
signal and is not lost. ``ras_ready`` and the AXI4-Lite ready signals are 0
until then. A stage sample at the first two ``stg_clk`` edges after
``stg_rst_n`` rises is ignored, and from the third edge on samples are taken.

Scan test
---------

With ``test_mode`` at 1 each reset comes straight from its pin, the stage
registers are clocked by ``core_clk`` through the clock mux, and every clock
gate passes its clock while ``scan_en`` is 1. With ``scan_en`` at 0 the block
then captures as in functional operation, except that a stage sample is taken
at each rising ``core_clk`` edge at which ``stg_valid`` is 1. Samples in this
mode must be at least 12 core cycles apart.

Lane ports
----------

``pds_lane`` is the same for all four instances. Every data and control port is
registered inside the lane next to its pin. Clock, reset, ``test_mode``,
``scan_en`` and the scan ports are not registered.

=================  ===  ============  =========================================
Port               Dir  Width         Description
=================  ===  ============  =========================================
``core_clk``       in   1             Core clock.
``core_rst_n``     in   1             Synchronized core reset from the top.
``lane_id``        in   2             Lane number ``L``, tied at the top.
``pix_valid``      in   1             A write beat.
``pix_sos``        in   1             Beat 0 of a stripe.
``pix_data``       in   16            Pixels ``L, L+4, L+8, L+12`` of the beat,
                                      at ``[4m+3:4m]`` for ``m = 0..3``.
``rd_valid``       out  1             A read word, one cycle.
``rd_dx``          out  2             dx of the pass that the read serves.
``rd_data``        out  128           The read word of this lane's class.
``il_valid``       in   1             A re-dealt word.
``il_sel``         in   1             0: primary class. 1: neighbor class.
``il_data``        in   128           The re-dealt word.
``ln_start``       in   1             Line start, one cycle.
``ln_line``        in   6             Line to write, with ``ln_start``.
``ln_pass``        in   2             Pass being exposed.
``ln_base``        in   7             First line of the window, ``E``
                                      (``0..64``; 64 stages nothing).
``ln_swap``        in   1             Bank swap, one cycle.
``ln_next``        in   2             Lines past 63: ``00`` not available,
                                      ``01`` in the fill bank, ``10`` read as 0.
``cfg_valid``      in   1             Configuration write, one cycle.
``cfg_addr``       in   7             ``[6]`` 0: TABLE entry ``[3:0]`` of pass
                                      ``[5:4]``. 1: OFFSET of pass ``[1:0]``.
``cfg_data``       in   8             Value, as in the register map.
``dw_valid``       out  1             A dwell code.
``dw_code``        out  6             Dwell code of column ``4k + L``.
``st_staged``      out  STAGE_LINES   Bit ``i``: line ``ln_base + i`` staged
                                      for ``ln_pass``.
``st_underrun``    out  1             An underrun in this cycle.
``test_mode``      in   1             Scan test.
``scan_en``        in   1             Scan shift enable.
``scan_in``        in   4             Scan chain inputs.
``scan_out``       out  4             Scan chain outputs.
=================  ===  ============  =========================================

Write stream
~~~~~~~~~~~~

The lane counts beats from the beat with ``pix_sos``. Beat ``b`` goes to the
fill bank word at address ``b div 8`` (line ``b div 64``, word
``(b div 8) mod 8``), bits ``[16(b mod 8)+15 : 16(b mod 8)]``. Element ``j`` of
a word, at bits ``[4j+3:4j]``, is class index ``32 * word + j``. The top sends
no beat while the fill bank is complete, and raises ``ln_swap`` no sooner than
4 cycles after the last beat of a stripe. After reset bank 0 is the fill bank.

Read and re-deal
~~~~~~~~~~~~~~~~

All four lanes see the same inputs in the same cycle, so they issue the same
reads in the same cycles. A lane raises ``rd_valid`` for one cycle per read,
never in two cycles in a row. For each read the top delivers two words to every
lane: first ``il_sel = 0`` with the word of lane ``(L + rd_dx) mod 4``, in the
next cycle ``il_sel = 1`` with the word of lane ``(L + rd_dx + 1) mod 4``. The
pair arrives in order of the reads, at most 4 cycles after ``rd_valid``.

Line control
~~~~~~~~~~~~

``ln_base``, ``ln_pass`` and ``ln_next`` are levels. The lane stages lines
``ln_base`` to ``ln_base + STAGE_LINES - 1`` that are at most 63, and reflects
changes of the three on ``st_staged`` within 2 cycles. At a change of
``ln_pass``, at ``ln_swap`` and at a write to the offsets of ``ln_pass``,
every staged line is dropped.

The top raises ``ln_start`` only for a line that ``st_staged`` shows as staged.
In the same cycle ``ln_base`` becomes ``ln_line + 1``; the lane takes the
line's words from the window as it stood before. If ``ln_start`` is 1 in cycle
``c``, ``dw_valid`` is 1 in cycles ``c + 5`` to ``c + 260``, carrying columns
``k = 0..255`` in order, except in a cycle with ``st_underrun``. The running
line keeps the offsets it started with. Outside those cycles ``dw_valid`` and
``st_underrun`` are 0. A line starts no sooner than 256 cycles after the one
before it. A start exactly 256 cycles after the one before takes the new line
while the last columns of the running line are still in the lane's pipeline,
and its column 0 follows column 255 of the running line in the next cycle.

Configuration
~~~~~~~~~~~~~

A ``cfg_valid`` cycle writes one TABLE entry or one OFFSET register. The top
sends one for every AXI4-Lite write to those addresses, in the same order.
With ``cfg_addr[6]`` at 1, bits ``[5:2]`` are ignored. Lines that start 16 or
more cycles after a write use the new value.
