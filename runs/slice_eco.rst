Slice ECO layout and sign-off, runs eco-r2 to eco-r8 and eco-s1
===============================================================

These runs took the late change (``eco/late_change.patch``) into the closed slice as an ECO on its
routed database, with ``make slice-eco``: synthesis of the patched copy, the logic patch on a netlist of
the routed slice, its proofs, the edit with placement of the new cells and routing, timing rounds on the
same database, the final stage and the views. The start is the routed slice of the frozen design,
rebuilt at commit 83951e3 (69,726 instances, 26,916 of them neither fill nor taps). Timing in the table
is the flow's own timer on extracted wires at SS (setup) and FF (hold), and in the last run also the
slice's routed timing script with the sign-off constraints. The share counts instances added or removed
by name, without fill and taps (``flow/filter_slice_eco/count_instances.py``), against fewer than 2% of
the start.

==========  ==================================  ============  ==================  =================  ========
run         patch                               patched       after the rounds    route              share
==========  ==================================  ============  ==================  =================  ========
eco-r2      patch search alone                  -361.9 ps     -156.3 ps, hold      2,993 violations   not
            (1,156 gates, 48 registers,                       +6.1 ps (5 rounds)  left, extraction   reached
            218 gates removed)                                                    refused
eco-r3      decision patch (121 gates) and      not laid out  not laid out        not laid out       not
            patch search (899 gates)                                                                 reached
eco-r4      decision patch with the slot id     -522.5 ps     +8.1 ps, hold       clean in one call  7.67%
            bits (229), patch search (605)                    +14.0 ps            each time
eco-r5      stage B registers by rule           not laid out  not laid out        not laid out       not
                                                                                                     reached
eco-r6      as eco-r5, rare nets checked;       -477.6 ps     -64.1 ps, hold      clean              5.12%
            patch search (278)                                +0.3 ps
eco-r7      as eco-r6; exact copies by name     -478.8 ps     +11.1 ps, hold      clean              5.14%
            (307)                                             +10.0 ps
eco-r8      as eco-r7; drivers by fanout,       -208.7 ps     +3.9 ps, hold       clean              4.97%
            gates at their registers                          +8.7 ps
==========  ==================================  ============  ==================  =================  ========

Patch search alone (eco-r2)
---------------------------

The patch search (``cone_diff.py``) matches nets of the changed RTL's netlist with nets of the routed
slice by their values over random patterns, and copies the cones of every changed register input down
to nets that it finds. Synthesis had built the stage A decision of the changed RTL in another shape, so
the search found the line compares but none of the per-slot terms behind them, and rebuilt the entry
and waiter decision of all 40 slots (a cone of 447 gates) behind them::

    _24040_/Y (AND2x6_ASAP7_75t_SL)      684.42 ^   update's line equals the lookup's
    eco_300/Y (NOR2x1_ASAP7_75t_L)        764.24 ^
    ...                                             nine more gates of the patch
    eco_576/Y (INVx1_ASAP7_75t_SL)       1275.09 ^   fanout 27, 301 ps of slew
    table_unit.slot_woken[33]/D          1384.35     slack -361.88

Five rounds of repair brought setup to -156 ps with 856 setup and 279 hold buffers in the first round
alone. The route calls over the existing wires swung between 85 and 7,172 violations and ended at 2,993,
and the final stage's extraction stopped on 704 faults of the layout and kept no parasitics. The patch
alone came to 1,422 added and removed instances, 5.3% of the slice.

Decision patch (eco-r3 to eco-r8)
---------------------------------

``flow/filter_slice_eco/decision_patch.py`` now patches the stage A and B decisions at the closed
slice's own gates, at pins that come early from registers. Where a slot's state enters the entry
decision (the OA331 gate of each slot in most cases), another core's EVICT state is made to read as a
free slot, with one AND2 or OA21 gate a slot from the lookup's own-core decode. Where the WAIT state
meets a slot's older flag and lookup match, a waiting slot counts only while it is woken or the update
wakes it. The update's dirty EVICT term of the entry decision takes the own-core compare, stage B's
slot-or-system term takes the own-core compare and no system snoop, and the three readers of stage B's
system wait are tied low. Each rewiring is taken only where a simulation of the whole slice on four
sets of patterns shows it mending register inputs and spoiling none, and the entry decision's own nets
must move only towards the changed RTL's function. Run eco-r3 (this part alone, 121 gates) was proved
equal to the changed RTL register by register and as a whole, and the patch search behind it rebuilt no
stage A input.

Bits 1:0 of each slot's id take the update's way where the slot's line takes the update's line: the
gate's hold input takes the line's own hold term, and one AO31 a bit adds the way (80 bits, eco-r4).
From eco-r5 the 24 new stage B registers are built by rule from each slot's lookup match, EVICT state
and retire term, with the way of the highest hit. In eco-r5 a retire net that agreed with the RTL on
two sets of patterns was wrong on rarer ones, and the patch search failed its own fresh patterns five
times; from eco-r6 such seldom true nets are checked on every set, or built from the retire kind.

Run eco-r6 failed both proofs (``assembly.stage_c_evicting[0]`` data differs, then ``rs_data[39]``):
with stage B's register in the start, the patch search's exact copy of stage C took stage C's evicting
flag for that register, whose values it equals on all but rare patterns. Exact copies now never take a
gate's net for a leaf of the same values, and eco-r7 and eco-r8 were proved.

Timing rounds and route (eco-r4 to eco-r8)
------------------------------------------

A detailed route over the existing wires stalled (eco-r2), while a route of the whole slice from its
guides takes seconds in the slice's own flow. Every ECO route now takes all signal wires off first; from
eco-r4 every route was clean in one call. Each round then moves slack on untouched paths too (eco-r6
went from +3.7 to -64.1 ps in a round that sized 31 cells), so the rounds stop once setup and hold are
met. Repair sizes before it buffers, and pads hold only where it misses: the closed slice's own ends that
met hold by 5.4 to 10 ps had taken 339 hold buffers in eco-r4.

In eco-r6 the slot id gates, placed at the middle of their inputs, drove 18 fF of wire into their
registers and missed by 64 ps; from eco-r8 a gate that feeds a register's data pin starts at that
register. In eco-r7 an INVx1 drove the woken-now term into 33 waiter gates (278 ps, -479 ps at the
start of repair); sized by fanout in eco-r8 the start was -209 ps. One held cell (``_36416_``) moved a
site in eco-r7, which the trial sign-off's frozen placement check failed; repair now moves no cell and
places nothing again.

Figures of the final run (eco-r8)
---------------------------------

=====================================  ======================================
figure                                 eco-r8
=====================================  ======================================
outline                                127.44 x 118.8 um, as the start
pins and pin order                     as the start (abstract equal to the
                                       frozen one, ``top-eco-same-abstract``)
macro placement                        as the start (16 tag RAMs)
cells moved                            none (the frozen check lists only the
                                       34 removed gates)
instances added                        1,304 (468 + 307 gates and 48
                                       registers of the patch, 481 buffers
                                       and hold buffers of repair)
instances removed                      34
share of the start                     4.97%, against fewer than 2% (missed)
setup, SS, routed                      +3.64 ps (func), +26.35 ps hold at SS
hold, FF, routed                       +8.70 ps
routing violations                     0
=====================================  ======================================

The latency bounds are those of the frozen slice: the patch adds no register stage on any path from an
input port to the result port (the two new register ranks run beside stage B and stage C), and the
patched bench measures 5 cycles (run eco-f5).

The share target is missed. The patch itself adds 823 instances and removes 34 (3.2%), and repair adds
481, most of them on paths behind the waiter's woken-now term, which now comes after the update's line
compare (661 ps) where the WAIT state came from a register. What is left to try: take the woken-now
term into the waiter decision after its OR tree, with the woken slots' eligible nets at the waiter
gates (no gate a slot), and build stage C and the result bits by rule as stage B is. By the counts
above that leaves the patch near 2.5%, so the RTL patch as written cannot meet the target by layout
alone.

Sign-off of eco-r8 (eco-s1)
---------------------------

``signoff run signoff/filter_slice_eco.toml -j 4 --record`` on the routed slice of eco-r8, at commit
6546802 with the pending rows of this record, ended SIGNOFF OPEN. Every check passed but goals, where
the instance share is open on its pending row; the run wrote the ECO slice's first rows into
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  bench        12 of 12 items passed, 855 s
    PASS  slack        33 of 33 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  rtl          6 of 6 items passed, 1952 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail eco_instance_share: 0.047497 (at most 0.02) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN filter_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
    rebuilt, levels, faults, record

The trial sign-off of eco-r7 (stopped after its timing checks) had failed frozen placement on the cell
that moved and on the fill pattern that matched no change; both are gone in eco-s1, where the command
counts 1,304 cells added, 34 removed, none moved and none resized. Its share divides by the 28,170
cells that it counts as placed, 0.0475, where the project's script divides by the start's 26,916.

=============================  ====================  ====================
figure                         closed slice,         ECO slice, eco-s1
                               slice-s4
=============================  ====================  ====================
setup, func, SS                +19.6 ps              +16.9 ps
hold, func, FF                 +8.4 ps               +8.7 ps
utilization (target 53%)       52.96%                53.93%, missed
cell area                      3,905.8 um2           4,048.3 um2
static drop (VDD)              0.56%                 0.56%
power, workload                114.7 mW              115.2 mW
bench result latency           5 cycles              5 cycles
lookups and updates            1,000 and 1,000 per   1,000 and 1,000 per
                               kcycle                kcycle
=============================  ====================  ====================

The mutants check passed with the three survivors of run eco-f5, which `ECO function checks
<eco_function.rst>`_ describes: the inverted clock of tag macro 12's write gate, ``!stage_a_system``
stuck at 0 on a slot of a core other than 0, and ``stage_b_wait & stage_b_system`` stuck at 0.

