Routed timing at sign-off's corners, and the lane's ECO
=======================================================

Where the flow and sign-off parted
----------------------------------

After routing, L17's lane read +0.438 ns of setup slack in the flow and
+0.017 ns at sign-off, with both levels' clocks within 0.07 ns of L14's.
Sign-off writes one nominal extraction for every corner (its three SPEF
files differ only in the date line) and scales the wire capacitance by
corner when it times them. Its figures of L17 give the factors::

    wire_capacitance_slow_1p08V_125C_pf  322.589   1.120 x typical
    wire_capacitance_typ_1p20V_25C_pf    288.026
    wire_capacitance_fast_1p32V_m40C_pf  253.463   0.880 x typical

The flow extracted with the same rules and via resistances, and its SPEF of
L17 equals sign-off's line for line, but it timed that one file at both
corners. A session on L17's final database that scaled the extraction by
1.12 before reading it back (``adjust_rc -cc_factor 1.12 -gndc_factor
1.12``) read the worst path exactly as sign-off did: arrival 10.495 ns,
slack +0.017 ns, against 10.017 ns and +0.449 ns on the nominal file.

Every estimate and extraction of the flow is now scaled per corner.
``set_platform_rc`` loads the platform's layer and wire RC for each scene
of the session (or for the session's corner) with the capacitance times
1.12, 1.0 or 0.88, and ``extract_platform_parasitics`` writes and reads one
SPEF per scene, scaled from the nominal extraction. The platform gives a
single set of layer RC, so the scaled set stands in at placement, clock tree
and global route. The lane's route, ECO and views stages and the top's route
and ECO use the per-corner SPEFs. The own checks (flat timing, clock
arrival, clock slew) and the hand-off read sign-off's nominal file scaled by
``flow/scale_spef.py``, which stops on a file without nets (``scale_spef:
no nets or capacitances``) and on a capacitance line that it can't read
(``scale_spef: unparsed capacitance line: 1 *1:2``), both seen on test
files. Flat timing of T30 and L17 read the same report
either way (func slow +0.050 ns), because it reads the parasitics ahead of
the constraints, which apply the corner's scaling there as in sign-off.

L17's routed lane timed with the new extraction, against its sign-off:

===========================  ===========  ===========  ===========
Figure (ns)                  Flow before  Flow now     Sign-off
===========================  ===========  ===========  ===========
Setup, slow                  +0.438       +0.017       +0.0174
Hold, slow                   +0.354       +0.349       +0.3486
Setup, fast                  +1.662       +1.684       +1.6356
Hold, fast                   +0.097       +0.099       +0.0988
===========================  ===========  ===========  ===========

Sign-off's scan mode gives the same hold figures. The fast setup figure
still differs by 49 ps, on an input port path (``ln_pass[1]`` to
``u_reader.pass_q[1]``). The port budgets count from the registers' mean
clock arrival, which the constraints measure when they are read, and the
flow reads them before the routed parasitics while sign-off reads them
after. A session at the fast corner that read the constraints again after
the SPEF gave +1.6356 ns. The path keeps 1.6 ns of slack, so the flow's
order was left as it is.

The path that lost 0.2 ns
-------------------------

L14 and L17 share the worst path, ``u_reader.line_q[3]`` into
``u_stage.g_running_line[0].g_running_class[1].even_q[11]``. Read from both
runs' sign-off reports at the slow corner:

=================================================  =======  =======  =======
Part of the path (ns)                              L14      L17      Change
=================================================  =======  =======  =======
Launch clock at ``line_q[3]``                      2.786    2.819    +0.033
Clock pin to ``_07822_/Y``                         1.658    1.836    +0.178
``_07822_/Y`` to ``_07830_/Y``                     1.292    1.335    +0.043
Buffer chain ``_07832_`` to ``place6968``          3.905    3.920    +0.015
Last three gates to ``even_q[11]/D``               0.586    0.585    -0.001
Capture clock at ``even_q[11]``                    2.378    2.441    +0.063
Slack                                              +0.223   +0.017   -0.206
=================================================  =======  =======  =======

The loss sits at ``_07822_`` (``sg13g2_o21ai_1``). In L14 the clock tree
stage's repair had split its load with a buffer (``rebuffer11231``), so it
drove 13.6 fF in 0.346 ns. L17's repair left it with 23.7 fF, 0.470 ns, and
its slower edge passes through the next gates. The flow read this path with
0.4 ns more slack than sign-off did, so its repair at the tree and global
route stages had no reason to touch it. With the scaled wires the flow sees
the path as sign-off does, and the new ECO stage repairs what routing
leaves.

The chain of eight placement buffers (``place6968`` to ``place6976``) that
spreads the class select over the even registers takes 3.9 ns in both runs.
It comes from the fanout repair at placement and is a candidate for the next
round of lane work.

Why the routed lane could not be repaired
-----------------------------------------

An earlier ECO on the routed lane (``lane_route.rst``) stopped in detailed
routing on ``DRT-1010 Unsupported non-orthogonal wire``. That session had
extracted the wires before it repaired and routed. A session that only
extracted L17's routed lane and then routed it incrementally, with nothing
changed, stopped the same way::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(113.76, 192.65) end=(115.2, 201.18), layer Metal2 on net net10358
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(830.4, 921.6) end=(830.88, 957.6), layer Metal3 on net rd_data[108]

The Metal2 wires end on the south SRAM row's pins, whose top edge lies at
y = 192.65 um, off the 0.42 um track grid, and the Metal3 ones are port
wires of the pin channel. Extraction leaves such wires behind in the
database, so the router can't read them back. The cells and pins are not at
fault; the same database routed cleanly in a session without extraction.

The ECO stage
-------------

``make eco`` of the lane now runs ``flow/lane/eco.sh`` in three sessions:

1. ``eco_timing.tcl`` extracts the routed lane, writes a SPEF per corner and
   times both corners. It writes no database.
2. ``eco.tcl`` reads the routed database and those SPEFs, repairs setup
   with 0.25 ns of margin and hold with 0.1 ns at both corners (no pin
   swaps, cloning or buffer removal, which change nets without changing a
   cell), legalizes the changed cells with every other cell locked, destroys
   their nets' wires, routes them incrementally, repairs antennas and fills
   the rows again. It stops on any routing marker or antenna net.
3. ``eco_timing.tcl`` times the repaired database, and the stage stops on a
   setup or hold miss at either corner.

Trial E1 ran it on a copy of L17's routed database (8 threads)::

    eco: routed, slow setup: worst slack 0.017 ns, tns 0.000 ns
    eco: repair changed or added 6 cells on 12 nets: sg13g2_nand2_2 1 sg13g2_inv_4 1 sg13g2_buf_2 3 sg13g2_dlygate4sd3_1 1
    eco: 0 routing markers left
    eco: 0 nets over the antenna ratio before pass 1
    eco: repaired, slow setup: worst slack 0.237 ns, tns 0.000 ns
    eco: repaired, slow hold: worst slack 0.380 ns, tns 0.000 ns
    eco: repaired, fast setup: worst slack 1.684 ns, tns 0.000 ns
    eco: repaired, fast hold: worst slack 0.117 ns, tns 0.000 ns

Setup repair stopped short of its margin (``RSZ-0062``, and ``RSZ-0075`` on
rebuffering ``_07822_``), and sizing alone gained 0.22 ns. E1 was not signed
off: the next clean rebuild builds the lane with the scaled wires from
placement on, and its ECO starts from that route.

L18: the first rebuild with the scaled wires
--------------------------------------------

L18 rebuilt the lane in a clean clone of commit df5e0f6 with ``make signoff``
and 8 threads. With the capacitance of each corner from placement on, global
route kept +0.310 ns of setup after its hold repair, routing ended at
+0.300 ns, and the ECO stage found nothing to repair (0 cells). Its
sign-off failed one check::

    FAIL  clocks       8 of 10 items passed, 205 s
            fail slew/func/typ_1p20V_25C: 248.33 ps (at most 150), u_config.g_entry[63].code_q[5]$_DFF_PN0_/CLK; 49 of 4161 pins over
    SIGNOFF FAIL pds_lane (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The tree balance had hung seven registers and a lockup latch straight on
the output of ``u_config.g_entry[63].u_gate`` (``sg13g2_slgcp_1``), beside
the gate's own tree buffer, 58 fF on a gate meant to drive one buffer. The
balance counted only the eight loads that a net may take, not its driver.
It now adds no load to a net that a clock gate drives. The run was stopped
during the top's tree stage.

L18's sign-off also showed the flow 51 ps off on setup at the slow corner
(+0.300 ns against +0.249 ns), on the recovery path from ``core_rst_n``, an
input port, as at the fast corner of L17. The flow's routed timing sessions
and the top's ECO checks now read the constraints again after the routed
parasitics. Timed that way, L18's final lane read exactly sign-off's figures
(+0.249, +0.392, +1.576 and +0.123 ns), and the top's ECO check of T30 read
sign-off's scan-mode figures at the slow corner (setup 8.782 ns, hold
0.295 ns, where it had read 8.416 and 0.107 ns).

Flow against sign-off in the release run
----------------------------------------

The release run (``release.rst``) rebuilt the lane as L19 and the top as
T31. The lane's route, its ECO stage and sign-off read, per corner:

========================  ===========  ===========  ===========  ===========
L19, functional (ns)      Setup, slow  Hold, slow   Setup, fast  Hold, fast
========================  ===========  ===========  ===========  ===========
Flow, after routing       +0.221       +0.378       +1.617       +0.101
Flow, after the ECO       +0.339       +0.378       +1.654       +0.101
Sign-off                  +0.3392      +0.3783      +1.6540      +0.1015
========================  ===========  ===========  ===========  ===========

The ECO stage sized one cell (``sg13g2_buf_2``) on the worst setup path and
routed its two nets again, with 0 markers and 0 antenna nets. Sign-off's
scan mode reads the same hold figures (+0.3781 and +0.1015 ns) and setup of
+17.86 ns or more, which the flow does not time. The worst paths are the
same in both reports: setup from the port ``il_data[28]`` into
``u_reader.il_data_q[28]`` at both corners, and hold from
``u_reader.il_data_q[108]`` into
``u_stage.g_slot[2].g_line[1].g_class[0].word_q[108]`` at the fast corner.

The top's ECO stage checks each mode and corner in a session of its own on
its last round's SPEFs. Its figures of T31 against sign-off's:

=================  ===============  ===============  ===============  ===============
T31 (ns)           Setup, flow      Setup, sign-off  Hold, flow       Hold, sign-off
=================  ===============  ===============  ===============  ===============
func, slow         +0.416           +0.4156          +0.277           +0.2766
func, typical      +1.997           +1.9974          +0.175           +0.1752
func, fast         +2.729           +2.7292          +0.091           +0.0909
scan, slow         +8.916           +8.9165          +0.277           +0.2766
scan, typical      +9.186           +9.1862          +0.191           +0.1914
scan, fast         +9.386           +9.3863          +0.101           +0.1014
=================  ===============  ===============  ===============  ===============

A session like the ECO check's, on the same database and SPEFs, named the
same worst paths as sign-off's reports: setup at the slow corner from
``u_interleave.g_select[3].source[1]`` to ``u_lane3/il_data[57]``, hold at
the fast corner from ``u_axi_slave.axi_rvalid`` to the port ``axi_rvalid``,
hold at the slow corner from ``u_lane2/rd_data[55]`` into
``u_interleave.return_data[311]``, and in scan mode setup on ``axi_aclk``
and hold at the fast corner from ``u_regfile.g_origin[3].value[25]`` into
``u_tracker.origin_selected[25]``. Every figure of both levels is now within
1 ps of sign-off's.
