Top timing closure, runs top-r7 to top-r14
===========================================

These runs took the top from the first pass's misses (run top-s1) to a routed layout that the flow's
own extraction times clean. Slack is the flow's own at SS and FF with the sign-off derates and 25 ps of
setup uncertainty. Runs top-r7 to top-r11 stopped at the clock tree or global route, and top-r12 to
top-r14 went to GDS. Runs top-r8 on use the slice of run slice-r4 (127.44 x 118.8 um).

Layout constraints with scan_en and test_mode free (top-r7)
-----------------------------------------------------------

The top's flow read the sign-off SDC, which holds ``scan_en`` and ``test_mode`` at 0, so neither net was
ever repaired: ``scan_en`` drove 12,360 pins from its port, and the core reset's bypass gate drove 550
pins through one INVx6. In run top-s1 that inverter's slew (0.77 ns) reached the D pins of core-port
registers through AOI21 gates, and the setup time of those registers took 158 ps. The top now reads
``flow/snoop_filter/flow.sdc``, which leaves both free, as the slice's does.

With ``test_mode`` free, the reset pins reach registers and ``ahb_hrdata`` through the bypass gates,
paths that exist only in test mode. Placement repair of top-r7 spent itself on one of them (-207.4 ps
from ``rst_n`` to ``ahb_hrdata[0]``). The flow's SDC now excludes the paths through the bypass gates,
with that reason. Timed without them, the worst path of top-r7 at global route was a functional-mode
path from ``scan_in[1]``, on the east edge, to slice 0 in the north-west (-123.9 ps, 270 ps of wire).
Each slice's scan pins now sit on its own edge over the slice's scan pins.

Clock tree (top-r8 to top-r12)
------------------------------

Top-r8 placed with +75.3 ps after repair, but its tree ran from 310 to 648 ps with 337 ps of skew,
and after hold repair (6,168 buffers) it ended at -12.3 ps setup and -85.8 ps hold. The worst hold path
ran from ``sys_snp_valid`` into the snoop queue, whose registers were clocked 127 ps after the mean at
FF. Three trials did not find the cause:

========  =====================================================  =====================================
run       change                                                 tree
========  =====================================================  =====================================
top-r9    clock wires estimated on M5, as in the slice           unchanged: the builder prices trunks
                                                                 by their routing layers
top-r10   a buffer every 60 um on the trunk                      365 to 668 ps, 8 to 13 levels
top-r11   tree buffers over the slices moved into the channels   unchanged: none lay over a slice
========  =====================================================  =====================================

All three were taken back. The tree builder spends skew on data paths unless its own skew bound (set
with the tool bindings in ``tools/``) limits it, and unbounded it had spread the top's registers from 577 to 652 ps at SS. Run top-r12 bounds it
at 40 ps (``CTS_ARGS``):

==============================  ============  ============
figure                          top-r8        top-r12
==============================  ============  ============
tree latency, builder (ps)      310 to 648    314 to 537
setup after the tree (ps)       -12.3         +0.4
hold after the tree (ps)        -85.8         +10.1
hold buffers                    6,168         2,043
==============================  ============  ============

The lower latencies are the slices' clock pins, placed by the insertion delay of their views.

Routing and the route ECO (top-r12, top-r13)
--------------------------------------------

Global route of top-r12 read -53.4 ps of setup and -29.6 ps of hold, on core inputs and the system
snoop input, with 90 gcell edges over the adjusted capacity. Detailed routing took 43 minutes on eight
threads and left two shorts in the east end of crossbar 0's fence (x = 117 um), where the crossbar's
multiplexers crowd.

The route ECO (``route_eco.tcl``) runs the layout tool's repair on the routed database with extracted
parasitics, routing each round and taking back those that lose. In 27 minutes and 14 rounds it reached
+1.2 ps of setup and +10.1 ps of hold, and its routing cleared the two shorts. Its first round buffered
2,117 long wires, could not route them and was taken back. It left 61 pins over the 320 ps slew limit,
at the ends of two-pin wires of about 100 um in the strips, driven by BUFx3 to BUFx5.

The slew stage (``route_slew_eco.tcl``, run top-r13) resized those 52 drivers to BUFx12f, which left
22 pins over the limit, and put a BUFx12f half way along each of those wires. It routed only the
changed nets, in two minutes, with no router violation::

    slew ECO: 61 pins over the slew limit after the route ECO
    slew ECO: 52 drivers resized to BUFx12f
    slew ECO: 22 pins over the slew limit after resizing
    slew ECO: 22 buffers inserted
    slew ECO: 0 pins over the slew limit at the end

The flow's final report of top-r13 gives +0.52 ps of setup and no negative slack.

Sign-off of top-r13 (top-s2) and the margin stage (top-r14)
-----------------------------------------------------------

Run top-s2 (``signoff run signoff/snoop_filter.toml -j 4``) judged top-r13 and was stopped after its
IR check, before drc, gatesim, mutants, clocks, routing and the checks after them had reported. Lock,
placement, design, size, structure, grid, crossings, rtl, equiv, lvs, power, coverage, bench,
parasitics, corners and macros passed. The electrical check found no pin over a limit and failed only
on three rows of ``signoff/pending`` that nothing failed under any more, which were removed. These
failed::

    fail setup/func/SS: -0.00927 ns (at least 0), slices[0].dispatch.head[71]$_DFF_P_/QN to
         cores[4].port.snoop_output.snp_data[35]$_DFFE_PP_/D; 1 of 25246 endpoints miss
    fail hold/func/FF: -0.002979 ns (at least 0), sys_snp_data[12] to
         snoop_queue.input_entry[12]$_DFFE_PP_/D; 3 of 25238 endpoints miss
    fail drop/VDD: 12.512 % (at most 2), 87.6 mV at snoop_queue.banks[0].ram.macro
    fail drop/VSS: 9.8043 % (at most 2), 68.6 mV at slice_3

The flow's own extraction had read the same layout at +0.5 ps of setup and +10 ps of hold. The port
budgets count from the mean clock arrival, which the flow's constraints last took on estimated wires
after the tree. Read again on extracted wires, the route ECO's database reads -2.6 ps and +5.2 ps,
much nearer sign-off. A margin stage (``route_margin_eco.tcl``) now does that and repairs to 20 ps of
setup slack, leaving out the rounds for limits alone (a first try with them ran over half an hour).
It runs between the route ECO and the slew stage, so that the slew stage meets the limits last. Run
top-r14 took these two stages from top-r12's route ECO:

==============================  ==============  ==============
figure (flow's extraction)      top-r13         top-r14
==============================  ==============  ==============
setup, SS (ps)                  +0.5            +13.4
hold, worse corner (ps)         +10.1           +10.1
pins over the slew limit        0               0
slew stage: drivers / buffers   52 / 22         51 / 14
==============================  ==============  ==============

The IR drop is far beyond what a repair of the routed top can mend, since the grid is laid at the
floorplan. In run top-s3 the average drop was 2.2 mV and the worst standard cell 2.6%, and the macros'
own nodes carried the worst figures. Run grid-1 (*Top supply grid*) traced it and rebuilt the grid,
and runs top-r15 and top-r16 laid the top out again on it.

The top on the new grid (top-r15, top-r16)
------------------------------------------

Run top-r15 (commit 9d51eb7) laid the top out from its floorplan on the grid of run grid-1, with M7
straps every 3.6 um, the slice views that keep ``scan_en`` free (commit 5cb6f1e) and 10 ps of extra
hold on the input ports in the layout's constraints (commit 7152407). Global routing left 103 gcell
edges over capacity, against 90 for top-r14, and detailed routing still had 133 shorts and spacing
faults after 28 of its 30 passes, on M2, M4 and M6 at x = 100 to 120 um in both strips, the east
ends of the crossbar fences. Each M7 strap brings a via stack down to the rails there, and 3.6 um
between straps had added half as many again. The run was stopped in detailed routing. Its floorplan
check had read the placed DEF of top-r14, because the sequence in ``make signoff`` never wrote a new
one (mended in commit 6a58bd8).

Run top-r16 (commit 3849239, with the slew stage of commit dbfd6e5) keeps the straps every 5.4 um
over the slice array and 3.6 um only in the east strip, whose clock root buffer needs them. Run
grid-1's analysis gave this grid 10.7 mV on VDD and 11.1 mV on VSS (1.59%), the slices' nodes being the
worst, and at most 9.2 mV at a standard cell.

==============================  ==============  ==============
figure (flow's own)             top-r15         top-r16
==============================  ==============  ==============
gcell edges over capacity       103             12
detailed routing                133 left        0, 15 minutes
setup after the tree (ps)       -0.2            -6.2
hold after the tree (ps)        +10.1           +4.0
route ECO, setup / hold (ps)    not run         -8.9 / +10.1
margin stage, setup / hold      not run         +10.6 / +10.0
slew stage: drivers / buffers   not run         19 / 13
at the end, setup / hold (ps)   not run         +20.6 / +5.5
==============================  ==============  ==============

The slew stage first stopped on a flip-flop whose own QN pin broke the slew limit, since it asked for
a buffer in front of that pin as if it were a load. It now gives such a driver one buffer for all of
its loads (commit dbfd6e5), and the stage was run again from the margin stage's database. One pin
stayed over the slew limit at the end. The top's scan shift simulation passed on the placed top
(29,450 flops on 20 chains).

Not done
--------

Run top-r12's placement was made while the flow also set an M5 clock-wire estimate, which top-r9
showed changes nothing before the tree, and later removed. Its tree, routing and ECO stages ran from
the committed scripts. The crowding in crossbar 0's east end was not traced further, and detailed
routing there is the longest step of the top.
