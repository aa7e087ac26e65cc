Top throughput window, runs thru-0 to thru-4
============================================

The specification's 4.5 G lookups/s is 3,960 lookups per 1,000 cycles over the four slices. The top
bench's workload measured it over one window of 2,000 cycles, and seeds 1 to 6 spread over 30 lookups
per 1,000 cycles. A longer window did not settle them. It lowered every seed alike, to about 3,026 at
20,000 cycles.

Cause
-----

Run thru-0 is the bench and RTL of commit 6d03985, run as ``bench +test=workload +seed=N +window=W``
from the bench that the sign-off command builds. Every seed falls with the window in the same way. At
2,000 cycles the seeds differ from the 3,973 to 3,995 recorded for the bench of commit d48a7f0, because
the RTL (commit 2cbc65a) and the bench (commits bbada98 and 1a20316) changed since. Which of these moved
them was not traced.

=======  =============  =============  =============  =============
seed     2,000 cycles   5,000 cycles   10,000 cycles  20,000 cycles
=======  =============  =============  =============  =============
1        3,987          3,481          3,194          3,026
2        3,964          3,483          3,192          3,026
3        3,985          3,480          3,194          3,027
4        3,994          3,483          3,192          3,027
5        3,980          3,487          3,192          3,024
6        3,986          3,476          3,191          3,027
=======  =============  =============  =============  =============

Run thru-1 is the bench of commit a33402f, which prints the requests accepted by kind, and with
``+profile=N`` does so every N cycles. One window of 20,000 cycles with seed 1 (``+windows=1
+window=20000 +profile=2000``) gives these rates per 1,000 cycles::

    workload: cycles 0 to 2000 per 1,000 cycles: 3990 lookups out, 984 system snoops, 2681 READ, 312 READ_UNIQUE, 2994 FILL, 0 EVICT, 289 SNOOP_ACK
    workload: cycles 2000 to 4000 per 1,000 cycles: 3238 lookups out, 998 system snoops, 1960 READ, 222 READ_UNIQUE, 2199 FILL, 1494 EVICT, 132 SNOOP_ACK
    workload: cycles 4000 to 6000 per 1,000 cycles: 2999 lookups out, 999 system snoops, 1807 READ, 191 READ_UNIQUE, 2000 FILL, 1999 EVICT, 0 SNOOP_ACK
    workload: cycles 10000 to 12000 per 1,000 cycles: 2868 lookups out, 1000 system snoops, 1657 READ, 210 READ_UNIQUE, 1868 FILL, 1766 EVICT, 302 SNOOP_ACK
    workload: cycles 18000 to 20000 per 1,000 cycles: 2868 lookups out, 1000 system snoops, 1669 READ, 195 READ_UNIQUE, 1868 FILL, 1767 EVICT, 294 SNOOP_ACK

The cores start with empty caches and fill sequential lines. Their caches are full 2,600 to 2,700 cycles
into the load, and from then on every new line costs an EVICT beside its READ and FILL. Over cycles
10,000 to 20,000 the slices took 1,860 FILLs, 1,781 EVICTs and 295 SNOOP_ACKs per 1,000 cycles, 3,936
updates against the 4,000 that four update ports take, while each core port carried only 724 requests of
its 1,000. *Danburite-SF snoop filter* had put the fall down to the cores' request ports, which was
wrong. With one update per slice per cycle, two updates per core lookup hold the core lookups to half of
what the SNOOP_ACKs leave of the 4,000, and the system port adds its 1,000, so a workload with full
caches can't pass 3,000 lookups per 1,000 cycles on any top. The long windows measured the update ports.

Measurement
-----------

The figure stands for the lookup ports, so the workload must offer more lookups than they take, and it
can only do that while the caches have free ways. There the cores offer up to 4 lookups per cycle with
one update each, and the system port one more. The system snoops stay in the load, since they are
lookups, and without them the cores could offer exactly 4 per cycle and no more.

The fill phase lasts 2,600 cycles, so a longer window is not possible. A copy of the bench without the
warm-up profiled 40 windows of 3,000 cycles from the start of the load (seeds 1 to 8, five windows each,
rates every 100 cycles). The rate was flat at about 3,985 from cycle 300 to the first EVICT, which came
between cycles 2,600 and 2,700 in every window, and single windows of 2,000 cycles from cycle 300 gave
3,957 to 4,000. A window after warm-up is therefore already the right kind, and more of them make the
figure steady. The run now resets the core domain alone before each of 16 windows, the cores invalidate
their caches as the interface asks after a core reset, software enables the filter again, and after 300
cycles of load the bench counts the lanes over 2,000 cycles. The figure is the mean, and a window that
sees any EVICT fails the run. The run takes about 44,600 cycles.

In run thru-1 the same bench measured seeds 1 to 6 this way. Lanes lost are the lane cycles ready but
without a result, summed over the four slices. Refused offers are the cycles in which a core port held
``coreN_req_ready`` low against an offer, out of 32,000 per core.

====  =========  ======  =======  ==========================  ==================================
seed  mean       lowest  highest  lanes lost by slice         refused offers by core
====  =========  ======  =======  ==========================  ==================================
1     **3,982**  3,967   3,998    112, 139, 232, 86           772 632 656 589 585 582 523 839
2     **3,987**  3,966   3,998    120, 103, 80, 100           849 612 605 604 586 531 500 667
3     **3,980**  3,955   3,993    103, 158, 180, 198          721 574 582 629 565 544 552 712
4     **3,985**  3,963   3,997    47, 100, 147, 166           810 636 595 581 548 554 509 742
5     **3,985**  3,962   4,000    135, 89, 74, 172            816 668 656 577 550 564 517 800
6     **3,979**  3,951   3,998    110, 192, 188, 157          855 606 604 551 607 540 523 768
====  =========  ======  =======  ==========================  ==================================

Every seed meets 3,960, and the seeds agree within 8. Seeds 7 and 8 gave 3,980 and 3,984. One window
varies by 11 (standard deviation over 128 windows of seeds 1 to 8), so the mean of 16 varies by about
2.8. Agreement within 4 would take about 64 windows, which would pass the bench's watchdog of 60,000
cycles and make every gate-level and mutant run of the workload four times longer again. Seed 1's
requests per 1,000 cycles::

    workload: per 1,000 cycles, 3982 lookups out, 982 system snoops, 2694 READ, 298 READ_UNIQUE, 2993 FILL, 0 EVICT, 296 SNOOP_ACK

Where the lanes go
------------------

The lost lanes fall on all four slices, and the refused offers are spread over all eight cores, with
ports 0 and 7 a little ahead. The refused offers are READs and FILLs (2,635 and 2,133 of 5,178 with
seed 1, the rest READ_UNIQUE and SNOOP_ACK). Neither count points at one port or slice, so we looked
inside the top with a probe outside the repository, because the bench may not. In runs of seeds 1 to 4
with 8 windows each it marked every cycle in which a slice took no lookup, and checked two cycles
earlier whether some core port's queue held a lookup for that slice behind a head for another slice
that could not leave. That was so in 965 of 973 such cycles. The loss is the head-of-line blocking of
the core port's in-order lookup queue, which the frozen RTL keeps, at 13 to 21 lookups per 1,000 cycles.
The probe ran once and is not kept.

Checks seen to fail
-------------------

The bench's new check fails a window with an EVICT. The same bench with ``+windows=1 +window=5000``,
whose window runs into full caches, ends with::

    ERROR at cycle 7909 (7023000): window 1: 4989 EVICTs accepted, so a cache was full and the update ports set the rate
    BENCH FAIL: 1 errors

The single windows of that bench (run thru-1) gave 3,990, 3,975, 3,980, 3,987, 3,968 and 3,991 at 2,000
cycles, and every seed failed at 5,000 (3,479 to 3,494), 10,000 (3,185 to 3,197) and 20,000 (3,025 to
3,028).

Run thru-2 is the sign-off command's goal on a copy of the project in the build folder whose workload
holds each ``result_ready`` low in one cycle of 100 (``--only design,bench,goals``). The copy lacked the
flow files, so its design check failed on them alone::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_total_lookups_per_kcycle: 3947 (at least 3960)

On commit a33402f itself, ``signoff run signoff/snoop_filter.toml -j 2 --only design,bench,goals`` with
its own ``--out`` gave::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_total_lookups_per_kcycle=3982 bench_snoop_latency_cycles=9 ...

All twelve runs passed. The runs took 17.3 s of processor time in all (the figure ``rtl_simulation_s``),
11.6 s of it in the workload, on a machine shared with layout runs, against the 40 s that the sign-off
command aims at.

Not checked
-----------

The top's gate-level runs, coverage and mutants were not run with the longer workload, and its
gate-level run time is not known. The run is about nine times longer than before. The workload also
gives the activity for power. About half of the earlier run was the latency measurement with the filter
nearly idle, while the latency measurement and the restarts take about a sixth of the new one, so the
power and drop of run top-s5 rest on a lighter activity, and the next sign-off must read them again.
Seeds 2 to 6 are not among the bench runs, which the sign-off command limits to twelve.

Eight windows, runs thru-3 and thru-4
-------------------------------------

The workload's 16 windows made it the longest bench run of either level, 12.6 s of the top's 18.0 s
at RTL, and the gate-level, coverage and mutant runs repeat it. We looked for load that measures
nothing.

Run thru-3 is the bench of commit 97bbaec with ``+windows=16 +warmup=0 +window=2400 +profile=100``,
seeds 1 to 8, which counts the lanes every 100 cycles from the start of the load in 128 windows. No
window saw an EVICT. The mean over the windows, per 1,000 cycles::

    cycles         lookups out  READ   FILL   SNOOP_ACK
    0-100          3,592        3,307  3,166   83
    100-200        4,000        3,142  3,478  154
    200-300        3,998        2,785  3,057  290
    300-400        3,995        2,682  2,995  301
    1,300-1,400    3,976        2,680  2,981  293
    2,300-2,400    3,981        2,690  2,992  304

The first 100 cycles fill the pipeline. Until cycle 300 the cores send more READs and fewer
SNOOP_ACKs, because a system snoop finds few filled lines to hit after a restart. The warm-up of 300
cycles keeps that mix out of the window, and it stays. From cycle 300 the rate eases to about 3,980 by cycle 1,300 and holds there
to cycle 2,400, so a window cut short at its end would read high. From the same bins:

===========================  ==========  =============================
window                       mean        standard deviation of one
===========================  ==========  =============================
cycles 300 to 2,300          3,984.5     11.2
cycles 300 to 1,300          3,988.6     12.6
cycles 100 to 1,100          3,991.7      9.4
cycles 1,300 to 2,300        3,980.4     17.1
===========================  ==========  =============================

A window of 1,000 cycles from cycle 300 varies as much as one of 2,000, so most of a window's
offset lasts the whole window, and only more windows narrow the mean. The bench keeps the window of cycles 300 to 2,300
and measures 8 of them, for a spread of about 11 / sqrt(8) = 3.9 in the mean of one seed.

Run thru-4 is the bench of commit 97bbaec, whose RTL is that of a33402f, as
``bench +test=workload +seed=N`` from the build of the sign-off command's bench check:

====  =========  ======  =======  ==========================  ==================================
seed  mean       lowest  highest  lanes lost by slice         refused offers by core
====  =========  ======  =======  ==========================  ==================================
1     **3,985**  3,968   3,998    66, 74, 57, 36              377 318 330 318 282 291 253 372
2     **3,984**  3,966   3,997    90, 45, 57, 57              397 290 302 285 295 291 264 308
3     **3,983**  3,978   3,993    13, 102, 68, 76             358 292 294 331 301 263 276 344
4     **3,985**  3,971   3,992    28, 36, 96, 71              397 327 314 279 273 274 279 378
5     **3,983**  3,962   3,997    78, 66, 27, 100             414 346 316 264 263 286 278 424
6     **3,974**  3,954   3,991    67, 119, 93, 132            386 283 313 268 288 282 263 396
====  =========  ======  =======  ==========================  ==================================

The windows are the first 8 of the 16 of the same seed, so each mean follows from thru-1's windows.
Every seed meets 3,960, the lowest by 14, and the seeds agree within 11 against 8 with 16 windows.
The run takes 23,438 cycles with seed 1 against 44,598, and 6.6 s against 12.6 s in the sign-off
command's bench check (``-j 2``, beside other work on the machine). The figures of the other runs
and their cycle counts did not change. The loaded share of the run falls from 82.5% to 78.5%, and the
power and IR drop have not been read with it (see the plan's open item on the workload's length).

