Slice placement, runs slice-p1 to slice-p6
==========================================

These runs took the slice from its first netlist to a placement that meets setup at SS. Runs 1 and 2 used
an earlier draft of the RTL, runs 3 to 6 the RTL of commit 80dd07d (23,984 cells in synthesis, 4,316
registers, five pending slots per core).

Run 1 placed 21.6 um logic strips between the RAM columns. The trial global route overflowed on 888
tracks, 855 of them on M6, over RAM columns B and C, where M6 is the only free horizontal layer. The
placer had put every core's tag compare in the spine, so all 256 read bits of column B crossed the
column. Run 2 fenced each core's compare into the middle third of its RAM row in the strip beside it,
and the overflow went to zero with WNS +46.3 ps.

With the full RTL (run 3) the spine spilled into the strips and the overflow came back (3,573). Run 4
narrowed the strips to 10.8 um, which left 3 overflowing tracks and WNS +23.6 ps. Run 5 made the compare
a true module rather than a renamed group, since shared logic had been pulled into one core's strip,
and lost 31 ps on the stage-B path. Run 6 let the layout see scan_en free (with it held at 0 the enable
drove 4,350 pins with no buffer tree) and gave the result below.

=============== ========== ==========
figure          run 3      run 6
=============== ========== ==========
WNS (ps)        +0.8       +6.5
TNS (ps)        0          0
overflow        3,573      3
utilization     61%        61.1%
SLVT share      n/a        8.2%
=============== ========== ==========

Worst paths of run 6::

    stage A line match -> system_queue.head_woken        +6.5 ps   24 levels
    stage A -> slot_status, slot_woken                   +17 ps    40 endpoints each
    stage B, RAM -> compare -> stage C                   +94.5 ps
    rs_ready pin -> result queue                         +45.8 ps

What is open: utilization is 61% against the specification's 53%, in the 110.16 x 118.8 um outline. A
trial at 118.8 x 126.9 um reached 53% and missed setup by 44.8 ps, so the next step moves the stage-A
line match one cycle earlier and registers rst_n inside the slice before the outline grows. Hold,
clock tree, routing and the power grid check were not run.
