Slice grid pads on the RAM rails, runs pads-1 to pads-3
=======================================================

The top's sign-off fails drc rule M4.W.3 on 1,305 markers (run top-s5), every one on the M4 pad of a
via that joins the slice's M5 straps to an M4 supply rail of a tag RAM. The RAM rails are 96 nm tall,
and the grid draws each pad as tall as the rail. The RAMs have no layout, so in the merged GDS the pads
stand alone, and 96 nm is four times the 24 nm minimum width. We tried to draw these pads at a legal
height while keeping every cut. That cannot be done, and the trial below shows what a legal pad costs.

Rules
-----

The *ASAP7 PDK Design Rule Manual* gives the rules in sections 3.14 (M4-M5 Design Rules) and 3.15
(V4-V5 Design Rules). The height of an M4 shape must be an odd multiple of 24 nm (M4.W.3 and M4.W.4),
with its horizontal edges on the 24 nm grid (M4.AUX.1). A V4 cut is exactly 24 nm along M5 (V4.W.1) and
exactly as wide as the M5 it lands on (V4.M5.AUX.2), two cuts stand at least 33 nm apart (V4.S.1 to
V4.S.3), and M4 encloses a cut by 11 nm on two opposite sides (V4.M4.EN.1).

Inside a 96 nm rail whose edges lie on the 24 nm grid, the legal pad heights are therefore 24 and
72 nm. The grid's usual via on a rail has two rows of 216 x 24 nm cuts on a 0.216 um strap. Two rows
need 24 + 33 + 24 = 81 nm of M4, and the next legal height, 120 nm, is taller than the rail. A legal
pad on the rail holds one row of cuts, so every two-row via must lose a cut.

Two shapes pass the flow's KLayout deck and still break the manual: two narrower cuts side by side in
one 72 nm pad (V4.M5.AUX.2, which the deck codes loosely) and an 82 nm pad that holds both rows
(M4.W.4 and M4.AUX.1, which the deck leaves out or checks only with its grid section switched on). Both
were rejected. On a test layout the deck gave these markers:

====================================================  =====================
pad on a 0.216 um M5 strap                            deck markers
====================================================  =====================
216 x 96 nm, two rows of cuts (the grid's own)        M4.W.3 (2 edges)
216 x 72 nm, one cut                                  none
216 x 72 nm, two rows 24 nm apart                     V4.S.1-2-3
216 x 72 nm, two cuts of 91 nm side by side           none
238 x 82 nm, two rows 34 nm apart                     none
====================================================  =====================

Trial (pads-1)
--------------

Commit 4959e6f adds a step after the grid is built (``ram_rail_vias.tcl``, the flow's ``POST_PDN_TCL``).
It finds every M4-M5 via on a RAM supply rail whose pad is as tall as the rail and replaces it with a
via of the same columns in a single row of cuts, in a 72 nm pad flush with the rail's lower edge. Run
pads-1 took the slice from floorplan to GDS with it, from the synthesized netlist of run slice-s4
(``make slice-place slice-cts slice-grt slice-route slice-final slice-routed-def``, four threads, about
four minutes). The grid step reported::

    RAM rail vias: 1776 of 96 nm replaced on 592 rails, V4 cuts 3696 before and 1992 after

The vias on the 592 rails of the 16 RAMs are of three kinds. 1,704 have two rows of 216 x 24 nm cuts
and keep one cut each. 72, where a strap crosses a rail's end, have three 24 x 24 nm cuts in a row and
keep all three. 72 single-cut vias have 24 nm pads and stay as they are. The router finished with no
violation.

The diagnostic ran the M4, M5 and V4 sections of the flow's asap7 KLayout deck on each slice GDS alone,
flat and with four threads (about two minutes each). The deck as shipped runs hierarchically and then
reports a marker once for each via cell, which gave 4 M4.W.3 markers on the slice-s4 GDS. A script
counted the V4 cuts and M4 pads that touch the RAM rails, with the rails taken from the RAMs' LEF and
their places in the routed DEF.

=================================  ==============================  ==============================
figure                             slice-s4 GDS                    pads-1 GDS
=================================  ==============================  ==============================
V4 cuts on the RAM rails           3,696 (3,408 of 216 x 24 nm,    1,992 (1,704 of 216 x 24 nm,
                                   288 of 24 x 24 nm)              288 of 24 x 24 nm)
M4 pads on the rails               1,704 of 216 x 96, 72 of        1,704 of 216 x 72, 72 of
                                   200 x 96, 72 of 46 x 24 nm      200 x 72, 72 of 46 x 24 nm
M4.W.3 markers, whole slice        3,552, all on the rails         0
other markers within 40 nm of a    288 of V4.M5.AUX.2 (the         288 of V4.M5.AUX.2
rail                               24 x 24 nm cuts), 2 of M5.S.5
markers away from the rails        49, 29, 2,988 and 622           61, 43, 2,978 and 536
(M4.S.3, M4.S.4, M4.S.5, M5.S.5)
=================================  ==============================  ==============================

The markers away from the rails lie on the router's own wires and change with each route. All of these
rules are among those that the slice's sign-off counts as broken by stock blocks too.

Sign-off of the trial (pads-s1)
-------------------------------

Run pads-s1 is ``signoff run signoff/filter_slice.toml -j 4 --only drc,lvs,grid,power,ir,routing,antenna
--out build/signoff/slice_pad`` on the GDS and routed DEF of pads-1 (30 minutes). Every check that ran
passed::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 93 s
    PASS  lvs          7 of 7 items passed, 254 s
    PASS  routing      6 of 6 items passed, 802 s
    PASS  power        3 of 3 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 1720 s
            note: the deck ran on 36 of the die's 156 windows; --seed draws others
            note: 29722 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL filter_slice (not signed off): 6 passed; not applicable: antenna; not run: ...

=================================  ==============================  ==============================
figure                             slice-s4                        pads-s1
=================================  ==============================  ==============================
static drop, VDD                   0.556%, 3.89 mV at              0.575%, 4.02 mV, same place
                                   tags.g_macro[14]
static drop, VSS                   0.552%, 3.87 mV at              0.574%, 4.02 mV, same place
                                   tags.g_macro[6]
power, workload                    114.6 mW                        114.7 mW
drc markers judged / stock         0 / 29,735 in 10 rules          0 / 29,722 in 10 rules
router violations                  0                               0
setup / hold, flow's final report  +14.0 / +7.7 ps                 +22.5 / +10.7 ps
=================================  ==============================  ==============================

The drop rose by 0.13 mV on VDD and 0.15 mV on VSS with 1,704 fewer cuts, within the slice's 1%. The
sign-off's drc takes the RAMs as their LEF pins and masks markers on them, so it passed on slice-s4's
pads as well, and only the diagnostic above shows the change on the rails. The timing figures are the
flow's own, since the sign-off's timing checks were not run.

Outcome of the trial
--------------------

The trial is not kept: every two-row via on a rail loses one of its cuts, and no legal pad inside the
rail can hold both. Commit e628e1b takes the step out again, so the slice's scripts are those of run
slice-s4. The top's M4.W.3 markers stay on the pending list as before.

A legal way to keep the count of cuts is more M5 over the RAMs, a second strap pair between the core
grid's straps with a one-cut via on each rail. It takes M5 tracks over the RAMs, where the slice's own
wires run, and was not tried.

Not checked
-----------

The top's GDS was not merged again with the trial's slice, and the top's drc was not run on it, so the
top's M4.W.3 count with these pads is not known from a run. The trial's timing and the other checks of
the slice's sign-off were not run. The diagnostic ran only the deck's M4, M5 and V4 sections, on the
whole slice, and the sign-off's drc ran the whole deck on 36 of the 156 windows.


Twin straps (pads-2 and pads-3)
-------------------------------

The one-row pads came back with more M5 over the RAMs, so that every rail is crossed twice as often and
keeps its cuts. Both runs took the slice from floorplan to the views (``make slice-place`` through
``slice-views``, four threads, about four minutes) from the synthesized netlist of the closed slice.

Run pads-2 (commit ea225b3) gave the RAM grid straps of its own at 1.296 um, half the core grid's pitch,
and connected them to M4 and M6. The rails held 3,840 cuts and the deck found no M4.W.3 marker, but the
grid cuts the core grid's straps wherever a macro grid has straps, and it then drew a short M6 strap pair
above each RAM of the top row. These became four more supply pins a net in the slice's abstract, and the
top's grid step stopped on them::

    [ERROR FLW-0961] expected 3 macro columns and 56 slice pins a net, found 3, 72 and 72

Run pads-3 (commit b447654) keeps the closed slice's grid as it was. The step after the grid
(``ram_rail_vias.tcl``) redraws the rail vias in one row, as pads-1 did, and then gives every core strap
pair that crosses a RAM a twin pair 1.344 um further east, half the core pitch rounded to the 24 nm grid,
over that RAM's height only. A twin is drawn only where it lies wholly on the rails with 11 nm of M4
beyond its cut on both sides (V4.M4.EN.1), and it gets a one-row via on every rail of its net and a via
onto every M6 strap of its net that it crosses. The step fails when the rails end with fewer V4 cuts than
the grid gave them. It reported::

    RAM rail vias: 1776 of 96 nm replaced on 592 rails, 96 twin straps, V4 cuts 3696 before and 3768 after

Six twins cross each RAM, three of each net, so each rail takes six one-row vias where it had three of two
rows. The diagnostic of pads-1, the M4, M5, V4 and V5 sections of the flow's KLayout deck run flat on the
whole slice GDS, gave:

====================================  ========================  ========================
rule                                  closed slice (clean3)     pads-3
====================================  ========================  ========================
M4.W.3                                3,552, all on the rails   0
V4.M5.AUX.2 (24 x 24 nm cuts at the   288                       288
ends of rails)
V5.M6.AUX.2                           5                         5
M4.S.3, M4.S.4, M4.S.5, M5.S.5        49, 29, 2,988 and 622     79, 43, 3,386 and 612
(router's own wires)
====================================  ========================  ========================

The rules in the last three rows are among those that the sign-off counts as broken by stock blocks too.
The router finished with no violation, the flow's final report gave +17.4 ps of setup (+14.0 ps on the
closed slice) and no hold miss, and the slice's abstract is byte for byte that of the closed slice, so
the top sees the same pins and obstructions.

Sign-off with the twin straps (slice-s6 and top-s8)
---------------------------------------------------

Run slice-s6 is ``signoff run signoff/filter_slice.toml -j 4 --record`` on pads-3 (commit b447654), and
run top-s8 the top laid out again on pads-3's views (``make signoff-top-layout``, eight threads, 55
minutes) and signed off with ``-j 8 --record`` (62 minutes), at commit ec0643f, which also carries the
top bench's workload of 8 windows. Both levels sign off::

    SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3726 s
            note: 335983 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drc ran on the same number of windows as before, 186 of 930, and none holds an M4.W.3 marker,
against 1,286 in run clean3. The pending rows of M4.W.3 and the project's stand-in check
``make drc-nested-macros`` are therefore gone. The slice's own scan shift and equivalence proof passed
beside slice-s6 (``make slice-equiv slice-scan-shift``), and the top's scan shift passed after its layout.

=====================================  ======================  ======================
figure                                 clean3                  slice-s6 and top-s8
=====================================  ======================  ======================
slice setup, SS / hold, FF             +19.6 / +8.35 ps        +25.2 / +6.6 ps
slice static drop                      0.56%                   0.36% (2.49 mV)
slice power, workload                  114.7 mW                114.7 mW
top setup, SS / hold, FF               +22.9 / +9.7 ps         +18.8 / +8.9 ps
top static drop                        1.58% (worse rail)      1.58%
top power, workload                    506.0 mW (16 windows)   506.2 mW (8 windows)
top drc, M4.W.3 markers                1,286                   0
top placed cells                       57,260                  60,881
=====================================  ======================  ======================

The twin straps carry part of each RAM's current from the rails to M6, which shows in the slice's drop.
The slice's timing views changed with its new routing, and the top's repair after routing took 48
rounds where clean3's took 25. The top places 3,621 more cells than in clean3, most of them from that
repair. Both runs renewed their rows of ``runs/signoff.csv``.

Outcome
-------

The twin straps are kept. The slice and the top both sign off, and the rails keep more cuts than the
two-row vias gave them.

