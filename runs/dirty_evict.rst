Dirty EVICTs against the pending credits
========================================

A core port sends a dirty EVICT only while a pending credit of its slice is left beside the one that the
lookup at the head of the port's lookup queue may need for the same slice. Otherwise the EVICT stays in
the port's skid, ``coreN_req_ready`` falls, and the wait sets the core's sticky ERROR.CREDIT_WAIT bit
(*Danburite-SF snoop filter*, sections Core credits and Core port). In ``sf_core_port`` this is
``dirty_ok``: more than one credit left, or one left with the lookup queue empty or its head for another
slice.

The gap
-------

The top bench's run credits sends a dirty EVICT only with one credit left and the queue empty, where it
must be sent. No test sent one with no credit left, or with one left while the queue's head waited for
the same slice, where it must be held. A core port that sends it there therefore passed every CI step at
commit 25b8455, for example with ``&&`` turned into ``||`` in the second term of ``dirty_ok``::

    old: || (pending_now[slice] != '0 && (queue_empty || head_slice != 2'(slice)));
    new: || (pending_now[slice] != '0 || (queue_empty || head_slice != 2'(slice)));

With that fault the port sends a dirty EVICT with no credit, or takes the last credit for it in the cycle
in which the head lookup takes it too. The count then goes below zero, which its saturation reads as a
full count of five, and the core may send five lookups more than the slice has entries for.

Outputs show the fault only when a core breaks its credit contract (*Danburite-SF interface*, section
Contracts, rule 6). By the rule's count, a core that sends a dirty EVICT holds that EVICT's entry, and
holds a second one for the queue's head lookup when the head waits for the same slice, since the victim
of a miss lies in the miss's slice. The port's count never falls below five less the entries that the
core counts. So a dirty EVICT of a core that keeps the rule finds two credits, or one with no head
waiting for its slice, and the fault changes nothing. This is an argument from the rule, not a proof;
no formal check was run on it. The cases below therefore break the contract on purpose.

The top bench is one of the files that the sign-off command's lock check compares with its locked copy,
so the cases are a bench of their own, ``tests/credits/top_dirty_evict.sv``, run by ``make
dirty-evict`` and in CI. The sign-off command's bench, coverage and mutant checks do not run it.

The bench
---------

The bench drives ``snoop_filter`` at its ports, with the filter enabled, every ``result_ready`` and
``coreN_snp_ready`` held at 1 and no system snoops. Each case uses a core of its own, so a held EVICT
leaves only that core stopped:

====  ==========================  ==========================  =================================
core  credits left for slice 0    lookup queue                dirty EVICT to slice 0
====  ==========================  ==========================  =================================
0     0 (five READs)              empty                       held
1     1 (four READs)              head: a READ of slice 0     held
2     1 (four dirty EVICTs)       head: a READ of slice 1     sent
2     0                           head: a READ of slice 1     held
3     2 (three READs)             head: a READ of slice 0     sent
4     1 (four READs)              empty                       sent
====  ==========================  ==========================  =================================

The lookup at the head is a READ that waits for a credit of slice 1 (core 2), or a READ sent in the cycle
after another READ of the same slice, which waits one cycle for the crossbar's buffer (cores 1 and 3), so
that the EVICT arrives in the next cycle with the head still there.

Checks, all at the ports:

* held: after the EVICT's handshake the bench offers the next request, and ``coreN_req_ready`` must stay
  0 for 64 cycles;
* sent: ``coreN_req_ready`` must be 1 again and the next request taken within 8 cycles;
* ERROR, read over AHB-Lite after each case, must show CREDIT_WAIT for exactly the cores that have waited
  for a credit so far (0 after core 0's five READs, then cores 0, 1 and 2);
* the result port must return exactly one result for each READ that had a credit, and none for core 2's
  sixth READ of slice 1.

The bench also counts, from inside the core ports, the cycles in which each case's EVICT met its credit
condition, and fails when a case never meets it, so that a change of timing cannot turn a case into
another that passes without testing it.

Run de-1
--------

Run de-1 is commit f8236de on this machine, with the simulator of tools/README.rst.

=====================================  =========================================================
target                                 result
=====================================  =========================================================
``make dirty-evict``                   DIRTY EVICT PASS on the closed design's RTL; every case
                                       met its condition (the held EVICTs in every cycle that
                                       they waited, the others in 1)
``make eco-dirty-evict``               DIRTY EVICT PASS on the ECO design's RTL (the patched
                                       copy's package and slice with the same top RTL)
``make dirty-evict-fault``             passes: the bench fails on the fault above with 9
                                       errors, among them the lines below
``make dirty-evict-mutants``           15 of 15 mutants caught
=====================================  =========================================================

From ``make dirty-evict-fault``::

    ERROR at cycle 153: core 0: no credit, queue empty: the EVICT was sent, req_ready 1 1 cycles after it
    ERROR at cycle 167: ERROR.CREDIT_WAIT 00000000 after core 0: no credit, queue empty, expected 00000001
    ERROR at cycle 198: core 1: one credit, head for the same slice: the EVICT was sent, req_ready 1 1 cycles after it
    ERROR at cycle 316: core 2: no credit, head for another slice: the EVICT was sent, req_ready 1 1 cycles after it
    DIRTY EVICT FAIL: 9 errors

The mutants of ``tests/faults/dirty_evict_mutants.txt``, each one line of ``sf_core_port`` in a copy:

==  ==============================================================================  ======
#   mutant                                                                          errors
==  ==============================================================================  ======
1   ``pending_now != '0 &&`` to ``||`` in ``dirty_ok`` (the fault above)            9
2   ``> 1`` to ``> 0`` in ``dirty_ok``                                              6
3   ``> 1`` to ``>= 1``                                                             6
4   ``> 1`` to ``> 2``                                                              2
5   ``> 1`` to ``>= 3``                                                             2
6   the first term of ``dirty_ok`` to 0                                             2
7   ``queue_empty ||`` to ``&&``                                                    2
8   ``head_slice !=`` to ``==``                                                     5
9   ``(queue_empty || head_slice != slice)`` to ``queue_empty``                     2
10  the same to ``head_slice != slice``                                             2
11  ``pending_now != '0`` to ``== '0`` in the second term                           7
12  the second term of ``dirty_ok`` to 0                                            2
13  the dirty EVICT's condition in ``update_dispatch`` to 1                         3
14  the same to ``!takes_credit``                                                   1
15  the dirty EVICT's term of ``credit_wait`` removed                               6
==  ==============================================================================  ======

Each check was also seen to fail on a bad input, outside the repository: a copy of the bench with core
1's fifth READ sent after a pause failed with "the EVICT of case 1 never met its condition" (the EVICT
was still held, so the port checks alone passed); a copy that expected no result for core 1's READ id 4
failed with "core 1 id 4: 1 results, expected 0". ``make dirty-evict-mutants`` with a list of its own
failed on a mutant that changes only a comment ("survives"), on an expression that changes nothing, and
on a mutant that does not compile ("no verdict").

Not run
-------

* The bench runs on RTL only. Its probe reads signals inside the core ports, which the netlists do not
  keep, so it was not run on the synthesized or placed top.
* The sign-off command's bench, coverage and mutant checks do not include this bench, so the sign-off's
  mutant draw of the top does not gain from it.
* Nothing in the RTL, constraints or layout changed, so the sign-off of commit b51b778 (run rel4) was not
  run again.
* The argument that the fault cannot change an output while the contract is kept was not checked by a
  model or a proof.
