Slice clock tree and routing, runs slice-r1 to slice-r3
=======================================================

These runs took the slice of run slice-p8 (RTL of commit a39f98b, 53.1% in 125.712 x 118.8 um) from its
placement to a routed GDS, with the stages that ``tools/flow.mk`` now names ``slice-cts``, ``slice-grt``,
``slice-route`` and ``slice-final``. Timing here is the flow's own, at SS and FF with the sign-off
derates: placement estimates after the tree, global-route estimates at global route, and the flow's
extraction (one SPEF for both corners) after routing. Both corners are repaired in every stage, with
10 ps of hold margin.

The tree is built with the 32 tag RAM clock pins taken off their clock gates, so that the gates are
leaves of the register tree and the RAMs get no macro tree of their own. The pins go back on after the
tree, the constraints are read again so that the port budgets count from the tree's mean arrival, and
then setup and hold are repaired. Clock wires are estimated as M5. The tree has about 255 buffers in
four levels, with 205 to 215 ps of latency at SS and 6 to 7 ps of skew at the registers.

RAM clock gates (slice-r1 and slice-r2)
---------------------------------------

Run slice-r1 kept the ICGx1 gates that synthesis chose. Each RAM clock pin loads its gate with 25 fF,
so the RAM clocks arrived 200 ps after the registers, with 286 ps of slew at SS::

    clkbuf_leaf_235_clk/Y (BUFx3_ASAP7_75t_R)                 1078.01 ^
    tags.g_macro[8].ram.read_gate.gate/GCLK (ICGx1)   381.59  1250.34 ^
    tags.g_macro[8].ram.macro/rclk                    286.22  1252.27 ^

That breaks the clock slew limit, and hold repair had to meet the RAMs' 50 ps hold against a clock
200 ps late. It put up to six hold buffers in a row on RAM inputs, 526 after the tree and 254 more at
global route. We stopped slice-r1 at global route.

From slice-r2 on, the tree hook swaps each RAM's two gates to ICGx5 in SLVT once the pins are back on.
A trial on the slice-r1 database gave the following at SS.

=================  ============  ==============  ============
RAM clock gate     slew at rclk  rclk arrival    registers
=================  ============  ==============  ============
ICGx1, RVT         286 ps        419 ps          221 ps
ICGx3, RVT         99 ps         315 ps          221 ps
ICGx5, RVT         63 ps         299 ps          221 ps
ICGx5, SLVT        45 ps         274 ps          221 ps
=================  ============  ==============  ============

Grid and scan outputs (slice-r3)
--------------------------------

The first sign-off run on slice-r2 (see `Slice sign-off <slice_signoff.rst>`_) found a static drop of
2.13% on VDD and 2.44% on VSS at the tag RAMs, against the slice's 1%, and the four ``scan_out`` ports
driven straight by the AND gates that hold them low outside shift.

The grid had two faults. The grid generator moves each M6 strap pair down by up to 0.144 um from its
offset, and the ground strap above every band then touched the band and was dropped without an error,
so VSS had 9 M6 pins against 14 for VDD. The clearance to the bands is now 0.3 um. Each RAM also draws
about 6 mW (3 mW of ``macro_mw`` and the rest from Liberty) through the thin M5 straps that cross its
M4 rails. We tried M5 straps on the routed slice-r2 database, with the sign-off's resistances and
instance powers, before rerunning the flow.

=========================================  =========  =========  ==========
M5 straps (pair width, spacing, pitch)     VDD drop   VSS drop   M5 taken
=========================================  =========  =========  ==========
0.12, 0.072, 5.4 um (slice-r2)             14.9 mV    17.1 mV    6%
0.312, 0.096, 5.4 um                       7.4 mV     11.7 mV    13%
0.12, 0.072, 2.7 um, bands cleared         6.4 mV     6.3 mV     12%
0.12, 0.072, 1.8 um, bands cleared         4.8 mV     4.7 mV     17%
0.216, 0.096, 2.7 um, bands cleared        3.8 mV     3.9 mV     20%
=========================================  =========  =========  ==========

The last one went into ``pdn.tcl``. The chain stitching now puts a BUFx2 between each AND gate and its
``scan_out`` port. Both changes sit in the floorplan and placement stages, so slice-r3 ran the flow
again from the floorplan.

Results
-------

================================  ==================  ==================  ==================
figure                            slice-r1            slice-r2            slice-r3
================================  ==================  ==================  ==================
hold endpoints after the tree     540, worst -70.3    127, worst -53.7    151, worst -53.2
hold buffers after the tree       526                 216                 237
WNS after the tree (estimate)     +9.9 ps             +18.7 ps            +30.0 ps
global-route overflow             3 tracks            1 track             1 track
WNS / TNS at global route         +15.1 ps / 0        +23.3 ps / 0        +17.5 ps / 0
hold at global route (FF)         +10.0 ps            +10.0 ps            +11.6 ps
hold buffers at global route      254                 138                 268
detailed route violations         not run             2,748, 0 after 5    3,216, 0 after 5
                                                      passes              passes
antenna violations                not run             0                   0
WNS / TNS routed (SS)             not run             +35.3 ps / 0        +22.2 ps / 0
hold routed (FF)                  not run             +9.5 ps             +11.4 ps
cells beside taps and fill        not run             26,913              26,835
cell and macro area               7,689 um2 (tree)    7,746 um2, 53.8%    7,744 um2, 53.7%
signal wire                       not run             213,348 um          214,074 um
================================  ==================  ==================  ==================

The overflow left at global route was one track on one gcell edge, 103% full, with free tracks around
it. In slice-r3 the routed slice has 4,276 flops, 258 clock buffers, 32 clock gates, 1,631 buffers and
1,277 inverters from repair, 3,002 taps and 39,234 fill cells. It has 328,922 vias, and the floorplan
check passes on its DEF with 15,765 M6 signal shapes, none in the five reserved bands. No stage took
longer than half a minute on four threads. The routed slack of slice-r3 is the same in the flow's
report and in ``make slice-routed-timing``, which times each mode and corner in a session of its own
(func: +22.2 ps setup at SS, +11.4 ps hold at FF, no slew or capacitance violation).

The routed database goes to the sign-off command as ``build/flow_slice/routed.def``, written from
``6_final.odb`` with its M6 band obstructions, and the GDS is ``6_final.gds``. The tag RAMs have no
layout and are left empty in it. The abstract and the two timing views are written from the same DEF
and the flow's SPEF into ``build/flow_slice/views/``.

What was not run or is open
---------------------------

No metal fill was added, since the kit has no density rule that sign-off applies. The RAM clocks still
arrive about 50 ps after the registers at SS, which costs hold buffers on the RAM inputs. Moving each
RAM gate up one level of the tree would remove most of them, and was not tried.

The scan shift and the four-state reset simulation of ``tools/verify.mk`` passed on the placed and on
the routed netlist of slice-r3 (``SCAN SHIFT PASS: 4276 flops on 4 chains`` and ``XCHECK PASS``), run
with ``VERIFY_BUILD``, ``SLICE_SCAN_NETLIST`` and ``XCHECK_SLICE_PLACED_NETLIST`` set to folders and
netlists under ``build/flow_slice/``. The project's own equivalence check of the placed netlist
(``slice-equiv``) was not run again; the sign-off equivalence check passed on the routed netlist.
