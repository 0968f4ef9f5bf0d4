Release 1.7 top
===============

Release 1.7's top, ``pds_top_r17``, is release 1.6's routed top with the
core reset synchronizer's two flip-flops turned into a synchronizer of the
assertion as well as the release, and with release 1.6's status buffers fed
from the core reset tree. The RTL change is ``eco/taken/taken_rtl.patch``
and the metal change is ``flow/r17/r17.sh``. Run D1 started from the
working build's ``pds_top_r16``, whose ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` equal the digests in
``runs/release_1_6.sha256``. No release run in a clean clone was made.

Cause
-----

In the reset crossing check, release 1.6's RTL returned a LINE_COUNT read
of 0x00000Xxx when a line was written in the core cycle in which
``core_rst_n`` fell, with ``u_sequencer.line_count`` unknown in bits 0 to 8.
A tracker evaluation in that cycle gave EXPECTED unknown (0x0XXx0X00) and a
beat that sets FRAME_ERR gave bit 4 unknown (0x000000X0), in all 8 runs of
each (four leads, both ways the first stages resolve). The status registers
are cleared at a core edge since release 1.6, but their inputs come from
registers that the pin cleared at once, so they sampled those inputs while
the clear changed them. With the fall one cycle earlier than the capture,
the evaluation's read was right but ``status_flags`` bit 1 (SKIPPED) still
went unknown.

Change
------

``flow/r17/plan.tcl`` reads the start database and writes four pin moves
(``build/pds_top_r17/reports/r17.rpt``)::

    u_clocks.u_core_reset.stage1$_DFF_PN0_ D: net281 to net13420
    u_clocks.u_core_reset.stage1$_DFF_PN0_ RESET_B: net13420 to net281
    u_clocks.u_core_reset.stage2$_DFF_PN0_ RESET_B: net13420 to net281
    spare_top_g26_buf A: u_clocks.divider_reset_n to net9285

``net13420`` is the core reset's input, buffered across the top, and
``net281`` the tie-high cell beside the first stage. ``net9285`` is the
tree net with a pin nearest g26 (53.7 um, at ``u_ras_in.beat_count[0]``).
From the same report::

    cells compared: 208559
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets edited by the stage: 4
    start nets with other wires: 4
    drc: 0 routing markers
    func slow: setup 0.215 ns, tns 0.000 ns, hold 0.314 ns, tns 0.000 ns
    func fast: setup 2.728 ns, tns 0.000 ns, hold 0.096 ns, tns 0.000 ns
    scan fast: setup 9.328 ns, tns 0.000 ns, hold 0.097 ns, tns 0.000 ns

A second run of ``flow/r17/r17.sh`` at 8 threads, from the same start into
another folder, wrote the same ``final.odb``, ``final.def`` and ``final.v``
byte for byte (``runs/release_1_7.sha256``).

Synthesis of the patched RTL merges the two synchronizers into
``u_clocks.core_reset_taken``, since their flip-flops take the same input.
The layout keeps both, and sign-off's equivalence check passes.

Clear paths
-----------

``make check-core-clear`` follows the core reset from the synchronizer's
multiplexer through 374 nets to 2,006 clear pins and the 4 lanes' reset
pins, and times every path through those clears with OpenSTA's clear arcs
on, with sign-off's parasitics. The worst setup path runs from
``u_clocks.u_core_reset.stage2`` through the tree, g26, g04, g09 and g06 to
``u_sequencer.status_flags[4]`` and on to ``axi_rdata[4]`` at the next
``axi_clk`` edge:

=====  ==================  ==================
Check  Slow                Fast
=====  ==================  ==================
Setup  +0.119 ns           +5.213 ns
Hold   +3.584 ns           +1.304 ns
=====  ==================  ==================

In release 1.6 the same clear into ``axi_rdata[4]`` left the divider's
synchronizer and met setup by +0.925 ns. The status buffers now hang from a
leaf of the core reset tree, and g26's output switches 0.90 ns later after
the launching clock pin (2.588 ns against 1.690 ns at the slow corner).

Results
-------

================================  ====================  ====================
Figure                            1.6 top (C1)          1.7 top (D1)
================================  ====================  ====================
Setup WNS, func slow (sign-off)   +0.214 ns             +0.215 ns
Hold WNS, func fast (sign-off)    +0.096 ns             +0.096 ns
Flat setup, func slow             +0.051 ns             +0.051 ns
Flat hold, scan fast              +0.097 ns             +0.097 ns
Reset crossing scenarios          32 of 32              62 of 62
Clear paths, setup slow           +0.925 ns             +0.119 ns
Clock arrival window              0.643 ns              0.643 ns
Nets over 200, stricter deck      15                    15, the same
Power, typical                    104.196 mW            104.196 mW
Synthesized cells                 15,512                15,570
================================  ====================  ====================

Sign-off and own checks
-----------------------

``make signoff-top-r17 SIGNOFF_FLAGS=--record`` wrote D1's rows of
``runs/signoff.csv`` and ended SIGNOFF OPEN on the mutants, 30 passed
(27 min at 8 threads). The next sign-off of the same files, run as
``signoff run signoff/pds_top_r17.toml`` into a folder of its own, ended
SIGNOFF OPEN on the mutants, 31 passed, ``record`` among them. The mutants
are 25 of 30 with control at 20 of 20, and the five survivors are release
1.5's. ``make own-checks-r17`` passed but the clock arrival window and the
stricter antenna deck, as in release 1.6, and ``make handoff`` passed with
54 files, 223.5 MB.

Unchecked and open
------------------

- The clear paths stop at the lanes' reset pins. A lane's view times that
  pin as a data input and has no clear arcs, so the paths from a lane's
  clears to its outputs are not timed here.
- In the crossing check's new reads every run returns the value after the
  event, so the value before it and the reset value, which the
  specification also allows, are never seen.
- ``signoff run --release`` was not run on the 1.7 top, and ``make
  signoff`` has not run whole with release 1.7.
