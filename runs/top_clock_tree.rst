Top clock tree
==============

Runs T4 to T8 built the top's clock tree on its placed database. The top's
registers are spread over the two spines and the hub, and the four lanes'
clock pins lie up to 3,500 um apart, so the tree spans the die. Figures are
clock arrivals at the slow corner (1.08 V, 125 C) with placement parasitics.

T4: buffers every 100 um
------------------------

The first tree took the stock settings of the lane (a buffer every 100 um,
clock wires estimated on the average layer). The tree builder balanced the
lanes against the registers by the insertion delay of the lanes' placed
views and strung delay buffers on both subtrees::

    cts: tree slow registers: 1603 pins, mean 8.389 ns, min 6.919, max 8.963
    1  0.018  0.029  0.100  7.405 ^ delaybuf_251_core_clk/X (sg13g2_buf_16)
    [ERROR RSZ-0060] Max buffer count reached.

The placed lane's view gives its clock pin 1.95 pF, the unbuffered clock net
of a lane without a tree, and 1.66 ns of insertion delay. That load made the
lanes' branch slow, and the builder matched the registers to it.

T5 and T6: buffers every 400 um on Metal5, plain sinks
------------------------------------------------------

Buffers 400 um apart with Metal5 wire estimates cut the chains only a little
(mean 7.73 ns). With the lanes taken as plain sinks (``-no_insertion_delay``)
the register mean fell to 1.75 ns, but the lanes' pins still came at 3.4 to
4.6 ns behind the 1.95 pF load. The cause was the placed view, not the tree.

T7: the routed lane's views
---------------------------

The routed lane's view gives its clock pin 0.049 pF and an insertion delay of
1.89 ns at the slow corner. Both ways of building the tree were run on it:

===========================  ===================  ==================  ===========================
Tree                         Top registers, mean  Lane clock pins     Lane registers (pin + 1.89)
===========================  ===================  ==================  ===========================
lanes as plain sinks         1.631 ns             1.381 to 1.580 ns   3.27 to 3.47 ns
lanes with their insertion   3.133 ns             1.139 to 1.308 ns   3.03 to 3.20 ns
===========================  ===================  ==================  ===========================

With plain sinks every lane register is clocked about 1.7 ns after the top's,
which every lane input pays in hold and every lane output in setup. With the
views' insertion delay taken, the lanes' registers come within 0.1 to 0.25 ns
of the top's mean, but the tree builder also put 40 delay buffers (4.5 ns)
ahead of the AXI clock gate, and the AXI registers were clocked at 5.7 ns
against the core's 3.1 ns. After repair with 1,340 delay cells that run still
missed setup by 1.93 ns (``axi_arvalid`` into the address register) and hold
by 2.29 ns at the fast corner (``u_sequencer.line_count`` into
``axi_rdata``).

T8: plain sinks on the routed lane's views
------------------------------------------

The flow therefore takes the lanes as plain sinks and leaves the lane ports'
skew to hold repair. After repair at both corners, run T8 met timing with
placement parasitics:

==================  ==============  ==============
Corner              Setup WNS       Hold WNS
==================  ==============  ==============
slow                +0.107 ns       +0.113 ns
fast                +2.017 ns       +0.031 ns
==================  ==============  ==============

Hold repair added 1,291 delay cells, mostly on the lanes' inputs. The top's
registers spread from 1.264 to 2.119 ns at the slow corner, and the lanes'
clock pins come at 1.380 to 1.583 ns.

Not checked here: the lanes' registers are timed against the top's only by
flat timing, which this record does not cover.
