Release 1.6 top
===============

Release 1.6's top, ``pds_top_r16``, is release 1.5's routed top with the
reset pins of the 34 flip-flops behind STATUS and LINE_COUNT moved from the
core reset tree onto nets fed by the core reset as taken at core edges
(``u_clocks.divider_reset_n``). The RTL change is ``eco/read/read_rtl.patch``
and the metal change is ``flow/r16/r16.sh``. All runs started from the
working build's ``pds_top_r15``, whose ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` equal the digests in
``runs/release_1_5.sha256``. No release run in a clean clone was made.

Cause
-----

In a four-state simulation of release 1.5's RTL, with every register that
``core_rst_n`` clears held unknown from the fall to just after the next core
edge, a STATUS read with FRAME_ERR set made ``u_axi_slave.axi_rdata`` unknown
when the fall came 0.2, 0.5, 2 or 4 ns before the ``axi_aclk`` edge that
captures the data, both ways the divider's synchronizer resolves. A look at
the elaborated netlist's logic cones, by a script kept outside the
repository, found ``axi_rdata`` to be the only register
outside the core reset whose inputs come from registers the core reset
clears, and listed its sources: ``status_flags``, ``line_count``,
``exposing``, ``final_stripe``, ``fill_complete``, ``pass``, ``expected``
and ``armed``.

Trials
------

========  ===============================================  ==================================================
Run       Buffers                                          Outcome
========  ===============================================  ==================================================
C0a       one hub per unit (g26, g04, g09) in a chain,     routed clean, timed clean with release 1.5's
          each driving its unit's pins                     constraints; sign-off failed ``electrical``:
                                                           fanout 24 on g09 and 10 on g04, at most 8
C0b       one root (g06, 2 mm from the multiplexer) and    stopped at the antenna step:
          six leaves of at most 8 pins                     ``u_clocks.divider_reset_n`` at 249.61 against
                                                           200 on Metal4 at the gate ``_25106_/B_N``
C1        the hubs of C0a, each hub over 8 pins driving    0 markers, 0 antenna nets, 29 nets edited,
          leaves (g28, g05; g13, g10, g06)                 no cell added, moved or resized
========  ===============================================  ==================================================

The first timing of C0a read -1.924 ns at the slow corner on the first
stage of the AXI reset's synchronizer. The ECO's own timing had read the
constraints of release 1.0, which take ``axi_aresetn`` as an AXI input. It
now sets ``GRADE=r15`` so that it reads release 1.5's, and the same
database then read +0.206 ns.

C1
--

A second run of ``flow/r16/r16.sh`` at 8 threads, from the same start into
another folder, wrote the same ``final.odb``, ``final.def`` and ``final.v``
byte for byte (``runs/release_1_6.sha256``). From
``build/pds_top_r16/reports/r16.rpt``::

    cells compared: 208559
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets edited by the stage: 29
    nets added: 8
    start nets with other wires: 21
    drc: 0 routing markers
    func slow: setup 0.214 ns, tns 0.000 ns, hold 0.314 ns, tns 0.000 ns
    func fast: setup 2.728 ns, tns 0.000 ns, hold 0.096 ns, tns 0.000 ns
    scan fast: setup 9.328 ns, tns 0.000 ns, hold 0.097 ns, tns 0.000 ns

The worst path through the moved clears, with OpenSTA's clear arcs on
(``make check-status-clear``, sign-off's parasitics), runs from
``u_clocks.core_reset_taken[1]`` through the multiplexer, g26, g04, g09 and
a leaf to ``status_flags[4]`` and on to ``axi_rdata[4]``: +0.925 ns at the
slow corner against the next ``axi_clk`` edge, and +1.035 ns hold at the
fast corner.

================================  ====================  ====================
Figure                            1.5 top (R5)          1.6 top (C1)
================================  ====================  ====================
Setup WNS, func slow (sign-off)   +0.207 ns             +0.214 ns
Hold WNS, func fast (sign-off)    +0.096 ns             +0.096 ns
Flat setup, func slow             +0.089 ns             +0.051 ns
Flat hold, scan fast              +0.099 ns             +0.097 ns
Reset crossing scenarios          14 of 14              32 of 32
Mutants, all and control          25/30, 20/20          25/30, 19/20
Clock arrival window              0.641 ns              0.643 ns
Nets over 200, stricter deck      15                    15, the same
Power, typical                    104.192 mW            104.196 mW
================================  ====================  ====================

Sign-off with ``SIGNOFF_FLAGS=--record`` wrote C1's rows of
``runs/signoff.csv`` and ended SIGNOFF FAIL on the mutants alone, and the
next ``make signoff-top-r16`` on the same files, with the pending row, ended
SIGNOFF OPEN on the mutants, 31 passed, ``record`` among them. The own
checks (``make own-checks-r16``) passed but the clock arrival window and the
stricter antenna deck, as in release 1.5.

Unchecked and open
------------------

- The flat setup slack fell from +0.089 ns to +0.051 ns on the transfer
  from ``u_interleave.g_select[3].source[1]`` to ``u_lane3``'s
  ``il_data_q[28]``, a path that no changed net joins. Its cause, most
  likely the coupling of a new wire, was not traced.
- A flip-flop behind STATUS or LINE_COUNT still samples, at the first core
  edge after the fall, inputs that the pin clears at once. A trial bench
  with FRAME_ERR's event register at 1 at the fall showed ``status_flags``
  unknown on release 1.6's RTL. The check's scenarios have no event in
  flight, and this case is left as a stated limit.
- ``signoff run --release`` was not run on the 1.6 top, and ``make
  signoff`` has not run whole with release 1.6.
- The reach from every cell to the 23 whole spare groups is up to
  984.69 um (12,407 cells beyond the bar of 341.98 um).
