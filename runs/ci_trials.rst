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
