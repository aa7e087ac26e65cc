Slice area recovery
===================

Release 1.0 (run rel1) left the ECO slice at 53.63% utilization against the specification's 53%. The
closed slice had 7,781 um2 of cells, taps and RAMs over its 14,613 um2 core (53.25%), 42 um2 more than
run clean3 without the twin straps. The global route's repair added most of that once the twins took
M5 tracks over the RAMs, where the RAMs' own wires can only cross on M5. We attacked both ends: the
twins' width, and the oversized cells that the repairs leave on paths with slack.

Every run below is the slice's flow from synthesis to the routed DEF with ``NUM_CORES=4`` (about
3 min each), judged from the flow's own reports. Utilization is area over 14,613 um2.

Twin straps
-----------

The twins of release 1.0 are as wide as the core grid's straps (216 nm) and take five M5 tracks each,
96 of them over the RAMs. The first try (runs area-1 and area-2) cut them to 72 nm with the rail via
clipped to the same width. The router's last check of area-2, rerun as area-2b, found 1,776
violations, all of them cut classes on V4::

   [INFO DRT-0199]   Number of violations = 1776.
   Viol/Layer          V4
   Lef58CutClass     1776

The kit allows V4 cuts of 24 nm by 24, 120, 216, 312 or 408 nm only, and M5 widths of 24 nm or
24 + 96k nm, while its layout rules want a V4 cut exactly as wide as the M5 above it. A 72 nm twin meets
none of these, so runs area-1 to area-3 are not layouts we can use, and their figures below only show
the trend. The twins are now 24 nm wide, centred on an M5 track, with one 24 by 24 nm V4 cut on each
rail and one V5 cut on each M6 strap (run area-5). Each twin takes one track instead of five. The rails
keep 3,768 V4 cuts against the grid's 3,696 two-row cuts::

   RAM rail vias: 1776 of 96 nm replaced on 592 rails, 96 twin straps, V4 cuts 3696 before and 3768 after

Repair
------

We first added ``repair_timing -recover_power 100`` after the clock tree and after global route (runs
area-2 and area-2b). Its tables show no cell changed in either stage, on every variant we tried on the
saved global-route database of area-2b (percent 50 and 100, with and without margins). The area that
area-2 gained over area-1 came from a different outcome of the global-route repair, not from the
recovery. That step is gone.

A setup repair told to spend the slack beyond its margin on area does change cells. On the same
databases, each variant in a session of its own:

.. list-table::
   :header-rows: 1

   * - database
     - step
     - area (um2)
     - setup (ps)
     - hold (ps)
   * - area-2b, clock tree
     - none
     - 7,720
     - +19.97
     - +9.92
   * - area-2b, clock tree
     - spend slack, 20 ps margin, then hold
     - 7,713
     - +31.11
     - +10.05
   * - area-2b, clock tree
     - same, with a higher price of area
     - 7,715
     - +31.61
     - +10.05
   * - area-2b, global route
     - none
     - 7,745
     - +14.30
     - +10.18
   * - area-2b, global route
     - spend slack, 10 ps margin
     - 7,744
     - +22.65
     - +10.28
   * - area-2b, global route
     - same, with a higher price of area
     - 7,740
     - +25.06
     - +10.28

The direct area gain is small (up to 7 um2), but the slack it frees at the clock tree leaves the
global-route repair less to do, which is where the twins' cost showed. The flow now runs that step
(the variant with the higher price of area) after the clock tree with a 20 ps setup margin and after
global route with 10 ps, then repairs hold again.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - twins
     - recovery
     - area after tree / global route / final (um2)
     - utilization
     - setup at global route (ps)
     - router violations
   * - rel1 (release 1.0)
     - 216 nm
     - none
     - 7,730 / 7,781 / 7,781
     - 53.25%
     - (from its records)
     - 0
   * - area-2b
     - 72 nm
     - none in effect
     - 7,692 / 7,745 / 7,745
     - 53.00%
     - +14.30
     - 1,776
   * - area-3
     - 72 nm
     - spend slack
     - 7,692 / 7,749 / 7,739
     - 52.96%
     - +21.98
     - 1,776
   * - area-4
     - 216 nm
     - spend slack
     - 7,690 / 7,767 / 7,749
     - 53.03%
     - +23.77
     - 0
   * - area-5
     - 24 nm
     - spend slack
     - 7,688 / 7,739 / 7,737
     - 52.95%
     - +22.70
     - 0

The area after the tree is the flow's report at the end of that stage. Run area-4 shows the recovery
alone on release 1.0's twins (32 um2 less), and area-5 the two changes together (44 um2 less).

ECO slice
---------

The late change on run area-5's routed slice (``make signoff-eco-slice-layout ECO_CORES=8``, run
area-5e, about 6 min) ends at 7,785 um2, 53.27% against release 1.0's 53.63%. Its own count::

   added                                    417
   removed                                  1
   resized (not counted)                    148
   share of the start                       1.55%

The repair rounds ended at +3.05 ps of setup, the electrical round took that to -2.88 ps, and the last
threshold pass on start cells brought it back to +2.32 ps (hold +10.52 ps), with 0 routing violations.
The ECO's own cells keep the sizes that synthesis gave them: the third attempt (smallest drive for the
patch's gates) was not tried.

Sign-off items on area-5
------------------------

The sign-off command's slack and electrical items on area-5's closed slice (``--only
slack,electrical -j 4``, run area-5s, 3 min 33 s) pass, against +25.2 ps of setup and +6.6 ps of hold
in release 1.0::

   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        33 of 33 items passed, 213 s
   figures: period_ns=0.8888 setup_slack_ns=0.039053 hold_slack_ns=0.008685

Not run or not checked
----------------------

- The sign-off's other items have not run on area-5: not its DRC deck (whose V4 and M5 rules the new
  twins were drawn to), not its IR drop with one cut per twin rail, not the rest. Nothing of the
  sign-off has run on the ECO slice of area-5e.
- Flat timing, the top with these views, and the bench figures were not run.
- Power before and after was not reported.
- The ECO slice's utilization was not read by the project's target check, nor its share by the
  sign-off's own count (1.90% against the project's 1.93% in release 1.0).
- Every figure comes from the flow's estimate after routing, not from extraction at sign-off.
