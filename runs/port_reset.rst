Slice ports at reset edges
==========================

The slice's ``lk_ready`` and ``up_ready`` were registers that reset from the port reset, so they fell
one edge after the first edge that samples ``rst_n`` low, and a lookup and an update offered at that edge
were taken and dropped. At commit 9425b67 both readies are their registers ANDed with the port reset
(the ``rst_n`` pin with the slice's reset register). This is the slice's one path from an input pin to
an output pin. It shares one period with the 560 ps kept at the ready pins, so ``rst_n`` gets 150 ps of
external delay and the slice keeps 153.8 ps for the derate on its clock tree and three cells (*Danburite-SF
snoop filter*, section Slice port budgets).

Checks
------

Until commit b51b778 the locked slice bench checked every reset edge by reading the readies at the
falling edge, in the same time step in which it drove ``rst_n`` low, before the simulator had evaluated
anything on the new value. It therefore saw the readies as they were with ``rst_n`` high, and run
test=reset failed on the gated slice exactly as on the one before (the same two lines, cycles 1548 and
2135 of seed 1)::

    fail run/test=reset: BENCH FAIL cycle 1548: lk 1/0 up 1/1 at an edge that samples rst_n low

A copy of the bench with the same check moved 1 ps after the drive (outside the repository, built for
this record only) passed run test=reset with seeds 1 to 5 on the gated RTL and failed with seed 1 on the
RTL before it, at the same two cycles. The check then stood in the pending list with bench, coverage,
mutants and the netlist runs of test=reset. The lock's bench of commit b51b778 makes the check at the
rising edge, in a block of its own; with it every level signs off in run rel4 (*Whole sign-off runs*),
and the pending list is gone.

``make port-reset`` and ``make eco-port-reset`` are the project's own check of the same rule. tests/port_reset offers a system snoop and a
SNOOP_ACK in every cycle around twelve resets of one to six edges, each entered with both transfers
taken at the edge before, and reads the readies at the rising edge itself:

==========================================  ===============================================
run                                         result
==========================================  ===============================================
closed RTL before 9425b67                   FAIL, 12 transfers at 12 resets (42 low edges)
closed RTL, synthesized and placed netlist  PASS, 0 transfers at 42 low edges (each)
ECO RTL, synthesized and edited netlist     PASS, 0 transfers at 42 low edges (each)
==========================================  ===============================================

Layout and step sign-offs
-------------------------

The slice was laid out again from synthesis with eight threads (run reset-1), the late change applied
as an ECO on its routed database with four (reset-e1), and the top laid out on the new slice with
eight (reset-t1). The ECO's removed-cell report names two start cells, ``_36334_`` and ``remap3873``,
both terms of stage B's wait for a system snoop, which the late change never sets. They are the whole
``except`` list of the ECO's ``[frozen]`` table, and the frozen check passes with them (run reset-f1)::

    PASS  frozen       5 of 5 items passed, 71 s
            note: placement: frozen.except allows 2 changes

=============================  ==================  ======================  ===================
figure                         slice (reset-1)     ECO slice (reset-e1)    top (reset-t1)
=============================  ==================  ======================  ===================
flow's final setup, SS (ps)    +29.3               -1.2                    +24.1
flow's final hold, FF (ps)     +9.9                +8.8                    +10.1
sign-off setup, SS (ps)        +35.4 (reset-s1)    +1.5 (reset-es1)        +34.0 (reset-ts1)
sign-off hold, FF (ps)         +9.9 (reset-s1)     +9.0 (reset-es1)        +8.9 (reset-ts1)
utilization                    52.93%              53.31%                  79% (flow)
cells and taps (um2)           7,734               7,790                   n/a
ECO cells added and removed    n/a                 536 and 2, 1.99%        n/a
=============================  ==================  ======================  ===================

The flow's worst path of the slice is now ``rst_n`` to ``lk_ready``: 200 ps into the slice at 421 ps,
out at 482 ps, through its input buffer, one AND2x4 and its output buffer (21, 19 and 19 ps). The ECO
slice's flow report misses by 1.2 ps on ``rs_ready`` into the result queue's ``filled`` register, which
the sign-off's extraction reads at +1.5 ps, so the ECO slice has the least setup margin of the design.
The ECO adds 536 cells against 417 on the same area-recovered flow before the gate (run area-5e), and
its share of 1.99% by the project's count is close to the limit.

Run reset-s1 is the slice's whole sign-off at commit 9425b67, before the pending rows: 25 passed, and
bench, coverage, mutants and gatesim failed, each on run test=reset alone. Runs reset-es1 and reset-ts1
ran only the slack and electrical checks, and both passed.

Not run here: the whole sign-off of the ECO slice and of both tops, flat timing, the hand-off views and
the target checks. Those are in the whole run rel2 (*Whole sign-off runs*).

Run reset-old: the locked check on the RTL before the gate
-----------------------------------------------------------

Run reset-old is ``signoff run signoff/filter_slice.toml --only bench`` (``-j 2``) in a scratch clone of
commit b51b778 in which ``rtl/slice/slice_input_registers.sv`` and ``rtl/slice/filter_slice.sv`` were
taken back to commit 81c209c, before the gate. The lock's corrected check fails there, as it must::

    FAIL  bench        10 of 11 items passed, 77 s
            fail run/test=reset: BENCH FAIL cycle 1548: lk 1/0 up 1/1 at an edge that samples rst_n low

On the gated RTL the same check passes in run rel4 (*Whole sign-off runs*), on the RTL and in every
netlist run. The ECO slice's RTL before the gate was not run.
