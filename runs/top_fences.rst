Top fences and placement repair, runs top-p5 to top-p10
=======================================================

After the RTL launched every strip-crossing signal from a register, the top still placed at WNS -850 ps
on the old 110 um slice views. The placer had put each crossbar's buffers next to the sending core
ports, in the far strip, and spread core ports across the die, so that a register's enable and data
crossed the die through small gates. The slice had meanwhile grown to 125.712 x 118.8 um, which the
old floorplan no longer held.

The new outline is 291.168 x 307.26 um. Each strip is 29.43 um: a band of core-port fences against
the die edge under the core's pins, three free rows, and a band of crossbar fences against the slice
edge, centred on the slice's lookup and update pins. The dispatchers, the snoop queue and the register
block have fences in a 26.8 um east strip. The channel between the slice rows keeps its rows in a
fence that takes repeaters only, because a strip-to-strip wire otherwise runs 250 um over two slices
with nowhere to put a repeater. Units are found from their registers by name, and a gate joins the
unit that takes all of its outputs. A scripted repair stage after detailed placement runs
repair_design and two rounds of repair_timing with legalization.

Run p5 showed the next fault: the repair gave a new buffer its driver's unit wherever it put it, and
legalization then dragged such buffers up to 454 um back into their fence (-158 ps before
legalization, -1,124 ps after). From p8 on, cells left outside their fence leave its unit before each
legalization. P9 widened the strips for routing and lost 95 ps on core-port and crossbar paths, because
shared gates such as an inverted send bit were placed at the far end; p10 lets a free gate whose
inputs all come from one unit join it.

==================== ============ ============ ============ ============
figure               p5           p8           p9           p10
==================== ============ ============ ============ ============
strip height (um)    24.84        24.84        29.43        29.43
WNS (ps)             -1,124.2     +30.8        -95.3        +26.3
TNS (ps)             -186,263     0            -1,106       0
failing endpoints    400 or more  0            50           0
die over 100% (GRT)  n/a          14.5%        10.3%        10.5%
utilization          n/a          79.8%        77%          77.5%
==================== ============ ============ ============ ============

Worst paths of p10::

    core6_req_data[4] -> cores[6].port.queue_write[0]              +26.3 ps
    core1_req_data[2] -> cores[1].port.req_ready                   +29.9 ps
    cores[1].port.send_line[4] -> slices[3].crossbar.lk_data[18]   +31.8 ps  (two channel repeaters)

The figures use ideal clocks, placement parasitics and the placed slice's timing views. Hold reads +7.5
ps. Not run: the FF corner, the clock tree and routing. The trial global route leaves 10.5% of the die
over capacity, horizontally along the strips where snoops and results run to and from the east strip,
and about 2,500 repeaters sit in the east strip against 900 in the channel. That is the first problem
of the top's routing.
