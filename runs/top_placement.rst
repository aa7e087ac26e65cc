Top placement, runs top-p1 to top-p3
====================================

The top was synthesized with the slice as a black box (31,195 cells, 7,084 flops) and placed with the
four slices as hard blocks from their placed abstract. The die is 285.12 x 278.64 um with 10.8 um
channels between the slices, against the specification's 12 um.

Run 1 kept soft blockages in the channels, and 282 logic cells settled there. Run 3 removed the rows
from the channels, so that they hold only wires, buffers and the grid, as the plan asks. Timing got
worse, because the arbiters could no longer sit between the two core strips.

=============== ========== ==========
figure          top-p1     top-p3
=============== ========== ==========
WNS (ps)        -936.7     -1,601.4
TNS (ps)        -251,783   -558,739
cells in        282        0
channels
=============== ========== ==========

Failing endpoints of run 3, by group: core-port lookup queue entries 367, crossbar lookup registers 208,
crossbar update registers 192, snoop output data 184. The worst path::

    cores[5].port.lookup_queue.valid[0] -> crossbar.slices[0].lookup_register[22]   arrival 2,433 ps

runs from the south strip through the arbiter to the north strip, with small gates driving about 40 fF
across the die. The fault is in the RTL, not the floorplan: each slice's arbiter gathers requests from
both core strips, about 250 um apart, with logic on both sides of the long wire. The fix is to launch
every strip-crossing signal from a flop, with only buffers before the wire, and keep the arbiter and its
data mux next to the capturing register.

Not run: clock tree, routing, IR analysis and the early sign-off of the top.
