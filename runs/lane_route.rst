Lane routing and first sign-off
===============================

Runs L8 to L10 took the lane from global route to GDS and through a full
sign-off run. Slack figures of the flow are at nominal extraction, sign-off's
at its own corners (slow with 12% more wire capacitance than the rules'
nominal, fast with 12% less).

L8: detailed route
------------------

Detailed routing on Metal1 to Metal5 took 7 minutes on 8 threads and left no
marker. The antenna check on the routed wires then found 14 nets over the
ratio, and the first repair round stopped::

    [INFO ANT-0002] Found 14 net violations.
    [ERROR DPL-0036] Detailed placement failed.

The rows were full of fill cells, so the diodes had no place. The fill now
comes out before each repair round and goes back before the router runs
again. The next run needed two rounds (20 nets, then 1) and ended with no
marker and no antenna violation.

L9: first sign-off run
----------------------

``signoff run signoff/pds_lane.toml`` on L8 passed routing, antenna, LVS,
equivalence, the grid and the IR drop, and failed these items:

=====================  ============================================================
Item                   Finding
=====================  ============================================================
slack, setup           -0.043 ns at the slow corner, ``u_reader.line_q[5]`` to the
                       staging registers, through five ``sg13g2_buf_1`` in a row
electrical, slew       three pins over the Liberty limit of 2.507 ns (worst 2.58 ns,
                       the enable of a clock gate)
electrical, ports      ``scan_out[3:0]`` on flop outputs with no buffer
gatesim                2 of 24 runs, AXI outputs high during ``axi_aresetn`` from a
                       random start
rtl                    ``u_reader.candidate_slot_q`` differs, and 2,949 registers
                       unmatched
=====================  ============================================================

The buffer chains and the slews came from repair under the Liberty limit of
2.5 ns, which lets a high-fanout net hang on ``sg13g2_buf_1``. Repair at
placement now holds every net to 0.6 ns, and the global route stage repairs
setup with 0.15 ns to spare. The stitcher puts a buffer in front of each
``scan_out``. The gate simulation failed because a reset synchronizer whose
output starts low from a random state gives its registers no falling edge, so
the testbench now holds ``test_mode`` at 1 across the first reset edge (24 of
24 runs then passed on the same netlists).

L10: the changes above
----------------------

The tighter slew limit grew the placed cell area from 349,805 to 368,069 um2,
and the placed lane stood at 52.96% utilization, over the floorplan check's
52.0 +/- 0.5%::

    FAIL utilization: 52.96% (16343 cells, 368069 um2, and SRAMs 600410 um2 over 1828676 um2)

The floorplan's growth factor from the scan netlist to the placed lane, which
sizes the lane's height, was 0.087 and is now 0.142, as measured on this run.

L10 also showed port hold misses after detailed routing (-0.058 ns at the
fast corner, on the input registers of ``ln_``, ``pix_`` and ``il_``), which
the global route estimate had met. A hold ECO stage on the routed database
repairs them with the unchanged cells locked.

L10 sign-off and L11
--------------------

Sign-off on L10 found three misses that the flow had not seen::

    fail setup/func/slow_1p08V_125C: -0.038148 ns, u_reader.line_q[3]$_DFF_PN0_/Q to u_stage.g_running_line[0].g_running_class[1].even_q[54]$_DFF_PN0_/D
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_u_banks.port_clk/X 16 (at most 8)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_banks.g_bank[0].u_sram.u_high/A_DIN[54] 0.6319 ns (at most 0.5952)

The flow had read +1.2 ns on the same path. Timed in the session that
extracted them, the routed wires lost their coupling capacitance: a net of
0.108 pF in the SPEF was timed as 0.021 pF. The flow now writes the SPEF and
reads it back, as it does for the lane's timing views, which had been
optimistic the same way. The two branch buffers are split after the tree is
built, and global routing repairs slew with a fifth of each limit to spare
and setup with 0.4 ns.

=====================  ===================  ===================
Sign-off figure        L10                  L11
=====================  ===================  ===================
Setup WNS, slow        -0.038 ns            +0.223 ns
Hold WNS               +0.110 ns            +0.112 ns
Fanout over 8          2 pins               0
Slew over the limit    1 pin                0
Checks passed          24                   26
=====================  ===================  ===================

L11 passes every check but ``rtl`` and ``mutants``, both listed in
``signoff/pending``, so a second full run with ``--record``, which wrote
``runs/signoff.csv``, ended SIGNOFF OPEN (26 passed). The flow's own
reading after routing was +0.440 ns at the slow corner, now within 0.22 ns
of sign-off's.

A hold repair on the routed lane was tried as an ECO stage, with the new
cells legalized alone and the touched nets routed again incrementally. The
router stopped on wires that it could not read back at off-grid SRAM and port
pins (``DRT-1010 Unsupported non-orthogonal wire``), and once those nets were
routed again too it started from 257,231 markers. The stage now only checks
hold and passes the database on, and global routing keeps 0.15 ns of hold.
