Top clock tree 3: smaller sink clusters (trial)
===============================================

A trial of the clock-tree stage of commit a496c72 on the placed top from
which run top_route_03 was built, with the registers' sink clusters at 12
sinks and 30 um instead of 24 sinks and 40 um; nothing else changed, and
the trial is not in the flow.

The question was whether the tree's long leaves, which give the 208 clock
slew misses of run top_signoff_03, come from the cluster settings. They
do not. The tree builder reported the new settings and made twice the
clusters::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 12
                     and with maximum cluster diameter of 30.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 238.

but the widest leaves still span the spine (x extent of the registers on
one leaf net, from the stage's database):

===========================  ==============  ==========================
                             24 sinks, 40 um  12 sinks, 30 um (trial)
===========================  ==============  ==========================
leaf nets                    187              362
widest leaf                  275.1 um (24)    297.1 um (12)
second widest                238.8 um (24)    228.0 um (12)
setup skew, core_clk         524.1 ps         515.4 ps
===========================  ==============  ==========================

The diameter is not held for these leaves, so the fix is a step of the
stage's own after the tree. A second trial tried one on the stage's
database of the flow (24 sinks, 40 um), with the wires estimated from
placement at SS: on every clock net driven by a buffer, the registers'
and gates' clock pins were cut into groups no wider than 40 um along x.
In a first form every group but the one nearest the driver got a BUFx12f
at its centre; in a second every group of a cut net did:

===============================  ==========  ==========  ==========
clock pins at SS, estimated      before      first form  second form
===============================  ==========  ==========  ==========
buffers added                    none        109         199
worst slew                       233.7 ps    102.7 ps    102.7 ps
pins over 60 ps                  183         42          7
setup skew, core_clk             524.1 ps    556.3 ps    519.6 ps
===============================  ==========  ==========  ==========

In the first form the nearest groups stay on the long net that feeds the
far groups' buffers. In the second the worst pin left is a dealer gate's
clock pin alone at the end of a long leaf wire
(``clknet_leaf_28_core_clk_root``), which a repeater at the group would
take. The step goes into the clock-tree stage ahead of the balancing,
and the top is then rebuilt from the clock tree on; the script of these
trials is not in the flow.
