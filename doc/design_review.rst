=============
Design review
=============

This table keeps every fault that the two reviews of the Danburite-SF plan
found before design work, with the failing case, its severity, the fix that
the plan and specification now carry, and the test or run that covers it. R1
to R13 come from the first review and S1 to S6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - System snoop S1 on line X waits at the head of the system queue, and S2
       on line Y, with nothing pending, queues behind it. X retires and S1
       leaves, but S2 would only be woken by a retirement on Y, so it never
       replays and the snoop queue stops for every slice.
     - serious
     - Every retirement wakes each waiting slot on its line, and the system
       head is replayed when it becomes head or is woken.
     - slice:system_queue, model:pipeline
   * - R2
     - Core 2's READ of X is in stage A while core 1's FILL of X, in the
       update register, retires the FILL entry that the READ matches. The
       wake only reaches slots that are already waiting, so the READ waits
       for ever and its credit is lost.
     - serious
     - Stage A matches the table and the update register together, and an
       entry that the update retires counts as gone.
     - slice:pending, slice:ordering, model:pipeline
   * - R3
     - A clean EVICT of X by core 3 is accepted in cycle N while a
       SNOOP_INVALIDATE of X is in stage A. The lookup was ordered first, so
       its compare in N+1 still hit core 3, against the next-cycle rule.
     - serious
     - Updates are ordered before every lookup compared in N+1 or later.
       Stage B matches the line against the update register, where a dirty
       EVICT sends the lookup to wait, and merges the two latest updates.
     - slice:ordering, slice:random, model:pipeline
   * - R4
     - With 4 entries per core, core 0 has four READs open in slice 0 and one
       victim is dirty in the same set, so its EVICT needs a fifth entry.
       Either the FILL never comes or the EVICT waits for a credit with the
       FILL behind it, and no entry ever retires.
     - serious
     - Contract: a core counts a miss as two entries until it has sent its
       victim's EVICT or knows the victim is clean.
     - top:credits, model:messages
   * - R5
     - With the late change as first written, core 1 evicts dirty X, reads it
       again and fills way 1 in EM before its EVICT_DONE. Core 2's READ_UNIQUE
       of X reports core 1 in state 11 with the old way, and core 1 keeps X
       in EM while core 2 is granted it unique.
     - serious
     - State 11 is reported only where that core's tag compare misses, so a
       live hit wins, and a core's own lookups still wait on its own EVICT
       entry.
     - slice:ordering and slice:random on the ECO design (planned with the
       ECO)
   * - R6
     - Credits that the slice returned took 5 to 8 cycles to reach the top,
       so a core that kept the contract still waited and set the sticky
       error, and 4 system credits let only about 0.67 system snoops per
       cycle into a slice.
     - minor
     - Core credits are counted at the core port, taken and returned as the
       top forwards requests, with in-order forwarding per core and slice.
       Each slice has 8 system credits and 8 system slots.
     - top:credits, top:workload, slice:system_queue
   * - R7
     - ``result_ready`` is held low and the result queue fills, then an
       EVICT_DONE wakes 11 waiting lookups whose replays meet the full queue,
       and a result is lost with its snoops. Counting the waiters in
       ``lk_ready`` instead blocks a core's FILL behind its own READ.
     - serious
     - A lookup or replay reserves a result-queue entry as it enters stage A
       and returns it if it goes to wait. Waiters hold no entry, and
       ``lk_ready`` counts only the pipeline.
     - slice:backpressure, model:pipeline
   * - R8
     - ``rst_n`` pulses alone in mid-traffic. The sweep clears every copy
       while core 2 still holds X in EM, so core 5's READ_UNIQUE of X snoops
       nobody and two cores hold X writable.
     - serious
     - A core-domain reset alone discards the transactions in flight, as a
       stated contract, and starts broadcast mode until software sets
       FILTER_ENABLE after invalidating the caches.
     - top:core_reset
   * - R9
     - ``rst_n`` is low while the fabric runs. An AHB read of a core-domain
       counter holds HREADYOUT low through reset and sweep, and a handshake
       whose halves reset apart repeats the last write or ends the next read
       with stale data.
     - serious
     - Each reset is synchronized into the other domain, both halves of every
       crossing reset together, and core-domain registers answer ERROR during
       the core reset and sweep.
     - top:core_reset, top:fabric_reset, top:registers, signoff clock-domain
       crossing check
   * - R10
     - The top's 4 registers, a 6- or 7-cycle slice and 3 registers for
       distance make 13 or 14 cycles from core request to snoop, over the
       bound of 12.
     - serious
     - The top has no registers for distance, since a 500 um hop on M7 with
       repeaters fits one cycle at SS. The slice may use up to 7 cycles.
     - top:workload, slice:workload, signoff timing, both corners, and the
       flat timing script
   * - R11
     - Sign-off adds ``macro_mw`` to the macro's Liberty power, which is
       about 3 mW for each clock that runs every cycle. With free-running
       clocks and 3 mW added, a macro draws about 9.2 mW and a slice 147 mW,
       and a wide M6 reservation band leaves a strap gap whose M5 drop alone
       exceeds the slice's 1%.
     - serious
     - The macro clocks are gated by the read and by each macro's write
       enable, M6 is reserved in bands of at most 8 um spread evenly, and the
       plan derives the analysed macro power, never below 3 mW.
     - signoff IR drop, slice and top, with slice:workload and top:workload
       activity, and the floorplan check
   * - R12
     - The plan wrote the period as 0.8889 ns, and an SDC at 888.9 ps is
       easier than both 1.125 GHz and the specification's 0.8888 ns.
     - minor
     - The SDC period is 888.8 ps.
     - signoff timing, both corners
   * - R13
     - The north strip, two slices, a channel and the south strip need
       15 + 118 + 12 + 118 + 15 = 278 um before margins, against a die of
       about 275 um.
     - minor
     - The die is about 285 x 280 um.
     - floorplan check
   * - S1
     - Stage B sends a system snoop to wait on a dirty EVICT of its line, but
       it had returned its credit in stage A, and the system snoop behind it,
       in stage A in that cycle, saw an empty queue and went ahead. The order
       broke, and a ninth snoop could arrive with all eight slots taken.
     - serious
     - A credit returns only when a system snoop passes stage B, without
       waiting or on the replay that releases its slot. A replayed head keeps
       its slot until then. A snoop in stage A behind one that stage B sends
       to wait waits behind it, and a new snoop joins the queue whenever the
       queue holds anything, including a head in flight.
     - slice:system_queue, model:pipeline
   * - S2
     - Core 3 holds its snoop channel until its SNOOP_ACK is accepted, but the
       in-order core port keeps that SNOOP_ACK behind core 3's READ. The READ
       cannot be forwarded while the slice's result queue is full, and the
       queue drains only when core 3 takes its snoop.
     - serious
     - Each core port has an 8-entry lookup queue beside a separate update
       path. Updates may pass queued lookups and lookups never pass earlier
       updates. Cores may stall snoops only until their own SNOOP_ACKs are
       accepted.
     - top:ack_flood, model:messages
   * - S3
     - Core 1 evicts dirty X, and before its EVICT reaches the slice, core 2's
       READ_UNIQUE of X is compared and snoops core 1. Core 1 no longer has X
       in its cache and answers as a miss, so core 2 reads stale data before
       the write-back lands.
     - serious
     - Contract: until its write-back completes, a core answers snoops to an
       evicted dirty line from its write-back buffer and supplies the data.
       No logic changes.
     - model:messages. No bench run, since the behaviour is the core's.
   * - S4
     - After a core-domain reset alone, FILTER_ENABLE in the fabric domain is
       still 1, so the core domain takes it back through the crossing after
       the sweep and filters with empty copies while cores still hold lines.
     - serious
     - The core reset, synchronized into the fabric domain, clears
       FILTER_ENABLE and holds it clear, so broadcast mode lasts until
       software sets it again.
     - top:core_reset, top:registers
   * - S5
     - Core 1's READ of X is woken when core 4's FILL retires, but core 6's
       new READ of X reaches stage A first, finds no entry and takes a FILL
       entry, so core 1 waits again. With round-robin replay this can repeat
       without end.
     - serious
     - Woken slots are replayed oldest first through an age matrix, and a new
       lookup whose line matches an older waiting slot waits behind it with
       its woken bit set.
     - slice:pending, model:pipeline
   * - S6
     - If placed timing added a register between the macro read and the
       compare, an update accepted three cycles before the compare would
       write on the read edge and leave X that no merge replaces, and a dirty
       EVICT accepted two cycles before would be matched by neither stage.
     - minor
     - Nothing is built, because no register is added and the slice keeps 5
       cycles. The specification states the rule that each added register
       needs one more merged update and one more line match.
     - slice:workload (result latency 5), signoff timing, both corners

None of the runs in the last column has been run at the time of writing. The
ECO runs for R5 are planned with the late change. While the specification was
written, one more case was found by reasoning and is not yet reviewed. A woken
core lookup that waits behind a system snoop which is not yet head could win
every replay, being older than the head, so that the head never runs. The
specification leaves such snoops out of the older-slot match, and
model:pipeline is to check that reading.
