# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, 294.624 x 307.26 um, which holds
the eight core ports, the crossbar, a 128-entry system snoop queue in two more macros, the result port
and an AHB-Lite register port.

<img src="doc/top_routed.png" width="320" alt="The routed top: four slices, core-port strips north and south, east strip">

*The routed top of run top-s8, whose routed DEF is byte for byte that of release run rel1 (`make
top-picture`, PICTURE_STAGE=routed, scaled to 640 pixels).*

The specification is [Danburite-SF snoop filter](doc/plan.rst), the ports and registers are in
[Danburite-SF interface](doc/interface.rst), the review table is [Design review](doc/design_review.rst)
and the hand-off notes are [Integration notes](doc/integration.rst).

## Status

Release 1.0 is commit fbcfe02. Its figures come from run rel1, one `make signoff` from a clean checkout
of that commit with an empty build folder (3 h 18 min 44 s), which took both levels and the ECO design
from RTL to GDS, signed them off, ran the project's own checks and wrote both hand-off sets
([runs/whole_signoff.rst](runs/whole_signoff.rst)). They equal those of the step runs before it
(slice-s6, top-s8, eco-s3, eco-t4, flat-4, flat-e2) to the last digit.

- **`filter_slice` is signed off**: `SIGNOFF PASS filter_slice: 29 passed` (run rel1).
- **`snoop_filter` is signed off on the release build**: `SIGNOFF PASS snoop_filter: 30 passed` (run
  rel1-top2, the top's sign-off again on rel1's build). In rel1 itself the top's sign-off ended `SIGNOFF FAIL
  snoop_filter (not signed off): 29 passed; failed: mutants`, because the sign-off command could not
  start its own copy of the bench script ("Text file busy"), so that check judged nothing. Every other
  check of the top passed there. The error is the command's and was seen once.
- The own checks of the closed design pass in rel1: flat timing of both levels (setup +18.83 ps at SS,
  hold +8.89 ps at FF, both modes), `make check-targets` (15 of 15), the four-state reset runs, the
  clock report, the hand-off views, and the scan shift and equivalence proof of the slice and the scan
  shift of the top.
- **The ECO design's slice is signed off**: `SIGNOFF PASS filter_slice_eco: 30 passed` (run rel1). The
  late change was rebuilt for the ECO's budget (state 11 with way 0, the older-waiter exemption decided
  from the table and a decode of the update's core and op, sixteen new registers), and the ECO on the
  closed slice's routed database adds 519 instances and removes 5, 1.90% of the slice by the sign-off
  command's count (1.93% by the project's) against fewer than 2%. Outline, pins, pin order and
  placement are kept (the frozen check: no start cell moved), and the latency bounds hold.
- **The top with the ECO slice is signed off**: `SIGNOFF PASS snoop_filter_eco: 30 passed` (run rel1).
  It is the frozen top's layout with the ECO slice, whose abstract is byte for byte the closed one.
  Flat timing of the ECO design passes at SS and FF in both modes, with setup +9.96 ps and hold
  +4.90 ps, and its hand-off set names both sign-off reports (run rel1).
- **The ECO slice's utilization misses the 53% target**: 53.63% (run rel1, `make check-targets-eco`,
  14 of 15) against 53% to the whole percent. With the twin straps, the closed slice's repair at global
  route added 42 um2 more (53.25% where clean3 had 52.96%), which leaves the ECO 36 um2 below 53.5%, and
  the ECO adds 55.5 um2. It stands in [signoff/pending](signoff/pending) with this cause, so the ECO
  design is not signed off against every target and `make signoff` ends failed on
  `make check-targets-eco`.
- CI: an idle trial of commit cff4f03 passed all 11 steps in 10 min 40 s, within CI's aim of 20
  minutes, with nothing else on the machine ([runs/ci_trials.rst](runs/ci_trials.rst), trial ci10).
  The top's mutant check sets the time (635 s).

| target | specification | closed design | run, commit | ECO design | run, commit |
|---|---|---|---|---|---|
| core clock, SS and FF with 5% OCV, slice | 888.8 ps, setup and hold met | setup +25.2 ps (SS), hold +6.6 ps (FF) | rel1, fbcfe02 | setup +15.1 ps (SS), hold +4.9 ps (FF) | rel1, fbcfe02 |
| core clock, top, both modes | 888.8 ps, setup and hold met | setup +18.8 ps (SS), hold +8.9 ps (FF), shift mode met | rel1 and rel1-top2, fbcfe02 | setup +15.0 ps (SS), hold +8.9 ps (FF), shift mode met | rel1, fbcfe02 |
| flat timing across both levels | met at SS and FF, extracted | setup +18.83 ps (SS), hold +8.89 ps (FF), both modes | rel1, fbcfe02 | setup +9.96 ps (SS), hold +4.90 ps (FF), both modes | rel1, fbcfe02 |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc and slack checks of both levels | rel1 | held by the sdc and slack checks of both levels | rel1 |
| SLVT share | at most 28% of cells | slice 0.7%, top 12.4% | rel1, fbcfe02 | slice 1.6%, top 12.4% | rel1, fbcfe02 |
| slice utilization | 53% | 53.25% in 127.44 x 118.8 um | rel1, fbcfe02 | **53.63%, missed**, same outline | rel1, fbcfe02 |
| channels between slices | at most 12 um | 10.8 um | rel1, fbcfe02 | 10.8 um, same layout | rel1, fbcfe02 |
| static IR drop | 3% per rail: 1% slice, 2% top | slice 0.36%; top 1.53% (VDD), 1.58% (VSS); summed 1.93% (VSS) | rel1 | slice 0.36%; top 1.53% (VDD), 1.59% (VSS); summed 1.93% (VSS) | rel1 |
| slice input to result port | at most 7 cycles | 5 cycles | rel1 (slice bench), fbcfe02 | 5 cycles | rel1, fbcfe02 |
| core request to filtered snoop | at most 12 cycles | 9 cycles | rel1 (top bench), fbcfe02 | 9 cycles | rel1, fbcfe02 |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion, directed cases, pipeline model) | rel1 (slice bench) | holds, with the stage B correction of review finding R14 (slice:late_change, offsets -3 to +3) | rel1, fbcfe02 |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle | rel1 (slice bench), fbcfe02 | 1,000 and 1,000 per kcycle | rel1, fbcfe02 |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,985 per kcycle (seed 1, rel1); 3,974 to 3,985 over seeds 1 to 6, each the mean of 8 windows of 2,000 cycles from empty caches with each core's lines in address order; in another order the rate is not bound | thru-4, 97bbaec | 3,985 per kcycle (seed 1, mean of 8 windows, lines in address order) | rel1, fbcfe02 |
| ECO instance share | fewer than 2% of the slice's instances added or removed | | | 519 added and 5 removed, 1.90% by the sign-off's count, 1.93% by the project's | rel1, fbcfe02 |
| size | planned 24,000 cells per slice, 42,000 at the top | slice 23,926 synthesized, 27,133 placed; top 41,401 synthesized, 60,881 placed | rel1 | slice 24,136 synthesized, 27,647 placed | rel1, fbcfe02 |
| power (no limit) | | 506.2 mW at TT over the workload | rel1, fbcfe02 | slice 115.0 mW; block 507.2 mW | rel1 |

What is open (each in [the plan's open items](doc/plan.rst) with its cause, and the sign-off's in
[signoff/pending](signoff/pending)):

- The closed top's sign-off in release run rel1 failed on its mutant check, which judged nothing:
  the sign-off command could not run its own copy of the bench script ("Text file busy", a race in
  the command). The same sign-off on the same build passed (rel1-top2), but one `make signoff` did
  not give SIGNOFF PASS for both levels in one pass. It has no pending row, because the check passes
  when it runs and a row with nothing failing under it fails the run.
- The ECO slice's utilization, 53.63% against 53% (above), stands in the pending list for release
  1.0. Main after acf83df has one-track twin straps and an area recovery step after the clock tree and
  global route: the closed slice's flow ends at 52.95% and the ECO slice's at 53.27% with a 1.55%
  share (runs area-5 and area-5e, [runs/area_recovery.rst](runs/area_recovery.rst)), from the flow's
  own reports. The sign-off's slack and electrical items pass on area-5's closed slice (setup +39.1 ps,
  hold +8.7 ps, run area-5s). No other sign-off item, target check, flat timing or top layout has run,
  so release 1.0's figures above still stand, and release 1.1 is not made. The top's growth since
  clean3 is traced to the route ECO's own rounds for limits. Without them the top places 56,788 cells
  (release 1.0: 60,881) and the sign-off's slack and electrical items pass (runs top-r17 and top-s9,
  [runs/top_repair.rst](runs/top_repair.rst)). Area by class and stage of release 1.0 and clean3 is in
  [runs/area_before.rst](runs/area_before.rst).
- The sign-off command runs its drc deck on a drawn sample of 10 um windows: 36 of the slice's 156
  and 186 of the top's 930 in rel1. Further draws on the release's layout (seeds 4 and 5 on the slice,
  seed 3 on the top, runs rel1-d4, rel1-d5 and rel1-d3) passed, and earlier draws on the layout before
  the twin straps found only the M4.W.3 markers that the twin straps removed. How far the draws overlap
  was not read, and the rest of the die had no deck run. The RAMs have no layout, so the chip must run drc with their real layout.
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
scan shift and four-state reset simulations, and the early sign-off of both levels, and ends with one
line of passed and failed steps.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off views, then the ECO design's steps, sign-offs and own checks, in four phases that run the ECO beside the closed design (3 h 19 min in run rel1 on 15 cores with NUM_CORES=8 JOBS=4 TOP_SIGNOFF_JOBS=10; it ends failed while the ECO slice misses its utilization) |
| `make signoff-eco` | the ECO steps and sign-offs of both levels and the ECO design's own checks, from the frozen design's databases |
| `make slice-eco`, `make top-eco` | the late change as an ECO on the slice's routed database, and the frozen top with the ECO slice |
| `make -j 4 flat-timing-eco`, `make check-targets-eco`, `make eco-handoff` | the project's own checks and hand-off views of the ECO design |
| `make model`, `make model-flaws` | the Murphi models of the closed design and of the late change, and their counterexample runs |
| `make eco-source`, `make eco-function` | the late change's patch applied to a copy in `build/eco/src`, and the ECO design's function checks there |
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def` | the slice from RTL to GDS |
| `make top-slice-views top-place ... top-unique-vias` | the top from RTL to GDS; tools/README.rst lists every stage |
| `make slice-scan-shift top-scan-shift` | a scan shift through every chain of the placed slice and top |
| `make -j 4 flat-timing clock-report` | flat timing of both levels in both modes at SS and FF, and the clock arrival at each level's registers |
| `make check-targets` | SLVT share, slice utilization, channel widths and the IR split, from the sign-off outputs |
| `make exception-endpoints` | the top's excepted endpoints by exception, each on a reset pin or a clock crossing |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/`, with manifests |
| `make mutant-proofs` | the equivalence proofs of the slice's surviving mutants (fails: both undecided) |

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
| `signoff/`, `designs/` | sign-off configurations, locked limits, the pending list and design descriptions |
| `tools/` | everything that names the team's tools, with their versions and steps |
| `doc/`, `runs/` | documents and run records |
