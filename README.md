# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, which holds the eight core ports,
the crossbar, a 128-entry system snoop queue in two more macros, the result port and an AHB-Lite
register port.

The specification is [Danburite-SF snoop filter](doc/plan.rst), the ports and registers are in
[Danburite-SF interface](doc/interface.rst), the review table is [Design review](doc/design_review.rst)
and the hand-off notes are [Integration notes](doc/integration.rst).

## Status

The slice is signed off: the sign-off command gave SIGNOFF PASS on the routed slice in its 53%
outline (run slice-s4, layout of commit 735a108). The top was laid out again on a new supply grid
(run top-r16, layout scripts of commit 3849239 with the slew stage of dbfd6e5 and the via names of
d1b11a3). Its sign-off, run top-s5 on commit 594f732, ended with SIGNOFF FAIL on one check, and every
other check passed, setup, hold, the drop, LVS, equivalence, the benches and mutants among them. The
failing drc rule (M4.W.3, 1,305 markers) lies wholly on the M4 supply pins of the tag RAMs inside the
slices, which the slice's own sign-off masks as black-box pins and the top's does not. It stands in the
pending list under a reason that starts with `tool:`, and the project's own check
`make drc-nested-macros` stands in for it: it places every marker on those pins. Run top-s6, the whole
command again with that row, ended SIGNOFF OPEN (all that failed is on the pending list). Only SIGNOFF
PASS counts, so **the top is not signed off, and neither is the design as a whole**. The RTL is frozen from commit
446afce. Commit 2cbc65a then changed the top's reset and
ready logic (ready outputs gated by their synchronized reset, and a broadcast hold after a core reset),
so the top's layout and sign-off figures below come from the RTL before it, and the top must be laid
out and signed off again. The slice's RTL did not change. The late change is specified and
model-checked, and its RTL, bench and case changes stand as a patch in `eco/` for the ECO design, whose
function checks run on a patched copy. The late change went into the slice as an ECO on its routed database (run eco-r8, commit 6fc4631): its sign-off, run eco-s1, is SIGNOFF OPEN on one goal alone, the instance share (4.97% of the slice's instances added or removed, against fewer than 2%), and the frozen top with the ECO slice, run eco-t1, is SIGNOFF OPEN on the nested RAM drc row and on that open slice. Flat timing of the ECO design passes at SS and FF (run flat-e1), and the ECO slice's utilization, 53.93%, misses 53% (run targets-e1), so **the ECO design is not signed off either** ([runs/slice_eco.rst](runs/slice_eco.rst), [runs/top_eco.rst](runs/top_eco.rst)). Every known miss stands in [signoff/pending](signoff/pending).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS and FF with 5% OCV, per level | 888.8 ps, setup and hold met | slice: setup +19.6 ps (SS), hold +8.4 ps (FF) | slice-s4, 735a108 |
| | | top: setup +16.5 ps (SS), hold +7.6 ps (FF), shift mode met | top-s5, 594f732 |
| flat timing across both levels | met at SS and FF, extracted | met in both modes: setup +26.2 ps (SS), hold +7.65 ps (FF); across the slice boundary +15.9 ps of hold at FF | flat-3, 594f732 |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc check of both levels | slice-s4; top-s5 |
| SLVT share | at most 28% of cells | slice 1.0%, top 14.9% (final netlists) | targets-3, 594f732 |
| slice utilization | 53% | 52.96% routed in 127.44 x 118.8 um | slice-s4, 735a108 |
| channels between slices | at most 12 um | 10.8 um | targets-3, 594f732 |
| static IR drop | 3% per rail, 1% slice and 2% top | slice 0.56% (VDD); top 1.53% (VDD) and 1.58% (VSS), worst at the slices' nodes | slice-s4; top-s5 |
| slice input to result port | at most 7 cycles | 5 cycles | slice bench, workload, a8bcca6 |
| core request to filtered snoop | at most 12 cycles | 9 cycles | top bench, workload, seeds 1 to 6, 9d51eb7 |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion and directed cases) | slice bench, ordering |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle | slice bench, workload, a8bcca6 |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,982 per kcycle with seed 1; 3,979 to 3,987 over seeds 1 to 6, each the mean of 16 windows from empty caches | top bench, workload, a33402f |
| size | about 24,000 cells per slice, 14,000 at the top | slice 23,926 synthesized, 26,900 routed; top 41,440 synthesized | slice-s4; d200b31 |

Commit 9d51eb7 and its successors hold the RTL of 446afce; the layout scripts have not changed since
594f732 but for the slew stage's script, which moved to `flow/` in commit f774426 and gave
top-r16's figures again there; later commits add the own drc check and touch records and documents.

The own checks beside the sign-off command are `make top-scan-shift` (20 chains, 29,450 flops, placed
top of run top-r16), `make drc-nested-macros` (the top's M4.W.3 markers against the RAM pins inside the
slices), `make flat-timing clock-report` (OpenSTA, both netlists with each slice's SPEF by
path), `make check-targets` (SLVT share, utilization, channels, IR split) and the four-state reset
runs in CI. CI trials are recorded in [runs/ci_trials.rst](runs/ci_trials.rst); the last, of commit
a9e029e, passed all 11 steps.

![The routed top of run top-r16: four slices, core-port strips north and south, east strip. Drawn by
`make top-picture` with PICTURE_STAGE=routed and scaled to 960 pixels](doc/top_routed.png)

![The routed slice of run slice-r4, drawn by `make slice-picture`](doc/slice_routed.png)

What is open:

- The top's drc rule M4.W.3 (see above), a limit of the sign-off command on black boxes inside a
  hardened block; run top-s6 is SIGNOFF OPEN on it alone.
- The south slices' registers receive the clock 50 to 75 ps before the north slices' (run flat-3).
  Every path still meets hold, and the cause in the top's tree was not traced.
- Throughput: every seed from 1 to 6 meets 3,960 lookups per kcycle as the mean of 16 windows from
  empty caches, by 19 to 27, and the seeds agree within 8. The core port's in-order lookup queue
  costs 13 to 21 per kcycle. A queue that lets a lookup pass one to a busy slice needs slots
  allocated wherever one is free, and a new layout. With full caches the slices' update ports hold
  the filter to about 3,000 per kcycle, as the specification's one update per slice per cycle
  implies (see the plan's open items).
- The workload run is now nine times longer and mostly under load. The top's power and drop were
  analysed with the lighter activity of the earlier run, and its gate-level runs were not timed.
- The top is three times its size estimate, mostly in the per-core lookup queues and the buffers that
  let every strip-crossing signal leave a register; it lies 1.3% under the sign-off size bound. Its
  cells were last counted at commit d200b31, before the RTL froze.
- The top's supply grid was designed to the drop analysis, which draws each macro's current at the
  middle of its supply pins. The slices' own nodes set the top's worst drop (1.58%), and a grid for a
  real current map of the slice was not studied.
- The late change's ECO: the ECO slice adds or removes 4.97% of the slice's instances (run eco-r8,
  1,304 added and 34 removed), against fewer than 2%, so its sign-off (eco-s1) is SIGNOFF OPEN on that
  goal alone. The patch itself adds 823 instances and timing repair 481 buffers; what is left to try is
  in [runs/slice_eco.rst](runs/slice_eco.rst). The top with the ECO slice (run eco-t1) is recorded in
  [runs/top_eco.rst](runs/top_eco.rst).

## Using the repository

Tools: the sign-off command `signoff` on the machine is the project's sign-off and must be installed;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence use the tools
listed with their versions and steps in [tools/README.rst](tools/README.rst), together with
OpenROAD-flow-scripts, OpenROAD and Verilator. The Murphi models need Debian's `rumur` (`make model`,
outside CI).

Test command, as CI runs it on every landing:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both levels, the slice's flow through placement,
the floorplan and scan check, an equivalence proof of the placed slice against its RTL, the scan shift
and four-state reset simulations, and the early sign-off of both levels, and ends with one line of
passed and failed steps.

Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the closed design and of the late change, about ten minutes on two threads |
| `make eco-source` | applies the late change's patch to a copy of the sources in `build/eco/src` |
| `make eco-function` | the ECO design's slice checks (design, bench, coverage, mutants) and top checks (design, bench) on that copy |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks below and the hand-off views, then the same for the ECO design (about four hours on eight to ten cores for the frozen design, from the run times of runs slice-s4, top-r16 and top-s5, and about 2 hours 20 minutes more for the ECO, with other runs on the machine: 9 minutes for the slice ECO without its synthesis (eco-r8), 34 for its sign-off (eco-s1), 2 for the top's views and GDS (eco-t0), 79 for the top's sign-off (eco-t1) and 16 for flat timing (flat-e1)) |
| `make slice-eco` | the late change as an ECO on the slice's routed database: synthesis of the patched copy, the logic patch and its proofs, the edit, timing rounds, the final stage, the views and the instance count |
| `make top-eco` | the ECO slice's views for the top, the check that its abstract equals the frozen one, and the GDS of the frozen top with the ECO slice |
| `make signoff-eco` | the ECO steps and sign-off of both levels and the ECO design's own checks, from the frozen design's databases |
| `make -j 4 flat-timing-eco`, `make drc-nested-macros-eco`, `make check-targets-eco` | the project's own checks on the ECO design |
| `make eco-handoff` | the ECO design's hand-off views in `build/handoff/eco`, with manifests naming their run and sign-off verdict |
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def` | the slice from RTL to GDS |
| `make top-slice-views top-place top-place-repair top-placed-def top-check-floorplan top-cts top-grt top-route top-route-eco top-route-margin-eco top-route-slew-eco top-final top-routed-def top-unique-vias` | the top from RTL to GDS; tools/README.rst lists every stage |
| `make top-scan-shift` | a scan shift through all 20 chains of the placed top, slices included |
| `make -j 4 flat-timing clock-report` | flat timing of both levels in both modes at SS and FF, and clock arrival at each level's registers, from the sign-off outputs |
| `make check-targets` | SLVT share, slice utilization, channel widths and the IR split, from the sign-off outputs |
| `make drc-nested-macros` | places each of the top's M4.W.3 drc markers on an M4 pin of a RAM inside a slice, from the sign-off outputs |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |

Build outputs go to `build/`, which is never committed. Run records and the table of runs are in
[runs/](runs/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `sf_pkg.sv`, `slice/`, `top/`, and `lib/` with the macro model and the wrappers |
| `tb/`, `tests/` | the two testbenches, generated cases and their generators, reset and scan benches |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, pins, scan, clock-tree, repair and routing scripts, and the floorplan check |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `tools/` | everything that names the team's tools |
| `doc/`, `runs/` | documents and run records |
