Release 1.8 trials
==================

These runs tried release 1.8's change, a diode beside each input of a lane
and beside each gate that a lane drives, on the routed tops of releases 1.5
and 1.7 (Design plan, "Release 1.8: diodes at the lanes' edges").
None reached a routed database. The stage that came of them, a route of the
whole top with the diodes in place, is run G1 (run record "Release 1.8
top"). The scripts these trials ran, ``flow/r18/r18.sh`` and the ECO route
in ``flow/r18/diodes.tcl``, are those of commit b2d6ca0.

The tops they started from
--------------------------

A clone of cb82d94 with an empty build folder ran ``make r17-top THREADS=8``
from 02:08 to 04:34: the lane L19, the spare lane, release 1.5's top (run
R5's flow), and the changes of releases 1.6 and 1.7 on it. The final
database, DEF, netlist and GDS of ``pds_top_r15``, ``pds_top_r16`` and
``pds_top_r17`` equal the digests in ``release_1_5.sha256``,
``release_1_6.sha256`` and ``release_1_7.sha256``, and ``make
check-rebuilt-lanes`` found the spare lane's database, GDS, abstract and
three timing views equal to their release digests (L19's GDS was not
built, so that one line of the check could not be read). Beside it, ``make
signoff-lane-eco2 THREADS=4`` gave::

    SIGNOFF PASS pds_lane_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``make check-antenna-strict-lane`` on the spare lane's GDS passed (no net
over 200), and ``make check-antenna-strict`` on the rebuilt 1.7 top's GDS
found the 15 nets of release 1.7 with the same ratios::

    check-antenna-strict: FAIL, 15 nets over the cumulative metal ratio of 200 (10 over 220), largest 322.8
    322.8 u_lane1/hold11451 (sg13g2_dlygate4sd3_1) A=scan_in[3]
    288.9 u_lane3/hold11451 (sg13g2_dlygate4sd3_1) A=scan_in[3]
    268.0 u_interleave.return_data\[324\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=rd_data\[324\]
    265.0 wire14198 (sg13g2_buf_4) A=rd_data\[419\]
    262.4 wire14210 (sg13g2_buf_4) A=rd_data\[490\]
    255.8 u_lane3/hold11644 (sg13g2_dlygate4sd3_1) A=cfg_addr[6]
    250.9 u_lane3/hold11487 (sg13g2_dlygate4sd3_1) A=pix_data[10]
    230.6 wire14200 (sg13g2_buf_4) A=rd_data\[411\]
    224.9 wire14205 (sg13g2_buf_4) A=rd_data\[508\]
    220.5 wire14158 (sg13g2_buf_4) A=rd_data\[67\]
    220.0 wire14159 (sg13g2_buf_4) A=rd_data\[59\]
    219.7 wire14149 (sg13g2_buf_4) A=rd_data\[307\]
    217.7 u_lane3/hold11478 (sg13g2_dlygate4sd3_1) A=pix_data[6]
    201.6 u_lane2/hold11484 (sg13g2_dlygate4sd3_1) A=pix_data[0]
    200.9 hold14255 (sg13g2_dlygate4sd3_1) A=ras_data[30]

The diodes
----------

``flow/r18/diodes.tcl`` found 1,335 pins at the lanes' edges on the 1.7 top
(768 lane inputs and 567 gates that lanes drive) and left out the four
lanes' ``core_clk`` pins, which are on clock nets. The route stage of
release 1.5 had put 582 diodes on the top; 109 pins had one within 10 um.
Of 1,226 new diodes, the legalizer put 266 farther from their pins than a
diode already on the net, and those were taken out again, which left 960
on 959 nets (768 at lane inputs, 192 at gates that lanes drive), the
farthest 155.67 um from its pin. ``make check-lane-diodes-cases`` passed:
on the 1.7 top the check fails, with 871 of 1,335 pins without a diode on
their net.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - What ran
     - Outcome
   * - F1
     - ``flow/r18/r18.sh`` of b2d6ca0 on R5 (release 1.5's top), 6 threads, with 50
       rounds of congestion repair in the incremental global route
     - The incremental global route ran 26 minutes on one thread without
       ending, and was stopped by hand
   * - F2
     - ``make r18-layout THREADS=8`` of b2d6ca0 on D1 (release 1.7's top):
       five rounds of congestion repair, overflow allowed
     - Global route left 1,214 overflow (Metal2 418, Metal3 538, Metal4 202,
       Metal5 56). Markers after each detailed iteration: 13,792, 4,646,
       3,308, 2,933, 2,826, 2,688, 2,579, 2,490, 2,443
   * - F3
     - F2 with the nets' wires kept and the diodes added to them (a scratch
       copy of the script, 6 threads)
     - 0 overflow; markers 7,946, 3,765, 3,387, then stopped by hand
   * - F4
     - F2 stopped after four detailed iterations for its marker report (a
       scratch copy of the script with ``-droute_end_iter 3``, 6 threads)
     - 2,933 markers: 2,490 shorts, 440 spacing, 3 cut shorts; Metal2 1,239,
       Metal3 769, Metal4 642, Metal5 280, Via4 3; 1,227 within 100 um of
       ``u_lane0``'s pin window, 855 of ``u_lane1``'s, 734 of ``u_lane3``'s
       and 117 of ``u_lane2``'s
   * - F5
     - The diodes of F2 with the nets' wires kept, every other net held as
       special wiring, and release 1.4's detailed route of the changed nets
       in a scratch design (``flow/eco4/route_detail.py``), a scratch copy of
       the stage, 6 threads
     - 0 overflow, with Metal1 open to the changed nets as in release 1.4's
       route; markers 9,970, 4,860, 4,619, then stopped by hand
   * - F6
     - The diodes of F2, every signal and clock wire of the top taken out,
       and the whole top routed again by release 1.5's route stage
       (``flow/top/route.tcl``, 6 threads): global route, its antenna
       repair, legalization and detailed route
     - Global route's antenna repair found 32 nets, then 7, then 0; the
       legalization moved no cell. Markers after each detailed iteration:
       20,068, 10,954, 9,590, 1,421, 735, 490, 380, 365, 269, 209, down to
       7 after the 24th; the first marker round routed 110 nets again and
       went from 604 markers to 171 in two iterations, and the run was
       stopped by hand there, before the antenna and hold repair

A copy of F2 at 6 threads gave the same overflow and the same markers in
its first five iterations. The markers are all at the lanes' pin windows,
where the ports' wires turn in. In F3 and F5 the detailed router routed the
changed nets again whole, their kept wires included, and holding every
other net did not help. Routed again as a whole, the top with the diodes
(F6) fell from its first iterations as release 1.5's own route did (19,485,
9,744, 9,027, 869, 358 in the rebuild of run R5 above). So release 1.8's
stage routes the whole top again with the diodes in place, followed by the
hold repair of release 1.5's ECO stage (Design plan, "Release 1.8: diodes
at the lanes' edges").
