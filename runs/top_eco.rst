Top with the ECO slice, runs eco-t0 and eco-t1
==============================================

The ECO keeps the slice's outline, pins and grid, so the frozen top's layout stands as it is, and the
top with the ECO slice is the frozen top's routed database with the ECO slice's views and GDS. Run
eco-t0 is ``make top-eco`` on the ECO slice of run eco-r8 and the frozen top rebuilt at commit
83951e3, and eco-t1 is the sign-off of that top
(``signoff run signoff/snoop_filter_eco.toml -j 8 --record``).

Views and GDS (eco-t0)
----------------------

``top-eco-slice-views`` wrote the ECO slice's abstract and its slow, typical and fast timing views from
its routed DEF and parasitics, by the rules that wrote the frozen slice's, each corner in a session of
its own. ``top-eco-same-abstract`` found the abstract byte for byte equal to the one the top was routed
against (``cmp``), so the top's wiring to the slices holds. ``top-eco-gds`` streamed the frozen top's
final DEF with the ECO slice's GDS in place of the frozen one (1 min 50 s for the three steps). The top's
layout was not changed.

Sign-off (eco-t1)
-----------------

``signoff run signoff/snoop_filter_eco.toml -j 8 --record`` at commit 30c5592, with the ECO slice's run
eco-s1 as its block, ended SIGNOFF OPEN on two checks, and wrote the ECO top's first rows into
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1602 s
    PASS  gatesim      24 of 24 items passed, 2702 s
    PASS  mutants      2 of 2 items passed, 4321 s
    OPEN  drc          3 of 4 items passed, 4740 s
            fail rule/M4.W.3: 1286 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' ... [open: tool: ...]
    OPEN  levels       0 of 1 items passed, 0 s
            fail filter_slice: build/signoff/filter_slice_eco/report.json says OPEN [open: listed at
            the block's level]
    SIGNOFF OPEN snoop_filter_eco (not signed off): 27 passed; open: drc, levels; not applicable:
    frozen, antenna, rebuilt, faults, record

The drc row is the frozen top's own: the top's layout is the frozen one, and every marker lies on the
M4 pins of the tag RAMs inside the slices, which ``make drc-nested-macros-eco`` confirmed (``PASS all
1286 M4.W.3 markers lie on M4 pins of the 16 RAMs in each of 4 slices``). The deck ran on 186 of the
die's 930 windows, so the count differs from the 1,305 of runs top-s5 and top-s6. The levels item is
open because the ECO slice's own run is open on its instance share, not on any check of the top.

Timing against the ECO slice's views met every mode and corner, so the top's layout needed no ECO of
its own.

=============================  ====================  ====================
figure                         frozen top, top-s5    top with ECO slice,
                               (runs/signoff.csv)    eco-t1
=============================  ====================  ====================
setup, func, SS                +16.5 ps              +16.7 ps
hold, func, FF                 +7.6 ps               +9.7 ps
static drop                    1.58%                 1.59%
power, workload                500.0 mW              508.5 mW
snoop latency (bench)          9 cycles              9 cycles
total lookups (bench, seed 1)  3,982 per kcycle      3,982 per kcycle
=============================  ====================  ====================

Flat timing (flat-e1)
---------------------

``make -j 4 flat-timing-eco`` timed both levels flat in OpenSTA, the top's netlist with the ECO slice's
netlist and parasitics in each of the four places, from the outputs of eco-s1 and eco-t1
(``build/flat_eco/summary.txt``)::

    mode  corner check       worst  total neg.   ends     across    inside slice own  in       verdict
    func  SS     setup       16.91        0.00      0      25.68     16.91     16.89  slice_0  PASS
    func  SS     hold        22.90        0.00      0      85.98     29.48     26.40  slice_0  PASS
    func  FF     setup      224.06        0.00      0     251.81    414.74    149.26  slice_0  PASS
    func  FF     hold         8.69        0.00      0      27.71      8.69      8.69  slice_0  PASS
    shift SS     setup     8008.50        0.00      0    9136.88   9128.11   9128.09  slice_0  PASS
    shift SS     hold        22.90        0.00      0      85.26     29.48     26.40  slice_0  PASS
    shift FF     setup     8847.85        0.00      0    9362.92   9525.94   9260.46  slice_0  PASS
    shift FF     hold         8.69        0.00      0      27.49      8.69      8.69  slice_0  PASS
    FLAT TIMING PASS

Across the slice boundary the worst setup is +25.7 ps at SS and the worst hold +27.7 ps at FF.

``make eco-function-top`` (the frozen top's configuration run in the patched copy, design and bench
only) ended SIGNOFF PARTIAL with both checks passed, as eco-t1's own design and bench checks on the
patched RTL did (16 bench runs).

Targets and hand-off (targets-e1)
---------------------------------

``make check-targets-eco`` judged the targets that the sign-off command does not measure on the outputs
of eco-s1 and eco-t1 (``build/targets_eco/report.txt``). Every one passed but the slice's utilization::

    SLVT share         filter_slice  2.8%     at most 28%                      PASS
    SLVT share         snoop_filter  12.7%    at most 28%                      PASS
    slice utilization  filter_slice  53.93%   53% to the whole percent         FAIL
                                              (52.5 to under 53.5%)
    channels           snoop_filter  10.8 um  at most 12 um                    PASS
    IR drop summed     both          2.093% (VDD), 2.143% (VSS)  at most 3%    PASS

The closed slice had 52.96%; the ECO's 1,304 added instances bring 142 um2 of cells into the fixed
outline, so this miss goes with the instance share, and it stands in ``signoff/pending``.

``make eco-handoff`` wrote both levels' views of the ECO design into ``build/handoff/eco/``. Their
manifests name ``make slice-eco`` and ``make top`` with ``make top-eco`` as the runs that made them, and
the verdicts of eco-s1 and eco-t1 (OPEN and OPEN).
