Area before the recovery, runs before-c3 and before-r1
======================================================

The slice is a fixed outline of 127.44 x 118.8 um with a core of 14,612.66 um2, and its utilization
target is 53% to the whole percent, so cells, taps and RAMs must stay under 7,817.8 um2 (53.5%). The
closed slice held 52.96% in run clean3 (commit 25955df) and 53.25% in release run rel1 (commit fbcfe02),
whose only layout change is the twin straps over the RAMs (``flow/filter_slice/ram_rail_vias.tcl``). The
ECO then adds 55.5 um2 and misses the target at 53.63%. These two runs rebuilt the layout of both commits
to see where the area goes, by class of cell and by the stage of the flow that added it.

Builds
------

Each commit was checked out in a git worktree of its own, with its build folder inside it, and built
with the layout steps of ``make signoff`` and nothing else: no sign-off, no equivalence proof of the
placed slice, no scan shift. The steps ran one at a time, with only PATH, HOME and the kit's variables
in the environment, while other builds shared the machine.

========== ======== ============================================================ ==========
run        commit   command                                                      wall time
========== ======== ============================================================ ==========
before-r1  fbcfe02  ``make -j 1 NUM_CORES=4`` with the targets of SLICE_TO_GDS   3 min 16 s
before-r1  fbcfe02  ``make signoff-eco-slice-layout NUM_CORES=4``                8 min 6 s
before-r1  fbcfe02  ``make -j 1 NUM_CORES=4`` with the targets of TOP_TO_GDS     55 min 31 s
before-c3  25955df  ``make -j 1 NUM_CORES=4`` with the targets of SLICE_TO_GDS   2 min 20 s
before-c3  25955df  ``make -j 1 NUM_CORES=4`` with the targets of TOP_TO_GDS     33 min 35 s
========== ======== ============================================================ ==========

``make signoff`` runs the same lists, but after TOP_TO_GDS it also runs ``top-scan-shift``, which was
left out here. Every layout step ran on 4 threads (NUM_CORES=4, and ECO_CORES at its default of 4 for
the ECO slice, whose equivalence proof also takes NUM_CORES). Synthesis ran on the 4 threads that its
script sets. Runs clean3 and rel1 used NUM_CORES=8.

The run records give no hash of a routed DEF, so the rebuilds could only be held to the figures that
the records give, and each of these matched to the last digit:

============================================ =========== =========== ==================
figure                                       before-c3   before-r1   records
============================================ =========== =========== ==================
slice utilization                            52.96%      53.25%      52.96% and 53.25%
placed cells of the top, no taps or macros   57,260      60,881      57,260 and 60,881
ECO instances added and removed                          519 and 5   519 and 5 (rel1)
ECO share by the project's count                         1.93%       1.93%
ECO slice utilization                                    53.63%      53.63%
============================================ =========== =========== ==================

The SHA-256 of the routed DEFs are kept here so that later builds can be compared byte for byte:

========================== ==================================================================
routed DEF                 SHA-256
========================== ==================================================================
slice, before-c3           ``9c615d1471f04cc5076fdfb7970276f0f0e7b06c43154026bd2e940225a7ab1f``
top, before-c3             ``bb83c005300cc7c6e4e7553b12f9ef30463345245b16066545a0274ffec7d4ce``
slice, before-r1           ``b3884065c704b5b2ccc23ade59b06baac7ce1a17810037af2ccdf8bca3da5705``
ECO slice, before-r1       ``649f09fca42252f4c35c75630d9f0644b7945b71607049958a66b29e737cd4f4``
top, before-r1             ``1f1cebdc210b64fafa7546e0fc11a7cb91a44fd5073217a4897449498dee89a9``
========================== ==================================================================

How the cells are classed
-------------------------

``make area-by-class`` lists every instance of each stage database of the flow (name, master, area),
leaves out fill and decap cells, and follows each instance from the stage that added it to the last
one. A cell that is removed or resized counts at the stage that did it, in the class of that cell.
The script fails unless, for every class, what the stages added, removed and resized adds up to the
last database's area. It was seen to fail on a copy of the lists in which one instance's area was
changed in the last stage only, and on a list with an unreadable line.

================================= =================================================================
class                             rule
================================= =================================================================
registers                         a register master in synthesis, or a register added later (the
                                  ECO's 16)
clock gates                       an ICG master in synthesis
synthesis buffers and inverters   a BUF or INV master in synthesis
logic                             every other synthesized cell, and the tie cells that the flow adds
port buffers                      ``inputN`` and ``outputN``
scan                              ``scan_out_buffer_N`` and ``scan_out_gate_N``
electrical repair                 ``load_slewN``, ``max_lengthN``, ``wireN`` and the like, and
                                  ``rebufferN`` added by timing-driven placement or its resize step
setup repair                      ``rebufferN`` added at any other stage, and ``remapN`` (logic
                                  that the setup repair rebuilt)
hold repair                       ``holdN``
clock tree                        ``clkbuf_*``, and the top's ``slice_N_clock_delayN``
ECO edit                          ``eco_N`` and ``eco_decision_N``
taps                              the well taps and the row end cells
RAMs and blocks                   the 16 RAMs of the slice, and the top's 2 RAMs and 4 slices
================================= =================================================================

The stages are grouped as synthesis, floorplan (the floorplan's own setup repair, the scan flop swap
and the taps), placement (with the top's repair after placement), CTS (the tree and the repair that
follows it), global route (the router's repair) and route and ECO (the top's route ECOs and every
stage of the slice ECO).

The rule cannot tell some cells apart. The design repair of this router also names some of its
buffers ``rebuffer``, so where it runs in the same stage as the setup repair, a rebuffer may be either.
In the top's repair after placement the design repair inserted 898 buffers and only 660 carry its own
prefixes, so up to 238 of the 901 rebuffers counted as setup repair there may be electrical repair.
In the slice's global route stage the design repair inserted none, so there the rule is exact. Sizing
is not assigned to the repair that did it: a logic cell upsized for setup stays in logic. Inverters
that synthesis used as logic and as buffers are not told apart, and the tie cells are counted as
logic. The count and area come from the masters' outlines.

Closed slice
------------

=============================== ========== ======== ========== ======== ========
class                           before-c3  um2      before-r1  um2      change
                                cells               cells               um2
=============================== ========== ======== ========== ======== ========
registers                       4,276      1,559.3  4,276      1,559.3  +0.0
clock gates                     32         10.3     32         10.3     +0.0
logic                           15,065     1,825.1  15,043     1,822.2  -2.9
synthesis buffers and inverters 4,074      191.9    4,123      198.0    +6.1
port buffers                    191        14.3     191        14.8     +0.6
scan                            8          0.6      8          0.6      +0.0
electrical repair               1,988      173.9    2,271      214.5    +40.6
setup repair                    555        51.9     459        47.3     -4.6
hold repair                     458        37.9     475        39.2     +1.3
clock tree                      253        40.5     255        41.8     +1.3
taps                            3,008      87.7     3,008      87.7     +0.0
RAMs                            16         3,745.3  16         3,745.3  +0.0
total                           29,908     7,738.8  30,141     7,781.0  +42.3
utilization                                52.96%              53.25%
=============================== ========== ======== ========== ======== ========

============= ========= ======= ======= ========= ========= ======= ======= ========= ========
stage         before-c3                           before-r1                           change
------------- ----------------------------------- ----------------------------------- --------
\             added     removed resized net um2   added     removed resized net um2   um2
============= ========= ======= ======= ========= ========= ======= ======= ========= ========
synthesis     23,942    0       0       +7,041.5  23,942    0       0       +7,041.5  +0.0
floorplan     3,030     24      8,091   +403.3    3,030     24      8,091   +403.3    +0.0
placement     2,559     171     3,828   +203.5    2,559     171     3,828   +203.5    +0.0
CTS           929       564     2,872   +56.1     776       206     3,161   +81.5     +25.4
global route  361       138     1,929   +34.4     434       183     1,831   +51.3     +16.9
============= ========= ======= ======= ========= ========= ======= ======= ========= ========

Net um2 by class and stage, before-r1 less before-c3 (classes that did not move are left out):

=============================== ===== ============
class                           CTS   global route
=============================== ===== ============
logic                           -0.7  -2.2
synthesis buffers and inverters +4.1  +2.0
port buffers                    -0.0  +0.6
electrical repair               +31.7 +8.9
setup repair                    -10.4 +5.8
hold repair                     -0.5  +1.8
clock tree                      +1.3  +0.0
=============================== ===== ============

ECO slice
---------

The ECO slice of before-r1 holds 30,655 cells and 7,836.5 um2, 53.63% of the core. Against the closed
slice of the same run, the ECO stages added 519 cells, removed 5 and resized 386, for +55.5 um2:

================================= ===== ========
class                             cells um2
================================= ===== ========
ECO edit                          318   +34.89
registers (the 16 new ones)       16    +5.83
setup repair                      91    +8.34
hold repair                       92    +6.71
logic, buffers, electrical repair -3    -0.26
total                             514   +55.51
================================= ===== ========

Top
---

The top's RTL, netlist, floorplan and slice abstract are the same in both runs (the abstracts are
byte for byte equal). Only the slice's timing views differ, since the slice was routed again: the slice's
flop clock arrival at SS moved from 152.78 to 154.09 ps early and from 183.01 to 184.26 ps late, and the
SS view differs in 22,594 lines.

=============================== ========== ======== ========== ======== ========
class                           before-c3  um2      before-r1  um2      change
                                cells               cells               um2
=============================== ========== ======== ========== ======== ========
registers                       12,348     4,504.1  12,348     4,503.7  -0.4
clock gates                     4          1.3      4          1.3      +0.0
logic                           19,231     2,408.3  19,218     2,409.1  +0.8
synthesis buffers and inverters 9,273      418.6    9,267      420.0    +1.5
port buffers                    1,092      81.2     1,092      81.8     +0.6
scan                            8          0.7      8          0.6      -0.1
electrical repair               11,007     1,586.6  13,290     1,824.8  +238.2
setup repair                    1,500      192.7    1,850      246.0    +53.3
hold repair                     2,287      190.8    3,299      269.3    +78.5
clock tree                      510        129.6    505        121.0    -8.7
taps                            5,820      169.7    5,820      169.7    +0.0
placed cells, no taps or macros 57,260     9,513.9  60,881     9,877.8  +363.8
=============================== ========== ======== ========== ======== ========

============= ========= ======= ======= ========= ========= ======= ======= ========= ========
stage         before-c3                           before-r1                           change
------------- ----------------------------------- ----------------------------------- --------
\             added     removed resized net um2   added     removed resized net um2   um2
============= ========= ======= ======= ========= ========= ======= ======= ========= ========
floorplan     6,034     51      25,176  +1,086.7  6,030     52      25,116  +1,085.6  -1.2
placement     16,665    5,442   19,767  +986.0    16,966    5,571   18,878  +1,013.9  +27.9
CTS           2,745     13      4,783   +308.7    2,899     10      32      +318.3    +9.6
global route  43        3       9,460   +679.9    906       2       8,450   +799.7    +119.8
route and ECO 1,701     0       891     +141.4    4,137     3       2,582   +349.1    +207.7
============= ========= ======= ======= ========= ========= ======= ======= ========= ========

Net um2 by class and stage, before-r1 less before-c3:

=============================== ========= ===== ============ =============
class                           placement CTS   global route route and ECO
=============================== ========= ===== ============ =============
electrical repair               +3.2      +3.8  +22.8        +208.4
setup repair                    +26.8     +1.9  +18.7        +6.2
hold repair                     -0.3      +10.6 +74.8        -6.6
clock tree                      +0.0      -8.7  +0.0         +0.0
other classes                   -1.8      +1.8  +3.6         -0.4
=============================== ========= ===== ============ =============

Where the area goes
-------------------

In the slice, the twin straps take 96 more M5 straps over the RAMs. The global router's derated M5
resources fell from 302,764 to 275,964 tracks and its M5 demand from 73,060 to 71,258, so M5 usage rose
from 24.13% to 25.82% (``tools/excerpts/area_before.txt``). The map below counts the nets whose M5
guide covers each GCell against the M5 tracks that no strap blocks. Over the RAMs the free track-GCells
fell by 22% (110,478 to 85,782) and the routes moved off them (3,860 to 2,340 net-GCells, 3.5% to 2.7% of
the free tracks), while the rest of the slice took 673 more (22.9% to 23.1%). No GCell over a RAM is
full in either run.

.. image:: ../doc/slice_m5_use.png
   :alt: M5 nets per free track after global route, runs before-c3 and before-r1, and their difference

*M5 use of the slice after global route, runs before-c3 (25955df) and before-r1 (fbcfe02), from* ``make
slice-m5-map``.

The area does not grow where the straps are. Synthesis, the floorplan and placement add exactly the
same cells and area in both runs, but the routability-driven placement sees the straps and puts 24,737
of the 29,336 placed instances elsewhere. From the clock tree on, the repairs work on a different
placement. The setup repair after the tree removed 304 of placement's design-repair buffers in
before-c3 and only 23 in before-r1, which keeps 21.7 um2 more of them, and the repairs upsized the
kept ones by a further 9.9 um2. Global route adds 16.9 um2 more, 8.9 um2 of it as larger design-repair
buffers and 5.8 um2 as setup repair. Of the 42.3 um2 in all, 40.6 um2 is electrical repair. We read this
as a change of path through the repairs rather than a direct cost of the straps, because placement,
the first stage that sees them, adds the same area in both runs, and M5 over the RAMs is far from full.

At the top, the 3,621 more placed cells (+363.8 um2) come from the slice's new timing views alone. The
repair after global route found 285 hold endpoints at its first pass where before-c3 found 88, and
added 904 hold buffers against 40. The first design repair of the route ECO found 2,533 long wires
where before-c3 found 2,061, and the route ECO kept 4,037 electrical repair buffers against 1,680. The
top has no area target, so this growth costs nothing that is measured, but it shows how far the top's
repair moves on a small change of the slice's views.

For the ECO slice, the closed slice of before-r1 leaves 36.8 um2 below 53.5%, and the ECO needs 55.5
um2. The closed slice of before-c3 left 79.0 um2, so the same ECO would have given about 53.34% there.
The ECO was not built on before-c3's slice, so that figure is an estimate.

Power at release
----------------

``make power-report POWER_FROM=<before-r1 build> NUM_CORES=4`` reports each final database at SS and FF
in a session of its own, with the flow's constraints, propagated clocks and the extracted parasitics of
the final stage (27 s in all). No activity file is read, so every input toggles at the timer's default
rate and the figures are not comparable with the sign-off's 506.2 mW at TT over the workload.

====== ====== ======== ========= ======= ====== =====
design corner internal switching leakage macros total
              mW       mW        mW      mW     mW
====== ====== ======== ========= ======= ====== =====
slice  SS     53.19    14.18     2.14    39.43  69.51
slice  FF     62.86    23.31     2.07    39.43  88.23
ECO    SS     53.39    14.56     2.16    39.42  70.11
ECO    FF     63.14    23.90     2.07    39.42  89.11
top    SS     64.09    69.57     1.31    5.13   134.96
top    FF     99.52    109.61    0.36    5.13   209.49
====== ====== ======== ========= ======= ====== =====

The RAM figures rest on the typical-only RAM model, which has one view for both corners, so they are
estimates. The slice's timing views carry no power, so the top's figure holds the top's own cells and
its two snoop queue RAMs and leaves out the four slices.

Not checked
-----------

- No sign-off, timing report, router violation count or drc was read on these builds. Only the figures
  in the table above were compared with the records.
- Whether the rebuilds on 4 threads give the same routed DEFs as rel1 and clean3 on 8 is not known,
  since no hash of those DEFs was kept. The figures agree.
- The M5 map counts guides, not the router's own demand per GCell, and its free tracks are those more
  than half a pitch from any strap, which is our estimate of the router's capacity.
- The ECO on the slice of before-c3 was not built.
- ``top-scan-shift`` was not run.
