Function checks of the ECO design, runs eco-f1 to eco-f10
=========================================================

The late change is a patch on the frozen sources (``eco/late_change.patch``).
``make eco-function`` applies it to a copy in ``build/eco/src`` and runs the
sign-off command with ``--only``: design, bench, coverage and mutants for the
slice, and design and bench for the top (with the frozen configuration, run in
the copy, since only the slice's RTL and the benches change). Runs eco-f1 to
eco-f4 ran the slice's checks in the copy too, with a draft configuration
whose bench adds the run late_change. From eco-f5 on they run from the
project's root with ``signoff/filter_slice_eco.toml``. No layout, timing,
equivalence or gate-level check is part of these runs.

=======  ============  =========================================  ==============================================
run      level         patch                                      result
=======  ============  =========================================  ==============================================
eco-f1   slice         commit c8737be's first draft               design, bench (9 runs), coverage pass; mutants
                                                                  27 of 30 and 18 of 20
eco-f2   top           as eco-f1 (top part unchanged since)       design, bench (9 runs) pass; 3,967 lookups per
                                                                  1,000 cycles, snoop latency 9 cycles
eco-f3   slice         commit c8737be                             design, bench, coverage pass; mutants 28 of 30
                                                                  and 18 of 20
eco-f4   slice         commit 94eb33d                             design, bench (9 runs), coverage (98.2% of lines,
                                                                  98.6% of branches) pass; mutants 28 of 30 and
                                                                  19 of 20; latency 5 cycles, 1,000 lookups and
                                                                  1,000 updates per 1,000 cycles
eco-f5   slice         commit 08e9683, rebased on the frozen      design, bench (9 runs), coverage (98.2% of lines,
                       sources of 6d03985                         98.6% of branches) pass; mutants 28 of 30 and
                                                                  19 of 20; latency 5 cycles, 1,000 lookups and
                                                                  1,000 updates per 1,000 cycles
eco-f6   top           as eco-f5                                  design, bench (16 runs) pass; 3,987 lookups per
                                                                  1,000 cycles, snoop latency 9 cycles
eco-f7   slice         rebuilt late change, as in f9872ae but     design, bench (9 runs), coverage (98.2% of lines,
                       for two comments of the generators         98.5% of branches) pass; mutants 29 of 30 and
                                                                  20 of 20; latency 5 cycles, 1,000 lookups and
                                                                  1,000 updates per 1,000 cycles
eco-f8   top           commit f9872ae                             design, bench (16 runs) pass; 3,982 lookups per
                                                                  1,000 cycles, snoop latency 9 cycles
eco-f9   slice         commit f9872ae                             as eco-f7, with the same survivor
eco-f10  slice         commit c995f07, the L1 and L3 cases added  design, bench (9 runs), coverage (98.2% of lines,
                                                                  98.5% of branches) pass; mutants 29 of 30 and
                                                                  20 of 20; latency 5 cycles, 1,000 lookups and
                                                                  1,000 updates per 1,000 cycles
=======  ============  =========================================  ==============================================

Cases of the further review, run eco-f10
----------------------------------------

A further review of the rebuilt late change found that an EVICT_DONE of a
core for another line costs a system snoop more than the one replay that the
specification gave (L1 of the design review), and that the older-waiter
order is not kept for an EVICT_DONE accepted in the cycle of the lookup's
stage A (L3). Neither changes the RTL. The specification and the interface
now state both, and the case late_change gained three directed parts, which
the case generator holds the reference model to:

* core 1's EVICT_DONE of Y in N, a system snoop of X in stage A in N+1 with
  the queue empty, and two system snoops to lines with nothing pending behind
  it, compared 3, 6 and 9 cycles late,
* the same held head with core 4's READ of X in stage A in N+2, compared 5
  cycles late, and
* core 1's EVICT_DONE of X accepted in the cycle of core 4's READ_UNIQUE's
  stage A, where core 4 goes first with core 1 in I and core 1's result shows
  core 4's FILL.

The reference model gave the review's cycles for all three, so no expected
result disagrees with the restated specification. The generator now keeps,
for each result, its delay past the contention-free latency where every
timing agrees, and the bench checks each result's cycle as before. The patch
was made again in the copy with ``git diff --full-index`` against its first
commit. That also moved the top bench's hunk onto the frozen top bench as it
now stands, with its lines unchanged. ``make eco-cases`` passes, and ``make
eco-function-slice ECO_JOBS=2`` gave::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        12 of 12 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 313 s
            note: survivor 11 (all): ...sf_clock_gate.sv:9: tags.g_macro[0].ram.read_gate.clk inverted
            at pin CLK of tags.g_macro[12].ram.write_gate.gate
    figures: bench_result_latency_cycles=5 bench_lookups_per_kcycle=1000 bench_updates_per_kcycle=1000

==============================  ==================  ==================
figure                          eco-f7              eco-f10
==============================  ==================  ==================
late_change results checked     253                 269
slice runs passed               9 of 9              9 of 9
slice lines covered             98.2%               98.2%
slice branches covered          98.5%               98.5%
mutants caught, draw all        29 of 30            29 of 30
mutants caught, draw control    20 of 20            20 of 20
==============================  ==================  ==================

The new checks were seen to fail twice, outside the repository and not
kept. The case file with S2's result cycle moved by one fails the bench
(``result in case cycle 6899, reference model gives 6900``). A copy of the
RTL whose exemption also compares the EVICT_DONE's line, built with the
simulator and its assertions off, fails the held head at its result
cycles::

    BENCH FAIL cycle 6963: source 8 id 41 line 000070a2e4: result in case cycle 6892, reference model gives 6895
    BENCH FAIL cycle 6964: source 8 id 42 line 000070a4ec: result in case cycle 6893, reference model gives 6899
    BENCH FAIL cycle 6965: source 8 id 43 line 000070a5f0: result in case cycle 6894, reference model gives 6903

That copy stops at ten errors before core 4's READ behind the head, and no
copy was run that keeps the order for an EVICT_DONE in the cycle of stage A,
so the L3 case was not seen to fail in the bench. The reference model with
core 1's slot made an older waiter there fails the generator, whose
stimulus then gives core 4's FILL before its READ's result. The top runs were
not repeated, since the top's cases did not change, and no gate-level,
equivalence, timing or layout check ran.

Rebuilt late change, runs eco-f7 to eco-f9
------------------------------------------

The late change was rebuilt to fit the ECO's budget. State 11 now comes with
way 0, so the slot no longer keeps the EVICT entry's way and the pipeline has
no way registers, and the older-waiter exemption of R15 is decided from the
table and a decode of the update's core and op (R18 and R19, *Danburite-SF
snoop filter*, section Late change). The patch's RTL hunks are the rebuilt
RTL as it was handed over, unchanged. Its other hunks were written again from
the specification: the reference models and the benches' checkers report
state 11 in way 0, the slice bench's order check applies the exemption at
the lookup's stage A, and the case late_change gained the R18 cases (an
EVICT_DONE of the waiter's own entry in the update register at a
READ_UNIQUE's and at a system snoop's stage A, one for another line with its
one replay, and a woken slot on its own EVICT entry beside a new READ). Every
case was generated again, and ``make eco-cases`` gives the patch's cases.

The runs were ``make eco-function-slice ECO_JOBS=2`` (eco-f7, eco-f9) and
``make eco-function-top ECO_JOBS=2`` (eco-f8). The lines of eco-f7 and
eco-f8 were these::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        12 of 12 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 313 s
            note: survivor 11 (all): ...sf_clock_gate.sv:9: tags.g_macro[0].ram.read_gate.clk inverted
            at pin CLK of tags.g_macro[12].ram.write_gate.gate
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 324 s
    figures: bench_total_lookups_per_kcycle=3982 bench_snoop_latency_cycles=9 ...

==============================  ==================  ==================
figure                          eco-f5 and eco-f6   eco-f7 and eco-f8
==============================  ==================  ==================
slice runs passed               9 of 9              9 of 9
slice lines covered             98.2%               98.2%
slice branches covered          98.6%               98.5%
mutants caught, draw all        28 of 30            29 of 30
mutants caught, draw control    19 of 20            20 of 20
slice latency                   5 cycles            5 cycles
top runs passed                 16 of 16            16 of 16
top lookups per 1,000 cycles    3,987               3,982
top snoop latency               9 cycles            9 cycles
==============================  ==================  ==================

The survivor is the known one of the closed design, the inverted clock of tag
macro 12's write gate. The other two survivors of eco-f5 were in the first
patch's logic. The rebuilt RTL decodes the requester's own core from the
lookup's source bit 3 instead of ``!stage_a_system``, and the draw's
``stage_b_wait & stage_b_system`` stuck at 0 was proved equivalent this time.
The uncovered lines are still the system queue's append from stage B,
constant in the ECO design.

Copies that the new checks were seen to fail on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three copies of the RTL were run on the patched slice bench, each built with
the simulator outside the repository and not kept. The first two fail
late_change and pass the other eight runs. The third was run on late_change
alone, which stops at its first exact result. Some of their failing lines
are these.

* The rebuilt RTL with the exemption read from the table alone (R18), which
  fails at core 4's READ_UNIQUE in the review's case::

    BENCH FAIL cycle 6465: source 4 id 20 accepted 6460 passed source 1 id 20 accepted 6443, both to line 0000709dd0
    BENCH FAIL cycle 6465: source 4 id 20 line 0000709dd0: got 0:0 0:0 0:0 0:0 0:0 0:0 0:0 0:0 ,
                           reference model gives 0:0 0:0 0:0 0:0 0:0 0:0 2:1 0:0

* The rebuilt RTL with the first patch's rule (a waiting slot counts only
  while woken or being woken). Core 4's READ behind an EVICT_DONE for another
  line passes core 1's slot without its replay, and with the bench's
  assertions off the woken slot also holds core 3's READ for two cycles::

    BENCH FAIL cycle 6689: source 4 id 21 accepted 6684 passed source 1 id 22 accepted 6668, both to line 0000709fd8
    BENCH FAIL cycle 6814: source 3 id 20: result after 7 cycles, reference model gives 5

* The first patch's RTL, which reports the EVICT entry's way (R19)::

    BENCH FAIL cycle 143: source 8 id 0 line 0000700220: got 0:0 3:3 0:0 0:0 0:0 0:0 0:0 0:0 ,
                          reference model gives 0:0 3:0 0:0 0:0 0:0 0:0 0:0 0:0

The patched top bench's filter run, with the first patch's slice RTL, fails
on its own checker and on the case file at the system snoop that finds core 4
in state 11::

    ERROR at cycle 6621 (5880000): line 14e114f41c source 8: core 4 shows state 11 way 2 without a dirty EVICT behind it
    ERROR at cycle 6646 (5902000): case step 189: core 4 got snoop 538453d0738, the model 538453d0730

The Murphi models were run on the rebuilt rule beside these runs. ``make
model THREADS=3`` passed all four models, with 718,773 states for
pipeline_late, and ``make model-flaws`` found all eight counterexamples, the
new one of R18 among them (*Protocol models*, section Late-change runs).

No gate-level, equivalence, timing or layout check, and no instance count,
has run on the rebuilt patch in these runs. The top runs use the frozen top
configuration in the copy, as in eco-f6.

Rebased patch, runs eco-f5 and eco-f6
-------------------------------------

The frozen sources moved on after eco-f4: the top's reset and ready logic
changed, and with it the top's reference model (a CONTROL register and a
broadcast hold after a core reset) and its bench. The patch's hunk of the top
model no longer applied, so it was made again with the late change's
``late_change`` switch on the new model. The other hunks applied as they were,
and ``make eco-cases`` gives the patch's cases again from its generators.

The first slice run from the project's root failed six of its nine runs, for
example::

    run/test=ordering  BENCH FAIL cycle 650: source 8 id 7 line 000020117c: got 0:0 0:0 0:0 0:0 0:0 3:1 0:0 0:0 ,
                       reference model gives 0:0 0:0 0:0 0:0 0:0 0:0 0:0 0:0
    run/test=late_change  BENCH FAIL cycle 0: case file tests/cases/slice/late_change_stimulus.hex is missing or empty

The sign-off command runs a bench from the project's root, where the frozen
cases lie, so the patched bench read the closed design's expected results. The
patched case player now takes the case folder from ``+cases=DIR``, and the ECO
design's description gives it the copy's folder for each case run. eco-f5 then
passed with the figures in the table. Its survivors are the three of eco-f4:
the inverted clock of tag macro 12's write gate, ``!stage_a_system`` stuck at 0
on a slot of a core other than 0, and ``stage_b_wait & stage_b_system`` stuck
at 0. The top's bench has 16 runs from the frozen sources' reset tests on, and
all pass on the patched copy (eco-f6).

Mutants
-------

In eco-f1 three mutants survived beside the known survivor of the closed
design (the inverted clock of tag macro 12's write gate, *Danburite-SF snoop
filter*, section Reference model and benches):

* ``update.core == stage_b_lookup.source[2:0]`` with a bit of the update's
  core inverted, in the stage B wait. Stage B now sends only a core's own
  lookup to wait, on its own dirty EVICT, which the contracts never let
  happen, so no case drove it. The case late_change got a core's own dirty
  EVICT in its lookup's stage B, and eco-f3 caught the mutant.
* the value that the stage B wait writes into a slot's status, stuck at 0.
  The closed design's case pending sent a lookup to wait in stage B in every
  slot, on another core's dirty EVICT, which the ECO design reports as 11
  instead. late_change now runs a core's own dirty EVICT in its lookup's
  stage B in every slot of every core (eco-f4).
* ``!stage_a_system`` stuck at 0 where stage A decides whether an EVICT
  entry is the lookup's own. A system snoop carries source 8, whose low
  three bits are those of core 0, so the mutant can only change anything on
  core 0's slots. late_change now has core 0's EVICT entry against a system
  snoop, and a copy of the RTL with the term taken out for every slot fails
  that case. The survivor in eco-f3 is on a slot of another core, where the
  term is redundant, and no test can kill it.

``stage_b_wait & stage_b_system`` stuck at 0, in the system order rule,
survives too. In the ECO design stage B never sends a system snoop to wait,
so the term is constant and the mutant changes no output. The command's
proof did not settle it within its time.

Checks seen to fail
-------------------

Three copies of the patched RTL, each with one rule of the late change
broken, were run once on the patched bench (outside the repository, not
kept):

==========================================  =====================================================
copy                                        runs that fail
==========================================  =====================================================
no stage B correction of the flag (R14)     late_change, ordering, pending
waiting slots always older (R15)            late_change, pending
state 11 ahead of a live hit (R5)           late_change
==========================================  =====================================================

The patched top bench's filter run, with the frozen RTL (only the state's
new name taken from the patch), fails: the system snoop that should report
the evicting core as 11 waits on its EVICT entry, and gets no result within
4,164 cycles.
