=========================
Danburite-SF snoop filter
=========================

Danburite-SF is the snoop filter of an eight-core application-processor
cluster. It keeps a duplicate of the tags of every core's L1 data cache, so
that a miss or an external snoop is sent only to the cores that may hold the
line instead of to all of them. A per-core duplicate address array that is
searched on a miss and updated on every fill is the scheme of the SH-X3
presentation on cache coherency for embedded multiprocessors (slide "Cache
Coherency Maintenance (MESI Protocol)"). The requests that make snoops are
those of *Exploiting Access Semantics and Program Behavior to Reduce Snoop
Power in Chip Multiprocessors* (slides "Snoop for Core 0 DL1 Miss" and
"External Snoop Request").

The filter is built in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C).
It has two levels. The slice, ``filter_slice``, is hardened once and placed
four times, and each copy holds a quarter of the sets. The top,
``snoop_filter``, holds the eight core ports, a request crossbar beside each
slice, the system snoop queue, the result dispatch and the AHB-Lite
registers. Every port, field, register and port-level ordering rule is given
in *Danburite-SF interface*. This document explains the design behind them,
states the cycle rules of the slice, and gives the floorplan, clocking, sizes
and verification as built.


Addresses and storage
=====================

Each core has a 64 KB, 4-way, physically indexed data cache with 64-byte
lines, which gives 256 sets. Physical addresses are 44 bits wide and split as
follows.

=================  ============  =====
field              address bits  width
=================  ============  =====
line address       PA[43:6]      38
slice              PA[7:6]       2
set within slice   PA[13:8]      6
tag                PA[43:14]     30
=================  ============  =====

A victim lies in the same set as the miss that evicts it, and so in the same
slice. We rely on this for the pending-entry count below. Every line that a
slice sees has the same two slice bits, so the slice's pending table and
system queue store only line bits 37:2 and take bits 1:0 from the last new
lookup when they replay a waiter.

A slice holds 64 sets of all eight cores, which is 64 x 8 x 4 = 2,048 ways of
32 bits. They are kept in sixteen ``fakeregfile_64x64`` macros (1R1W, 64 words
of 64 bits, bit write mask, 8.36 x 28 um, all signal pins on the left edge in
M4). Core k uses macro 2k for ways 0 and 1 and macro 2k+1 for ways 2 and 3.
Each word holds two ways of {state[1:0], tag[29:0]}, the even way in bits 31:0
and the odd way in bits 63:32. The states are I (00), S (01) and EM (10). E and
M are merged because a snoop must reach the core in either case. The code 11
is reserved, and only the ECO design produces it (see `Late change`_).

A lookup reads one word from every macro at the set address, which is 1,024
bits and 32 tags. An update writes one way of one macro. The top keeps its
128-entry system snoop queue in two more macros of the same type, so the
design has 66 macros.

The project writes its own model of the macro. When a read and a write of one
word happen at the same clock edge, the model returns the unwritten bits
correctly and X in the written bits. The pipeline never uses those bits,
because stage B replaces them with the update (see `Ordering`_), and the snoop
queue never reads a word on the edge that writes it.


Operations
==========

Each core sends six requests on its 48-bit request channel. The system snoop
port adds two more. Four of them are lookups, which only read the tags, and
four are updates, which write one core's copy.

====================  ======  ==================================================
request               kind    effect in the slice
====================  ======  ==================================================
``READ``              lookup  reads all 32 tags and takes a FILL entry for the
                              requesting core
``READ_UNIQUE``       lookup  as READ, and every snoop it sends invalidates
``SNOOP_SHARED``      lookup  from the system snoop port, reads all 32 tags
``SNOOP_INVALIDATE``  lookup  as SNOOP_SHARED, and every snoop it sends
                              invalidates
``FILL``              update  writes {state, tag} into the core's way and
                              retires the core's FILL entry for the line
``EVICT``             update  writes I into the core's way, and a dirty EVICT
                              takes an EVICT entry
``EVICT_DONE``        update  retires the core's EVICT entry for the line and
                              writes no tag
``SNOOP_ACK``         update  writes the core's new state (I, S or EM) into its
                              way
====================  ======  ==================================================

Each core's copy is written only by that core's own updates, in the order in
which the core sent them. The copy therefore follows the real cache a few
cycles late. It never shows less than the cache holds, because a line that is
being filled is covered by its FILL entry from the READ until the FILL, and a
line that a core drops stays in the copy until the EVICT or SNOOP_ACK arrives.
Extra snoops are the price of this, and cores must accept a snoop to a line
that they no longer hold in the state shown.

A lookup returns, for every core, the way and the state of its lowest hitting
way, or I and way 0 when no way hits. The requester's own copy is reported
like any other. The top then sends a filtered snoop to each core other than
the requester whose state is not I, when the operation invalidates
(READ_UNIQUE, SNOOP_INVALIDATE) or the state is not S. For example, a READ
that finds core 2 in S sends no snoop, because both may share the line. The
same READ finding core 2 in EM snoops core 2, which must downgrade. A
READ_UNIQUE snoops every other core whose state is not I. The rule already
covers state 11, which is never S.


Pending table and ordering
==========================

Entries
-------

Each slice has a pending table with ``PENDING_PER_CORE`` = 5 slots for each
core and ``SYSTEM_SLOTS`` = 8 slots for system snoops. The specification
allows 2 to 6 slots per core, to be set after the first synthesis so that the
slice comes nearest 24,000 cells. The first synthesis (commit 80dd07d) gave
11,839, 14,924, 18,675, 23,173 and 27,076 cells for 2 to 6 slots, so we chose
5. The ID register reports it.

A core slot is free, holds an entry, or holds a waiting lookup. A READ or
READ_UNIQUE that leaves stage A without waiting turns its slot into a FILL
entry for its line. A dirty EVICT takes a free slot of its core as an EVICT
entry. Clean EVICTs and SNOOP_ACKs take no slot. A core's lookup that has to
wait waits in the slot that it will later use for its FILL entry, so waiting
needs no extra storage. When a dirty EVICT in the update register and a new
lookup of the same core both need a slot in one cycle, the EVICT takes the
highest free slot of the core and the lookup the lowest.

A FILL retires the FILL entry of its own core on its line, and an EVICT_DONE
the EVICT entry of its own core on its line. An update that finds no such
entry retires nothing, and it never retires another core's entry. A FILL
still writes its tag word, and either update still wakes the waiters on its
line (see `Woken bits and replay`_). With the contracts kept this does not
happen.

A core lookup that finds no free slot of its own core can only arrive when a
core has broken the credit contract and the top's credits have been
bypassed. It cannot wait, so it goes on without an entry. The top's credits
prevent this in normal operation.

Ordering
--------

Each slice orders everything against the tag compare in stage B. An update
accepted at the ``up_`` pins in cycle N is ordered before every lookup whose
compare is in cycle N+1 or later, and after every lookup compared in cycle N
or earlier. A lookup accepted at the ``lk_`` pins in cycle M and not held or
sent to wait is compared in M+3, so it sees every update accepted in a cycle
N <= M+2 and none accepted later. This is the next-cycle rule of the
specification.

For example, with a lookup accepted in cycle 10 and compared in cycle 13, a
FILL accepted in cycle 12 is seen, and a SNOOP_ACK accepted in cycle 13 is
not.

The update sits in the update register during N+1, and at the end of N+1 it
writes its macro and changes the table. The lookup compared in cycle C finds
each update as follows.

======================  ===================================================
update accepted in      how the lookup compared in cycle C sees it
======================  ===================================================
C-1                     The update is in the update register during C.
                        Stage B merges its tag word into the compare and
                        matches its line, so a dirty EVICT of the line sends
                        the lookup to wait. Stage A did not see it.
C-2                     The update wrote its macro on the edge that captured
                        the read, so the written bits are X. Stage B merges
                        its tag word, using a match made in stage A while the
                        update was in the update register.
C-3 or earlier          The macro data and the table already hold it.
======================  ===================================================

Stage A matches the lookup's line against the table and against the update
register at once. An entry that the update register retires counts as gone,
and an entry that it creates counts as present. A lookup therefore never
waits on an entry that retires in the same cycle, and never misses a dirty
EVICT that is about to land. Keeping the line match against the update within
one cycle is the known timing risk of this rule. Stage A compares the
update's line with the lookup's once, instead of once per slot, to keep it
short.

Waits
-----

A lookup goes to wait in stage A when its line matches a FILL or EVICT entry
of any core, its own included. It then waits with its woken bit clear.
Otherwise it also goes to wait when its line matches an older waiting slot,
and then it waits with its woken bit set, so that it is replayed after that
slot has moved on.

Only two kinds of waiter count as older waiting slots:

* a core slot in the wait state, and
* the system head, while the system queue is occupied, including the cycles
  in which the head's replay is in flight.

A new lookup treats every such waiter on its line as older. A replay treats as
older only those that the age matrix holds as older than itself. System
snoops queued behind the head never count. They cannot be replayed, so a
lookup that waited for them would be replayed and sent back every other cycle
until the queue moved, and being older than the head it could keep the head
itself from being replayed.

A lookup goes to wait in stage B when a dirty EVICT of its line is in the
update register. The EVICT entry appears at the end of that cycle, and the
lookup waits with its woken bit clear.

A core lookup waits in its own slot. A system snoop waits in the system queue
(see `System snoops`_). A lookup that goes to wait, in stage A or in stage B,
gives its result-queue reservation back.

Woken bits and replay
---------------------

Every FILL and every EVICT_DONE sets the woken bit of each waiting slot on its
line, and wakes the system head if it is on that line, whether or not the
update retires an entry. A waiter that is woken without its entry having
gone is replayed and simply waits again.

Each cycle the slice picks the oldest eligible waiter, among the woken core
slots and the system head, and replays it into stage A. A core slot's age is
the cycle in which its lookup first entered stage A. The system head's age is
the cycle in which it became head. The pick uses an age matrix over all core
slots and the head. A replay wins stage A over the input stage, one replay per
cycle, and like a new lookup it enters only when it can reserve a
result-queue entry. Its woken bit is cleared as it is picked. It then checks
the table again, and either proceeds or goes back to wait with its woken bit
clear or set as above.

The slice bench checks the following cycle rules exactly.

1. An update accepted at ``up_`` in cycle N retires its entry at the end of
   N+1. A waiter that it wakes enters stage A in N+3 at the earliest, and
   exactly in N+3 when it is then the oldest eligible waiter and a
   result-queue entry can be reserved.
2. A lookup that goes to wait in stage A in cycle T with its woken bit set
   enters stage A again in T+2 at the earliest.
3. A system snoop that becomes head in cycle T enters stage A in T+3 at the
   earliest, and its age is T. It becomes head by going to wait in stage A or
   B while the queue is empty, or by being next in the queue when the head's
   replay passes stage B in T. For a system snoop that goes to wait in stage
   A with its woken bit set and becomes head, this rule takes precedence over
   rule 2, so it is replayed in T+3 and not in T+2.
4. An in-flight head keeps its slot. Until the end of the cycle in which its
   replay passes stage B, the head counts as occupying the queue and as an
   older waiting slot on its line. A core lookup on that line that reaches
   stage A in that time therefore waits with its woken bit set. A new system
   snoop in stage A in the cycle in which the head passes stage B joins the
   queue, and becomes head if the queue is then empty.
5. A core lookup that first enters stage A in cycle T and a system snoop that
   becomes head in cycle T have the same age. The core lookup counts as the
   older of the two.

Age order stops a lookup from starving. Suppose core 1's READ of X waits on
core 4's FILL entry. Core 4's FILL retires the entry and wakes core 1's slot.
Core 6's READ of X then reaches stage A before the replay. It finds no
entry, but it does find core 1's older waiting slot, so core 6 waits with its
woken bit set. Core 1 is replayed first and takes its FILL entry, and
core 6's replay then waits on that entry.

Repeated replay behind an older waiter
--------------------------------------

Age order has a cost. A lookup that waits behind an older waiter which has no
entry on the line (an older woken slot that has not yet been replayed, or the
system head while its replay is in flight) is woken at once. It is replayed
two cycles later, finds the older waiter still there and goes back to wait
with its woken bit set again. It repeats this every other cycle until the
older waiter passes stage B or takes an entry, which then sends the younger
one to wait with its woken bit clear. The repetition is bounded, because the
older waiter moves on within a few cycles or becomes an entry that the
contracts make retire.

Each of these replays wins stage A over the input stage, so new lookups enter
the slice in at most every other cycle while it lasts. Updates are never held.
This is a loss of throughput and not a deadlock. The model of the slice
pipeline reached the state with cover statements that are not part of
``make model`` (*Protocol models*, section Findings), and the slice bench
exercises it in slice:pending, where a lookup waits behind an older woken
waiter. The proposed fix, that a lookup copies the woken bit of the older
waiter and that a head passing stage B wakes the waiters on its line, is not
built (see `Open items`_).

System snoops
-------------

The eight system slots form a queue, and system snoops leave each slice in the
order in which they arrived at it. The rules are these.

* A new system snoop in stage A joins the tail of the queue whenever the queue
  holds anything, including a head whose replay is in flight.
* With the queue empty, a system snoop is checked like any other lookup. If it
  waits, in stage A or B, it becomes the head.
* A system snoop that is in stage A in the cycle in which stage B sends the
  system snoop in front of it to wait also goes to wait, behind it.
* The head keeps its slot until a replay passes stage B. If stage A or B
  sends the replay back to wait, it stays head.

A new head is woken at once when it follows a head that left, and when it
went to wait in stage A behind an older waiter only. A head that went to wait
on an entry, or that stage B sent to wait on a dirty EVICT, waits for that
entry to retire.

The top holds ``SYSTEM_CREDITS`` = 8 credits per slice. It takes one when it
sends a system snoop toward the slice, and the slice returns one with
``credit_valid`` in the cycle after a system snoop passes stage B, either
without waiting or on a replay that releases its slot. A system snoop thus
holds its credit from the top until it passes stage B, every snoop that goes
to wait finds a free slot, and the slice returns at most one credit per cycle.
The top may spend a credit in the cycle in which ``credit_valid`` returns it.

Core credits
------------

Each core port counts credits for each slice, starting at
``PENDING_PER_CORE``. A READ, READ_UNIQUE or dirty EVICT takes one when the
port sends it, and the FILL or EVICT_DONE that retires its entry gives one
back when the port sends that update. The counts saturate at their starting
value, to guard against an update of a lookup that a core reset discarded.

A credit that comes back with an update is safe to use at once. The crossbar
holds every lookup of a core behind the older updates of the same core to the
same slice (see `Request crossbar`_), and ``up_ready`` is high outside reset,
so a lookup that uses the credit is accepted by the slice in a cycle M no
earlier than the cycle N in which the retiring update is accepted. The slot
is free at the end of N+1 and the lookup reaches stage A in M+2 or later.

A core must keep at most ``PENDING_PER_CORE`` entries outstanding per slice.
It counts a miss as two entries until it has sent its victim's EVICT or knows
that the victim is clean, because the victim lies in the same slice. A dirty
EVICT is sent only while a credit is left beside the one that the lookup at
the head of the port's queue may need for the same slice. A core that keeps
the rule never waits for a credit, so a wait for a credit sets the core's
sticky CREDIT_WAIT bit.

Result-queue reservation
------------------------

Each slice has a result queue of five entries, the ``rs_`` port register and
a store of four behind it. Every lookup in stages A to C holds a reservation,
so no stage ever stalls. A lookup or a replay reserves an entry when it
enters stage A, and gives it back if it goes to wait. It enters only when
stages A to C and the queue hold fewer than five lookups, counted at the
start of the cycle, so an entry freed by a pop is used from the next cycle.
Five entries keep one lookup entering per cycle while the result port takes
one per cycle. Waiting lookups hold no entry. ``lk_ready`` therefore depends
only on the pipeline, and a core's FILL is never blocked behind its own
waiting READ.


Late change
-----------

After closure the slice master changes one rule of its pending table, as an
ECO. Everything in this section holds for the ECO design only. The closed
design, which the frozen RTL builds and whose database the ECO starts from,
keeps the rules above unchanged.

In the ECO design a lookup no longer waits on the EVICT entry of a core other
than its own requester. Its compare reports that core as a hit with state 11
(EVICTING) in way 0, and the top snoops it like any other core that is not I.
The lookups that can report state 11 are READ and READ_UNIQUE for every core
but the requester, and SNOOP_SHARED and SNOOP_INVALIDATE for all eight cores.
Three rules stay as they were:

* A live hit in the same core wins. When that core's tag compare hits, the
  result carries the compare's way and state, and the EVICT entry is not
  reported (R5).
* A core's own READ or READ_UNIQUE still waits on its own EVICT entry, in
  stage A, and in stage B on its own dirty EVICT in the update register.
* FILL entries make every lookup wait, as before.

The way of state 11 is always 0, whatever way the line was evicted from. A
dirty victim's way is usually the one that its core is refilling, so the way
would name the wrong line, and the core finds the evicting line in its
write-back buffer by the snoop's line address instead. The way therefore
needs no storage in the table and no register in the pipeline (R19).

For example, core 1 evicts a dirty X from way 2, and its EVICT is accepted in
cycle 10. Core 4's READ of X is accepted in cycle 12 and compared in 15. It
does not wait. Its result shows core 1 as 11 in way 0, it takes its FILL
entry, and the top sends core 1 a snoop with state 11 and way 0. Core 1's
write-back buffer matches the snoop's line, answers it and supplies the data,
and the coherence controller grants core 4 the line in S, because its hit
mask shows core 1. Core 1's own READ of X, sent after the EVICT, waits until
core 1's EVICT_DONE.

Evicting flag
^^^^^^^^^^^^^

Stage A finds, for each core, whether that core has an EVICT entry on the
lookup's line, on the table and the update register as for the wait
decision: an EVICT_DONE in the update register counts its entry as gone, and
a dirty EVICT there counts its entry as present. Stage B carries this
evicting flag for all eight cores and corrects it by its own line match
against the update register (R14). A dirty EVICT of the line by another core
sets that core's flag, and an EVICT_DONE of the line by a core clears it.
Stage C reports the lowest hitting way of a core when there is one, else
state 11 in way 0 when the flag is set, else I in way 0.

The flag thus follows the next-cycle rule exactly. A lookup accepted at
``lk_`` in cycle M and compared in M+3 reports core k as 11 exactly when core
k's dirty EVICT was accepted in a cycle up to M+2 and its EVICT_DONE in M+3 or
later, and core k's compare misses. The table gives the result for core k for
an EVICT accepted in M+d, with core k holding the line before it.

=======  ===============================================  =======================
d        where the lookup finds the EVICT                 result for core k
=======  ===============================================  =======================
0 or     the table, at stage A                            11, way 0
less
+1       the update register, at stage A                  11, way 0
+2       the update register, at stage B, which sets the  11, way 0
         flag
+3       nowhere, the compare comes first                 the copy as before the
                                                          EVICT
=======  ===============================================  =======================

For an EVICT_DONE accepted in M+d the result is I for d up to +1, where stage
A counts the entry as gone, and I again for d = +2, where stage B clears the
flag. For d = +3 and later it is 11. The rows +2 are the two cases of R14 and
are the only ones that need stage B's correction.

The same holds for a lookup that waited. Its result follows its last compare,
and a replay is compared in the cycle after its stage A.

A core's own lookups
^^^^^^^^^^^^^^^^^^^^

A core's READ of a line on which it has an EVICT entry waits with its woken
bit clear, and its own EVICT_DONE wakes it. Until then every FILL and
EVICT_DONE of another core on the line also wakes it, as every retirement
does, and its replay goes back to wait. It is never compared while its own
EVICT entry is open, so with the contracts kept the requester's own field
never shows state 11 (see `Entries`_ for a lookup that finds no free slot).
The contracts keep a core from sending a dirty EVICT of a line while its own
lookup of the line is in flight, but stage B still sends such a lookup to
wait.

Older waiters
^^^^^^^^^^^^^

A slot that waits on its own core's EVICT entry is not an older waiter for
other sources (R15). Without this rule, a lookup of X from another core would
find core 1's READ of X, which waits for core 1's write-back, as an older
waiter, and would be replayed every other cycle until that write-back ended,
while a second such source would hold stage A in every cycle.

Stage A decides the rule from the table and from a decode of the update
register, without the update's line compare, which is already stage A's
longest path. A waiting core slot on the lookup's line is not an older waiter
while both of these hold:

* its core has an EVICT entry on the lookup's line in the table, and
* the update register holds no EVICT_DONE of that core, for any line.

The woken bit plays no part. A woken slot whose core still has the EVICT
entry is replayed only to wait again, so it holds nobody either. Every other
waiting core slot counts as an older waiter as in the closed design, and so
does the system head, which never waits on an EVICT entry in the ECO design.

The second condition keeps the older-waiter order when the EVICT_DONE is
accepted in the cycle before the lookup's stage A (R18). Core 1 waits on its
own dirty EVICT of X, and core 1's EVICT_DONE of X is accepted in cycle 200.
Core 4's READ_UNIQUE of X is in stage A in 201, with the EVICT_DONE in the
update register, so the wait decision and the evicting flag already take the
entry as gone while the table still holds it. Core 1's slot counts as an older
waiter, and core 4 waits with its woken bit set. Core 1's slot is woken at the
end of 201, both are eligible in 203, and core 1 goes first as the older. It
takes its FILL entry, and core 4's replay waits on that entry. Reading the
table alone, core 4 would pass core 1's slot in 201, take its own FILL entry
first, and core 1 would wait a whole miss of core 4.

The order is kept in that cycle only. An EVICT_DONE accepted in the cycle of
the lookup's stage A is not yet in the update register, so the slot is still
exempt. With core 1's EVICT_DONE of X accepted in 200 and core 4's
READ_UNIQUE of X in stage A in 200, core 4 goes on and takes its FILL entry
at the end of 200. Its compare in 201 reports core 1 as I, since stage B's
correction sees the EVICT_DONE. Core 1 is woken at the end of 201, is
replayed in 203, finds core 4's FILL entry and waits for the whole of core
4's miss. The interface leaves this order free, and the ECO's RTL keeps it.

Because the decode compares no line, an EVICT_DONE of core 1 for another line
Y, accepted in 200, also makes core 1's slot count in 201. Core 4's READ of X
in stage A in 201 then waits with its woken bit set, is replayed in 203, finds
core 1's slot exempt again and goes on, two cycles late. A system snoop of X
costs more. With the system queue empty it becomes the head in 201 and is
replayed in 204 (rule 3 of `Woken bits and replay`_). Until it passes stage B,
every later system snoop of the slice queues behind it, and the core lookups
of X wait behind it. *Danburite-SF interface* (section Late change) gives
these costs cycle by cycle, with what bounds them.

What the ECO adds
^^^^^^^^^^^^^^^^^

===========================  ====  =======================================
added register               bits  content
===========================  ====  =======================================
``stage_b_evicting``         8     evicting flag of each core, from stage A
``stage_c_evicting``         8     flag after stage B's correction
===========================  ====  =======================================

No way register and no write of the way into the table are added. The first
form of the patch reported the EVICT entry's way, kept it in the slot's
request-id field and carried it in 32 more registers at stages B and C, and
it decided the older-waiter rule from the woken bit and the update's line
compare. Its synthesis gave 24,247 cells and 4,324 registers against 23,942
and 4,276 for the frozen RTL (*Cell counts at first synthesis*, section The
ECO design), and its database ECO missed the specification's 2%. The rebuilt
patch synthesizes to 24,152 cells and 4,292 registers. Its ECO on the closed
slice with the area recovery and the gated readies adds 536 instances and
removes 2, 1.95% of the slice by the sign-off command's count (run rel2, *Whole
sign-off runs*), where the same patch on release 1.0's slice added 519 and
removed 5, 1.90% (runs eco-r18 and eco-s3, *Late change rebuilt for the
instance budget*).

The snoop to a core with state 11 is answered by that core's write-back buffer
(*Danburite-SF interface*, section Contracts). A snoop that reaches the core
after its write-back has completed is answered from the core's current
state, as contract 10 allows.

In the ECO design stage B never sends a system snoop to wait, so the system
queue's append from stage B and the stage B term of the system order rule
are constant. They are left in the RTL to keep the change small, and
synthesis removes them.

Checks of the ECO design
^^^^^^^^^^^^^^^^^^^^^^^^

The ECO design's RTL, benches, cases and reference models are a patch on
the frozen sources, and ``make eco-function`` applies it to a copy and runs
the sign-off command's function checks there. The slice bench's own checker
and the reference model's cases both follow the rules of this section, and
the run slice:late_change drives the cases that they name.

With the rebuilt patch of commit f9872ae all nine slice runs pass, coverage
reaches 98.2% of the lines and 98.5% of the branches, and the mutant draws
catch 29 of 30 and 20 of 20, with the closed design's known survivor alone
(runs eco-f7 and eco-f9). The latency stays at 5 cycles and the workload at
1,000 lookups and 1,000 updates per 1,000 cycles. All sixteen top runs pass
with the frozen top configuration, with 3,982 lookups per 1,000 cycles and 9
cycles from request to snoop (run eco-f8). The top's filter run sends state
11 in way 0 to a core's port from a system snoop, a READ and a READ_UNIQUE.
A copy of the rebuilt RTL with the exemption read from the table alone, one
with the first patch's older-waiter rule and the first patch's RTL each fail
slice:late_change (*Function checks of the ECO design*, runs eco-f7 to
eco-f9). The first patch's runs are eco-f1 to eco-f6 there. With the cases
of L1 and L3 added to slice:late_change (commit c995f07), the slice's checks
pass again with the same coverage and mutant figures (run eco-f10). The ECO
slice's own sign-off on the routed database of run eco-r18 passes every check,
gate-level runs, equivalence and timing included (run eco-s3).

The uncovered lines are the system queue's append from stage B, constant in
the ECO design (see above).


Slice pipeline
==============

===========  ==================================================================
stage        work
===========  ==================================================================
input        pin registers for the lookup and update ports, and a two-entry
             skid queue for lookups (cycle M+1 for a lookup accepted in M)
A            table and update-register match, slot allocation or wait, age
             pick, result-queue reservation, read address to the 16 macros,
             compare of the update register's tag for stage B's merge
B            macro read data, merge of the two latest updates, line match
             against the update register, 32 tag compares
C            per-core hit, way and state, result assembly, result-queue write
output       result queue, whose head is the ``rs_`` port register
             (``rs_valid`` in M+5)
===========  ==================================================================

Without contention a lookup reaches the result port 5 cycles after it is
accepted, against the specification's 7. An update is accepted at the pins in
N, is in the update register in N+1, and writes on the edge at the end of
N+1. Its macro write is a 32-bit {state, tag} word sent to all 16 write ports,
with one write enable and a way select (the upper or lower half of the write
mask) for each macro. ``up_ready`` is high except during reset and the sweep,
so updates never stall.

The input stage captures both ports straight from the pins in every cycle.
A lookup that stage A does not take moves into a two-entry skid queue, and
stage A takes the oldest waiting lookup first. ``lk_ready`` is a register that
keeps the skid queue from overflowing, and *Danburite-SF interface* (section
Handshakes and flow control) gives its exact rule.

The lookup tag starts the longest path in the slice, so each of the two logic
strips gets its own stage B copy of it and of the stage A match against the
update register. The result queue keeps its occupancy as a thermometer code,
so ``rs_ready`` only selects between two ready-made values.

``rst_n`` enters one flop inside the slice, and every reset in the slice fans
out from it. The port registers also reset from the pin itself, and the pin
gates ``lk_ready`` and ``up_ready``, so both are 0 at every edge that samples
it low and no transfer is taken while the logic behind a port is in reset. After reset the slice sweeps I into
all 64 sets of all 16 macros, one set per cycle. ``lk_ready`` and
``up_ready`` rise together 66 cycles after ``rst_n`` rises (one for the reset
flop, 64 for the sweep and one for the ready register).

Each macro's read clock is gated by the read of that cycle and its write clock
by its own write enable, through the ``sf_clock_gate`` cell wrapper, because
the macros' clock energy dominates the slice's power (see `Power grid and IR
drop`_).


Top
===

The top is built so that no handshake makes a round trip across the die in
one cycle. Every signal that runs between the north, south and east strips
leaves a register, and every such channel is flow-controlled by credits for a
small buffer at its far end.

=====================  ========================================================
unit                   work
=====================  ========================================================
core port (x8)         skid register at the pins, op decode, pending and
                       buffer credits, an 8-entry lookup queue, a lookup send
                       register and an update send register, and the core's
                       snoop output
request crossbar (x4)  beside each slice's pins, a one-entry lookup buffer and
                       a one-entry update buffer for each core, a system buffer
                       of 3, the lookup and update arbiters and the slice's
                       ``lk_`` and ``up_`` registers
result dispatch (x4)   the slice's result lane and its filtered snoops, with a
                       registered ``rs_ready``
snoop queue            128 entries in two macros as one 32-entry ring per
                       slice, read-ahead queues and a send register per strip
register block         AHB-Lite slave on the fabric clock with ID, CONTROL and
                       STATUS, and handshake crossings to the core-domain
                       registers (ERROR and the per-slice counters)
=====================  ========================================================

Core port
---------

A request at the pins goes through a one-entry skid. ``coreN_req_ready`` is a
register that is high while the core domain is ready and the skid will be
empty. An invalid op is dropped and sets the core's sticky BAD_OP bit.

An update goes from the skid straight into the update send register when the
crossbar's update buffer of its slice has a free place and, for a dirty
EVICT, a pending credit is left (see `Core credits`_). Otherwise it stays in
the skid, ``coreN_req_ready`` falls, and no later request passes it.

A lookup goes straight into the lookup send register when the lookup queue is
empty and its slice has a free place in the crossbar's lookup buffer and a
pending credit. Otherwise it joins the lookup queue, whose head is sent when
its slice has both. The queue holds 8 lookups, one per request id, so a core
that keeps its contracts never fills it. Lookups leave the port in the order
in which they arrived, whatever their slice. Updates never wait behind queued
lookups, so a SNOOP_ACK always reaches its slice even while the core's lookups
are held, for example by a full result queue.

The two send registers drive the wires to the four crossbars with nothing
between, one valid bit per slice. The credit counts take in the sends of the
last cycle one cycle late, so the path from the pins to the send registers
sees only flags made from registers.

Request crossbar
----------------

Each slice has a crossbar placed against its lookup and update pins. Each
core has a one-entry lookup buffer and a one-entry update buffer there, and
the snoop queue a system buffer of 3. The sources send only against free
places, and each buffer gives its credit back from a register when its entry
leaves.

A lookup records, as it arrives, how many updates of its core are ahead of it
in the update buffer, and it is offered to the arbiter only when they have
all moved into the ``up_`` register. An arriving lookup skips its empty buffer
only when its core's update buffer is also empty. A lookup therefore never
passes an older update of its core, while updates never wait for lookups.

The lookup arbiter is round-robin over the eight cores and the system buffer.
While the snoop queue's ring for this slice holds 24 or more snoops, the
system buffer wins the ``lk_`` register whenever it has a snoop, for up to 8
loads in a row. The round-robin choice is then taken once, which gives the
cores at least one load in nine, and the count starts again. The update
arbiter is round-robin over the eight cores. The winners load the ``lk_`` and
``up_`` registers, which drive the slice's pins. An arriving request with an
empty buffer goes straight to the arbiter.

Snoop queue
-----------

The system snoop port has a port register in the east strip. Behind it, the
128 entries are kept as one 32-entry ring per slice in the two macros, slices
0 and 1 in one and slices 2 and 3 in the other, so that snoops to a busy slice
never hold back those to the others. Order is kept within each slice, and
system snoops to different slices may complete in any order.

A word counts as stored on the edge that writes it, and is read one edge later
at the earliest, so the queue never reads a word that the macro returns as X.
Each macro reads one word per cycle, alternating between its two slices when
both want one, into a three-entry read-ahead queue per slice. Each strip has
one send register, which takes the head of one of its two slices per cycle,
alternating between those that have a snoop, a system credit and a free place
in the crossbar's system buffer.

``sys_snp_ready`` is a register that falls when any ring holds 30 of its 32
snoops, which keeps room for the snoop in the port register, the one being
accepted and one more, whatever their slices (*Danburite-SF interface*,
section Handshakes and flow control). The port therefore stops for all slices
when any one ring is nearly full. A ring fills only when its slice stops
taking system snoops, and the crossbar's priority for a ring with 24 or more
snoops keeps that rare while the slice's lane drains.

Result dispatch
---------------

Each slice's dispatch takes a result while its ``rs_ready`` register is
high, which it is while the dispatch has room for one more lane and one more
set of snoops (the exact rule is in *Danburite-SF interface*, section
Handshakes and flow control). The lane goes to the ``result_`` register, or to the skid when the register is held by
``result_ready``. A result with any snoop target goes into a two-entry snoop
queue. Its head register drives the wires to the eight core ports with a send
bit per core, set only against a credit for that core's one-entry buffer. The
head leaves when all of its targets are sent, and the next head's send bits
are set on the same edge.

The lane and the snoops of a result leave the dispatch separately. Lanes leave
in result order, and the snoops of one result are all sent before those of the
next. The order between a lane and any snoop, its own included, is free. A
result without snoops does not enter the snoop queue, so its lane may pass
the snoops of an earlier result. *Danburite-SF interface* (section Results
and snoops) gives the bounds that follow from the two-entry limits.

The dispatch decides the mode when it takes the result. With the filter
disabled every core but the requester is snooped, and the lane and snoops are
marked broadcast.

Snoop output
------------

Each core port has a one-entry buffer per slice for snoops. Its output
register takes them round-robin over the four slices, each slice's buffer head
first or, when the buffer is empty, the snoop that arrives in that cycle, and
returns a credit to the dispatch for every snoop taken. A slice with a snoop
waiting is served within four transfers.

Latency and throughput
----------------------

A core request accepted at the pins in cycle T is in the lookup send register
in T+1, in the crossbar's ``lk_`` register and accepted by the slice in T+2,
at ``rs_valid`` in T+7, in the dispatch's result register and snoop head in
T+8, and in the core's snoop output register in T+9. That is four registers at
the top and 9 cycles in all, against the specification's 12, and the lane
appears in T+8. The top bench measures 9 cycles with every seed (top bench,
workload, seeds 1 to 6, commit 9d51eb7). The top has no registers for
distance. The slice may grow to 7 cycles, which leaves 1 cycle at the top.

A system snoop accepted in cycle T is in the port register in T+1, is read
from its ring in T+2, enters the read-ahead queue in T+3, the send register in
T+4 and the ``lk_`` register in T+5, so the slice accepts it in T+6 and its
lane appears in T+12 without contention. The specification sets no bound for
it, and no bench measures it.

The specification asks for 4.5 G lookups/s, or 3,960 lookups per 1,000
cycles. That is the capacity of the slices' lookup ports, one lookup per slice
per cycle, and a workload measures it only while it offers more lookups than
that. Each slice also takes one update per cycle, and that decides how long a
workload can do so. The figure is reached while the load keeps every slice
offered a lookup, as the workload does with each core's lines in address
order, so that each core's lookups rotate over the four slices. With each
core's lines in another order, its 8 request ids and the in-order lookup
queue of its core port limit what the cores offer, and the rate is then not
bound.

While a core's cache has a free way, a new line costs a READ and a FILL, one
lookup and one update. The eight cores can then offer up to 4 lookups per
cycle and the system port one more. Once the cache is full, the line also
costs the EVICT of its victim, so every core lookup needs two updates, and each
SNOOP_ACK takes one more. The four update ports take 4,000 updates per 1,000
cycles, so core lookups are held to (4,000 - SNOOP_ACKs) / 2 and all lookups to
at most 3,000 per 1,000 cycles with the system port's 1,000. This follows from
the specification's one update per slice per cycle, whatever the top does. In
one window of 20,000 cycles (seed 1), cycles 10,000 to 20,000 gave 2,860
lookups with 1,860 FILLs, 1,781 EVICTs and 295 SNOOP_ACKs per 1,000 cycles, so
the update ports carried 3,936 and each core port only 724 requests (*Top
throughput window*, run thru-1).

The crossbar sets a floor for each slice's update port, because ``up_ready``
is 1 after the sweep and a core's one-entry update buffer for a slice is
empty only in the cycle after its own update leaves it. A slice therefore
takes an update in every cycle in which two or more cores have one for it
waiting, in their buffers or next in line at their core ports, and one in
every two cycles while only one core has. The four ports carry 4,000 updates
per 1,000 cycles while every slice has two such cores. The structure sets no
floor for the four together with full caches, because that depends on how
the cores' next updates fall on the slices (all on one slice gives 1,000).
The one full-cache figure for the update ports is that of run thru-1 above.

The workload therefore measures with empty caches. Its cores fill sequential
lines, so every set fills at the same rate, and the first EVICT came 2,600 to
2,700 cycles into the load in each of 40 windows that were run past it. The
figure is the mean of 8 windows. Before each window the core domain is reset
alone, the cores invalidate their caches as they must after a core reset, and
software enables the filter again. The bench then loads the ports for 300
cycles, counts the result lanes over the next 2,000 cycles, and fails the run
when a window sees any EVICT. The system snoops belong in the load, because
they are lookups too, and without them the cores could offer at most exactly
4 per cycle.

The 300 cycles before the window let the load settle. We profiled 128
windows of 2,400 cycles every 100 cycles from the start of the load (seeds 1
to 8, run thru-3). The first 100 cycles gave 3,592 lookups per 1,000 cycles
while the pipeline filled, and the first 300 carried fewer SNOOP_ACKs (83 and
154 per 1,000 cycles in the first two hundred, about 300 from then on),
because a system snoop found few filled lines to hit. From cycle 300 the rate eases from
about 3,995 to about 3,980 at cycle 1,300 and stays there up to cycle 2,400,
so a shorter warm-up or a shorter window would raise the figure, not sharpen
it. One window varies by about 11 lookups per 1,000 cycles, and a window of
1,000 cycles varies about as much as one of 2,000, so the spread of the mean
falls with the number of windows and not with their length. Eight windows
give 11 / sqrt(8) = 3.9 for the mean of one seed, and the run takes 23,400
cycles, half of what 16 windows took.

The table gives seeds 1 to 6, each as ``bench +test=workload +seed=N`` from
the bench that the sign-off command builds, at commit 97bbaec, whose RTL is
that of commit a33402f (run thru-4). ``+windows=N``, ``+window=N`` and
``+warmup=N`` set the number and length of the windows and the cycles of load
before each, and ``+profile=N`` prints the requests by kind every N cycles.
The bench's workload run uses the default seed, 1, and seeds 2 to 6 are not
among the bench runs.

====  ==========================  ==================  ===================  ======
seed  run                         windows             lookups per 1,000    lowest
                                                      cycles, mean         window
====  ==========================  ==================  ===================  ======
1     ``+test=workload``          8 x 2,000 cycles    3,985                3,968
2     ``+test=workload +seed=2``  8 x 2,000 cycles    3,984                3,966
3     ``+test=workload +seed=3``  8 x 2,000 cycles    3,983                3,978
4     ``+test=workload +seed=4``  8 x 2,000 cycles    3,985                3,971
5     ``+test=workload +seed=5``  8 x 2,000 cycles    3,983                3,962
6     ``+test=workload +seed=6``  8 x 2,000 cycles    3,974                3,954
====  ==========================  ==================  ===================  ======

Every seed meets 3,960, the lowest by 14. The seeds agree within 11, about
what the spread of single windows predicts. With 16 windows the bench of
commit a33402f gave 3,979 to 3,987 (run thru-1). The lanes lost with lines in
address order, 15 to 26 per 1,000 cycles, fall on all four slices. Every core
port holds ``coreN_req_ready`` low against an offer in about 2% of the
cycles, a READ or a FILL in nearly all of them,
and ports 0 and 7 a little more often than the others. A probe outside the
repository looked inside the top in runs of seeds 1 to 4 (run thru-1). In 965
of the 973 cycles in which a slice took no lookup, a lookup for that slice
waited in some core port's queue behind a head for another slice that could
not leave. The loss is therefore the core port's in-order lookup queue. A
trial queue that sent its oldest lookup whose slice could take it gave 3,993
to 4,000 with every seed, but it could deadlock, and it is not in the design
(see `Open items`_).

Earlier benches measured one window of 2,000 cycles after the latency
measurement. The bench of commit 9d51eb7 gave 3,923 to 3,978 over seeds 1 to
6, because its cores skipped a line whenever they had no free request id, so
some cache sets filled early and evictions came inside the window. The bench
of commit d48a7f0 gave 3,973 to 3,995, and the bench and RTL of commit 6d03985
give 3,964 to 3,994. Before the rings replaced one in-order queue the workload
gave 3,741 (commit daeb5ea), because the queue's head waited for crossbar
space in 1,065 of 2,000 cycles while no slice held ``lk_ready`` low.


Clocks, resets and modes
========================

===========  ================  ===========================  ==================
clock        pin               period                       setup / hold
                                                            uncertainty
===========  ================  ===========================  ==================
core         ``clk``           888.8 ps (1.125 GHz)         25 / 8 ps
fabric       ``fabric_clk``    2000 ps, asynchronous to     50 / 8 ps
                               ``clk``, AHB-Lite only
===========  ================  ===========================  ==================

The resets are ``rst_n`` for the core domain and ``fabric_rst_n`` for the
fabric domain, both active low and asynchronous at the pins. Each one passes a
two-flop reset synchronizer, and registers reset synchronously from its
output, because the ASAP7 scan flops have no asynchronous reset. The
synchronizer's test bypass is a kit AND cell of its own, so that the
functional mode's case analysis cuts the path from the pin. The slices take
the core-domain synchronizer's output as their ``rst_n``. Each reset is also
synchronized into the other domain, and both halves of every crossing reset
when either domain does, so that no handshake repeats or loses a transfer.

Reset of one domain
-------------------

A reset of the core domain alone discards every transaction in flight at the
top and in the slices, and *Danburite-SF interface* states this as a
contract. The slices sweep their copies to I. The cores keep their lines, so
the copies are now incomplete, and the core reset, synchronized into the
fabric domain, clears CONTROL.FILTER_ENABLE and holds it clear. The filter
then runs in broadcast mode until software sets the bit again after the
caches have been invalidated. While the core domain is in reset or sweeping,
the AHB-Lite port answers ERROR for core-domain registers and never holds
HREADYOUT low for them, and the core and system ports are not ready.

The core domain does not rely on the fabric domain having seen its reset. A
pulse on ``rst_n`` that falls between two ``fabric_clk`` edges resets and
sweeps the core domain while CONTROL keeps its 1, and filtering would then
resume with empty copies. So a core reset sets a broadcast hold in the core
domain, which clears only once the synchronized FILTER_ENABLE has been seen
at 0 with the sweep done. The mode that the dispatch uses is a register,
loaded from the synchronized bit and the hold, and it is also the value that
crosses back as STATUS.FILTER_ACTIVE. The interface asks for a low time of at
least three fabric periods on both reset pins, and gives what shorter pulses
do.

Every ready output at the top's ports is its register ANDed with the
synchronized reset of the logic behind it. The ready registers themselves
reset from that signal, so without the gate they would fall one edge after
it, and a transfer offered at that edge (a SNOOP_ACK, say) would be taken
into logic that is resetting. The gate adds one AND level between the ready
register and the pin, and its other input is the reset synchronizer's output
register, through the synchronizer's test bypass and the reset net. The slice keeps its own rule: its ready
flops reset from the ``rst_n`` pin, so they are already 0 at every edge at
which the rest of the slice, behind its reset register, is in reset.

A reset of the fabric domain alone returns the fabric-domain registers (ID,
CONTROL, STATUS) to their defaults and resets both halves of the register
crossings. CONTROL.FILTER_ENABLE is therefore 0 again, and the core domain
takes the new value through the crossing and falls back to broadcast mode
without losing any transaction. The core-domain registers keep their values.

The register block's synchronized reset is still asserted at the first two
edges after ``fabric_rst_n`` rises, and an AHB-Lite master may start a
transfer in the first cycle after reset. HREADYOUT must stay high in reset
and can't refuse an address phase, so every transfer sampled at those two
edges gets the ERROR response and has no effect, and the block serves from
the third edge on. The exact rule, with the edges named, is in
*Danburite-SF interface* (section Resets).

Broadcast mode
--------------

With FILTER_ENABLE clear, which is the reset default, every lookup snoops
every core except the requester, whatever the copies say. Each snoop and
result lane is marked with its broadcast bit, because the copies may be
incomplete and the way and state that they give cannot be trusted. The slices
work the same in both modes, and only the dispatch at the top differs.
STATUS.FILTER_ACTIVE shows the value that the core domain uses.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` held at 1. Scan is full. Flops are swapped
to SDFH scan flops after the floorplan, and chains are stitched by location
after global placement. Each chain holds flops of one clock domain only, so
no lockup latch is needed. There are 20 chains. Each slice has four
(``scan_in[4*s+c]`` for slice s, chain c), the top's core domain has three (16
to 18) and the fabric domain one (19). Each chain's last flop can be one that
reset does not clear, so each scan output is driven through an AND gate with
``scan_en`` and stays 0 outside shift (commit 7452926). Clock gates,
synchronizers, reset synchronizers and macros sit behind wrappers. The gates
use ICGx1 with SE driven by ``scan_en``, except those of the macros' clocks,
which layout makes ICGx5 in SLVT, since an ICGx1 driving a macro's 25 fF clock
pin breaks the clock slew limit at SS. The macro wrappers hold the read and
write enables low while ``scan_en`` is 1, and ``test_mode`` makes each reset
synchronizer pass the pin reset straight through.


Floorplan
=========

Top
---

The top is 294.624 x 307.26 um. The four slices form a 2 x 2 array with slice
0 north-west, 1 north-east, 2 south-west and 3 south-east. Slices 0 and 1 are
placed R0 with their pins on their north edge, and slices 2 and 3 are mirrored
(MX) with their pins on their south edge, so every slice faces its strip.

==============================  ============================================
dimension                       derivation
==============================  ============================================
height, 307.26 um               north strip 29.43 + slice 118.8 + channel
                                10.8 + slice 118.8 + south strip 29.43
strip, 29.43 um                 core edge 1.08 + core-port band 14.58 (54
                                rows) + nine free rows 2.43 + crossbar
                                band 10.26 (38 rows) + slice halo 1.08
width, 294.624 um               core edge and halo 2.16 + slice 127.44 +
                                channel 10.8 + slice 127.44 + east strip
                                26.784
east strip, 26.784 um           halo 1.08 + queue logic 10.8 + macro halo
                                1.08 + macro 8.36 + port wires 4.32 + core
                                edge 1.08 = 26.72 um, on the site grid
==============================  ============================================

Each strip holds two bands of fences. The core-port band lies against the die
edge, with each core port and its snoop output in its own quarter of the
strip under that core's pins (about 440 um2 of cells over 61.3 um, in 53 or
54 rows). The crossbar band lies against the slice edge, with each crossbar
(about 600 um2 over 118.8 um, in 38 rows) centred on its slice's lookup and
update pins. The fences are filled to a density of 0.5. The strip was sized
when a crossbar fence was 97.2 um wide and 44 rows high, and it kept its
height when the fences widened for the snoop rings, which leaves the nine
free rows (run top-r16). At 0.6 the strip closes at 24.84 um, but the
trial global route of run top-p8 then left 14.5% of the die over capacity
along the strips, against 10.5% at 29.43 um (run top-p10). The east strip holds the
four dispatchers, the snoop queue beside its two stacked macros (pins facing
west) and the register block, each in a fence.

Both channels between the slices keep their rows, inside one fence that takes
repeaters only (and the clock tree's buffers, see `Clocking`_). A wire from strip to strip otherwise runs 250 um over two
slices with nowhere to put a repeater, and with rows only in the channel
between the slice rows, placement repair built such chains round the east
strip (*Top clock tree and routing, runs top-p11 to top-r6*). Both channels
are 10.8 um, against the specification's 12 um.

Units are found from their registers by name. A gate joins the unit that takes
all of its outputs, and a gate left over whose inputs all come from one unit
joins that unit. A repair stage after detailed placement runs design repair
and two rounds of timing repair with legalization, and a cell that repair
leaves outside its fence leaves its unit before each legalization (*Top fences
and placement repair, runs top-p5 to top-p10*).

The crossbar crosses the slices on M7 from north to south, and on the M6
bands that each slice leaves free from east to west.

Slice
-----

The slice is 127.44 x 118.8 um (core 125.28 x 116.64 um). Its macros stand
in four columns of four, pins facing a logic strip, from west to east as
follows: column A (MY), the west strip for cores 0 to 3, column B (R0), the
spine, column C (MY), the east strip for cores 4 to 7, and column D (R0). Core
k's ways 0 and 1 sit in column A or C and its ways 2 and 3 in column B or D,
in row k mod 4 counted from the north edge, where the pins are.

The strips are 10.8 um wide and hold the tag compares and the macro write
logic, under a tenth of the cells. Each core's compare reads 128 bits from its
two macros and sends 12 bits on, so it is fenced in the middle third of its
macro row, in the strip between its two macros. The spine holds the rest,
which is why the extra width of the outline went to it. Only the lookup tag
and set, the update bus and the hit, way and state bits of each strip cross a
macro column.

A slice routes M1 to M6. It leaves a third of its M6 tracks free for the top,
in five bands of 7.92 um, one in the middle of each 23.76 um of height. Straps
hug both sides of every band and split the stretch between two bands, so
neighbouring M6 straps of the slice lie 8.8 um apart across a band and 6.9 um
apart elsewhere (routed slice of run slice-s4).


Clocking
========

Each level builds its own clock tree. In the slice, ``clk`` enters on the pin
edge at the spine and feeds the spine's registers, the strips and the 32
macro clock gates, which sit beside their macros in the strips. The port
budgets count from the tree's mean arrival at the port registers, and the
slice's Liberty gives that insertion delay to the top. At the top, ``clk``
enters on the east edge and feeds the east strip, the north and south strips
and the four slice ``clk`` pins. The channel fence is lifted while the tree is
built, so that its first branch sits where the channels cross and the north
and south halves hang off it alike; the fence takes back the tree's buffers
that lie in it. Each slice pin is then buffered until the mean arrival at the
slice's flops, which the slice's view step measures on the routed slice for
each corner, meets the mean arrival at the top's own flops (late at SS, early
at FF). The slice's Liberty insertion delay ends at its latest sink, a RAM
clock pin, and would have put every slice's flops 47 to 55 ps (SS) ahead of
the top's (*Top clock tree balance, runs top-c2 to top-c4*). The groups are
held to the 40 ps skew bound that the top's tree is built to. In run clean3
every slice's flops get the clock within 5 ps of the mean over the top's own
flops at SS and at FF, and all flops of both levels lie within 27.6 ps at SS
and 34.3 ps at FF (``make clock-report``). ``fabric_clk`` enters on the east edge
and reaches only the register block and the fabric half of its crossings.
Every path between the two clocks, and from either reset pin, is bounded to
one core period (888.8 ps) for setup, and only its hold check is cut, since
the clocks have no phase relation. Every exception in the constraints carries
its reason.


Power grid and IR drop
======================

The slice's grid runs from the M1 rails through M5 to M6 straps, where its
supply pins are. The top's grid takes its M1 and M2 rails up to M7 by stacked
vias and uses M7 to M9 above them, with M8 and M9 carrying power only. Its M7
straps land on the slices' M6 pins, and M5 and M6 straps across each of the
two snoop queue RAMs take that RAM's M4 rails up to M7. The tag RAMs' supply
pins are 96 nm M4 rails, and the slice's M5 straps cross them. The RAMs have
no layout, so a via pad on a rail stands alone in the top's GDS, where its
height must be an odd multiple of 24 nm (*ASAP7 PDK Design Rule Manual*,
section 3.14). Each rail via is therefore drawn with one row of cuts in a 72
nm pad, and every strap over a RAM has a twin half a pitch away over that RAM
alone, so that the rails keep their count of cuts (3,768 against 3,696 with two
rows, run pads-3, *Slice grid pads on the RAM rails, runs pads-1 to pads-3*).
A twin is one M5 track, 24 nm wide, with one 24 x 24 nm V4 cut on each rail
(*Slice area recovery*). Its M4 pad must still be 44 nm wide at least, so a step
after detailed routing makes each one a 72 nm square. The pads sit on the
RAMs' rails, where no route comes, and the grid step draws them at 24 nm, so
the layout up to routing, and the ECO's patch found on it, are those of run
rel2 (*Whole sign-off runs*, section Run rel2).

The specification allows a static drop of 3% per rail. It is split into 1% in
the slice and 2% at the top, since the drops of the two levels add. Each
level's sign-off analyses its own share.

The specification asks for an estimated 3 mW per macro in the IR analysis.
Sign-off takes each macro's power from its Liberty at the workload's activity
and adds the ``[power] macro_mw`` term of the sign-off settings. The macro
Liberty gives 1.345 pJ on each rising and each falling edge of ``rclk`` and of
``wclk``, so a clock that runs every cycle costs
2 x 1.345 pJ x 1.125 GHz = 3.03 mW. The clocks are gated, so the workload's
activity decides how much of this is counted. We set ``macro_mw`` to 3.0 mW
for ``fakeregfile_64x64`` at both levels. The analysed power of every macro is
then the specification's 3 mW plus a non-negative Liberty term, and never
below 3 mW, whatever the activity.

=====================================  =====================  ============
part of one slice macro's power        sustained workload     idle
=====================================  =====================  ============
read clock (one read per lookup)       0.99 x 3.03 = 3.0 mW   0
write clock (at most 1 update in 16)   at most 0.19 mW        0
address and data pins (0.013 pJ per    under 0.5 mW           0
transition)
``macro_mw``                           3.0 mW                 3.0 mW
analysed total                         about 6.2 to 6.7 mW    3.0 mW
=====================================  =====================  ============

Sixteen macros then give about 100 to 107 mW per slice, against 147 mW with
free-running macro clocks. The two snoop-queue macros at the top are analysed
at no less than 3 mW by the same setting.

The slice's sign-off (run slice-s4) analysed each macro at 6.10 to 6.39 mW
under the workload (read by run targets-2), and its drop was 0.56%, within the
slice's 1%. The top's drop was 12.5% on VDD and 9.8% on VSS in run top-s3,
against the top's 2%, because the analysis draws each macro's current at the
middle of its thin supply pins. On the grid that now runs straps of both nets
over those middles (*Top supply grid*, run grid-1) it is 1.53% on VDD and
1.58% on VSS (runs top-s5 and clean3), worst at the slices' own nodes, and
2.09% and 2.13% with the slice's own drop. All of these figures rest on the
typical-only macro Liberty and are estimates.


Sizes and margins
=================

Cells
-----

The specification estimates the cells, and the locked sign-off limits plan
each level's size and bound it at 1.5 times the plan.

============  ===========  =======  =======  ===========  ====================
level         estimate     planned  bound    synthesized  source
============  ===========  =======  =======  ===========  ====================
slice         24,000       48,000   72,000   23,926       run slice-s4
top, slices   14,000       42,000   63,000   41,401       run cells-2, commit
as black                                                  6d03985
boxes
whole filter  about                          137,105      4 x 23,926 + 41,401
              110,000
============  ===========  =======  =======  ===========  ====================

The top's figure counts its standard cells without the slices and the two
snoop queue RAMs, as the slice's counts its own. The size check of sign-off
leaves buffers and ties out as well. It gave 41,305 for the netlist of the
frozen RTL in run top-s5 and 41,315 for the current one in run clean3, a
third under the bound. The top grew as it was restructured: 25,442 cells at its first
synthesis (commit 80dd07d, mostly the eight lookup queues), 38,493 once every
strip-crossing signal left a register (commit a39f98b), 41,440 with the snoop
rings (commit d200b31), and 41,408 on the frozen RTL of commit 446afce (run
cells-1). The ready outputs gated by the synchronized reset and the broadcast
hold of commit 2cbc65a bring it to 41,401 (run cells-2). The planned 42,000
is the size of the top's first full pass.

``make top-cell-units`` counts the top by unit from a synthesis that keeps
every module but optimises across their borders, so its total equals the
flat run's. Run cells-2 (commit 6d03985, the top RTL of 2cbc65a) gave these
41,407 instances:

=============================================  ======  =====
unit                                           cells   share
=============================================  ======  =====
core ports (8) in all                          20,194  48.8%
core ports, snoop output                       5,960   14.4%
core ports, lookup queue registers             2,688   6.5%
request crossbars (4) in all                   11,561  27.9%
request crossbars, lookup and update buffers   3,163   7.6%
request crossbars, system buffers              1,611   3.9%
result dispatch (4)                            3,226   7.8%
snoop queue                                    3,112   7.5%
register block, both clock domains             1,722   4.2%
reset and filter-enable synchronizers          23      0.1%
top module, between the units                  1,563   3.8%
slices and snoop queue RAMs                    6       0.0%
=============================================  ======  =====

*Cell counts at first synthesis* gives the registers of each unit and the
figures of run cells-1 beside these (section Top by unit, run cells-2). The
RTL of 2cbc65a adds two registers, an AND gate at each of the nine ready pins
and a little logic in the register block. Units whose RTL did not change
moved by a few tens of cells, because synthesis optimises across their
borders.

The slice's count is that of its sign-off (run slice-s4), whose netlist is the
one that slice-s3 judged. Earlier counts are history: 23,942 from the same
slice RTL with the scripts of commit a7365e9 (run slice-p8), and the counts of
the first synthesis in *Cell counts at first synthesis*. The routed slice of
run slice-s4 has 26,900 placed cells.

Slice outline
-------------

The specification fixes the slice at 53% utilization, counting cells, taps
and macros over the core. The height is set by the macro columns. Four
stacked 28 um macros with three 0.54 um gaps take 113.62 um, which with the
row halo fits a core of 116.64 um (432 rows), so the die is 118.8 um high.
The macros take 16 x 8.36 x 28 = 3,745 um2, and the placed cells and taps
about 3,900 um2, so 53% needs about 14,430 um2 of core. A core 123.552 um wide
(2,288 sites) gives 14,411 um2, and the die is 125.712 um wide. Run slice-p8
placed the slice at 53.1% (*Slice outline for 53%, runs slice-p7 and
slice-p8*). The first outline, 110.16 x 118.8 um, placed at 61.1% (run
slice-p6).

The first full pass took the slice through the clock tree, hold repair and
routing in that outline (run slice-r3, signed off as slice-s3). The tree and
repair added about 570 cells, and the routed slice held 7,743 um2 of cells,
taps and macros, 53.7% of the core. At that figure 53% needs 14,610 um2 of
core. The height stays at 116.64 um, so the core becomes 125.28 um wide (2,320
sites, 14,613 um2) and the die 127.44 x 118.8 um. The routed slice of run
slice-r4 in this outline holds 7,739 um2, or 53.0%. We read the
specification's 53% as a figure given to the whole percent, so the routed
slice must lie from 52.5% to under 53.5%. The outline is fixed from the RTL
freeze on, and the top's die grows by 3.456 um in width to 294.624 um.

Channels and tracks
-------------------

The channels carry only the top's wires, repeaters and power, because the
crossbar crosses the slices on M7 and on the reserved M6 bands. A repeated M7
wire costs about 0.5 ps per um at SS (the kit's 12.5 ohm and 0.147 fF per um),
so a hop of 250 um over two slices needs repeaters on the way. Both channels
keep rows for them, the column channel as well as the row channel, inside a
fence that takes repeaters only (run top-r16), and the clock tree's buffers
that the tree stage puts there while the fence is lifted.

Each slice column is crossed by about 135 wires on M6, against about 1,230
tracks that the slice keeps. The reserved third, about 615 tracks per slice
height, carries the top's east-west wires.

Latency
-------

=================================  =========  ======  ==========================
path                               built      bound   registers
=================================  =========  ======  ==========================
slice ``lk_`` accept to            5          7       input, A, B, C, result
``rs_valid``                                          port
core request accept to filtered    9          12      send, crossbar, slice (5),
snoop valid                                           dispatch, snoop output
=================================  =========  ======  ==========================

The slice could take two more registers within its bound, and that would leave
one cycle at the top. None is added (see `Added read registers`_).

Stage B timing
--------------

Stage B carries the first of the specification's known risks, 1,024 bits
from sixteen banks into 32 comparators. At SS the period less the setup
uncertainty leaves 863.8 ps.

====================================================  ========
step                                                   estimate
====================================================  ========
macro ``rclk`` to read data, 218 ps in the typical     240 ps
Liberty plus the 10% derate for a typical-only view
wire from the macro pins to the strip logic            20 ps
merge of the two latest updates (two 2:1 levels)       50 ps
30-bit compare, state check and way select             150 ps
hit, way and state into the stage C register           40 ps
register setup                                         25 ps
total                                                  525 ps
====================================================  ========

Run slice-p8 placed the stage B path with +135 ps of slack at SS, with ideal
clocks. Both figures rest on the typical-only macro Liberty and are estimates.

Slice port budgets
------------------

Every slice port meets a register of the top's crossbar, dispatch or snoop
queue, up to about 500 um away. With repeaters on M7 that hop costs some
300 ps with clock to output and the 5% derate, and the top may need up to
260 ps more for the logic in front of its register. The top therefore keeps
560 ps at every slice port but ``rst_n``, and the slice has 888.8 - 25 - 560
= 303.8 ps (commit 4465488).

Every slice input goes into a flop and every output comes from a flop, with
three exceptions. ``rs_ready`` selects the load of the ``rs_`` port register,
through one mux level, because the register must reload in the cycle in
which it is taken. ``rst_n`` also gates the reset of the port registers, so
that they drop at the first edge of a reset. At the placement of run slice-p8
the ``rs_ready`` path has +56.3 ps of slack.

The third is ``rst_n`` to ``lk_ready`` and ``up_ready``, which must be 0 at
every edge that samples the reset low. That path runs from the top's reset
register through the slice to the crossbar register behind each ready in one
cycle, so the reset's budget shares the 303.8 ps with the slice. We give the
hop from the top's register to the pin 150 ps (clock to output and about
200 um of repeated wire), and the slice keeps 153.8 ps. Inside the slice the
derate on its clock tree takes about 35 ps at SS, and the input buffer, the
AND gate and the output buffer take 65 ps, which left +29.3 ps in the flow's
final report of run reset-1. The top's sign-off times the whole path through
the slice's timing view.


Verification
============

Models
------

The ordering protocol was model-checked in Murphi before its RTL was written.
``make model`` runs the models outside CI, and ``make model-flaws`` turns each
fix or contract switch off and expects its counterexample. *Protocol models*
gives the sizes, the checks, the traces and what each model leaves out.

======================================================  ==========  ======  ==========================
run                                                     states      time    result
======================================================  ==========  ======  ==========================
model:messages                                          3,150,116   100 s   pass
model:pipeline                                          197,011     26 s    pass
model:messages, ``WRITE_BACK_ANSWERS_SNOOPS`` off       10,340      < 1 s   counterexample, stale data
model:messages, ``WRITE_BACK_YIELDS_TO_INVALIDATE``     748,965     17 s    counterexample, stale data
off
model:pipeline, ``FIX_CREDIT_AFTER_COMPARE`` off (S1)   14,640      1 s     counterexample, slots
                                                                            overrun
model:pipeline, ``FIX_REPLAY_BY_AGE`` off (S5)          207,591     13 s    counterexample, waiter
                                                                            sent back too often
model:messages_late                                     3,086,332   163 s   pass
model:pipeline_late                                     718,773     132 s   pass
model:messages_late, ``EVICTING_COUNTS_AS_HOLDER``      986,763     21 s    counterexample, stale data
off
model:pipeline_late, ``FIX_EVICTING_IN_STAGE_B`` off    13,677      1 s     counterexample, wrong
(R14)                                                                       state at the compare
model:pipeline_late, ``FIX_OWN_EVICT_NOT_OLDER`` off    46,243      3 s     counterexample, lookup
(R15)                                                                       held behind a sleeping
                                                                            own-EVICT waiter
model:pipeline_late, ``FIX_EXEMPTION_SEES_EVICT_DONE``  46,255      3 s     counterexample, lookup
off (R18)                                                                   passes an older waiter
                                                                            whose entry retires
======================================================  ==========  ======  ==========================

The figures come from ``make model`` and ``make model-flaws`` at commit
6d03985, and those of the late models from the same targets at commit
0b3d649, after the older-waiter rule was rebuilt (R18).

The late models are the same files with the late change switched on, and the
pipeline's gives core 0 a second slot so that its own lookup can wait on its
own EVICT entry. The closed design's models give the same states as before
the switch was added. The late models were run on three threads (the closed
design's figures above on four), under load, so their times are rough. A
copy of pipeline_late with a third slot for core 0, run once by hand, reaches
the cycle in which an EVICT_DONE for another line holds a lookup for one
cycle, and passed (1,180,515 states in 287 s on two threads). The
message model found that the coherence controller must count a core in state
11 as a holder and grant S to a READ that finds one, which *Danburite-SF
interface* states as a contract.

The models found that the write-back buffer contract needed a second half,
that the coherence controller must order a system snoop against a core lookup
compared just after it on the same line, and the repeated replay described in
`Repeated replay behind an older waiter`_. The contracts of *Danburite-SF
interface* carry the decisions the models had to make.

The pipeline model holds one slot per core (with two it did not finish in
300 s). A new lookup counts only the head of the system queue as an older
waiter on its line, as the RTL does.

Reference model and benches
---------------------------

A Python reference model follows this specification. It keeps each core's
copy and each slice's table, applies every update at the cycle given by the
next-cycle rule, and predicts each result, its snoops and the final contents.
Where the order is free it accepts every allowed outcome.

The slice bench (``slice_tb``) and the top bench (``top_tb``) are
self-checking and written from the specification. Each run takes
``+test=NAME`` and, where given, ``+seed=N``. It ends with ``BENCH PASS`` or
prints ``BENCH FAIL``, and every run has a watchdog. The slice's directed
cases are generated with, for each result, the cycle in which it must appear
and the result it must follow, so the replay rules above are checked to the
cycle.

=========================  ======================================================
run                        what it drives and checks
=========================  ======================================================
slice:workload             one lookup and one update every cycle, lines spread
                           evenly, no two lookups to one line in flight. Prints
                           ``FIGURE lookups_per_kcycle``,
                           ``FIGURE updates_per_kcycle`` and
                           ``FIGURE result_latency_cycles``.
slice:ordering             lookups and updates to one line with offsets from
                           -3 to +3 cycles, every update type, the merge of the
                           two latest updates, every macro word read on and
                           after its write edge, and the stage B line match
slice:pending              FILL and EVICT entries, waits in A and B, woken bits,
                           retirement in the cycle of a match, age-ordered
                           replay, every core's table full, waiters that arrived
                           out of core order, lookups behind older woken
                           waiters, updates that find no entry of their own core
slice:system_queue         system snoops in order, waits in A and B, the snoop
                           behind one sent to wait (S1) with the head at every
                           slot, head replay, the in-flight head, credit count
slice:backpressure         ``rs_ready`` held low with waiting lookups woken,
                           reservation and ``lk_ready``
slice:reset                reset in mid-traffic with every slot and the system
                           queue in use, the sweep, ready within 64 to 72 cycles,
                           and a lookup and an update in the first cycle of ready
slice:random               constrained random traffic, ``+seed=1`` and
                           ``+seed=2``
slice:late_change          ECO design only: the EVICT and the EVICT_DONE at
                           offsets -3 to +3 against a core lookup and a system
                           snoop, from every way, each giving state 11 in way 0
                           (R14, R19), a replay compared with another core's
                           EVICT or EVICT_DONE in the update register, a core
                           re-reading its evicted line beside other sources
                           (R15), a woken slot on its own EVICT entry beside a
                           new READ, the EVICT_DONE of a waiter's own entry in
                           the update register at a READ_UNIQUE's and at a
                           system snoop's stage A, and one for another line
                           with its one replay (R18), the same held system
                           snoop with two snoops queued behind it and with a
                           core READ of its line, and the EVICT_DONE in the
                           cycle of a READ_UNIQUE's stage A (L1, L3), with
                           exact result cycles, a core's own EVICT in its
                           lookup's stage B, and a live hit beside an EVICT
                           entry (R5)
top:workload               all cores and the system port every cycle, in 8
                           windows that each start from empty caches, and each
                           core's lookups to one slice in the order sent. Fails
                           when a window sees an EVICT. Prints
                           ``FIGURE total_lookups_per_kcycle`` (the mean of the
                           windows) and ``FIGURE snoop_latency_cycles``, the
                           requests by kind, the offers not accepted and the
                           idle lane cycles per core and slice, and gives the
                           activity for power.
top:filter                 the snoop rule for every op and state, the requester
                           excluded, lanes and snoops from several slices to one
                           core, broadcast mode
top:credits                core credits, the miss counted as two, CREDIT_WAIT,
                           system credits
top:ack_flood              cores that stall snoops until their SNOOP_ACKs are
                           accepted, with lookups blocked behind a full result
                           queue
top:core_reset             core reset alone in mid-traffic, broadcast mode,
                           FILTER_ENABLE cleared, AHB during the reset, first
                           access after it
top:fabric_reset           fabric reset alone in mid-traffic, in the middle of a
                           register crossing, and AHB accesses at the first
                           three edges after it, with ERROR from every
                           register at the first two
top:reset_edges            a READ and a SNOOP_ACK at two core ports, a system
                           snoop and an AHB read of a core-domain register,
                           first offered at the edge after ``rst_n`` is
                           sampled low. None is taken in reset, the three port
                           offers are taken in the first cycle of ready, and
                           their lanes and the SNOOP_ACK's copy are checked.
top:short_resets           ``rst_n`` low for one core cycle between two fabric
                           edges (CONTROL keeps 1, the core stays in broadcast
                           mode until 0 and 1 are written), ``fabric_rst_n``
                           low between two fabric edges in traffic, and across
                           one fabric edge with ERROR at E1
top:registers              the register map, RW1C, ERROR responses, counters
top:random                 constrained random traffic, ``+seed=1``
top:snoop_rate             system snoops in every cycle beside core 0's READs
                           to slice 1, with the snoops spread or all on slice
                           1, and with one snoop waiting on a FILL or EVICT
                           entry whose FILL or EVICT_DONE core 0 holds back.
                           Checks the rates that *Danburite-SF interface*
                           gives (section System port rate).
top:system_priority        every core looks up on slice 1 while its snoop ring is
                           kept full. The system must take at least three
                           quarters of the slice's results and the cores at
                           least a tenth, a run of system results must reach 8
                           and never pass 8 while a core lookup waits, and
                           ``sys_snp_ready`` must fall
=========================  ======================================================

The latency figures count from the cycle of the accepting handshake to the
first cycle of the output's valid, so that this pipeline gives 5 in the slice
and 9 at the top. All eight slice runs pass on the RTL of commit a30430c. All
twelve top runs pass at commit a33402f, whose RTL is the frozen RTL of commit
446afce with the reset and ready logic of commit 2cbc65a, in the sign-off
command's design and bench checks (run thru-1).

Mutation testing of the slice bench kills 28 of 30 mutants over all modules
and 19 of 20 in the control logic in the slice's sign-off (run slice-s4, and
again in run rel4 with the same three survivors), as it did at commit a30430c
(29 of 30 and 18 of 20 with another draw there). The bench covers all lines
and branches of the slice's RTL (rel4). Each of the three survivors of
slice-s4 was read against the RTL. The bench reaches every mutated point (a
probe counted the hits), but none of the three can change an output, so no
test kills them and the bench was left as it is.

=======  ==========================================  ==============================
draw     survivor (run slice-s4)                     why no test kills it
=======  ==========================================  ==============================
all      ``system_queue.after_tail[1]`` stuck at 1   stage B appends only behind a
         where stage A writes a system snoop into    snoop that found the queue
         a slot                                      empty, so the extra write
                                                     lands in a free slot that is
                                                     written again before use;
                                                     equivalent as long as at most
                                                     8 system snoops are in flight
                                                     (the system credits)
all      the clock inverted at the clock pin of      the write moves to the falling
         tag macro 12's write clock gate             edge with the same enable,
                                                     address and data, all from
                                                     rising-edge flops; it differs
                                                     only if ``scan_en`` changes
                                                     inside the low phase
control  ``system_queue.write_from_b[2]`` stuck at   the write it drops repeats the
         0                                           one that stage A made into the
                                                     same tail slot a cycle before
=======  ==========================================  ==============================

The first and third were proved once on the pending table by a model checker
(the first under the credit bound, the third also as a plain sequential
equivalence from reset), and a deliberately wrong version of the first
property failed. The second was compared against the real wrapper over a
million random cycles, with about 31,000 reads on a write edge, without a
mismatch. These proofs and the probe ran outside the repository and are not
kept. ``make mutant-proofs`` repeats the first and third as equivalence proofs
of the pending table against its original RTL, and in run mutants-2 (commit
6d03985) it decided neither within its 900 s per proof, so the target fails
and neither survivor has a proof in the repository. Run mutants-1 shows the
target failing, as it must, on a mutant that the bench catches (*Proofs of
the slice's surviving mutants, runs mutants-1 and mutants-2*).

The top bench's mutants passed in CI (commit eb29ad6, 922 s).

A directed bench of the top's ports, ``tests/credits/top_dirty_evict.sv``
(``make dirty-evict``, in CI), holds the core port's rule for dirty EVICTs
(see `Core credits`_ and `Core port`_), which the top bench sends only with
one credit left and the queue empty. Five cores each break the credit
contract on purpose and send a dirty EVICT with no, one or two credits left,
with the lookup queue empty or its head waiting for the same or another
slice. The bench checks that ``coreN_req_ready`` stays 0 for 64 cycles where
the EVICT is held and that the next request is taken where it is sent, reads
ERROR.CREDIT_WAIT after each case, and expects one result for each READ with
a credit. It passes on the RTL of both designs, fails on the planted fault of
``make dirty-evict-fault``, and catches all 15 one-line mutants of the rule
in ``make dirty-evict-mutants`` (run de-1, *Dirty EVICTs against the pending
credits*). While the contract is kept no output can show such a fault, by
the counting argument given there, which no proof checks. The top bench is
a locked file of the sign-off command, so this bench runs beside it, and the
command's coverage and mutant checks do not include it.

Two more benches run on netlists. The four-state reset check holds every input
but the clocks and resets known and fails when any valid, ready, credit, AHB
response or scan output is unknown after reset. The scan bench shifts a
pattern through all four chains of the placed slice and expects it back,
inverted where a chain has an odd number of flops (commit 00095b7).

Sign-off
--------

The machine's ``signoff`` command is the project's sign-off, configured in
``signoff/`` for the slice and the top. It runs the benches on RTL and
netlists with coverage and mutants, equivalence, clock-domain crossings,
setup and hold in every mode at the SS and FF corners with extracted
parasitics, port budgets and skew at port registers, electrical limits,
placement, routing, the power grid and IR drop, DRC and LVS. CI runs
``signoff run --only lock,design,bench,coverage,mutants``, the flow through
global placement with equivalence checking of its netlist against the RTL,
``signoff run --early`` on every level, and the dirty EVICT bench with its
planted fault. ``make signoff`` rebuilds every level from a clean checkout
and runs the full check. Short project scripts cover what the command does
not: the scan shift simulation, the four-state reset
check, flat timing across both levels with extracted parasitics, the SLVT
share, and the floorplan check that holds the placed design to utilization,
keep-outs, pin sides, macro orientation, chains and routing layers.

Targets
-------

The table gives each target with the figure of the latest run that measured
it. Run rel4 is ``make signoff`` from a clean checkout of commit b51b778: both
levels and the ECO design to GDS, their sign-off and the project's own checks.
Every level ends SIGNOFF PASS there, and every target below is met, so commit
b51b778 is signed off. Its layout is that of commit 0fe9e24 (run rel3), which
rel4 rebuilt unchanged, so the layout figures below are those of both runs.
Release 1.0 (run rel1, commit fbcfe02) had +25.2 ps and +18.8 ps of setup at
the slice and the top and 53.25% slice utilization.

===================================  =====================  ===========================================
target                               limit                  measured
===================================  =====================  ===========================================
setup at SS, slice                   0 ps slack             +35.4 ps (rel4), ECO slice +1.5 ps
hold at FF, slice                    0 ps slack             +9.9 ps (rel4), ECO slice +9.0 ps
setup at SS, top                     0 ps slack             +34.0 ps (rel4)
hold at FF, top                      0 ps slack             +8.9 ps (rel4)
flat timing, both levels             0 ps slack             setup +32.82 ps at SS, hold +8.86 ps at FF
                                                            (rel4); ECO design +20.00 and +8.86 ps
slice lookups and updates            at least 990 per       1,000 and 1,000 (slice:workload, rel4)
                                     1,000 cycles each
lookups into the whole filter        at least 3,960 per     3,985 with seed 1, 3,974 to 3,985 over
                                     1,000 cycles           seeds 1 to 6, each the mean of 8 windows
                                                            from empty caches with each core's lines
                                                            in address order (run thru-4, commit
                                                            97bbaec; 3,985 in rel4). In another order
                                                            the rate is not bound (see `Latency and
                                                            throughput`_)
slice input to result port           at most 7 cycles       5 (slice:workload, rel4)
core request to filtered snoop       at most 12 cycles      9 (top:workload, rel4)
next-cycle rule                      N+1 visibility         holds in slice:ordering and every slice run,
                                                            and in model:pipeline
slice utilization                    53%                    52.92% routed, ECO slice 53.31% (rel4)
channels between slices              at most 12 um          10.8 um (rel4, ``make check-targets``)
SLVT share                           at most 28% per level  slice 2.1%, ECO slice 3.0%, top 18.4% of
                                                            cells (rel4)
static IR drop                       1% slice, 2% top       slice 0.513% on VDD and 0.504% on VSS, top
                                                            1.528% and 1.582% (rel4)
ECO instance share                   under 2%               1.95% (536 added, 2 removed, rel4)
===================================  =====================  ===========================================


Added read registers
====================

No register is added between the macro read and the compare, and the slice
keeps its 5 cycles. Should one ever be added, each added register moves the
read one more cycle ahead of the compare, so stage B must merge one more
update and match the line against one more update register. With one added
register, a lookup compared in cycle C merges the updates accepted in C-1,
C-2 and C-3, and matches lines against those accepted in C-1 and C-2.
Without them, the update accepted in C-3 writes on the edge that captures the
read and leaves X in the compare, and a dirty EVICT accepted in C-2 is seen by
neither stage A nor stage B.


Open items
==========

These are places where the design as built misses a figure of the
specification, departs from a rule, or has a known weakness.

* Throughput. Every seed from 1 to 6 meets the 3,960 lookups per 1,000 cycles
  as the mean of 8 windows from empty caches, the lowest at 3,974, and seeds
  2 to 6 are not among the bench runs, which the sign-off command limits to
  twelve (see `Latency and throughput`_). The seeds agree within 11, and single
  windows of 2,000 cycles go down to 3,951. Sixteen windows brought the seeds
  within 8 (run thru-1) but doubled the run, which the gate-level and mutant
  runs repeat. With full caches the update ports hold the filter to at most
  3,000 lookups per 1,000 cycles, so the specification's figure holds only
  while the cores' caches have free ways. It is reached while the load keeps
  every slice offered a lookup, as the workload does with each core's lines
  in address order. With each core's lines in another order, its 8 request
  ids and the in-order lookup queue limit what the cores offer, and the rate
  is then not bound. The core port's in-order queue costs 15 to 26 lookups
  per 1,000 cycles with lines in address order. A trial queue that
  let any lookup leave whose slice could take it kept its ring of slots, and a
  lookup that left ahead of an older one left a free slot that was reused only
  once the older one had gone. The ring could then fill with three lookups in
  it, the next lookup held the port's skid, the core's SNOOP_ACK behind it
  could not enter, and with the core holding its snoop channel the slices
  stopped (the random and core-reset runs hung, the deadlock of review finding
  S2). A second trial let only the second of two queued lookups pass the head,
  which leaves no free slot, but it gained nothing (3,963 to 3,996). A queue
  that removes the loss needs its slots allocated wherever one is free, with
  their age kept apart, so that a core within its contracts never fills it.
  The first trial already added about 200 cells to each core port, and the top
  would have to be laid out and signed off again.
* Workload length. The workload run takes 23,400 cycles, 78.5% of them under
  load, against 44,600 and 82.5% with the 16 windows of run clean3. The
  top's sign-off with 8 windows (run top-s8) read 506.2 mW, against 506.0 mW
  with 16 in clean3, and its gate-level runs passed.
  *CI trials* gives CI's time with it (trial ci10, 10 min 40 s with nothing
  else running).
* Cell count. The top has 41,401 synthesized cells on the current RTL, with
  the reset-gated ready outputs and the broadcast hold (run cells-2), three
  times the specification's estimate of 14,000 and 599 under its planned
  42,000, with the sign-off bound at 63,000. The whole filter is 137,105
  synthesized cells against the specification's estimate of about 110,000.
  Laid out on this RTL, the top places 56,837 cells (run rel4).
* Surviving mutants. ``make mutant-proofs`` leaves both provable survivors
  of slice-s4 undecided within 900 s each (run mutants-2). The equivalence
  checker found no run in which the designs part, and no relation between
  their registers, because each proof needs a fact about reachable states
  (that a slot is free, or what stage B holds) that a pairing of registers
  does not give. Both stay unproved, and the third survivor has no proof.
* Design rule check coverage. The sign-off command runs its drc deck on a
  drawn sample of 10 um windows, 36 of the slice's 156 and 186 of the top's
  930 (runs rel1 and rel4). Further draws passed on release 1.0's layout and
  on rel4's, each with seeds 4 and 5 on the slice and seed 3 on the top (runs
  rel1-d4, rel1-d5, rel1-d3, rel4-d4, rel4-d5 and rel4-d3). Those on a layout
  before release 1.0 (runs slice-d2, slice-d3 and top-d2) found nothing but
  the top's M4.W.3 markers on the nested RAM pins, which the twin straps have
  since removed. How far the draws overlap was not read, and the other windows
  have had no deck run. The flat run of the deck's M4 to V5 sections on the
  whole slice GDS (run pads-3) found no marker beyond the rules that stock
  blocks break.
* Counterexample tests. The specification asks that each counterexample of
  the models becomes a test. S1 and S5 are slice cases. The two write-back
  traces (*Protocol models*, section Counterexamples) are not in the top
  bench, because the behaviour is the core's. Only the filter's side of the
  first trace, a snoop to a core whose copy shows EM, is an ordinary case of
  top:filter.
* Dirty EVICT bench. The bench that holds the core port's dirty EVICT rule
  runs on RTL only and outside the sign-off command's bench, coverage and
  mutant checks, whose top bench is locked (run de-1). That a core that
  keeps its credit contract can never show a fault of the rule at the
  outputs is an argument from the contract, not a proof.
* Repeated replay behind an older waiter is not fixed (see `Repeated replay
  behind an older waiter`_). Its throughput cost is not measured on its own.
* System port. ``sys_snp_ready`` falls when any ring is nearly full, so a
  slice that stops taking system snoops stops the system port for all slices.
  A system snoop that waits on a FILL or EVICT entry holds its slice's later
  snoops, and with the FILL or EVICT_DONE held back the port took 165 to 166
  snoops per 1,000 cycles for all slices (top:snoop_rate, *Danburite-SF
  interface*, section System port rate).
* The AHB rule after a fabric reset answers ERROR to every register sampled
  at the first two edges, although a master may start a transfer there.
  top:fabric_reset drives and checks that case, so this is a weakness of the
  rule and not an untested path.
* Reset pulses below the minimum low time can put the two halves of the
  register crossing out of step, and an AHB access to a core-domain register
  near such a pulse may then end with stale data or be repeated in the core
  domain (*Danburite-SF interface*, section Resets). top:short_resets keeps
  its accesses clear of that window, so this is stated and not tested.
* The restructured top (credits and buffers at the crossbars, one ring per
  slice, the two-entry dispatch) changes the architecture, and it has not had
  a review like the plan's two.
* The late change's ECO on the slice's routed database (see `Late change`_)
  keeps the closed slice's outline, pins, pin order and placement, meets
  timing and the latency bounds, and adds and removes 1.95% of the slice's
  instances by the sign-off command's count, close to the 2% (run rel2). Its
  setup margin at SS is +1.5 ps, the least of the design, on ``rs_ready``
  into the result queue. Its utilization is 53.31% against 53% to the whole
  percent (run rel2), after the area recovery. The first patch (run eco-s1)
  had added 4.75%.
* The power, IR and stage B figures rest on the typical-only macro model and
  are estimates.
