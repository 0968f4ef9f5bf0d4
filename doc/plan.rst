Design plan
===========

The pixel dose sequencer sits in the pattern datapath of an electron-beam mask
writer. It stores a stripe of 4-bit pixels from the rasterizer and writes it
four times, once per gray-level pass. Each pass is shifted by its own offset,
so every output pixel is resampled from its 2x2 source neighbors and mapped
through the pass's dose table to a 6-bit dwell code. The blanker driver takes
four dwell codes and a line-start delay code in every core cycle of a line,
which is 460 Mpixel/s at 115 MHz.

The design is built in IHP SG13G2 and has two levels. ``pds_lane`` is a
hardened partition that is placed four times. ``pds_top`` holds the
distributor, the interleave network, the stage tracker, the pass sequencer,
the register file and the blanker port, and assembles the four lanes in an
L-shaped outline. The ports, registers and behaviour are specified in the
Interface specification (``doc/interface.rst``).

Data flow
---------

A stripe is 64 lines of 1,024 pixels. The rasterizer sends 16 pixels per
64-bit beat, so a line is 64 beats and a stripe 4,096. The distributor deals
column ``c`` to lane ``c mod 4``, which gives each lane 16 bits per beat. A
lane packs eight beats into a 128-bit word and writes it into its fill bank at
address ``line * 8 + word``. A bank is two 512x64 SRAMs side by side. The other
bank is the exposure bank, and the two swap at a stripe boundary.

During exposure the four lanes run in lockstep. Each lane reads its own column
class, and the read word leaves the lane on its ``rd_`` port. The top captures
the four words in the interleave register at the inner corner of the L. A 4:1
select per lane then re-deals them by the pass's ``dx``: first the primary
class ``(L + dx) mod 4``, then the neighbor class. The re-dealt word reaches
the lane's ``il_`` input register in one cycle. One word covers 32 output
pixels, so a lane input is busy about one cycle in eight.

The staging buffer holds the first words of the ``STAGE_LINES`` lines of the
window, so that a triggered line needs no SRAM access before its first dwell
codes, and the running words of the current line, double-buffered. The
resampler forms the bilinear sum with quarter-pixel weights, rounds it to 4
bits, and the dose mapper looks it up in the pass's table.

The stage tracker captures each interferometer sample in the ``stg_clk``
domain and hands it to the core through a toggle synchronizer. Each forward
sample inside the trigger window of the line ahead gives the remaining
distance, and the programmed inverse velocity turns it into the time ``B`` at
which the beam must start the line, in sixteenths of a core cycle. The line is
triggered 11 cycles before ``floor(B)``, and the sequencer starts its stream
within the 5 cycles that end at ``floor(B)``: directly after the running
line's last codes when that cycle lies in the range, and at the range's
centre otherwise. The delay code tells the blanker the time from the first
codes to ``B``. The sequencer broadcasts the line start, the line and the pass
to the lanes on the ``ln_`` port.

Latency
-------

Latency is counted from the core clock edge that registers the line trigger to
the edge that drives the line's first dwell codes onto the ``blk_`` pins. The
limit is 12 core cycles. The path from a sample to ``B`` (synchronizer,
distance, multiply) runs ahead of the trigger and is not part of it.

==========  ================================================  ========
Core edge   Stage                                             Level
==========  ================================================  ========
0           Line trigger registered in the tracker            top
1 to 5      Line start registered in the sequencer            top
2 to 6      ``ln_`` input register                            lane
3 to 7      Staged words selected for the new line            lane
4 to 8      Resample, horizontal products                     lane
5 to 9      Resample, vertical sum and rounding               lane
6 to 10     Dose table, ``dw_`` output register               lane
7 to 11     ``blk_`` output register at the notch edge        top
==========  ================================================  ========

The sequencer holds a line start for up to ``2A = 4`` cycles to place the
stream in its range, so the first codes leave 7 to 11 cycles after the
trigger. The delay code is formed in the hub while the line starts and joins
the dwell codes at the ``blk_`` register.

Throughput
----------

Inside a line the output is four pixels in every cycle for 256 cycles. The
maximum stage speed is one line per 256 core cycles. At that speed, with every
sample on time, the first line of a pass starts at the centre of its range
and every later line in the cycle after its predecessor's last codes, so a
pass of 64 lines gives 65,536 pixels in 16,384 cycles. The testbench prints
that rate as ``pass_pixels_per_cycle`` over each pass of the workload. A line
whose prediction lies less than one cycle short of its predecessor's plus 256
cycles is held at that value, so that abutting lines never overlap at the
beam.

Clocks and modes
----------------

=============  =======================================  ==========  =====
Clock          Source                                   Period      Mode
=============  =======================================  ==========  =====
``core_clk``   port ``core_clk``                        8.695 ns    func
``axi_clk``    clock gate on ``core_clk``, every other  17.39 ns    func
               pulse
``axi_aclk``   forwarded ``axi_clk`` on its output      17.39 ns    func
               port
``stg_clk``    port ``stg_clk``, asynchronous           100 ns      func
``scan_clk``   port ``core_clk`` in shift               40 ns       scan
=============  =======================================  ==========  =====

In ``scan``, ``test_mode`` and ``scan_en`` are 1, every clock gate passes its
clock, and a clock mux feeds the ``stg_clk`` registers from ``core_clk``.
``axi_clk`` and ``core_clk`` come from one root, so paths between them are
timed and need no synchronizer. The AXI4-Lite ports are timed against
``axi_aclk`` at the pin. The only asynchronous crossing is the stage sample,
which is held in its register and loaded by the core two edges after its
toggle is synchronized. That path is bounded by a maximum delay.

The core clock tree is balanced across both levels. The top's tree takes each
lane's clock pin as a sink with the mean clock arrival of the routed lane's
registers, which the lane's views measure (2.313 ns at the slow corner in
run L19), so that the lanes' registers come with the top's own instead of
about 1.7 ns after them, which every lane input would
pay in hold and every lane output in setup. The tree builder files the clock
gates (the AXI gate, the four interleave word gates, the rasterizer gate) and
the stage clock mux with the lanes and pads each of them with delay buffers.
The clock tree stage therefore gives each gate a buffer of its own, hangs it
on the registers' branch where the mean arrival of the registers behind it
meets the core registers', and removes the idle padding. Each lane's pin gets
a buffer beside it, an early lane takes delay buffers to meet the latest, and
the registers' branch is hung where it meets the lanes. Leaves whose
registers come late are hung on nearer nets of the branch, and the core
reset synchronizer is placed among the core registers rather than beside its
pin (``runs/top_balanced_tree.rst``). The AXI gate then sits near the root, on
the registers' first branch. Hold at the top is repaired with the fast corner
alone loaded, because with both corners in one session a generated clock
takes a source latency that mixes them.

The estimate on global routes leaves the AXI registers' early clock short at
sign-off, and in scan mode ``axi_aclk``, the AXI outputs, the stage
registers' scan inputs and the stage reset leave before the scan clock's mean
arrival. A last stage on the routed top therefore times the extracted wires in
each mode at each corner and puts delay cells in front of every endpoint with
less than 0.1 ns of hold. A delay in front of ``axi_aclk`` is added to the AXI
outputs as well, since they are timed against it (``runs/top_eco.rst``).

Each domain has its own reset, asserted asynchronously and released through a
synchronizer of its own domain. In ``test_mode`` each reset comes from its pin
past the synchronizer, so that no scan flop drives a reset during shift.

Memories
--------

Each lane has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
pins on the bottom edge on Metal2, supplies on Metal4) behind the wrapper
``pds_sram_512x128``. ``A_DLY`` is tied to 1, the BIST pins to 0, and
``A_BM`` to all ones, since every write is a whole 128-bit word. ``A_MEN`` is
held off in ``test_mode``.

The slow-corner read takes 6.5 ns of the 8.695 ns period, and ``A_DIN`` hold
is up to 1.05 ns. The SRAM clock pins are therefore clocked about 0.9 ns ahead
of the lane's registers at the slow corner. Data launched by a register then
changes about 0.9 ns plus its clock-to-output after the SRAM edge, which
covers most of the hold time, and the read data arrives 5.6 ns after the
capture register's edge, leaving about 2.3 ns after uncertainty, setup and
derates. Delay cells on ``A_DIN`` and ``A_ADDR`` cover what is left at the
fast corner, about 300 per lane. ``A_DOUT`` goes straight into a capture
register along the SRAM's pin edge.

The lane's clock tree takes the four SRAM clock pins off the register tree
and feeds them from a branch of their own near the root, so that they see
little of the register tree's insertion delay. The flow stops if the advance
at the slow corner falls under 0.9 ns. On the first tree (run L6) the SRAMs
were clocked 1.34 ns ahead of the registers' mean at the slow corner and
0.55 ns at the fast corner, and ``A_DIN`` hold was met at both corners after
global route without a delay cell on the SRAM pins, with ``A_DIN`` setup
still 4.8 ns or more to spare.

After the tree is built, the lane's flow balances its registers' arrivals.
Branch buffers, clock gates, leaf buffers and single registers whose
registers lie off the mean are hung on other nets of the same gated clock,
first on the placed wires and then on global routes, because the two time
the long tree wires differently (``runs/lane_tree.rst``). A clock gate's
output takes no moved load, because the gate is a weak driver. In run L19
the lane's registers spread over 0.336 ns at most on the routed and
extracted flat design, against 0.425 ns before the balance.

Every stage of both levels times its wires with the capacitance that
sign-off gives them at each corner, 1.12 times the nominal extraction at the
slow corner and 0.88 times at the fast one, on estimates and on extracted
wires alike. After routing, the lane's ECO stage times the extracted lane,
repairs setup with 0.25 ns of margin and hold with 0.1 ns at both corners,
and routes the changed nets again incrementally. Extraction runs in sessions
that neither route nor write the database, because it leaves wires at the
SRAM pins that the router can't read back (``runs/routed_timing.rst``).

Lane floorplan
--------------

The lane is a rectangle with its two banks as the north and south SRAM rows.
Their pin edges face a logic band in the middle: the north row is placed R0
with its pins at the bottom, the south row MX with its pins at the top. The
two SRAMs of the north row stand apart by a pin channel at the lane's centre,
kept free of cells, through which the port wires reach the pin window on the
lane's north edge.

The SRAMs block Metal1 to Metal4, so the channel carries every port wire on
Metal2 and Metal4 at a pitch of 0.48 um. The lane has 340 port wires
(``pix_`` 18, ``rd_`` 131, ``il_`` 130, ``ln_`` 19, ``cfg_`` 16, ``dw_`` 7,
``st_`` 5, ``lane_id`` 2, clock, reset and test 12). At 65% of the tracks of
two layers that needs 340 / (2 x 0.65 / 0.48) = 126 um, so the channel is
130 um. The lane is then ``2 x 784.48 + 130 = 1,699`` um wide plus edge
margins, about 1,715 um.

The height follows from a utilization of 52%, counted as standard cells and
SRAMs over the lane's core area on the placed lane. The four SRAMs cover
600,409 um2. With ``A`` the placed standard-cell area, the core area is
``(A + 600,409) / 0.52``. At ``A = 400,000`` um2 the lane is about
1,715 x 1,122 um. Width is a multiple of 0.96 um and height of 7.56 um, so
that mirrored copies stay on the track and row grid. The floorplan script
computes the height from the scan netlist's cell area and the growth that
placement added on the last placed lane (0.142, once repair held every net to
a slew of 0.6 ns). With ``STAGE_LINES`` at 3 the placed lane has 368,731 um2
of standard cells and measures 1,715.52 x 1,088.64 um, at 51.9% utilization.

Top floorplan
-------------

The top's outline is an L: a rectangle of width ``X`` and height
``Y = X / 2`` with the quarter ``[X/2, X] x [Y/2, Y]`` notched for the blanker
driver. Nothing of this design is placed or routed in the notch. The die is
the bounding rectangle, and the notch carries no rows and a routing
obstruction on every layer, because the pin placer and the global placer fail
on a polygon outline. An abstract of the top therefore covers the notch, and
chip integration must take the notch from this plan.

==========  ===================================  ===========
Instance    Place                                Orientation
==========  ===================================  ===========
u_lane1     south arm, west                      R0
u_lane2     south arm, under the inner corner    R0
u_lane3     south arm, east end                  R0
u_lane0     north-west quadrant, west part       MX
==========  ===================================  ===========

The south arm holds three lanes with plain channels of 60 um between them and
edge margins of 30 um, so ``X = 3 x 1,715 + 2 x 60 + 2 x 30 = 5,325`` um and
``Y = 2,662`` um. The west arm then holds two lane heights (2,244 um) and the
west spine with about 100 um to spare. On the placed lane the grid gives
``X = 5,327.04`` um and ``Y = 2,663.52`` um, with channels of 60.48 um. The
lower lane height leaves the west spine 423.36 um high and the east spine
212.88 um, both above the heights that their wire counts need.

The top's own region is a spine and a hub. The west spine runs between
``u_lane1`` and ``u_lane0``, whose pin windows face each other across it. The
east spine runs above ``u_lane2`` and ``u_lane3`` along the notch's south
edge. The hub fills the north-west quadrant east of ``u_lane0`` up to the
notch's west edge. The interleave register, the selects and the sequencer sit
at the hub's south-east corner, the inner corner of the L, directly above
``u_lane2``'s pin window.

Top signals run in the spines, the hub and the channels on Metal2 to Metal5,
with Metal3 and Metal5 carrying the horizontal runs at a pitch of 0.42 um. The
west spine carries ``u_lane0`` and ``u_lane1`` (about 640 wires with control)
and the west-edge interfaces (about 170), the east spine ``u_lane3`` (about
320). At 65% of the tracks of two layers a spine carries 3.1 wires per um, so
the west spine is about 260 um high and the east spine about 110 um.

=======================  ==============================================
Pins                     Place
=======================  ==============================================
``core_``, ``ras_``,     west edge, where the west spine meets it
``axi_``, ``scan_``,
``test_mode``
``stg_``                 south edge, at the mouth of the channel between
                         ``u_lane1`` and ``u_lane2``
``blk_``                 notch's west edge, next to the inner corner
=======================  ==============================================

Lane port budgets
-----------------

One budget per lane port holds for all four placements. The far lanes
(``u_lane0`` and ``u_lane1`` on the west spine, ``u_lane3`` on the east spine)
sit about 1,700 um of wire from the inner corner. A repeated wire of that
length takes about 2 ns at the slow corner. With the interleave register's
clock-to-output and the 4:1 select, the top needs about 6 ns to bring a
re-dealt word to a far lane's pin. The lane keeps its input and output
registers next to the pin window, and therefore needs little more than a
register's setup or clock-to-output inside its own outline.

===================  ===========  ==========================================
Lane ports           External     Inside the lane
===================  ===========  ==========================================
``pix_``, ``il_``,   6.0 ns in    2.2 ns from pin to register, after 0.26 ns
``ln_``, ``cfg_``                 of uncertainty and setup
``rd_``, ``dw_``,    6.0 ns out   2.2 ns from register to pin
``st_``
===================  ===========  ==========================================

The lane closes against these budgets and the top against their complement.

Power
-----

A lane routes signals on Metal1 to Metal5. Its grid is Metal1 rails, Metal5
straps across the SRAMs' Metal4 supply pins, and TopMetal1 straps as its
supply pins, which reach the Metal1 rails of the band directly. Metal5 straps
over the band are left out, because they would run parallel to the rails and
cut them off their via stacks (pdngen stops with PDN-0179). The top's grid is TopMetal2 across the whole die,
joined by vias to each lane's TopMetal1 pins, with TopMetal1 straps and Metal1
rails in its own region. Metal5 straps are left out there too, for the same
reason, and because they would take the spines' horizontal tracks. No TopMetal2 line is wider than 5 um unless it
keeps 5 um to its neighbor over a parallel run beyond 50 um (rule TM2.bR of
the kit). The static drop limit of 3% per rail is shared as 1.5% in the lane
and 1.5% in the top, with the top fed at points along its west and south
edges.

Size and staging window
-----------------------

``STAGE_LINES`` sets how far the stage may lead the expected line, and is the
parameter that moves the lane's size most. It was counted at the first
synthesis and placement of the lane at each accepted value, and set to the
one whose placed lane comes nearest the planned 15,000 cells.

=============  ===========  ========  =================
STAGE_LINES    Synthesized  Placed    Placed cell area
=============  ===========  ========  =================
2              7,930        13,073    302,458 um2
3              8,819        15,052    349,805 um2
4              10,749       17,278    397,319 um2
5              10,417       not run   not run
6              11,431       not run   not run
=============  ===========  ========  =================

The synthesized counts leave out the SRAMs and tie cells, and come from a
hierarchical Yosys run on the lane alone. The placed counts are standard cells
after placement, repair and tie insertion, from the project's flow. The counts
at 2 and 4 were taken before the lane number was registered and the SRAMs
were enabled in scan capture. On that RTL the lane at 3 placed with 14,830
cells and 347,423 um2; the table gives the lane before the slew limit of
0.6 ns, which took the placed lane at 3 to 16,373 cells and 368,731 um2. Each step of the window moves the placed lane by about 2,200
cells and 47,000 um2, more than the 600 cells that the architecture expected,
because every window line holds 512 bits of staged words with their clock
gates and select. ``STAGE_LINES`` is therefore 3, which gives a lead of up to
two lines.

The top's own logic has 10,081 cells after synthesis and 12,100 after
placement, against the planned 14,000. The difference is in the input stage,
the sequencer and the register file, which came out smaller than planned. No
logic was added to reach the plan's size.

RTL freeze
----------

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test, and the reason goes in its commit message. The outlines below
come from the placed lane at 52% utilization and are fixed with the RTL.

The RTL was frozen in commit 75e1172 and changed once after that, in commit
236244d, for the predicted line triggers of review row R16: at the maximum
stage speed a pass gave 3.796 pixels per cycle against 4. That change touched
the tracker, the sequencer, the blanker port and the register file (STATUS
bit LATE) at the top. The lane's RTL did not change, so the lane's outline and
its routed database stand.

=========  ==================================================  ===============
Level      Outline                                             Area
=========  ==================================================  ===============
pds_lane   rectangle, 1,715.52 x 1,088.64 um                   1,867,584 um2
pds_top    L, 5,327.04 x 2,663.52 um less the notch            10,641,508 um2
           2,663.52 x 1,331.76 um from (2,663.52, 1,331.76)
=========  ==================================================  ===============

The top's die is the bounding rectangle of 14,188,678 um2, and the notch of
3,547,169 um2 holds nothing of this design.

Release 1.1 ECO
---------------

Release 1.1 adds the SLVERR responses of the AXI4-Lite port (see the interface
specification, section "Responses") as a functional ECO on the routed top of
release 1.0. The lanes, the floorplan, the clock trees and the top's placement
stay as released. No lane view changes, because the AXI slave is wired to no
lane pin, no lane cell or pin moves, and no path into or out of a lane passes
through a new or touched cell, so the lane's budgets and the top's reach to
each lane pin stay as they were. The
RTL, the testbench and the cases of release 1.0 stay in place, and make
rebuilds release 1.0 from them byte for byte. The change is kept as patches
under ``eco/``, which ``make eco1-src`` applies to a copy in
``build/pds_top_eco1/src``. ``designs/pds_top_eco1.json`` names the patched
files.

The patch adds two registers to the AXI slave, ``write_error`` and
``read_error``. Each is loaded with the error decision of the captured address
in the cycle of the write strobe or of the read data capture, and drives bit 1
of ``axi_bresp`` or ``axi_rresp``. The register file and its decode do not
change.

``make eco1`` runs the ECO from the release's final database in these steps,
one script each under ``flow/eco1``:

#. Synthesize the patched RTL with the release's script and settings.
#. Find the patch cones (``cone.py``): the fan-in of each register that the
   release lacks and of each output that reaches one, cut at the release's
   registers and the input ports. Registers keep their names in both
   syntheses, so the cut is made at register outputs, and every gate inside
   it is copied. The buffers that ABC adds are dropped, as the release's
   floorplan drops them.
#. Copy the cones into the database (``patch.tcl``). Each cut net is joined
   at the release register's output, or at a buffered copy of it with room
   under the fanout limit of eight. The new registers become scan flops and
   hang on the clock leaf of the nearest AXI slave register that shares
   their clock and reset in the patched netlist and has room for both. That
   leaf is ungated, so the registers load on every AXI clock edge. They are
   stitched into that register's scan chain in front of its next element.
   On T31 this is ``clknet_4_2__leaf_net182_regs``, the leaf of
   ``u_axi_slave.address[0]`` and ``axi_bvalid`` (six sinks before, eight
   after), and scan chain 16, which grows from 503 to 505 flops, with the
   new registers in front of ``u_axi_slave.address[2]``.
   The tie cells on ``axi_bresp[1]`` and ``axi_rresp[1]`` are removed and
   each output gets a port buffer, as the release's placement gave every
   switching output.
#. Place the new cells in free sites next to the AXI slave, with every
   release cell locked (``legalize.tcl``). Only fill cells give way.
#. Route the changed nets incrementally (``route.tcl``), and stop on any
   routing marker or antenna violation.
#. Time the result in both modes at every corner, each in a session of its
   own, with the release's extraction and checks. Hold is repaired with
   delay cells to 0.09 ns on the endpoints that the new cells reach
   (``hold.tcl``), because the release's own hold stage stops at 0.05 ns and
   the release held 0.091 ns. The delay cells are routed in the same way.
#. Fill the rows, report the cells added, removed and resized and the nets
   routed again, and write the final database, its DEF, netlist and a SPEF
   for each corner (``final.tcl``). The GDS is assembled with the lane's
   release layout.

``signoff/pds_top_eco1.toml`` signs the ECO off. It includes the top's locked
limits unchanged, takes the patched synthesis as ``files.synth``, and holds
the result to the release database with a ``[frozen]`` table and to the ECO's
own goals.

``make signoff`` builds release 1.0's lane and top as they are, runs their
sign-off and own checks, then runs the ECO, its sign-off and the own checks
on its database, so that one run from a clean checkout rebuilds both
releases. The own checks on the ECO also compare its setup and hold in each
mode and corner with release 1.0's sign-off (``make check-eco1-timing``),
which may lose at most 10 ps anywhere.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells to both levels of release 1.1, so that a later
change of a few gates can be made in the metal layers alone. The function,
RTL, testbench, constraints, floorplan, clock trees and the placement of
every release cell stay as released. The spares are inserted on the routed
databases of release 1.1 (lane L19, top E4), and only fill cells give way.

Spare group
~~~~~~~~~~~

Every group holds the same 22 cells, 84.48 um of row or 319 um2.

================================  ======  ============================================
Cell                              Count   Use in a metal-only change
================================  ======  ============================================
``sg13g2_sdfrbpq_1``              2       a new register, the design's own scan flop
``nand2``, ``nor2``, ``and2``,    1 each  gates
``or2`` (drive 1)
``a21oi``, ``o21ai``, ``xor2``,   1 each  gates
``mux2`` (drive 1)
``inv_2``                         2       polarity
``buf_4``                         1       a long new wire
``sg13g2_dlygate4sd3_1``          2       hold on a new path
``sg13g2_antennanp``              2       a diode for a rerouted input
``sg13g2_tielo``                  4       ties of every input but reset
``sg13g2_tiehi``                  1       ties of the flops' reset
================================  ======  ============================================

Every input is held inactive by a tie cell of its own group, so that no
spare toggles or loads a signal or clock net. The flops' data, scan data,
scan enable and clock are tied low and their reset high, so a spare flop
never changes state. The gates, inverters, buffer and both delay cells are
tied low. Each tie-low cell drives eight inputs, the Liberty fanout limit,
and the tie-high cell drives the two reset pins. The diodes' pins stay
unconnected until a change connects one to an input that needs it, because
a diode can't be added in metal. Outputs are left open. Two delay cells in
series give about 0.5 ns at the fast corner, against the 0.43 ns that each
new output of release 1.1 lacked. No spare flop is on a scan chain.

Cells are named ``spare_<level>_g<NN>_<cell>`` (for example
``spare_lane_g03_dff0``) and tie nets ``spare_<level>_g<NN>_<tie cell>_net``.
Sign-off's ``[frozen]`` table, the scan flush, flat timing and the size
figures tell the spares apart by this name, and the lane's and the top's
cell figures leave them out.

Grid
~~~~

Groups stand on a regular grid over each level's rows. A grid point is kept
where a row runs and at least 50 um from every macro, obstruction and the
die's edge. In the lane the grid divides the logic band between the SRAM
rows into 8 by 2 cells with a point at each centre, and the pin channel,
which has no rows, stays free. In the top the points fall in the spines and
the hub, never in a plain channel, the notch or a lane's outline. The top's
origin puts a row of points along the east spine.

=========  ==================  ======  ======  ===================  =======
Level      Pitch               Groups  Spares  Standard cells       Share
                                               without fill
=========  ==================  ======  ======  ===================  =======
pds_lane   214.44 x 347.76 um  16      352     19,293               1.82%
pds_top    340 x 340 um        24      528     26,909               1.96%
=========  ==================  ======  ======  ===================  =======

The share counts the spares against the release's own standard cells,
antenna diodes and tie cells included, fill and macros left out.

Each group is placed in two adjacent rows where a free span of 44.16 um
lies within 30 um of its point, with the fill there removed. Where none
does, its cells go one by one, the widest first, into the free spans nearest
the point. This holds for 7 of the lane's groups, in the upper half of the
logic band where the logic sits at 65 to 95% of the rows, and for 5 of the
top's. The legalizer then runs with every other cell locked, and the stage
stops if it moves a spare.

A cell in the grid cell of a kept point lies within half the grid cell's
diagonal of that point. In Manhattan distance, in which the reach is
measured, that is half the sum of the two pitches. The cell's nearest group
is no farther than that plus the distance of the point's group from the
point. The own check derives each level's bar in this way, from the grid
settings of ``flow/eco2/spares.tcl``, the points found on the database and
the centre of each group, and holds the distance from every other standard
cell to the centre of its nearest group to that bar. A cell beyond the bar
lies where grid points were dropped, and you must list it by name with its
reason in ``tests/spares/beyond_reach.tsv``. The check fails on any other
cell beyond the bar and on a listed cell that is gone or back within it.

=====  =============  ==================  =========  =============  =======================
Level  Half diagonal  Largest group       Bar        Listed cells   Largest reach of the
                      offset                                        other cells
=====  =============  ==================  =========  =============  =======================
lane   281.10 um      65.88 um (g11)      346.98 um  none           296.22 um
top    340.00 um      27.33 um (g04)      367.33 um  346, up to     367.32 um (``wire966``)
                                                     1,425.60 um
=====  =============  ==================  =========  =============  =======================

The lane's farthest cell is a tie cell of the bank 0 SRAM at (456.00,
890.19) um. In the top, 304 of the listed cells stand in the top 92 um of
the band under ``u_lane0``, between x 975 and 1,435 um, where the grid
points at y 1,620 um fall inside ``u_lane0``. They reach up to 438.12 um
(``wire12622``). ``output259``, the ``scan_out[15]`` port buffer at the
west edge under ``u_lane0``, reaches 375.87 um for the same reason. The
other 41 are the repeaters of the ``stg_*`` inputs at their ports at the
foot of the plain channel between ``u_lane1`` and ``u_lane2``, where no
group may stand, and they reach 1,312.86 to 1,425.60 um (``wire13390``).

Lane utilization is held in the band of 51.5% to 52.5% on the placed lane
plus the lane's spare cells over the same core. The placed lane reads 52.04%
and 16 groups add 5,109 um2 of the core's 1,867,584 um2, which gives 52.31%,
so the planned count fits.

Spare stage
~~~~~~~~~~~

``make eco2`` inserts the spares into the lane's final database (into
``build/pds_lane_eco2``) and then into the final database of release 1.1's
top (into ``build/pds_top_eco2``), one script per step under
``flow/eco2``:

#. Start an incremental global route with the level's layers and
   adjustments (``route.tcl``). The edits follow in the same session, as
   the release 1.1 ECO found.
#. Find the grid points from the level's rows and keep-outs (``grid.tcl``).
#. Place the groups on free sites after removing the fill there
   (``place.tcl``, with the group in ``group.tcl``).
#. Connect the ties (``tie.tcl``).
#. Route the tie nets in detail and stop on any marker or antenna
   violation. An antenna violation on a net that the router moved gets
   jumpers, since a diode would add a cell.
#. Fill the rows, count the cells added by master, removed and resized, and
   write the database, its DEF and netlist (``final.tcl``). ``rerouted.py``
   compares the DEF with the start's and counts the start nets whose wires
   the router moved.
#. Write the lane's abstract and timing views again, each in a session of
   its own. The abstract blocks whole layers and must equal L19's. The
   timing views are compared with L19's arc by arc
   (``compare_liberty.py``), since the router can move a neighbouring wire.
   An output arc's tables are indexed by the whole load on the pin, and the
   view gives the lane's own port net as the pin's capacitance, which the
   top adds to its load. An output arc is therefore also compared at equal
   external load, each view with its own pin capacitance, and every pin
   whose capacitance moved by 1 fF or more is listed with its net's cause.
   The top of release 1.2 reads these views.
#. Extract the top, write a SPEF for each corner and time it in both modes
   at every corner. The top's GDS is assembled with the spare lane's GDS.

``signoff/pds_lane_eco2.toml`` and ``signoff/pds_top_eco2.toml`` sign the
two levels off with the locked limits unchanged. Their ``[frozen]`` tables
start from L19 and E4 and keep ports, netlist, pins, pin order, outline,
placement and clock tree, with only ``spare_*`` excepted. Their goals allow
no cell to move, be removed or be resized, and at most the planned spares to
be added. The groups hold 352 cells in the lane and 528 in the top (22 cells
in each of 16 and 24 groups). Sign-off's count of added cells leaves the
antenna diodes out, so the goals are 320 and 480. Setup and hold in every mode and corner may lose at most 10 ps
against release 1.1's sign-off of the same run (``make
check-eco2-timing``).

A later metal-only change made from these spares keeps sign-off's
``base_layers`` against release 1.2 at both levels. The top's table sees
each lane as one instance, so a change inside the lane is signed off in the
lane's own configuration.

Release 1.3: antenna ratios repaired in metal
---------------------------------------------

Release 1.3 repairs, in metal alone, the nets of release 1.2's top that
break the antenna rule when the kit's deck counts a diffusion only once the
net joins it at the layer being etched (``make check-antenna-strict``).
Everything else stays as released: no cell is added, removed, moved or
resized, the four lanes are release 1.2's spare lane with its GDS, abstract
and views, and the netlist, RTL, constraints and clock trees are those of
release 1.2.

The deck sums one ratio per metal, each being the area of that metal joined
to the gate while that metal is etched, over the net's gate area. Every net
below breaks the limit of 200 at Metal4, and every one is driven across a
lane's edge. For a lane output, the lane's own wire from its output buffer
to its pin rises to Metal5 near the buffer and then runs on Metal4, so
while Metal4 is etched the top's gate sees that Metal4 and the top's own
run, and the driver only joins through Metal5. Release 1.0's flow put a
diode at each gate that a lane drives, but repair added wire buffers on
these nets afterwards, so the diode stands beyond the buffer. For a lane
input, the top's route climbs from its driver to Metal5 and comes down on a
long Metal4 run to the lane's pin, and the gate is a hold cell inside the
lane, which has no diode at its inputs.

The ratios were read from the deck before any edit (``make eco3-ratios``,
trial run J1 on the release 1.2 top, and the same in the release 1.3 run). Each lane input's own share was read
from the lane's GDS alone. Gate areas are in um2.

=================  ================  ========  ======  ======  ======  ======  ======  =====
Gate               Lane pin          Gate      Metal1  Metal2  Metal3  Metal4  Sum     Lane
                                     area                                              share
=================  ================  ========  ======  ======  ======  ======  ======  =====
wire13858          u_lane0 rd 27     0.2132    0.7     5.8     10.6    303.7   320.8
u_lane3/hold11451  u_lane3 scan 3    0.1092    3.9     1.3     5.0     276.5   286.6   84.0
wire13841          u_lane1 rd 19     0.3146    0.6     6.1     70.1    192.2   269.0
u_lane3/hold11644  u_lane3 cfg_a 6   0.1092    3.9     16.7    125.5   117.9   264.0   144.7
wire13902          u_lane3 rd 24     0.3146    0.6     1.0     40.5    212.0   254.1
u_lane3/hold11482  u_lane3 pix 3     0.1092    3.9     46.1    18.7    178.2   246.8   59.2
u_lane2/hold11653  u_lane2 il 121    0.1092    3.9     123.0   9.3     109.5   245.7   163.6
u_lane3/hold11487  u_lane3 pix 10    0.1092    3.9     71.1    19.2    148.2   242.4   92.7
wire13908          u_lane3 rd 124    0.3146    0.6     1.8     39.3    187.9   229.5
u_lane3/hold11490  u_lane3 cfg_d 7   0.1092    3.9     4.4     25.3    189.0   222.5   32.2
wire13836          u_lane1 rd 45     0.3146    0.6     1.3     74.6    144.1   220.5
wire13820          u_lane2 rd 2      0.3146    0.6     0.5     0.5     216.7   218.2
wire13920          u_lane3 dw 1      0.3146    0.6     0.5     70.6    144.8   216.4
wire13835          u_lane1 rd 46     0.3146    0.6     5.3     40.3    169.7   215.9
wire13906          u_lane3 rd 12     0.3146    0.6     146.1   2.3     64.3    213.4
u_lane3/hold11478  u_lane3 pix 6     0.1092    3.9     53.0    8.9     145.2   210.9   64.4
wire13917          u_lane3 rd 10     0.3146    0.6     0.7     71.6    137.9   210.8
wire13857          u_lane0 rd 31     0.3146    0.6     23.8    2.0     184.0   210.4
wire13893          u_lane3 rd 49     0.3146    0.6     13.3    27.7    163.8   205.3
=================  ================  ========  ======  ======  ======  ======  ======  =====

Lane pins are abbreviated: ``rd`` is ``rd_data``, ``dw`` ``dw_code``,
``scan`` ``scan_in``, ``cfg_a`` ``cfg_addr``, ``cfg_d`` ``cfg_data``,
``pix`` ``pix_data`` and ``il`` ``il_data``. Metal5 and the top metals add
nothing, since the driver has joined by then. The twelve gates at the top
are the input pins of wire buffers on lane outputs. The seven hold cells
are the first cell behind a lane input, and their lane shares are held
mostly on Metal2 and Metal3 inside the lane.

Jumpers
~~~~~~~

Each repair is a jumper on the top's vertical Metal4 run nearest the gate:
next to the gate's via stack for a lane output, and next to the lane's pin
for a lane input. The run is ended at one point and started again 0.84 um
further on (two Metal5 tracks), and the gap is bridged by a Via4
(``Via4_YX``) at each end and a Metal5 piece between them. While Metal4 is
etched, the gate then sees its own Metal1 to Metal3 share and the Metal4
stub, and at Metal5 the driver has joined the net. Every other shape of the
net stays. A jumper can stand only outside a lane, because the lane's
abstract blocks Metal1 to Metal5 over its outline, so a lane input keeps its
lane share.

The stub starts at 0.84 um and grows one track at a time until the bridge
finds free Metal5. The piece and the vias' Metal5 pads must keep 0.21 um
from every other Metal5 shape of the assembled GDS, lanes included, and
0.24 um from wide ones, and no other wire of the net may join the run
between the gate and the far cut. The Metal4 ends then stand 0.55 um
apart.

``make eco3`` repairs ``build/pds_top_eco2/final.odb`` into
``build/pds_top_eco3``, one script per step under ``flow/eco3``:

#. Check the stricter check's named nets against the database and find each
   net at the top, through the lane's pin of the same name for a gate
   inside a lane (``nets.tcl``).
#. Follow each net's wire from the gate to its driver and take the first
   vertical Metal4 segment (``runs.tcl``). A net whose top wire has no
   Metal4 there gets no jumper.
#. Place each jumper on free Metal5 in release 1.2's GDS (``plan.py``).
#. Rewrite each net's wire with the run split and the vias and piece added,
   and compare the decoded wire with the one read (``jumpers.tcl``,
   ``edit.tcl``). Each via and the piece are written as paths of their own,
   as the router writes them, because a via inside a path was read back by
   the detailed router on the wrong layer.
#. Run the detailed router over the edited database to search it for
   markers (``flow/top/metal_drc.tcl``). Its database is not kept, and the
   DEF it writes has the same shapes.
#. Compare every cell with release 1.2, write the database, DEF and netlist
   (``flow/top/metal_final.tcl``), and check that the nets whose wires differ from release
   1.2 are the edited ones.
#. Extract a SPEF for each corner, time both modes at every corner, and
   assemble the GDS with release 1.2's spare lane.

The router can't make these jumpers. Its antenna check sees none of the
nets, since the lane's abstract has no antenna values, and a reroute would
rebuild the net's Via1 and Metal2 at its pins, which the release holds. No
diode is connected either, because a spare diode's pin is on Metal1.

==================  ================  =====  ======  ======
Net                 Metal4 run        Stub   Before  After
                    x, length (um)    (um)
==================  ================  =====  ======  ======
``rd_data[27]``     939.84, 44.10     2.94   320.8   20.2
``net13267``        4498.08, 110.46   0.84   286.6   85.9
``rd_data[147]``    937.92, 83.16     3.78   269.0   79.3
``net10300``        4454.88, 50.52    1.26   264.0   148.9
``rd_data[408]``    4486.08, 94.50    0.84   254.1   42.8
``net9339``         4440.00, 97.02    2.10   246.8   73.0
``net5918``         2648.64, 44.52    4.20   245.7   171.9
``net9249``         4488.00, 80.64    0.84   242.4   96.3
``rd_data[508]``    4405.44, 77.28    4.20   229.5   44.5
``net10210``        4432.32, 102.90   1.26   222.5   36.4
``rd_data[173]``    872.64, 23.82     0.84   220.5   77.2
``rd_data[258]``    2664.96, 67.20    1.68   218.2   2.8
``dw_code[19]``     4460.64, 21.00    1.68   216.4   72.9
``rd_data[174]``    none              .      215.9   215.9
``rd_data[396]``    none              .      213.4   213.4
``net9298``         4443.36, 78.96    1.26   210.9   68.6
``rd_data[394]``    4455.36, 89.46    0.84   210.8   73.6
``rd_data[31]``     932.16, 13.86     2.10   210.4   27.9
``rd_data[433]``    4469.76, 65.52    0.84   205.3   42.2
==================  ================  =====  ======  ======

The nets are in the order of the first table. The run's length is the top's
own Metal4 from the gate's via stack (or the lane's pin) to the next via or
bend. Most of a lane output's Metal4 lies inside the lane: ``rd_data[27]``
has 44 um of it at the top and 273 um in ``u_lane0``. The largest ratio
left on a repaired net is ``net5918`` (``il_data[121]`` of ``u_lane2``) at
171.9, whose lane share alone is 163.6.

Two nets can't be repaired in metal. The top wires of ``rd_data[174]``
(``u_lane1`` ``rd_data[46]`` to ``wire13835``, 215.9) and ``rd_data[396]``
(``u_lane3`` ``rd_data[12]`` to ``wire13906``, 213.4) run on Metal2 and
Metal3 alone, and their Metal4 is the lane's own wire to its pin. Their
ratio can fall only by cutting a held layer at the top or a wire inside the
lane, so they stay listed with their figures.

Masks and sign-off
~~~~~~~~~~~~~~~~~~

Metal4, Via4 and Metal5 change, and only at the 17 jumpers. Metal1 to Via3
and the top's grid layers (TopVia1, TopMetal1, TopVia2, TopMetal2) are held
by sign-off's ``[frozen] layers``, and ``make check-eco3-layers`` compares
the assembled GDS of releases 1.2 and 1.3 cell by cell and layer by layer.
It fails unless every cell but the top is the same, and the top differs only
on Metal4, Via4 and Metal5 inside the jumpers' windows.

``signoff/pds_top_eco3.toml`` includes the top's locked limits unchanged and
takes release 1.2's spare lane as its macro. Its ``[frozen]`` table starts
from release 1.2's top, keeps ports, netlist, pins, pin order, outline,
placement, clock tree and base layers, holds the layers named above and has
no ``except``. Its goals allow no cell to be added, removed, moved or
resized, and at most 17 rerouted nets. Setup and hold in every mode and
corner may lose at most 10 ps against release 1.2's sign-off of the same run
(``make check-eco3-timing``), and the worst setup and hold paths through
each repaired net are listed before and after (``make check-eco3-paths``),
within the same 10 ps. Each via adds about 20 ohm.

Next release with new base layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause lies in the top's full-layer flow. Repair added wire buffers on
lane outputs after the diodes had been placed at the gates that lanes drive,
and no diode stands beside a lane's input, because the router's antenna
check can't see a gate inside the lane. The next release that changes base
layers (a speed grade or a derivative) runs antenna repair after the last
step that adds a cell on a lane net, and puts a diode beside each lane input
or gives the lane's abstract antenna values in a run-time copy of its LEF,
so that repair sees the gate. ``rd_data[174]`` and ``rd_data[396]`` are
repaired there. Releases 1.0 to 1.2 keep their released base layers.

Release 1.4: halt on exposure errors from the spares
----------------------------------------------------

Release 1.4 adds ``CTRL[1]`` HALT (see the interface specification, "Halt
on exposure errors"). While HALT is 1 and any of STAGING_ERR, SKIPPED,
OVERRUN, UNDERRUN or LATE is set, a window sample makes no line pending and
the line is skipped, so the host can stop exposure at the first spoiled line
while the tracker stays in step with the stage. The change is made in metal
alone on release 1.3's routed top, from the spare cells that release 1.2
placed there. No cell is added, removed, moved or resized, the base layers
of release 1.3 stay, and the lanes are release 1.2's spare lane as it is.

Sources
~~~~~~~

The change is three patches in ``eco/halt/``: the RTL (a register
``u_regfile.halt_enable`` with the write select of ``track_enable``, its
read-back in bit 1 of ``CTRL``, and the term ``halted`` that gates
``flight_start`` in the tracker), the reference model with the case
generator, and the testbench. ``make eco4-src`` copies the release's RTL,
testbench, model and cases to ``build/pds_top_eco4/src``, applies release
1.1's patches (``eco/*.patch``) and then these, and writes the release's
cases there with the patched generator. Release 1.1's rule reads only
``eco/*.patch``, so the sources and benches of releases 1.1 to 1.3 stay as
they are. ``designs/pds_top_eco4.json`` names the copy's files, and its
bench reads the copy's cases. The patched synthesis
(``build/pds_top_eco4/1_synth.v``, the release's script) is the netlist that
sign-off proves the layout against.

The change in gates
~~~~~~~~~~~~~~~~~~~

The change is written once more against the nets of release 1.3's netlist
(``flow/eco4/change.v``), each net named with the cell and pin that drive it
(``flow/eco4/points.tsv``), and Yosys maps it with every cell barred that no
spare group holds (``flow/eco4/map.tcl``):

==========================  =======================================================
Function                    Nets of release 1.3
==========================  =======================================================
``flight_start`` halted     ``_07031_`` (not ``flight_start``, from ``_14081_``)
                            is ORed with HALT and the five flags, and its three
                            loads move to the result
HALT's next state           ``_02779_`` (not the ``CTRL`` write select) selects
                            between HALT and ``write_data[1]``
``CTRL[1]`` read back       ``_08008_``, an active-low term of read data bit 1, is
                            ANDed with not (``_04750_`` and ``_07553_``, the
                            ``CTRL`` address, and HALT)
==========================  =======================================================

The mapping takes 10 gates: two ``nor2``, two ``nand2``, two ``inv``, one
each of ``and2``, ``a21oi``, ``o21ai`` and ``mux2``, and the register takes a
spare ``sdfrbpq_1``. The binder (``flow/eco4/bind.py``) passes over a spare
whose pin lies under another net's Metal2 with no free spot for a via,
since the router may not move that net, binds each gate to the nearest free
spare of its type and then moves or swaps spares while the longest chain of
change wires, plus a tenth of their total, gets shorter. Each input net is
taken from its buffer tree's copy nearest the gate with room under the
fanout limit of 8, a buffered copy before the register's own net.

Clock leaf
~~~~~~~~~~

The register joins an ungated leaf of the AXI clock. Before any edit, the
stage lists every such leaf with fewer than 8 sinks, adds the nearest free
spare flip-flop of each of the three nearest groups to it in turn, and times
the shift of the leaf's own sinks at the slow and fast corners, with every
wire estimated from placement (``flow/eco4/leaves.tcl``). Among the
candidates that shift the sinks by 5 ps at most, half the 10 ps rule, it
takes the flip-flop nearest the ``CTRL`` register, since the register's
nets run there. A group's ``buf_4`` would become a new leaf driver if none
stayed within 10 ps. The leaf of ``axi_bvalid`` (``clknet_4_2``) holds 8
sinks and is left out. For each leaf, the candidate that shifts its sinks
least (shift in ps, distance from the flip-flop's clock pin to the
nearest pin of the leaf and to ``u_regfile.track_enable`` in um; trial run
H8, and the same survey in the release 1.4 run):

=========  =====  ==============  ========  ==========  ==========  ========
Leaf       Sinks  Flip-flop       Distance  Slow shift  Fast shift  To CTRL
=========  =====  ==============  ========  ==========  ==========  ========
``4_0``    6      ``g00_dff0``    80.2      5.80        2.26        1048.9
``4_1``    6      ``g00_dff0``    69.9      5.40        2.08        1048.9
``4_3``    6      ``g00_dff0``    54.6      4.45        1.74        1048.9
``4_4``    6      ``g00_dff1``    87.7      6.33        2.30        1030.2
``4_5``    6      ``g00_dff1``    38.5      2.24        1.00        1030.2
``4_6``    6      ``g01_dff0``    32.0      2.99        1.21        697.2
``4_7``    5      ``g01_dff1``    19.4      2.24        1.64        678.5
``4_8``    6      ``g03_dff0``    91.0      3.19        1.67        56.9
``4_9``    6      ``g03_dff0``    146.3     10.67       3.85        56.9
``4_10``   6      ``g03_dff0``    73.3      2.55        1.61        56.9
``4_11``   6      ``g03_dff0``    105.5     7.80        2.89        56.9
``4_12``   6      ``g03_dff0``    56.9      4.20        2.13        56.9
``4_13``   6      ``g03_dff0``    55.5      4.39        1.98        56.9
``4_14``   6      ``g03_dff0``    65.8      7.26        3.60        56.9
``4_15``   6      ``g03_dff0``    69.0      6.13        2.89        56.9
=========  =====  ==============  ========  ==========  ==========  ========

Leaf names stand for ``clknet_4_N__leaf_net182_regs``. The stage takes
``clknet_4_10`` with ``spare_top_g03_dff0``, 57 um from the ``CTRL``
register. ``spare_top_g03_dff1`` lies 14 um from ``clknet_4_12`` but its
``Q`` pin lies under ``net566``'s Metal2, and trial run H2 showed the router
unable to reach it. The whole table, with the three nearest groups of each
leaf, is the stage's ``reports/eco4_leaves.tsv``.

The register's reset comes from the AXI reset tree that resets
``track_enable``, and its scan enable from the same tree as that register's.
It enters the scan chain after ``u_axi_slave.axi_rdata[12]`` and leads to
``u_axi_slave.axi_rdata[11]``, both on the same leaf, so that scan stays
full and the net that loses its scan load is a short local one. Taken after
``track_enable`` in trial run H4, the rerouted ``track_enable`` net lost
``u_tracker.evaluated`` 30 ps of hold at the slow corner.

Stage
~~~~~

``make eco4`` works on ``build/pds_top_eco3/final.odb`` into
``build/pds_top_eco4``, one script per step under ``flow/eco4``:

#. Map the change (``map.tcl``), screen the free spare flip-flops for pins a
   via can reach (``bind.py --screen``), survey the leaves at both corners
   (``leaves.tcl``) and choose one (``choose_leaf.py``).
#. Bind the gates and the register, and write the edits (``bind.py``).
#. Apply the edits in an incremental global route's session, route the
   changed nets globally and hold every other routed net as special wiring,
   which the detailed router neither moves nor rips up (``route.py``). A
   net that loses a pin (a spare input's tie net, a net whose loads move)
   is routed again from scratch, and a net that only gains one keeps its
   wire and gets a branch. The scratch design goes to a DEF with the
   changed nets' guides.
#. Route the changed nets in detail on that DEF in a session of its own
   (``route_detail.py``). The router crashed while writing access points
   back to a database read from a file and changed in the same session, as
   trial H2 found.
#. Apply the same edits to release 1.3's database and put the changed nets'
   wires and guides on it, leaving every other wire as release 1.3 has it
   (``assemble.py``).
#. Let the detailed router search the result for markers in a session of
   its own, whose database is not kept (``flow/top/metal_drc.tcl``), compare
   every cell with release 1.3 (``flow/top/metal_final.tcl``), and run the
   router's antenna check on the result (``antenna.tcl``).
#. Compare the DEF with release 1.3's (``rerouted.py``): the nets with other
   wires must be exactly the changed ones.
#. Extract the top, write a SPEF for each corner and time it in both modes
   at every corner, each in a session of its own. The top's GDS is
   assembled with release 1.2's spare lane.

The route keeps the usual spacing. The change's new wires couple onto
clock nets beside them (trial run H8: some core registers clocked
up to 12 ps later), and twice the spacing on the changed nets left router
markers at the pins, or, on Metal4 and Metal5 alone, broke the router's
antenna ratio on one net (trials H9 and H10).

An input is taken from a buffered copy of its signal where one has room,
and from the register's own ``Q`` net only where none has. The status
flags' registers stand in dense rows, and twice the router found no room
there for a new branch beside a held net (trials H3 and H6).

Masks and sign-off
~~~~~~~~~~~~~~~~~~

Metal1 to Metal5 and Via1 to Via4 may change, only on the changed nets. The
grid layers (TopVia1, TopMetal1, TopVia2, TopMetal2) are held by sign-off's
``[frozen] layers``, and the base layers by ``base_layers``. ``make
check-eco4-layers`` compares the assembled GDS of releases 1.3 and 1.4 cell
by cell and layer by layer, and fails on any difference outside windows
0.3 um around the changed nets' wires as either DEF holds them.

``signoff/pds_top_eco4.toml`` includes the top's locked limits unchanged and
takes release 1.2's spare lane as its macro. Its ``[frozen]`` table starts
from release 1.3's top and keeps ports, pins, pin order, outline, placement,
clock tree and base layers, with only the spare flip-flop whose clock pin
joins the tree in ``except``. Its goals allow no cell to be added, removed,
moved or resized, and at most 36 rerouted nets, the count of the DEF
comparison: the 11 new nets, the 15 nets that gain or lose a pin and the 10
tie nets that lose one. Equivalence is proved against the patched
synthesis. Setup and hold in every mode and corner may lose at most 10 ps
against release 1.3's sign-off of the same run (``make check-eco4-timing``),
and the worst setup and hold paths through every net that a used spare
drives are listed at every mode and corner (``make check-eco4-paths``). The
stricter antenna check may name no net on the 1.4 top but the two of
release 1.3 (``make check-eco4-antenna``), and the spare check counts the
free spares and whole groups and measures reach to the whole groups.

Release 1.5: tracker and reset crossings repaired
-------------------------------------------------

Release 1.5 repairs four faults of release 1.4's top RTL, all of them also
in release 1.0's. Two are in the tracker and can be seen in a zero-delay
simulation, and two are reset-domain crossings that only a four-state
simulation or a layout shows.

- A sample took its line starts, its window and ``INV_VEL`` at different
  edges. The starts were formed one entry per cycle and settled 6 to 7
  cycles after an ``ORIGIN`` or ``LINE_PITCH`` write, the window was taken
  one edge earlier, and ``INV_VEL`` two edges after the evaluation. A sample
  a few cycles after a write then counted a mix of old and new starts, and
  an AXI reset or an ``INV_VEL`` write just after a window sample changed its
  prediction, which could lose the pending line.
- ``axi_aresetn`` cleared the AXI slave's address, data and write strobe
  asynchronously, while the core samples them at its own edges into the
  lanes' ``OFFSET`` and ``TABLE`` and into the sticky flag clear. The RW
  registers, which the tracker samples at every core edge, were cleared the
  same way.
- The AXI clock divider was cleared asynchronously by the core reset and
  drives the enable of the latch gate that makes ``axi_aclk``, so a core
  reset late in a low phase could cut a runt pulse.

The change is a new run of the top from the RTL with all three patch sets,
since it adds registers. The lanes are release 1.2's spare lane as it is,
and the top's spares are placed by the flow at placement, as the grade's
are.

Sources
~~~~~~~

The RTL change is ``eco/track/track_rtl.patch``. The bench changes are the
other patches in ``eco/track/``: the reset checks at the new figures, the
copy's own case folder, the tests of the tracker's register timing, and a
test that resumes tracking three lines on, which reaches the carry of the
comparison with the fourth line start. ``make
r15-src`` copies the RTL, testbench, model and cases to
``build/pds_top_r15/src``, applies release 1.1's and release 1.4's patches
and then these, and writes the cases there with the copy's generator. The
level is ``pds_top_r15``, with ``designs/pds_top_r15.json`` and
``signoff/pds_top_r15.toml``, under the locked limits of ``pds_top``. The
flow is release 1.0's, with ``GRADE=r15`` for its folder and settings
(``flow/r15.mk``), on the spare lane's views and GDS.

The tracker
~~~~~~~~~~~

Every value that one sample uses now passes through the same two register
stages from the RW registers. The first takes ``ORIGIN`` of the pass and of
the next pass, the window, ``INV_VEL``, TRACK_EN and, for each of the
``STAGE_LINES + 2`` entries, the wrap past line 63 and the line offset
``(E + j) mod 64 * LINE_PITCH``. The second forms each start and its window
offset, each by a byte-wise carry-select adder. At the evaluation edge the
distance to each start and ``INV_VEL`` are held for the prediction. The
comparison of the held sample with each start uses the same adder, and the
lines passed are counted in two halves, which select the line ahead before
their sum. A sample evaluated at edge ``a`` therefore
sees every write whose response was given at ``a - 3`` or earlier and no
later one, and an AXI reset acts as a write of 0 at the edge at which it is
taken. Each entry's line number within its pass and its wrap are registered from
the base line a stage before the products. That stage follows the tracker's
own state only, so it does not move the edge at which a write is seen. The
five line offsets take five 6 x 16 bit products in place of one. With the
same script the top synthesizes to 15,654 cells and 2,313 flip-flops, where
release 1.4's RTL gives 11,654 and 2,013. The starts follow a new base line 4 cycles after it changes, in
place of 8, and ``advanced`` still covers a trigger before the next sample.

Resets and the AXI clock
~~~~~~~~~~~~~~~~~~~~~~~~

``axi_aresetn`` is taken by a two-flop synchronizer on ``core_clk``, for its
assertion as well as its release, and its output clears the whole AXI
domain. Every AXI register then changes just after a core edge, and the core
samples it a cycle later. The synchronizer runs on ``core_clk`` because
``axi_aclk`` stops during a core reset. The divider is cleared through its
data path by a two-flop synchronizer of ``core_rst_n``, so the gate's enable
changes only at core edges and ``axi_aclk`` stops with whole pulses. In
``test_mode`` both take their reset from the pin, as the other resets do.

The other clock gates that an asynchronously cleared register enables are
the interleave network's word gates and the lanes' gates. Each clocks only
registers that the same reset clears, so a runt there leaves no state
behind. No gate clocks an SRAM.

The interface changes with the fix. The AXI4-Lite outputs fall to 0 from the
third core edge after ``axi_aresetn`` falls in place of at once, and
``axi_aclk`` stops within 4 core cycles of ``core_rst_n`` falling. A write
in flight during an AXI reset is applied whole or not at all.

Checks
~~~~~~

The bench adds tests of both tracker faults, and its reset checks follow the
new stop and clear figures. ``make check-reset-crossing`` simulates the
elaborated RTL with every register that a reset clears asynchronously held
unknown in the cycle of its assertion, and requires every other register and
every clock to stay known. ``make check-reset-crossing-cases`` runs it on
release 1.4's RTL, where it must fail both ways.

Release 1.6: status registers cleared at core edges
---------------------------------------------------

Release 1.6 repairs a reset-domain crossing of release 1.5's top RTL. Since
release 1.5, ``axi_aclk`` gives up to two more edges after ``core_rst_n``
falls. ``u_axi_slave.axi_rdata``, which only the AXI reset clears, loads the
read data at those edges from registers that the core reset clears
asynchronously, so a STATUS or LINE_COUNT read captured in the core cycle
of the fall could take some bits before the clear and some after it, and a
bit that samples a changing input can go metastable on an output pin.
Releases 1.0 to 1.4 have the same capture, which there met the runt pulse of
``axi_aclk``.

No other register outside the core reset samples a core register. The
registers that ``axi_rdata`` reads from the core are these (34 flip-flops in
the routed top):

==============================  =========================================
Register                        Field
==============================  =========================================
``u_sequencer.status_flags``    the six sticky flags of STATUS
``u_sequencer.line_count``      LINE_COUNT
``u_sequencer.exposing``        EXPOSING
``u_sequencer.final_stripe``    FINAL
``u_ras_in.fill_complete``      FILL_COMPLETE
``u_tracker.pass``              PASS
``u_tracker.expected``          EXPECTED (bit 6 is always 0 and is not
                                a flip-flop)
``u_tracker.armed``             ARMED
==============================  =========================================

They are now cleared by the core reset as taken at core edges, the output of
the two-flop synchronizer that already clears the AXI clock divider
(``u_clocks.core_reset_taken`` through ``u_clocks.u_divider_bypass``). They
change only just after a core edge, and the paths from that edge through
their clear into ``axi_rdata`` are timed like any other. They take their
reset values together at the second or third edge after the fall, and are
released at the same edge as the rest of the core or one edge apart from it
when the two first stages resolve differently. In ``test_mode`` the clear
comes from the pin, as every reset does. Until their clear they still take
their inputs from registers that the pin clears at once, so an event in the
core cycle of the fall may or may not reach them, and a field of several
bits can then show the event in some bits only. A clean capture there would
need the whole core cleared at core edges, and ``ras_ready`` and
``blk_valid`` would then fall up to three cycles late.

The change moves only reset pins, so it is made in metal on release 1.5's
routed top from eight spare buffers (``buf_4``). The free buffer nearest
each unit's registers is its hub, and the hubs of ``u_ras_in`` (g26),
``u_tracker`` (g04) and ``u_sequencer`` (g09) are chained from the divider's
bypass multiplexer in that order. Sign-off allows a fanout of 8, so a hub
whose unit has more registers than that drives leaf buffers, each the free
one nearest a chunk of at most 8 registers: g28 and g05 for the tracker,
g13, g10 and g06 for the sequencer. Each hop stays within about 700 um, so
that every net keeps within the router's antenna ratio, because this stage
places no diode. The 29 nets that are new or gain or lose a pin are routed again with
every other wire held, by release 1.4's route, detailed route and assembly
scripts.

Sources
~~~~~~~

The RTL change is ``eco/read/read_rtl.patch``. It gives ``pds_clocks`` the
output ``status_reset_n`` and splits the listed registers into processes of
their own with that clear. The bench, model and cases are release 1.5's.
``make r16-src`` copies the sources to ``build/pds_top_r16/src`` and applies
the patches of releases 1.1, 1.4, 1.5 and 1.6. The level is ``pds_top_r16``,
with ``designs/pds_top_r16.json`` and ``signoff/pds_top_r16.toml`` under the
locked limits of ``pds_top``, release 1.5's functional constraints and a
``[frozen]`` table against release 1.5's routed top. The metal change is
``flow/r16/r16.sh`` (``make r16-top``), and it stops on a routing marker, an
antenna violation, a cell that moved and a net outside the change.

Checks
~~~~~~

``make check-reset-crossing`` adds a STATUS read with FRAME_ERR set and a
LINE_COUNT read, each with ``core_rst_n`` falling before the edge that
captures the data, and ``make check-reset-crossing-cases`` requires release
1.5's RTL to fail them. The simulation clears a register in the same time
step as the clock edge, so ``make check-status-clear`` times the paths
through the moved clears with OpenSTA's clear arcs turned on, at the three
corners with sign-off's parasitics.

Release 1.7: core reset taken at core edges
-------------------------------------------

Release 1.7 repairs a reset-domain crossing that release 1.6 left one step
earlier. Release 1.6 clears the registers behind STATUS and LINE_COUNT just
after a core edge, but their next values come from registers that the pin
cleared at once: the events, ``written``, the swap terms and the tracker's
``evaluated`` and ``evaluated_passed``. A fall late in a core cycle in which
one of these is active changes it just before the next edge, and the status
registers, still out of reset, sample it. A multi-bit field could then take
the event in some bits only, and a flip-flop that samples a changing input
can go metastable.

The core reset is now taken at core edges for the whole core, its assertion
as well as its release, as release 1.5 does for the AXI reset.
``u_clocks.u_core_reset`` is a two-flop synchronizer without a clear
(``pds_reset_take``), with the same test-mode bypass as before, and
``status_reset_n`` is the core reset itself. Every register on the core
reset, the lanes' included, changes only just after the second or third
core edge after the fall, all at the same edge, and the paths from that
edge through the clears are timed like any other. The core runs on until
then, so ``ras_ready`` and ``blk_valid`` fall up to three cycles after the
fall, and ``core_clk`` must run while the reset is asserted, as it already
had to for the release. The AXI clock divider keeps its own synchronizer
(``u_clocks.core_reset_taken``), so ``axi_aclk`` stops as in release 1.5,
and the divider and the core can act one edge apart when the two first
stages resolve differently. In ``test_mode`` the core reset still comes
straight from its pin.

Synthesis merges the two synchronizers, whose flip-flops take the same
input, into one. The layout keeps both, since each already has its place
and its scan position.

The change moves four pins, so it is made in metal on release 1.6's routed
top, with no cell added. The first stage's data pin leaves its tie cell for
the core reset's input net, which fed both stages' clears, and both clears
go to that tie cell. The input of g26, the first of release 1.6's status
buffers, leaves the divider's reset for the core reset tree net with a pin
nearest to it (``net9285``, 53.7 um). The four nets are routed again with
every other wire held, by release 1.4's route, detailed route and assembly
scripts.

Sources
~~~~~~~

The RTL change is ``eco/taken/taken_rtl.patch``, with the bench change in
the same folder. ``make r17-src`` copies the sources to
``build/pds_top_r17/src`` and applies the patches of releases 1.1, 1.4,
1.5, 1.6 and 1.7. The level is ``pds_top_r17``, with
``designs/pds_top_r17.json`` and ``signoff/pds_top_r17.toml`` under the
locked limits of ``pds_top``, release 1.5's functional constraints and a
``[frozen]`` table against release 1.6's routed top. The metal change is
``flow/r17/r17.sh`` (``make r17-top``), and it stops on a routing marker, an
antenna violation, a cell that moved, a net outside the change and a missed
setup or hold time.

Checks
~~~~~~

``make check-reset-crossing`` adds three reads with an event in the core
cycle of the fall: a line written with LINE_COUNT at 255, a tracker
evaluation that advances EXPECTED from 7 to 8, and a beat that sets
FRAME_ERR, each with the capturing ``axi_aclk`` edge after the fall, and
``make check-reset-crossing-cases`` requires release 1.6's RTL to fail them.
``make check-core-clear`` times every path through the clear of a register
on the core reset with OpenSTA's clear arcs turned on, at the three corners
with sign-off's parasitics. The lane's view times its reset pin as a data
input with setup and hold at its registers, and has no clear arcs, so this
check does not time the paths from a lane's clears to its outputs.

Release 1.8: diodes at the lanes' edges
---------------------------------------

Release 1.8 repairs the antenna ratios of the nets that cross a lane's edge
on release 1.7's top, and leaves six of them over the limit. The kit's
antenna deck,
with a diffusion counted only once the net joins it at the layer etched,
finds 15 nets of the 1.7 top's GDS over the ratio of 200 at Metal4 (10 over
220, the largest 322.8): seven lane inputs whose first cell inside the lane
is a hold delay cell (``scan_in[3]`` of ``u_lane1`` and ``u_lane3``,
``cfg_addr[6]``, ``pix_data[10]``, ``pix_data[6]`` and ``pix_data[0]``), seven
lane outputs at a top gate with no diode beside it (six of the wire buffers
that ``repair_design`` put after the route stage had placed its diodes, and
``u_interleave.return_data[324]``), and ``ras_data[30]`` at a hold cell, at
200.9. The lane's abstract carries no antenna areas, so neither the router's
``check_antennas`` nor ``repair_antennas`` sees a net that crosses a lane's
edge, and sign-off's antenna check and the kit's own deck pass the GDS.

The change puts an ``sg13g2_antennanp`` beside each signal input of a lane
and beside each input of a standard cell on a net that a lane drives, on
release 1.7's placed top, with every other cell where it stands
(``flow/r18/diodes.tcl``, ``make r18-top``). A pin with a diode on its net
within 10 um keeps that one. The lanes' clock inputs are on the clock
tree's nets and get none. The new diodes are legalized into free sites
with every other cell locked. Where one lands farther from its pin than a
diode already on the net, it is taken out again, as long as the net keeps a
diode for each such pin. On release 1.7's top that gives 960 diodes on 959
nets: 768 at the lanes' 768 signal inputs and 192 at gates that lanes
drive. The rows next to the lanes' pin windows are full, so the diodes
stand up to 155.67 um from their pins: the lane inputs' 27 to 75 um away at
``u_lane0``, ``u_lane1`` and ``u_lane3``, and 78 to 156 um at ``u_lane2``,
over whose window the floorplan keeps a band of 40 um free of cells.

The script then takes every wire of the top out, the clock's too, and
release 1.5's route stage routes the whole top again on the cells as
placed (``flow/top/route.tcl`` and ``route_check.tcl``: global route, its
antenna repair, fill, detailed route, marker rounds and the check of the
markers in a new session), and release 1.5's hold ECO stage
(``flow/top/eco.sh``) repairs setup and hold on the new wires in both modes
at every corner. ``flow/r18/final.tcl`` compares every cell but the
fillers with release 1.7's and stops on one that moved or went, and the
make stops on a missed setup or hold time in the ECO's last timing. The
route of the 959 nets alone, into the lanes' pin windows between the other
nets' wires, left thousands of shorts there after nine iterations, with the
nets' wires kept or not and every other net held or not; the whole top,
routed again, converged as release 1.5's own route did (run record "Release
1.8 trials").

The RTL, bench, synthesis and function are release 1.7's. The level is
``pds_top_r18``, with release 1.7's design file and synthesis, and
``signoff/pds_top_r18.toml`` under the locked limits of ``pds_top``, with a
``[frozen]`` table that holds the ports, pins, pin order, outline,
placement and clock tree of release 1.7's top, and goals of no cell moved
or removed. ``make check-lane-diodes`` reads a top's database and fails
unless every lane input and every gate that a lane drives has a diode on
its net, and each net as many diodes as such pins, with the distances
reported. ``make check-lane-diodes-cases`` requires it to fail on release
1.7's top. The lanes are not changed: the spare lane's own GDS passes the
stricter deck, so its SRAMs' inputs keep their wires as they are.

What stands, from run G1 (run record "Release 1.8 top"):

- The route converged: 7 markers after the detailed router's 24
  iterations, all at ``u_lane3``'s pin window, and 0 when the route check
  read the database in a new session. The ECO repaired setup (-0.496 ns on
  the lane inputs' budget) by sizing 167 cells and put 63 delay cells in
  front of hold endpoints. Its legalization moved 142 cells (111 of them
  resized, 31 neighbours, two clock tree load cells among them), so the
  ``[frozen]`` table holds ports, pins, pin order and outline, and the goal
  is no cell removed.
- Sign-off: SIGNOFF OPEN on the mutants alone (30 passed), setup +0.296 ns,
  hold +0.093 ns, DRC and LVS clean, ``check-lane-diodes`` passes.
- The stricter deck finds 6 nets over 200 against 15 on release 1.7's top,
  all at ``u_lane2``: five gates that it drives, just above the cell-free
  band over its pin window (the largest 288.0, ``rd_data[347]``), and one
  of its inputs (``il_data[115]``, 232.7). Its diodes are the farthest of
  the change, 78 to 156 um from its pins. These six stay a listed miss
  (``signoff/pending``, antenna_strict). A repair would need diodes nearer
  to those pins, in the band or inside it, which this change does not make.


Release 2.0: the 125 MHz grade
------------------------------

Release 2.0 is a faster speed grade of release 1.4, built from new base
layers. Its function is release 1.4's cycle for cycle, SLVERR of release 1.1
and HALT of release 1.4 included, on the same outline, floorplan, lane
placements, pins, SRAMs and ``STAGE_LINES`` (3). The grade's levels are
``pds_lane_125`` and ``pds_top_125``. The modules keep their names, so the
top still places four ``pds_lane`` macros.

=====================  ================  ================  ======
Clock                  115 MHz           125 MHz grade     Mode
=====================  ================  ================  ======
``core_clk``           8.695 ns          8.000 ns          func
``axi_clk``            17.39 ns          16.000 ns         func
``stg_clk``            100 ns, async     100 ns, async     func
``scan_clk``           40 ns             40 ns             scan
=====================  ================  ================  ======

Port budgets, uncertainties, derates, drive and load keep their figures in
nanoseconds, and every figure counted in core cycles keeps its count. The
stage's maximum speed of one line per 256 cycles is 2.048 us in the grade.

Sources
~~~~~~~

The grade's own changes are patches in ``grade/125/``: ``rtl/`` for the RTL
and ``bench/`` for the bench, model and generator. ``make grade-src``
copies release 1.0's sources to ``build/pds_top_125/src``, applies release
1.1's and release 1.4's patches and then the grade's, and writes the
grade's cases at 8.000 ns with the patched generator, which the patched
model reads back. The released sources, patches, model and cases stay as
they are. The bench keeps its stage samples 100.2 ns apart (12.525 core
cycles), and the testbench notes list each changed bench line.

The grade's RTL changes
~~~~~~~~~~~~~~~~~~~~~~~

The lane's slot select for a starting line was its longest path. It ran
from ``u_reader.line_q[3]`` through the modulo-3 slot select to all 512 even
registers of the running buffers, and the chain of placement buffers on
that net took 3.9 ns in run L17. The grade copies ``line_q[3]`` eight
times. Every copy is loaded from ``ln_line[3]`` with the same reset as
``line_q[3]``, so it always holds the same value, and it drives its own slot
select. A copy serves one pixel bit of one word half in all four running
buffers, 64 even registers, because in placement the even registers of one
bit index sit together while those of one running buffer spread over the
whole lane. No stage is added. ``line_q[3]`` keeps the reader's start
registers, the start step and the pixel start path (33 registers).

Synthesis would merge the copies into ``line_q[3]``, so the copies and the
line control registers carry the ``keep`` attribute. The synthesized lane
has 4,026 flip-flops against release 1.4's 4,018.

==================================================  ==========================================
Copy (``u_reader.<copy>``)                          Registers it drives
==================================================  ==========================================
``g_copy_half[0].g_copy_bit[0..3].line_bit3_q``     64 even each (bits j, j+4 to 63), 4 pixel
``g_copy_half[1].g_copy_bit[0..3].line_bit3_q``     64 even each (bits 64+j, 68+j to 127)
==================================================  ==========================================

The tracker's line starts and its comparison with the held sample were
32-bit ripple additions, about 40 cell levels, which came 0.3 to 0.5 ns
short after global routing in trial T1. The grade forms each sum with a
carry-select adder (``pds_tracker_add``). Every byte is added with and
without a carry in, and the carries out of the bytes below select one.
Synthesis would merge the byte sums back into one ripple adder, so they
carry the ``keep`` attribute and are selected with gates. The comparison's
adder also gives S - sample - 1, whose sign is the line start's ``behind``
flag, so that flag no longer waits for a zero test of the difference. The
distance to the predicted line start is taken from the comparison's low
half, and the lines passed are counted in two halves, which select the line
ahead before their sum is known. No register is added, so the tracker
keeps every cycle and every register name.

============================================  =========  =========
Tracker path (placed, slow corner)            1.4 RTL    Grade
============================================  =========  =========
``line_pitch`` to ``threshold``               -0.128 ns  1.765 ns
``line_offset`` to ``threshold``              0.350 ns   2.576 ns
``threshold`` to ``flight_entry``             0.006 ns   1.575 ns
``threshold`` to ``evaluated_window``         0.026 ns   1.129 ns
``threshold`` to ``evaluated_passed``         0.158 ns   2.031 ns
Top cells after synthesis                     11,654     12,989
============================================  =========  =========

``make grade-equiv`` proves the grade's top and lane equivalent to release
1.4's with EQY on smtbmc and z3. The SRAM wrappers are black boxes, and the
clock gates and clock multiplexers are modelled so that the gated clocks
keep their edges. In the top's proof the lanes are black boxes too. EQY
matches the nets on their pins, and the constants on their pins must be
release 1.4's bit for bit. The tracker's ``behind`` and ``in_window`` flags
are matched by name beside the registers and proved on their own, because
the solver does not prove the comparison and the line count in one piece
within the time-out. In the lane, every copy is first proved equal to
``line_q[3]`` by induction after any reset, and each copy's loads are then
given ``line_q[3]``. At both levels every register and latch of the grade
must match one of release 1.4's by name, and all partitions must be proved.
An undecided or timed-out partition fails the proof. ``make
grade-equiv-cases`` shows the proof failing on a copy loaded from
``ln_line[2]``, a copy reset to 1, a changed start step, a copy that no rule
names, a changed top source, a lane given another number and a changed bit
of the pitch that the tracker adds.

Placement at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL was first placed at 8.000 ns at both levels with the
grade's constraints (trials P1 to P3, ``runs/grade_place.rst``). Both levels
came within 2% of the period at the slow corner with ideal clocks, and the
transfer into the far lane had slack across both levels. The top's two
failing classes were 32-bit ripple additions in the tracker, which the
grade's RTL restructures (see "The grade's RTL changes"), and the
sequencer's line count behind its write decision, which was left to the
flow's repair. With the tracker's sums in place, repair left it at
-0.433 ns at global route (``end_count`` to ``line_count``, trial T2), so
it needs restructuring too, and the grade's RTL is not frozen yet.

The one-cycle transfer from the interleave register to the far lane's
``il_`` registers is recovered in the layout. In P1 those registers lay up
to about 600 um from the pin window. The grade's lane placement holds its
130 ``il_`` registers in ten rows below the logic band's top edge under the
pin window, three rows down and 140 um either side of the pin channel
(``IL_SKIP``, ``IL_ROWS``, ``IL_REACH``, ``IL_GAP``), through both global
placements. The rows start three rows down because the port wires fan out
of the channel there, and global routing overflowed by 8 with the rows at
the edge (trial P4). These registers sit nearest the clock's entry and came
0.15 ns before the lane's mean arrival in trial P3, so the lane's clock
balance takes them 0.2 ns after the mean (``IL_CLOCK_LATE``).

Lane budgets at 8.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived from the placed grade: each lane port's slack at the
top through the lanes' placed models, and in the lane alone
(``flow/grade/budgets.tcl``). The far lane sets the ``il_`` budget. Every
other port had 3 ns or more to spare on the top's side, so the lane gets
more of the cycle there than in release 1.0.

==================================  ============  ============  =========================
Ports                               Outside (ns)  Lane keeps    Reason
==================================  ============  ============  =========================
``il_*``                            0.3 to 6.9    1.1 ns        the far lane's transfer
``pix_*``, ``ln_*``, ``cfg_*``,     0.0 to 4.5    3.5 ns        3 ns or more spare at top
``lane_id``
``rd_*``, ``dw_*``, ``st_*``        0.0 to 4.5    3.5 ns        as the inputs
``core_rst_n``                      0.0 to 4.0    4.0 ns        recovery through the tree
``scan_in`` (func and scan)         0.15 to 6.9   1.1 ns        as ``il_``, held 0.15 ns
``scan_out``                        0.0 to 5.5    2.5 ns        a chain may end on ``il_``
==================================  ============  ============  =========================

The minimum of 0.3 ns at the ``il_`` ports is the top's least arrival at an
``il_`` pin at the fast corner in the placed grade (0.373 ns at
``u_lane2``, and about 0.37 ns again in the routed top of trial T1), and
0.15 ns at ``scan_in`` the same for the scan chains (0.168 ns at
``u_lane0`` in trial T1; the placed top gave 0.284 ns). The top is timed against the complement through
the lanes' models, and flat timing lists each lane port's slack in all four
placements.

Spares
~~~~~~

The grade's placement inserts the spares after repair and before
legalization (``flow/grade/spares.tcl``), in the groups of release 1.2's
grid, with five more groups in the strip under ``u_lane0`` and one at the
foot of each plain channel. On P3's placement this gave 352 spares in 16
groups in the lane and 682 in 31 groups at the top, with no cell beyond the
reach bar of either level (``make check-spares-125``, which lists no cell
beyond the bar for the grade).

Utilization
~~~~~~~~~~~

The lane keeps release 1.0's bar of 51.5% to 52.5% on the unchanged outline,
counted with the spares and diodes as placed cells. P3's placed lane read
51.98% without spares and 52.26% with them.

State
~~~~~

Neither level of the grade is routed to timing closure yet. The lane's
``il_`` paths leave a window of about 0.3 ns at the slow corner: routed in
trial P8 with its ``il_`` registers clocked late, the lane missed setup by
0.084 ns after a hold cell went in front of an ``il_`` register. The top's
transfer into the far lane missed by 0.528 ns when routed in trial T1, of
which 1.5 ns went to the select register's fanout and 4.8 ns to small
repeaters, and the sequencer's line count misses at global route. The
antenna fixes, the clock arrival window, the grade's sign-off and its
release run are still to come.
