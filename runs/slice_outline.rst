Slice outline for 53%, runs slice-p7 and slice-p8
=================================================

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
