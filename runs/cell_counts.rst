Cell counts at first synthesis
==============================

The specification leaves the pending slots per core between 2 and 6, to be set after the first
synthesis so that the slice lands nearest its estimate of 24,000 cells. The slice was synthesized at
SS with the RVT and LVT libraries for each setting (commit 80dd07d, slice as first written, counts
including the 16 RAMs and 32 clock gates):

================= ======== ========= =================================
PENDING_PER_CORE  cells    registers with register names kept
================= ======== ========= =================================
2                 11,839   2,324     n/a
3                 14,924   2,948     n/a
4                 18,675   3,600     19,348
5                 23,173   4,316     24,310
6                 27,076   5,096     28,981
================= ======== ========= =================================

Five slots give 23,173 cells, 827 under the estimate, against 2,923 over it for six, so
PENDING_PER_CORE is 5.

The current count of the slice is 23,926 synthesized cells, from its sign-off (run slice-s4, whose
netlist is the one that run slice-s3 judged). The counts before it are history: the table above, 23,984
for the table's RTL with five slots in the layout flow's own synthesis (run slice-p6), and 23,942 with
the scripts of commit a7365e9 (run slice-p8).

The top was first synthesized with the slice as a black box at 25,442 cells (7,044 registers), against
the specification's estimate of 14,000. The eight per-core lookup queues, which let updates pass queued
lookups, took about 8,700 of them. Later changes grew it: 31,195 in the first layout run (top-p1), 38,493
once every strip-crossing signal left a register (commit a39f98b), and 41,440 with one snoop ring per
slice (commit d200b31). The frozen RTL of commit 446afce, which changed the crossbar's arbitration,
gives 41,408 (run cells-1 below). The locked limits now plan 42,000 cells for the top, the size of its
first full pass, and the sign-off bound is 1.5 times that, or 63,000. The slice keeps its locked
planned size of 48,000, twice the specification's estimate, and its bound of 72,000.

Top by unit, run cells-1
------------------------

Run cells-1 is ``make top-cell-units`` at commit ec9da56, whose top RTL is the frozen RTL of commit
446afce. It runs the synthesis script again with every module kept but optimised across the module
borders, as in the flat run, and counts each cell under the unit whose instance path its name begins
with. The total equals the flat synthesis of the same RTL, the netlist that run top-s5 judged::

    Note: [FLOW-040] 41414 cells, 12346 of them registers, area 6919.9; the clock of 889 ps is missed by 334 ps, ...

The 41,414 instances are 41,408 standard cells, the four slices and the two snoop queue RAMs. The
sign-off's size check counts 41,305 of them, buffers and ties aside (run top-s5).

==========================================  ======  ======  =========
unit                                        cells   share   registers
==========================================  ======  ======  =========
core ports (8), snoop output                5,925   14.3%   1,864
core ports (8), lookup queue registers      2,688   6.5%    2,688
core ports (8), the rest                    11,542  27.9%   1,440
crossbars (4), lookup and update buffers    3,171   7.7%    2,880
crossbars (4), system buffers               1,639   4.0%    588
crossbars (4), arbiters and slice           6,774   16.4%   568
registers
result dispatch (4)                         3,232   7.8%    1,108
snoop queue, logic                          3,118   7.5%    821
register block, fabric side                 198     0.5%    71
register block, core side                   1,479   3.6%    307
reset and filter-enable synchronizers       25      0.1%    10
top module, between the units               1,617   3.9%    1
snoop queue RAMs and slices                 6       0.0%    0
total                                       41,414  100%    12,346
==========================================  ======  ======  =========

The eight core ports take half of the top (20,155 cells, 2,519 each) and the four crossbars 28%
(11,584, 2,896 each). The lookup queue's registers are its eight 42-bit entries in each port. The rest
of a core port is 1,440 registers (its skid, both send registers and the credit counts among them) and
10,102 gates, which the synthesis does not assign to the queue's read side or to the credits apart. The
top module's 1,617 cells are those that the synthesis left in the top itself when it optimised across
the borders.

The top's RTL is still to change (reset-ready gating and the lookup issue), and
``make top-cell-units`` counts the final RTL in the same way (about half a minute on two threads,
outputs in ``build/cells/top/``). It fails when a cell's path fits no unit or the counts do not add up
to the run's total. Both were tried on bad copies (the total one higher in the results, and one cell
renamed to a path of no unit)::

    FAIL 41414 cells counted, synthesis reports 41415
    FAIL no unit for spare_unit.snp_data[0]$_DFFE_PP_
    FAIL 41413 cells counted, synthesis reports 41414

Synthesis, as in every run, estimates that the top misses the clock by 334 ps before layout; the routed
top meets it (run top-s5). Only cells were read from this run.

The ECO design
--------------

The late change's patch (commit 94eb33d) was synthesized with the slice's
synthesis script and constraints, beside the frozen RTL of the same commit,
on two cores:

==========  ========  =========  ==========  ======================================
RTL         cells     registers  area (um2)  layout estimate of synthesis
==========  ========  =========  ==========  ======================================
frozen      23,942    4,276      6,965.4     period met with 2 ps to spare
ECO         24,247    4,324      6,967.8     period met with 1 ps to spare
==========  ========  =========  ==========  ======================================

The 48 added registers are the evicting flags and ways of stages B and C.
The frozen count equals that of run slice-p8. The net growth of 305 cells is
no count of the cells that a database ECO adds and removes, which sign-off
judges against 2% of the routed slice.
