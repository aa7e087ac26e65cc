Targets beside sign-off, runs targets-3 and targets-2
=====================================================

Run targets-3
-------------

Run targets-3 is ``make check-targets`` on the sign-off outputs of runs slice-s4 and top-s5 (commit
594f732). Every item passes. The top's drop is 1.53% on VDD and 1.58% on VSS against its 2%, and
2.09% and 2.13% with the slice's own against the 3% of each rail. The top's SLVT share fell from 16.0%
to 14.9% with the new layout::

    PASS  SLVT share                          filter_slice  1.0% (266 SLVT, 1144 LVT, 25490 RVT of 26900 standard cells; left out: 16 fakeregfile_64x64, n
    PASS  SLVT share                          snoop_filter  14.9% (8830 SLVT, 6409 LVT, 43830 RVT of 59069 standard cells; left out: 2 fakeregfile_64x64, 
    PASS  slice utilization                   filter_slice  52.96% (7739 um2 of cells, taps and macros over a core of 125.280 x 116.640 um; 39802 filler a
    PASS  channel slice_0 to slice_1 (east)   snoop_filter  10.800 um (R0, R0)  [limit at most 12 um; build/signoff/snoop_filter/layout/final.def]
    PASS  channel slice_2 to slice_3 (east)   snoop_filter  10.800 um (MX, MX)  [limit at most 12 um; build/signoff/snoop_filter/layout/final.def]
    PASS  channel slice_2 to slice_0 (north)  snoop_filter  10.800 um (MX, R0)  [limit at most 12 um; build/signoff/snoop_filter/layout/final.def]
    PASS  channel slice_3 to slice_1 (north)  snoop_filter  10.800 um (MX, R0)  [limit at most 12 um; build/signoff/snoop_filter/layout/final.def]
    PASS  macro power                         filter_slice  6.10 to 6.39 mW per macro over 16 SRAM macros in the IR analysis (ir/{VDD,VSS}.tcl); [power] m
    PASS  macro power                         snoop_filter  4.53 to 4.63 mW per macro over 2 SRAM macros in the IR analysis (ir/{VDD,VSS}.tcl); [power] ma
    PASS  IR drop VDD                         filter_slice  0.556%  [limit at most 1%; build/signoff/filter_slice/report.json]
    PASS  IR drop VSS                         filter_slice  0.552%  [limit at most 1%; build/signoff/filter_slice/report.json]
    PASS  IR drop VDD                         snoop_filter  1.528%  [limit at most 2%; build/signoff/snoop_filter/report.json]
    PASS  IR drop VSS                         snoop_filter  1.582%  [limit at most 2%; build/signoff/snoop_filter/report.json]
    PASS  IR drop VDD summed                  both          2.085% (0.556 + 1.528)  [limit at most 3%; build/signoff/filter_slice/report.json,build/signof
    PASS  IR drop VSS summed                  both          2.134% (0.552 + 1.582)  [limit at most 3%; build/signoff/filter_slice/report.json,build/signof
    PASS  0 of 15 target items failed

Run targets-2
-------------

Run targets-2 is ``make check-targets`` on the sign-off outputs of runs slice-s4 and top-s3 (commit
1004898). It read each level's final netlist and DEF while
top-s3 was still running, before that run had written its ``report.json``, so the top's IR items
could not be read and fail as not reported. The IR figures of top-s3's own log stand in the sign-off
record instead (12.51% on VDD and 9.80% on VSS). Run targets-1 was the development run on slice-s3
and top-s1.

::

    PASS  SLVT share                         filter_slice  1.0% (266 SLVT, 1144 LVT, 25490 RVT of 26900 standard cells; left out: 16 fakeregfile_64x6
    PASS  SLVT share                         snoop_filter  16.0% (9180 SLVT, 8159 LVT, 40083 RVT of 57422 standard cells; left out: 2 fakeregfile_64x
    PASS  slice utilization                  filter_slice  52.96% (7739 um2 of cells, taps and macros over a core of 125.280 x 116.640 um; 39802 fill
    PASS  channel slice_0 to slice_1 (east)  snoop_filter  10.800 um (R0, R0)
    PASS  channel slice_2 to slice_3 (east)  snoop_filter  10.800 um (MX, MX)
    PASS  channel slice_2 to slice_0 (north) snoop_filter  10.800 um (MX, R0)
    PASS  channel slice_3 to slice_1 (north) snoop_filter  10.800 um (MX, R0)
    PASS  macro power                        filter_slice  6.10 to 6.39 mW per macro over 16 SRAM macros in the IR analysis (ir/{VDD,VSS}.tcl); [powe
    FAIL  macro power                        snoop_filter  not reported: build/signoff/snoop_filter/report.json is missing
    PASS  IR drop VDD                        filter_slice  0.556%
    PASS  IR drop VSS                        filter_slice  0.552%
    FAIL  IR drop VDD                        snoop_filter  not reported: build/signoff/snoop_filter/report.json is missing
    FAIL  IR drop VSS                        snoop_filter  not reported: build/signoff/snoop_filter/report.json is missing
    FAIL  IR drop VDD summed                 both          no figure from snoop_filter
    FAIL  IR drop VSS summed                 both          no figure from snoop_filter

The SLVT share counts standard cells in the final netlists, without the macros and the slice
instances. The slice's utilization counts cells, taps and macros over the core, without fillers and
decaps, and matches the sign-off command's own figure (52.96%).
