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
gives 41,408 (run cells-1 below), and the reset-gated ready outputs and broadcast hold of commit 2cbc65a
give 41,401 (run cells-2). The locked limits now plan 42,000 cells for the top, the size of its
first full pass, and the sign-off bound is 1.5 times that, or 63,000. The slice keeps its locked
planned size of 48,000, twice the specification's estimate, and its bound of 72,000.

Top by unit, run cells-1
------------------------

Run cells-1 is ``make top-cell-units`` at commit ec9da56, whose top RTL is the frozen RTL of commit
446afce. It runs the synthesis script again with every module kept but optimised across the module
borders, as in the flat run, and counts each cell under the unit whose instance path its name begins
with. The total equals the flat synthesis of the same RTL, the netlist that run top-s5 judged: 41,414
instances, 12,346 of them registers, with an estimated area of 6,919.9 um2 (the synthesis log's summary
line is kept in ``tools/excerpts/cell_counts.txt``).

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

Top by unit, run cells-2
------------------------

Commit 2cbc65a changed the top's RTL after run cells-1. The ready outputs of the eight core ports and
of the system snoop port are now their registers gated by the synchronized reset, a broadcast hold keeps
the filter in broadcast mode after a core reset until the control bit has been seen at 0, and the
register block answers ERROR to every transfer sampled in its own reset. Run cells-2 is
``make top-cell-units NUM_CORES=2`` at commit 6d03985, whose top RTL is that of 2cbc65a. It took 16 s.
The synthesis reported 41,407 instances, 12,348 of them registers, with an estimated area of
6,939.5 um2, and the units add up to that total. The 41,407 instances are 41,401 standard cells, the
four slices and the two snoop queue RAMs.

Two more runs check the figure. The flat synthesis of the same RTL with the same script (run by hand
on two threads, since the script asks for four) gave the same 41,407 instances and 12,348 registers,
so the count by unit is still the count of the netlist that layout would take. The same target on a
copy of commit ec9da56 gave run cells-1's figures again (41,414 and 12,346), so the difference below
comes from the RTL and not from the tools.

==========================================  ========  ========  ======  ===========
unit                                        cells-1   cells-2   change  registers
                                                                        (cells-2)
==========================================  ========  ========  ======  ===========
core ports (8), snoop output                5,925     5,960     +35     1,864
core ports (8), lookup queue registers      2,688     2,688     0       2,688
core ports (8), the rest                    11,542    11,546    +4      1,440
crossbars (4), lookup and update buffers    3,171     3,163     -8      2,880
crossbars (4), system buffers               1,639     1,611     -28     588
crossbars (4), arbiters and slice           6,774     6,787     +13     568
registers
result dispatch (4)                         3,232     3,226     -6      1,108
snoop queue, logic                          3,118     3,112     -6      821
register block, fabric side                 198       207       +9      71
register block, core side                   1,479     1,515     +36     307
reset and filter-enable synchronizers       25        23        -2      10
top module, between the units               1,617     1,563     -54     3
snoop queue RAMs and slices                 6         6         0       0
total                                       41,414    41,407    -7      12,348
==========================================  ========  ========  ======  ===========

The change costs no measurable area. Its two new registers are the broadcast hold and the core
domain's filter-enable register, both in the top module, and the nine ready gates are single AND
gates. The crossbars, the result dispatch and the core-side register block have the same RTL as in
cells-1, and still moved by up to 36 cells in either direction, because the synthesis optimises across
the module borders. Differences of a few tens of cells in one unit are therefore not the cost of the
change, and only the total is read from this comparison.

The top is now 41,401 standard cells, 599 under the locked plan of 42,000 and 21,599 under the
sign-off bound of 63,000, and three times the specification's estimate of 14,000. With four slices of
23,926 (run slice-s4) the whole filter is 137,105 synthesized cells. The synthesis estimates that the
top misses the clock by 353 ps before layout (334 ps in cells-1). Only cells were read from this run.
The top has not been laid out on this RTL, and the sign-off's size check, which leaves buffers and
ties out, has not counted this netlist.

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
