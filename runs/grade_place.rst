Release 1.4's RTL placed at 8.000 ns
====================================

Trials P1 to P3 place release 1.4's RTL (release 1.0's sources with the
patches of releases 1.1 and 1.4, no grade patch) at both levels with the
grade's constraints, ``core_clk`` at 8.000 ns and synthesis mapped for
8,000 ps. They ran from commits 93fb69a (P1), cd03191 (P2) and 0326682 (P3)
with ``make grade-place``, and the lane on to global routing with
``make GRADE=125 groute``, at 8 threads. Timing is at the slow corner with
scan flops and clock gates in, 5% derates and 0.26 ns of setup uncertainty.
Up to placement the clocks are ideal and the wires estimated from placement.
``flow/grade/paths.tcl`` groups the worst 3,000 endpoints by the registers or
ports at both ends, and ``flow/grade/budgets.tcl`` gives each lane port's
slack at the top through the lanes' placed models and in the lane alone.

Worst paths
-----------

===========================================================  ==========  ==========  ==========
Path class (slow corner, placed)                             P1 (ns)     P2 (ns)     P3 (ns)
===========================================================  ==========  ==========  ==========
Lane, worst of all                                           +0.325      +0.550      +0.019
Lane, ``core_rst_n`` to the staging registers (recovery)     +0.325      \-          \-
Lane, ``u_reader.line_q`` to the even staging registers      +0.815      \-          \-
Lane, SRAM read data to ``capture_q``                        +0.633      \-          \-
Lane, ``il_data`` to ``u_reader.il_data_q``                  +0.706      +1.098      +0.184
Top, worst of all                                            -0.120      -0.144      -0.128
Top, ``u_tracker.trigger_fraction`` to ``line_count``        -0.120      -0.071      -0.071
Top, ``u_regfile.line_pitch`` to ``u_tracker.threshold``     +0.043      -0.144      -0.128
Top, ``u_regfile.inverse_velocity`` to ``product_low``       -0.057      \-          \-
Top, interleave select to ``u_lane3/il_data``                +0.159      +0.266      +0.255
===========================================================  ==========  ==========  ==========

A dash marks a class that was not among the worst 3,000 endpoints or was not
read. Both levels lie within 2% of 8.000 ns at placement, and the transfer
across them (the last row, timed through the lane's placed model) has slack.

In P1 the lane's ``il_`` registers lay anywhere from x = 249 to 1,158 um and
y = 658 to 888 um, so their reach from the pin window (x = 798 to 918 um at
the top edge) was up to about 600 um. From P2 on, the lane's placement holds
its 130 ``il_`` registers (``il_data_q``, ``il_sel_q``, ``il_valid_q``) in
ten rows at the logic band's top edge, 120 um either side of the pin channel,
through both global placements (``IL_ROWS``, ``IL_REACH`` and ``IL_GAP`` of
the grade). OpenROAD's placement regions were tried first: with a region
(inclusive or exclusive) and a group, global placement counted the band's
edge into the region as fixed area (utilization -258%) and diverged
(GPL-0305), and with a region alone it ignored the region.

The top's two failing classes at placement are 32-bit ripple additions in the
tracker (``threshold[j-1] + line_pitch``) and the sequencer's line count
behind its write decision, each about 7.5 ns of logic. They were left to the
flow's repair, since the placed top is within 2% of the period.

Lane budgets
------------

P2 ran with release 1.0's split (6.0 ns outside every data port). The slacks
at P2 placement gave each port's needs on both sides, and the grade's budgets
(constraints ``pds_lane_125.func.sdc``) follow from them. P3 ran with them.

===============  ======  ===================  ===================  =====================
Port             Dir     P2 lane / top (ns)   Budget outside (ns)  P3 lane / top (ns)
===============  ======  ===================  ===================  =====================
``il_data``      input   +1.098 / -0.832      0.3 to 6.9           +0.184 / +0.071
``il_sel``       input   +1.155 / +4.108      0.3 to 6.9           +0.235 / +5.079
``pix_data``     input   +1.145 / +3.181      0.0 to 4.5           +2.655 / +1.693
``ln_line``      input   +1.136 / +3.988      0.0 to 4.5           +2.601 / +2.494
``cfg_data``     input   +1.097 / +3.464      0.0 to 4.5           +2.452 / +2.002
``core_rst_n``   input   +0.903 / +0.873      0.0 to 4.0           +0.859 / +0.880
``scan_in``      input   +1.207 / -0.680      0.0 to 6.9           +0.330 / +0.226
``rd_data``      output  +0.696 / +5.143      0.0 to 4.5           +1.935 / +3.735
``dw_code``      output  +0.710 / +5.461      0.0 to 4.5           +2.107 / +3.962
``st_underrun``  output  +0.892 / +3.752      0.0 to 4.5           +2.433 / +2.250
``scan_out``     output  +0.904 / +1.911      0.0 to 6.9           +0.019 / +2.898
===============  ======  ===================  ===================  =====================

The top side's slack is the flat slack less the lane's. The ``il_`` minimum of
0.3 ns comes from the top's least arrival at an ``il_`` pin at the fast corner
in P2 (0.373 ns at ``u_lane2``), so that the lane's hold repair does not have
to delay words that the top cannot change sooner.

Utilization
-----------

``make check-utilization`` reads 52.14% on P1's placed lane and 51.98% on
P3's, before spares and diodes, against the bar of 51.5% to 52.5%.

The grade's lane, trials P4 to P7
---------------------------------

From P4 on the lane carries the grade's RTL (the eight ``line_q[3]``
copies) and its spares. Each trial ran ``make grade-lane`` at 8 threads
from the commit named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Outcome
     - Change for the next
   * - P3
     - 0326682
     - routed, setup -0.103 ns (``il_data``, registers clocked 0.152 ns before the mean), -0.097 ns (``lane_id``), hold -0.150 ns (``scan_in``)
     - ``il_`` registers clocked late, ``lane_id`` on the data budget, ``scan_in`` held 0.25 ns
   * - P4
     - 6fb35b6
     - global route of the route stage overflowed by 8 at the pin channel's mouth, ``scan_out`` -0.113 ns from a late ``il_`` register
     - ``il_`` rows three rows down, ``scan_out`` 5.5 ns outside
   * - P5
     - cc8575d
     - routed, setup -0.152 ns at ``il_data``, since the balance left the ``il_`` registers 0.17 ns early; placed utilization 52.43% with spares
     - a buffer on the ``il_`` registers' clock (``IL_CLOCK_BUFFER``)
   * - P6
     - c3d9c98
     - the clock tree stage stopped (EST-0104), since the buffers went in on nets already globally routed
     - the buffers go in on placed wires
   * - P7
     - 1b93caf
     - the clock tree stage stopped on the buffer's net name, which ``insert_buffer`` numbers
     - the net is taken from the register's clock pin
   * - P8
     - 57bb8b0
     - 20 ``sg13g2_buf_1`` on the ``il_`` clock; routed setup -0.047 ns and hold -0.590 ns at the ``il_`` inputs; after the routed repair setup -0.084 ns (a 0.68 ns hold cell in front of ``il_data_q[123]``, whose clock came 0.43 ns after the mean) and hold +0.061 ns, so the repair stage stops; placed utilization 52.43% with spares
     - open: with 1.1 ns inside the lane and 0.3 ns of hold at the pin, the ``il_`` paths leave a window of about 0.3 ns at the slow corner once the derates act on 2.7 ns of clock tree

The grade's top, trial T1
-------------------------

T1 took the top of the grade's RTL through routing with P3's routed lane as
its macro (``make GRADE=125 BUILD_ROOT=... LANE_VIEW_SOURCE=7_route
top-route`` at 6 threads), so that the top's figures came before a lane of
the final settings.

=======================  ==============  ====================================================
Stage                    Setup (ns)      Worst paths
=======================  ==============  ====================================================
Clock tree               -0.312          tracker additions
Global route, repaired   -0.529          ``line_pitch`` and ``line_offset`` to ``threshold``
                                         (-0.529, -0.464), ``threshold`` to
                                         ``flight_entry`` (-0.475) and ``evaluated_window``
Route                    -0.528          interleave select to ``u_lane3/il_data`` (-0.528)
=======================  ==============  ====================================================

At route the far lane's transfer is the worst path. Of its 7.2 ns from the
select register's clock pin to the lane pin, 1.5 ns go to the select
register's fanout of 128 through three small buffers (``sg13g2_buf_1``,
``buf_2``, ``buf_1``), and 4.8 ns to 23 ``sg13g2_buf_2`` repeaters. The
select register can be copied as the lane's ``line_q[3]`` is, and the
repeaters sized up, and neither was tried yet. The tracker's additions need
restructuring in the RTL. Paths from the scan lockup latches into the AXI
registers' scan inputs (-0.500 ns) are timed only because the flow leaves
``scan_en`` free. The window of the top's own registers at the slow corner
was 0.575 ns after the tree and 0.541 ns at global route, from the AXI
registers (earliest) to the top's other registers.

Trial T2 (the top with the tracker's carry-select sums of 454af8c, placed and taken to
global route with T1's lane views) moved every tracker class above +1.1 ns
at placement, and after setup repair at global route the tracker's worst
was +0.031 ns (``distance_held`` to ``product_low``). The top's worst there,
-0.433 ns, is the sequencer's ``end_count`` to ``line_count``, which T1 did
not show among its 60 worst. The Design plan, Release 2.0, gives the
change and its proof.
