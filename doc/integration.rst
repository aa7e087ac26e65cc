=================
Integration notes
=================

Danburite-SF is delivered to the chip as one hard block, ``snoop_filter``,
294.624 x 307.26 um in ASAP7. It contains four placed copies of the hardened
slice ``filter_slice`` and the two macros of the system snoop queue, so the
chip sees one layout, one abstract and one timing model. The slice views are
delivered too, for flat timing across both levels.

The views below come from run rel4, one ``make signoff`` from a clean
checkout of commit b51b778, which laid out both levels and the ECO design,
signed them off, ran the project's own checks and wrote both hand-off sets.
Every level ends SIGNOFF PASS there and every own check passes, so these
views are signed off. Their layout is that of commit 0fe9e24, which rel4
rebuilt unchanged. *Danburite-SF snoop filter* (section Targets) and the
README give the figures.


Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases,
the slice's into ``build/handoff/filter_slice/`` and the top's into
``build/handoff/snoop_filter/``. ``make slice-handoff`` and ``make
top-handoff`` write one level each. Every file is named after its level, for
example ``snoop_filter_fast.lib``.

=======  =================================  ==================================================
view     files                              content
=======  =================================  ==================================================
GDS      ``<level>.gds``                    The merged layout from the level's final stage.
                                            The top's holds the slice's own layout and the
                                            standard cells. The kit gives the
                                            ``fakeregfile_64x64`` macro as an abstract only,
                                            so its cells are empty and the chip team must
                                            merge the memory layout.
LEF      ``<level>.lef``                    An abstract with the outline, the signal pins and
                                            the supply pins. The slice's blocks M1 to M6 but
                                            leaves the reserved M6 bands open for the top's
                                            crossbar, and its supply pins are on M6. The top's
                                            blocks every metal layer except at its pins, and
                                            its ``VDD`` and ``VSS`` pins are on M9.
Liberty  ``<level>_slow.lib``,              One timing model per corner, SS (0.63 V, 100 C),
         ``<level>_typical.lib``,           TT (0.7 V, 25 C) and FF (0.77 V, 0 C), written
         ``<level>_fast.lib``               from the routed layout with its extracted
                                            parasitics and the propagated clock. The top's
                                            model times the four slices with the slice's
                                            model of the same corner.
netlist  ``<level>.v``                      The final Verilog netlist, without tap, filler
                                            and decap cells. The top's instantiates
                                            ``filter_slice``, which the slice's netlist
                                            defines.
SPEF     ``<level>.spef``                   The parasitics extracted from the final database.
                                            The kit has one set of extraction rules, so one
                                            file serves every corner.
SDC      ``<level>_func.sdc``,              The constraints of each mode as sign-off reads
         ``<level>_shift.sdc``              them. They source the sign-off command's SDC
                                            procedures, which place the port delays at the mean
                                            arrival of the clock tree.
=======  =================================  ==================================================

Each timing model is written in a session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The models are
written from the functional constraints without their ``set_driving_cell``
lines, which would otherwise add the driver's delay to every arc. The writer
leaves out path exceptions given with ``-to`` or ``-through``, such as the
bounds on the clock crossings, so a model can be tighter than sign-off there.

Which views to use: the chip takes ``snoop_filter.gds``, ``snoop_filter.lef``
and the three ``snoop_filter_*.lib`` as one hard block, with the two SDC files
as the block's own constraints. For timing across the block's pins with its
parasitics, read ``snoop_filter.v`` and ``snoop_filter.spef``, with each slice
instance as ``filter_slice.v`` and ``filter_slice.spef`` by path (the way
``make flat-timing`` reads them), since the block's Liberty leaves out the
exceptions given with ``-to`` or ``-through``. The slice's own LEF, Liberty
and GDS are needed only to rebuild the top.

The top's LEF also blocks M8 and M9, because the top's own straps run on M8
and are not pins. The chip's grid must meet the M9 pins where they are.

``MANIFEST.txt`` in each folder names the final database with its SHA-256 and
the commit, and lists every view with its size, its SHA-256 and the files that
it was written or copied from. The target stops when an input is missing or
older than its level's final database. It also stops when the copy of the
slice that the top was laid out against differs from the routed slice that is
delivered, so the two folders always describe one design.

The late change is delivered as a second set from the ECO database, with the
same pins and outline, in ``build/handoff/eco/``: the ECO slice from its own
final database, and the frozen top's layout with the ECO slice in its GDS and
timed by the ECO slice's views. ``make handoff`` writes both sets, and each
manifest of the second set also names the make step that built its database
and the verdict of the sign-off run that judged it. The ECO design's RTL,
bench and case changes stand as a patch on the frozen sources, which
``make eco-source`` applies to a copy in ``build/eco/src``. Its result lanes and snoops can carry state 11, which the
coherence controller must count as a holder (*Danburite-SF interface*,
section Contracts). Nothing in these views is committed to the repository.


Clocks and resets
=================

========================  ===========================================  ==========
pin                       what the chip supplies                       shift mode
========================  ===========================================  ==========
``clk``                   core clock, 888.8 ps (1.125 GHz)             10 ns
``fabric_clk``            AHB clock, 2000 ps (500 MHz), asynchronous   10 ns
                          to ``clk``
``rst_n``                 core-domain reset, active low, asynchronous  from pin
                          assert, held for at least three
                          ``fabric_clk`` periods (6 ns) with the
                          clock running
``fabric_rst_n``          fabric-domain reset, active low, as above    from pin
                          with ``fabric_clk``
========================  ===========================================  ==========

The two clocks have no phase relation, and every crossing inside the block is
synchronized. Each reset may be applied alone. A core-domain reset alone
discards the filter's transactions in flight and leaves it in broadcast mode
until software sets CONTROL.FILTER_ENABLE, and a fabric-domain reset alone
also returns it to broadcast mode. The core and system ports are ready 70
``clk`` cycles after ``rst_n`` is first sampled high, within a bound of 64 to
80. The AHB-Lite master must keep HTRANS IDLE while ``fabric_rst_n`` is low,
and may start a transfer at the first edge after it rises. Any register
accessed at the first two edges then answers ERROR. A shorter reset pulse
can leave the core domain in broadcast mode while CONTROL.FILTER_ENABLE
still reads 1, and software then writes the bit to 0 and to 1.
*Danburite-SF interface* (section Resets) gives the exact edges and what
shorter pulses do.


Ports and budgets
=================

Core ports 0 to 3 are on the north edge and 4 to 7 on the south edge, so the
block should sit between the two rows of cores. Each core's pins sit over its
own quarter of the strip. The system snoop port, the result port, the
AHB-Lite port, the clocks, resets and scan pins are on the east edge, toward
the coherence controller.

================================  =================================
ports                             external delay allowed (``func``)
================================  =================================
``coreN_req_*``, ``coreN_snp_*``  360 ps
``sys_snp_*``, ``result_*``       445 ps
``ahb_*``                         900 ps on ``fabric_clk``
================================  =================================

The block meets its side of these budgets, and the chip's paths to and from
the pins must fit in the rest of the period. Inside the block, the slice is
signed off with 560 ps of external delay on every port (``lk_*``, ``up_*``,
``rs_*`` and ``credit_valid``) and 150 ps on its ``rst_n``, which gates
``lk_ready`` and ``up_ready`` within the cycle, counted from the mean clock
arrival at the registers, and flat timing of both levels times the paths
between the top's registers and the slice's. Every port, field and encoding is
in *Danburite-SF interface*.

Without contention a core request gives its filtered snoops 9 cycles after it
is accepted and its result lane after 8 (top bench, workload, seeds 1 to 6,
commit 9d51eb7). The sustained workload of the top bench gives 3,985 lookups
per 1,000 cycles with seed 1 and 3,974 to 3,985 over seeds 1 to 6, each the
mean of 8 windows that start from empty caches, against 3,960 for 4.5 G
lookups/s (run thru-4, commit 97bbaec). That rate holds while the cores'
caches have free ways and the load keeps every slice offered a lookup, as the
workload does with each core's lines in address order. With each core's lines
in another order, its 8 request ids and the in-order lookup queue of its core
port limit what the cores offer, and the rate is then not bound. Once the
caches are full, every core lookup costs a FILL and an EVICT, and the slices'
one update per cycle holds the filter to at most 3,000 lookups per 1,000
cycles, of which the system port may take 1,000. The lanes and the snoops of
one result travel separately, so the coherence controller must match them by
slice and order, not by cycle.


Scan and modes
==============

The block has full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 0 to 15 are in the slices (``4*s+c`` for slice s,
chain c), 16 to 18 are the top's core-domain chains and 19 is its fabric-domain
chain. In ``shift`` mode both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are held at 1. ``test_mode`` makes each reset synchronizer pass
the pin reset through, and ``scan_en`` forces every clock gate on and holds
the macros' read and write enables low, so scan never disturbs the tag
memories. Every scan output is 0 while ``scan_en`` is 0. The macros themselves
are not tested by scan, and the block has no memory self-test. Each slice
chain holds 1,069 flops in the routed slice (run slice-r4), and the scan
shift of the routed top (``make top-scan-shift``, run rel1) shifts all
29,452 flops of its 20 chains. The lengths of the top's own chains, 16 to 19,
are not in a run record.


Contracts
=========

The filter is correct only when the cores and the coherence controller keep
the contracts of *Danburite-SF interface* (section Contracts). In short:

* Cores accept snoops without waiting for their own requests, and may stall
  them only until their own SNOOP_ACKs are accepted.
* The coherence controller completes fills and write-backs without waiting
  for the filter, writes snoop data to memory as it arrives and grants fills
  from memory.
* The coherence controller orders a system snoop against a core lookup of the
  same line that is compared just after it.
* A core has at most one lookup outstanding per line and per request id, does
  not evict a line while it has a lookup outstanding on it, and keeps at most
  ``PENDING_PER_CORE`` entries per slice, counting a miss as two until its
  victim's EVICT is sent or the victim is known clean.
* Every READ or READ_UNIQUE is followed by a FILL, and every dirty EVICT by an
  EVICT_DONE. A snoop that finds the line in I gets no SNOOP_ACK.
* A core answers snoops to an evicted dirty line from its write-back buffer
  until the write-back completes. Once the buffer has given its data to an
  invalidating snoop, it answers without data and its write-back does not
  reach memory.
* After a core-domain reset alone, software invalidates the caches before it
  enables the filter again.


Power
=====

The block's grid uses M7 to M9 at the top, with M8 and M9 carrying power
only, and its ``VDD`` and ``VSS`` pins are on M9. The chip's grid connects to
them on M9 or above and must not route signals on M8 or M9 over the block.
The slices' grids reach M6 and are fed from the top's M7 straps.

The specification allows a static drop of 3% per rail inside the block,
measured from its M9 pins, split into 1% in the slices and 2% at the top. The
chip's own drop to the pins is outside this budget. Sign-off analyses each
memory macro at no less than 3 mW. In the slice's sign-off (run rel4) the
macros drew 6.10 to 6.39 mW each under the sustained workload, and the slice's
drop was 0.513% on VDD and 0.504% on VSS. The top's drop is 1.528% on VDD and
1.582% on VSS (run rel4), against its 2%, and 2.09% on VSS with the slice's
own, against 3%. The block draws 505.2 mW at TT over the top bench's
sustained workload (run rel4), of which the sign-off's power check gives
469.5 mW to the four slices and the two RAMs. The macro power and the drops rest on a typical-only macro
model and are estimates (see *Danburite-SF snoop filter*, section Power grid
and IR drop).


What is estimated or open
=========================

* Macro timing, power and area come from a typical-only Liberty and an
  abstract LEF, so the stage B margin, the macro power and the IR figures are
  estimates, and the memory layout is not part of the GDS.
* Flat timing of both levels (``make flat-timing``, run rel4) meets setup
  and hold in both modes at SS and FF: worst setup +32.82 ps at SS, worst
  hold +8.86 ps at FF, and +28.86 ps of hold at FF on paths that cross a
  slice's boundary.
* The sign-off command runs its drc deck on a drawn sample of 10 um windows:
  36 of the slice's 156 and 186 of the top's 930 in run rel4. Three more
  draws on rel4's layout passed: seeds 4 and 5 on the slice and seed 3 on
  the top (runs rel4-d4, rel4-d5 and rel4-d3). How far the draws overlap was not read, and the other
  windows have had no deck run at either level. The M4 and V4 rules of the
  flow's KLayout deck, run flat on the whole slice GDS, find no marker of a
  class that stock blocks lack.
* The chip must still run drc with the RAMs' real layout, which the views
  leave out, and LVS of the whole chip with it.
* The top synthesized to 41,401 cells on its current RTL (run cells-2,
  the reset-gated ready outputs included), 599 under the planned 42,000 and
  well inside the sign-off bound of 63,000.
* The ECO design is built from the closed slice's routed database by
  ``make slice-eco`` and ``make top-eco``. Its database is
  ``build/flow_slice_eco/results/asap7/filter_slice/base/6_final.odb``, and
  in run rel4 both its levels end SIGNOFF PASS: the ECO slice (536
  instances added and 2 removed, 1.95% of the slice's instances, no start
  cell moved, 53.31% utilization) and the top with the ECO slice. Its timing meets flat (setup +20.00 ps at SS, hold
  +8.86 ps at FF), and its pins, outline and abstract are those of the
  closed design, so the chip's floorplan and wiring need no change for it.
  Its hand-off set was written in rel4.
* *Danburite-SF snoop filter* (section Open items) lists the rest.
