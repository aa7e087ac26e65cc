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
slice (commit d200b31). The top has not been counted again on the frozen RTL of commit 446afce, which
changed the crossbar's arbitration. The sign-off bound is 1.5 times the locked planned size of 28,000,
or 42,000, so the top lies 1.3% under it. Note that the locked planned sizes (48,000 for the slice,
28,000 for the top) are twice the specification's estimates.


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
