Whole sign-off runs, slice-s5, top-s7, clean3, rel1, rel2, rel3 and rel4
========================================================================

These runs took both levels from RTL to GDS and through the sign-off command and the project's own
checks in one pass, with no stage taken from an earlier build. Both sessions ran on one machine of 15
cores, with other work beside them.

Runs slice-s5 and top-s7
------------------------

The build folder of commit 83951e3 was empty at the start, on a machine that had just been replaced.
The stages were those of ``make signoff``, started by hand so that the top's sign-off could write the
record: the slice from RTL to GDS (3 min 8 s), then the slice's sign-off with its equivalence proof and
scan shift (28 min 42 s, ``-j 4``) beside the top's layout with its scan shift (33 min 29 s, eight
threads), then the top's sign-off with ``--record`` (78 min 31 s, ``-j 8``), then ``make
signoff-own-checks`` (18 min 16 s). The verdict lines::

    SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures are those of slice-s4 to the last digit: setup +19.6 ps at SS, hold +8.35 ps at
FF, 52.96% utilization, 0.556% drop, 114.6 mW, mutants 93.3% and 95%. The top's layout is the first on
the reset-gated RTL of commit 2cbc65a and the first with the clock tree of run top-c4: setup +22.9 ps
(SS), hold +9.7 ps (FF), 0 router violations, 57,260 placed cells. Its only open item is the drc rule
M4.W.3, 1,286 markers on the pending list, and ``make drc-nested-macros`` placed all 1,286 on the M4
pins of the RAMs inside the slices. Its mutant check took 4,171 s of the run, against 922 s in the CI
trial of commit eb29ad6, because the workload now runs 16 windows.

The record check compared nothing, since ``--record`` wrote the top's figures instead. Commit 25955df
holds them. Against the record of top-s5, two figures had moved by more than the check's 2%: the
excepted endpoints (3,022 to 3,140, all on the reset pins in shift, see *Timing exceptions of the
top*) and the system port's rates from top:snoop_rate, which top-s5's record did not have. Power went
from 500.0 to 506.0 mW with the workload's new activity, the lookups per 1,000 cycles from 3,967 to
3,982.

The own checks all passed: the four-state reset runs (``make xcheck``), the nested-RAM drc check,
``make check-targets`` (SLVT share 1.0% and 12.7%, channels 10.8 um, drop 0.556% and 1.582%, summed
2.134%), the hand-off views, flat timing of both levels (worst setup +22.95 ps at SS, worst hold +9.69
ps at FF, both modes) and the clock report (*Top clock tree balance*, section After).

Run clean3
----------

Run clean3 is ``make signoff NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10`` in a fresh clone of commit 25955df
with an empty build folder, and with only PATH, HOME and the kit's variables in the environment. It
started at 13:45:24 and ended at 15:57:06 UTC, 7,902 s (2 h 11 min 42 s), with exit status 0. The
slice reached GDS at 13:47:42, its sign-off ended at 14:17:50, the top reached its routed DEF at
14:24:41, the top's sign-off ended at 15:40:02, and the own checks took the rest. A CI trial ran beside
it at the lowest priority, and the slice ECO's runs beside both. The verdict lines::

    SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN snoop_filter (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Both routed DEFs are the same, byte for byte, as those of slice-s5 and top-s7, and so are the
figures. The top's record check now passed against the rows that top-s7 wrote (22 items). Its one
open check::

    OPEN  drc          3 of 4 items passed, 4469 s

is the rule M4.W.3 on the pending list (1,286 markers). The equivalence proof of the placed slice
against its RTL (``make slice-equiv``) ended equivalent with exit status 0 (its line is in
``tools/excerpts/clean3_slice_equiv.txt``), and the other own checks that followed gave::

    SCAN SHIFT PASS: 4276 flops on 4 chains
    TOP SCAN SHIFT PASS: 29452 flops on 20 chains
    XCHECK PASS                             (five runs: slice RTL, netlist and placed; top RTL and netlist)
    PASS  all 1286 M4.W.3 markers lie on M4 pins of the 16 RAMs in each of 4 slices
    PASS  0 of 15 target items failed
    FLAT TIMING PASS
    CLOCK REPORT COMPLETE

The hand-off views of both levels were written, each manifest naming commit 25955df. The slice's and
the top's checks, as the command printed them:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  macros       7 of 7 items passed, 412 s
    PASS  crossings    2 of 2 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 662 s
    PASS  electrical   13 of 13 items passed, 816 s
    PASS  parasitics   3 of 3 items passed, 819 s
    PASS  coverage     3 of 3 items passed, 820 s
    PASS  corners      11 of 11 items passed, 821 s
    PASS  slack        33 of 33 items passed, 821 s
    PASS  routing      6 of 6 items passed, 993 s
    PASS  exceptions   3 of 3 items passed, 1177 s
    PASS  constrained  19 of 19 items passed, 1177 s
    PASS  clocks       10 of 10 items passed, 1177 s
    PASS  sdc          20 of 20 items passed, 1178 s
    PASS  bench        11 of 11 items passed, 1318 s
    PASS  power        3 of 3 items passed, 1324 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  gatesim      16 of 16 items passed, 1629 s
    PASS  rtl          6 of 6 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  mutants      2 of 2 items passed, 1786 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

and the top's:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    6 of 6 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 730 s
    PASS  lvs          7 of 7 items passed, 1444 s
    PASS  electrical   13 of 13 items passed, 1474 s
    PASS  parasitics   3 of 3 items passed, 1474 s
    PASS  slack        36 of 36 items passed, 1479 s
    PASS  corners      11 of 11 items passed, 1479 s
    PASS  bench        16 of 16 items passed, 1847 s
    PASS  rtl          6 of 6 items passed, 1977 s
    PASS  power        4 of 4 items passed, 2126 s
    PASS  coverage     3 of 3 items passed, 2220 s
    PASS  routing      6 of 6 items passed, 2307 s
    PASS  ir           2 of 2 items passed, 2477 s
    PASS  macros       11 of 11 items passed, 2508 s
    PASS  gatesim      24 of 24 items passed, 2587 s
    PASS  exceptions   3 of 3 items passed, 3144 s
    PASS  constrained  19 of 19 items passed, 3146 s
    PASS  clocks       16 of 16 items passed, 3146 s
    PASS  sdc          21 of 21 items passed, 3148 s
    PASS  mutants      2 of 2 items passed, 3997 s
    OPEN  drc          3 of 4 items passed, 4469 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s

Not run in clean3: the ECO design's steps, which ``make signoff`` did not hold at commit 25955df, the
Murphi models (``make model``) and ``make mutant-proofs``.

Run rel1, release 1.0
---------------------

Run rel1 is ``make signoff NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10`` in a fresh clone of commit fbcfe02
with an empty build folder, and with only PATH, HOME and the kit's variables in the environment, on a
machine with nothing else running. It is the first run of the four phases of ``make signoff``, which
take the ECO design beside the closed one. It started at 23:54:17 and ended at 03:13:01 UTC, 11,924 s
(3 h 18 min 44 s), with exit status 2, as expected from the ECO slice's utilization and, beyond that,
from the closed top's mutant check (below).

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - slice to GDS
     - 23:57:20
   * - ECO slice layout, beside the next two
     - 00:06:39
   * - slice sign-off, then its equivalence proof and scan shift
     - 00:27:22 (verdict)
   * - top to its routed DEF, then its scan shift
     - 00:58:24 (DEF)
   * - ECO slice sign-off
     - 01:28:33
   * - top sign-off
     - 02:00:35
   * - closed design's own checks (reset runs, targets, hand-off, flat timing, clock report)
     - about 02:25
   * - top with the ECO slice and its sign-off
     - 02:53:14
   * - ECO design's own checks and hand-off
     - 03:13:01

The verdict lines::

    SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS snoop_filter_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check did not judge the design. Its bench did not start, and the sign-off command
gave this item::

    the bench did not start: prlimit: failed to execute
    /var/cache/danburite/rel1/signoff/snoop_filter/mutants/bench0/test=workload.sh: Text file busy

The file is the command's own copy of the bench script in its output folder. "Text file busy" is
the system's refusal to run a file that a process still holds open for writing, which points to a race
inside the command's mutant runner. It was seen once, in this run, and no earlier run record mentions
it. Every other check of the top passed, and its figures equal top-s8's to the last digit: setup +18.8 ps (SS), hold +8.9 ps (FF), 506.2 mW, drop 1.58%, 60,881 placed cells, 0 router
and 0 drc violations.

Run rel1-top2 is the top's sign-off again on the same build, as ``make signoff-top`` runs it but with
its own output folder (``signoff run signoff/snoop_filter.toml -j 10 --out
build/signoff/snoop_filter_rerun``, 02:53:25 to 03:40:20 UTC), started when rel1's last phase
began, beside it. It gave::

    PASS  mutants      2 of 2 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 2804 s
    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutant check caught 28 of 30 mutants (93.3%, at least 85%) and 16 of 20 control mutants (80%,
at least 70%, two more proved equivalent), and its record check held 22 figures to the rows of top-s8
in ``runs/signoff.csv``. The run took 2,815 s beside the last phase of rel1.

The routed DEFs of the slice, the top and the ECO slice in rel1 are the same, byte for byte, as those
that the step runs built on the twin-strap slice (pads-3, top-s8 and eco-r18), and the figures of both
levels and of the ECO design equal those of slice-s6, top-s8, eco-s3 and eco-t4. The ECO on the rebuilt closed slice added 519 instances and removed 5 (1.90% by the sign-off's
count, against fewer than 2%), and the ECO slice's frozen check found 0 changes in each of its items. The own checks
gave::

    SCAN SHIFT PASS: 4276 flops on 4 chains
    TOP SCAN SHIFT PASS: 29452 flops on 20 chains
    XCHECK PASS                             (five runs: slice RTL, netlist and placed; top RTL and netlist)
    PASS  0 of 15 target items failed       (closed design)
    FLAT TIMING PASS                        (closed design: setup +18.83 ps at SS, hold +8.89 ps at FF)
    CLOCK REPORT COMPLETE
    FAIL  1 of 15 target items failed       (ECO design)
    FLAT TIMING PASS                        (ECO design: setup +9.96 ps at SS, hold +4.90 ps at FF)

The ECO design's one missed target is its slice's utilization, 53.63% against 53% to the whole
percent, which stands in the pending list with its cause. The equivalence proof of the placed slice
(``make slice-equiv``) ended equivalent. The top bench run on the ECO's RTL (``make
eco-function-top``, design and bench checks) passed. The hand-off sets of both designs were written
(``build/handoff/`` and ``build/handoff/eco/``), each manifest naming commit fbcfe02, and the ECO's
manifests name their sign-off reports, both PASS.

Not run in rel1: the Murphi models (``make model``, ``make model-flaws``), ``make mutant-proofs``,
and drc draws on other windows than those of the sign-off's own seed. The ECO slice's design, bench,
coverage and mutant checks (``make eco-function-slice``) ran inside its sign-off.

Further drc draws, slice-d2, slice-d3 and top-d2
------------------------------------------------

The sign-off command runs its drc deck on 36 of the slice's 156 windows of 10 um and on 186 of the
top's 930, drawn from the run's seed. On the slice of slice-s5 (the same layout as clean3's), ``signoff
run signoff/filter_slice.toml --only drc --seed N`` with N = 2 (slice-d2) and 3 (slice-d3) drew 36
windows each, and both passed::

    PASS  drc          3 of 3 items passed, 750 s
    PASS  drc          3 of 3 items passed, 792 s

The windows that each draw took were not read, so how many of the 156 the three draws cover together
is not known. Seeds 4 and 5 of the slice were not run.

On the top of top-s7, the same with seed 2 (top-d2, ``-j 6``, 3,382 s) drew another 186 windows. Only
rule M4.W.3 failed, with 1,016 markers, and every other rule passed::

    OPEN  drc          3 of 4 items passed, 3382 s

``flow/drc_nested_macros.py`` (the script of ``make drc-nested-macros``), pointed at that run's
markers, placed all of them on the M4 pins of the RAMs inside the slices::

    PASS  all 1016 M4.W.3 markers lie on M4 pins of the 16 RAMs in each of 4 slices

On rel1's layout, which has the twin straps, three more draws ran after the release run with
``--only drc`` and their own output folders: seed 3 on the top (rel1-d3, ``-j 8``) and seeds 4 and 5 on
the slice (rel1-d4 and rel1-d5, ``-j 3``), side by side. All three passed::

    PASS  drc          3 of 3 items passed, 2593 s      (top, seed 3, 186 of 930 windows)
    PASS  drc          3 of 3 items passed, 1000 s      (slice, seed 4, 36 of 156 windows)
    PASS  drc          3 of 3 items passed, 874 s       (slice, seed 5, 36 of 156 windows)

The release's layout has thus had three draws on the slice (rel1's own, and seeds 4 and 5) and two
on the top (rel1's own, which rel1-top2 repeated without ``--seed``, and seed 3). How far the draws
overlap was not read, so the share of windows that the deck has seen is not known.

Run rel2, the readies gated by rst_n
------------------------------------

Run rel2 is ``make signoff NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh
clone of commit a9e1c87 with an empty build folder and only PATH, HOME and the kit's variables in the
environment. It started at 03:20:48 UTC and was stopped at 04:57, after the top's sign-off and the
closed design's own checks, once the top's drc had failed on the slice's grid. The ECO top's sign-off
was stopped before its verdict, and the ECO design's own checks did not run. The clone has no lock
beside it, so the lock check had nothing to compare (``signoff lock`` passes in the project), and with
``--record`` the record check wrote the figures instead of comparing them. The verdicts::

    SIGNOFF OPEN filter_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF FAIL filter_slice_eco (not signed off): 24 passed; failed: bench, gatesim; open: coverage, mutants
    SIGNOFF FAIL snoop_filter (not signed off): 26 passed; failed: drc; open: levels

The slice and the ECO slice are open on the locked bench's check of reset edges alone (see *Slice ports
at reset edges*). The ECO slice failed because its bench and netlist runs carry ``cases=slice`` in their
names, which the pending rows did not match. With the rows widened (commit 39b931e), its sign-off ran
again on rel2's build with the same command and gave::

    SIGNOFF OPEN filter_slice_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The top's drc failed on one rule in its drawn windows::

    rule/M4.W.5 fail 906 of 'Min. horizontal width of M4 : 44nm' at (146.14, 66.26) in snoop_filter, ...

Each marker is the M4 pad of a twin strap's rail via inside a slice, 24 nm wide, which the one-track
twins of the area recovery brought in. The RAM's rail is only in its abstract, so in the GDS the pad
stands alone. The slice's own drc, on 36 of its 156 windows, drew none of them. The M4 and V4 rules of
the flow's KLayout deck run flat on the whole slice GDS found 3,552 M4.W.5 markers on rel2's slice and
none on the slice of commit 0fe9e24, whose pads are widened to 72 nm squares after detailed routing.
Drawn at 72 nm in the grid step instead (commit 7934557), the pads changed the global router's view and
so the repairs after it, and the ECO's patch search then found a patch on that slice that its paired
proof rejected (``NOT VERIFIED (INCONCLUSIVE: unmatched-registers)``), so that form was dropped. With
the widening after routing, the slice's routed DEF differs from rel2's only in those vias, and the
same deck rules find M4.S.3, M4.S.4 and M4.S.5 markers in the same numbers on both (70, 46 and 3,244).

The closed design's own checks passed in rel2: the four-state runs (5), ``make port-reset`` (3),
``make check-targets`` (15 of 15) and flat timing (setup +32.82 ps at SS, hold +8.86 ps at FF, both
modes).

=====================================  ==============  ==============  ==============
figure (sign-off)                      slice           ECO slice       top
=====================================  ==============  ==============  ==============
setup, SS (ps)                         +35.45          +1.46           +34.00
hold, FF (ps)                          +9.91           +8.97           +8.86
placed cells                           27,057          27,591          56,837
cell area (um2)                        3,900.7         3,957.0         9,459.1
ECO instance share                     n/a             1.95%           n/a
power, workload (mW)                   114.6           114.9           505.2
=====================================  ==============  ==============  ==============

From check-targets: slice utilization 52.92%, SLVT share 2.1% in the slice and 18.4% at the top,
static drop 0.513% and 0.504% in the slice and 1.528% and 1.582% at the top (VDD and VSS).

Run rel3, the twin pads widened after routing
---------------------------------------------

Run rel3 is ``make signoff NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh
clone of commit 0fe9e24 with an empty build folder and only PATH, HOME and the kit's variables in the
environment, on a machine with nothing else running. It started at 05:12:40 UTC and ended at 07:42:14,
8,974 s (2 h 29 min 34 s), with exit status 0. It is shorter than rel1 because the slice's coverage and
mutant checks stop at once on run test=reset. As in rel2, the lock check had nothing to compare in the
clone, and ``--record`` wrote the figures, which ``runs/signoff.csv`` now holds. The hand-off manifests
name ``0fe9e24-dirty``, because the record had changed that file in the clone. The verdicts::

    SIGNOFF OPEN filter_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN filter_slice_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN snoop_filter (not signed off): 27 passed; open: levels
    SIGNOFF OPEN snoop_filter_eco (not signed off): 27 passed; open: levels

Each slice is open on the locked bench's check of reset edges alone, and each top on its levels check,
which is open because its slice's run is. Every other check passed, the top's drc among them, on its
186 windows. The sign-off command's "Text file busy" did not occur. The top's mutants caught 28 of 30
and 16 of 20, the ECO top's 28 of 30 and 18 of 20.

The project's own checks all passed: the four-state runs (5), ``make port-reset`` (3) and ``make
eco-port-reset`` (3), ``make check-targets`` and ``make check-targets-eco`` (15 of 15 each), flat
timing of both designs, the clock report, the ECO top's design and bench checks in the patched copy,
and both hand-off sets. Flat timing gives setup +32.82 ps at SS and hold +8.86 ps at FF for the closed
design and +20.00 and +8.86 ps for the ECO design, both modes. The ECO's layout removed the same two
cells as in rel2, so the frozen check passed on its list.

=====================================  ==============  ==============  ==============  ==============
figure                                 slice           ECO slice       top             ECO top
=====================================  ==============  ==============  ==============  ==============
setup, SS (ps)                         +35.45          +1.46           +34.00          +34.00
hold, FF (ps)                          +9.91           +8.97           +8.86           +8.86
placed cells                           27,057          27,591          56,837          56,837
cell area (um2)                        3,900.7         3,957.0         9,459.1         9,459.1
utilization                            52.92%          53.31%          n/a             n/a
SLVT share                             2.1%            3.0%            18.4%           18.4%
static drop VDD, VSS                   0.513%, 0.504%  0.513%, 0.504%  1.528%, 1.582%  1.531%, 1.585%
ECO instance share                     n/a             1.95%           n/a             n/a
power, workload (mW)                   114.6           114.9           505.2           506.1
=====================================  ==============  ==============  ==============  ==============

Every figure of rel3 that rel2 also measured equals rel2's. The top's excepted endpoints are 4,004,
against 3,140 in release 1.0's record; the rise was not traced.

Run rel4, the locked slice bench's corrected reset-edge check
--------------------------------------------------------------

Run rel4 is ``make signoff NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh
clone of commit b51b778 with an empty build folder and only PATH, HOME and the kit's variables in the
environment. Commit b51b778 takes the lock's slice bench, whose reset-edge check now reads the readies at
the rising edge, and removes the four pending rows of that check, and with them the pending list; the
design, flow and layout scripts are those of commit 0fe9e24 (run rel3). The clone stood beside the
lock this time, so the lock check compared it. The run started at 08:53:38 UTC and ended at 11:29:13,
9,335 s (2 h 35 min 35 s), with exit status 0; it is longer than rel3 because the slice's coverage and
mutant checks now run in full. The verdicts::

    SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS filter_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS snoop_filter_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's checks that rel3 left open all passed::

    PASS  bench        11 of 11 items passed, 764 s
    PASS  coverage     3 of 3 items passed, 813 s
    PASS  gatesim      16 of 16 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1363 s
            note: survivor 2 (all): rtl/slice/slice_system_queue.sv:95: table_unit.system_queue.after_tail[1] stuck at 1 ...
            note: survivor 11 (all): rtl/lib/sf_clock_gate.sv:9: tags.g_macro[0].ram.read_gate.clk inverted ...
            note: survivor 101 (control): rtl/slice/slice_system_queue.sv:93: table_unit.system_queue.write_from_b[2] stuck at 0

The slice bench covers 100% of lines and 100% of branches and catches 28 of 30 mutants (93.3%) and 19
of 20 in control logic (95%), with the three survivors of run slice-s4 (*Danburite-SF snoop filter*,
section Verification). The ECO slice's bench covers 98.2% of lines and 98.5% of branches and catches 29
of 30 and 20 of 20, its one survivor being the inverted clock of tag macro 12's write gate. The tops'
mutants are 28 of 30 and 16 of 20 (closed) and 28 of 30 and 18 of 20 (ECO), as in rel3. The lock check
passed at every level (0 of 18 locked files missing or changed, 0 pending rows). The record check had
nothing to compare, since ``--record`` wrote the figures; they equal those that rel3 wrote, so
``runs/signoff.csv`` is unchanged and the hand-off manifests name ``b51b778``.

The project's own checks all passed: the four-state runs (5 XCHECK PASS), the scan shift of slice and
top, ``make port-reset`` (3) and ``make eco-port-reset`` (3), ``make check-targets`` and ``make
check-targets-eco`` (0 of 15 target items failed, each), flat timing of both designs (FLAT TIMING PASS,
setup +32.82 ps at SS and hold +8.86 ps at FF closed, +20.00 and +8.86 ps ECO, both modes), the clock
report, the ECO top's design and bench checks in the patched copy, and both hand-off sets.

The layout is rel3's. The routed DEFs of the slice, the ECO slice and the top equal rel3's byte for
byte, and their GDS files differ only in the dates of the library and structure headers (a record by
record comparison with those dates blanked found them equal). Every figure in the four reports equals
rel3's, save the RTL simulation times and the slice's coverage and mutant figures, which rel3 did not
measure, so the table under run rel3 holds for rel4 too.

On rel4's layout three more draws ran after the run with ``--only drc``, ``--seed`` and their own
output folders, side by side in the run's clone: seed 3 on the top (rel4-d3, ``-j 8``) and seeds 4 and
5 on the slice (rel4-d4 and rel4-d5, ``-j 3``). All three passed::

    PASS  drc          3 of 3 items passed, 3344 s      (top, seed 3, 186 of 930 windows)
    PASS  drc          3 of 3 items passed, 1161 s      (slice, seed 4, 36 of 156 windows)
    PASS  drc          3 of 3 items passed, 1103 s      (slice, seed 5, 36 of 156 windows)

These are the seeds drawn on release 1.0's layout, now on the layout with the widened twin pads. How
far the draws overlap was not read.
