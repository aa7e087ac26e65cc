======================
Danburite-SF interface
======================

The filter is seen through the ports of its top level, ``snoop_filter``. Each
of the eight cores has a request channel into the filter and a snoop channel
out of it. The coherence controller sends external snoops on the system snoop
port and takes one result per lookup on the four lanes of the result port.
Software reaches the registers over AHB-Lite. Inside, the top talks to the
four copies of ``filter_slice`` over the slice ports, which are listed here
too because the slice has a bench of its own. All field layouts come from the
package ``sf_pkg``. How the filter works, and the cycle rules of the slice's
pending table, are given in *Danburite-SF snoop filter*.


Ports
=====

Top ports
---------

Every core-domain port is sampled and driven on the rising edge of ``clk``,
and every ``ahb_`` port on the rising edge of ``fabric_clk``. The budget is
the external delay that the specification allows in ``func`` mode, for inputs
and outputs alike.

=============================  ====  =====  ==========  =========  ======
port                           dir   width  clock       side       budget
=============================  ====  =====  ==========  =========  ======
``clk``                        in    1                  east
``rst_n``                      in    1      async       east
``fabric_clk``                 in    1                  east
``fabric_rst_n``               in    1      async       east
``scan_en``                    in    1                  east
``test_mode``                  in    1                  east
``scan_in``                    in    20     per chain   east
``scan_out``                   out   20     per chain   east
``coreN_req_valid``            in    1      clk         N or S     360 ps
``coreN_req_ready``            out   1      clk         N or S     360 ps
``coreN_req_data``             in    48     clk         N or S     360 ps
``coreN_snp_valid``            out   1      clk         N or S     360 ps
``coreN_snp_ready``            in    1      clk         N or S     360 ps
``coreN_snp_data``             out   44     clk         N or S     360 ps
``sys_snp_valid``              in    1      clk         east       445 ps
``sys_snp_ready``              out   1      clk         east       445 ps
``sys_snp_data``               in    64     clk         east       445 ps
``result_valid``               out   4      clk         east       445 ps
``result_ready``               in    4      clk         east       445 ps
``result_data``                out   192    clk         east       445 ps
``ahb_hsel``                   in    1      fabric_clk  east       900 ps
``ahb_haddr``                  in    12     fabric_clk  east       900 ps
``ahb_htrans``                 in    2      fabric_clk  east       900 ps
``ahb_hwrite``                 in    1      fabric_clk  east       900 ps
``ahb_hsize``                  in    3      fabric_clk  east       900 ps
``ahb_hwdata``                 in    32     fabric_clk  east       900 ps
``ahb_hready``                 in    1      fabric_clk  east       900 ps
``ahb_hreadyout``              out   1      fabric_clk  east       900 ps
``ahb_hresp``                  out   1      fabric_clk  east       900 ps
``ahb_hrdata``                 out   32     fabric_clk  east       900 ps
=============================  ====  =====  ==========  =========  ======

N runs from 0 to 7. Core ports 0 to 3 are on the north edge and 4 to 7 on the
south edge. Result lane s belongs to slice s and uses ``result_valid[s]``,
``result_ready[s]`` and ``result_data[48*s +: 48]``. Scan chain
``scan_in[4*s+c]`` to ``scan_out[4*s+c]`` is chain c of slice s, chains 16 to
18 are the top's core-domain chains and chain 19 is its fabric-domain chain.
Every ``scan_out`` bit is 0 while ``scan_en`` is 0.

Slice ports
-----------

The slice has one clock, and its ``rst_n`` is synchronous, driven by the
top's core-domain reset synchronizer. All slice pins are on one edge, the
north edge as drawn (the top mirrors slices 2 and 3 so that their pins face
south).

=================  ====  =====  ============================================
port               dir   width  content
=================  ====  =====  ============================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, active low
``scan_en``        in    1
``test_mode``      in    1
``scan_in``        in    4      chains 0 to 3
``scan_out``       out   4      chains 0 to 3, 0 while ``scan_en`` is 0
``lk_valid``       in    1
``lk_ready``       out   1
``lk_data``        in    52     ``lookup_t``
``up_valid``       in    1
``up_ready``       out   1
``up_data``        in    48     ``update_t``
``rs_valid``       out   1
``rs_ready``       in    1
``rs_data``        out   84     ``slice_result_t``
``credit_valid``   out   1      one system-snoop credit returned this cycle
=================  ====  =====  ============================================

Every slice output but the two readies comes from a flop, and ``lk_valid``,
``lk_data``, ``up_valid`` and ``up_data`` go straight into flops.
``lk_ready`` and ``up_ready`` are their flops ANDed with ``rst_n`` and the
slice's reset register, so both are 0 at every edge that samples ``rst_n``
low. ``rs_ready`` passes one mux level, which selects the next value of the
``rs_`` register, and ``rst_n`` also gates the reset of the port flops.


Handshakes and flow control
===========================

Every channel with ``_valid`` and ``_ready`` moves one item at a rising clock
edge at which both are 1. The sender keeps valid high and the data unchanged
from the cycle in which it raises valid until the transfer. The receiver may
raise or lower ready in any cycle, and the sender must not wait for ready
before it raises valid. The four result lanes are independent channels.
``credit_valid`` has no handshake and returns one credit in each cycle in
which it is 1.

No port accepts a transfer while the logic behind it is in reset. Each ready
output of the top is its register gated by the synchronized reset of the
logic behind it, and `Resets`_ gives the edges. Outside reset, each ready
behaves as follows.

=======================  ==================================================
ready                    when it is 1
=======================  ==================================================
``coreN_req_ready``      A register. It is 0 from the cycle after a
                         request finds no place in the core port until the
                         cycle after that request is placed. An update
                         finds no place while its slice has no free place in
                         the crossbar's update buffer, a dirty EVICT also
                         while no spare pending credit is left, and a lookup
                         while the port's 8-entry lookup queue is full.
                         Lookups that wait for a credit or a buffer place
                         join the queue without holding the port.
``sys_snp_ready``        A register. It is 1 in cycle t+1 exactly when the
                         core domain is ready and, in cycle t, every
                         slice's ring in the snoop queue held at most 29
                         stored snoops (of 32), whatever the slice of the
                         snoops that arrive.
``coreN_snp_ready``,     Set by the core and the coherence controller,
``result_ready``         within the contracts below.
``lk_ready``             A register. It is 1 in cycle t+1 exactly when, at
                         the end of cycle t, fewer than two accepted lookups
                         are still waiting to enter stage A, counting the
                         lookup of cycle t as accepted whenever ``lk_ready``
                         was 1 in t, whether or not one was offered. A
                         replay and a lookup that can reserve no result-queue
                         entry both keep the input stage waiting.
``up_ready``             Always 1, so a slice never stalls an update.
``rs_ready`` (top)       A register in the dispatch, 1 when, after this
                         cycle, the lane register and its skid hold at most
                         one lane and the snoop queue at most one result.
=======================  ==================================================

The slice returns exactly one credit for each system snoop, with
``credit_valid`` in the cycle after the snoop passes stage B without going
back to wait, and at most one credit per cycle.

System port rate
----------------

``sys_snp_ready`` looks at all four rings at once, because the slice of an
arriving snoop is known too late. A slice that takes system snoops more
slowly than they arrive for it therefore stops the port for every slice once
its ring holds 30 snoops. From then on the port accepts, on average, r / f
snoops per cycle (never more than one), where r is the rate at which that
slice takes system snoops and f is the share of the offered snoops that go to
it. Snoops for the other slices wait at the port meanwhile, although their
rings have room.

A busy core costs the port little. While a ring holds 24 or more snoops, the
crossbar gives the system at least 8 of every 9 lookups that its slice takes,
so a slice whose results leave at once takes at least 8 system snoops in every
9 cycles while its ring stays that full, whatever the cores send. The port
slows further only when a slice's results cannot leave (its lane held, see
`Held result lanes`_, or its snoops held by a core within contract 1), or when
a system snoop waits on a FILL entry or, in the closed design, on an EVICT
entry. System snoops keep their order in each slice, so every later snoop for
that slice waits behind the waiting one. The slice takes no more once its 8
system credits are held, its ring fills, and the port stops until the entry
retires.

The top bench's run snoop_rate measures this with one busy core. Core 0 sends
READs to slice 1 as fast as its credits allow, and the system port offers a
snoop in every cycle, to lines that no core holds. Each row counts the system
snoops accepted over 2,000 cycles, or over 1,000 in the last two rows, in which
one system snoop waits on an entry of core 0 whose FILL or EVICT_DONE the core
holds back for the whole window.

====================================  ==============  ==============  =================
case                                  system snoops   core 0 results  ``sys_snp_ready``
                                      per 1,000       per 1,000       low
                                      cycles          cycles
====================================  ==============  ==============  =================
no core traffic, all snoops to        1,000           0               0 of 2,000 cycles
slice 1
core 0 busy on slice 1, snoops        1,000           240             0 of 2,000 cycles
spread over all slices
core 0 busy on slice 1, all snoops    888             111             222 of 2,000 cycles
to slice 1
core 0's FILL held, snoops spread     166             none sent       833 of 1,000 cycles
over all slices
core 0's EVICT_DONE held, snoops      165             none sent       834 of 1,000 cycles
spread over all slices
====================================  ==============  ==============  =================

The figures come from the top bench, run snoop_rate at commit eeeeedb.
The run fails when either of the first two rows gives fewer than 990 snoops
per 1,000 cycles or lowers ``sys_snp_ready`` at all, when the third gives
fewer than 880 or never lowers it, and when any result or snoop is wrong.
The last two rows are measured and not bounded, because they depend on how
long the core holds the entry. In both, the port stopped about 165 snoops
after the waiting one, when ring 2 was full, and stayed low until the entry
retired. With snoops spread evenly, any FILL or write-back that keeps a
system snoop waiting for more than about 170 cycles therefore stops the
system port for every slice.

The table is the closed design's. In the ECO design a system snoop never waits
on an EVICT entry, so a held EVICT_DONE does not stop the port. A system snoop
there waits on FILL entries and behind older waiters on its line (see `Late
change`_). The top bench's snoop_rate run passed on the ECO design in run
eco-f8, but its figures were not recorded, so the last row has no ECO figure.


Encodings
=========

States and ops
--------------

=====  ========  ===============================================
code   state     meaning
=====  ========  ===============================================
00     I         not held
01     S         shared, clean
10     EM        exclusive or modified
11     EVICTING  the core has a dirty line of this address on its
                 way to memory. Produced only by the ECO design
                 (see `Late change`_), and treated as not S by the
                 snoop rule
=====  ========  ===============================================

====  ==============================  =========================  ==================
code  core request op (3 bits)        lookup op (2 bits)         update op (2 bits)
====  ==============================  =========================  ==================
0     ``REQ_NONE`` (invalid)          ``LK_READ``                ``UP_FILL``
1     ``REQ_READ``                    ``LK_READ_UNIQUE``         ``UP_EVICT``
2     ``REQ_READ_UNIQUE``             ``LK_SNOOP_SHARED``        ``UP_EVICT_DONE``
3     ``REQ_FILL``                    ``LK_SNOOP_INVALIDATE``    ``UP_SNOOP_ACK``
4     ``REQ_EVICT``
5     ``REQ_EVICT_DONE``
6     ``REQ_SNOOP_ACK``
7     ``REQ_RESERVED`` (invalid)
====  ==============================  =========================  ==================

The top maps each core request to one lookup or one update with the same name.
A system snoop becomes ``LK_SNOOP_INVALIDATE`` when its invalidate bit is 1
and ``LK_SNOOP_SHARED`` otherwise. A request with op 0 or 7 is dropped at the
core port and sets that core's BAD_OP bit.

Core request, 48 bits
---------------------

=======  ===========================  ============  =================================
bits     READ, READ_UNIQUE            EVICT         FILL, EVICT_DONE, SNOOP_ACK
=======  ===========================  ============  =================================
2:0      op                           op            op
40:3     line (PA[43:6])              line          line
42:41    id[1:0]                      way           way
43       id[2]                        dirty         FILL and SNOOP_ACK: state[0]
44       ignored                      ignored       FILL and SNOOP_ACK: state[1]
47:45    reserved, ignored            reserved,     reserved, ignored
                                      ignored
=======  ===========================  ============  =================================

A READ or READ_UNIQUE carries the core's 3-bit request id in bits 43:41. A
FILL carries the granted state, S or EM. A SNOOP_ACK carries the core's new
state, I, S or EM. EVICT_DONE carries the way, and the filter ignores its
bits 44:43. Bits of the line address give the slice (bits 4:3 of the request,
PA[7:6]), the set (bits 10:5, PA[13:8]) and the tag (bits 40:11,
PA[43:14]).

System snoop, 64 bits
---------------------

=======  ==============  ==================================================
bits     field           meaning
=======  ==============  ==================================================
0        invalidate      1 for SNOOP_INVALIDATE, 0 for SNOOP_SHARED
8:1      tag             returned in the result lane's id field
46:9     line            PA[43:6]
63:47    reserved        ignored
=======  ==============  ==================================================

Slice lookup, ``lookup_t``, 52 bits
-----------------------------------

=======  ==========  ========================================================
bits     field       meaning
=======  ==========  ========================================================
3:0      source      core 0 to 7, or 8 (``SOURCE_SYSTEM``) for the system
                     snoop port
11:4     id          the core's request id in bits 2:0 (bits 7:3 zero), or
                     the system snoop's tag
13:12    op          lookup op
51:14    line        line address
=======  ==========  ========================================================

Slice update, ``update_t``, 48 bits
-----------------------------------

=======  ==========  ========================================================
bits     field       meaning
=======  ==========  ========================================================
2:0      core        the core that sent the update
4:3      op          update op
6:5      way         the core's way
8:7      state       FILL and SNOOP_ACK only
9        dirty       EVICT only
47:10    line        line address
=======  ==========  ========================================================

The slice ignores a field that its op does not use.

Slice result, ``slice_result_t``, 84 bits
-----------------------------------------

=================  ==========  ==============================================
bits               field       meaning
=================  ==========  ==============================================
3:0                source      as in the lookup
11:4               id          as in the lookup
13:12              op          as in the lookup
14+4k+1 : 14+4k    way         core k's way (k = 0 to 7)
14+4k+3 : 14+4k+2  state       core k's state
83:46              line        as in the lookup
=================  ==========  ==============================================

Result lane, ``lane_t``, 48 bits
--------------------------------

=================  ==========  ==============================================
bits               field       meaning
=================  ==========  ==============================================
3:0                source      core 0 to 7, or 8 for a system snoop
11:4               id          request id (zero-extended) or system tag
13:12              op          lookup op
14+4k+1 : 14+4k    way         core k's way (k = 0 to 7)
14+4k+3 : 14+4k+2  state       core k's state
46                 broadcast   1 when the lookup was dispatched in broadcast
                               mode
47                 reserved    0
=================  ==========  ==============================================

For every core k the state is the result of its tag compare, the requester's
own copy included. A core whose compare misses reports state I and way 0. In
the ECO design such a core can instead report state 11, always with way 0
(see `Late change`_). The
hit mask is the set of cores whose state is not I. The lane carries no line
address, so the coherence controller matches a lane to its request by source
and id.

Filtered snoop, ``snoop_t``, 44 bits
------------------------------------

=======  ==========  ========================================================
bits     field       meaning
=======  ==========  ========================================================
0        invalidate  1 for READ_UNIQUE and SNOOP_INVALIDATE
1        broadcast   1 when dispatched in broadcast mode
3:2      way         the snooped core's way from the compare
5:4      state       the snooped core's state from the compare
43:6     line        line address
=======  ==========  ========================================================


Results and snoops
==================

Outside reset, each accepted lookup gives exactly one result on its slice's
lane. In filter mode (CONTROL.FILTER_ENABLE is 1 as the core domain holds it)
the lookup sends a snoop to each core k other than the requester for which

* the state of core k is not I, and
* the op invalidates (READ_UNIQUE, SNOOP_INVALIDATE) or the state of core k is
  not S.

A system snoop has no requester, so every core can be snooped. In broadcast
mode every core other than the requester is snooped, and the lane and every
snoop carry broadcast = 1. The way and state fields still carry the compare
result, which may then be incomplete. A lookup is dispatched in the mode that
the core domain holds in the cycle in which the top takes its result from the
slice.

Without contention, a lookup accepted at a slice's ``lk_`` pins in cycle M
gives ``rs_valid`` in cycle M+5, against the specification's 7. A core request
accepted at the core port in cycle T gives its lane in cycle T+8 and its
snoops at the core ports in cycle T+9, against the specification's 12. A
system snoop accepted at ``sys_snp`` in cycle T gives its lane in T+12 and
its snoops at the core ports in T+13, by the count of registers on its path.
The specification does not bound it, and no bench measures it.

The top takes a result from its slice while the slice's dispatch holds at
most one lane and the snoops of at most one result (see ``rs_ready`` in
`Handshakes and flow control`_). The lane and the snoops then travel
separately. The order that is kept and the order that is free are these.

* The lanes of one slice appear in the order of that slice's results.
* The snoops from one slice to one core appear in the order of that slice's
  results. All snoops of one result leave the dispatch before any snoop of
  the slice's next result.
* The order between a lane and any snoop is free, the lane's own snoops
  included. A lane usually appears one cycle before its snoops. With
  ``result_ready`` held low the snoops go on, and with a core's
  ``coreN_snp_ready`` held low the lanes go on.
* The drift is bounded on one side. While the lane of a result k waits, the
  slice's next result can be taken, but no later one, so no snoop of result
  k+2 or later reaches a core before lane k is accepted. On the other side,
  lanes of results without snoops pass freely, and a testbench must match
  snoops to their results by slice and order, not by cycle.
* Each core's snoop output takes the four slices in round-robin order, so a
  slice with a snoop waiting is served within four transfers. The order
  between snoops from different slices is free.

Held result lanes
-----------------

The coherence controller may hold ``result_ready[s]`` low for any number of
cycles. The filter loses no result, keeps the order of lane s, and goes on
with lane s's results once ``result_ready[s]`` rises. In return the
controller must raise it without waiting on another port of the filter
(contract 13). For example, a controller that takes lane 0 only after its
next system snoop has been accepted deadlocks as soon as ring 0 is full.

While lane s is held, the work behind it backs up in this order, from a
filter with nothing in flight:

====================  ========================================================
place                 what it takes before the place behind it fills
====================  ========================================================
dispatch of slice s   the held lane and one more in its skid. The snoops of
                      both results still go to the cores.
slice s               5 results, in the ``rs_`` register and the queue behind
                      it. Stage A then takes no lookup, two accepted lookups
                      wait in the input stage, and ``lk_ready`` falls.
crossbar of slice s   the ``lk_`` register, one lookup of each core and 3
                      system snoops
core ports            every lookup for slice s, and every later lookup of the
                      same core for any slice, in the port's 8-entry lookup
                      queue. ``coreN_req_ready`` stays high for a core that
                      keeps contract 7.
snoop queue           system snoops for slice s, in its ring and the 3 places
                      read ahead. Once the ring holds 30, ``sys_snp_ready``
                      falls and the port stops for every slice (see `System
                      port rate`_).
====================  ========================================================

Updates never wait for a held lane. Every core port keeps accepting FILL,
EVICT, EVICT_DONE and SNOOP_ACK, and every slice keeps taking them, so the
pending entries of all slices still retire and no core's credits are lost.
The other lanes keep moving, except for the lookups held at a core port
behind one for slice s.

These are the bounds that a testbench can check. From a filter with nothing
in flight, after ``result_ready[s]`` falls and stays low, at most two more
results of slice s are taken from the slice, the filter accepts at least 38
and at most 56 system snoops for slice s, it keeps accepting system snoops
for the other slices until ring s holds 30, and ``sys_snp_ready`` then stays
low until lane s moves. The top bench's run credits holds lane 0 and counts
48 system snoops for slice 0 (top bench, credits, commit eeeeedb).


Ordering
========

The next-cycle rule
-------------------

Each slice orders every update against every lookup at the lookup's tag
compare. A lookup compared in cycle C sees every update accepted at the slice's
``up_`` pins in a cycle up to C-1, and none accepted in C or later. A lookup
accepted at the ``lk_`` pins in cycle M and not sent to wait is compared in
M+3, so it sees every update accepted in a cycle N <= M+2. If such a lookup is
held in the input stage for h cycles, it is compared in M+3+h.

For checking, a result that appears at ``rs_`` first in cycle R, for a lookup
accepted in M, reflects the copies as they stood after all updates accepted
up to C-1, for one C with M+3 <= C <= R-2. All eight cores' fields come from
the same C. When R = M+5, C is M+3. A lookup's last compare never falls while
another FILL or EVICT entry is open on its line (in the ECO design, only a FILL
entry or the requester's own EVICT entry, see `Late change`_). The cycle at
which a waiting lookup is replayed follows the rules of *Danburite-SF snoop
filter* (section Woken bits and replay), which the slice bench checks exactly.

Where requests meet on one line or resource
-------------------------------------------

The outcomes below follow from the rule above, the pending table and the top.
Where the order is free, the outcome may be either one, and a testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A lookup and an update to one line reach the slice in the same or
       adjacent cycles (lookup at ``lk_`` in M, update at ``up_`` in N)
     - With N <= M+2 the lookup sees the update, and with N >= M+3 it does
       not. For example, a FILL in M+2 shows in the result, and a SNOOP_ACK in
       M+3 does not. A dirty EVICT in N <= M+2 sends the lookup to wait until
       its EVICT_DONE, and one in M+3 or later leaves the result as before
       the EVICT. The ECO design changes this for the dirty EVICT of another
       core (see `Late change`_).
   * - An update of one core and a lookup of another core to one line, at the
       core ports (update accepted at its core port in T)
     - The update is accepted at its slice's ``up_`` pins in T+2 without
       contention and by T+17 at most, for a core that keeps contract 6. The
       core port sends it only once the core's one-entry update buffer for
       that slice in the crossbar is free, which takes until T+8 when the
       core's previous update to the slice waits behind the seven other
       cores, and the round-robin over the eight cores can then hold it for 7
       cycles more. A lookup accepted at its core port in T+13 or later
       reaches ``lk_`` in T+15 or later, so it sees the update, with the
       outcome of the row above. For a lookup accepted before T+13 the order
       is free, and the cycles at ``up_`` and ``lk_`` decide it by the row
       above.
   * - A lookup finds a FILL or EVICT entry on its line
     - It waits and is compared only after the FILL or EVICT_DONE that
       retires the entry, so its result shows that FILL, or I in the evicted
       way. A core's lookup waits on its own EVICT entry too. In the ECO
       design a lookup does not wait on another core's EVICT entry (see
       `Late change`_).
   * - A FILL retires an entry while another lookup matches it
     - The lookup is never lost. If the FILL was accepted at ``up_`` in the
       cycle before the lookup's stage A (N = M+1), the entry counts as gone
       and the lookup proceeds and sees the FILL, unless an older waiter on
       the line makes it wait. If it was accepted in N = M+2 or later, the
       lookup waits, the retirement wakes it, and its replay sees the FILL.
   * - Two cores' lookups to one line
     - Their order at a slice is the arbiter's and is free. The first to
       reach stage A proceeds, and a READ or READ_UNIQUE takes a FILL entry.
       The second waits until that FILL and then sees the first core with its
       granted state. A system snoop behind a core's FILL entry waits the
       same way.
   * - A woken lookup and a new lookup to one line
     - The new lookup waits behind the older waiting slot, and the older one
       is replayed first. Replays go oldest first. In the ECO design a slot
       whose own core has an EVICT entry on the line is not an older waiter,
       except in the cycle given in `Late change`_.
   * - A system snoop and a core lookup to one line
     - A core lookup waits behind the system head of its line, but not
       behind system snoops queued behind the head. A system snoop takes no
       entry, so a core lookup compared after it does not wait for it. The
       coherence controller orders the two (contract 3).
   * - SNOOP_ACK against a pending lookup
     - A SNOOP_ACK retires no entry and wakes no lookup. A waiting lookup sees
       it at its later compare. A lookup in flight sees it by the next-cycle
       rule. One that does not still shows the core's old state and may snoop
       the core again, which the core answers from its current state.
   * - Updates of different cores to one line
     - Each writes only its own core's copy, and their order is free.
   * - A core's update and a later lookup of the same core
     - The lookup never passes the update, at the core port or in the
       crossbar, so it sees it.
   * - A core's lookup and a later update of the same core
     - The update may pass the lookup while the lookup is queued at the core
       port or held in the crossbar. The slice orders them by the next-cycle
       rule as they arrive, so the lookup may see the later update.
   * - A core's requests to one slice
     - Its lookups reach the slice in the order sent, and so do its updates.
   * - A core's lookups to different slices
     - They leave the core port in the order sent, and their results come in
       any order.
   * - System snoops
     - The results of system snoops to one slice appear on its lane in the
       order in which the snoops were accepted at ``sys_snp``, and so do their
       snoops to any one core. Between slices, and between system snoops and
       core lookups on one lane, the order is free.
   * - A lane and the snoops of the same or another result
     - Free, within the bounds of `Results and snoops`_.
   * - Many woken lookups while ``rs_ready`` is low
     - A replay enters stage A only with a result-queue entry, so no result
       is lost. Updates are still accepted, and ``lk_ready`` falls once two
       accepted lookups wait.
   * - A lookup behind an older waiter that has no entry on the line
     - It is replayed every other cycle until the older waiter passes, and
       new lookups enter the slice at most every other cycle meanwhile. Its
       result follows the next-cycle rule at its last compare.
   * - A write-back cancelled by an invalidating snoop (contract 8)
     - The filter cannot tell it from any other write-back. The dirty EVICT's
       entry stays open until that core's EVICT_DONE is accepted at the
       slice, and holds one of the core's pending credits for the slice
       until then. The EVICT_DONE writes no tag. It retires the entry and
       wakes the waiters, whose results show the evicting core in I in that
       way. Without the EVICT_DONE the waiters never get a result. In the
       closed design every lookup of the line in that slice waits on the
       entry, the evicting core's own lookups included, and a waiting system
       snoop holds up every later system snoop of the slice (see `System
       port rate`_). In the ECO design only the evicting core's own lookups
       wait. Every other lookup goes on and reports the core as 11 in way 0
       (see `Late change`_), so no system snoop waits on the entry.
   * - A FILL or EVICT_DONE that finds no entry of its own core on the line
     - It retires nothing, and never another core's entry. A FILL still
       writes its tag word, and either update wakes the waiters on its line,
       which replay and wait again if their entry is still there. With the
       contracts kept this does not happen.
   * - AHB accesses around a reset
     - See `Resets`_ and `AHB behaviour`_.


Late change
-----------

The rules of this section hold for the ECO design only, the slice after the
late change. The closed design keeps every rule above.

A lookup does not wait on the EVICT entry of a core other than its requester.
For such a core k whose compare misses, the result reports state 11 in way 0.
The way is 0 whatever way the line left, and a core matches a snoop with
state 11 to its write-back buffer by the line address and ignores the way. A
core whose compare hits reports its hit as before. The requester's own
lookups still wait on its own EVICT entries, so with the contracts kept its
own field never shows 11. A core lookup that finds no free slot of its own
core goes on without waiting (*Danburite-SF snoop filter*, section Entries).
With the credits bypassed, as in the slice bench, a core whose slots are all
in use, one of them an EVICT entry on X, can thus send a READ of X whose
result shows the core itself as 11.
The snoop rule is unchanged, and state 11 is never S, so every lookup snoops
a core that it reports as 11, and the snoop carries state 11 and way 0 to the
core's port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case (ECO design)
     - outcome
   * - A lookup of core j or a system snoop, and a dirty EVICT of the line by
       core k (k not j), accepted at ``up_`` in N, with the lookup accepted
       at ``lk_`` in M and not held
     - With N <= M+2 the lookup does not wait, and reports core k as 11 in
       way 0, unless core k's compare hits. With N >= M+3 the result is as
       before the EVICT. For example, an EVICT from way 2 in M+2 gives 11 in
       way 0, and one in M+3 leaves core k in way 2 as it was.
   * - The EVICT_DONE of that entry, accepted in N
     - With N <= M+2 the result shows core k as I, and with N >= M+3 as 11.
   * - A lookup that waited, on a FILL entry or behind an older waiter
     - Its result follows the same rule at its last compare.
   * - A core's own lookup and its own EVICT entry on the line
     - It waits until its EVICT_DONE, as in the closed design, and is then
       compared. Every FILL or EVICT_DONE of another core on the line wakes
       it meanwhile, and its replay goes back to wait.
   * - A lookup in stage A in cycle T (T = M+2 for a lookup accepted at
       ``lk_`` in M and not held), and a waiting slot of core k on its line,
       with core k's EVICT entry of the line in the table during T
     - The slot is not an older waiter, woken or not, unless the update
       register holds an EVICT_DONE of core k during T (accepted at ``up_``
       in T-1), for any line. The lookup then goes on unless a FILL entry or
       another waiter holds it, and it may take its FILL entry before core
       k's slot. An entry is in the table from two cycles after its dirty
       EVICT is accepted up to the cycle after its EVICT_DONE is accepted.
   * - The same, with core k's EVICT_DONE of the line accepted in T-1
     - The slot is an older waiter, so the lookup waits with its woken bit
       set and core k's slot goes first. For example, with the EVICT_DONE
       accepted in 200, a READ_UNIQUE of core 4 in stage A in 201 does not
       pass core 1's slot, and its result shows core 1's FILL.
   * - The same, with an EVICT_DONE of core k for another line accepted in
       T-1
     - The slot counts as an older waiter during T alone, and the lookup
       waits with its woken bit set. A core lookup is replayed two cycles
       later, in T+2. A system snoop that finds the system queue empty
       becomes the head in T and is replayed three cycles later, in T+3,
       because the rule for a new head takes precedence over the rule for a
       woken lookup (*Danburite-SF snoop filter*, section Woken bits and
       replay). Unless something else holds the replay, it goes on with core
       k in state 11, and the result comes two cycles late for a core lookup
       and three for a system snoop. Every EVICT_DONE of core k accepted in
       the cycle before a stage A holds that lookup or replay once more.
       Their number is bounded by core k's write-backs alone, not by
       ``PENDING_PER_CORE``, because core k reuses its entries.
   * - A system snoop held as head in this way, and the lookups that reach
       stage A while it is head
     - The head holds the system queue until its replay passes stage B, in
       T+4. Every system snoop of the slice that reaches stage A meanwhile
       joins the queue, whatever its line. Each following head is replayed
       three cycles after the one in front passes stage B and passes one
       cycle later, so these snoops are compared 4 cycles apart until the
       queue is empty. A core lookup of the head's line waits behind the
       head with its woken bit set, goes back to wait on a replay while the
       head's replay is in flight, and passes on its first replay after T+4.
       For example, with core 1's EVICT_DONE of Y accepted in 199, system
       snoop S1 of X in stage A in 200 and S2 and S3, to lines with nothing
       pending, in 201 and 202, the three are compared in 204, 208 and 212
       instead of 201, 202 and 203, so S3 is 9 cycles late. With core 4's
       READ of X in stage A in 201 instead of S2, core 4 is replayed in 204,
       after the head's replay in 203, waits again and passes on its replay
       in 206. It is compared in 207, 5 cycles late.
   * - Core k's compare hits and core k has an EVICT entry on the line
     - The hit is reported (way and state from the compare), not 11. With
       the contracts kept this does not happen.
   * - A snoop with state 11 at core k's port
     - Core k's write-back buffer answers it and supplies the data until the
       core's EVICT_DONE, within contract 8. A snoop that arrives after the
       write-back has completed is answered from the current state (contract
       10).
   * - A READ whose result shows a core in state 11
     - That core counts as a holder, so the coherence controller grants S,
       not E (contract 14).


Contracts
=========

The filter is correct only when the cores and the coherence controller keep
these rules.

1. Cores accept snoops without waiting for their own requests to be accepted.
   A core may hold ``coreN_snp_ready`` low only while one of its own
   SNOOP_ACKs has not yet been accepted at ``coreN_req``.
2. The coherence controller completes fills and write-backs without waiting
   for this block. It writes snoop data to memory as the data arrives, and
   grants fills from memory.
3. A system snoop takes no entry, so a core lookup of the same line compared
   after it does not wait for it, and its result may be out before the
   system snoop has completed. The coherence controller orders the two on the
   line.
4. One core has at most one lookup outstanding per line, from its READ or
   READ_UNIQUE until its FILL of that line, and it does not evict a line
   while it has a lookup outstanding on it.
5. Every READ or READ_UNIQUE is later followed by that core's FILL of the
   line, and every dirty EVICT by its EVICT_DONE.
6. A core keeps at most ``PENDING_PER_CORE`` entries outstanding per slice,
   counting each READ or READ_UNIQUE until its FILL, and each dirty EVICT
   until its EVICT_DONE, is accepted at the core port. It counts a miss as
   two entries until it has sent its victim's EVICT or knows that the victim
   is clean. ID[7:0] gives ``PENDING_PER_CORE``.
7. A core has at most one READ or READ_UNIQUE outstanding per request id, so
   at most eight, and reuses an id only after the FILL of the lookup that last
   used it.
8. Until its write-back completes, a core answers a snoop to a dirty line that
   it has evicted from its write-back buffer and supplies the data. Once the
   buffer has given its data to an invalidating snoop, the line is owned
   elsewhere. The buffer then answers later snoops without data, and its
   write-back must not reach memory. The core still sends EVICT_DONE, once
   the coherence controller has dropped or completed the write-back, and it
   does not wait for any of its own lookups before it does so, because its
   lookups of that line wait on the EVICT entry. In the ECO design these
   snoops also come with state 11 and way 0, until the core's EVICT_DONE is
   accepted, and the core finds its write-back buffer by the snoop's line
   address (see `Late change`_).
9. A core sends its updates in the order in which its cache changes, with the
   way that the cache uses. A core reports every line that leaves its cache,
   clean or dirty, with an EVICT or a SNOOP_ACK, and never drops one silently.
   A FILL grants S or EM, and a SNOOP_ACK reports I, S or EM. A snoop that
   finds the line in I, or that leaves its state as it was, gets no
   SNOOP_ACK.
10. A core accepts a snoop to a line that it no longer holds, or holds in a
    lower state than the snoop shows, and answers from its current state.
11. A reset of the core domain alone loses every transaction in flight (see
    `Resets`_). The cores then send no FILL or EVICT_DONE for a request sent
    before the reset, and software invalidates the caches before it sets
    FILTER_ENABLE again.
12. The AHB-Lite master keeps ``ahb_htrans`` IDLE while ``fabric_rst_n`` is
    low.
13. The coherence controller raises each ``result_ready[s]`` without waiting
    for ``sys_snp_ready`` or for another lane. It may wait for the answers to
    the snoops of the held result and of the next one, which the filter sends
    while the lane is held. How long it holds the lane low is then free (see
    `Held result lanes`_).
14. In the ECO design the coherence controller counts a core in state 11 as
    a holder of the line, like any core that is not I. A READ that finds one
    is granted S, because that core's write-back buffer still owns the line
    and its write-back may reach memory after the reader's own writes.

A core that keeps rule 6 never waits for a credit at the top. If a request
that is next in line for its slice finds no credit, it waits and sets the
core's CREDIT_WAIT bit.


Resets
======

Both resets are asynchronous and active low at the pins, and each clock must
run while its reset is low. Each pin must stay low for at least three
``fabric_clk`` periods (6 ns), so that the synchronizers of both domains
sample it. Registers reset synchronously behind a two-flop reset
synchronizer. Let A1 be the first rising edge of a domain's clock at which its
synchronizer samples the pin low. The synchronized reset is asserted from A1
on, and the domain's registers take their reset values at the next edge, A2.

The ready outputs of the top's core-domain ports are therefore 0 from A1
until the sweep has ended. A transfer at A1 is taken before the logic behind
the port is in reset, and is lost with everything else in flight. No
transfer is taken at A2 or later while the reset lasts. The AHB-Lite port
can't refuse an address phase, so it answers every transfer sampled while its
own synchronized reset is asserted with ERROR (see `Fabric domain`_).

=======================  ==================================================
reset                    effect
=======================  ==================================================
``rst_n`` alone          Every transaction in flight at the top and in the
                         slices is discarded. The snoop rings, lookup
                         queues, buffers, credits (back to
                         ``PENDING_PER_CORE``, the buffer sizes and 8),
                         ERROR and the counters are cleared. The slices
                         sweep I into every copy. CONTROL.FILTER_ENABLE is
                         cleared through the crossing and held clear up to
                         the second ``fabric_clk`` edge after ``rst_n``
                         rises, not through the sweep (see `Registers`_),
                         and the core domain restarts in
                         broadcast mode (see `Broadcast mode`_). The fabric
                         domain keeps running.
``fabric_rst_n`` alone   ID, CONTROL and STATUS return to their defaults
                         and both halves of every register crossing reset.
                         CONTROL.FILTER_ENABLE becomes 0, and the core
                         domain takes it through the crossing and switches
                         to broadcast mode. No core or system transaction is
                         lost, and ERROR and the counters keep their values.
both                     Everything is reset.
=======================  ==================================================

Core domain
-----------

``coreN_req_ready`` and ``sys_snp_ready`` are 0 from A1, and every
core-domain ``_valid`` output is 0 from A2, until the sweep ends.
STATUS.CORE_READY reads 0 meanwhile. For example, with ``rst_n`` falling
between edges 0 and 1, a SNOOP_ACK offered at edge 1 is taken and lost with
the reset, and one offered from edge 2 on waits until the ports are ready
again.

Let C1 be the first rising edge of ``clk`` at which the reset synchronizer
samples ``rst_n`` high. It is the first edge after the pin rises, or the next
one when the pin changes within the flop's setup and hold window.
``coreN_req_ready`` and ``sys_snp_ready`` are 1 from the 70th edge on,
counting C1 as the first, so the first transfer can be accepted at the 71st.
The specification's bound, which the top bench checks, is 64 to 80 cycles
after ``rst_n`` rises. A transfer in the first cycle of ready is accepted
normally.

The slice takes ``rst_n`` as a synchronous reset, driven by the top's
synchronized core reset, so a transfer at an edge at which ``rst_n`` is low
has no effect. ``lk_ready`` and ``up_ready`` are 0 at every such edge, because
the pin gates them. Their flops reset from the pin at the first such edge,
and the rest of the slice resets from its own reset register one edge later,
so no transfer is taken while the logic behind a port is in reset.
``lk_ready`` and ``up_ready`` are 1 together from the
66th rising edge on, counting as the first the edge at which ``rst_n`` is
first sampled high. The bound that the slice bench checks is 64 to 72 cycles.

Fabric domain
-------------

Let E1 be the first rising edge of ``fabric_clk`` at which the reset
synchronizer samples ``fabric_rst_n`` high. It is the first edge after the pin
rises, or the next one when the pin changes within the flop's setup and hold
window. E2 and E3 are the two edges after it. The register block is still in
reset at E1 and E2.

* While ``fabric_rst_n`` is low the master keeps HTRANS IDLE (contract 12).
  From the second edge after the pin falls until E1, ``ahb_hreadyout`` is 1
  and ``ahb_hresp`` is OKAY, as AHB-Lite asks of a slave in reset.
* Every transfer whose address phase is sampled at E1 or E2 gets the
  two-cycle ERROR response and has no effect, whatever its register. A
  transfer sampled at E1 thus ends at E3, and the next address phase is
  sampled at E3.
* From E3 on every register is served normally (see `AHB behaviour`_).

Pulses below the minimum
------------------------

A reset pulse shorter than three ``fabric_clk`` periods breaks the rule
above, and the filter then behaves as follows. The top bench drives each of
these cases (top:short_resets).

* ``rst_n`` low across a ``clk`` edge but between two ``fabric_clk`` edges
  resets the core domain as usual, and the fabric domain never sees it.
  CONTROL.FILTER_ENABLE keeps its value. The core domain still restarts in
  broadcast mode and stays there, with STATUS.FILTER_ACTIVE at 0, until
  software writes the bit to 0 and then to 1.
* ``fabric_rst_n`` low between two ``fabric_clk`` edges leaves the fabric
  domain as it was. When a ``clk`` edge samples the pulse, the core half of
  the register crossing and of the filter-enable synchronizer reset, so the
  lookups that the top takes from the slices in the next 8 cycles may be
  dispatched in broadcast mode. No transaction is lost, and the registers
  keep their values but for the effect below.
* ``fabric_rst_n`` low across exactly one ``fabric_clk`` edge is a whole
  fabric reset, with E1 at the next edge.

In the first two cases the two halves of the register crossing can leave
step. An access to a core-domain register that is in flight during the pulse,
or that starts within 8 ``fabric_clk`` cycles after it, may end with the
data of the previous access, or with ERROR after up to 8 wait states. The
core domain may also carry out the previous access a second time, and a
repeated write to ERROR clears the bits it names again.


Broadcast mode
==============

CONTROL.FILTER_ENABLE is 0 after either reset, so the filter starts in
broadcast mode, in which every lookup snoops every other core (see `Results
and snoops`_). Software sets the bit once the caches are known to be empty or
have been invalidated. STATUS.FILTER_ACTIVE shows the mode as the core domain
holds it.

A write that changes the mode takes effect in the core domain through a
two-flop synchronizer and the mode register, and reaches STATUS through a
second two-flop synchronizer. Let W be the ``fabric_clk`` edge that ends the
write's data phase, at which CONTROL takes the new value, and count the edges
of each clock after W from 1. The first synchronizer flop samples the new
value at the first ``clk`` edge, or at the second when the change falls
within its setup and hold window, so the mode register changes at the third
or the fourth ``clk`` edge. Every result that the top takes from a slice at
the fifth ``clk`` edge or later is dispatched in the new mode, none taken at
the third or earlier is, and one taken at the fourth may be either. The mode
register has changed by 4 ``clk`` periods (3.56 ns) after W, before the second
``fabric_clk`` edge, so the status synchronizer holds the new mode from the
third ``fabric_clk`` edge at the latest. A read of STATUS whose address phase
is sampled at the third ``fabric_clk`` edge or later returns it, one sampled
at the first returns the old mode, and one at the second may return either.

After a core reset the core domain stays in broadcast mode until it has seen
FILTER_ENABLE at 0 through its synchronizer with the sweep done, whatever
CONTROL reads. A reset of the minimum length clears the bit, so the core
domain sees the 0 as its sweep ends and then follows CONTROL. The core
domain looks for the 0 at the ``clk`` edge at which ``coreN_req_ready``
rises (the 70th, counting C1 as in `Core domain`_). If the core domain sees
the bit set at that edge, STATUS.FILTER_ACTIVE stays 0 while CONTROL reads 1,
and software writes 0 and then 1. With the synchronizer counted as above, it
sees a 1 whose W comes before the 67th ``clk`` edge, does not see one whose W
comes after the 68th, and may see one in between. It also sees the 1 that
CONTROL kept when the fabric domain missed a short pulse. A 1 written after
STATUS.CORE_READY has read 1 therefore selects filter mode.


Registers
=========

The registers are 32 bits wide, on ``fabric_clk``, at ``ahb_haddr[11:0]``.

==========  ============  ======  ======  ==================================
offset      name          access  domain  reset value
==========  ============  ======  ======  ==================================
0x000       ID            RO      fabric  0x0001_8405 with
                                          ``PENDING_PER_CORE`` = 5
0x004       CONTROL       RW      fabric  0x0000_0000
0x008       STATUS        RO      fabric  0x0000_0000, then CORE_READY
                                          rises after the sweep
0x00C       ERROR         RW1C    core    0x0000_0000
0x010+4*s   LOOKUPS[s]    RO      core    0x0000_0000
0x020+4*s   UPDATES[s]    RO      core    0x0000_0000
==========  ============  ======  ======  ==================================

s runs from 0 to 3. Every other offset reads 0 and ignores writes, with an
OKAY response.

======================  =======  ================================================
field                   bits     meaning
======================  =======  ================================================
ID.PENDING_PER_CORE     7:0      core slots per slice
ID.SLICES               11:8     4
ID.CORES                15:12    8
ID.VERSION              31:16    0x0001
CONTROL.FILTER_ENABLE   0        1 selects filter mode. Reset 0. A core-domain
                                 reset, synchronized into the fabric domain,
                                 clears it at the second ``fabric_clk`` edge
                                 after ``rst_n`` falls and holds it clear up to
                                 the second edge after ``rst_n`` rises, each
                                 one edge later when the pin changes within the
                                 synchronizer's setup and hold window. A write
                                 whose data phase ends at any edge in that
                                 time has no effect. A write after it is kept,
                                 during the sweep too. `Broadcast mode`_ gives
                                 the edges at which a 1 written in the sweep
                                 leaves the core domain in broadcast mode until
                                 0 and then 1 are written.
STATUS.CORE_READY       0        the core domain is out of reset and its sweep
                                 is done
STATUS.FILTER_ACTIVE    1        the mode as the core domain holds it, 1 for
                                 filter mode
ERROR.CREDIT_WAIT       7:0      bit N: core N waited for a credit
ERROR.BAD_OP            15:8     bit 8+N: core N sent op 0 or 7, and the
                                 request was dropped
LOOKUPS[s]              31:0     lookups accepted at slice s's ``lk_`` port,
                                 wrapping
UPDATES[s]              31:0     updates accepted at slice s's ``up_`` port,
                                 wrapping
======================  =======  ================================================

Unlisted bits read 0. Writing 1 to an ERROR bit clears it, and an error in
the same cycle as the clear leaves the bit set. A replay is not counted as a
lookup. A counter read returns the value at some cycle during the access.

AHB behaviour
-------------

A transfer is started by ``ahb_hsel`` = 1, ``ahb_htrans`` = NONSEQ or SEQ and
``ahb_hready`` = 1. IDLE and BUSY get a zero-wait OKAY and have no effect.
Only word accesses are defined. Other sizes act as word accesses, and
``ahb_haddr[1:0]`` is ignored.

* Fabric-domain registers (ID, CONTROL, STATUS) and unmapped offsets answer
  with zero wait states.
* Core-domain registers (ERROR, LOOKUPS, UPDATES) go through a handshake
  crossing, and ``ahb_hreadyout`` is low for at most 8 fabric cycles before
  the OKAY.
* While STATUS.CORE_READY reads 0 (the core domain in reset or sweeping), a
  core-domain register answers at once with the two-cycle ERROR response
  (``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1), and a write has no
  effect. ``ahb_hreadyout`` is never held low for it.
* An access that is inside the crossing when the core domain enters reset ends
  within the same 8 fabric cycles, with OKAY if the core half had answered
  and with ERROR otherwise.
* The fabric-domain registers answer normally during a core-domain reset. A
  write to CONTROL.FILTER_ENABLE has no effect while the reset holds the bit
  clear (see `Registers`_).
* After a fabric reset, the first edges follow `Fabric domain`_.
