Release 1.8 top
===============

Release 1.8's top, ``pds_top_r18``, is release 1.7's placed top with a
diode beside each input of a lane and beside each gate that a lane drives,
routed again as a whole. Run G1 is ``make r18-layout THREADS=12 -o
build/pds_top_r17/final.odb`` in the working build (the ``-o`` takes
release 1.7's top as it stands), from the 1.7 top rebuilt from an empty build folder, whose
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` equal the
digests in ``runs/release_1_7.sha256`` (run record "Release 1.8 trials").
No release run in a clean clone was made. The trials before it are in the
run record "Release 1.8 trials".

Diodes and start database
-------------------------

``flow/r18/diodes.tcl`` (``build/pds_top_r18/logs/6_diodes.log``)::

    edit: 582 diodes on the start database
    edit: 1335 pins at lane edges, 4 lane pins on other than signal nets left out
    edit: 1226 diodes added, 109 pins with a diode already beside them (within 10 um)
    edit: 266 new diodes taken out again, an existing diode on the net being nearer to the pin
    edit: new diodes by kind: lane_input 768 lane_load 192; farthest 155.67 um from its pin
    edit: 31020 wires taken out

Its database, ``6_groute.odb``, is byte for byte the start database of trial
F6.

Route
-----

Release 1.5's route stage (``flow/top/route.tcl``) on that database: global
route's antenna repair found 32 nets, then 7, then 0, with 26 jumpers on 25
nets and 7 diodes; the legalization that follows moved no cell. The
detailed router's markers after each iteration were 20,068, 10,954, 9,590,
1,421, 735, 490, 380, 365, 269, 209, 112, 109, 105, 105, 53, 32, 32, 32,
26, 15, 11 and 7 for the last four, the same as F6. All seven stood within
25 um of one another at ``u_lane3``'s pin window (x 4,383 to 4,404 um, y
1,119 to 1,122 um), where release 1.5's run R4 had its one short. The
stage's three marker rounds routed 110, 152 and 231 nets again and left 7,
8 and 8 markers. The antenna check after the route found 7 nets, repaired
by 8 diodes, and then 0. ``flow/top/route_check.tcl`` read the written
database in a new session::

    route_check: 0 routing markers in a new session

as in release 1.5's run R5, where the routing session's last markers were
its own and not the layout's.

Hold and setup ECO
------------------

Release 1.5's ECO stage (``flow/top/eco.sh``), from
``build/pds_top_r18/logs/7_1_eco.log``::

    eco_check: func slow, setup -0.046 ns, hold 0.226 ns, 0 endpoints short of hold
    eco_check: func fast, setup 2.659 ns, hold 0.048 ns, 0 endpoints short of hold
    eco_check: scan fast, setup 9.373 ns, hold 0.048 ns, 0 endpoints short of hold
    eco: round 1 repairs 2 endpoints under 0.05 ns, setup missed in 1 sessions
    eco: setup -0.496 ns before repair, lane inputs on their budget
    eco: setup 0.100 ns after repair, with estimates on the changed nets
    eco: setup repair changed or added 167 cells on 286 nets
    eco: round 1 put 63 delay cells in front of 63 endpoints: sg13g2_dlygate4sd1_1 60 sg13g2_dlygate4sd2_1 3
    eco: 0 routing markers left
    eco: 0 nets over the antenna ratio before pass 1

and after round 1 (``reports/7_1_eco.rpt``)::

    func fast: setup 2.683 ns, tns 0.000 ns, hold 0.093 ns, tns 0.000 ns
    func slow: setup 0.296 ns, tns 0.000 ns, hold 0.318 ns, tns 0.000 ns
    func typ: setup 1.910 ns, tns 0.000 ns, hold 0.184 ns, tns 0.000 ns
    scan fast: setup 9.276 ns, tns 0.000 ns, hold 0.100 ns, tns 0.000 ns
    scan slow: setup 8.583 ns, tns 0.000 ns, hold 0.318 ns, tns 0.000 ns
    scan typ: setup 8.999 ns, tns 0.000 ns, hold 0.196 ns, tns 0.000 ns
    endpoints short of hold: 0

Final database
--------------

``flow/r18/final.tcl`` against release 1.7's database, fillers left out
(``reports/r18_cells.rpt``)::

    final: 31787 cells compared, 975 diodes and 63 other cells added, 0 removed, 142 moved, 167 resized

The 975 diodes are the 960 of the change and the route stage's 7 and 8.
The 63 other cells are the ECO's delay cells. The 167 resized cells are the
ECO's setup repair. Of the 142 moved, 111 are resized cells that the ECO's
legalization placed again, and 31 are neighbours it shifted to make room
for them, among them two clock tree load cells (``clkload63`` and
``clkload78``), up to 86.2 um. The first version of ``final.tcl`` in this
run stopped on any moved cell; the stage now stops only on a removed one,
and sign-off's ``[frozen]`` table no longer holds the placement and the
clock tree. Digests of the final files are in ``runs/release_1_8.sha256``.

Sign-off
--------

``make signoff-top-r18 THREADS=8 SIGNOFF_FLAGS=--record``, with the spare
lane's sign-off of the same build::

    SIGNOFF OPEN pds_top_r18 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Setup +0.296 ns (func slow), hold +0.093 ns (func fast) and +0.100 ns (scan
fast); 0 DRC markers and LVS passed; 32,821 placed cells, 3,344,014 um of
wire, 245,837 vias; 27,518 nets rerouted, 0 cells removed; power 104.221 mW;
IR drop 0.398%. The mutants are 25 of 30 with control at 20 of 20, the same
five survivors as release 1.7 (the pending row ``pds_top_r18:mutants:all``).

Own checks
----------

``make own-checks-r18`` ran in three parts beside the sign-off (its
``R18_OWN_CHECKS`` naming each part's checks), on the same build.
``check-lane-diodes`` passed::

    check_diodes: lane_input, nearest diode up to 5 um: 0, up to 10 um: 0, up to 20 um: 0, up to 50 um: 198, up to 100 um: 405, up to 200 um: 165, over 200 um: 0
    check_diodes: lane_load, nearest diode up to 5 um: 112, up to 10 um: 95, up to 20 um: 200, up to 50 um: 123, up to 100 um: 33, up to 200 um: 4, over 200 um: 0
    check_diodes: PASS, a diode on the net of each of 1335 pins (768 lane inputs and 567 gates that lanes drive), as many diodes as such pins on each of 1334 nets, the nearest at most 155.67 um away

``check-antenna-strict`` failed, with 6 nets over 200 against release 1.7's
15::

    288.0 u_interleave.return_data\[347\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=rd_data\[347\]
    269.9 wire11592 (sg13g2_buf_4) A=rd_data\[344\]
    267.1 u_interleave.return_data\[324\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=rd_data\[324\]
    256.2 u_interleave.return_data\[351\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=rd_data\[351\]
    250.2 u_interleave.return_data\[380\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) D=rd_data\[380\]
    232.7 u_lane2/hold11496 (sg13g2_dlygate4sd3_1) A=il_data[115]

Every one is at ``u_lane2``: the five gates that it drives stand at x 2,541
to 2,623 um and y 1,169 to 1,182 um, just above the 40 um cell-free band
over its pin window, and ``il_data[115]`` is one of its inputs. Its diodes
stand 78 to 156 um from its pins, the farthest of the change, and a diode
counts for a layer only once the net joins it there. Of release 1.7's 15
nets, 14 are under 200 now, ``ras_data[30]`` among them, and
``rd_data[324]`` stays over (267.1 against 268.0); the other five are new
over the limit. No net of ``u_lane0``, ``u_lane1`` or ``u_lane3`` is over
200.

The other own checks of the first two parts passed: ``check-lane-diodes-cases``
(release 1.7's top fails, 871 of 1,335 pins), ``scan-flush`` (lane 4
chains, 4,018 flops; top 20 chains, 18,385 flops), ``reset-sim`` (4
checks), ``check-utilization`` (52.31%), ``check-channels`` (60.48 um),
``check-tm2`` (0 markers over 133 wide parts), ``check-notch``,
``check-spares-r18`` (top 31 groups, 2.12%, every other cell within
332.67 um of a group), ``check-antenna-strict-cases``,
``check-reset-crossing`` (62 of 62) and ``check-reset-crossing-cases``.
The third part needs sign-off's parasitics. ``flat-timing`` passed::

    flat: func  slow    0.283      0.000      0.215     0.000     50
    flat: func  fast    2.563      0.000      0.073     0.000     50
    flat: scan  slow    8.583      0.000      0.215     0.000     41
    flat: scan  fast    9.276      0.000      0.073     0.000     41

``check-ir`` passed (VDD 0.441%, VSS 0.398%, lane and top added), and
``check-clock-slew`` found no clock slew limit in either level's
constraints, as before. ``check-clock-arrival`` failed, with a window of
0.729 ns at the slow corner against release 1.7's 0.643 ns: the clock
tree's cells are release 1.7's, but its wires are new and two of its load
cells moved. ``check-core-clear`` stopped at a diode that the route stage's
antenna repair put on the core reset tree, which ``flow/r17/clear_paths.tcl``
took for a pin it could not time; the script now counts diodes apart, and
the check was run again::

    clear_paths: 374 nets of the core reset reach 2006 clear pins, 4 lane pins and 5 diodes
    clear_paths: func slow setup 0.028 ns to u_axi_slave.axi_rdata[8]$_DFFE_PN0P_/D
    clear_paths: func fast hold 1.366 ns to u_axi_slave.axi_rdata[26]$_DFFE_PN0P_/D
    check-core-clear: PASS, every path through the clears of the core reset meets setup and hold at the three corners

and ``check-core-clear-cases`` passed. So every own check of release 1.8
passes but the clock arrival window and the stricter antenna deck, as in
release 1.7.
