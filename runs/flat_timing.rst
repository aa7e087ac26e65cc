Flat timing and clock arrival, runs flat-3 and flat-2
=====================================================

Run flat-3
----------

Run flat-3 timed the top of run top-r16 with its four slices flat, in OpenSTA, from the outputs of
sign-off runs slice-s4 and top-s5 (``make -j 3 flat-timing clock-report`` on commit 594f732, 46
minutes with three sessions side by side, beside the sign-off run). Every mode and corner meets setup
and hold::

    mode  corner check       worst  total neg.   ends     across    inside slice own  in       verdict
    func  SS     setup       26.18        0.00      0      34.80     26.18     19.56  slice_0  PASS
    func  SS     hold        16.88        0.00      0      61.74     29.68     27.35  slice_0  PASS
    func  FF     setup      201.36        0.00      0     201.36    421.63    148.90  slice_0  PASS
    func  FF     hold         7.65        0.00      0      15.90     11.50      8.35  slice_0  PASS
    shift SS     setup     8534.67        0.00      0    9146.00   9137.38   9130.76  slice_0  PASS
    shift SS     hold        17.54        0.00      0      61.74     29.68     27.35  slice_0  PASS
    shift FF     setup     8850.78        0.00      0    9312.59   9534.67   9260.10  slice_0  PASS
    shift FF     hold         7.65        0.00      0      15.88     11.50      8.35  slice_0  PASS
    FLAT TIMING PASS

The input ports' hold paths, which missed by up to 5.6 ps at FF in run flat-2, now pass: the layout
held them 10 ps beyond their budget (commit 7152407). The flat mean clock arrival still lies before the
top's own, by 12.3 ps at FF (355.1 against 367.5 ps) and 26.0 ps at SS (603.0 against 629.1 ps).

The slices' registers now arrive unevenly. At SS slices 0 and 1 sit at 614 and 616 ps, slices 2 and 3
at 566 and 542 ps, and the top's own at 629 ps, with 32.7 ps of skew among the top's registers. The
top's tree balances its own registers and each slice's clock pin by the insertion delay of its view,
and the south slices' registers came out 50 to 75 ps before the north slices' and 63 to 87 ps
before the top's mean. Paths across the slice boundary still meet hold
by 15.9 ps at FF, and that spread was not traced further.

Run flat-2
----------


Run flat-2 timed the top of run top-r14 with its four slices flat, in OpenSTA (``make -j 4 flat-timing
clock-report``, 20 minutes with four sessions side by side). It read the final netlists and the SPEF
files of sign-off runs slice-s4 and top-s3, each slice instance's SPEF by path, the platform's SS and
FF libraries, and the top's ``func`` and ``shift`` constraints. Run flat-1 was the development run on
slice-s3 and top-s1; its figures are not kept.

Setup and hold of flat-2
~~~~~~~~~~~~~~~~~~~~~~~~

::

    mode  corner check       worst  total neg.   ends     across    inside slice own  in       verdict
    func  SS     setup       13.00        0.00      0      41.83     26.18     19.56  slice_0  PASS
    func  SS     hold        -1.23       -1.23      1      26.08     29.68     27.35  slice_0  FAIL
    func  FF     setup      221.92        0.00      0     238.18    421.63    148.90  slice_0  PASS
    func  FF     hold        -5.56      -95.28     54       7.25     11.50      8.35  slice_0  FAIL
    shift SS     setup     8590.41        0.00      0    9153.03   9137.38   9130.76  slice_0  PASS
    shift SS     hold        -1.97       -1.97      1      25.34     29.68     27.35  slice_0  FAIL
    shift FF     setup     8853.30        0.00      0    9349.53   9534.67   9260.10  slice_0  PASS
    shift FF     hold        -5.51      -92.33     52       7.30     11.50      8.35  slice_0  FAIL

Setup is met in every mode and corner. Hold fails at FF by up to 5.6 ps on 54 endpoints in the
functional mode (52 in shift), and at SS by 1.2 ps on one. The ten worst FF paths, which the report
lists, start at the input ports ``sys_snp_data`` and ``result_ready``; the other endpoints were not
read one by one. Their port
budgets count from the mean clock arrival, and over both levels' registers that mean lies 7.6 ps
earlier at FF than over the top's own (293.5 against 301.2 ps), which is what the top's sign-off counts
from. The paths that cross a slice boundary (+7.3 ps) and those inside a slice (+11.5 ps) meet hold at
FF. The miss is listed in the README; no repair was made for it.

Clock arrival in flat-2
~~~~~~~~~~~~~~~~~~~~~~~

Arrival of ``clk`` midway between early and late, in ps::

    func SS
      group                  pins      min     mean      max     skew
      top_registers         12271   471.58   504.93   531.78    60.20
      slice_0_registers      4276   485.92   491.81   498.43    12.50
      slice_1_registers      4276   492.61   498.50   505.11    12.50
      slice_2_registers      4276   458.50   464.39   471.01    12.51
      slice_3_registers      4276   458.65   464.54   471.15    12.51
      all_registers         29375   458.50   490.30   531.78    73.28
      slice_macros            128   506.12   525.41   549.65    43.53
      top_macros                4   568.90   571.42   573.76     4.86
      The port budgets count from 490.38 ps here, the mean over the flops of both
      levels and the macros' read clocks, against 504.93 ps over the top's flops alone.
      reference pin of clk: slice_0/table_unit.slot_status[35][1]$_SDFFE_PP0P_/CLK (455.59 to 525.18 ps)
      reference pin of fabric_clk: register_block.phase[2]$_DFFE_PP_/CLK (81.05 to 94.81 ps)
    
    func FF
      group                  pins      min     mean      max     skew
      top_registers         12271   280.10   301.15   319.43    39.33
      slice_0_registers      4276   281.73   290.98   298.02    16.28
      slice_1_registers      4276   284.28   293.53   300.57    16.29
      slice_2_registers      4276   273.57   282.83   289.86    16.29
      slice_3_registers      4276   275.30   284.55   291.59    16.29
      all_registers         29375   273.57   293.48   319.43    45.85
      slice_macros            128   306.11   314.92   325.86    19.75
      top_macros                4   337.74   341.06   344.15     6.40
      The port budgets count from 293.53 ps here, the mean over the flops of both
      levels and the macros' read clocks, against 301.15 ps over the top's flops alone.
      reference pin of clk: slice_1/assembly.stage_c_lookup[35]$_DFF_P_/CLK (273.33 to 313.72 ps)
      reference pin of fabric_clk: register_block.request_data[7]$_DFFE_PP_/CLK (44.21 to 51.46 ps)

On average the slices' registers sit 6 to 40 ps before the top's at SS, and the top's own spread (60 ps at SS) is
what the tree builder's 40 ps bound leaves after routing and the ECO stages.
