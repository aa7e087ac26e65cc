Top clock tree and routing, runs top-p11 to top-r6
==================================================

These runs took the top from the fenced placement of run top-p10 to a routed GDS, on the views of the
routed slice (run slice-r3, signed off as slice-s3). Timing here is the flow's own at SS and FF with
the sign-off derates and 25 ps of setup uncertainty: placement estimates up to the tree, global-route
estimates at global route, and the flow's extraction after routing. Run top-r6 routed with no
violation and missed setup by 42.2 ps after extraction. Its sign-off is in `Top sign-off
<top_signoff.rst>`_.

Placement on the routed slice's views (top-p11, top-p12)
--------------------------------------------------------

The top's slice views now come from the routed DEF and the slice's SPEF (``tools/top.mk``). The routed
views carry the slice's real clock tree, 155 ps (min) to 223 ps (max) from ``clk`` to its registers at
SS. Placement and repair met timing with ideal clocks on the first try (top-p11, WNS +27.6 ps).

The first global route stopped before routing, at pin access, with no access point on any of the
slice's 203 signal pins (812 pins over the four copies). The abstract kept 0.048 um of M5 open on each
side of a pin, but the router treats an obstruction as wide metal, and M5 asks for 0.072 um from metal
wider than 0.025 um. A wire could therefore reach no pin from outside. ``slice_abstract.tcl`` now keeps
0.08 um open, and pin access finds every pin. The new abstract changes the top's floorplan, so top-p12
placed the top again.

Clock tree
----------

The tree is built from the repaired placement with the two snoop queue RAMs' clock pins off their
gates, as in the slice. The RAM gates become ICGx5 in SLVT, and the constraints are read again before
setup and hold repair. The flow's own tree step reads ``3_place.odb``, so ``clock_tree.tcl`` loads
``3_6_place_repaired.odb`` first and then runs that step, which keeps the loaded design.

The builder places the slices' clock pins by the insertion delay of their views. In top-r1 the top's
registers see ``clk`` at 489 to 531 ps (mean 504 ps) and the slices' clock pins at 268 to 273 ps, which
with 223 ps inside the slice puts the slice registers at about 494 ps. Run top-c1, the same tree on
top-p11, had its registers at 592 to 629 ps and the slice pins 70 ps apart.

The tree is long, so on-chip variation costs a lot where launch and capture share little of it. A core
input is launched 360 ps after the mean arrival on the late clock and captured on the early clock,
about 100 ps apart in top-c1.

Global route and the east-strip detours
---------------------------------------

The trial route of top-p12 at the platform's flat layer adjustment of 0.25 left 44,769 tracks over
capacity on 33,410 gcell edges, 10.5% of the die above 100%, all of it horizontal on M2, M4 and M6
along the north and south strips, where every edge still had free tracks. ``route_layers.tcl`` now
keeps 0.05 on M2 for pin access and none above.

The flow's repair after global routing (top-r1) inserted 32,485 buffers for long wires, and the second
route failed with congestion on 20% of the die. From top-r2 on that repair is left out. A setup repair
that could also buffer (top-r3) added 12,782 buffers and left -954 ps, so we stopped it. The repair at
global route now only sizes cells (``route_repair.tcl``).

Top-r2 and top-r4 still missed setup by 185 to 266 ps at global route. The worst path runs from core
port 1 in the north strip to the crossbar of slice 2 in the south strip, and its repeaters did not cross
the slices. They ran east along the north strip, down the east strip and west along the south strip,
about 680 um against 350 um in a straight line (cells as in the top-r4 database):

=============================================  =============  ==========  ==========
cell                                           master         x (um)      y (um)
=============================================  =============  ==========  ==========
cores[1].port.send_update_line[28]             SDFHx1         99.1        292.4
rebuffer2726 (crossbar 1 fence)                BUFx12f        206.8       283.8
rebuffer2729 (east strip)                      BUFx3          267.1       207.1
rebuffer17701 (east strip)                     BUFx12f        266.7       81.5
rebuffer2725 (crossbar 3 fence)                BUFx12f        188.0       24.0
slices[2].crossbar.up_data[38]                 SDFHx1         17.7        23.2
=============================================  =============  ==========  ==========

The same net left the flow's placement with its chain down the west edge of the die, and the placement
repair rebuilt it down the east strip, because the only rows between the strips were those of the
channel between the slice rows. From top-p13 on, the channel between the slice columns keeps its rows
too, inside the same repeater-only fence, and a repeater left over a slice moves into whichever channel
is nearer. The worst chain of top-r5 then climbs the column channel (x = 133 um). Both channels still
hold repeaters only, which the floorplan check allows.

Top-p14 then repaired setup at placement to a margin of 100 ps, because the tree and the routed wires
cost the strip-to-strip paths 150 ps or more. It reached +41.1 ps. With that, global route came within
89 ps, with 15 tracks over the adjusted capacity and none over the real tracks, and we started detailed
routing. It reached 0 violations at its sixth iteration (21,611, 572, 123, 18, 64, 43, then 0, with
one restart after the third) and took 555 s with four threads. The router's antenna check found no violation.

================================  ===========  ===========  ===========  ===========  ===========
figure                            top-r2       top-r4       top-r5       top-r6       top-r6
================================  ===========  ===========  ===========  ===========  ===========
stage                             global rt.   global rt.   global rt.   global rt.   routed
column channel rows               no           no           yes          yes          yes
placement margin (ps)             0            0            0            100          100
layer adjustment M2 / M3          0.2 / 0.1    0.15 / 0.05  0.15 / 0.05  0.05 / 0     0.05 / 0
WNS after the tree (ps)           -67.3        -67.3        -80.0        -59.1        -59.1
WNS (ps)                          -266.4       -185.1       -151.1       -89.2        -42.2
TNS (ps)                          -82,560      -75,796      -15,104      -3,688       -230
hold, worse corner (ps)           -24.4        -2.05        -26.4        -1.27        +4.77
overflow (tracks)                 31           25           1,333        15           n/a
router violations                 n/a          n/a          n/a          n/a          0
area (um2), utilization           n/a          69,039, 78%  n/a          n/a          69,130, 78%
================================  ===========  ===========  ===========  ===========  ===========

The worst path after extraction is a functional-mode path from the ``scan_in[11]`` port to the
``scan_in`` pin of slice 2 (-42.2 ps), which the slice's view times against its own clock. The flow's
own drop analysis, at its default activity, read 17.5 mV on VDD and 25.4 mV on VSS.

Not done
--------

About 4,560 repeaters still sit in the east strip after top-r6, against 2,500 in the column channel
(strips included), so more chains detour than the worst. The remaining 15 tracks of overflow at global
route were not traced. The per-corner split of hold, the routed timing of the shift mode and the flow's
timing of paths inside the slices were not read. The flow's drop figures use its own power estimate,
not the workload's. The plan still describes the column channel without rows.
