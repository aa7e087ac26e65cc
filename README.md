# Danburite-SF

Danburite-SF is the duplicate-tag snoop filter of an 8-core application-processor cluster, built in
ASAP7 for 1.125 GHz at the SS corner. It keeps a copy of every core's L1 data-cache tags, so that a
miss or an external snoop is sent only to the cores that may hold the line. The design has two levels:
the slice `filter_slice`, which holds a quarter of the sets in sixteen 64x64 register-file macros and
is hardened once and placed four times, and the top `snoop_filter`, which holds the eight core ports,
the crossbar, a 128-entry system snoop queue in two more macros, the result port and an AHB-Lite
register port.

![Top level after placement: four slices, core-port strips north and south, east strip](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the hand-off notes are [doc/integration.rst](doc/integration.rst).

## Status

The slice is signed off: the sign-off command gave SIGNOFF PASS on the routed slice (run slice-s3,
layout of commit 56cb2d0). The top is routed with a GDS (run top-r6) but does not sign off: its first
sign-off run (top-s1) failed setup at SS by 64.1 ps, found `scan_en` with no buffer tree and four
scan outputs without a port buffer, and was stopped before the rest of its checks reported. Its
structure and crossing checks pass since the configuration lists the unread inputs and crossings. **The design as a whole is not signed off.** Every
known miss stands in [signoff/pending](signoff/pending). The RTL is frozen from commit 446afce, and the
late change has not been started.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS and FF with 5% OCV, per level | 888.8 ps, setup and hold met | slice: setup +29.6 ps (SS), hold +10.4 ps (FF) | slice-s3, 56cb2d0 |
| | | top: setup -64.1 ps at SS on 24 endpoints, hold +5.7 ps (FF) | top-s1, 4cceadc |
| flat timing across both levels | met at SS and FF, extracted | not run | |
| port budgets | 360 ps core, 445 ps system and result, 900 ps AHB-Lite | held by the sdc check; the worst top miss is a core input | top-s1, 4cceadc |
| SLVT share | at most 28% of cells | slice 5.9%, top 10.8% (both at placement) | slice-p8, a7365e9; top-p11, 4c60f27 |
| slice utilization | 53% | 53.7% routed in 125.712 x 118.8 um (53.1% placed) | slice-s3, 56cb2d0 |
| channels between slices | at most 12 um | 10.8 um | top-r6, 30dc1ab |
| static IR drop | 3% per rail, 1% slice and 2% top | slice 0.55%; top not reported | slice-s3, 56cb2d0 |
| slice input to result port | at most 7 cycles | 5 cycles | slice bench, workload |
| core request to filtered snoop | at most 12 cycles | 9 cycles | top bench, workload |
| next-cycle rule | an update accepted in N is seen by every snoop compared in N+1 | holds (assertion and directed cases) | slice bench, ordering |
| slice throughput | one lookup and one update per cycle | 1,000 and 1,000 per kcycle | slice bench, workload |
| total throughput | 4.5 G lookups/s (3,960 per kcycle) | 3,967 per kcycle (3,923 to 3,978 over seeds 1 to 6) | top bench, workload, 446afce |
| size | about 24,000 cells per slice, 14,000 at the top | slice 23,926 synthesized, 26,835 routed; top 41,440 synthesized | slice-s3; d200b31 |

What is open:

- Top timing: 64.1 ps of setup at SS on core inputs, whose repeater chains still detour through the
  east strip, and a tree whose length costs about 100 ps between launch and capture.
- A buffer tree for the top's `scan_en` and port buffers on its own scan outputs; then a whole
  sign-off run of the top, with its IR drop and power.
- Flat timing across both levels.
- Throughput on seeds other than the workload's own: three of six seeds fall short of 3,960.
- The top is three times its size estimate, mostly in the per-core lookup queues and the buffers that
  let every strip-crossing signal leave a register; it lies 1.3% under the sign-off size bound.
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
| `make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def slice-views` | the slice from RTL to GDS and its hand-off views |
| `make -f tools/top.mk top-place top-place-repair` | the top through placement and repair; tools/README.rst lists its later stages |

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
