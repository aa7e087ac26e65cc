Top repair after routing, runs top-r17 and top-s9
=================================================

The routed top goes through three repair stages before the final report: the route ECO, which sizes
cells and adds hold buffers in rounds that are routed and extracted again, the margin stage, which reads
the constraints again on extracted wires and aims at 20 ps of setup slack, and the slew stage, which
resizes or buffers the drivers of the nets that still break the slew limit. Release 1.0 (run rel1,
commit fbcfe02) placed 60,881 cells in the top, against 57,260 in run clean3 (commit 25955df), and its
route ECO took 48 rounds where clean3's took 25. The slice's abstract was the same in both, and only its
timing views had moved with the twin straps. Setup at SS fell from +22.9 ps to +18.8 ps.

Run top-r17 is the top of commit 9eb34e2 laid out from RTL in an empty build folder
(``make -j 1 NUM_CORES=8`` over the slice's and the top's stages to GDS, 22 minutes in all), with the
route ECO changed as below. Run top-s9 is ``signoff run signoff/snoop_filter.toml --only
slack,electrical -j 4`` on its routed DEF. To read the old rounds again, we also read the logs of the
tops of commits fbcfe02 and 25955df built again from RTL with four threads (builds rebuild-rel1 and
rebuild-clean3). Their placed cells equal those of rel1 and clean3, and rebuild-rel1's cell area equals
rel1's recorded 9,877.7 um2, so they stand for those runs here.

Cause
-----

The route ECO ran the repair's own rounds for slew, capacitance and fanout. These work to the repair's
margins rather than Liberty's. At the start of rebuild-rel1's route ECO the repair counted 8,220 pins
at or over its margins, where 38 pins broke a Liberty limit (3 in rebuild-clean3). Its first round tried
2,323 repeaters on wires that detour and 666 buffers on nets whose slews it had left. Once setup was
met, the rounds took turns on the limits, each round losing setup and winning it back, until they
mended no more. That took 48 rounds and 4,073 cells for the release, against 25 rounds and 1,700 cells
for clean3. In both runs the rounds left one pin over a Liberty limit, which the slew stage then mended.

Of the 3,621 cells that the release placed over clean3, 2,373 came from these rounds and 60 from the
margin stage. The other 1,188 were already there in the router's database, from the placement, tree and
global-route repair on the slice's new timing views. That part is not changed here.

Fix
---

The route ECO now leaves out the repair's rounds for limits, as the margin stage already did, and the
slew stage meets the Liberty limits. In top-r17 the route ECO took three rounds and added 8 cells. The
slew stage then read 37 pins over the slew limit and mended them::

    slew ECO: 37 pins over the slew limit after the route ECO
    slew ECO: 32 drivers resized to BUFx12f
    slew ECO: 6 pins over the slew limit after resizing
    slew ECO: 6 buffers inserted
    slew ECO: 0 pins over the slew limit at the end

The sign-off items of top-s9 gave these lines, and the first two items of the electrical check
read as below at SS::

    PASS  electrical   13 of 13 items passed, 547 s
    PASS  slack        36 of 36 items passed, 549 s
    figures: period_ns=0.8888 setup_slack_ns=0.017236 hold_slack_ns=0.008884
    slew/func/SS 0 pins over; worst _49814_/B2 0.2944 ns (at most 0.32)
    capacitance/func/SS 0 pins over; worst _46942_/Y 5.491 fF (at most 23.04)

Neither Liberty nor the constraints limit fanout, so that item has nothing to judge. The worst setup
path runs from ``sys_snp_valid`` to ``snoop_queue.input_entry[13]``, the endpoint on which the margin
stage stopped when its second round gained too little. The repair's own lines of these runs are kept
in ``tools/excerpts/top_route_eco.txt``.

Results
-------

Figures of rel1 and clean3 are from their records, those of top-r17 and top-s9 from these runs. Placed
cells are counted as the sign-off's placement check counts them (row cells with a signal pin), by a
script of ours on the final database.

================================  ==============  ==============  ==============================
figure                            clean3          rel1            top-r17 and top-s9
================================  ==============  ==============  ==============================
placed cells                      57,260          60,881          56,788
cell area (um2)                   n/a             9,877.7         9,532.7
route ECO rounds                  25              48              3
setup, SS (ps)                    +22.9           +18.83          +17.24
hold, FF (ps)                     +9.7            +8.89           +8.88
slew, capacitance, fanout         passed          passed          passed
================================  ==============  ==============  ==============================

Stage by stage, with the flow's own extraction (setup is the worst over its corners, hold likewise):

==================================  ======================  ======================  ======================
figure                              rebuild-clean3          rebuild-rel1            top-r17
==================================  ======================  ======================  ======================
cells in the router's database      55,559                  56,747                  56,747
setup when routed (ps)              +23.4                   -78.3                   -78.3
route ECO: cells, setup, hold       57,259, +0.7, +10.1     60,820, +0.7, +10.1     56,755, +3.6, +10.3
route ECO: time, threads            20 min, 4               36 min, 4               43 s, 8
margin stage: cells, setup, hold    57,260, +20.5, +10.1    60,881, +17.9, +10.3    56,782, +8.1, +10.3
slew stage: cells, setup, hold      57,260, +21.4, +10.1    60,881, +13.0, +7.6     56,788, +14.6, +9.5
==================================  ======================  ======================  ======================

The power of the routed top at SS, with the final SPEF and the flow's default activity (not the
workload), is 132.7 mW in top-r17 against 135.0 mW in rebuild-rel1. We read it with a short script of
our own in ``build/power/`` that loads the final database and runs ``report_power -corner slow``.

Not done
--------

- Only the slack and electrical checks of the sign-off ran. The top's whole sign-off, its power on the
  workload, IR drop, routing, drc and lvs, the flat timing, the targets check and the top's scan shift
  were not run on this layout.
- The record check will fail on the next whole sign-off of the top, since setup (-8.5%) and cell area
  (-3.5%) now differ from the top's rows in ``runs/signoff.csv`` by more than 2%. Those rows must be
  renewed with ``--record``.
- The ECO design's top is the closed top's layout with the ECO slice, so it changes with this layout.
  Its sign-off and flat timing (+9.96 ps in rel1) were not run again.
- The flow's own final report of top-r17 lists 7 pins 0.2 to 3.4 ps over the 320 ps slew limit, where
  rel1's had none. The slew stage judges slews with the fillers taken out, and on its database the fill
  adds up to 3.4 ps (7 pins over with fill, none without, read with both extraction modes). The
  sign-off reads the worst of these pins at 294.4 ps. The slew stage was not changed.
- Setup is 1.6 ps below the release's, and the margin stage ended at +8.1 ps against its 20 ps aim.
  Why its one kept round gained less than the release's was not traced.
- The 1,188 cells added before the route ECO were not traced further.
- The README, plan and integration notes still give the release's figures for the top.
