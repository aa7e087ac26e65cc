=============
Design review
=============

This table keeps every fault found in the Danburite-SF plan, with the failing
case, its severity, the fix and its state, and the tests or runs that cover
it. R1 to R13 come from the first review of the plan and S1 to S6 from the
second, both made before design work. P1 to P9 are faults that the project's
own runs, benches and models found since. R14 to R17 and the smaller points
M1 to M5 come from a later review of the design as built, R18 and R19
from a review of the late change as rebuilt for the ECO's budget, and L1 to
L5 from a further review of the rebuilt late change. Each has a table of its
own at the end. A test named in the last column is one that exists
and drives the case. A figure names the run or commit that made it.

Test names are those of *Danburite-SF snoop filter* (section Verification):
slice:workload, ordering, pending, system_queue, backpressure, reset and
random with seeds 1 and 2, top:workload, filter, credits, ack_flood,
core_reset, fabric_reset, registers, random with seed 1, system_priority and
snoop_rate, and the Murphi models model:messages and model:pipeline with the switches of
*Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - R1
     - System snoop S1 on line X waits at the head of the system queue, and S2
       on line Y, with nothing pending, queues behind it. X retires and S1
       leaves, but S2 would only be woken by a retirement on Y, so it never
       replays and the snoop queue stops for every slice.
     - serious
     - Fixed. Every FILL and EVICT_DONE wakes each waiting slot on its line,
       and a head that follows one that left is woken at once.
     - slice:pending (a waiting head with snoops on other lines behind it),
       slice:system_queue, model:pipeline (every waiter has a wake-up
       coming)
   * - R2
     - Core 2's READ of X is in stage A while core 1's FILL of X, in the
       update register, retires the FILL entry that the READ matches. The
       wake only reaches slots that are already waiting, so the READ waits
       for ever and its credit is lost.
     - serious
     - Fixed. Stage A matches the table and the update register together,
       and an entry that the update retires counts as gone.
     - slice:ordering (R2 case), slice:pending, model:pipeline
   * - R3
     - A clean EVICT of X by core 3 is accepted in cycle N while a
       SNOOP_INVALIDATE of X is in stage A. The lookup was ordered first, so
       its compare in N+1 still hit core 3, against the next-cycle rule.
     - serious
     - Fixed. Updates are ordered before every lookup compared in N+1 or
       later. Stage B matches the line against the update register, where a
       dirty EVICT sends the lookup to wait, and merges the two latest
       updates.
     - slice:ordering (R3 case, clean and dirty, offsets -3 to +3),
       slice:random seeds 1 and 2, model:pipeline (next-cycle rule and
       unknown macro bits)
   * - R4
     - With 4 entries per core, core 0 has four READs open in slice 0 and one
       victim is dirty in the same set, so its EVICT needs a fifth entry.
       Either the FILL never comes or the EVICT waits for a credit with the
       FILL behind it, and no entry ever retires.
     - serious
     - Fixed by contract. A core counts a miss as two entries until it has
       sent its victim's EVICT or knows the victim is clean. The core port
       sends a dirty EVICT only with a credit left beside the one its queued
       lookup may need.
     - top:credits (the miss counted as two, CREDIT_WAIT). Neither model
       holds credits per core.
   * - R5
     - With the late change as first written, core 1 evicts dirty X, reads it
       again and fills way 1 in EM before its EVICT_DONE. Core 2's READ_UNIQUE
       of X reports core 1 in state 11 with the old way, and core 1 keeps X
       in EM while core 2 is granted it unique.
     - serious
     - Rule fixed in the specification. State 11 is reported only where that
       core's tag compare misses, so a live hit wins, and a core's own
       lookups still wait on its own EVICT entry. Built in the ECO design's
       RTL patch only, since the late change comes after closure.
     - slice:late_change on the ECO design (a live hit of the evicting core
       in another way and in the entry's own way), which fails with the
       priority reversed
   * - R6
     - Credits that the slice returned took 5 to 8 cycles to reach the top,
       so a core that kept the contract still waited and set the sticky
       error, and 4 system credits let only about 0.67 system snoops per
       cycle into a slice.
     - minor
     - Fixed. Core credits are counted at the core port, taken and returned
       as the port sends requests, with in-order sending per core and slice.
       Each slice has 8 system credits and 8 system slots.
     - top:credits, top:workload, slice:system_queue (credit count),
       model:pipeline (credits conserved)
   * - R7
     - ``result_ready`` is held low and the result queue fills, then an
       EVICT_DONE wakes 11 waiting lookups whose replays meet the full queue,
       and a result is lost with its snoops. Counting the waiters in
       ``lk_ready`` instead blocks a core's FILL behind its own READ.
     - serious
     - Fixed. A lookup or replay reserves a result-queue entry as it enters
       stage A and returns it if it goes to wait. Waiters hold no entry, and
       ``lk_ready`` counts only the pipeline.
     - slice:backpressure, top:ack_flood, model:pipeline (reservations never
       exceed the queue)
   * - R8
     - ``rst_n`` pulses alone in mid-traffic. The sweep clears every copy
       while core 2 still holds X in EM, so core 5's READ_UNIQUE of X snoops
       nobody and two cores hold X writable.
     - serious
     - Fixed. A core-domain reset alone discards the transactions in flight,
       as a stated contract, and starts broadcast mode until software sets
       FILTER_ENABLE after invalidating the caches.
     - top:core_reset, slice:reset
   * - R9
     - ``rst_n`` is low while the fabric runs. An AHB read of a core-domain
       counter holds HREADYOUT low through reset and sweep, and a handshake
       whose halves reset apart repeats the last write or ends the next read
       with stale data.
     - serious
     - Fixed. Each reset is synchronized into the other domain, both halves
       of every crossing reset together, and core-domain registers answer
       ERROR during the core reset and sweep.
     - top:core_reset, top:fabric_reset (a reset in the middle of a
       write-one-to-clear crossing), top:registers. The sign-off
       crossing check passes on the routed top (runs top-sc1 and top-s3).
   * - R10
     - The top's 4 registers, a 6- or 7-cycle slice and 3 registers for
       distance make 13 or 14 cycles from core request to snoop, over the
       bound of 12.
     - serious
     - Fixed. The top has no registers for distance, and the slice keeps 5
       cycles, which gives 9. See P1 for what this cost at placement.
     - top:workload (9 cycles, top bench, workload, seeds 1 to 6, commit
       9d51eb7), top:filter, slice:workload (5 cycles, commit a8bcca6). The
       routed top of run top-r16 meets setup at SS (+16.5 ps) and hold at FF
       (+7.6 ps) in its sign-off (run top-s5).
   * - R11
     - Sign-off adds ``macro_mw`` to the macro's Liberty power, which is
       about 3 mW for each clock that runs every cycle. With free-running
       clocks and 3 mW added, a macro draws about 9.2 mW and a slice 147 mW,
       and a wide M6 reservation band leaves a strap gap whose M5 drop alone
       exceeds the slice's 1%.
     - serious
     - Built. The macro clocks are gated by the read and by each macro's
       write enable, M6 is reserved in five bands of 7.92 um with straps on
       both sides, and the plan derives the analysed macro power, never below
       3 mW.
     - The floorplan check (band width, supply pins on M6), and the slice's
       sign-off (run slice-s4) with a drop of 0.56%. The top's drop was
       12.5% on VDD and 9.8% on VSS (run top-s3) against its 2%, and 1.53%
       and 1.58% on the new grid (run top-s5). The power figures are estimates on
       the typical-only macro model.
   * - R12
     - The plan wrote the period as 0.8889 ns, and an SDC at 888.9 ps is
       easier than both 1.125 GHz and the specification's 0.8888 ns.
     - minor
     - Fixed. The SDC period is 888.8 ps at both levels.
     - Every placement run (slice-p8, top-p10) and the sign-off runs
       slice-s4 and top-s3 time at 888.8 ps.
   * - R13
     - The north strip, two slices, a channel and the south strip need
       15 + 118 + 12 + 118 + 15 = 278 um before margins, against a die of
       about 275 um.
     - minor
     - Fixed. The die is derived from the placed parts and is now
       294.624 x 307.26 um with 29.43 um strips and 10.8 um channels.
     - The floorplan check, which holds the channel widths of the placed
       top
   * - S1
     - Stage B sends a system snoop to wait on a dirty EVICT of its line, but
       it had returned its credit in stage A, and the system snoop behind it,
       in stage A in that cycle, saw an empty queue and went ahead. The order
       broke, and a ninth snoop could arrive with all eight slots taken.
     - serious
     - Fixed. A credit returns only when a system snoop passes stage B. A
       replayed head keeps its slot until then. A snoop in stage A behind one
       that stage B sends to wait waits behind it, and a new snoop joins the
       queue whenever the queue holds anything, including a head in flight.
     - slice:system_queue (the case with the head at every slot, alone and
       with a snoop behind it), model:pipeline with
       ``FIX_CREDIT_AFTER_COMPARE`` off giving the counterexample
   * - S2
     - Core 3 holds its snoop channel until its SNOOP_ACK is accepted, but the
       in-order core port keeps that SNOOP_ACK behind core 3's READ. The READ
       cannot be sent while the slice's result queue is full, and the queue
       drains only when core 3 takes its snoop.
     - serious
     - Fixed. Each core port has an 8-entry lookup queue beside a separate
       update path, and each crossbar keeps a core's lookups and updates in
       separate buffers. Updates never wait behind lookups, and lookups never
       pass older updates of their core. Cores may stall snoops only until
       their own SNOOP_ACKs are accepted.
     - top:ack_flood, model:messages (updates pass queued lookups in the
       request channel)
   * - S3
     - Core 1 evicts dirty X, and before its EVICT reaches the slice, core 2's
       READ_UNIQUE of X is compared and snoops core 1. Core 1 no longer has X
       in its cache and answers as a miss, so core 2 reads stale data before
       the write-back lands.
     - serious
     - Handled by contract, no logic. Until its write-back completes, a core
       answers snoops to the evicted line from its write-back buffer. The
       model showed this is not enough. Once the buffer has given its data to
       an invalidating snoop, it answers later snoops without data and its
       write-back must not reach memory. The contract now says both.
     - model:messages, and its counterexamples with
       ``WRITE_BACK_ANSWERS_SNOOPS`` off and with
       ``WRITE_BACK_YIELDS_TO_INVALIDATE`` off. No bench run, since the
       behaviour is the core's, and the two traces are not yet top tests.
   * - S4
     - After a core-domain reset alone, FILTER_ENABLE in the fabric domain is
       still 1, so the core domain takes it back through the crossing after
       the sweep and filters with empty copies while cores still hold lines.
     - serious
     - Fixed. The core reset, synchronized into the fabric domain, clears
       FILTER_ENABLE and holds it clear, so broadcast mode lasts until
       software sets it again.
     - top:core_reset, top:registers
   * - S5
     - Core 1's READ of X is woken when core 4's FILL retires, but core 6's
       new READ of X reaches stage A first, finds no entry and takes a FILL
       entry, so core 1 waits again. With round-robin replay this can repeat
       without end.
     - serious
     - Fixed. Woken slots and the system head are replayed oldest first
       through an age matrix, and a new lookup whose line matches an older
       waiting slot waits behind it with its woken bit set. This leaves the
       weakness of P4.
     - slice:pending (age-ordered rounds and the model's pattern),
       model:pipeline with ``FIX_REPLAY_BY_AGE`` off giving the
       counterexample
   * - S6
     - If placed timing added a register between the macro read and the
       compare, an update accepted three cycles before the compare would
       write on the read edge and leave X that no merge replaces, and a dirty
       EVICT accepted two cycles before would be matched by neither stage.
     - minor
     - Not built, because no register is added and the slice keeps 5 cycles.
       The specification states the rule that each added register needs one
       more merged update and one more line match.
     - slice:workload (result latency 5, commit a8bcca6), run slice-p8
       (stage B +135 ps at placement)
   * - P1
     - The top's crossbar timing across the die. In run top-p3 each slice's
       arbiter gathered requests from both core strips, about 250 um apart,
       with logic on both sides of the long wire. The worst path, from core
       5's lookup queue to slice 0's lookup register, arrived at 2,433 ps,
       and WNS was -1,601 ps at SS.
     - serious
     - Fixed at placement. Every strip-crossing signal leaves a register and
       runs against credits for a buffer at its far end, and the arbiters sit
       with the crossbar registers (commit a39f98b, -850 ps on the old slice
       views). Unit fences, a repeater-only channel and a repair stage
       followed (commit 81803ba).
     - Run top-p10, +26.3 ps at placement with ideal clocks. The routed top
       of run top-r16 meets setup at SS (+16.5 ps) and hold at FF (+7.6 ps)
       in its sign-off (run top-s5), and flat timing of both levels (run
       flat-3) meets setup and hold.
   * - P2
     - The single in-order snoop queue limited throughput. In top:workload
       (commit daeb5ea) the head waited for crossbar space in 1,065 of
       2,000 cycles while no slice held ``lk_ready`` low, and the filter took
       3,741 lookups per 1,000 cycles against 3,960.
     - serious
     - Fixed. One 32-entry ring per slice in the two macros, read-ahead, a
       send register per strip, and priority for a ring with 24 or more
       snoops (commit d200b31).
     - top:workload, 3,985 with seed 1 and 3,974 to 3,985 over seeds 1 to 6,
       each the mean of 8 windows from empty caches with each core's lines
       in address order (top bench, workload,
       seeds 1 to 6, run thru-4, commit 97bbaec). One window of the bench of
       commit 9d51eb7 gave 3,923 to 3,978, short of 3,960 with four seeds.
   * - P3
     - An AHB transfer begun in the first fabric cycle after ``fabric_rst_n``
       rises was lost, because the register block was still held by its
       synchronized reset (top:fabric_reset failed at commit daeb5ea).
     - serious
     - Fixed. The register block takes an address phase while its
       synchronized reset is asserted. Fabric-domain registers are served
       from the first edge, and core-domain registers answer ERROR at the
       first two (commit d200b31).
     - top:fabric_reset, which accesses fabric-domain registers from the
       first edge and expects ERROR from core-domain registers at the first
       two (passes at commit 9d51eb7).
   * - P4
     - A lookup that waits behind an older waiter with no entry on the line
       (an older woken slot, or the system head while its replay is in
       flight) is replayed every other cycle until that waiter passes, and
       new lookups enter the slice at most every other cycle meanwhile.
     - minor
     - Open. Bounded, and a loss of throughput only. The proposed fix, copying
       the older waiter's woken bit and waking the waiters on a head's line
       as it passes stage B, is not built.
     - slice:pending (lookups behind an older woken waiter, result cycles
       checked). model:pipeline reached the state only with cover statements
       that are not kept. Its cost is not measured on its own.
   * - P5
     - The slice placed at 61.1% in 110.16 x 118.8 um (run slice-p6) against
       the specification's 53%. A trial outline of 126.9 um reached 53% and
       missed setup by 44.8 ps in the stage A line match, the stage B
       compare and the system queue's slot write.
     - serious
     - Fixed. Per-strip compare copies, one stage A line compare against the
       update, registered slot positions in the system queue, a thermometer
       count in the result queue and a registered ``rst_n`` (commit
       a7365e9), with a 125.712 x 118.8 um outline.
     - Run slice-p8, 53.1% and +51.3 ps at placement, and the floorplan
       check. All slice runs pass on the changed RTL.
   * - P6
     - The last flop of a scan chain is whichever one placement puts last,
       often one that reset does not clear, so the four-state reset check saw
       ``scan_out`` unknown after reset.
     - minor
     - Fixed. Each scan output is driven through an AND gate with
       ``scan_en`` and is 0 outside shift (commit 7452926).
     - The four-state reset check and the scan shift bench on the placed
       slice. The floorplan check follows each chain through the gate, and a
       DEF with the gate's ``scan_en`` pin cut fails it.
   * - P7
     - A system snoop takes no entry, so a core's lookup of the same line
       compared just after it can be granted before the system snoop has
       completed (found with model:messages).
     - serious
     - Handled by contract. The coherence controller orders a system snoop
       against a core lookup compared after it on the same line.
     - Contract only. model:messages leaves this order to the controller and
       does not check what the external agent holds.
   * - P8
     - Counting system snoops queued behind the head as older waiters lets a
       woken core lookup behind such a snoop be replayed every cycle and,
       being older than the head, win every replay, so the head never runs.
     - serious
     - Fixed in the RTL. Only the system head counts as an older waiter. The
       pipeline model counts the same since commit 13e4665.
     - slice:system_queue (a core READ behind a waiting head on its line,
       new snoops while the head is in flight), slice:pending, and
       model:pipeline (pass, 197,011 states, commit 13e4665). The model holds
       one slot per core and 2 system slots, and a copy with 3 system slots,
       run once, passed too.
   * - P9
     - The top synthesized to 41,440 cells (commit d200b31) against the
       plan's 14,000 and the sign-off bound of 42,000, 1.5 times the top's
       28,000.
     - minor
     - Open as a departure from the first estimate. The planned size is now
       42,000 cells with the sign-off bound at 63,000, and the top counts
       41,401 cells on its current RTL, the reset-gated ready outputs
       included.
     - Run cells-2 (``make top-cell-units``, commit 6d03985), with the count
       by unit in *Danburite-SF snoop filter*, section Cells.

The restructured top (credits and buffers at the crossbars, one ring per slice
and the two-entry dispatch) changes the architecture. The review of the design
as built read it through the specification, the interface and this table,
with only parts of the RTL.


Review of the design as built
=============================

This review read the requirements, the specification, the interface and the
table above as they stood after the first full pass, with parts of the
pending table, reset synchronizer and register block RTL. It looked for faults
in the restructured top and in the late change. R14 and R15 concern the late
change, fixed in the ECO design's patch, and R16 and R17 the resets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - R14
     - Late change. Core 1's dirty EVICT of X is accepted in cycle C-1 while
       core 2's READ_UNIQUE of X is in stage A, which finds no entry yet. In
       C stage B merges I into core 1's way and the compare misses, and with
       the late change the lookup no longer waits, so core 1 is reported in I
       and core 2 reads stale memory. The other way round, an EVICT_DONE
       accepted in C-1 still looks like an open entry to stage A, so core 1
       is reported in state 11, against the next-cycle rule.
     - serious
     - Fixed in the ECO design. Stage A carries an evicting flag per core,
       and stage B corrects it by its line match against the update
       register: another core's dirty EVICT sets it, that core's EVICT_DONE
       clears it. The first patch carried the way as well, which the rebuilt
       patch drops (R19).
     - slice:late_change on the ECO design (EVICT and EVICT_DONE at offsets
       -3 to +3 against a core lookup and a system snoop, and against a
       replay), model:pipeline_late and its ``FIX_EVICTING_IN_STAGE_B``
       counterexample. The run passed in the ECO slice's sign-off (run
       eco-s1) on the first patch's RTL and routed netlist. The same cases,
       generated again on the rebuilt rule with state 11 in way 0, are rerun
       on the rebuilt patch in runs eco-f7 and eco-f8, and the model at
       commit 0b3d649.
   * - R15
     - Late change. Core 1 evicts dirty X and reads it again, so its READ
       waits on its own EVICT entry for a whole write-back. Core 2's READ of
       X then finds an older waiter, waits with its woken bit set and is
       replayed every other cycle. A second such source fills stage A in
       every cycle, ``lk_ready`` falls, and the system port stops for every
       slice.
     - serious
     - Fixed in the ECO design. In the first patch a waiting slot counted as
       an older waiter only while it was woken or being woken, which needed
       the update's line compare. In the rebuilt patch a slot is no older
       waiter while its core has an EVICT entry on the line in the table and
       the update register holds no EVICT_DONE of that core (R18).
     - slice:late_change on the ECO design (core 1 re-reads its evicted line
       beside cores 2 and 3 and a system snoop, and a woken slot on its own
       EVICT entry beside a new READ), model:pipeline_late and its
       ``FIX_OWN_EVICT_NOT_OLDER`` counterexample. The run passed in the ECO
       slice's sign-off (run eco-s1) on the first patch. The cases are rerun
       on the rebuilt rule in run eco-f7, and the model at commit 0b3d649.
   * - R16
     - ``rst_n`` is low for less than a fabric period, between two fabric
       edges. The core domain resets and sweeps, but the fabric domain's
       synchronizer never sees the reset, so FILTER_ENABLE stays 1 and
       filtering resumes with empty copies while core 2 still holds X in EM.
     - serious
     - Fixed at commit 2cbc65a. The interface states a minimum low time for
       both reset pins (three fabric periods), and after a core reset the
       core domain stays in broadcast mode until it has seen FILTER_ENABLE
       at 0 with the sweep done.
     - top:short_resets (``rst_n`` low for one core cycle between two fabric
       edges, ``fabric_rst_n`` low between two fabric edges in traffic, and
       across one fabric edge with a CONTROL write that must answer ERROR).
       The run fails on the RTL before the fix.
   * - R17
     - ``rst_n`` falls just after clock edge 0. The synchronized reset is low
       from edge 1, but the ready registers fall only at edge 2, so a
       SNOOP_ACK offered at edge 2 is accepted while the logic behind the
       port is in reset, and is lost.
     - moderate
     - Fixed at the top's ports at commit 2cbc65a: ``coreN_req_ready`` and
       ``sys_snp_ready`` are their ready registers gated by the synchronized
       core reset, and the register block answers ERROR to any transfer
       sampled while its synchronized reset is asserted. Fixed at the
       slice's ports at commit 9425b67, in the closed design and so in the
       ECO design: ``lk_ready`` and ``up_ready`` are their ready registers
       ANDed with ``rst_n`` and the slice's reset register. The path from
       ``rst_n`` to the ready pins gets a budget of 150 ps of the period (see
       *Danburite-SF snoop filter*, section Slice port budgets).
     - top:reset_edges (a READ and a SNOOP_ACK at two core ports, a system
       snoop and an AHB read of a core-domain register, each offered at the
       first edge of the synchronized reset; the run fails on the RTL before
       the fix). slice:reset offers a READ and a dirty EVICT from the first
       edge that samples ``rst_n`` low and fails any run in which a ready is
       1 at such an edge, reading the readies at the rising edge. It passes
       on the RTL and the netlists of both designs in run rel4 and fails on
       the closed slice's RTL before the fix (run reset-old: run
       test=reset fails at cycle 1548, "lk 1/0 up 1/1"). ``make port-reset``
       and ``make eco-port-reset`` (tests/port_reset) check the same around
       twelve resets of one to six edges: they pass on the RTL, the
       synthesized and the placed netlists of both designs and fail on the
       RTL before the fix, with 12 transfers taken at 12 resets.
   * - M1
     - No contract bounded ``result_ready``. A controller that holds a lane
       low until the system port takes its next snoop deadlocks once that
       slice's ring is full, and nothing said what backs up meanwhile.
     - minor
     - Fixed in the interface. Section Held result lanes (under Results and
       snoops) gives what backs up and what still moves, with bounds that a
       testbench can check, and contract 13 keeps the controller from
       waiting on the system port or another lane before it takes a lane.
     - top:credits (lane 0 held, 48 system snoops for slice 0 taken against
       38 to 56, those for slice 1 not held up, ``sys_snp_ready`` low from
       then on, commit eeeeedb), top:ack_flood (lanes held while SNOOP_ACKs
       must pass), slice:backpressure. The bound of two results taken past a
       held lane is not checked on its own.
   * - M2
     - A write-back cancelled by an invalidating snoop must still send
       EVICT_DONE, and the interface did not say when, or what the filter
       does until then.
     - minor
     - Fixed in the interface. Contract 8 has the core send EVICT_DONE once
       the controller has dropped or completed the write-back, without
       waiting for its own lookups. A row of the table of requests that meet
       on one line says that the EVICT entry, its waiters and the core's
       credit stay until then.
     - top:snoop_rate holds core 0's EVICT_DONE for 1,000 cycles with a
       system snoop waiting on the entry (commit eeeeedb), and the top
       bench fails any result that shows a core's copy past its open EVICT
       entry. model:messages with
       ``WRITE_BACK_YIELDS_TO_INVALIDATE``. The snoop that cancels the
       write-back is the core's behaviour, and no top test drives it.
   * - M3
     - The rate of the system port beside a busy core was not measured,
       while ``sys_snp_ready`` falls for every slice when any one ring is
       nearly full.
     - minor
     - Measured, and the effect is stated in the interface (section System
       port rate). A core busy on one slice costs the port nothing with the
       snoops spread, and 11% with every snoop on its slice. A system snoop
       that waits on a FILL or EVICT entry stops the port for every slice
       about 165 snoops later, until the entry retires. This stays as a
       weakness, and the design is not changed.
     - top:snoop_rate, 1,000, 1,000, 888, 166 and 165 system snoops per
       1,000 cycles (commit eeeeedb), and top:system_priority. The run
       failed, as it must, on copies of the RTL whose port stops at 3 stored
       snoops (788 on the busy slice) or at 1 (about 500 in the first three
       rows), and on one whose port never stops, which loses results. The
       copies are not kept.
       Its check that ``sys_snp_ready`` falls in the third row was not seen
       to fail on its own, because a port that never stops overruns the ring
       and the scoreboard fails first.
   * - M4
     - The routed slice (52.96%, run slice-s4) leaves about 500 cells of room
       for the late change.
     - minor
     - Open, for the ECO. It must add or remove fewer than 2% of the slice's
       instances, fewer than about 540 of the 26,900 routed cells. Below
       53.5% the core of 14,613 um2 has about 79 um2 left, some 530 cells of
       the slice's average size.
     - None yet. The ECO's own sign-off will count it.
   * - M5
     - The interface rows that make a lookup wait on any EVICT entry change
       with the late change.
     - minor
     - Closed. Every such row of the interface now says which design it
       holds for, and gives the ECO design's outcome beside the closed
       design's (L4 below).
     - The rows' ECO outcomes are those that slice:late_change drives (runs
       eco-f7 and eco-f10). The closed design's rows keep their own tests.


Review of the rebuilt late change
=================================

This review read the requirements and the plan after the late change was
rebuilt to fit the ECO's limits: state 11 in way 0, the older-waiter rule of
R15 decided without the update's line compare, and eight evicting flags at
stage B and at stage C. It showed no serious fault. It worked through, with
no fault found, the evicting flag with a dirty EVICT or EVICT_DONE at every
offset from -3 to +3 around a core lookup, a system snoop and a replay, a
FILL retiring a waiter's entry beside a new lookup, two cores with EVICT
entries on one line, a core's own re-read, and deadlock and starvation. It
could not settle the rebuilt patch's instance count from the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - R18
     - Core 1 waits on its own dirty EVICT of X. Core 1's EVICT_DONE of X is
       accepted in cycle 200, and core 4's READ_UNIQUE of X is in stage A in
       201 with the EVICT_DONE in the update register. The wait decision and
       the evicting flag take the entry as gone, but an exemption read from
       the table alone still sees it, so core 4 passes core 1's slot, which
       is woken at the end of 201. Core 1 then waits a whole miss of core 4,
       against the older-waiter order that the interface gives and the slice
       bench checks.
     - moderate
     - Fixed in the rebuilt patch's specification. The slot is exempt only
       while its core has an EVICT entry on the line and the update register
       holds no EVICT_DONE of that core, a decode of the update's core and op
       with no line compare. The order is thus kept only when the EVICT_DONE
       is accepted in the cycle before the lookup's stage A, and not when it
       is accepted in the cycle of that stage A (L3). An EVICT_DONE for
       another line makes the slot count for one cycle, which costs a core
       lookup one replay and a system snoop more (L1).
     - slice:late_change (the case of the review, with core 4's READ_UNIQUE
       and with a system snoop in stage A in N+1, and core 1's EVICT_DONE of
       another line with core 4's one replay). The slice bench's own order
       check now applies the rule at the lookup's stage A. model:pipeline_late
       and its ``FIX_EXEMPTION_SEES_EVICT_DONE`` counterexample (commit
       0b3d649). Run eco-f7 on the rebuilt patch. A copy of its RTL with the
       exemption read from the table alone fails slice:late_change.
   * - R19
     - Core 1 evicts dirty X from way 2, and core 4's READ of X is compared
       while the write-back is pending. The interface, the plan's example,
       the reference model and the benches' checkers of the first patch
       expect core 1 in state 11 and way 2, and the rebuilt rule reports way
       0. No function is lost: the top copies the way through, the snoop
       carries the line address, and no SNOOP_ACK names a line that is I in
       the cache.
     - minor
     - Fixed. The interface rows, the example, the reference models and the
       checkers give state 11 in way 0, and the core matches such a snoop by
       its line and ignores the way. The rebuilt RTL keeps no way in the
       slot's id field and has no way registers.
     - slice:late_change (EVICTs from every way, each reported in way 0), the
       slice bench's own checker in every run, top:filter (state 11 in way 0
       at the core ports). Runs eco-f7 and eco-f8.


Further review of the rebuilt late change
=========================================

A further review read the requirements and the changed specification and
interface only, after the R18 and R19 fixes. It showed no serious fault. Its
points are all about what the documents claim. The ECO's RTL and its instance
budget are settled, so none of them changes the RTL. Where the fix is a rule
stated again, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix and state
     - covered by
   * - L1
     - Core 1 waits on its own EVICT entry on X, and its EVICT_DONE of Y is
       accepted in 199. System snoop S1 of X is in stage A in 200 with the
       system queue empty, counts core 1's slot as an older waiter and
       becomes the head. S2 and S3, to lines with nothing pending, reach
       stage A in 201 and 202 and queue behind it. S1 is replayed in 203, so
       the three are compared in 204, 208 and 212 instead of 201, 202 and
       203, and S3 is 9 cycles late. Core 4's READ of X in stage A in 201
       instead waits behind the head, finds it still in flight on its replay
       in 204 and passes only in 206, 5 cycles late. The specification
       bounded this by one replay per EVICT_DONE and by
       ``PENDING_PER_CORE``, but core 1 reuses its entries.
     - moderate
     - Rule stated again, no RTL change. The interface (section Late change)
       gives the cost exactly: the held system snoop becomes the head, later
       system snoops of the slice are compared 4 cycles apart behind it, and
       core lookups of its line replay behind it. The wrong bound is out of
       the specification. The comment at the exemption in the ECO's RTL
       still gives it, and stays, since the RTL does not change.
     - slice:late_change, the review's two cases with exact result cycles
       (S1, S2 and S3 compared 3, 6 and 9 cycles late, core 4's READ 5
       cycles late), which the case generator also holds the reference model
       to. Run eco-f10.
   * - L2
     - The interface said that a lookup held for one cycle is replayed two
       cycles later and its result comes two cycles late, but a system snoop
       that becomes the head is replayed three cycles later by the
       specification's rule for a new head.
     - minor
     - Rule stated again. The interface gives two cycles for a core lookup
       and three for a system snoop, and the specification's rule for a new
       head says that it takes precedence over the rule for a woken lookup.
     - slice:late_change (S1 of L1, compared 3 cycles late). Run eco-f10.
   * - L3
     - Core 1's EVICT_DONE of X is accepted in 200, and core 4's READ_UNIQUE
       of X is in stage A in 200. The table still holds the entry and the
       update register holds no EVICT_DONE, so core 1's slot is exempt. Core
       4 takes its FILL entry at the end of 200 and is compared in 201 with
       core 1 in I. Core 1 is woken at the end of 201, is replayed in 203,
       finds core 4's FILL entry and waits for core 4's whole miss. The
       interface allows this, but the specification claimed the order was
       kept at the cycle in which the entry retires.
     - minor
     - Rule stated again. The specification and R18 above now say that the
       order is kept only when the EVICT_DONE is accepted in the cycle before
       the lookup's stage A, with this case as the example of the cycle in
       which it is not.
     - slice:late_change (the review's case: core 4 first, exact, with core 1
       in I, and core 1's result showing core 4's FILL). Run eco-f10.
   * - L4
     - The interface still stated closed-design rules without saying so. The
       row on a write-back cancelled by an invalidating snoop had every
       lookup of the line wait and a waiting system snoop hold up the later
       ones, and section System port rate had system snoops wait on EVICT
       entries, with the row for core 0's held EVICT_DONE. In the ECO design
       a system snoop never waits on an EVICT entry. M5 was still open.
     - minor
     - Fixed in the interface. The row on the cancelled write-back gives the
       closed design's outcome and the ECO design's beside it, and section
       System port rate says that its table is the closed design's and that a
       held EVICT_DONE does not stop the port in the ECO design. M5 is
       closed.
     - slice:late_change (system snoops that report an EVICT entry as 11
       without waiting, at every offset). The top bench's snoop_rate run
       passed on the ECO design in run eco-f8, but its figures were not
       recorded, so the held EVICT_DONE has no ECO figure.
   * - L5
     - With the credits bypassed, as in the slice bench, a core whose slots
       are all in use, one of them an EVICT entry on X, sends a READ of X.
       The READ finds no free slot, goes on without an entry, and its own
       field shows 11, against the interface's claim that it never does.
     - minor
     - Rule stated again. The interface says "with the contracts kept" and
       gives this exception.
     - None. The reference model treats a lookup without a free slot as a
       broken contract and gives no result, so no case drives it.
