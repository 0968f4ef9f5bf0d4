Integration guide
=================

``pds_top`` is a hard block with its four ``pds_lane`` partitions placed
inside it. You place it once on the chip, feed its TopMetal2 supply pins on
the west and south edges, bring the core clock, the rasterizer stream, the
AXI4-Lite port and the scan pins to its west edge and the stage samples to its
south edge, and connect the blanker driver to the pins on the west edge of its
notch. The ports and their behaviour are specified in the Interface
specification.

Release 1.1 is release 1.0 with the SLVERR responses of the AXI4-Lite port,
made as an ECO on the top's routed database (run E4 on run T31 of the
top, built on run L19 of the lane). The ECO added 41 cells next to the AXI
slave and changed nothing at the pins, the outline, the grid, the clock tree
or the lanes, so the figures below hold for both releases unless a row says
otherwise. They change with every rebuild of the clock tree or the grid, so
take them again from the hand-off of the build that you integrate, where
``make handoff`` measures them afresh. Release 1.2 adds spare cells to both
levels (see Spare cells) and changes nothing else: the release 1.2 run
rebuilt releases 1.0 and 1.1 byte for byte and measured the same pins,
outline, grid, clock tree and drop, so the figures below hold for all three
releases unless a row says otherwise. Release 1.3 repairs antenna ratios on
17 nets of release 1.2's top in Metal4, Via4 and Metal5 alone (see Antenna
repairs) and changes no cell, pin or lane, so the figures hold for it too.
Release 1.4 adds ``CTRL[1]`` HALT (see the Interface specification, "Halt
on exposure errors") from 11 spare cells of release 1.3's top, in metal
alone (see Spare cells). It adds no cell and changes no pin, lane or grid,
and its one new register hangs on an existing leaf of the AXI clock, so the
figures hold for it as well. Release 1.5 changes how the AXI reset is
taken and how ``axi_aclk`` stops, and where it differs below both behaviours
are given. Its top is built anew from its RTL on the spare lane, with the
same outline, pins, lanes and grid, and spares of its own. The tables of
Clock entry and Lane port budgets are release 1.5's, measured on its top;
the other figures are those of release 1.4 unless a row names release 1.5.
Release 1.6 moves the reset pins of the registers behind STATUS and
LINE_COUNT onto 8 spare buffers of release 1.5's top, in metal alone (see
Spare cells), and changes no clock net, cell, pin, lane or grid, so release
1.5's figures hold for it. The new wires move the clock entry by up to 3 ps,
so release 1.6's hand-off carries its own measured Clock entry table in
``doc/clock_entry.rst``. Release 1.7 takes the core reset at core edges
(see Resets) by moving four pins of release 1.6's top in metal, and changes
no clock net, cell, pin, lane or grid either. ``make handoff`` collects
release 1.7 from a ``make signoff`` in the same tree, ``make handoff-1.6``
release 1.6 and ``make handoff-1.5`` release 1.5.
``make handoff`` at b9ec57b collects release 1.4, ``make
handoff-1.3`` release 1.3, ``make handoff-1.2`` release 1.2, ``make
handoff-1.1`` release 1.1 and ``make handoff-1.0`` release 1.0.

Outline and orientation
-----------------------

The block is delivered in R0, with its origin at the lower-left corner of the
die.

=============================  =================================================
Item                           Value
=============================  =================================================
Die, the bounding rectangle    5,327.04 x 2,663.52 um
Outline                        L, the die less the notch, 10,641,508 um2
Notch                          north-east quarter, 2,663.52 x 1,331.76 um from
                               (2,663.52, 1,331.76)
Signal routing                 Metal2 to Metal5
Supply                         TopMetal1 and TopMetal2 grid, pins on TopMetal2
=============================  =================================================

The notch is chip area and is meant for the blanker driver. The block's
database has no rows in it and a routing obstruction over it on every layer,
and no cell, wire, via or fill of the block lies inside it. The rows along the
notch's west edge end 4.8 um short of it, so that the cells' wells stay out
of it too, and the GDS boundary (``prBoundary``, layer 189/4) is the L. The
own check ``make check-notch`` reads the assembled GDS for both.

Elsewhere the GDS reaches past the die by up to 0.63 um on the south edge
(TopMetal1) and 0.24 um on the west and east edges (NWell), so keep the same
spacing from neighbouring layout there.

No LEF abstract of ``pds_top`` is handed off. If you write one from the
database, note that its outline is the bounding rectangle and covers the
notch.

Blanker driver
--------------

The blanker port leaves on the notch's west edge, next to the inner corner of
the L. Its 33 pins are on Metal3, 0.72 x 0.20 um at a pitch of 0.84 um, with
their centres at x = 2,663.16 um. Each pin's shape ends on the notch's edge,
so you reach it from inside the notch.

===================  ====================  ==============================
Pins                 Centres, y (um)       Meaning
===================  ====================  ==============================
``blk_delay[7:0]``   1,342.32 to 1,348.20  Line-start delay code, 0 to 79
                                           sixteenths of a core cycle
``blk_dwell[23:0]``  1,349.04 to 1,368.36  Four dwell codes
``blk_valid``        1,369.20              Dwell codes valid
===================  ====================  ==============================

All three are registered outputs on ``core_clk``. The Pin order document
gives every pin in order along its edge. The delay code counts in the core
period of the grade you integrate, so your driver must scale it by that
grade's unit:

=========  ===========  ===============  ======================
Grade      Core period  Delay code unit  Largest delay, code 79
=========  ===========  ===============  ======================
115 MHz    8.695 ns     0.543 ns         42.9 ns
125 MHz    8.000 ns     0.500 ns         39.5 ns
=========  ===========  ===============  ======================

Power
-----

The block is fed on TopMetal2 along its west and south edges.

=======  =====  ================================================================
Net      Edge   TopMetal2 pins
=======  =====  ================================================================
``VSS``  west   67 pins of 10 x 10 um at a pitch of 40 um, centres y = 10 to
                2,650 um
``VDD``  west   66 pins of 10 x 10 um at a pitch of 40 um, centres y = 30 to
                2,630 um
``VSS``  south  one line 10 um wide along the whole edge, y = 5 to 15 um
``VDD``  south  one line 10 um wide along the whole edge, y = 25 to 35 um
=======  =====  ================================================================

Connect every pin. The sign-off IR analysis feeds the grid at all of them, so
its figures hold only when you do. The static drop limit is 3% per rail for
the block, split into 1.5% for the lane and 1.5% for the top. The drop in your
own grid up to the pins comes on top of these figures.

======  ==================  ===========  =======
Rail    Top                 Lane         Sum
======  ==================  ===========  =======
VSS     0.353%              0.044%       0.397%
VDD     0.396%              0.043%       0.439%
======  ==================  ===========  =======

The figures are the same to the shown digit for T31, E4 and the spare top,
and for L19 and the spare lane. The top's worst point is on ``VDD`` at
``u_lane3`` (4,440.56, 576.80), 4.75 mV below the 1.2 V supply.

Power at the typical corner (1.20 V, 25 C) with the activity of each level's
workload run, from sign-off's power analysis in the release 1.2 run. Glitch
power is left out, since the activity comes from a run without cell delays.

==================  ============  ============
Part (mW)           Lane          Top
==================  ============  ============
Total               21.214        101.698
Internal            15.481        11.653
Switching           5.723         5.184
Leakage             0.009         0.007
Clock               6.517         8.490
Macros              0.186         84.854
==================  ============  ============

The top counts each of its four lanes as a macro with the 21.21 mW of the
lane's own workload run, so 84.854 mW of the top's total are the lanes and
16.84 mW the top's own logic and clock. The lane's macros are its
four SRAMs. Releases 1.0 and 1.1 draw 2.4 uW less in the lane and 11.7 uW
less in the top (21.211 mW and 101.687 mW for release 1.1 in the same run). Release 1.3's top reads
the same to the shown digit in its trial run J1, where the jumpers took
1 nW off the switching power.

Clock entry
-----------

``core_clk`` enters on the west edge (Metal3, y = 1,328.04 um) and feeds the
block's own clock tree. The table gives the insertion delay from that pin in
the functional mode, in nanoseconds, as ``make handoff`` measured it on
release 1.5's top (run R5) with the spare lane's timing models and the
sign-off parasitics scaled to each corner. The hand-off of an earlier release
carries its own table, measured on its own top, in ``doc/clock_entry.rst``.

.. clock entry table begin: written by flow/handoff/clock_table.py from
   the hand-off's reports/clock_latency_CORNER.tsv, edit the generator

===============================================  ==============  ==============  ==============
Point                                            Slow            Typical         Fast
===============================================  ==============  ==============  ==============
``core_clk`` at the top's 2,030 registers, mean  4.751           2.978           2.021
Same, earliest to latest register                4.485 to 4.941  2.820 to 3.126  1.919 to 2.130
``axi_clk`` at the top's 289 registers, mean     4.380           2.769           1.881
Same, earliest to latest register                4.299 to 4.531  2.712 to 2.860  1.839 to 1.952
``stage_clk`` at the top's 42 registers, mean    1.279           0.796           0.524
Same, earliest to latest register                1.247 to 1.293  0.781 to 0.804  0.520 to 0.528
``axi_aclk`` at its output pin                   5.528           3.478           2.361
``u_lane0`` clock pin                            2.301           1.485           1.028
``u_lane0`` registers and SRAMs (lane model)     2.723 to 4.794  1.782 to 3.093  1.248 to 2.147
``u_lane1`` clock pin                            2.369           1.538           1.073
``u_lane1`` registers and SRAMs (lane model)     2.792 to 4.863  1.834 to 3.145  1.292 to 2.192
``u_lane2`` clock pin                            2.248           1.450           1.006
``u_lane2`` registers and SRAMs (lane model)     2.670 to 4.741  1.747 to 3.057  1.226 to 2.125
``u_lane3`` clock pin                            2.316           1.517           1.059
``u_lane3`` registers and SRAMs (lane model)     2.739 to 4.810  1.814 to 3.125  1.279 to 2.178
===============================================  ==============  ==============  ==============

.. clock entry table end

The top's tree takes each lane's clock pin as a sink with the mean arrival
of the lane's registers, which the lane's views measure, so the lanes'
registers come with the top's own rather than after them. The flat design's
registers still spread over 0.641 ns at the slow corner in release 1.5
(0.854 ns in release 1.4; see Open items).

The ``stage_clk`` rows count from the ``stg_clk`` pin (south edge, Metal2,
x = 1,751.04 um), through the stage clock mux. The mean over the top's own
registers is the reference from which every ``core_clk`` port budget counts,
and the ``stage_clk`` mean the reference of the stage inputs. Each
register is taken midway between its early and late arrival with the 5%
derates. The lanes' registers are not in the mean. They are clocked at their
instance's pin plus the lane's own tree, which the lane's timing model gives
as its shortest and longest clock path, and the table adds that path to
each lane's pin.

``make handoff`` measures this with ``flow/handoff/clock_latency.tcl``, once
per corner, on the top's final database with the functional SDC, propagated
clocks and the sign-off SPEF scaled to that corner, and writes
``reports/clock_latency_CORNER.tsv``. Each file also names the register that
the budgets refer to at that corner. ``flow/handoff/clock_table.py`` writes
the table above from these files into the hand-off's ``doc/clock_entry.rst``
and compares it with this guide, and ``make handoff`` stops when the two
differ. ``make handoff-clock-table`` writes it into this guide from the
reports of ``HANDOFF_DIR``.

``axi_aclk`` is ``core_clk`` divided by 2 by a clock gate that passes every
other core pulse. It leaves on the west edge (Metal3, y = 1,146.60 um) and
clocks your AXI4-Lite master. The AXI4-Lite budgets count from its edge at
that pin, so route the AXI4-Lite wires together with it. In release 1.5 it
stops within 4 core cycles after ``core_rst_n`` falls, with whole pulses
only, stays stopped while the reset is asserted and restarts within 4 core
cycles after the release. Releases 1.0 to 1.4 stop it at the fall.

Resets
------

Each reset is active low and may be asserted and released at any time in
its clock's cycle. ``core_rst_n`` and ``axi_aresetn`` are taken at
``core_clk`` edges through synchronizers, both their assertion and their
release, so that no core or AXI4-Lite register changes between core edges.
``stg_rst_n`` is asserted asynchronously and released through a
synchronizer on ``stg_clk``. Releases 1.0 to 1.6 assert ``core_rst_n``
asynchronously, and releases 1.0 to 1.4 ``axi_aresetn`` too. The minimum lengths are those of the
Interface specification (section Resets).

===============  ============  ========================  ===============================
Reset            Domain        Minimum length            Pin
===============  ============  ========================  ===============================
``core_rst_n``   ``core_clk``  4 ``core_clk`` cycles     west edge, Metal3, y = 1,329.72
``axi_aresetn``  ``axi_aclk``  4 ``axi_aclk`` cycles     west edge, Metal3, y = 1,168.44
``stg_rst_n``    ``stg_clk``   2 ``stg_clk`` cycles      south edge, Metal2, x = 1,752.48
===============  ============  ========================  ===============================

The resets are independent, and any one can be applied alone. At power-up,
assert all three together and release ``core_rst_n`` first. In release 1.5
``core_clk`` must run during the AXI4-Lite reset, since its synchronizer
takes it at ``core_clk`` edges, whether or not ``axi_aclk`` runs. In
release 1.7 the whole core takes its reset just after the second or third
``core_clk`` edge after ``core_rst_n`` falls, so ``core_clk`` must also run
during the core reset, and ``ras_ready`` and ``blk_valid`` can stay 1 for
up to three cycles after the fall. From release 1.6 the registers behind
STATUS and LINE_COUNT already take their reset so. In
releases 1.0 to 1.4 ``axi_aclk`` stops while ``core_rst_n`` is low, so an
AXI4-Lite reset that ends before the core's sees fewer clock edges than its
length suggests. The four-state
reset simulation asserts the three together and releases them after their
minimum lengths in time (``core_rst_n`` after 34.8 ns, ``axi_aresetn`` after
69.6 ns, ``stg_rst_n`` after 200.4 ns), and every control output is known
from then on. With ``test_mode`` at 1 each reset comes straight from its pin.

Scan test
---------

Scan uses the pins below, all on the west edge, with ``core_clk`` as the scan
clock at 40 ns.

===================  ===  =======================================================
Pin                  Dir  Use
===================  ===  =======================================================
``test_mode``        in   1 throughout scan test, 0 in functional operation
``scan_en``          in   1 to shift, 0 to capture
``scan_in[19:0]``    in   chain inputs, y = 1,447.32 to 1,479.24 um
``scan_out[19:0]``   out  chain outputs, y = 1,480.92 to 1,512.84 um
===================  ===  =======================================================

In shift every clock gate passes its clock and the stage registers take
``core_clk`` through their clock mux. Hold the three resets high while you
shift. In capture the block runs as in functional operation, except that a
stage sample is taken at each rising ``core_clk`` edge at which ``stg_valid``
is 1, and samples must then be at least 12 core cycles apart.

There are 20 chains, none of them inverting. Chain ``4L + i`` (``L`` from 0
to 3, ``i`` from 0 to 3) runs from ``scan_in[4L+i]`` through chain ``i`` of
``u_laneL`` to ``scan_out[4L+i]``. Chains 16 to 19 hold the top's own flops.
Lockup latches join the clock branches and add no shift cycle.

==========  ========================  ========  =======
Chains      Through                   Flops     Lockups
==========  ========================  ========  =======
``4L``      chain 0 of ``u_laneL``    1,005     79
``4L + 1``  chain 1 of ``u_laneL``    1,005     22
``4L + 2``  chain 2 of ``u_laneL``    1,004     21
``4L + 3``  chain 3 of ``u_laneL``    1,004     21
16          the top                   505       11
17          the top                   503       13
18, 19      the top                   502 each  13, 10
==========  ========================  ========  =======

That is 18,084 scan flops, so a load takes 1,005 shift cycles. Chain 16
holds the two response registers of release 1.1, and has 503 flops in
release 1.0, which has 18,082. The lengths were measured by ``make
scan-flush`` on the final netlists of E4, T31 and L19,
which shifted a pattern through every chain and found each length as traced.
The order of the flops inside each chain is set at placement and is held in
the netlists. No separate chain description is handed off.

Port budgets
------------

Each budget is the part of the cycle that belongs to your side of the pin,
counted from the reference clock edge. An input budget is the latest time
after that edge at which your data may reach the pin. An output budget is the
time that the block leaves for your path from the pin to your capturing
register. Every minimum is 0.0 ns, so the block holds its outputs until the
reference edge and needs your inputs held likewise.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Budget
     - Period
   * - Rasterizer stream
     - ``ras_data``, ``ras_valid``, ``ras_sos``, ``ras_last`` in, ``ras_ready`` out
     - ``core_clk`` mean
     - 4.3 ns in and out
     - 8.695 ns
   * - Blanker port
     - ``blk_*`` out
     - ``core_clk`` mean
     - 3.1 ns
     - 8.695 ns
   * - Core reset and scan, functional mode
     - ``core_rst_n`` and ``scan_in`` in, ``scan_out`` out
     - ``core_clk`` mean
     - 4.3 ns in, 3.1 ns out
     - 8.695 ns
   * - AXI4-Lite
     - every ``axi_*`` port but ``axi_aclk``
     - ``axi_aclk`` at its pin
     - 7.8 ns in and out
     - 17.39 ns
   * - Stage samples
     - ``stg_rst_n``, ``stg_sample``, ``stg_valid`` in
     - ``stage_clk`` mean
     - 40.0 ns
     - 100 ns
   * - Scan shift
     - every port
     - scan clock mean
     - 10.0 ns
     - 40 ns

``test_mode`` and ``scan_en`` are held at 0 in the functional mode and carry
no budget there. The stage samples are asynchronous to ``core_clk``, and the
block bounds their crossing itself.

To turn a ``core_clk`` budget into a time at the block's clock pin, add the
mean arrival of Clock entry. At the slow corner of release 1.5, for example,
a rasterizer input must reach its pin 4.751 + 4.3 = 9.051 ns after
``core_clk`` rises at the block's pin.

The SDC files give the budgets as sign-off times them. They source the
sign-off tool's SDC procedures in ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` places each budget on the register whose clock arrival
lies nearest the mean. OpenSTA's ``write_sdc`` drops that reference pin, so no
flattened copy is handed off. If your flow lacks those procedures, set each
delay against the clock alone with the mean arrival added, as above.

Inside the block each lane port has a budget of its own, given in Lane port
budgets. You do not see those ports, but the flat timing report in the
hand-off times them through all four placements.

Spare cells
-----------

Release 1.2 holds spare cells for a later change of a few gates in the metal
layers alone: 16 groups in each lane, in its logic band between the SRAM
rows, and 24 in the top, in its spines and hub. ``spares/pds_lane_spares.tsv``
and ``spares/pds_top_spares.tsv`` in the hand-off list every spare cell by
group, with its master, origin and orientation. They are written from the
final databases by ``flow/handoff/spare_map.tcl``. From release 1.4 on, the
top's map has a last column that names the net each used spare now drives,
and ``-`` for a free one. ``reports/halt_spares.tsv`` lists the 11 spares
that release 1.4 uses with their places. Release 1.5's top is built anew,
and the flow places its spares: 31 groups in the top's logic, of the same
cells, all free. Its hand-off has the top's map of these groups and no
``halt_spares.tsv`` or ``antenna_jumpers.tsv``. Release 1.6 uses the
``buf_4`` of groups g04, g05, g06, g09, g10, g13, g26 and g28 for the status
reset, and its hand-off lists them in ``reports/status_reset_spares.tsv``.
Release 1.7 keeps them, with g26 fed from the core reset tree, and its
hand-off carries the same list.

A group holds two scan flip-flops (``sg13g2_sdfrbpq_1``), one each of
``nand2``, ``nor2``, ``and2``, ``or2``, ``a21oi``, ``o21ai``, ``xor2`` and
``mux2`` at drive 1, two ``inv_2``, one ``buf_4``, two hold delay cells
(``sg13g2_dlygate4sd3_1``), two antenna diodes (``sg13g2_antennanp``), four
tie-low and one tie-high cell. Cells are named
``spare_<level>_g<NN>_<cell>`` and their tie nets
``spare_<level>_g<NN>_<tie cell>_net``. Every input is on a tie net of its
group, reset pins high and every other input low, the flops' clock pins
included. Outputs and the diodes' pins are open.

To use a spare in a metal-only change:

- Lift each input that the change needs off its tie net and connect it to
  its new net. A tie net that keeps no load can stay as it is.
- Connect the output to its loads. Two delay cells in series give about
  0.5 ns of hold at the fast corner.
- Hang a spare flip-flop's clock on an ungated leaf of its clock that
  has room under the fanout limit of eight, and lift its reset off the
  tie-high net onto the domain's reset.
- A spare flip-flop can join a scan chain in metal: connect its scan data
  to the chain's previous element and its scan enable to ``scan_en``, and
  pass its output to the next element's scan data.
- Connect a group's diode to an input whose new wire breaks the antenna
  ratio, because a diode can't be added without new base layers.

A change inside a lane is made and signed off on the lane, in its own
configuration, since the top sees each lane as one instance.

In release 1.4's top, release 1.4 uses 10 gates and one flip-flop of the top's groups g03, g04,
g05 and g09, next to the register file, the tracker and the status
registers, and the flip-flop joins the AXI clock leaf
``clknet_4_10__leaf_net182_regs`` and the scan chain after
``u_axi_slave.axi_rdata[12]``. The other groups are whole.

Antenna repairs
---------------

Release 1.3 cuts the top's vertical Metal4 run on 17 nets that cross a
lane's edge and bridges each gap by two Via4 cuts and a 0.84 um Metal5 piece
(``make eco3``), so that the gate no longer sees the long Metal4 while it is
etched. Twelve nets are lane outputs into a top wire buffer and five are
lane inputs. Every other shape of the top, every cell and both lanes are
release 1.2's, and the assembled GDS differs from release 1.2's only on
Metal4, Via4 and Metal5 at the jumpers. Two more nets, ``rd_data[174]`` and
``rd_data[396]``, read 215.9 and 213.4 by the stricter deck and stay as
they are, because their Metal4 lies inside the lane.

If you read the top's wires, note that each jumper's Metal5 piece runs
vertically across three Metal5 tracks. ``reports/antenna_jumpers.tsv`` in
the hand-off lists the repaired nets, each with the box in um that holds its
jumper.

Hand-off files
--------------

``make handoff`` collects the files below into ``build/handoff`` from the
last ``make signoff`` and ``make flat-timing`` runs, and builds nothing. It
stops with a message when a file is missing or empty, when the GDS, a lane
view or an SDC differs from what sign-off judged, when the flat timing results
are older than the netlists they time, when a generated table no longer
matches the final databases, or when the table of Clock entry differs from
the measured delays. ``MANIFEST.tsv`` gives the size and SHA-256 of
every file, and ``SOURCES.tsv`` the source of each and both sign-off
verdicts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``gds/pds_top.gds``
     - Assembled GDS of the top with the four lanes' layouts
     - ``make top-gds``
   * - ``lef/pds_lane.lef``
     - Abstract of the lane
     - ``make views``
   * - ``lib/pds_lane_slow.lib``, ``_typ``, ``_fast``
     - Timing models of the lane
     - ``make views``
   * - ``netlist/pds_top.v``, ``pds_lane.v``
     - Final netlists as sign-off exported them, without fill cells
     - ``make signoff``
   * - ``netlist/pds_top.pg.v``, ``pds_lane.pg.v``
     - The same with supply pins
     - ``make signoff``
   * - ``spef/LEVEL_CORNER.spef``
     - Sign-off's extraction of each level, scaled to the slow and fast
       corners
     - ``make signoff``, ``make handoff``
   * - ``sdc/LEVEL.MODE.sdc``
     - Constraints of each level in ``func`` and ``scan``
     - committed
   * - ``flat/``
     - Flat timing of both levels, with every lane pin's slack in all four
       placements in ``lane_ports.txt``
     - ``make flat-timing``
   * - ``reports/clock_latency_CORNER.tsv``
     - Clock insertion delay, as in Clock entry
     - ``make handoff``
   * - ``reports/notch.txt``
     - The notch check of the handed-off GDS
     - ``make handoff``
   * - ``doc/``
     - Pin order and Lane port budgets, regenerated and compared with the
       committed ones, the table of Clock entry (``clock_entry.rst``)
       written from this hand-off's reports and compared with this guide's,
       and this guide
     - ``make handoff-tables``, ``make handoff``
   * - ``spares/pds_lane_spares.tsv``, ``pds_top_spares.tsv``
     - Spare map of each level: group, cell, master, origin and orientation,
       and in the top's the net that each used spare drives
     - ``make handoff``
   * - ``reports/antenna_jumpers.tsv``
     - The nets repaired in release 1.3, each with its jumper's box
       (hand-offs of releases 1.3 and 1.4)
     - ``make eco3``
   * - ``reports/halt_spares.tsv``
     - The spares that release 1.4 uses, with the net each drives and its
       origin (hand-off of release 1.4)
     - ``make eco4``
   * - ``reports/status_reset_spares.tsv``
     - The spare buffers that release 1.6 uses, by group, with the net each
       drives (hand-off of release 1.6)
     - ``make r16-top``
   * - ``doc/interface.rst``
     - The Interface specification of the release
     - committed

The lane's timing models hold the functional arcs of every port against
``core_clk`` and the shift arcs (setup and hold of ``scan_in`` and
``scan_en``, clock to ``scan_out``), because they are written with
``test_mode`` held at 0 and ``scan_en`` left free. ``test_mode`` carries no
arc. ``core_clk`` carries the lane's shortest and longest clock path. Each
model is timed on the lane's routed wires with the capacitance of its corner,
as sign-off times them: 1.12 times the nominal extraction at the slow
corner, 1.0 at the typical and 0.88 at the fast, with resistance as
extracted. An output's arcs are tables over the whole load on the pin, and
the pin's capacitance in the model is the lane's own port net (up to
154 fF on an output and 208 fF on an input at the slow corner). The timing tool
adds it to the load that the top puts on the pin, as OpenSTA does, so a
model read without its pin capacitance times a lane output too fast. Each
model is written in a session of its own, with only its corner loaded.

The SPEF files come from sign-off's extraction with the kit's OpenRCX rules,
so they name nets as the sign-off netlists do. Sign-off writes the nominal
extraction for each corner and scales it as it times, so the hand-off's
files carry that scaling already (``flow/scale_spef.py``). Read them at
their own corner without a further factor.

Open items
----------

Every release signs off the lane, and the top is not signed off in any.
The items below are open in the top of every release (T31, E4, the spare
top of release 1.2 and the repaired top of release 1.3).

- Mutation testing catches 25 of 30 mutants at the top, short of 26. No
  test that the specification allows reaches the five survivors.
- The registers of the flat design are clocked within 0.848 to 0.850 ns at
  the slow corner, against a 0.3 ns window. Flat timing and sign-off's own
  clock checks pass with this tree.
- The kit's antenna deck, with a diffusion counted only once the net joins
  it at the layer etched, finds 19 nets over the ratio of 200 in the tops
  of releases 1.0 to 1.2, and 2 in release 1.3 (see Antenna repairs).
  Sign-off's antenna check and the kit's own deck pass every release.
