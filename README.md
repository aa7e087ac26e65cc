# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, which holds the eight core ports,
the crossbar, a 128-entry system snoop queue in two more macros, the result port and an AHB-Lite
register port.

![The routed top of run top-r14: four slices, core-port strips north and south, east strip](doc/top_routed.png)

The specification is [Danburite-SF snoop filter](doc/plan.rst), the ports and registers are in
[Danburite-SF interface](doc/interface.rst), the review table is [Design review](doc/design_review.rst)
and the hand-off notes are [Integration notes](doc/integration.rst).

## Status

The slice is signed off: the sign-off command gave SIGNOFF PASS on the routed slice in its 53%
outline (run slice-s4, layout of commit 735a108). The top is routed with a GDS from committed scripts
(run top-r14, commit 1004898; its record names one placement setting that was later removed) and
meets setup and hold at SS, TT and FF in both modes in its sign-off run (top-s3), which ran every
check but was stopped 93 minutes in with drc and mutants still running. It **does not sign off**: its static IR
drop is 12.5% on VDD and 9.8% on VSS against its 2%, and the 16 scan outputs that come from the
slices are unconstrained endpoints. **The design as a whole is not signed off.** Every known miss stands in [signoff/pending](signoff/pending).
The RTL is frozen from commit 446afce, and the late change has not been started.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS and FF with 5% OCV, per level | 888.8 ps, setup and hold met | slice: setup +19.6 ps (SS), hold +8.4 ps (FF) | slice-s4, 735a108 |
| | | top: setup +13.0 ps (SS), hold +2.1 ps (FF), shift mode met | top-s3, 1004898 |
| flat timing across both levels | met at SS and FF, extracted | setup met (+13.0 ps at SS); hold misses by 5.6 ps at FF on 54 endpoints and by 1.2 ps at SS on one, the worst from input ports, whose budgets count from a flat mean arrival 7.6 ps earlier than the top's own; paths across and inside the slices +7.3 and +11.5 ps at FF | flat-2, 1004898 |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc check of both levels | slice-s4; top-s3 |
| SLVT share | at most 28% of cells | slice 1.0%, top 16.0% (final netlists) | targets-2, 1004898 |
| slice utilization | 53% | 52.96% routed in 127.44 x 118.8 um | slice-s4, 735a108 |
| channels between slices | at most 12 um | 10.8 um | targets-2, 1004898 |
| static IR drop | 3% per rail, 1% slice and 2% top | slice 0.56% (VDD); top 12.5% (VDD) and 9.8% (VSS) | slice-s4; top-s3 |
| slice input to result port | at most 7 cycles | 5 cycles | slice bench, workload |
| core request to filtered snoop | at most 12 cycles | 9 cycles | top bench, workload |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion and directed cases) | slice bench, ordering |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle | slice bench, workload |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,967 per kcycle (3,923 to 3,978 over seeds 1 to 6) | top bench, workload, 446afce |
| size | about 24,000 cells per slice, 14,000 at the top | slice 23,926 synthesized, 26,900 routed; top 41,440 synthesized | slice-s4; d200b31 |

The own checks beside the sign-off command are `make top-scan-shift` (20 chains, 29,450 flops, placed
top), `make flat-timing clock-report` (OpenSTA, both netlists with each slice's SPEF by path),
`make check-targets` (SLVT share, utilization, channels, IR split) and the four-state reset runs in CI.
A CI trial of commit 1004898 in a clean clone with an empty environment passed all 11 steps in 14 min
55 s.

What is open:

- The top's static IR drop, 12.5% on VDD and 9.8% on VSS, worst at the snoop queue macros and the
  slices' own nodes, against 2% at the top. The cause was not traced past those nodes, and the top's
  grid, which is laid at the floorplan, was not changed in this pass.
- The top's `scan_out[0]` to `scan_out[15]` are unconstrained endpoints in both modes, because the
  slice's timing views are written with `scan_en` held at 0 and carry no arc to its scan outputs. The
  views need `scan_en` left free, and the top its sign-off again. The chains themselves pass the
  scan shift simulation.
- Flat timing: hold misses by 5.6 ps at FF on 54 endpoints (the ten worst from `sys_snp_data` and
  `result_ready`) and by 1.2 ps at SS on one. The flat mean clock arrival, over both levels'
  registers, is 7.6 ps earlier at FF than the top's own (293.5 against 301.2 ps), and the input
  budgets count from it. Register paths across and inside the slices meet hold.
- Throughput on seeds other than the workload's own: three of six seeds fall short of 3,960.
- The top is three times its size estimate, mostly in the per-core lookup queues and the buffers that
  let every strip-crossing signal leave a register; it lies 1.3% under the sign-off size bound.
- The top's drc and mutants checks, and its sign-off record, have not reported: run top-s3 was
  stopped with 69 of 186 drc windows done.
- Detailed routing of the top takes 43 minutes and the route ECO 27. Its last violations lay in the
  crowded east end of crossbar 0's fence.
- The late change, as an ECO on the slice.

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
| `make model` | both Murphi models, about two minutes |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks below and the hand-off views (about four hours on eight cores, from the run times of this pass) |
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def` | the slice from RTL to GDS |
| `make top-slice-views top-place top-place-repair top-cts top-grt top-route top-route-eco top-route-margin-eco top-route-slew-eco top-final top-routed-def` | the top from RTL to GDS; tools/README.rst lists every stage |
| `make top-scan-shift` | a scan shift through all 20 chains of the placed top, slices included |
| `make -j 4 flat-timing clock-report` | flat timing of both levels in both modes at SS and FF, and clock arrival at each level's registers, from the sign-off outputs |
| `make check-targets` | SLVT share, slice utilization, channel widths and the IR split, from the sign-off outputs |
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
