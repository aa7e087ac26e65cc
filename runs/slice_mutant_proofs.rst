Proofs of the slice's surviving mutants, runs mutants-1 and mutants-2
=====================================================================

The slice's sign-off (run slice-s4) left three surviving mutants, all in control logic that no test can
make visible at the ports (*Danburite-SF snoop filter*, section Reference model and benches). Two of
them were argued to be equal to the original RTL, and ``make mutant-proofs`` is meant to keep that
argument as a proof that anyone can repeat.

========================================  =================  ===========================================
mutant (run slice-s4)                     unit proved        why it should be equal
========================================  =================  ===========================================
2: ``system_queue.after_tail[1]`` stuck   pending table,     stage B appends only behind a snoop that
at 1 where stage A writes a slot          at most 8 system   found the queue empty, so the extra write
                                          snoops in flight   lands in a free slot, which is written again
                                                             when it is taken
100: ``system_queue.write_from_b[2]``     pending table      the write that it drops repeats the one
stuck at 0                                                   that stage A made into the same slot a cycle
                                                             before
========================================  =================  ===========================================

Neither proof was decided in run mutants-2, so both survivors are still unproved and the target fails
on the current tree. Run mutants-1 shows that the target fails, as it must, on a mutant that the bench
catches. The third survivor moves tag RAM 12's write to the falling clock edge. It is not among the
described mutants, and no proof of it was tried.

How the target works
--------------------

Each mutant is a short description in ``tests/cases/mutants/`` with the file and line, the text there
and what it becomes, and the unit to prove. ``tests/make_mutant.py`` writes the mutated file into the
build folder and stops if the line no longer holds that text exactly once, so a change of the RTL
cannot leave a stale mutant behind. The equivalence checker then compares the original unit with the
mutant from the same reset, with every register that no reset sets powering up alike in both designs.
Only a proof passes. A difference, an undecided search or a run that stops all fail the target.

Mutant 2 is equal only while the system credits hold. With more than 8 system snoops in flight the
queue's count wraps and the extra write can land in a slot that is in use. Its proof therefore takes
the pending table behind ``tests/cases/mutants/pending_table_system_credits.sv``, which holds back a
system lookup while 8 are between being taken and returning their credit. The top's credits keep at
most that many in flight at the pending table, since a snoop also holds its credit in the input
registers, so a proof under this bound would cover the slice as the top drives it. Mutant 100 needs no
bound and is tried on the pending table alone.

Both runs were made at commit 6d03985 with two threads (``NUM_CORES=2``) and the default budget of
900 s per proof. The checker's own lines are kept in ``tools/excerpts/slice_mutant_proofs.txt``.

Run mutants-1: a mutant that is not equal
-----------------------------------------

Run mutants-1 is ``make mutant-proofs NUM_CORES=2 MUTANT_PROOFS=system_queue_offer_at_tail``. The
description is slice-s4's mutant 23, which the bench catches (slice:system_queue). Stage A writes every
slot, not only the tail. The equivalence checker found a difference at output ``stage_a_release`` in
cycle 12 of its trace, after 127 s of its own search, and the target failed. The whole target took
134 s.

Run mutants-2: the two survivors
--------------------------------

Run mutants-2 is ``make mutant-proofs NUM_CORES=2``, which tries both survivors in turn. Neither ended
in a proof, so the target failed after 1,703 s (28 min 23 s).

=================================  =================  ============================  ========  =========
mutant                             expected           result                        checker   whole
                                                                                    alone     proof
=================================  =================  ============================  ========  =========
23, ``offer_at_tail`` (mutants-1)  difference         difference at                 127 s     134 s
                                                      ``stage_a_release``, failed
2, ``after_tail[1]`` (mutants-2)   proof              undecided, failed             843 s     850 s
100, ``write_from_b[2]``           proof              undecided, failed             845 s     853 s
(mutants-2)
=================================  =================  ============================  ========  =========

For both survivors the checker reported the same outcome. It found no run from reset in which the two
designs part, but its search for a relation between the registers of the two designs used up its
share of the budget (at 842 and 843 s) without finding one, so it gave no answer. In each case it could
not pair 45 register inputs, as many as the bits of one slot (36 line bits, the operation bit and the
8-bit id), and those that it names are all in slot 1's line for mutant 2 and in slot 2's line for
mutant 100.

That is where the argument above needs more than a pairing of registers. Mutant 2 does write
other contents into slot 1 than the original while that slot is free, so no pairing of slot 1's
registers holds, and a proof must first show that the slot is free whenever the two differ, from the
head, the count and the credit bound. In mutant 100 the contents of slot 2 should stay equal, but only
because stage B's lookup register holds what stage A wrote into that slot a cycle before, which again
is a fact about reachable states and not about one register and its partner. We read both results as
a limit of the proof as set up, not as a sign that either mutant changes an output, but an undecided
proof is a failure and both survivors stay unproved.

The checker was given two threads and used on average about 2.5 cores' worth of time (2,087 and
2,111 s of processor time), and it peaked at 1.4 GB.

What follows
------------

A proof that closes these needs the invariants named above, given to the checker or proved with a
property checker on the same wrapper, before the two designs are compared. A longer budget was not
tried, because the checker found no relation at all rather than one that it could not finish. Until a
proof passes, the two mutants remain survivors of the bench.

Not checked
-----------

* The third survivor (the inverted clock at tag macro 12's write clock gate) has no description and no
  proof.
* The credit bound that mutant 2 relies on is argued from the top's credits above. No proof of the
  bound at the slice's pins was run.
* The proofs take the pending table alone, not the whole slice. Their results say nothing about
  the other units.
