# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, 294.624 x 307.26 um, which holds
the eight core ports, the crossbar, a 128-entry system snoop queue in two more macros, the result port
and an AHB-Lite register port.

<img src="doc/top_routed.png" width="320" alt="The routed top: four slices, core-port strips north and south, east strip">

*The routed top of run top-s7 (`make top-picture`, PICTURE_STAGE=routed, scaled to 640 pixels).*

The specification is [Danburite-SF snoop filter](doc/plan.rst), the ports and registers are in
[Danburite-SF interface](doc/interface.rst), the review table is [Design review](doc/design_review.rst)
and the hand-off notes are [Integration notes](doc/integration.rst).

## Status

Figures below come from run clean3, one `make signoff` from a clean checkout of commit 25955df with an
empty build folder, which took both levels from RTL to GDS and through the sign-off command and the
project's own checks (see [runs/whole_signoff.rst](runs/whole_signoff.rst)).

- **`filter_slice` is signed off**: `SIGNOFF PASS filter_slice: 29 passed` (run clean3).
- **`snoop_filter` is not signed off**: `SIGNOFF OPEN snoop_filter (not signed off): 29 passed; open:
  drc` (run clean3). The one open item is the drc rule M4.W.3, 1,286 markers, which all lie on the M4
  supply pins of the tag RAMs inside the hardened slices. The sign-off command masks the black-box pins
  of a level's own RAMs but not those of RAMs inside a hardened block; the slice's own sign-off masks
  them and passes. The row stands in [signoff/pending](signoff/pending) with a reason that starts with
  `tool:`, and the project's own check `make drc-nested-macros` stands in for it: it places all 1,286
  markers on those nested pins and fails on any marker off them (PASS in clean3). Only SIGNOFF PASS
  counts, so the design as a whole is not signed off.
- The ECO design (the late change on the slice's routed database): **not signed off**. The ECO slice's sign-off (run eco-s1) is
  `SIGNOFF OPEN filter_slice_eco (not signed off): 28 passed; open: goals`: every check passes, outline,
  pins, pin order and placement of the closed slice are kept (the frozen check: 1,304 cells added, 34
  removed, none moved or resized), and the latency bounds hold, but the ECO adds and removes 4.75% of
  the slice's instances against fewer than 2% (4.97% by the project's own count,
  [runs/slice_eco.rst](runs/slice_eco.rst)). That miss is no limit of the command and stands in the
  pending list as an open goal. The frozen top with the ECO slice (run eco-t1) keeps the
  frozen top's layout, since the ECO slice's abstract is byte for byte the frozen one, and is
  `SIGNOFF OPEN snoop_filter_eco (not signed off): 27 passed; open: drc, levels`: the same M4.W.3 tool
  row (1,286 markers, `make drc-nested-macros-eco` PASS) and the open slice below it. Flat timing of
  the ECO design passes at SS and FF (run flat-e1), and the ECO slice's utilization, 53.93%, misses
  the 53% target (run targets-e1). The ECO's records are [runs/slice_eco.rst](runs/slice_eco.rst)
  and [runs/top_eco.rst](runs/top_eco.rst).
- Release 1.0 is not declared: it needs one `make signoff` from a clean checkout that signs off the
  ECO design as well, and that run has not been made.

| target | specification | closed design | run, commit | ECO design | run, commit |
|---|---|---|---|---|---|
| core clock, SS and FF with 5% OCV, slice | 888.8 ps, setup and hold met | setup +19.6 ps (SS), hold +8.4 ps (FF) | clean3, 25955df | setup +16.9 ps (SS), hold +8.7 ps (FF) | eco-s1, 6546802 |
| core clock, top, both modes | 888.8 ps, setup and hold met | setup +22.9 ps (SS), hold +9.7 ps (FF), shift mode met | clean3, 25955df | setup +16.7 ps (SS), hold +9.7 ps (FF), shift mode met | eco-t1, 30c5592 |
| flat timing across both levels | met at SS and FF, extracted | setup +22.95 ps (SS), hold +9.69 ps (FF), both modes | clean3, 25955df | setup +16.91 ps (SS), hold +8.69 ps (FF), both modes | flat-e1, 68a1352 |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc and slack checks of both levels | clean3, 25955df | held by the sdc and slack checks of both levels | eco-s1; eco-t1 |
| SLVT share | at most 28% of cells | slice 1.0%, top 12.7% | clean3, 25955df | slice 2.8%, top 12.7% | targets-e1, 68a1352 |
| slice utilization | 53% | 52.96% in 127.44 x 118.8 um | clean3, 25955df | **53.93%, missed**, same outline | eco-s1, 6546802; targets-e1 |
| channels between slices | at most 12 um | 10.8 um | clean3, 25955df | 10.8 um, same layout | targets-e1, 68a1352 |
| static IR drop | 3% per rail: 1% slice, 2% top | slice 0.56%; top 1.53% (VDD), 1.58% (VSS); summed 2.13% | clean3, 25955df | slice 0.56% (VDD); top 1.59% on the worse rail; summed 2.14% (VSS) | eco-s1; eco-t1; targets-e1 |
| slice input to result port | at most 7 cycles | 5 cycles | clean3 (slice bench), 25955df | 5 cycles | eco-s1, 6546802 |
| core request to filtered snoop | at most 12 cycles | 9 cycles | clean3 (top bench), 25955df | 9 cycles | eco-t1, 30c5592 |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion, directed cases, pipeline model) | clean3 (slice bench) | holds, with the stage B correction of review finding R14 (slice:late_change, offsets -3 to +3) | eco-s1, 6546802 |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle | clean3 (slice bench), 25955df | 1,000 and 1,000 per kcycle | eco-s1, 6546802 |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,985 per kcycle (seed 1); 3,974 to 3,985 over seeds 1 to 6, each the mean of 8 windows of 2,000 cycles from empty caches | thru-4, 97bbaec | 3,982 per kcycle (seed 1, mean of 16 windows) | eco-t1, 30c5592 |
| size | planned 24,000 cells per slice, 42,000 at the top | slice 23,926 synthesized, 26,900 placed; top 41,401 synthesized, 57,260 placed | clean3, 25955df | slice 24,231 synthesized; 1,304 instances added and 34 removed by the ECO, **4.75% against fewer than 2%** | eco-s1, 6546802 |
| power (no limit) | | 506.0 mW at TT over the workload, 469.6 mW of it in slices and RAMs | clean3, 25955df | slice 115.2 mW; block 508.5 mW | eco-s1; eco-t1 |

The own checks beside the sign-off command all passed in clean3: the scan shift of the routed slice
(4,276 flops, 4 chains) and of the routed top (29,452 flops, 20 chains), the slice's equivalence proof
against its RTL, the four-state reset runs (`make xcheck`), `make drc-nested-macros`, `make
check-targets` (SLVT share, utilization, channels, the drop split), the hand-off views (`make
handoff`), flat timing of both levels and the clock report (`make flat-timing clock-report`).

What is open (each in [the plan's open items](doc/plan.rst) with its cause, and the sign-off's in
[signoff/pending](signoff/pending)):

- The top's drc rule M4.W.3 (above), a limit of the sign-off command on black boxes inside a hardened
  block.
- The sign-off command runs its drc deck on a drawn sample of 10 um windows: 36 of the slice's 156
  and 186 of the top's 930 in clean3. Two more draws of the slice (`--seed 2` and `3`, 36 windows
  each) passed as well, and one more of the top (`--seed 2`, 186 windows) found only M4.W.3 markers,
  all on the nested RAM pins; the draws' overlap was not read, and the rest of the die had no deck
  run. The RAMs have no layout, so the chip must run drc with their real layout.
- Throughput: every seed from 1 to 6 meets 3,960 lookups per kcycle by 14 to 25, as the mean of 8
  windows of 2,000 cycles from empty caches (run thru-4), and the seeds agree within 11, not within
  a few; single windows go down to 3,951. The in-order lookup queue of each core port costs 15 to 26
  per kcycle. With full caches every lookup costs a FILL and an EVICT, and the slices' one update per
  cycle holds the filter to about 3,000 per kcycle, so the specification's figure holds only while the
  caches have free ways.
- The ECO design misses two targets: the ECO adds and removes 4.75% of the slice's instances (4.97%
  by the project's count) against fewer than 2%, and the ECO slice's utilization is 53.93% against
  53%. The patch alone adds 823 instances and timing repair 481 buffers, most of them behind the
  waiter's woken-now term, which the late change puts after the update's line compare; what is left
  to try is in [runs/slice_eco.rst](runs/slice_eco.rst). Both stand in the pending list.
- CI: the trial of commit cc1772e passed all 11 steps in 11 min 44 s, within CI's aim of 20 minutes,
  at normal priority beside other jobs that kept 4 to 7 of the 15 cores busy, so not on an idle
  machine ([runs/ci_trials.rst](runs/ci_trials.rst), trial ci8). The top's mutant check decides it
  (698 s). The top's mutant check took 3,997 s of its whole sign-off in clean3, with the workload's
  16 windows, and no whole sign-off has run with 8.
- The slice's `lk_ready` and `up_ready` are not gated by the slice's reset (review finding R17):
  they are still 1 at the edge that first samples `rst_n` low, and a transfer there is dropped. At the
  top the sender resets on the same edge, so nothing is lost, but the gating that the review asks for at the
  slice's ports changes the frozen slice and is not made. The top's ports are gated.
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off views, then the ECO design's steps, sign-offs and own checks. The frozen part took 2 h 12 min in run clean3; the ECO part has not run whole from a clean checkout, and its steps took about 2 h 20 min more in runs eco-r8, eco-s1, eco-t0, eco-t1 and flat-e1. It ends failed while the ECO's two misses stand |
| `make signoff-eco` | the ECO steps and sign-offs of both levels and the ECO design's own checks, from the frozen design's databases |
| `make slice-eco`, `make top-eco` | the late change as an ECO on the slice's routed database, and the frozen top with the ECO slice |
| `make -j 4 flat-timing-eco`, `make drc-nested-macros-eco`, `make check-targets-eco`, `make eco-handoff` | the project's own checks and hand-off views of the ECO design |
| `make model`, `make model-flaws` | the Murphi models of the closed design and of the late change, and their counterexample runs |
| `make eco-source`, `make eco-function` | the late change's patch applied to a copy in `build/eco/src`, and the ECO design's function checks there |
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def` | the slice from RTL to GDS |
| `make top-slice-views top-place ... top-unique-vias` | the top from RTL to GDS; tools/README.rst lists every stage |
| `make slice-scan-shift top-scan-shift` | a scan shift through every chain of the placed slice and top |
| `make -j 4 flat-timing clock-report` | flat timing of both levels in both modes at SS and FF, and the clock arrival at each level's registers |
| `make check-targets` | SLVT share, slice utilization, channel widths and the IR split, from the sign-off outputs |
| `make drc-nested-macros` | places each of the top's M4.W.3 drc markers on an M4 pin of a RAM inside a slice |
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
