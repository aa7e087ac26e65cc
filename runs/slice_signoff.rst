Slice sign-off, runs slice-s1 to slice-s3
=========================================

The slice was judged by the sign-off command on its routed database, with ``signoff/filter_slice.toml``
pointing at the synthesized netlist, ``build/flow_slice/routed.def`` and ``6_final.gds``. Run slice-s1
judged the layout of slice-r2 whole, slice-s2 judged the layout of slice-r3 for the three groups that
had failed in the layout's and configuration's part, and slice-s3 judged slice-r3 whole (see
`Slice clock tree and routing <slice_route.rst>`_ for both layouts).

First run (slice-s1)
--------------------

``signoff run signoff/filter_slice.toml -j 4 --out build/signoff/filter_slice.full`` ended in SIGNOFF
FAIL, with 22 groups passed and these items failed::

    FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]] what =
                       "unread_input": test_mode, up_data[10], up_data[11]
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between:
                       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  ir           fail drop/VDD: 2.132 % (at most 1), 14.9 mV at tags.g_macro[7].ram.macro
                       fail drop/VSS: 2.438 % (at most 1), 17.1 mV at tags.g_macro[11].ram.macro
    FAIL  bench        fail run/test=pending: BENCH FAIL cycle 35267: update op 0 core 2 line
                       00003c0100 finds no open entry to retire
    ERROR coverage     error run: run test=pending of slice_tb does not pass
    FAIL  gatesim      fail synth/test=pending, final/test=pending (the same bench failure)
    ERROR record       runs/signoff.csv has no row for filter_slice

Slack, clocks, routing, DRC, LVS, equivalence, crossings and mutants passed, with +38.6 ps of setup at
SS and +9.2 ps of hold at FF.

Diagnosis and fixes
-------------------

The three unread inputs are unread by design. The slice has no reset synchronizer, so ``test_mode``
reaches it only to keep the port list uniform, and ``up_data[11:10]`` are the two slice bits of the
update's line, which are the same for every update that the top sends to this slice. The lookup's
slice bits stay in use, because replays rebuild the line from them. The configuration now lists the
three under ``[[allow]]`` with that reason.

The ``scan_out`` ports were driven straight by the AND gates that hold them low outside shift. The
flow buffers the ports before the chains are stitched, so these gates never got a buffer. The chain
stitching now adds a BUFx2 behind each gate.

The drop had two causes in the grid, both described with the trials in the route record. The ground
strap above each M6 band was lost, so VSS had 9 feeds on M6 against 14 for VDD, and the M5 straps were
too thin for the 6 mW that each tag RAM draws through them. The band clearance went from 0.1 to 0.3 um,
and the M5 straps from 0.12 um every 5.4 um to 0.216 um every 2.7 um.

The bench failure was in the working copy of the slice testbench and its cases, which were being
changed at the time of slice-s1. It had nothing to do with the layout (the same run fails on the RTL),
and it was gone in slice-s3, which ran on the committed bench of commit a30430c. The record item only
asks for a recorded run, which slice-s3 wrote with ``--record``.

Reruns
------

Run slice-s2, ``--only structure,electrical,ir --out build/signoff/filter_slice.fix1`` on slice-r3,
passed all three groups. Run slice-s3, the whole check again with ``--record --out
build/signoff/filter_slice.full2``, ended in SIGNOFF PASS with 28 groups passed. Frozen, antenna (the
kit has no antenna rules), rebuilt, levels, faults and record were not applicable. The record item wrote
15 figures to ``runs/signoff.csv`` and compared none, since the file was new.

=======================  ====================  ====================
figure                   slice-s1 (slice-r2)   slice-s3 (slice-r3)
=======================  ====================  ====================
setup slack, func SS     +38.6 ps              +29.6 ps
hold slack, func FF      +9.2 ps               +10.4 ps
clock latency / skew     191 / 8.9 ps          192 / 13.7 ps
port skew                4.3 ps                4.6 ps
clock slew               24.8 ps               25.3 ps
static drop              2.44% (VSS)           0.55% (VSS), 0.55% (VDD)
power                    114.6 mW              114.7 mW, 99.9 of it in the RAMs
utilization              53.75%                53.73%
placed cells             26,913                26,835
router violations        0                     0
failed groups            7                     0
=======================  ====================  ====================

The worst setup path of slice-s3 starts at the ``rs_ready`` pin and ends at the result queue's read
index, and the worst hold path ends at a pending-table line register (+10.4 ps at FF).

What was not checked or stays open
----------------------------------

Every path that touches a tag RAM rests on its typical-only Liberty with the 10% derate, so those
slacks and the macro power (3 mW of ``macro_mw`` per RAM plus the Liberty's own) are estimates. The
DRC deck ran on 36 of the die's 156 windows and left 29,873 markers in 9 rules that stock blocks also
break. The kit has no antenna rules and no LVS deck, so LVS traced metal to cell pins only. Equivalence
and the RTL check hold ``scan_en`` and ``test_mode`` at 0 and leave the ``scan_out`` ports out. The
mutants group passed but names three survivors in the system queue and the clock gate wrapper. They
were looked at later: none can reach an output, so no test kills them (see *Danburite-SF snoop
filter*, section Verification). Flat timing with the top was not run here (see run flat-2). The scan shift and the
four-state reset simulation passed on the routed netlist (see the route record).
