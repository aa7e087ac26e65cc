Slice outline for 53%, runs slice-p7 to slice-s4
================================================

Run slice-p6 met setup at 61% utilization in 110.16 x 118.8 um, against the specification's 53%. A
trial outline of 118.8 x 126.9 um reached 53% and missed setup by 44.8 ps: the longer wires hit the
stage-A line match (+3.8 ps), the stage-B compare (-35.7 ps, the lookup tag crossing the whole slice to
32 comparators) and the system queue's slot write (-44.8 ps, the late stage-B wait decision steering
every slot's write enable).

The RTL changes of commit a7365e9 answer each of these. The stage-A wait decision compares the update's
line with the lookup's once, instead of in 40 slot matches. Each logic strip gets its own stage-B copy
of the lookup tag and of the previous write's match, computed in stage A. The system queue's slot
writes come from registered one-hot positions, with the late decision only choosing between them. The
result queue's occupancy became a thermometer code, so that rs_ready only drives a mux. rst_n enters a
single flop inside the slice.

The outline grew in width rather than height. Four stacked RAMs with their gaps take 113.62 um, which
with halos fits a 116.64 um core (432 rows), so the height stays at 118.8 um. 53% of about 7,650 um2 of
RAMs, cells and taps needs about 14,430 um2 of core, so the core is 123.552 um (2,288 sites) wide and
the die 125.712 um. The extra width goes to the spine, which holds most of the logic.

============================ =============== =============== ===============
figure                       slice-p6        slice-p7        slice-p8
============================ =============== =============== ===============
outline (um)                 110.16 x 118.8  126.9 x 118.8   125.712 x 118.8
synthesized cells            23,984          23,876          23,942
placed cells + taps          26,961 + 3,002  26,250 + n/a    26,268 + 3,114
utilization                  61.1%           52.5%           53.1%
WNS / TNS (ps)               +6.5 / 0        +29.8 / 0       +51.3 / 0
stage A / B / rs_ready (ps)  +6.5/+94.5/+45.8 +84/+179.7/+29.8 +51.3/+135/+56.3
SLVT share                   8.2%            5.4%            5.9%
global-route overflow        3               0               0
============================ =============== =============== ===============

The slice bench passed on the changed RTL. Ready now rises 66 cycles after rst_n, against 65 before and
the 72 that the interface specification allows. Not run on these placements: clock tree, hold repair
(placement shows -7.7 ps), routing, the grid check and parasitic timing. The top's floorplan still
assumes the old 110 um slice and must grow to about 307 x 279 um.

Outline at the first full pass's cells, runs slice-r4 and slice-s4
------------------------------------------------------------------

The routed slice of the first full pass (slice-r3, signed off as slice-s3) held 7,743 um2 of cells,
taps and macros, 53.7% of the 123.552 x 116.64 um core. At that figure 53% needs 14,610 um2. The
height stays, so the core becomes 125.28 um (2,320 sites) wide and the die 127.44 x 118.8 um. Run
slice-r4 took the same netlist and scripts from floorplan to GDS in this outline (``make slice-place
slice-cts slice-grt slice-route slice-final slice-routed-def slice-check-routed``, four threads, under
four minutes with the current router), and run slice-s4 judged it whole (``signoff run
signoff/filter_slice.toml -j 4 --out build/signoff/filter_slice``, 34 minutes)::

    SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ =================== ===================
figure                           slice-s3            slice-s4
================================ =================== ===================
outline (um)                     125.712 x 118.8     127.44 x 118.8
placed cells                     26,835              26,900
utilization                      53.73%              52.96%
setup, SS (ps)                   +29.6               +19.6
hold, FF (ps)                    +10.4               +8.4
clock latency / skew (ps)        n/a                 196.9 / 16.3
static IR drop                   0.55%               0.56%
power, workload (mW)             114.7               114.6
mutants / control mutants        93% / 95%           93.3% / 95%
router violations, DRC           0, 0                0, 0
================================ =================== ===================

The floorplan check of the routed slice passed (53.0%, 14,387 M6 signal shapes, none in a top band,
four chains of 1,069 flops). Setup lost 10 ps against slice-s3 on a wider spine, and hold 2 ps. Flat
timing with the new top is in the top's records. ``runs/signoff.csv`` was not rewritten,
since the record check passed with its figures within 2%.
