Top clock tree balance, runs top-c2 to top-c4
=============================================

The top's tree drives its own 12,271 flops and the ``clk`` pins of the four slices, and each slice has
its own tree from that pin to its 4,276 flops. In run flat-3 the flops of the south slices (2 and 3)
got the clock 50 to 75 ps before those of the north slices. These runs traced the cause and built the
top's clock tree stage again from the repaired placement of run top-r16, copied into a build of its own,
and took the fixed tree on through routing. Arrivals are midway between the early and the late one,
rising edge, in ps.

Cause
-----

The slices are not the cause. We timed the inputs of flat-3 again (both sign-off netlists and SPEF files,
one session per corner) to read the arrival at each slice's pin next to the mean over its flops, which
matches the flat clock report within 0.1 ps:

=======  ========  ===========  ==========  ========  ===========  ==========
slice    pin, SS   flops, SS    pin to      pin, FF   flops, FF    pin to
                                flops, SS                          flops, FF
=======  ========  ===========  ==========  ========  ===========  ==========
slice_0  432.7     613.9        181.2       275.2     377.3        102.0
slice_1  437.1     616.3        179.2       281.3     382.5        101.2
slice_2  388.0     565.6        177.6       218.8     319.4        100.6
slice_3  363.8     541.5        177.7       205.1     305.9        100.8
=======  ========  ===========  ==========  ========  ===========  ==========

Every copy takes the same time from pin to flops within 4 ps, so the whole spread lies at the pins. All
four copies use one timing view, and the mirrored slices' pins (y = 29.53 um) mirror the north ones
(y = 277.73 um) about the ``clk`` port (y = 153.76 um), so neither the view nor the side of the pin parts
north from south.

The top's tree does. Run top-c2 repeated the tree stage of top-r16 and came out the same to the
picosecond. The tree's first branch belongs where the channels cross, but the channels are a fence that
takes repeaters only and the slices have no rows, so that buffer (``clkbuf_1_0_0_clk``) was legalized
into the south strip at (139.4, 28.1) um. The whole north half then hangs off one 250 um wire to
``clkbuf_2_1_0_clk`` at (136.9, 279.7) um, which costs 134 ps at SS. The tree evened out the top's own
flops behind it with cells, at the slow corner, but not the slice pins, which hang straight off its
fourth level:

==========================  ==============================  ==============================
tree of top-r16 (top-c2)    SS                              FF
==========================  ==============================  ==============================
top flops, north / south    642.0 / 641.4                   391.4 / 364.2
slice pins 0 / 1 / 2 / 3    450.4 / 452.7 / 414.0 / 390.3   287.6 / 292.0 / 242.5 / 229.3
==========================  ==============================  ==============================

The trunk is wire, whose delay the corners share, and the cells that make up for it are not, so even the
top's north and south flops part by 27 ps at FF.

Behind this lies an offset common to all four slices. The tree sets a slice pin by the insertion delay of
the slice's view, whose clock tree path ends at the latest sink, a RAM clock pin behind its gate: 224.4
ps (SS, sharp input edge) against a mean late arrival of 183.0 ps at the slice's flops. With the tree
made symmetric (run top-c3) every slice's flops come 47 to 55 ps (SS) and 21 to 29 ps (FF) before the
top's. In top-r16 the late north trunk had hidden this for slices 0 and 1.

Fix
---

``clock_tree.tcl`` lifts the channel fence while the tree is built, and ``post_cts.tcl`` puts it back
with the tree's buffers that lie in it (seven). The first branch then sits at (142.2, 149.3) um, where
the channels cross, and the second level in the column channel at y = 84.0 and 179.3 um. The builder's
own figures went from a latency of 393.6 to 667.1 ps with 63.3 ps of skew to 315.9 to 554.2 ps with
24.4 ps.

The slice's view step (``slice_timing_view.tcl``) now also writes the mean early and late arrival at the
slice's flops, measured on the routed slice with its parasitics: 152.78 and 183.01 ps at SS, 86.92 and
102.82 ps at FF. ``post_cts.tcl`` then puts buffers of its own in front of each slice pin until the mean
at the slice's flops meets the mean at the top's flops, taking the late arrival at SS and the early one
at FF together, and keeps the slew at the pin within that at the top's flops (47.6 ps). The buffers are
marked dont-touch. Run top-c4 ran the whole stage from the committed scripts::

    top flops: 12271, mean clock arrival 570.8 ps (SS, late) and 281.4 ps (FF, early), slew up to 47.6 ps
    slice_0 clock pin: -39.6 ps from the top's flops before, +0.9 ps after, buffers added: BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    slice_1 clock pin: -39.3 ps from the top's flops before, -0.7 ps after, buffers added: BUFx5_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    slice_2 clock pin: -34.2 ps from the top's flops before, +4.5 ps after, buffers added: BUFx5_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    slice_3 clock pin: -42.0 ps from the top's flops before, +0.2 ps after, buffers added: BUFx5_ASAP7_75t_R BUFx10_ASAP7_75t_R

Before and after
----------------

The table gives the arrival at the tree stage on placement estimates. A slice's flops are its pin plus
the mean arrival at its flops from the view step (167.9 ps at SS, 94.9 ps at FF, sharp input edge). The
offset is that from the mean over the top's own flops. The flat clock report of flat-3 is given for
reference.

=============  ===============  ===============  ===============  ===============
group          flat-3 (routed,  top-c2, tree of  top-c3, fence    top-c4, fence
               extracted)       top-r16          lifted           and slice pins
=============  ===============  ===============  ===============  ===============
SS top flops   629.1            642.3            534.2            534.1
SS slice_0     613.9 (-15.1)    618.2 (-24.1)    483.2 (-51.1)    536.1 (+2.0)
SS slice_1     616.3 (-12.8)    620.6 (-21.7)    482.0 (-52.2)    531.7 (-2.4)
SS slice_2     565.7 (-63.4)    581.9 (-60.5)    486.8 (-47.4)    537.0 (+2.9)
SS slice_3     541.6 (-87.5)    558.1 (-84.2)    479.5 (-54.7)    534.2 (+0.1)
FF top flops   367.5            378.8            302.0            302.0
FF slice_0     377.3 (+9.8)     382.4 (+3.6)     273.7 (-28.3)    300.5 (-1.5)
FF slice_1     382.5 (+15.0)    386.8 (+8.0)     275.9 (-26.1)    302.2 (+0.2)
FF slice_2     319.3 (-48.1)    337.4 (-41.4)    281.3 (-20.8)    307.8 (+5.8)
FF slice_3     305.9 (-61.6)    324.2 (-54.6)    272.9 (-29.1)    301.3 (-0.6)
=============  ===============  ===============  ===============  ===============

*Danburite-SF snoop filter* (section Clocking) gives no figure for the skew between the levels. We hold
the groups to the 40 ps that the top's tree is built to. In top-c4 the five group means lie within 5.3 ps
at SS and 7.3 ps at FF, and the top's own flops span 525.9 to 546.4 ps (SS) and 289.7 to 313.7 ps (FF).
The top's north and south flops now part by 0.2 ps at SS and 7.1 ps at FF. For the tree of top-r16 the
same estimate came within 9 ps of flat-3 for every slice.

Run top-c4 then went on through the flow's global and detailed route (no violation left, 25 minutes on
four threads). On the flow's own extraction of the routed database, before the route ECO stages, and
beside the same reading of top-r16's routed database:

=============  ===============  ===============
group          top-r16 routed   top-c4 routed
=============  ===============  ===============
SS top flops   619.5            534.4
SS slice_0     590.0 (-29.5)    542.1 (+7.8)
SS slice_1     593.9 (-25.6)    537.1 (+2.8)
SS slice_2     555.9 (-63.6)    522.5 (-11.9)
SS slice_3     531.6 (-87.9)    519.2 (-15.1)
FF top flops   359.1            303.8
FF slice_0     361.8 (+2.8)     307.0 (+3.2)
FF slice_1     367.6 (+8.5)     307.4 (+3.6)
FF slice_2     313.7 (-45.3)    299.6 (-4.2)
FF slice_3     300.0 (-59.1)    293.0 (-10.8)
=============  ===============  ===============

Routing made the north half of the new tree later: the hop from ``clkbuf_2_1_0_clk`` to
``clkbuf_3_1_0_clk`` up the column channel, 60 ps on placement estimates, took 92 ps in a trial global
route. The south slices' pins now come 15 to 23 ps (SS) and 7 to 15 ps (FF) before the north ones'
(top-r16: 34 to 62 ps and 48 to 68 ps), and the five group means lie within 22.9 ps (SS) and 14.4 ps (FF),
against 87.9 and 67.6 ps. The top's own north and south flops, which top-r16 held together at SS, now
part by 21.8 ps at SS (546.0 against 524.2 ps) and 7.1 ps at FF, and the top's flops span 43.6 ps at SS
(511.2 to 554.8 ps) against 29.7 ps in top-r16. At FF they span 30.4 ps against 50.8 ps.

Timing at the tree stage
------------------------

The flow's own figures after the post-tree repair, at both corners:

================================  ==========  ==========  ==========
figure                            top-c2      top-c3      top-c4
================================  ==========  ==========  ==========
setup before the repair (ps)      -43.8       -2.7        -2.7
hold before the repair (ps)       -104.9      -94.7       -94.7
setup after the repair (ps)       -6.2        +2.5        +0.0
total negative setup (ps)         -11.5       0           0
hold after the repair (ps)        +4.0        +10.0       +10.0
hold buffers                      4,161       2,938       3,003
================================  ==========  ==========  ==========

The repair works to a setup margin of 0 ps, so the last 2.5 ps of top-c3 were not kept in top-c4.
Placement was legal at the end of the stage. The channels hold the seven tree buffers among their
repeaters and no other logic.

At the flow's global route, after its own repair, top-c4 read -5.6 ps of setup (total -5.6 ps) and
-0.1 ps of hold with 1,206 hold buffers, and 7 gcell edges over the adjusted capacity, each with free
tracks. Top-r16 had read -81.2 ps (total -10,508 ps) and -3.9 ps with 770 hold buffers there, and the
route ECO stages took it to +20.6 ps. They were not run on top-c4.

Slice timing views
------------------

The views are written one corner to a session (``top-slice-views``, one call of ``slice_timing_view.tcl``
for each of slow, typical and fast, each reading only that corner's cell libraries). Their constraints
come from the slice's functional SDC without its ``set_driving_cell`` lines, the clock port's among
them, and ``filter_slice_views.sdc`` holds none. They are written from the routed slice and its
parasitics, never from the slice's tree stage, and the mirrored slices are placed with ``place_macro``.
That meets the lines on views in the sign-off command's notes on closing. Run again in top-c4's build
from the same routed slice, the three views came out byte for byte equal to those of top-r16.

Not run and open
----------------

- The route ECO stages, the final stage, sign-off and flat timing were not run on the new tree. The
  routed figures above are the flow's own extraction, not sign-off's. The integrator's rebuild and
  ``make clock-report`` will give the real ones.
- Routed, the south slices stay 15 to 23 ps (SS) ahead of the north ones, and the top's own north flops
  come 21.8 ps after its south ones, because the north trunk runs slower when routed. That is within
  40 ps, but it is not mended: the tree stage sees only placement estimates. The top's own flops now
  span 43.6 ps at SS, 13.9 ps more than in top-r16, which the sign-off's window for port registers
  (5% of the period, 44.4 ps, around the mean) will have to show.
- The view step measures the slices' flops with a sharp edge at the pin. At the 26 to 38 ps of slew
  that the slice pins now see, the flat timing of flat-3 took 6 to 13 ps longer from pin to flops,
  partly also because sign-off's extraction differs from the flow's. The slices may therefore end a
  little late against the top's flops.
- While the fence is lifted, the flow's legalization right after the tree could move logic into the
  channels. None moved in top-c3 or top-c4, and the legalization at the end of the stage keeps all but
  repeaters out.
- The step that takes back a buffer which brings a slice no nearer to the top's flops was tried once,
  in a separate session with the measured figures lowered by 7 ps. It did not run in top-c4.
- The view step reads every library that matches its corner. At FF that includes the kit's second RVT
  SIMPLE library (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``), and the timer takes its delays for those
  cells. Sign-off and flat timing read only the 211120 one, so the fast view's data arcs can differ
  slightly from theirs.
- The grep that drops ``set_driving_cell`` from the view constraints matches the command only at the
  start of a line.

After: the routed top at its sign-off, run top-s7
-------------------------------------------------

The whole layout of commit 83951e3, with the tree of top-c4's scripts, went on through the route ECO
stages to sign-off (run top-s7, see *Whole sign-off runs*). ``make clock-report`` on both levels'
sign-off outputs (OpenSTA, each netlist with its sign-off SPEF, one session per corner) gives the
arrival at each group's flops. Offsets are from the mean over the top's own flops:

=============  ===============  ===============
group          flat-3, before   top-s7, after
=============  ===============  ===============
SS top flops   629.1            457.8
SS slice_0     613.9 (-15.1)    458.1 (+0.3)
SS slice_1     616.3 (-12.8)    452.9 (-4.9)
SS slice_2     565.7 (-63.4)    462.4 (+4.6)
SS slice_3     541.6 (-87.5)    460.1 (+2.3)
FF top flops   367.5            264.7
FF slice_0     377.3 (+9.8)     269.1 (+4.4)
FF slice_1     382.5 (+15.0)    267.3 (+2.6)
FF slice_2     319.3 (-48.1)    267.8 (+3.1)
FF slice_3     305.9 (-61.6)    264.5 (-0.2)
=============  ===============  ===============

Every slice's flops lie within 5 ps of the top's at both corners, against 87.5 ps before, and the
south slices are no longer early. The top's own flops span 27.6 ps at SS (444.7 to 472.3 ps) and 34.3
ps at FF (252.8 to 287.1 ps), and all 29,377 flops of both levels span the same, inside the 40 ps that
the tree is built to. The port budgets count from 458.2 ps (SS) and 266.2 ps (FF), the mean over the
flops of both levels and the macros' read clocks. The insertion is lower than top-c4's routed
reading because the sign-off's extraction differs from the flow's, as noted above. Flat timing of the
same outputs passes in both modes at SS and FF (worst setup +22.95 ps at SS, worst hold +9.69 ps at
FF).
