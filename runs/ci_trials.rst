CI trials
=========

A CI trial runs ``.ci/run`` in a fresh clone of a commit, with an empty ``HOME`` and only ``PATH`` in
the environment, as CI does on a clean checkout. The script installs its packages, checks that the
sign-off command, Verilator and OpenROAD are there, and calls ``make ci``.

==========  ========  ===============  ===========================================================
commit      steps     time             notes
==========  ========  ===============  ===========================================================
1004898     11 of 11  14 min 55 s      first trial after the top's route stages landed
eb29ad6     11 of 11  15 min 28 s      after the placed-netlist script moved to ``flow/``; the
                                       top's bench, coverage and mutants passed in its partial
                                       sign-off run (mutants 922 s)
a9e029e     11 of 11  20 min 7 s       with the top's records of top-s5; run beside a whole
                                       sign-off of the top on ten cores, which slowed it
d0cf529     11 of 11  33 min 7 s       the first with the 16-window workload; run at the lowest
                                       priority beside the whole sign-off of run clean3 (top
                                       sign-off on ten cores) and the slice ECO's runs, so the
                                       time is an upper bound; the top's mutants took 1,974 s
cc1772e     11 of 11  11 min 44 s      trial ci8, with the top bench's tests in processes of their
                                       own and the workload's 8 windows; at normal priority beside
                                       other layout and verification jobs on 4 to 7 of the 15
                                       cores, so not idle; the top's mutants took 698 s
==========  ========  ===============  ===========================================================

The 1004898 trial's log was not kept. From the eb29ad6 trial::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        13 of 13 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 922 s
    11 passed, 0 failed
    real	15m28.410s

From the d0cf529 trial (ci7)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 465 s
    PASS  coverage     3 of 3 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 1974 s
    11 passed, 0 failed
    ci rc=0 elapsed=1987 s

The top's mutant check is CI's longest step. Its 1,974 s against 922 s in the eb29ad6 trial come from
the workload run, which now measures 16 windows and runs about nine times as many cycles, and from the
load beside it. CI has not been timed on an idle machine with this workload, and it is expected to stay
over its 20 minutes.

Trial ci8 of commit cc1772e
---------------------------

CI's longest step is the top's function check, one sign-off run of lock, design, bench, coverage and
mutants at ``-j 6``, and in it the mutant check. We timed each part of it on the RTL of commit
6e93eb3 (before) and of commit 97bbaec (after), with ``signoff run signoff/snoop_filter.toml --only
design,bench -j 2`` and ``--only mutants -j 2``, each with its own ``--out`` and at ``nice -n 5``, beside
other jobs that kept the 1-minute load at 2 to 15 on the 15 cores, so single seconds are not
comparable between the columns. The slice's RTL and bench did not change, so its runs were timed
once.

Two things took the time. The first was the top bench's build. Its main process called all twelve
tests, and the simulator inlines every task into its caller, so the generated C++ held one function
of about 80,000 lines (5.4 MB) that one compiler process built in about four minutes, whatever ``-j``
the build had. It was 311 s of the bench check's 356 s, and every group of the sign-off run that
simulates the bench builds it again. The second was the workload run, 12.6 s of the 18.0 s that the
top's twelve runs took at RTL, which the gate-level check repeats from four starts on each of two
netlists and the mutant check ten times.

===========================  ===============  ===========  ===============  ===========
top run                      cycles, before   s, before    cycles, after    s, after
===========================  ===============  ===========  ===============  ===========
workload                     44,598           12.58        23,438           6.59
random, seed 1               13,981           1.46         13,981           1.78
snoop_rate                   9,767            0.99         9,767            1.23
filter                       6,801            0.62         6,801            0.57
core_reset                   3,526            0.41         3,526            0.41
short_resets                 3,785            0.38         3,785            0.43
fabric_reset                 2,416            0.36         2,416            0.27
credits                      3,517            0.33         3,517            0.33
system_priority              2,166            0.31         2,166            0.30
ack_flood                    2,702            0.23         2,702            0.25
reset_edges                  1,844            0.20         1,844            0.16
registers                    1,792            0.14         1,792            0.20
all twelve                                    18.0                          12.5
bench build                                   21 + 311                      24 + 122
bench check                                   356                           162
===========================  ===============  ===========  ===============  ===========

The seconds are those that the simulator reports for each run, and the build is its conversion plus
the C++ compile.
The slice's eight runs took 1.97 s together: pending 0.96 s (38,146 cycles), workload 0.30, random
seeds 1 and 2 0.22 and 0.21, reset 0.15, backpressure 0.08, ordering 0.03 and system_queue 0.02. Its
build took 7 + 42 s, its bench check 62 s and its mutant check 259 s, so nothing in the slice was
changed.

The mutant check tries each mutant's runs in the order of the unmutated runs' length and stops at
the first that fails. Of the top's 52 mutants, 36 fell to the registers run, and the workload ran
only for the six survivors and the two mutants that a proof then found equivalent, besides the
check's two clean passes. Each run ran for this many mutants, in the check's order::

    before  registers 52, system_priority 16, ack_flood 16, fabric_reset 15, reset_edges 12,
            credits 10, core_reset 9, short_resets 9, filter 9, snoop_rate 9, random 9, workload 8
    after   registers 52, fabric_reset 16, system_priority 12, ack_flood 12, reset_edges 12,
            credits 10, short_resets 9, core_reset 9, filter 9, snoop_rate 9, random 9, workload 8

Each mutant also gets its proof of about 20 s of processor time, and each survivor a longer analysis,
so the runs are a small part of the check:

==============================  ============  ===========
top mutant check, ``-j 2``      before        after
==============================  ============  ===========
RTL read and mutated design     76 s          74 s
bench build, then its C++       142 + 265 s   144 + 127 s
two clean passes                46 s          35 s
52 mutants                      963 s         932 s
whole check                     1,490 s       1,310 s
workload, mutated               13.3 s        6.2 s
==============================  ============  ===========

We made two changes. Commit 7924481 starts each test in a process of its own once both resets are
done, so the build compiles twelve smaller functions in parallel. In a copy of the bench with this
change, all twelve runs printed the same lines as before, cycle counts included, and an unknown test
still fails. Commit 97bbaec measures the throughput figure over 8 windows instead of 16, with the
same warm-up, window and start state, because a window's figure varies by about 11 and 8 windows
already leave every seed of 1 to 6 at least 14 above 3,960 (runs thru-3 and thru-4 in *Top
throughput window*). Shorter
windows or a shorter warm-up were not taken, since they would have raised the figure. No check, run
or mutant was dropped. Coverage of the top stayed at 98.66% of the lines and 98.017% of the
branches, with the same uncovered lines as trial ci7, and the mutant check caught 28 of 30 and 16 of
20 with the same six survivors and the same two equivalents. The slice's mutants were 28 of 30 and 19
of 20. The late change's patch still applies to both benches without a conflict (``make
eco-source``), and the patched copy's top bench passes all twelve runs with 3,985 lookups per 1,000
cycles (``make eco-function-top``).

The trial ran ``env -i PATH="$PATH" bash -c 'HOME= .ci/run'`` in a fresh clone at normal priority,
from 18:56 to 19:08 on the machine's clock::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 698 s
    11 passed, 0 failed
    ci rc=0 elapsed=704 s

The slice's function check took 290 s of mutants and the layout steps ended after 7 min 50 s, so the
top's mutant check alone decided the time. In it the bench build took 82 + 79 s and the 52 mutants
373 s. The trial was not idle. A routing ECO ran on 8 threads at normal priority through the whole
trial (about 3.5 cores), with an equivalence check (2 to 3 cores), a bench build and an ECO script
at lower priority beside it for part of the time. The 1-minute load, the trial's own jobs
included, went from 7.4 to 18.3 with a mean of 13.6. CI has still not been timed on an idle machine,
and no trial of commit 6e93eb3 ran beside the same jobs, so the gain over trial ci7 is partly the
lighter load. The top's gate-level runs, its power and drop with 8 windows, and a whole sign-off's
mutant time have not been measured.


Idle trial (ci9)
----------------

Trial ci9 ran ``env -i PATH="$PATH" bash -c 'HOME= .ci/run'`` in a fresh clone of commit 1396da2, which
carries the slice's twin straps and the rebuilt late change's patch, from 23:26 to 23:39 on the
machine's clock. No other job ran on the machine, so the load was the trial's own: the 1-minute load,
read every 15 s, went from 0.8 to 12.2 with a mean of 7.3 on 15 cores::

    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 720 s
    11 passed, 0 failed
    ci rc=0 elapsed=727 s

All 11 steps passed in 12 min 7 s, within CI's aim of 20 minutes. The top's mutant check still sets the
time (720 s), and the slice's mutant check took 289 s beside it. Since trial ci8, the top's sign-off
with 8 windows has run whole (run top-s8 in *Slice grid pads on the RAM rails*): its gate-level runs
passed, its power read 506.2 mW against 506.0 mW with 16 windows, and its mutant check took 3,106 s
beside other runs.



Trial of the release records (ci10)
-----------------------------------

Trial ci10 ran the same command in a fresh clone of commit cff4f03, the release records on top of
release 1.0 (commit fbcfe02), from 03:41 to 03:52 on the machine's clock, after run rel1 and its
rerun of the top's sign-off had ended. No other job ran, and the 1-minute load, read every 15 s, went
from 2.7 to 10.9 with a mean of 7.1 on 15 cores::

    PASS  bench        16 of 16 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 635 s
    11 passed, 0 failed
    ci rc=0 elapsed=640 s

All 11 steps passed in 10 min 40 s. The top's mutant check still sets the time. The 87 s gained on
ci9 were not traced to a cause. The commits between them change only the ECO's rows in
``runs/signoff.csv``, the pending list's text, one comment of the late change's patch and documents.

Trial ci11 ran ``.ci/run`` in a fresh clone of commit ac3cf4f, the slice with gated readies and the
widened twin pads, with an empty HOME, after run rel3 had ended and with nothing else running. The
slice's function checks end open on the locked bench's reset-edge rows, which ``make ci`` counts as
passed, and its coverage and mutant checks stop at once on run test=reset::

    SIGNOFF PARTIAL filter_slice (not signed off): 1 passed; open: bench, coverage, mutants; not applicable: lock; ...
    12 passed, 0 failed
    rc=0 seconds=701

All 12 steps passed in 11 min 41 s, the new one being ``port-reset``.

Trial ci12 ran ``.ci/run`` in a fresh clone of commit b51b778, the lock's corrected slice bench with the
pending list removed, with an empty HOME, after run rel4 had ended and with nothing else running. The
slice's function checks now run in full and pass, its mutants among them::

    PASS  bench        11 of 11 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 268 s
    SIGNOFF PARTIAL filter_slice (not signed off): 4 passed; not applicable: lock; ...
    12 passed, 0 failed
    rc=0 seconds=676

All 12 steps passed in 11 min 16 s, within CI's aim of 20 minutes. The slice's mutant check, which ran
beside the top's, did not lengthen the run; the top's mutant check (670 s) still sets the time.

Trial ci13 ran ``.ci/run`` in a fresh clone of commit a1bcb31, which adds the dirty EVICT bench of the
top's ports and its planted fault as two CI steps, with an empty HOME and nothing else running::

    PASS  bench        16 of 16 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 553 s
    14 passed, 0 failed
    rc=0 elapsed=558

All 14 steps passed in 9 min 18 s. The two new steps take seconds each.

Trial ci14 ran ``.ci/run`` in a fresh clone of commit 857697f with ``tests/faults/dirty_ok_or.patch``
applied to the RTL, the one-line fault of the dirty EVICT's credit rule (*Dirty EVICTs against the
pending credits*). The top's function checks pass on it as before, and the dirty EVICT bench fails::

    ERROR at cycle 153: core 0: no credit, queue empty: the EVICT was sent, req_ready 1 1 cycles after it
    DIRTY EVICT FAIL: 9 errors
    failed: dirty-evict-fault
    failed: dirty-evict
    12 passed, 2 failed
    rc=2 elapsed=572

``dirty-evict-fault`` fails there too, because its patch no longer applies to RTL that already holds
the fault.

Trial ci15 ran ``.ci/run`` in a fresh clone of commit d1247c2, the last of the dirty EVICT commits,
with an empty HOME and nothing else running: 14 passed, 0 failed, rc=0 in 584 s (9 min 44 s).
