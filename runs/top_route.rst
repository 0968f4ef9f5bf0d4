Top routing
===========

Runs T9 to T11 took the top from placement through global and detailed
routing on the routed lane's views. The top routes on Metal2 to Metal5 in its
own region, since the lanes' abstracts block Metal1 to TopMetal1.

T9: the lane's layer derating
-----------------------------

With the derating that the lane uses (0.35 on Metal2, 0.4 on Metal3), the
first global route left 14 overflow, and the route after repair stopped::

    groute: Total       2664829     412154   15.47%      2 / 2            14
    [ERROR GRT-0116] Global routing finished with congestion.

The lane of run L10 is 22.68 um taller than the lane the outline was first
drawn for, which took the west spine from 468.72 to 423.36 um and the east
spine from 235.56 to 212.88 um. With 0.25 on Metal2 and 0.3 on Metal3 the
global route has no overflow (run T10: Metal2 10.2%, Metal3 29.0% used).

T10 and T11: detailed route
---------------------------

Detailed routing of T10 started from 13,462 markers and still had 508 after
13 iterations, most of them shorts on Metal2 and Metal3. T10 also had a diode
beside each lane input. T11, on the views of lane L11 and without those
diodes, started from 14,946 markers, so the diodes were not the cause.

A second route of T11's global routes, stopped after two iterations, wrote
its markers to a report. Of 7,275, 4,062 lie in the 600 x 300 um from
(2,200, 1,100) to (2,800, 1,400), the inner corner of the L, where the
interleave register, the selects and the sequencer are fenced (426.24 x
430.92 um at (2,217.12, 1,126.44)) at a density of 0.5 above ``u_lane2``'s pin window. Clock tree and global route repair
then added 1,436 and 451 delay cells, mostly on the lanes' input paths, which
start at those registers, because the lanes' registers are clocked about
2 ns after the top's: in T11 the lanes' clock pins come at 1.32 to 1.71 ns
at the slow corner, the L11 view adds 2.36 ns inside the lane, and the top's
registers average 1.65 ns (``top_clock_tree.rst``). 825 of the markers are
shorts to a supply net.

==========================  ==========  ==========
Detailed route markers      T10         T11
==========================  ==========  ==========
Iteration 0                 13,462      14,946
Iteration 3                 not read    7,022
Iteration 7                 not read    580
Iteration 14                stopped     1
Last iteration              stopped     0
==========================  ==========  ==========

T10 was stopped at 508 markers after 13 iterations to free the machine for
T11, which reached no marker after its last iteration. Two rounds of antenna
repair followed (5 nets, then none). With the flow's extraction read back
from its SPEF, the routed T11 reads setup WNS -0.315 ns (TNS -0.669 ns) at the
slow corner and hold WNS -0.094 ns (TNS -0.971 ns) at the fast corner. The
make run that built T11 was stopped while the router worked, so its final
database and GDS were written afterwards by ``flow/top/final.tcl`` and
``flow/stream.py``, run by hand with the arguments that ``flow/top.mk``
gives them.

T11 sign-off
------------

``signoff run signoff/pds_top.toml`` on T11 passed equivalence, the RTL
comparison, crossings, placement, routing, antennas, the grid, IR drop,
power, coverage, the bench and all 24 gate simulations, and missed::

    fail setup/func/slow_1p08V_125C: -0.33243 ns, u_tracker.expected[4]$_DFFE_PN0P_/Q to u_tracker.line_offset[21]$_DFF_PN0_/D; 10 of 4609 endpoints miss, by 1.184 ns in all
    fail hold/func/fast_1p32V_m40C: -0.039009 ns, u_interleave.return_data[404]$_DFF_PN0_/Q to u_interleave.g_word[3].value[20]$_DFF_PN0_/D; 17 of 4602 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.27115 ns, u_lane3/scan_out[2] to scan_out[14]
    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_clocks.u_stage_mux.u_cell/S 3.567 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_interleave.g_word[0].u_gate.gated_clk/X 32 (at most 8)
    fail slew/func/typ_1p20V_25C: 174.44 ps (at most 150), u_clocks.u_core_reset.stage1$_DFF_PN0_/CLK
    fail input_delay/func: stg_rst_n, stg_sample[0] ... [-0.8187, 39.18] ns against the mean clock arrival

``lvs`` stopped on the lane (``nothing shows that this macro is clean``),
because no lane run on that GDS stood under ``build/signoff`` when the top's
run started. After the lane's run on the same GDS (L11, SIGNOFF OPEN), a run
with ``--only lvs,levels`` passed LVS in 365 s and left ``levels`` open. The
static drop of the top, fed at its TopMetal2 pins on the west and south
edges, is 0.19% on VDD and 0.91% on VSS. The kit's DRC deck on the top had
run for over 40 minutes without a result when these records were written.
The causes, as far as read: the select pins of the stage clock mux and of
the stage reset's bypass mux, both on ``test_mode``, and the antenna diodes
beside them see slews of 3.49 to 3.57 ns. The flow holds ``test_mode`` by
case analysis, and repair leaves constant nets alone, as it did with
``scan_en`` before; the tree builder gave each interleave clock gate a root buffer with
32 loads, as it did in the lane before the split; the tracker's arithmetic
lost 0.3 ns between global route and sign-off.

The next steps are the same treatment for ``test_mode`` as for ``scan_en``,
the split of overloaded tree buffers at the top, setup repair with buffering
at global route, a lower density for the inner-corner fence, and clocking the
lanes ahead of the top's registers by part of their insertion delay so that
the lane inputs need fewer delay cells. Flat timing (``make flat-timing``)
misses by up to 1.7 ns, worst on the core reset into the lanes, which the
top's own run can't see through the lanes' views.
