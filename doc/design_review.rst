Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault that they showed with a
failing case, the fix now in the specification, and the test or run that
covers it. Rows R11 to R16 come from a second reading of the plan against the
requirements. The line timing was then changed so that lines follow each
other back to back (R16), and the changed plan was read again, which gave
rows R17 to R21. The last column gives each row's state in release 1.0,
runs L19 and T31, where the covering bench runs and checks passed. Rows R22
to R26 come from a reading of the release 1.1 change, the SLVERR responses
made as an ECO on the routed top, and their state is that of release 1.1.
Rows R27 to R31 come from a reading of the release 1.2 plan, spare cells
inserted on the routed databases of release 1.1, and their state is that of
the release 1.2 run, which built the spare levels byte for byte as the
spare stage's trial run S1 on L19 and E4. Rows R32 and R33 come from a
reading of run S1's results: the gap between a view arc and the whole
lane's timing of the same port, and the kit's antenna rule applied layer by
layer to the top's GDS. Rows R34 to R36 come from a reading of the release
1.3 plan, which repairs in metal alone the nets of R33 on the routed top of
release 1.2, and their state is that of the release 1.3 run, which built
the repaired top byte for byte as trial run J1. Rows R37 to R40 come from a
reading of the release 1.4 plan, CTRL[1] HALT made in metal from the top's
spare cells, and their state is that of the release 1.4 run. Rows R41 to R48
come from a reading of the release 2.0 plan, the 125 MHz grade built from
new base layers, and are in work until its release run. Rows R49 to R52 come
from a reading of release 1.4's top RTL, are repaired in release 1.5, and
their state is that of the release 1.5 run, which built the 1.5 top byte for
byte as trial run R5. Row R53 comes from a reading of release 1.5's top RTL
against its Resets table, is repaired in release 1.6, and its state is that
of the 1.6 top. Row R54 comes from reads of release 1.6's RTL in the reset
crossing check with an event in the core cycle of the fall, is repaired in
release 1.7, and its state is that of the 1.7 top.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - R1
     - Triggers fall on 100 ns samples, so at full stage speed lines start
       22 or 23 samples apart (253 or 264.5 core cycles). A 253-cycle gap
       cuts a line short or queues the next one, and three in a row push the
       latency to 17 cycles.
     - high
     - First fixed by a minimum line period of 270 cycles, whose pass rate
       is the miss of R16. Now replaced by R16's fix: the tracker predicts
       each line start between samples and triggers a fixed lead before it,
       so a line no longer starts on a sample.
     - Bench runs ``test=workload`` (one line per 256 cycles, all figures)
       and ``test=tracker``.
     - Passes (T31)
   * - R2
     - The SRAMs block Metal1 to Metal4, so about 340 port wires cross the
       north SRAM row in the channel between its two SRAMs. An 80 um channel
       has 332 tracks on Metal2 and Metal4, about 100% used.
     - high
     - A 130 um channel, 65% of its tracks. The lane is about 1,715 um wide.
     - The lane's global route with no overflow at the pin channel, and
       ``tests/check_floorplan.tcl`` on the channel width.
     - Met (L19)
   * - R3
     - Latency was counted from the load of the synchronized sample, which
       the bench cannot see. From the ``stg_clk`` capture edge the two
       synchronizer flops and the phase step add three cycles.
     - medium
     - Latency is measured pins to pins. The pipeline starts at the
       synchronizer and ends at edge 10, one cycle inside the limit.
     - ``FIGURE line_latency_cycles`` in every bench run that triggers lines,
       with the sample phase moving over a full core period.
     - Passes (T31)
   * - R4
     - The tracker advanced one line per trigger, so the staging window was
       never used, and a stage one line ahead was flashed one line out of
       place for the rest of the pass.
     - medium
     - The line comes from the position. A stage that leads the expected line
       inside the window is written correctly. A trigger one line beyond the
       window is a staging error.
     - Bench run ``test=tracker`` (leads of 1 line to one beyond the window,
       travel back within a pass).
     - Passes (T31)
   * - R5
     - With ``fy`` above 0, line 63 blends source lines 63 and 64, and line
       64 read as 0, so a uniform level 15 came out as 8. The look-ahead
       staged the next stripe's lines from the old bank. After reset the
       first stripe never swapped in.
     - medium
     - Lines past 63 come from the next stripe in the fill bank once it is
       complete, for the resampler and the look-ahead alike. After reset the
       exposure side counts as done. Offsets are non-negative.
     - Bench run ``test=boundary`` (two stripes with ``fy`` and ``dy`` above
       0, a late next stripe), and the first stripe after reset in every
       run.
     - Passes (T31)
   * - R6
     - Registered reset and ``scan_en`` ports and reset synchronizer flops in
       the scan chains reset every lane flop during shift or put the lane
       chains one bit off. A stage reset during a sample transfer announced a
       sample that was never sent.
     - medium
     - Clock, reset, ``test_mode``, ``scan_en`` and scan ports are not
       registered. In ``test_mode`` each reset comes from its pin. The held
       sample has no reset, and toggles are ignored while the stage domain
       is in reset.
     - Scan flush through every chain of both levels, and bench run
       ``test=reset_stage`` (``stg_rst_n`` in each core cycle of a sample
       transfer).
     - Passes (T31, L19)
   * - R7
     - ``axi_aclk`` had no limit entry, so a generated clock from
       ``core_clk`` would be held to 8.695 ns.
     - medium
     - The top's limits give ``axi_aclk`` 17.39 ns in ``func``.
     - ``signoff run --early`` on the top in CI.
     - Passes (CI)
   * - R8
     - The cell ceilings are twice the estimates, so a lane of 25,000 cells
       would pass the size check but not fit the L.
     - medium
     - Not adopted. Synthesis settings alone move the cell count by about
       half. The size is held by ``STAGE_LINES``, the 52% utilization on the
       placed lane and the die area at RTL freeze.
     - The placed cell counts and utilization in the plan and the README.
     - Not adopted; lane 52.04% (L19)
   * - R9
     - The latency goal was taken from the workload alone, so a worse latency
       in another run was never bounded.
     - medium
     - The goal is the worst latency over every run that prints it.
     - ``FIGURE line_latency_cycles`` in every run that triggers lines.
     - Passes (T31)
   * - R10
     - A 0.6 ns SRAM clock advance left ``A_DIN`` about 0.2 ns short of its
       hold time at the slow corner and 0.05 ns at the fast corner.
     - medium
     - ``A_BM`` is tied, the advance is about 0.9 ns, and delay cells on
       ``A_DIN`` and ``A_ADDR`` cover the fast corner.
     - Hold on the SRAM input pins at both corners in the lane's timing
       report, with the count of delay cells in the run record.
     - Met (L19)
   * - R11
     - The tracker knew position but not direction. On the stage's way back
       between passes it triggered lines still in the window, and triggered
       them again after turning round, a double dose with no error.
     - high
     - Only forward samples are evaluated, a pass arms when the stage is seen
       before line 0, and lines behind the expected line are never
       evaluated. Each line is triggered at most once per pass.
     - Bench runs ``test=workload`` (the stage travels back between passes)
       and ``test=tracker`` (travel back within a pass).
     - Passes (T31)
   * - R12
     - "The last sample before the line start" can only be predicted from the
       programmed speed. With the stage 1% off, about 1% of lines were lost
       or triggered twice.
     - medium
     - A line triggers once, on the first forward sample within the trigger
       window ``W`` of its start. ``W`` is one sample step plus the speed
       tolerance, and the delay code covers that distance.
     - Bench run ``test=offsets`` (stage 1% fast in two passes and 1% slow
       in two).
     - Passes (T31)
   * - R13
     - A rejected line 63 left the expected line at 63, so the pass never
       ended and the sequencer fell a whole pass behind the stage.
     - medium
     - The expected line advances on every line start that the stage passes,
       written or not, and the pass ends when the stage passes line 63.
     - Bench run ``test=boundary`` (lines 61 to 63 rejected in pass 0, the
       next pass starts normally).
     - Passes (T31)
   * - R14
     - The last stripe of a pattern has no next stripe, so with ``fy`` or
       ``dy`` above 0 its last lines could never be written.
     - medium
     - ``ras_last`` with beat 0 marks a stripe as the last of a pattern.
       Source lines past 63 of such a stripe read as 0.
     - Bench runs ``test=offsets`` and ``test=boundary`` (last-of-pattern
       stripes).
     - Passes (T31)
   * - R15
     - The column class formula ``(L - dx) mod 4`` had the opposite sign to
       the rule that sources lie at or after the output column. For ``dx`` of
       1 and 3 the interleave and the resampler would disagree.
     - medium
     - The source is column ``x + dx``. The primary class is
       ``(L + dx) mod 4`` at index ``k + (L + dx) div 4``, the neighbor the
       next column.
     - Bench run ``test=offsets`` (every ``dx``, ``dy``, ``fx`` and ``fy``).
     - Passes (T31)
   * - R16
     - At the maximum stage speed a pass takes 64 x 270 cycles for 65,536
       pixels, 3.79 pixels per cycle, while the figure counts only the
       cycles inside lines.
     - medium
     - The tracker predicts the line start ``B`` in sixteenths of a cycle
       from each window sample and ``INV_VEL``, and triggers at
       ``floor(B) - 11``. The stream starts in the 5 cycles ending at
       ``floor(B)``, in the cycle after the running line's last codes when
       that cycle lies in the range, and the delay code carries the rest.
       The maximum stage speed is one line per 256 cycles.
     - ``FIGURE pass_pixels_per_cycle`` (4.000 needed) in bench run
       ``test=workload``.
     - Met, 4.000 (T31)
   * - R17
     - At exactly 256 cycles per line, two lines' samples reach the core
       with arrival errors that differ by up to a cycle. A line whose ``B``
       comes 255.5 cycles after its predecessor's abuts it and starts its
       beam half a cycle before the predecessor's last codes end.
     - high
     - A line whose ``B`` lies less than one cycle short of its
       predecessor's plus 256 cycles is held at that value. True starts are
       at least 256 cycles apart at or below the maximum speed, so this
       moves a line by less than the accepted arrival error.
     - Bench run ``test=workload``: in every line the beam start (first
       codes plus delay code) is at least 256 cycles after the previous
       line's and within one cycle of the true start.
     - Passes (T31)
   * - R18
     - The window was described as centred on the last line flashed, so
       half of it lay behind the expected line, and after a three-line gap
       in the samples every later trigger fell outside it.
     - medium
     - Already handled: the window runs from ``E`` forward, and ``E``
       advances past every line triggered, skipped or late.
     - Bench run ``test=gap``: a three-line gap in the samples loses the
       lines under the gap and no line after the next one. The next line
       enters the staging window only about 244 cycles before its trigger,
       against the 262 cycles that the specification allows for staging, so
       the bench accepts it written or refused as a staging error (the
       design wrote it).
     - Passes (T31)
   * - R19
     - With ``B`` = 1000.5 the range is cycles 996 to 1000 and the normal
       trigger is at 989. A late window sample lets the trigger go out at
       994, yet its first codes cannot reach the pins before 1001, which
       gives a delay code of -8 sixteenths.
     - medium
     - A line whose trigger cannot be issued by ``floor(B) - 7`` is late,
       reported and not written. A late trigger starts its stream at the
       later of its planned cycle and the trigger plus 7.
     - Bench run ``test=late``: window samples arrive at each cycle from
       the normal trigger to past ``floor(B) - 7``, checking the start
       cycle, the delay code range and LATE.
     - Passes (T31)
   * - R20
     - With ``B`` = 1000 and the running line's last codes at 995, the rule
       "last codes inside the range" left cycle 996 idle and started at the
       centre, 998. Two empty cycles make a pass 16,386 cycles.
     - low
     - The stream abuts when the cycle after the running line's last codes
       lies in the range.
     - Bench run ``test=abut``: the running line's end at each cycle around
       the range; ``FIGURE pass_pixels_per_cycle`` at 4.000.
     - Passes (T31)
   * - R21
     - With the trigger an internal event, latency pins to pins would count
       from the ``stg_`` pins through the synchronizer, the multiply and a
       wait of up to one sample step, about 25 cycles.
     - low
     - Latency counts from the trigger edge that the testbench computes
       from the samples and the trigger rule to the first codes at the
       ``blk_`` pins.
     - ``FIGURE line_latency_cycles`` in every run that triggers lines.
     - Passes (T31)
   * - R22
     - A write of 1 to 0x001. Read as ignoring address bits ``[1:0]``, the
       plan made it a write of ``CTRL`` with an OKAY response. The register
       file compares all twelve bits, so the write is dropped, and with OKAY
       it is dropped silently.
     - medium
     - Both releases decode all twelve bits. In release 1.1 an address with
       bits ``[1:0]`` not zero selects no register and answers SLVERR. The
       register file's decode is unchanged, since ignoring the bits would
       change every register enable.
     - Patched bench: each of bits ``[1:0]`` set on a register address, for
       a read and a write, checking SLVERR, read data 0 and the registers
       unchanged.
     - Passes (patched bench, which fails on the release 1.0 RTL)
   * - R23
     - ``axi_bresp[1]`` and ``axi_rresp[1]`` were constants in release 1.0,
       held by tie cells. A new register driving the port directly fails
       sign-off's port buffer item, and the release's hold stage stops on
       an output without a buffer. The AXI outputs needed about 0.6 ns of
       hold delay in scan mode in release 1.0.
     - high
     - The ECO removes the two tie cells, puts a port buffer on each output
       and repairs its hold in both modes. The removed and added cells are
       counted in the ECO's goals.
     - Sign-off's electrical and timing checks on ``pds_top_eco1``, and its
       ``[frozen]`` figures.
     - Passes (E3)
   * - R24
     - The tree puts up to eight sinks on a leaf, the fanout limit, so two
       new registers on a full leaf break it. About 176 of the 288 AXI
       registers sit behind the register file's clock gates next to the
       slave, and a register on such a leaf would load only on that gate's
       writes.
     - high
     - The new registers hang on a leaf of the ungated AXI clock with room
       for both, found from a slave register that shares their clock and
       reset in the patched netlist.
     - Sign-off's equivalence against the patched synthesis, gate
       simulations, fanout and clock checks.
     - Passes (E3)
   * - R25
     - The bar for the ECO is hold within 10 ps of release 1.0's +0.091 ns,
       so +0.081 ns. The release's hold stage stops once every endpoint
       keeps 0.05 ns, so a new output path could end between 0.05 and
       0.081 ns.
     - medium
     - The ECO repairs the endpoints that its cells reach to at least
       0.09 ns at every corner in both modes.
     - Sign-off's timing of ``pds_top_eco1`` against T31's figures.
     - Passes (E3: new outputs +0.137 and +0.146 ns, worst +0.092 ns)
   * - R26
     - With the ECO as a separate target, a clean ``make signoff`` judges
       only the release 1.0 top, and its scan flush and reset simulation
       read release 1.0's netlists.
     - medium
     - ``make signoff`` runs release 1.0's lane and top as they are, then
       the ECO, its sign-off and the own checks on its database.
     - The release 1.1 run from a clean checkout.
     - Passes (release 1.1 run)
   * - R27
     - The spare flip-flops are scan flops on no chain, with their clock on
       a tie cell. The scan flush fails on a scan flop that no chain holds,
       and flat timing fails on an unclocked register pin in
       ``check_setup``, so both would fail every release 1.2 database.
     - high
     - Both checks set aside exactly the flops named as spares whose clock
       a tie cell drives, print their count, and fail on anything else.
     - Scan flush and flat timing on the release 1.2 netlists, each seen to
       fail on a spare-named flop whose clock is not tied.
     - Passes (release 1.2 run)
   * - R28
     - The plan's group had no delay cell. The release 1.1 change needed
       0.43 ns of hold on each of two outputs, and a whole group's gates in
       series give only 0.42 ns at the fast corner.
     - medium
     - Each group holds two ``sg13g2_dlygate4sd3_1``, tied low, about
       0.5 ns in series at the fast corner.
     - ``make check-spares``, which checks every group against the group
       table.
     - Passes (release 1.2 run)
   * - R29
     - Lane utilization is held to 51.5% to 52.5% on the placed lane, which
       has no spares, so the spares could push the lane past its bar
       unseen.
     - medium
     - The band is held on the placed lane plus the area of the lane's
       spare cells over the same core, and the check prints both figures.
       Sixteen groups fit: 52.04% and 52.31%.
     - ``make check-utilization`` with the spare lane.
     - Passes (release 1.2 run)
   * - R30
     - A later metal-only change from these spares is signed off with
       ``base_layers`` kept. The top's table sees each lane as one
       instance, so a change inside a lane would pass unseen, and a diode
       added for a rerouted input would break the base layers.
     - medium
     - The lane has a sign-off configuration of its own for the spare
       release, and every group carries two diodes for such inputs.
     - ``signoff/pds_lane_eco2.toml`` and ``signoff/pds_top_eco2.toml``
       with ``[frozen]`` tables against L19 and E4: SIGNOFF PASS and SIGNOFF
       OPEN on the mutants alone, each ``[frozen]`` table unchanged but for
       ``spare_*``.
     - Passes (release 1.2 run)
   * - R31
     - ``make signoff`` of release 1.1 judged only the release 1.0 levels
       and the release 1.1 top, so the spare levels would go unjudged by a
       clean run, and the five sign-offs run one after another take about
       five and a half hours.
     - medium
     - ``make signoff`` builds every release and runs the sign-off command
       on every level of every release and the own checks on each release's
       databases. Steps that don't need each other run side by side
       (``flow/signoff.sh``).
     - The release 1.2 run from a clean checkout: 107 minutes for ``make
       signoff`` with 8 and 4 threads.
     - Passes (release 1.2 run)
   * - R32
     - The comparison of the spare lane's timing views with L19's compared
       each table at equal index. An output arc's tables are indexed by the
       whole load on the pin, and the view gives the lane's port net as the
       pin's capacitance, which the top adds to its load. ``rd_data[30]``
       gained 12.7 fF next to a spare tie net: its tables moved 1.3 ps, the
       arc as the top times it 56.5 ps at the slow corner, and the whole
       lane's path 59.5 ps, so the comparison missed the move.
     - medium
     - ``compare_liberty.py`` also compares each output arc at equal
       external load, each view with its own pin capacitance, and lists
       every pin whose capacitance moved by 1 fF or more with its net's
       cause (``make eco2-arc-causes``).
     - ``make eco2-liberty`` and ``make eco2-arc-causes`` in ``make
       signoff``; ``make eco2-arc-causes-cases``, where the comparison fails
       a view without a pin's capacitance.
     - Passes (release 1.2 run: 29, 25 and 15 arcs and 2 pins at each
       corner, every one with a changed net)
   * - R33
     - Sign-off's antenna check and the kit's antenna deck pass the top.
       The kit's deck takes a net as protected once any diffusion joins it,
       even through a higher metal than the one etched. Counted layer by
       layer, 19 nets of the top's GDS exceed the ratio of 200 at Metal4
       (11 over 220, the largest 320.8): 12 lane outputs at the top's long
       wire buffers, which came after the diodes were placed, and 7 lane
       inputs at the first cell inside the lane, since the lanes' inputs
       have no diodes (``flow/top/groute.tcl`` says why).
     - medium
     - None in releases 1.0 to 1.2: a diode is a new base-layer cell, and
       release 1.2 may add only spares. The check stays in and fails, and
       the nets are listed with their cells.
     - ``make check-antenna-strict`` in the own checks of every release,
       with ``make check-antenna-strict-cases``; the lane's own GDS passes
       it alone.
     - Not met (release 1.2 run's spare top; T31 and E4 the same 19 nets)
   * - R34
     - The router can't build the jumpers, and a reroute changes the held
       masks. The top's ``check_antennas`` finds no violating net, since the
       lane's abstract has no antenna values, so ``repair_antennas
       -jumper_only`` leaves every net as it is. Destroying and rerouting a
       net such as ``rd_data[27]`` (320.8) rebuilds its Via1 and Metal2 at
       the buffer's pin and at the lane's Metal2 pin, which the release
       holds. The long runs are vertical Metal4, Metal5 runs horizontal and
       TopMetal1 is the grid's, so no run can move to another layer.
     - high
     - Each jumper is a wire edit that keeps every shape of the net, ends
       its Metal4 run next to the gate's via stack (or the lane's pin), and
       bridges the gap by Via4, a short Metal5 piece and Via4 on free
       tracks (``make eco3``). The detailed router searches the edited
       database for markers, and its database is not kept.
     - ``[frozen]`` ``layers`` and ``base_layers`` in ``pds_top_eco3``;
       ``make check-eco3-layers`` compares the 1.2 and 1.3 GDS layer by
       layer and fails a moved Metal2 shape and a Metal4 shape outside the
       jumpers (``make check-eco3-layers-cases``).
     - Passes (release 1.3 run: 17 nets edited, 0 markers from the router, 17 nets
       rerouted by sign-off's count, every held layer and the base layers
       unchanged, and the GDS differs only on Metal4, Via4 and Metal5 inside
       the 17 jumpers)
   * - R35
     - A spare diode breaks the plan's own checks. Its pin is on Metal1,
       so its connection changes Via1 to Via3 and ``layers`` fails.
       Sign-off leaves a cell without an output out of the netlist
       comparison and of ``cells_added`` (release 1.2 counted 480 of 528),
       so an ``except`` naming the diode matches no change and
       ``[frozen]`` fails on it. ``check-spares`` fails a diode pin on a
       net, and on a lane output the load costs about 4.4 ps per fF
       against the 10 ps bar.
     - high
     - Release 1.3 connects no diode. A net that a jumper can't bring under
       200 stays listed with its figure for the next release with new base
       layers.
     - ``cells_added`` and ``base_layers`` in ``pds_top_eco3``;
       ``check-spares`` unchanged on the 1.3 top.
     - Passes (release 1.3 run: 0 cells added, removed, moved or resized, base layers
       unchanged, ``check-spares`` passes on the 1.3 top)
   * - R36
     - The lane's own share of the seven lane-input nets is unknown. The
       lane's wire from ``scan_in[3]`` to ``u_lane3/hold11451`` (286.6)
       crosses the north SRAM row, and a jumper can stand only outside the
       lane, whose abstract blocks Metal1 to Metal5. Whatever the top does,
       the lane's share stays in the sum, and the lane's passing run prints
       no figure below 200.
     - high
     - Before any edit, the per-layer ratios and gate area of each net are
       dumped from the stricter deck, and each lane input's own share is
       measured on the lane's GDS alone (``make eco3-ratios``). A jumper is
       planned only where the lane's share, the top's share through Metal3
       and the stub stay under 200.
     - The per-net table of ratios before and after in ``make
       eco3-ratios``; ``make check-antenna-strict`` on the 1.3 top.
     - Met for 17 of 19 nets (release 1.3 run: lane shares from 32.2 to 163.6, every
       repaired net under 200, the largest 171.9). Not met for
       ``rd_data[174]`` and ``rd_data[396]`` (215.9 and 213.4), whose
       top wires have no Metal4 to cut
   * - R37
     - A halt across a pass boundary leaves the tracker a pass behind the
       stage. With HALT at 1, line 63 of pass 1 underruns, its trigger has
       already ended the pass, and a tracker that ignored every sample while
       halted would miss the arming sample of pass 2. Cleared in mid-pass,
       it could not arm, would write pass 2 during the stage's pass 3, and
       pass 3 would never be written.
     - high
     - A halted tracker evaluates samples by the usual rules, arming,
       advancing ``E`` and ending passes in step with the stage. Only the
       step that makes a window sample's line pending changes, and a
       pending line is still triggered.
     - The ``reset_stage`` run of the release 1.4 bench: the halt begins
       at pass 1 line 60, line 63 is late and ends the pass while halted,
       and after the flags are cleared in pass 2 the rest of pass 2 and all
       of pass 3 start within 0.466 cycles of the stage.
     - Met (release 1.4 run: the bench's 12 runs pass in the sign-off of
       ``pds_top_eco4``, the ``reset_stage`` run among them, on the RTL and
       in the gate simulations)
   * - R38
     - Release 1.1's patch rule would pick up the new patches. It applies
       every ``eco/*.patch``, and the sign-offs of releases 1.1 to 1.3 use
       its copy's bench, which a halt bench would fail. The bench reads
       ``tests/cases`` from the project root, so patched cases in a copy
       would never be read.
     - high
     - The release 1.4 patches live in ``eco/halt/``, applied after
       release 1.1's to a copy of their own (``make eco4-src``), with
       their own design file. The copy's cases are written there by the
       patched generator, and its bench reads them from the copy.
     - The sign-offs of ``pds_top_eco1`` to ``pds_top_eco3`` unchanged;
       the release 1.4 bench fails on release 1.3's RTL in the ``config``,
       ``late``, ``tracker``, ``abut`` and ``reset_stage`` runs.
     - Met (the five runs fail on release 1.3's RTL; in the release 1.4
       run the sign-offs of ``pds_top_eco1`` to ``pds_top_eco3`` gave
       release 1.3's verdicts, and ``make check-rebuilt`` passed on
       releases 1.0 to 1.3)
   * - R39
     - The spare flip-flop may have no clock leaf with room near it.
       Release 1.1 filled the ``axi_bvalid`` leaf to eight sinks, and a
       stub of a few hundred micrometres to a far flip-flop clocks every
       sink of its leaf later, about 15 to 30 ps at the fast corner, where
       the AXI registers hold by about 0.1 ns.
     - medium
     - Before any edit the stage lists the ungated AXI leaves with fewer
       than eight sinks, with the nearest free spare flip-flop of the three
       nearest groups to each, and times each candidate's arrival shift at
       the slow and fast corners. Among the candidates within 5 ps it takes
       the flip-flop nearest the CTRL register. A group's ``buf_4`` would
       become a new leaf driver if none stayed within 10 ps.
     - The leaf survey in the Design plan (Release 1.4) and the timing
       comparison with release 1.3 (``make check-eco4-timing``).
     - Met (release 1.4 run: ``clknet_4_10`` with ``spare_top_g03_dff0``,
       sinks 2.55 ps later at the slow corner and 1.61 ps at the fast;
       sign-off within 2 ps of release 1.3 in every mode and corner)
   * - R40
     - The rerouted-net goal left out the tie nets. Taking a spare input
       off its tie cell changes that tie net's wires, so a goal of the
       nets that the change connects fails on ``nets_rerouted``.
     - medium
     - The goal is the count from a comparison of the release 1.3 and 1.4
       DEF: the connected nets plus every tie net that loses a pin.
     - ``nets_rerouted`` in ``pds_top_eco4``.
     - Met (release 1.4 run: 36 nets by the DEF comparison and by
       sign-off's count, 10 of them tie nets)

   * - R41
     - The grade may not fit the lane's utilization bar on the unchanged
       outline. L19 reads 52.04% without spares and 52.31% with them, and
       the grade places its spares in the flow, adds register copies, a
       diode at each lane input that drives a gate and larger cells.
     - high
     - Utilization is counted as release 1.0 counts it, with spares and
       diodes as placed cells, and read at every placement trial. Area is
       recovered by sizing and by where the copies go, never by removing
       function or padding.
     - ``make check-utilization`` on the grade's placed lane.
     - In work (52.14% in trial P1 and 51.98% in P3 without spares, 52.43%
       with the grade's spares and copies in P8; diodes not yet placed)
   * - R42
     - A register on the class select per group of loads either adds a
       stage or holds a value that no release 1.4 register holds, so a
       register-matched proof leaves it as free state and is undecided.
     - high
     - ``line_q[3]`` itself is copied once per group of even registers with
       the select gates behind each copy. The proof names each copy's
       original, proves the copies equal to it by induction, then the
       outputs.
     - ``make grade-equiv`` and ``make grade-equiv-cases``.
     - Met (eight copies; 463 of 463 lane and 236 of 236 top partitions
       proved; a copy loaded from ``ln_line[2]``, a copy reset to 1, a
       changed start step and an unnamed copy each fail)
   * - R43
     - The delay code counts sixteenths of a core cycle, 0.543 ns at
       115 MHz and 0.500 ns at 125 MHz. A blanker set for 115 MHz moves
       every line start by up to 3.4 ns.
     - medium
     - The interface specification and the integration guide give the
       unit for each grade, and the grade's hand-off names its core period
       beside the blanker port.
     - The grade's rows in the interface specification and the guide of
       the grade's hand-off.
     - In work (specification and guide give both units; no grade hand-off
       yet)
   * - R44
     - Nine levels may not fit the release run in six hours if the grade's
       top waits behind the chain of 115 MHz ECO stages.
     - medium
     - ``make signoff`` builds release 1.5's levels alone (``flow/signoff.sh``)
       and ``make signoff-2.0`` builds the grade, its lane first and its top
       beside the lane's sign-off.
     - The schedule and times in the release 2.0 run record.
     - In work (the grade is not built by ``make signoff``; ``make
       signoff-2.0`` has not run whole)
   * - R45
     - CI took 1,050 s, and a function check of the grade's size adds about
       260 s.
     - medium
     - The grade's lane and top take the place of release 1.0's in the
       placement checks, and the function checks run at 4 threads beside
       the placement flows at 8.
     - CI's time in the README, from a clean clone with an empty HOME.
     - Met (b4a9c3c: 22 passed in 1,007 s, three streams)
   * - R46
     - The one-cycle transfer from the interleave register to the far lane's
       ``il_`` register is the 1.4 top's worst path, +0.413 ns at 8.695 ns,
       about -0.28 ns at 8.000 ns, and no RTL change shortens it.
     - high
     - The lane's ``il_`` registers are held in rows under the pin window,
       their clock is taken 0.2 ns after the lane's mean, and the lane
       budgets are derived again (0.3 to 6.9 ns outside the ``il_`` ports).
     - Placed trials of release 1.4's RTL at 8.000 ns and the grade's flat
       timing with each lane port's slack in all four placements.
     - Open (placed: +0.255 ns across both levels in trial P3; routed:
       -0.528 ns at the top's side in trial T1, and -0.084 ns on the
       lane's side in P8)
   * - R47
     - With the stage clock at 11.525 core periods, a run at 8.000 ns samples
       every 92.2 ns and is cycle for cycle the 115 MHz run.
     - medium
     - Every run prints the periods it simulated, the grade's limits hold
       the stage period to 100 ns or more, and the grade's cases carry the
       window of the specification's rule at 12.5 cycles a sample (954).
     - ``bench_min_stage_period_ns`` and ``bench_max_core_period_ns`` in the
       grade's limits.
     - Met (``pds_top_125`` bench: 8.0 ns and 100.2 ns in every run, 16 of
       16 items)
   * - R48
     - Release 1.4's digests were only prefixes in its run record.
     - low
     - The full digests of the 1.4 top's database, DEF, GDS and netlist are
       recorded from the release 1.4 run's build of b9ec57b, whose prefixes
       are the record's, and the rebuild check reads them.
     - ``make check-rebuilt`` on a build of ``make signoff`` at b9ec57b,
       which builds release 1.4.
     - In work (``runs/release_1_4.sha256``; the check passes on the
       release 1.4 run's build folder)
   * - R49
     - An AXI reset or an ``INV_VEL`` write just after a window sample's
       evaluation edge changes its prediction, since ``INV_VEL`` was taken two
       edges later. With ``INV_VEL`` cleared the line is found late and lost.
     - high
     - The prediction takes ``INV_VEL`` and the distance held at the
       evaluation edge, from the same register stages as the line starts.
     - The bench's tracker run (``eco/track/track_bench.patch``) and ``make
       r15-bench-cases``, where it fails on release 1.4's RTL.
     - Passes (release 1.5: bench 12 of 12 runs at the 1.5 top's sign-off)
   * - R50
     - A sample a few cycles after an ``ORIGIN`` or ``LINE_PITCH`` write counts
       a mix of old and new line starts, since the starts were formed one
       entry per cycle, and the window was taken at yet another edge.
     - high
     - Every start, the window and TRACK_EN pass through the same two
       register stages, so a sample at edge ``a`` sees every write answered
       at ``a - 3`` or earlier and no later one.
     - The bench's tracker run at ``a - 4``, ``a - 3`` and ``a - 2`` for
       ``LINE_PITCH``, ``ORIGIN0``, TRACK_EN and ``TRIG_WINDOW``, and ``make
       r15-bench-cases``.
     - Passes (release 1.5: bench 12 of 12 runs at the 1.5 top's sign-off)
   * - R51
     - ``axi_aresetn`` clears the AXI slave's address, data and strobe and the
       RW registers asynchronously while the core samples them, so a reset can
       load a wrong ``TABLE`` or ``OFFSET`` entry or clear flags.
     - high
     - ``axi_aresetn`` is taken by a two-flop synchronizer on ``core_clk``,
       assertion and release, so every AXI register changes just after a core
       edge.
     - ``make check-reset-crossing`` on release 1.5's RTL, and
       ``check-reset-crossing-cases``, where release 1.4's fails.
     - Passes (release 1.5: 14 of 14 scenarios; the 1.5 top's sign-off
       crossings pass)
   * - R52
     - The core reset clears the AXI clock divider asynchronously, and the
       divider enables the latch gate of ``axi_aclk``, so a reset late in a
       low phase can cut a runt pulse.
     - high
     - The divider is cleared through its data path by a two-flop
       synchronizer of ``core_rst_n``, and ``axi_aclk`` stops within 4 core
       cycles with whole pulses. The other gates enabled by cleared registers
       clock only registers of the same reset.
     - ``make check-reset-crossing`` and the bench's clock checks
       (``eco/track/reset_bench.patch``).
     - Passes (release 1.5: 14 of 14 scenarios; the 1.5 top's sign-off
       crossings pass)
   * - R53
     - A STATUS or LINE_COUNT read captured at an ``axi_aclk`` edge just
       after ``core_rst_n`` falls samples the flags, the tracker's fields and
       the line count while the reset clears them asynchronously, since
       ``axi_aclk`` runs on for up to 4 core cycles and ``axi_rdata`` is
       cleared only by the AXI reset. The read can mix bits of both values.
     - high
     - The 34 flip-flops that ``axi_rdata`` reads from the core are cleared
       by the core reset as taken at core edges, the divider's synchronizer,
       so they change just after a core edge. Made in metal from eight
       spare buffers on release 1.5's routed top.
     - The read and count scenarios of ``make check-reset-crossing``,
       ``check-reset-crossing-cases``, where release 1.5's RTL fails them,
       and ``make check-status-clear``.
     - Passes (release 1.6, run C1: 32 of 32 scenarios, release 1.5's RTL
       fails the reads; clear paths +0.925 ns setup, +1.035 ns hold; the 1.6
       top's sign-off crossings pass). A flag or field with an event in
       flight at the fall is not covered here (row R54).
   * - R54
     - A STATUS or LINE_COUNT read captured after ``core_rst_n`` falls, with
       a line written, a tracker evaluation or a FRAME_ERR event in the
       core cycle of the fall, returns the line count, EXPECTED or the flag
       unknown in the bits where the two values differ. The registers behind
       those fields are cleared at a core edge, but they sample events that
       the pin clears at once.
     - high
     - The core reset is taken at core edges for the whole core, its
       assertion as well as its release, and the status registers are on
       it, so no core register changes between core edges. Made in metal by
       moving four pins of release 1.6's routed top.
     - The ``written``, ``evaluated`` and ``frame`` reads of ``make
       check-reset-crossing``, ``check-reset-crossing-cases``, where release
       1.6's RTL fails them, and ``make check-core-clear``.
     - Passes (release 1.7, run D1: 62 of 62 scenarios, release 1.6's RTL
       fails 26 of 62; clear paths +0.119 ns setup at the slow corner,
       +1.304 ns hold at the fast corner; the 1.7 top's sign-off crossings
       pass).

The reading of the changed plan also estimated about 0.5 ns of setup slack
on the ``ras_ready`` output once the balanced tree adds 2.5 to 2.8 ns of
insertion delay. No failing case was shown, so it was checked rather than
entered as a row: with the balanced tree the output kept +2.769 ns at the
slow corner after the clock tree stage (trial B2) and +3.128 ns at global
route (run T27).
