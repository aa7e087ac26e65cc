Top sign-off, run top-s1
========================

Run top-s1 is the sign-off command on the routed top of run top-r6 (``signoff run
signoff/snoop_filter.toml -j 4``, output in ``build/signoff/snoop_filter.full``). The configuration
now reads the routed DEF and the merged GDS of the top, and the slice's views as the top's flow read
them, with the GDS and the passing run (slice-s3) of the routed slice. The sign-off command wants a
typical view of every macro, which the slice lacked, so ``slice_timing_view.tcl`` now also writes one
at TT, for sign-off alone.

Two earlier starts were stopped in their first minutes: the first on the missing typical view, the
second because ``signoff/pending`` still held rows written before the top was routed, under which
nothing failed any more.

Results
-------

The run was still going when this record was written, and it was stopped before drc, power, ir,
clocks, gatesim, coverage, mutants, levels and the rest had reported, so it has no verdict line. These
checks had finished:

=============  ========  =====================================================================
check          verdict   figure
=============  ========  =====================================================================
lock           PASS      2 of 2
design         PASS      14 of 14
size           PASS      2 of 2 (cells inside the slices not counted)
placement      PASS      4 of 4
grid           PASS      7 of 7
macros         PASS      11 of 11
antenna        N/A       the kit has no antenna rules
equiv          PASS      6 of 6, with scan_en and test_mode at 0
rtl            PASS      6 of 6
bench          PASS      12 of 12
lvs            PASS      7 of 7 (metal and vias traced to the cells' pins, slice not entered)
routing        PASS      6 of 6
parasitics     PASS      3 of 3
corners        PASS      11 of 11
slack          FAIL      35 of 36: setup at SS in func, -64.1 ps on 24 of 25,246 endpoints
electrical     FAIL      5 of 13: slew on 12,646 pins, one capacitance, four scan_out ports
structure      FAIL      5 of 6: 63 unread inputs without an [[allow]] entry
crossings      FAIL      1 of 2: 285 crossings without a [[crossing]] entry
=============  ========  =====================================================================

Hold met at every corner. The functional mode's worst hold slack was +5.7 ps at FF and +17.3 ps at
TT, and its worst setup slack +564 ps at FF and +446 ps at TT.

Misses
------

The ``structure`` check finds 63 inputs that the top never reads (``ahb_haddr[0]``, ``ahb_haddr[1]``,
``ahb_hsize[0]`` to ``[2]`` and 58 more) with no ``[[allow]]`` entry and reason. The ``crossings``
check finds 285 crossings without a ``[[crossing]]`` entry: the synchronizers between ``clk`` and
``fabric_clk``, both reset synchronizers, and the slices' scan outputs. Both are missing entries of
the sign-off settings rather than faults found in the layout, and the command printed drafts of the
entries. They stand in ``signoff/pending``.

Setup at SS misses by 64.1 ps on 24 endpoints, -400.3 ps in all. The worst path runs from the
``core2_req_data[2]`` port to ``cores[2].port.update_send[1]``, a core input captured on the early
clock of the 500 ps tree. The flow's own figure after extraction was -42.2 ps on a different path.

The ``scan_en`` net drives 12,360 pins straight from its port, with no buffer tree, so the SE pins of
the scan flops see up to 288 ns of slew at SS in both modes. The flow holds ``scan_en`` at 0 by case
analysis and never repaired the net. Besides that, one gate (``_42212_``) drives 381.8 fF against a
limit of 368.6 fF at FF in shift mode, and the ports ``scan_out[16]`` to ``scan_out[19]`` have no
buffer. All four misses stand in ``signoff/pending``.

Not checked
-----------

The checks that had not reported when this record was written are not judged here, and the run's
verdict line was not read. The slice is timed by its Liberty views, not flat, so paths inside the
slices are not part of these figures, and flat timing across both levels was not run.

Allow and crossing entries (top-sc1)
------------------------------------

The configuration then gained ``[[allow]]`` entries for the 63 unread inputs (the low address bits,
size and sequential bit of AHB-Lite word transfers, the write-data bits above bit 15, and the reserved
bits of the request and system snoop formats) and ``[[crossing]]`` entries for the register
handshake's synchronizers, its held request and read data as qualified crossings, the two reset pins,
and the slices' scan outputs. ``signoff run signoff/snoop_filter.toml -j 2 --only structure,crossings
--out build/signoff/top_sc`` on the same routed top passed both, apart from the two pending rows that
no longer had anything under them, which were removed. The scan outputs are listed as "other" and so
are taken on their reason, not verified.

Whole sign-off of top-r14 (top-s3)
----------------------------------

Run top-s3 is ``signoff run signoff/snoop_filter.toml -j 4 --record --out build/signoff/snoop_filter``
on the routed top of run top-r14 (commit 1004898), with the slice views of run slice-r4 and the
passing slice run slice-s4. It started before ``signoff/pending`` dropped the rows of top-s1 that nothing
failed under any more, so those four rows show as fails of their own (``pending/setup/func/SS``,
``pending/slew/*``, ``pending/capacitance/shift/FF``, ``pending/port_buffers``); the checks under them
found nothing.

=============  ========  =====================================================================
check          verdict   figure
=============  ========  =====================================================================
slack          FAIL      the stale row only; setup +13.0 ps at SS, hold +2.1 ps at FF, both modes
electrical     FAIL      the three stale rows only; no pin over a slew, capacitance or fanout limit
ir             FAIL      drop 12.51% on VDD (87.6 mV at snoop queue RAM banks[0]), 9.80% on VSS
                         (68.6 mV at slice_3), against 2%
constrained    FAIL      scan_out[0] to scan_out[15] unconstrained in func and shift
clocks         PASS      16 of 16
routing        PASS      6 of 6
gatesim        PASS      18 of 18
lvs, equiv     PASS      7 of 7, 6 of 6
power          PASS      4 of 4
bench          PASS      13 of 13
coverage       PASS      3 of 3
=============  ========  =====================================================================

The slice's timing views are written with ``scan_en`` at 0, so they carry no arc to the slice's
``scan_out`` pins, and the top's ports behind them have no path in either mode. The views need
``scan_en`` left free. The IR drop is in ``signoff/pending`` with its figure. In the VDD grid of run
top-s2 (the same grid), the largest currents, about 20 mA a segment, run on the slices' M6 supply pins
at the middle of slices 1 and 3 (x = 204 um) and on M8 beside slices 0 and 2 (x = 61 to 63 um), where
the analysis draws each slice's power, and the worst voltages are the macros' own nodes (87.6 mV at
the snoop queue RAM, 58 mV at the slices, against 18 mV at the worst standard cell). Wider or more M6
and M7 metal where the top meets each slice's pins is the first thing to try; it was not tried.

Not checked
-----------

The run was stopped 93 minutes in, with 69 of drc's 186 windows done and mutants still running, so
that the session could land. Levels, goals and record had not reported. It has no verdict line and
wrote no row to ``runs/signoff.csv``; lock, placement, design, size,
structure, grid, crossings, macros, rtl, parasitics, corners, exceptions and sdc passed besides the
checks in the table.

Top sign-off on the new grid, runs top-s4 and top-s5
====================================================

Run top-s4 was the sign-off command on the routed top of run top-r16 (``signoff run
signoff/snoop_filter.toml -j 10 --record``). It was stopped 13 minutes in, once two checks had
failed. The ``lvs`` check found that the slice in the top's GDS was not drawn as in its own GDS: the
new grid's M4-M5 vias at the snoop queue RAMs had come out with the name of a slice via of other M5
metal (``VIA45_1_3_58_58``), and the GDS stream merged the two into one cell. The ``crossings`` check
found that the ``[[crossing]]`` entry for the slices' scan outputs matched nothing, since the new views
time those outputs. Commit d1b11a3 gives the top's vias names of their own (``unique_vias.py``, stage
``top-unique-vias``) and drops the entry. The GDS was streamed again from the renamed DEF, and a
comparison of the slice cell in it with the slice's own GDS found no differing subcell.

Run top-s5 is the whole sign-off command on that GDS, at commit 594f732 (75 minutes with ``-j 10``,
beside flat timing). It wrote the top's figures into ``runs/signoff.csv``. Its last line::

    SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check but drc passed, among them slack (setup +16.5 ps at SS, hold +7.6 ps at FF, both modes),
electrical, constrained (``scan_out`` now timed in both modes), ir (1.53% on VDD and 1.58% on VSS,
worst at the slices' own nodes, 10.7 and 11.1 mV), lvs, equiv, bench, coverage, mutants, gatesim,
crossings, levels and goals (3,967 lookups per kcycle, 9 cycles)::

    FAIL  drc          3 of 4 items passed, 4455 s
            fail rule/M4.W.3: 1305 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (265.87, 166.37) in snoop_filter, (266.09, 166.37) in snoop_filter, ...
            note: the deck ran on 186 of the die's 930 windows; --seed draws others
            note: 321311 markers lie in 15 rules that stock blocks break too, and are not judged

Each of the 1305 markers is the M4 pad (0.216 x 0.096 um) of a via that joins the slice's M5 straps to
an M4 supply rail of one of its tag RAMs. The RAMs have no layout, so the rails exist only as LEF pins
and the pads stand alone in the GDS. The top's drc masks markers on the pins of the top's own RAMs,
but not on the pins of RAMs inside a hardened slice, whereas the slice's own sign-off masks them there
(slice-s4, drc PASS). ``flow/drc_nested_macros.py`` places every marker on an M4 pin of the 16 RAMs
in each of the 4 slices::

    PASS  all 1305 M4.W.3 markers lie on M4 pins of the 16 RAMs in each of 4 slices

and fails on any marker off those pins (run on M4.S.5's markers, and on the list with one made-up
marker added). The miss stands in ``signoff/pending`` as a row whose reason starts with ``tool:``.

Run top-s6 is the whole sign-off command again on the same layout, at commit a9e029e with that pending
row (72 minutes with ``-j 10``, beside a CI trial; output in ``build/signoff/snoop_filter_s6``). It
found the same 1,305 markers on the same 186 windows, and its figures equal top-s5's::

    OPEN  drc          3 of 4 items passed, 4330 s
    SIGNOFF OPEN snoop_filter (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

The drc deck ran on 186 of the die's 930 windows, drawn by the command's default seed. The power and
drop figures rest on the typical-only RAM model. The top's own RAMs are black boxes taken as their
LEF pins. A flat sign-off run was not made: flat timing is in run flat-3.
