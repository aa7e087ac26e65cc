Slice clock tree and routing, runs slice-r1 and slice-r2
========================================================

These runs took the slice of run slice-p8 (RTL of commit a39f98b, 53.1% in 125.712 x 118.8 um) from its
placement to a routed GDS, with the stages that ``tools/flow.mk`` now names ``slice-cts``, ``slice-grt``,
``slice-route`` and ``slice-final``. Timing is at SS and FF with the sign-off derates, as the flow sees
it: placement estimates after the tree, global-route estimates at global route, and the flow's own
extraction (one SPEF for both corners) after routing. Both corners are repaired in every stage.

The tree is built with the 32 tag RAM clock pins taken off their clock gates, so that the gates are
leaves of the register tree and the RAMs get no macro tree of their own. The pins go back on after the
tree, the constraints are read again so that the port budgets count from the tree's mean arrival, and
then setup and hold are repaired. The tree has 255 buffers in four levels, with 208.1 to 215.5 ps of
latency at SS and 7.3 ps of skew at the registers.

RAM clock gates
---------------

Run slice-r1 kept the ICGx1 gates that synthesis chose. Each RAM clock pin loads its gate with 25 fF,
so the RAM clocks arrived 200 ps after the registers, with 286 ps of slew at SS::

    clkbuf_leaf_235_clk/Y (BUFx3_ASAP7_75t_R)                 1078.01 ^
    tags.g_macro[8].ram.read_gate.gate/GCLK (ICGx1)   381.59  1250.34 ^
    tags.g_macro[8].ram.macro/rclk                    286.22  1252.27 ^

That breaks the clock slew limit, and hold repair had to meet the RAMs' 50 ps hold against a clock
200 ps late. It put up to six hold buffers in a row on RAM inputs, 526 after the tree and 254 more at
global route. We stopped slice-r1 at global route.

In run slice-r2 the tree hook swaps each RAM's two gates to ICGx5 in SLVT after the pins are back on.
A trial on the slice-r1 database gave the following at SS.

=================  ============  ==============  ============
RAM clock gate     slew at rclk  rclk arrival    registers
=================  ============  ==============  ============
ICGx1, RVT         286 ps        419 ps          221 ps
ICGx3, RVT         99 ps         315 ps          221 ps
ICGx5, RVT         63 ps         299 ps          221 ps
ICGx5, SLVT        45 ps         274 ps          221 ps
=================  ============  ==============  ============

Results
-------

================================  ======================  ======================
figure                            slice-r1                slice-r2
================================  ======================  ======================
hold endpoints after the tree     540, worst -70.3 ps     127, worst -53.7 ps
hold buffers after the tree       526                     216
WNS after the tree (estimate)     +9.9 ps                 +18.7 ps
global-route overflow             3 tracks                1 track (one gcell
                                                          edge, 103% full)
WNS / TNS at global route         +15.1 ps / 0            +23.3 ps / 0
hold at global route (FF)         +10.0 ps                +10.0 ps
hold buffers at global route      254                     138
detailed route violations         not run                 2,748 in the first
                                                          pass, 0 after five
antenna violations                not run                 0
WNS / TNS routed (SS, extracted)  not run                 +35.3 ps / 0
hold routed (FF, extracted)       not run                 +9.5 ps
================================  ======================  ======================

The routed slice of slice-r2 has 26,913 cells beside 3,002 taps and 39,094 fill cells, of which 255
are clock buffers, 32 clock gates, 4,276 flops and 1,473 buffers and 1,414 inverters from repair. The
cell and macro area is 7,746 um2, 53.8% of the core against 53.1% at placement. The signal wires are
213,348 um long, 19,201 um of it on M6, with 318,596 vias. The floorplan check passes on the routed
DEF and finds 14,569 M6 signal shapes, none in the five reserved bands. Each stage took under half a
minute on four threads.

The routed database goes to the sign-off command as ``build/flow_slice/routed.def``, written from
``6_final.odb`` with its M6 band obstructions, and the GDS is ``6_final.gds``. The tag RAMs have no
layout and are left empty in it.

What was not run or is open
---------------------------

The slack above is the flow's own, from one extraction for both corners. The sign-off run records its
own figures (see `Slice sign-off <slice_signoff.rst>`_). No metal fill was added, since the kit has no
density rule that sign-off applies. The RAM clocks still arrive about 50 ps after the registers at SS,
which costs hold buffers on the RAM inputs. Moving each RAM gate up one level of the tree would remove
most of them, and was not tried.
