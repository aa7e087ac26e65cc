# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, 294.624 x 307.26 um, which holds
the eight core ports, the crossbar, a 128-entry system snoop queue in two more macros, the result port
and an AHB-Lite register port.

<img src="doc/top_routed.png" width="320" alt="The routed top: four slices, core-port strips north and south, east strip">

*The routed top of run rel3 (`make top-picture`, PICTURE_STAGE=routed, scaled to 640 pixels), whose layout run rel4 rebuilt unchanged.*

The specification is [Danburite-SF snoop filter](doc/plan.rst), the ports and registers are in
[Danburite-SF interface](doc/interface.rst), the review table is [Design review](doc/design_review.rst)
and the hand-off notes are [Integration notes](doc/integration.rst).

## Status

Commit b51b778 is signed off at every level. One `make signoff` from a clean checkout of it with an
empty build folder (run rel4, [runs/whole_signoff.rst](runs/whole_signoff.rst)) ends with SIGNOFF PASS
for the closed slice, the ECO slice and both tops, and every one of the project's own checks passes. Its design,
flow and layout are those of commit 0fe9e24 (run rel3), which rel4 rebuilt unchanged; later commits
change only documents, run records and the project's own checks beside the sign-off (the dirty EVICT
bench of the top's ports and its CI steps). Release 1.0 (commit fbcfe02, run rel1) was signed off before it.

- **`filter_slice`**: `SIGNOFF PASS filter_slice: 28 passed` (rel4). The slice's `lk_ready` and
  `up_ready` are gated by `rst_n`, so no port takes a transfer at an edge that samples the reset low
  (review finding R17, fixed at the slice at commit 9425b67); the slice bench's run test=reset checks it
  at every such edge, on the RTL and the netlists. The bench covers 100% of the slice's RTL lines and
  branches and catches 28 of 30 mutants and 19 of 20 in control logic; none of the three survivors can
  change an output (the plan's section Verification).
- **`filter_slice_eco`**: `SIGNOFF PASS filter_slice_eco: 29 passed` (rel4). The ECO on the closed
  slice's routed database adds 536 instances and removes 2, 1.95% of the slice by the sign-off command's
  count (1.99% by the project's) against fewer than 2%. Outline, pins, pin order and placement are kept,
  and the frozen check excuses exactly the two removed cells, each with its reason. Its bench covers
  98.2% of lines and 98.5% of branches and catches 29 of 30 mutants and 20 of 20. Its setup margin,
  +1.46 ps at SS, is the least of the design.
- **`snoop_filter`** and **`snoop_filter_eco`**: `SIGNOFF PASS snoop_filter: 29 passed` and
  `SIGNOFF PASS snoop_filter_eco: 29 passed` (rel4), drc among the checks. The top's mutants are
  28 of 30 and 16 of 20, the ECO top's 28 of 30 and 18 of 20.
- The core ports' rule for dirty EVICTs, held or sent by the pending credits left and the lookup queue's
  head, has a bench of its own at the top's ports (`make dirty-evict`, in CI), since the top bench is
  locked and sends such an EVICT only where it must be sent. It passes on both designs' RTL, fails on a
  planted fault of the rule, and catches 15 of 15 one-line mutants of it (run de-1,
  [runs/dirty_evict.rst](runs/dirty_evict.rst)).
- The project's own checks all pass in rel4: flat timing of both designs in both modes, `make
  check-targets` and `make check-targets-eco` (15 of 15 each), the scan shift and four-state reset runs,
  `make port-reset` and `make eco-port-reset`, the clock report and both hand-off sets.
- The slice's area recovery (one-track twin straps over the RAMs and a recovery step after the clock
  tree and after global route, [runs/area_recovery.rst](runs/area_recovery.rst)) and the top's route
  ECO without its own rounds for limits ([runs/top_repair.rst](runs/top_repair.rst)) are in this
  build. The twin straps' M4 pads are 72 nm squares, widened after detailed routing.
- CI: trials of commits a1bcb31 and d1247c2 passed all 14 steps in 9 min 18 s and 9 min 44 s, within CI's aim of 20 minutes,
  with both levels' coverage and mutant checks running in full; the same checks on a clone with the
  planted dirty EVICT fault end with 12 passed and 2 failed, the dirty EVICT steps
  ([runs/ci_trials.rst](runs/ci_trials.rst), trials ci13, ci15 and ci14).

Against release 1.0 (run rel1, commit fbcfe02), from the sign-off command's figures unless named:

| figure | release 1.0 (rel1) | b51b778 (rel4) |
|---|---|---|
| verdicts | PASS at every level (the closed top in rel1-top2) | PASS at every level |
| slice utilization, closed and ECO (check-targets) | 53.25%, 53.63% (missed) | 52.92%, 53.31% |
| slice placed cells, closed and ECO | 27,133, 27,647 | 27,057, 27,591 |
| top placed cells | 60,881 | 56,837 |
| ECO instances added and removed | 519 and 5, 1.90% | 536 and 2, 1.95% |
| setup at SS: slice, ECO slice, top, ECO top | +25.2, +15.1, +18.8, +15.0 ps | +35.4, +1.5, +34.0, +34.0 ps |
| hold at FF: slice, ECO slice, top, ECO top | +6.6, +4.9, +8.9, +8.9 ps | +9.9, +9.0, +8.9, +8.9 ps |
| flat timing, closed and ECO (setup, hold) | +18.83 and +8.89, +9.96 and +4.90 ps | +32.82 and +8.86, +20.00 and +8.86 ps |
| power over the workload: slice, ECO slice, block, ECO block | 114.7, 115.0, 506.2, 507.2 mW | 114.6, 114.9, 505.2, 506.1 mW |
| SLVT share: slice, ECO slice, top | 0.7%, 1.6%, 12.4% | 2.1%, 3.0%, 18.4% |
| static drop, slice and top, worse rail | 0.36%, 1.58% | 0.51%, 1.58% |
| the top's excepted endpoints | 3,140 | 4,004, the 432 more on each of the two shift-mode `rst_n` exceptions being paths through the slices' `rst_n`-to-ready arcs ([runs/top_exceptions.rst](runs/top_exceptions.rst)) |

| target | specification | closed design (rel4, b51b778) | ECO design (rel4, b51b778) |
|---|---|---|---|
| core clock, SS and FF with 5% OCV, slice | 888.8 ps, setup and hold met | setup +35.4 ps (SS), hold +9.9 ps (FF) | setup +1.5 ps (SS), hold +9.0 ps (FF) |
| core clock, top, both modes | 888.8 ps, setup and hold met | setup +34.0 ps (SS), hold +8.9 ps (FF), shift mode met | setup +34.0 ps (SS), hold +8.9 ps (FF), shift mode met |
| flat timing across both levels | met at SS and FF, extracted | setup +32.82 ps (SS), hold +8.86 ps (FF), both modes | setup +20.00 ps (SS), hold +8.86 ps (FF), both modes |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc and slack checks of both levels | held by the sdc and slack checks of both levels |
| SLVT share | at most 28% of cells | slice 2.1%, top 18.4% | slice 3.0%, top 18.4% |
| slice utilization | 53% | 52.92% in 127.44 x 118.8 um | 53.31%, same outline |
| channels between slices | at most 12 um | 10.8 um | 10.8 um, same layout |
| static IR drop | 3% per rail: 1% slice, 2% top | slice 0.513% (VDD), 0.504% (VSS); top 1.528%, 1.582%; summed 2.09% (VSS) | slice 0.513%, 0.504%; top 1.531%, 1.585%; summed 2.09% (VSS) |
| slice bench coverage and mutants | lines and branches at least 90%, mutants caught at least 85% of 30 and 70% of 20 in control logic | lines 100%, branches 100%; mutants 28 of 30 and 19 of 20 (rel4) | lines 98.2%, branches 98.5%; mutants 29 of 30 and 20 of 20 (rel4) |
| slice input to result port | at most 7 cycles | 5 cycles (slice bench) | 5 cycles |
| core request to filtered snoop | at most 12 cycles | 9 cycles (top bench) | 9 cycles |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion, directed cases, pipeline model) | holds, with the stage B correction of review finding R14 (slice:late_change, offsets -3 to +3) |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle (slice bench) | 1,000 and 1,000 per kcycle |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,985 per kcycle (seed 1, rel4); 3,974 to 3,985 over seeds 1 to 6 (run thru-4, 97bbaec), each the mean of 8 windows of 2,000 cycles from empty caches with each core's lines in address order; in another order the rate is not bound | 3,985 per kcycle (seed 1, mean of 8 windows, lines in address order) |
| ECO instance share | fewer than 2% of the slice's instances added or removed | | 536 added and 2 removed, 1.95% by the sign-off's count, 1.99% by the project's |
| size | planned 24,000 cells per slice, 42,000 at the top | slice 24,002 synthesized, 27,057 placed; top 41,401 synthesized, 56,837 placed | slice 24,003 synthesized, 27,591 placed |
| power (no limit) | | slice 114.6 mW, block 505.2 mW at TT over the workload | slice 114.9 mW, block 506.1 mW |

What is open or thin (each in [the plan's open items](doc/plan.rst) with its cause; the sign-off
command has nothing open):

- The ECO slice's setup margin (+1.46 ps at SS) and its instance share (1.95% against 2%) are close to
  their limits.
- The sign-off command runs its drc deck on a drawn sample of 10 um windows: 36 of the slice's 156
  and 186 of the top's 930. On rel4's layout, besides each run's own draw, seeds 4 and 5 on the slice
  and seed 3 on the top passed (runs rel4-d4, rel4-d5 and rel4-d3). The slice's own draw in rel2 missed the narrow twin pads that the top's found, and the flat run of the deck's M4 and V4 rules
  on the whole slice GDS finds none now. How far the draws overlap was not read, and the rest of the
  die had no deck run. The RAMs have no layout, so the chip must run drc with their real layout.
- Throughput: every seed from 1 to 6 meets 3,960 lookups per kcycle by 14 to 25, as the mean of 8
  windows of 2,000 cycles from empty caches (run thru-4), and the seeds agree within 11, not within a
  few; single windows go down to 3,951. The figure is reached while the load keeps every slice offered
  a lookup, as the workload does with each core's lines in address order. With each core's lines in
  another order, its 8 request ids and the in-order lookup queue limit what the cores offer, and the
  rate is then not bound. The in-order lookup queue of each core port costs 15 to 26 per kcycle with
  lines in address order. With full caches every lookup costs a FILL and an EVICT, and the slices' one
  update per cycle holds the filter to about 3,000 per kcycle, so the specification's figure holds
  only while the caches have free ways.
- The late change as rebuilt costs a held lookup more than one replay when another core's EVICT_DONE
  for another line arrives just before it (review finding L1): held system snoops come 3, 6 and 9
  cycles late in slice:late_change. The interface states the cost.
- `sys_snp_ready` falls when any slice's ring is full, so one slice that waits on a held FILL or
  EVICT_DONE slows the system port for all: 168 to 199 snoops per kcycle in top:snoop_rate.
- Two of the slice's surviving mutants have proofs that `make mutant-proofs` leaves undecided in
  900 s each, so the target fails and neither is proved; the third has no proof.
- Repeated replay behind an older waiter is not fixed, and its throughput cost is not measured alone.
- The dirty EVICT bench runs on RTL only and outside the sign-off command's coverage and mutant checks.
  That a core within its credit contract can never show a fault of that rule at the outputs is an
  argument from the contract, with no proof.
- Macro timing, power and IR rest on a typical-only RAM model and an abstract LEF, so they are
  estimates.

## Using the repository

Tools: the sign-off command `signoff` on the machine is the project's sign-off and must be installed;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence use the tools
listed with their versions and steps in [tools/README.rst](tools/README.rst), together with
OpenROAD-flow-scripts, OpenROAD, OpenSTA and Verilator. The Murphi models need Debian's `rumur`
(`make model`, outside CI).

Test command, as CI runs it on every landing:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the slice's flow through
placement, the floorplan and scan check, an equivalence proof of the placed slice against its RTL, the
scan shift, four-state reset and port reset simulations, the dirty EVICT bench of the top's ports and
the same bench on a planted fault, and the early sign-off of both levels, and ends with one line of
passed and failed steps.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off views, then the ECO design's steps, sign-offs and own checks, in four phases that run the ECO beside the closed design (2 h 36 min in run rel4 on 15 cores with NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10; SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv) |
| `make signoff-eco` | the ECO steps and sign-offs of both levels and the ECO design's own checks, from the frozen design's databases |
| `make slice-eco`, `make top-eco` | the late change as an ECO on the slice's routed database, and the frozen top with the ECO slice |
| `make -j 4 flat-timing-eco`, `make check-targets-eco`, `make eco-handoff` | the project's own checks and hand-off views of the ECO design |
| `make model`, `make model-flaws` | the Murphi models of the closed design and of the late change, and their counterexample runs |
| `make eco-source`, `make eco-function` | the late change's patch applied to a copy in `build/eco/src`, and the ECO design's function checks there |
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def` | the slice from RTL to GDS |
| `make top-slice-views top-place ... top-unique-vias` | the top from RTL to GDS; tools/README.rst lists every stage |
| `make slice-scan-shift top-scan-shift` | a scan shift through every chain of the placed slice and top |
| `make port-reset`, `make eco-port-reset` | the slice's readies at every edge that samples `rst_n` low, on the RTL and the synthesized and placed netlists of each design |
| `make -j 4 flat-timing clock-report` | flat timing of both levels in both modes at SS and FF, and the clock arrival at each level's registers |
| `make check-targets` | SLVT share, slice utilization, channel widths and the IR split, from the sign-off outputs |
| `make exception-endpoints` | the top's excepted endpoints by exception, each on a reset pin or a clock crossing |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/`, with manifests |
| `make mutant-proofs` | the equivalence proofs of the slice's surviving mutants (fails: both undecided) |
| `make dirty-evict`, `make eco-dirty-evict` | the dirty EVICT bench of the top's ports on the closed and the ECO design's RTL |
| `make dirty-evict-fault`, `make dirty-evict-mutants` | the same bench on the planted fault of `tests/faults/dirty_ok_or.patch`, and on each mutant of `tests/faults/dirty_evict_mutants.txt`; each passes only when the bench fails |

Build outputs go to `build/`, which is never committed. Run records and the table of runs are in
[runs/](runs/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `sf_pkg.sv`, `slice/`, `top/`, and `lib/` with the macro model and the wrappers |
| `tb/`, `tests/` | the two testbenches, generated cases and their generators, reset and scan benches |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, pins, scan, clock-tree, repair, routing and ECO scripts, and the project's own checks |
| `eco/` | the late change as a patch on the frozen sources |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions (a pending list `signoff/pending` stands there only while an item is open) |
| `tools/` | everything that names the team's tools, with their versions and steps |
| `doc/`, `runs/` | documents and run records |
