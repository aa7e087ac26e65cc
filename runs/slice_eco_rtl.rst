Late change rebuilt for the instance budget, runs eco-l1 to eco-l4, eco-g1, eco-r9 to eco-r18, eco-b1, eco-b2
=============================================================================================================

These runs took the rebuilt RTL of the late change (``eco/late_change.patch`` from commit 9d2486b) through
the slice's own synthesis, the logic patch on the closed slice (``make slice-eco-diff`` to
``slice-eco-equiv``, then ``slice-eco-logic-count``) and, once the count was well inside the target, the
layout stages. The start is the closed slice's routed database of the main tree (26,916 instances that
are neither fill nor taps). The share counts instances added or removed by name against the start
(``flow/filter_slice_eco/count_instances.py``), and the area is the cells' LEF outline
(``patch_cones.py`` for the logic patch, the instance lists for the routed slice).

The rebuilt RTL
---------------

State 11 is reported in way 0, so the patch keeps no way and writes no slot id. Stage A now finds an
EVICT entry only for the lookup's own core: the entry compare of each slot takes one more term, the
update's dirty EVICT counts only when its core is the lookup's, and stage B sends a lookup to wait only on
its own core's dirty EVICT, never a system snoop. A waiting slot is no older waiter while its core has an
EVICT entry on the lookup's line and the update register holds no EVICT_DONE of that core. That term reads
the slots' own lookup matches and states and a decode of the update's core and operation, and no line
compare against the update. Each core's evicting flag is the same OR of its slots' EVICT matches, with the
update in the register applied as in the wait decision (its dirty EVICT of the line sets the flag, its
EVICT_DONE clears it), and it is registered at stage B (``stage_b_evicting``). Stage B corrects it by its
own line compare against the update register, and stage C registers the result (``stage_c_evicting``).
A core whose compare misses then reads 11 in place of I. No existing register is renamed, and the two
line compares, the update decode and the slot matches are the closed design's own.

The changed RTL synthesizes to 24,152 cells and 4,292 registers (the frozen RTL: 23,942 and 4,276).

Logic patch
-----------

The decision patch (``decision_patch.py``) makes every change at the closed slice's own nets, and the
patch search behind it found no register input left to change in any run. Its report gives the gates of
each step, here for eco-l4::

    gates of step stage A's own core: 8
    gates of step entry and waiter pins: 201
    gates of step update's dirty EVICT: 6
    gates of step stage B wait: 5
    gates of step stage B evicting flags: 18
    gates of step stage C evicting flags: 22
    gates of step result state bits: 24

The sixteen registers come on top. The edit sweeps one gate (``_27791_``, which joined stage B's wait with
the system flag). By the register groups that they reach, the 300 new cells of eco-l4 sit in these cones:

=====  ==========  =========================================================
cells  area (um2)  cone
=====  ==========  =========================================================
157    14.35       stage A wait decision (slot states, woken bits, stage B
                   valid, system queue, result reservations)
63     6.91        stage A wait decision and stage B flags (each core's
                   EVICT term on the lookup's line)
26     4.02        stage B evicting flags, registers included
30     4.49        stage C evicting flags, registers included
24     4.20        result state bits (result store and port register)
=====  ==========  =========================================================

Every run was proved register by register against the changed RTL's netlist and as a whole against the
changed RTL (``slice-eco-paired``, ``slice-eco-equiv``), which ``tools/excerpts/slice_eco_rtl.txt`` quotes
for eco-l4.

Timing of the exemption
-----------------------

In eco-l1 the exemption was an AO222 and an AO221 over each core's matches, an OAI21 with the update's
decode and one gate at each waiter pin. Laid out (eco-r9), that term missed setup by 340 ps before any
repair, on the waiter paths into ``slot_woken`` and the system queue's head. The same timer gives the
start +30.8 ps at ``slot_woken[12]``::

    _26966_/Y (AND3x2_ASAP7_75t_L)          722.76 ^   slot 12's lookup match
    eco_decision_79/Y (AO222x2_ASAP7_75t_R)  782.08 ^
    eco_decision_80/Y (AO221x1_ASAP7_75t_R)  840.68 ^
    eco_decision_81/Y (OAI21x1_ASAP7_75t_R)  898.12 v
    eco_decision_82/Y (INVx1_ASAP7_75t_R)    956.12 ^
    eco_decision_88/Y (OR2x2_ASAP7_75t_R)   1003.16 ^   waiter pin
    table_unit.slot_woken[12]/D             1386.77     slack -339.66

The slots' line compares come as late as the update's, so taking the term off the update's line compare
does not take it off stage A's longest path. From eco-l2 each slot's EVICT match copies the last gate of
its lookup match with the EVICT state as one more input, so it comes at the level of the match, and one
OR5 per core feeds the waiter pins. From eco-l3 each pin takes that OR5 in one AOI21 or AO21, and in eco-l4
the OR5 is sized for its six loads. Repair then mends setup first by threshold swaps of the closed slice's
cells, which keep footprint and pins, then by sizes of the ECO's own cells, and only then by buffers, in
every round (``repair.tcl`` from commit c5818fe). Runs eco-r9 to eco-r12 had the older repair, with the
threshold swaps once ahead of one round.

======  ========================  ==========  =========  =================  ================  ==========
logic   exemption                 patch       layout     setup, before      after threshold   after the
patch                             share                  repair             swaps             rounds
======  ========================  ==========  =========  =================  ================  ==========
eco-l1  AO222, AO221, OAI21       229, 0.85%  eco-r9     -339.7 ps          -339.7 ps (22)    -154.7 ps
eco-l2  compare copies, NAND2     265, 0.98%  eco-r10    -238.8 ps          -111.5 ps (80)    -112.3 ps
eco-l3  as eco-l2, AOI21 at pins  299, 1.11%  eco-r11    -253.0 ps          -130.7 ps (37)    -135.3 ps
eco-l4  as eco-l3, OR5x2          301, 1.12%  eco-r12    -221.4 ps          -76.7 ps (89)     -69.6 ps
eco-l4  as eco-l3, OR5x2          301, 1.12%  eco-r13    -221.4 ps          -76.7 ps (89)     +2.6 ps
======  ========================  ==========  =========  =================  ================  ==========

The number in parentheses is the closed slice's cells that the first threshold pass swapped. Every route
over the whole slice moves slack by some 20 ps, so eco-l3 against eco-l2 is within that noise.

Routed ECO slice (eco-r13)
--------------------------

Run eco-r13 took two rounds: the first swapped 121 more cells, sized 92 of the ECO's own and added 108
setup buffers and 10 hold buffers (-19.6 ps), the second swapped 12 cells and added 32 hold buffers. Every
route was clean in one call. The count of the final database::

    added                                    450
    removed                                  1
    resized (not counted)                    204
    added and removed                        451
    share of the start                       1.68%
    limit                                    below 2.00%
    instance share PASS

=====================================  ====================  ====================
figure                                 start                 eco-r13
=====================================  ====================  ====================
setup, func, SS, routed timing script  +13.97 ps             +2.22 ps
hold, func, FF, routed timing script   +7.50 ps              +10.65 ps
instances, without fill and taps       26,916                27,365
cell area, macros left out             3,905.76 um2          3,954.99 um2 (+49.23)
SLVT cells                             266 (0.99%)           505 (1.85%)
cells moved                            n/a                   none
=====================================  ====================  ====================

The start's timing is the same script on the closed slice's own database and parasitics.

The sign-off command's frozen, equivalence and slack checks ran on eco-r13 (``signoff run
signoff/filter_slice_eco.toml --only``, each with its own output folder). Equivalence passed, and so did
slack, with 33 of 33 items and figures of +13.3 ps setup and +10.4 ps hold. The frozen check passed four
of five items and failed the fifth on the 33 exceptions that eco-r8's removed gates had needed, because
the rebuilt patch removes only ``_27791_``. With that one name left in the exceptions, the frozen check
passed all five items. It counts 450 cells added, 1 removed, 204 resized and none moved.

Reset gating at the slice's ports (R17)
---------------------------------------

Run eco-g1 added R17's gating to eco-l1 (``lk_ready`` and ``up_ready`` as their registers and the pin's
reset). By the count it fits: two AND2 gates, 231 instances (0.86%) and 27.69 um2. It cannot meet the
port budgets, though, because ``rst_n`` has 560 ps of input delay and both readies 560 ps of output delay,
so a path from pin to pin would need 1,120 ps of an 888.8 ps period. Synthesis reported it 290 ps short. The gating is therefore not in the patch, and R17 stays open at the slice's ports.

Function
--------

The ECO design's bench as it stands in ``eco/late_change.patch`` ran on the rebuilt RTL in the simulator
(run eco-b1), with the bench's stop after ten failures raised in a scratch copy outside the project so
that every mismatch was seen. The workload passed. Every other run failed only where that bench, built
for the first ECO design, expects the EVICT entry's way with state 11, and on two credit windows that
follow such a mismatch.

=================  ============================  ===========================================
run                mismatches in the way of 11   other failures
=================  ============================  ===========================================
workload           0                             none (PASS)
ordering           10                            none
pending            514                           none
system_queue       24                            none
backpressure       12                            one of those shown against its window's last
                                                 cycle, one credit window after it
reset              6                             none
late_change        34                            none
random, seed 1     6                             none
random, seed 2     8                             two credit windows after them
=================  ============================  ===========================================

The benches, cases and reference models that expect state 11 in way 0, which were not yet in
``eco/late_change.patch`` then, were applied with this RTL in another scratch copy (run eco-b2), unchanged.
All nine slice runs of the ECO design's description and all twelve runs of the top's description passed
in the simulator, the slice's workload with 1,000 lookups and 1,000 updates per kcycle and a result
latency of 5 cycles, and the top's filter run with a snoop latency of 9 cycles.

Not run
-------

The layout ran on the closed slice as it stands, whose power grid is about to change, so the layout
stages are to run again on the new closed slice. On this database the sign-off ran only its frozen,
equivalence and slack checks, and the ECO top, the flat timing and the slice's views were not run. The
runs of eco-b1 and eco-b2 were simulations of the RTL alone, with no coverage, mutants or netlist runs.


On the slice with twin straps (eco-r14 to eco-r18)
--------------------------------------------------

The closed slice was then built again with its twin straps over the RAMs (run pads-3, *Slice grid pads
on the RAM rails*), and ``make slice-eco`` ran on it unchanged. Its netlist and placement are those of the
first closed slice, but its routing and the names of its layout repair cells differ, and the patch search
now finds 36 gates to add and 4 to remove behind the decision patch, where it found none on the old
start (``_23535_``, ``_23538_`` and ``_23539_`` of the slice's synthesis and ``remap3754`` of its layout
repair). The frozen check's exceptions list these with ``_27791_``. The start has 27,149 instances
without fill and taps.

=======  ==========================================  ==============  ============  =========  ========
run      repair                                      routed setup,   held cells    share      sign-off
                                                     flow's timer    moved
=======  ==========================================  ==============  ============  =========  ========
eco-r14  three rounds                                -18.9 ps        1             1.92%      slack
                                                                                             -0.87 ps
eco-r14  as above, and a last threshold pass         +1.6 ps         1             1.92%      frozen
                                                                                             fails
eco-r15  held cells LOCKED through every round       -14.4 ps        0             2.06%      not run
eco-r16  held cells put back before legalizing       +0.8 ps         0             1.93%      slew
                                                                                             fails
eco-r17  as eco-r16, and a last round for slew       -9.1 ps         0             1.93%      top's
                                                                                             minimum
                                                                                             period
eco-r18  the slew round before the last threshold    +1.5 ps         0             1.93%      eco-s3,
         pass                                                                                eco-t3
=======  ==========================================  ==============  ============  =========  ========

Three rounds left the flow's own timer at -18.9 ps on a path from a slot's line register through the
patch's waiter term to the system queue's count, and the sign-off's slack check missed by 0.87 ps on one
endpoint (``table_unit.system_queue.count[1]``). A last threshold pass after the rounds swapped 37 more
start cells and brought the flow's timer to +1.6 ps, but repair had moved one closed-slice cell
(``_35220_``) by a site, which the frozen placement check failed. Holding the closed slice's cells LOCKED
through the whole round (eco-r15) kept them in place, but repair then needed 39 more buffers and missed
the share (2.06%). From eco-r16 the cells that repair moved go back to their places before the ECO's cells
are legalized. The sign-off of eco-r16 then failed on slew: the new register
``assembly.stage_c_evicting[7]`` drove its wire to 328.7 ps at two pins against 320 ps. Run eco-r17 ends
with a round of ``repair_design`` at a 2% slew margin, which added one buffer and routed two nets again::

    ECO last threshold pass: 4 start cells swapped, setup 0.7614364624023438, hold 9.105327606201172
    ECO round electrical: 1 cells new, resized or moved, 2 nets routed again
    ECO round electrical: setup -9.137840270996094, hold 5.955879211425781, 0 routing violations
    ECO held cells moved: 0

    added                                    519
    removed                                  5
    resized (not counted)                    240
    added and removed                        524
    share of the start                       1.93%

The slew round's route moved setup by 9.9 ps on the flow's timer, as every route over the whole slice
does. The slice's own sign-off reads it 18 ps better and passed its slack check (+9.0 ps, run eco-s2),
but the slice's timing views are written with the flow's timer, and the top with the ECO slice (run
eco-t2) failed a minimum period of the slice's clock pin by 9.6 ps::

    fail min_period/func/SS: -0.009553 ns (at least 0), slice_0/clk; 4 of 4 endpoints miss, by 0.03821 ns in all

Run eco-s2 itself ended ``SIGNOFF FAIL`` on its goals check alone, because it had read the pending
list before the row of the instance share was removed, and nothing failed under that row::

    fail pending/eco_instance_share: nothing fails under the pending row filter_slice_eco:goals:eco_instance_share: remove the row

Run eco-r18 therefore puts the slew round before the last threshold pass, which swapped 9 more start
cells and left the flow's timer at +1.5 ps (+1.28 ps on the slice's routed timing script, hold +5.02 ps
at FF), with 1.93% of the start's instances added and removed, as in eco-r17. Of the 519 added
instances, 16 are the new registers, 318 the patch's gates (282 of the decision patch and 36 of the
patch search) and 185 come from repair.

Sign-off of eco-r18 (eco-s3, eco-s4, eco-t3, eco-t4, flat-e2, targets-e2)
-------------------------------------------------------------------------

Run eco-s3 is ``signoff run signoff/filter_slice_eco.toml -j 4 --record`` on the routed database of
eco-r18, at commit 3b02e61. Every check passes::

    PASS  frozen       5 of 5 items passed, 210 s
            note: placement: frozen.except allows 5 changes
    PASS  slack        33 of 33 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS filter_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its record rows were lost from the working copy before they were committed, so run eco-s4 is the same
sign-off again on the same database, with its own output folder, and its rows are those of
``runs/signoff.csv``: ``SIGNOFF PASS filter_slice_eco: 29 passed``.

The top with the ECO slice was laid out by ``make top-eco`` (the ECO slice's views and GDS in the
frozen top's layout) and signed off beside eco-s3 in run eco-t3. Its power, drop and levels checks
could not run, because they read the ECO slice's sign-off report, which eco-s3 had not yet written::

    ERROR power        0 of 1 items passed, 1371 s
            error run: macro.report: there is no file build/signoff/filter_slice_eco/report.json

Run eco-t4 is the same sign-off after eco-s3 had ended: every check passes::

    PASS  power        4 of 4 items passed, 1232 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 3447 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS snoop_filter_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of the ECO design (run flat-e2, ``make -j 4 flat-timing-eco`` on eco-s3 and eco-t3's
parasitics) passes in both modes at SS and FF, with +9.96 ps of setup at SS and +4.90 ps of hold at
FF. ``make check-targets-eco`` (run targets-e2): 14 of 15 items pass. The slice's utilization is 53.63% (7,837 um2 of
cells, taps and RAMs), against 53% to the whole percent, and stands in the pending list. The closed slice
with twin straps has 53.25% (run targets-4), so the outline left the ECO 36 um2, and the ECO adds 55.5
um2: 40.7 um2 in the patch's 334 cells and 15.2 um2 in the 185 repair cells. SLVT is 1.6% of the slice's
cells, the channels stay at 10.8 um and the summed drop is 1.93% on VSS.

The ECO design's hand-off views (``make eco-handoff``) were not written in these runs.

=====================================  ======================  ======================
figure                                 eco-s1 (first patch)    eco-s3 and eco-t4
=====================================  ======================  ======================
instances added and removed, sign-off  4.75%                   1.90%
slice setup, SS / hold, FF             +16.9 / +8.7 ps         +15.1 / +4.9 ps
slice utilization                      53.93%                  53.63%
slice static drop                      0.56%                   0.36%
slice power, workload                  115.2 mW                115.0 mW
top setup, SS / hold, FF               +16.7 / +9.7 ps         +15.0 / +8.9 ps
flat setup, SS / hold, FF              +16.91 / +8.69 ps       +9.96 / +4.90 ps
=====================================  ======================  ======================

