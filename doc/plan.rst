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
``snoop_filter``, holds the eight core ports, the crossbar to and from the
slices, the system snoop queue, the result port and the AHB-Lite registers.
Every port, field and register is listed in *Danburite-SF interface*. This
document explains the design behind them, its floorplan and clocking, and how
it is verified.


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
slice. We rely on this for the pending-entry count below.

A slice holds 64 sets of all eight cores, which is 64 x 8 x 4 = 2,048 ways of
32 bits. They are kept in sixteen ``fakeregfile_64x64`` macros (1R1W, 64 words
of 64 bits, bit write mask, 8.36 x 28 um, all signal pins on the left edge in
M4). Core k uses macro 2k for ways 0 and 1 and macro 2k+1 for ways 2 and 3.
Each word holds two ways of {state[1:0], tag[29:0]}, the even way in bits 31:0
and the odd way in bits 63:32. The states are I (00), S (01) and EM (10). E and
M are merged because a snoop must reach the core in either case. The code 11
is reserved and is only produced by the late change described at the end.

A lookup reads one word from every macro at the set address, which is 1,024
bits and 32 tags. An update writes one way of one macro. The top keeps its
128-entry system snoop queue in two more macros of the same type, so the
design has 66 macros.

The project writes its own model of the macro. When a read and a write of one
word happen at the same clock edge, the model returns the unwritten bits
correctly and X in the written bits. The pipeline never uses those bits,
because stage B replaces them with the update (see `Ordering`_).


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

A lookup returns, for every core, a hit bit, the way and the state. The
requester's own copy is reported like any other. The top then sends a filtered
snoop to each core other than the requester whose state is not I, when the
operation invalidates (READ_UNIQUE, SNOOP_INVALIDATE) or the state is not S.
For example, a READ that finds core 2 in S sends no snoop, because both may
share the line. The same READ finding core 2 in EM snoops core 2, which must
downgrade. A READ_UNIQUE snoops every other core whose state is not I. The
rule already covers state 11, which is never S.


Pending table and ordering
==========================

Entries
-------

Each slice has a pending table with ``PENDING_PER_CORE`` slots for each core
and ``SYSTEM_SLOTS`` = 8 slots for system snoops. ``PENDING_PER_CORE`` is 4 in
the package. The specification allows 2 to 6, and the value is set after the
first synthesis to bring the slice nearest 24,000 cells. The ID register
reports it.

A core slot is free, holds an entry, or holds a waiting lookup. A READ or
READ_UNIQUE that leaves stage A without waiting turns its slot into a FILL
entry for its line, and that core's FILL of the line retires it. A dirty EVICT
takes a free slot of its core as an EVICT entry, and the core's EVICT_DONE of
the line retires it. Clean EVICTs, FILLs and SNOOP_ACKs take no slot. A core's
lookup that has to wait waits in the slot that it will later use for its FILL
entry, so waiting needs no extra storage.

Ordering
--------

Each slice orders everything against the tag compare in stage B. An update
accepted at the ``up_`` pins in cycle N is ordered before every lookup whose
compare is in cycle N+1 or later, and after every lookup compared in cycle N
or earlier. A lookup accepted at the ``lk_`` pins in cycle M and not sent to
wait is compared in M+3, so it sees every update accepted in a cycle
N <= M+2 and none accepted later. A lookup that is held in the input register
or replayed is compared later and sees correspondingly more. This is the
next-cycle rule of the specification.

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
                        its tag word from the previous-update register.
                        Stage A, in cycle C-1, matched it in the update
                        register.
C-3 or earlier          The macro data and the table already hold it.
======================  ===================================================

Stage A matches the lookup's line against the table and against the update
register at once. An entry that the update register retires counts as gone,
and an entry that it creates counts as present. A lookup therefore never
waits on an entry that retires in the same cycle, and never misses a dirty
EVICT that is about to land. Keeping the line match against the update within
one cycle is the known timing risk of this rule.

Waits
-----

A lookup goes to wait in stage A when its line matches a FILL or EVICT entry
of any core. It waits with its woken bit clear. Otherwise it also goes to wait
when its line matches an older waiting slot, and then it waits with its woken
bit set, so that it is replayed after that slot. Only core slots and the
system head count as older waiting slots. A system snoop that has not yet
reached the head of its queue takes no part in this match, since it has no
age until it becomes head.

A lookup goes to wait in stage B when a dirty EVICT of its line is in the
update register. The EVICT entry appears at the end of that cycle, and the
lookup waits with its woken bit clear.

A core lookup waits in its own slot. A system snoop waits in the system queue
(see `System snoops`_). A lookup that goes to wait, in stage A or in stage B,
gives its result-queue reservation back.

Woken bits and replay
---------------------

Every retirement sets the woken bit of each waiting slot on the same line. A
retirement takes effect at the end of cycle N+1 for an update accepted in N.
A lookup in stage A during N+1 already counts that entry as gone, and a lookup
that went to wait on it in an earlier cycle is in its slot by then, so no
waiter can miss its wake.

Each cycle, the slice picks the oldest slot among the woken core slots and the
system head, when the head is eligible, and replays it into stage A. Age is
the cycle in which the lookup first entered stage A, and for the system head
it is the cycle in which it became head. The pick uses an age matrix over all
slots. A replay wins stage A over the lookup in the input register, one replay
per cycle, and like a new lookup it enters only when it can reserve a
result-queue entry. Its woken bit is cleared as it enters. It then checks the
table again. It may proceed, or go back to wait with its woken bit clear or
set as above.

Age order stops a lookup from starving. Suppose core 1's READ of X waits on
core 4's FILL entry. Core 4's FILL retires the entry and wakes core 1's slot.
Core 6's READ of X then reaches stage A before the replay. It matches no entry,
but it does match core 1's older waiting slot, so it waits with its woken bit
set. Core 1 is replayed first and takes its FILL entry, and core 6's replay
then waits on that entry.

System snoops
-------------

The eight system slots form a queue, and system snoops leave each slice in the
order in which they arrived. The rules are these.

* A new system snoop in stage A joins the tail of the queue whenever the queue
  holds anything, including a head whose replay is in flight.
* With the queue empty, a system snoop is checked like any other lookup. If it
  waits, in stage A or B, it becomes the head.
* A system snoop that is in stage A in the cycle in which stage B sends the
  one in front of it to wait also goes to wait, behind it.
* The head is eligible for replay when it becomes head and whenever it is
  woken. It keeps its slot until a replay passes stage B. If stage B sends it
  back to wait, it stays head.

The top holds ``SYSTEM_CREDITS`` = 8 credits per slice. It takes one when it
forwards a system snoop to the slice, and the slice returns one with
``credit_valid`` in the cycle after a system snoop passes stage B, either
without waiting or on a replay that releases its slot. A system snoop thus
holds its credit from forwarding until it passes stage B, and every snoop
that goes to wait finds a free slot. The return loop is about six cycles, so
eight credits carry one system snoop per cycle into each slice.

Core credits
------------

The top counts credits for each pair of core and slice, starting at
``PENDING_PER_CORE``. A READ, READ_UNIQUE or dirty EVICT takes one when the top
forwards it. The FILL or EVICT_DONE that retires its entry gives it back when
the top forwards that update. The top forwards each core's lookups to a slice
in order, and a lookup never passes an update of the same core that arrived
before it, while updates may pass queued lookups. The credit comes back when
the retiring update is forwarded, and since ``up_ready`` is high outside reset,
a lookup that uses it is accepted by the slice in a cycle M no earlier than
the cycle N in which the update is accepted. The slot is free at the end of
N+1 and the lookup reaches stage A in M+2, so its slot is always free.

A core must keep at most ``PENDING_PER_CORE`` entries outstanding per slice.
It counts a miss as two entries until it has sent its victim's EVICT or knows
that the victim is clean, because the victim lies in the same slice. A core
that keeps this rule never waits for a credit, so a wait for a credit sets
the core's sticky CREDIT_WAIT bit.

Result-queue reservation
------------------------

Each slice has a result queue whose head drives the ``rs_`` port. Every lookup
in stages A to C holds a reservation, so no stage ever stalls. A lookup or a
replay reserves an entry when it enters stage A, and gives it back if it goes
to wait. Waiting lookups hold no entry. ``lk_ready`` therefore depends only on
the pipeline, and a core's FILL is never blocked behind its own waiting READ.
The queue needs at least four entries for one lookup per cycle to flow with
``rs_ready`` held high (stages A, B, C and the head).


Slice pipeline
==============

===========  ==================================================================
stage        work
===========  ==================================================================
input        lookup and update skid registers at the pins (cycle M+1 for a
             lookup accepted in M)
A            table and update-register match, slot allocation or wait, age
             pick, result-queue reservation, read address to the 16 macros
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

After reset the slice sweeps I into all 64 sets of all 16 macros, one set per
cycle, which takes 64 cycles. ``lk_ready`` and ``up_ready`` stay low until the
sweep ends.

Each macro's read clock is gated by the read of that cycle and its write clock
by its own write enable, through the ``sf_clock_gate`` cell wrapper, because
the macros' clock energy dominates the slice's power (see `Power grid and IR
drop`_).


Top
===

===========================  ==================================================
unit                         work
===========================  ==================================================
core port (x8)               request register, op decode, credits, a lookup
                             queue of 8 entries (one per request id) beside a
                             separate update path, and the snoop output
                             register with a 4:1 round-robin over the slices
request crossbar             per slice, a lookup arbiter (8 cores and the
                             snoop queue) and an update arbiter (8 cores),
                             both round-robin, into the crossbar register
result dispatch (x4)         splits each slice result into its result-port
                             lane and its filtered snoops, and pops the slice
                             when the lane and all its snoops are accepted
snoop queue                  128 entries in two macros, forwarded in arrival
                             order with 8 credits per slice
register block               AHB-Lite slave on the fabric clock with ID,
                             CONTROL, STATUS, ERROR and per-slice counters,
                             and handshake crossings to the core clock
===========================  ==================================================

The lookup queue lets a core's updates pass its lookups that are blocked,
for example by a full result queue, so that a SNOOP_ACK always reaches its
slice. When the queue is empty a lookup bypasses it and the latency does not
change. An invalid request op is dropped and sets the core's sticky BAD_OP
bit.

A core's request passes the port register, the crossbar register, the slice
(5 cycles), the dispatch register and the snoop output register. That is four
registers at the top and 9 cycles in all, against the specification's 12. The
longest hop at the top, from a south core port to the crossbar register of a
north slice, is about 500 um. It fits one cycle with repeaters on M7, so the
top has no registers for distance.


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
reset synchronizer, and registers reset synchronously from its output,
because the ASAP7 scan flops have no asynchronous reset. The slices take a
synchronous ``rst_n`` from the top's core-domain synchronizer. Each reset is
also synchronized into the other domain, and both halves of every crossing
reset when either domain does, so that no handshake repeats or loses a
transfer.

Reset of one domain
-------------------

A reset of the core domain alone discards every transaction in flight at the
top and in the slices, and *Danburite-SF interface* states this as a
contract. The slices sweep their copies to I. The cores keep their lines, so
the copies are now incomplete, and the core reset, synchronized into the
fabric domain, clears CONTROL.FILTER_ENABLE. The filter then runs in broadcast
mode until software sets the bit again after the caches have been
invalidated. While the core domain is in reset or sweeping, the AHB-Lite port
answers ERROR for core-domain registers and never holds HREADYOUT low for
them, and the core and system ports are not ready.

A reset of the fabric domain alone returns the fabric-domain registers (ID,
CONTROL, STATUS) to their defaults and resets both halves of the register
crossings. CONTROL.FILTER_ENABLE is therefore 0 again, and the core domain
takes the new value through the crossing and falls back to broadcast mode
without losing any transaction. The core-domain registers keep their values.

Broadcast mode
--------------

With FILTER_ENABLE clear, which is the reset default, every lookup snoops
every core except the requester, whatever the copies say. Each snoop and
result lane is marked with its broadcast bit, because the copies may be
incomplete and the way and state that they give cannot be trusted. The slices work the same in both modes, and only the dispatch at
the top differs. STATUS.FILTER_ACTIVE shows the value that the core domain
uses.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` held at 1. Scan is full. Flops are swapped
to SDFH scan flops after the floorplan, and chains are stitched by location
per clock domain, with a lockup latch wherever a chain would change clock.
There are 20 chains. Each slice has four (``scan_in[4*s+c]`` for slice s,
chain c), the top's core domain has three (16 to 18) and the fabric domain one
(19). Clock gates, synchronizers, reset synchronizers and macros sit behind
wrappers. The gates use ICGx1 with SE driven by ``scan_en``, the macro
wrappers hold the read and write enables low while ``scan_en`` is 1, and
``test_mode`` makes each reset synchronizer pass the pin reset straight
through.


Floorplan
=========

The top is a rectangle of about 285 x 280 um. The four slices form a 2 x 2
array with slice 0 north-west, 1 north-east, 2 south-west and 3 south-east,
separated by plain channels of at most 12 um that hold only the top's wires,
repeaters and power grid. A 15 um strip along the north edge holds core ports
0 to 3 and the crossbar of slices 0 and 1. A strip along the south edge holds
core ports 4 to 7 and the crossbar of slices 2 and 3. A strip about 40 um wide
along the east edge holds the snoop queue, the result dispatch, the result
port and the register block, facing the coherence controller. Slices 0 and 1
are placed R0 with their pins on their north edge, and slices 2 and 3 are
mirrored (MX) with their pins on their south edge, so every slice faces its
crossbar strip. The crossbar crosses the slices on M7 from north to south, and
on the M6 tracks that each slice leaves free from east to west.

==============================  ====================================
top dimension                   derivation
==============================  ====================================
height, about 280 um            15 + 118 + 12 + 118 + 15 = 278 um
width, about 285 um             110 + 12 + 110 + 40 = 272 um, plus
                                the west margin
==============================  ====================================

A slice is about 110 x 118 um at 53% utilization. Its macros stand in four
columns of four, pins facing a logic strip, from west to east as follows:
column A (MY), the west strip for cores 0 to 3, column B (R0), the spine,
column C (MY), the east strip for cores 4 to 7, and column D (R0). Four
stacked macros take 112 of the 118 um. The spine runs north to south under the
pins and holds the input registers, the pending table, the result assembly and
the result queue. Each strip holds its cores' compare, merge and write logic
next to their macros. Only the lookup tag and set, the update bus and 24 bits
of hit, way and state per strip cross a macro column, about 135 wires in all.

A slice routes M1 to M6. It leaves a third of its M6 tracks (about 615 of the
1,844 tracks over its 118 um height) free for the top, in bands of at most
8 um spread evenly, for example five bands of 7.9 um at a pitch of 23.6 um.
No gap between the slice's own M6 supply straps then exceeds about 10 um.

Clocking
========

Each level builds its own clock tree. In the slice, ``clk`` enters on the pin
edge at the spine and feeds the spine's registers, the strips and the 32
macro clock gates, which sit beside their macros in the strips. The tree is
balanced so that the port registers at the pin edge see the mean latency, and
the slice's Liberty gives that insertion delay to the top. At the top,
``clk`` enters on the east edge and feeds the east strip, the north and south
strips and the four slice ``clk`` pins, and the top's tree balances its own
registers against the slices' insertion delay. ``fabric_clk`` enters on the
east edge and reaches only the register block and the fabric half of its
crossings. The crossings are constrained with a bounded delay, not a false
path, and every exception in the constraints carries its reason.


Power grid and IR drop
======================

The slice's grid runs from the M1 rails through M5 to M6 straps, where its
supply pins are. The top's grid uses M7 to M9, with M8 and M9 carrying power
only, and M7 straps land on the slices' M6 pins. The macros' supply pins are
on M4 and are tied to the slice grid.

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
free-running macro clocks. These figures are estimates. They rest on the typical-only
macro Liberty and on an assumed workload activity, and the sign-off IR run at
each level measures the real drop. The two snoop-queue macros at the top are
analysed at no less than 3 mW by the same setting.


Sizes and margins
=================

Cells and area
--------------

=========================  ==================================================
item                       derivation (estimate until the first synthesis)
=========================  ==================================================
cells                      24,000 per slice and 14,000 at the top, 110,000 in
                           all with 66 macros. The top's lookup queues add
                           about 8 x 8 x 42 = 2,700 flops, so the top is
                           expected nearer 18,000.
macro area                 16 x 8.36 x 28 = 3,745 um2 per slice
slice outline              110 x 118 = 12,980 um2, and 53% of it is
                           6,880 um2
area left for cells        6,880 - 3,745 = 3,135 um2, or 0.13 um2 per cell
                           for 24,000 cells. That is about one scan flop
                           (SDFHx1, 0.36 um2) in five cells with 0.07 um2 for
                           the rest.
macro column height        4 x 28 = 112 um of 118 um
slice width                4 x 8.36 = 33.4 um of macros, and about 76 um for
                           two strips, the spine and the edges
SLVT                       at most 28% of cells at each level
=========================  ==================================================

The slice outline is fixed at RTL freeze from the first full pass, at 53%
utilization counting cells, taps and macros over the core area, and
``PENDING_PER_CORE`` is set then. The real cell counts replace these
estimates in the run records.

Channels and tracks
-------------------

The channels carry only the top's repeaters and power, because the
crossbar crosses the slices on M7 and on the reserved M6 bands. A repeated M7
wire costs about 0.4 ps per um at SS (estimate from the kit's layer RC of
12.5 ohm and 0.15 fF per um), so the 500 um hop takes about 200 ps and needs
repeaters only in the channel and the strips. A 12 um channel is far more than
these few hundred repeaters need, and the outline closes at 278 of 280 um.

Each slice column is crossed by about 135 wires on M6, against about 1,230
tracks that the slice keeps. The reserved third, about 615 tracks per slice
height, carries the top's east-west wires (results, snoops and the snoop
queue's lookups of the west slices).

Latency
-------

=================================  =========  ======  ==========================
path                               plan       bound   registers
=================================  =========  ======  ==========================
slice ``lk_`` accept to            5          7       input, A, B, C, result
``rs_valid``                                          queue head
core request accept to filtered    9          12      port, crossbar, slice (5),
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

That leaves about 340 ps of margin. The macro figures come from the
typical-only Liberty, so this is an estimate until the slice is timed at SS
and FF after routing.


Slice port budgets
==================

The slice is timed alone against budgets at its ports, and the top is timed
with the slice's Liberty. Every slice port is registered inside the slice,
with at most a buffer between pin and flop. The budgets come from the top's
paths as follows.

1. Trace each slice port to its far end at the top. That end is a top register
   or a top port, whose delay is the specification's budget (360 ps for the
   core ports, 445 ps for the system and result ports).
2. Add the top's clock-to-output or port delay, the logic at the top, and the
   wire at about 0.4 ps per um over the placed distance.
3. The sum is the slice's input delay, or the top's share of an output. What
   is left of the 863.8 ps is the slice's share, and it must cover a buffer,
   the flop's setup or clock-to-output, and the skew at the port registers.

These numbers are provisional. They are estimates from the floorplan and are
replaced by figures from the top's first placement.

===========================  ===================================  ==========  ===========
slice port                   far end at the top                   top share   slice share
===========================  ===================================  ==========  ===========
``lk_valid``, ``lk_data``,   crossbar register in the strip       250 ps      613 ps
``up_valid``, ``up_data``    beside the slice pins                (input)
``rs_ready``                 ``result_ready`` (445 ps) and the    680 ps      183 ps
                             dispatch pop logic, up to 250 um     (input)
``lk_ready``, ``up_ready``   lookup and update arbiters into the  450 ps      413 ps
                             crossbar register                    (output)
``rs_valid``, ``rs_data``    dispatch register in the east        400 ps      463 ps
                             strip, up to 250 um                  (output)
``credit_valid``             snoop-queue credit counter in the    400 ps      463 ps
                             east strip                           (output)
===========================  ===================================  ==========  ===========

``rs_ready`` is the tightest, because it starts at a top input port. If the
top's flat timing misses it, the dispatch gets a second entry so that
``rs_ready`` comes from a register, which adds no latency without contention.
Scan ports are timed only in ``shift`` at 10 ns.


Verification
============

Models
------

The protocol is model-checked in Murphi before its RTL is written. ``make
model`` runs the models outside CI.

=================  ============================================================
model              scope
=================  ============================================================
model:messages     two cores, one line, the system snoop source and the
                   coherence controller, with the contracts of
                   *Danburite-SF interface*. A message that a state does not expect is
                   an error.
model:pipeline     one slice, cycle by cycle: input register, stages A to C,
                   the update and previous-update registers, the pending
                   table with woken bits and ages, the system queue and
                   credits, and the result-queue reservation, with only the
                   stalls and bypasses stated here
=================  ============================================================

Both check ownership (at most one core in EM), that a copy never shows less
than its cache, order, and deadlock. A model that runs past five minutes is
cut down, and this section then says what it leaves out. Each counterexample
becomes a bench test. No model result is recorded here yet.

Reference model and benches
---------------------------

A Python reference model follows this specification. It keeps each core's
copy and each slice's table, applies every update at the cycle given by the
next-cycle rule, and predicts each result, its snoops and the final contents.
Where the order is free it accepts every allowed outcome.

The slice bench (``slice_tb``) and the top bench (``top_tb``) are
self-checking and written from the specification. Each run takes
``+test=NAME`` and, where given, ``+seed=N``. It ends with ``BENCH PASS`` or
prints ``BENCH FAIL``, and every run has a watchdog.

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
                           two latest updates and the stage B line match
slice:pending              FILL and EVICT entries, waits in A and B, woken bits,
                           retirement in the cycle of a match, age-ordered
                           replay, full core slots
slice:system_queue         system snoops in order, waits in A and B, the snoop
                           behind one sent to wait, head replay, credit count
slice:backpressure         ``rs_ready`` held low with waiting lookups woken,
                           reservation and ``lk_ready``
slice:reset                reset in mid-traffic, the sweep, and an access in
                           the first cycle after ready
slice:random               constrained random traffic, ``+seed=1`` and
                           ``+seed=2``
top:workload               all cores and the system port every cycle. Prints
                           ``FIGURE total_lookups_per_kcycle`` and
                           ``FIGURE snoop_latency_cycles``, and gives the
                           activity for power.
top:filter                 the snoop rule for every op and state, the requester
                           excluded, lanes and snoops from several slices to one
                           core
top:credits                core credits, the miss counted as two, CREDIT_WAIT,
                           system credits
top:ack_flood              cores that stall snoops until their SNOOP_ACKs are
                           accepted, with lookups blocked behind a full result
                           queue
top:core_reset             core reset alone in mid-traffic, broadcast mode,
                           FILTER_ENABLE cleared, AHB during the reset, first
                           access after it
top:fabric_reset           fabric reset alone in mid-traffic and AHB access in
                           the first cycle after it
top:registers              the register map, RW1C, ERROR responses, counters
top:random                 constrained random traffic, ``+seed=1``
=========================  ======================================================

The latency figures count from the cycle of the accepting handshake to the
first cycle of the output's valid, so that this pipeline gives 5 in the slice
and 9 at the top.

Sign-off
--------

The machine's ``signoff`` command is the project's sign-off, configured in
``signoff/`` for the slice and the top. It runs the benches on RTL and
netlists with coverage and mutants, equivalence, clock-domain crossings,
setup and hold in every mode at the SS and FF corners with extracted
parasitics, port budgets and skew at port registers, electrical limits,
placement, routing, the power grid and IR drop, DRC and LVS. CI runs
``signoff run --only lock,design,bench``, the flow through global placement
with equivalence checking of its netlist against the RTL, and
``signoff run --early`` on every level. ``make signoff`` rebuilds every level from a clean checkout and runs
the full check. Short project scripts cover what the command does not: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across both levels with
extracted parasitics, the SLVT share, and the floorplan check that holds the
placed design to utilization, keep-outs, pin sides, macro orientation,
chains and routing layers.


Targets
-------

No figure has been measured yet. Each target is checked by the run named
beside it.

===================================  =======================  =================================
target                               limit                    checked by
===================================  =======================  =================================
setup and hold with OCV              SS and FF, every mode    signoff timing, both corners,
                                                              each level, and flat timing
port budgets at the top              360, 445 and 900 ps      signoff timing
slice lookups and updates            at least 990 per 1,000   slice:workload
                                     cycles each
lookups into the whole filter        at least 3,960 per       top:workload
                                     1,000 cycles
slice input to result port           at most 7 cycles         slice:workload and every slice
                                                              run that prints the figure
core request to filtered snoop       at most 12 cycles        top:workload
next-cycle rule                      N+1 visibility           slice:ordering, model:pipeline
static IR drop                       1% slice, 2% top         signoff IR drop
SLVT share                           at most 28% per level    project script
slice utilization                    53%                      floorplan check
channels between slices              at most 12 um            floorplan check
===================================  =======================  =================================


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


Late change
===========

After closure an ECO on the slice master changes one ordering rule. A lookup
from any source other than the evicting core no longer waits on an EVICT
entry. If that core's tag compare misses, the lookup reports it as a hit with
state 11 and the way from the entry. A live hit in the same core wins, and a
core's own lookups still wait on its own EVICT entry. The top already snoops
state 11, and the port widths do not change. The ECO keeps the outline, pins
and macro placement and the latency bounds, and adds or removes fewer than 2%
of the slice's instances.


Open questions
==============

* The match against an older waiting slot leaves out system snoops that are
  not yet head. If they counted, with their age taken from arrival, a woken
  core lookup behind such a snoop would be replayed every cycle and, being
  older than the head, always win the replay, so the head would never run.
  model:pipeline should check this reading.
* The result-queue depth is given here only as a minimum of four entries.
* The slice port budgets above are provisional.
* All power, IR and stage B figures rest on the typical-only macro model and
  on estimates. None has been measured.
