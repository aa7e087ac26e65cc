Function checks of the ECO design, runs eco-f1 to eco-f6
========================================================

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
=======  ============  =========================================  ==============================================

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
