Timing exceptions of the top, runs top-s5, top-s7 and rel4
==========================================================

The exceptions check of run top-s5 passed with 20 exceptions and 3,022 excepted endpoints. Twenty is
the eight path exceptions of each mode's constraints (lines 77 to 96 of both SDC files) and the two
case analyses of each mode, which hold ``scan_en`` and ``test_mode`` and cover no endpoint. Neither SDC
file holds a ``set_multicycle_path`` or a ``set_clock_groups``. The command audits each mode at SS and
counts, for every exception, the endpoints that it covers, and for the register paths under it the
pair of launch and capture clocks. The 3,022 are those counts added up.

We sorted them with ``make exception-endpoints`` (``flow/exception_endpoints.py``) on the sign-off
outputs of top-s5. It reads the counts and clock pairs from each mode's audit and the exception's text
and comment from the constraints at the line that the audit names. It passes an exception only if it
starts at a reset pin of the design description, or runs from one clock to the other and every clock
pair that the audit gives for it has two different clocks, and only if the counts add up to the
report's figure::

    PASS 16 exceptions cover 3022 endpoints, every one from a reset pin or across the clocks

By exception
------------

Every exception comes as a pair, a ``set_max_delay -ignore_clock_latency`` of one period with a
``set_false_path -hold`` on the same paths, so each endpoint is counted twice. The 3,022 are 1,511
endpoints in the two modes: 97 in the functional mode and 1,414 in shift.

=====  =====  ==================================  =========  ==============  ================================
mode   line   paths                               endpoints  lies on         written reason
=====  =====  ==================================  =========  ==============  ================================
func   77     from ``rst_n``, max 888.8 ps        6          reset pin       the pin is asynchronous and
                                                                             enters only the core reset
                                                                             synchronizer and its copy in
                                                                             the fabric domain, which must
                                                                             both see it within a cycle
func   79     from ``rst_n``, no hold             6          reset pin       asynchronous to both clocks
func   82     from ``fabric_rst_n``, max 888.8    6          reset pin       as for ``rst_n``, the core
                                                                             period bounding the copy in
                                                                             the core domain
func   84     from ``fabric_rst_n``, no hold      6          reset pin       asynchronous to both clocks
func   90     ``clk`` to ``fabric_clk``, max      35         crossing        handshake data stays still
              888.8 ps                                                       until its request has passed a
                                                                             two-flop synchronizer
func   92     ``clk`` to ``fabric_clk``, no hold  35         crossing        no phase relation
func   94     ``fabric_clk`` to ``clk``, max      50         crossing        the same handshake rule
              888.8 ps
func   96     ``fabric_clk`` to ``clk``, no hold  50         crossing        no phase relation
shift  77     from ``rst_n``, max 10 ns           1,274      reset pin       in shift the pin drives every
                                                                             core-domain reset through the
                                                                             synchronizer's bypass
shift  79     from ``rst_n``, no hold             1,274      reset pin       asynchronous to both clocks
shift  82     from ``fabric_rst_n``, max 10 ns    55         reset pin       the same, for the fabric domain
shift  84     from ``fabric_rst_n``, no hold      55         reset pin       asynchronous to both clocks
shift  90     ``clk`` to ``fabric_clk``, max 10   35         crossing        as in func, one shift period
              ns
shift  92     ``clk`` to ``fabric_clk``, no hold  35         crossing        no phase relation
shift  94     ``fabric_clk`` to ``clk``, max 10   50         crossing        the same handshake rule
              ns
shift  96     ``fabric_clk`` to ``clk``, no hold  50         crossing        no phase relation
=====  =====  ==================================  =========  ==============  ================================

The audit gives one clock pair for each crossing exception, ``clk`` to ``fabric_clk`` or the reverse,
and none for the reset exceptions, whose paths all start at a port. No exception covers a path that
both starts and ends on one clock, so there is nothing inside one clock that would need a proof or a
bench assertion.

Crossing endpoints
------------------

The 35 and 50 crossing endpoints are the same in both modes. The audit names each endpoint with its
worst startpoint:

====================  ===============================================  =========================================  =====
direction             endpoint                                         startpoint                                 count
====================  ===============================================  =========================================  =====
clk to fabric_clk     ``register_block.core_data[*]``                  ``core_registers.read_data[*]``            32
clk to fabric_clk     ``register_block.acknowledge_synchronizer``      ``core_registers.acknowledge_toggle``      1
clk to fabric_clk     ``register_block.core_ready_synchronizer``       ``core_ready``                             1
clk to fabric_clk     ``register_block.filter_active_synchronizer``    ``filter_enable_sync.sync_out``            1
fabric_clk to clk     ``core_registers.read_data[*]``                  ``register_block.request_word[*]``         32
fabric_clk to clk     ``core_registers.bad_op_sticky[*]``              ``register_block.request_word[3]``         8
fabric_clk to clk     ``core_registers.credit_wait_sticky[*]``         ``register_block.request_word[3]``         8
fabric_clk to clk     ``core_registers.request_sync``                  ``register_block.request_toggle``          1
fabric_clk to clk     ``filter_enable_sync``                           ``register_block.filter_enable``           1
====================  ===============================================  =========================================  =====

The synchronizer rows end at the first stage of a two-flop synchronizer. The other rows are the
qualified crossings of the register handshake, which the top's crossing entries give: read data held
from before the acknowledge toggle, and the request word held while its toggle crosses, which selects
the core-domain register that a read returns or a write clears (the sticky bits). The read data
endpoints of ``core_registers`` also take core-domain paths, and those stay timed at one period.

Seen to fail
------------

The script was run twice on bad inputs, each failing as it should::

    FAIL constraints/snoop_filter/func.sdc:90 (func, 35 endpoints) is no reset-pin or crossing exception: clk to fabric_clk, but it covers paths inside one clock, such as register_block.filter_active_synchronizer.first_stage$_DFF_P_/D
    FAIL constraints/snoop_filter/func.sdc:90 (func, 35 endpoints) is no reset-pin or crossing exception: clk to clk

The first is the functional audit with the clock pair of line 90 changed to ``clk`` to ``clk``. The
second is a copy of the constraints in which line 90 became ``set_multicycle_path 2 -setup -from
[get_clocks clk] -to [get_clocks clk]``. Without the sign-off outputs the script stops on the missing
report.

Not checked
-----------

The audit runs at SS alone, so the counts are those of the SS session. For the reset exceptions it
gives a count but no endpoint names, so the six endpoints of each functional reset exception and the
1,274 and 55 of shift are known by count and by their exception's ``-from`` only. In shift the reset
pins reach 1,274 and 55 synchronous resets directly through the synchronizers' bypass. Their hold
check is cut with the reason that the pins are asynchronous, which in shift also asks the tester to
hold both reset pins still while it shifts. The constraints have not changed since commit 4465488, so
the line numbers hold at the current commit.

Run top-s7
----------

Run top-s7 is the top's sign-off on the reset-gated RTL of commit 2cbc65a (layout and sign-off of
commit 83951e3, see *Whole sign-off runs*). Its exceptions check passed with the same 20 exceptions
and 3,140 excepted endpoints, and ``make exception-endpoints`` on its outputs gave::

    PASS 16 exceptions cover 3140 endpoints, every one from a reset pin or across the clocks

Every functional count and every crossing count is as in top-s5, and so is the table of crossing
endpoints. Only the two reset pins in shift cover more: ``rst_n`` 1,332 endpoints on each of lines 77
and 79 (1,274 before) and ``fabric_rst_n`` 56 on lines 82 and 84 (55 before), 118 in all. The audit
names no endpoint of a reset exception, so the 118 were not traced one by one. The RTL change between
the two runs is the reset-gated ready outputs and the broadcast hold of commit 2cbc65a, which put the
synchronized core reset on more paths, and the new endpoints are taken to be those; every one lies
under a ``-from`` of a reset pin in any case.

Run rel4
--------

Run rel4's top sign-off (commit b51b778, the layout of commit 0fe9e24, see *Whole sign-off runs*) passed
its exceptions check with the same 20 exceptions and 4,004 excepted endpoints, as in run rel3. ``make
exception-endpoints`` on rel3's outputs gave the same functional and crossing counts as top-s7, and
only the shift-mode ``rst_n`` exceptions grew: 1,764 endpoints on each of lines 77 and 79, against 1,332
in top-s7, which is the whole rise of 864::

    shift  constraints/snoop_filter/shift.sdc:77   1764  reset pin, from rst_n
    shift  constraints/snoop_filter/shift.sdc:79   1764  reset pin, from rst_n
    PASS 16 exceptions cover 4004 endpoints, every one from a reset pin or across the clocks

The cause is the slice's reset-gated readies of commit 9425b67: ``lk_ready`` and ``up_ready`` are now
ANDed with the slice's ``rst_n`` pin, so in shift, where the top's ``rst_n`` reaches the slices'
``rst_n`` pins through the synchronizer's bypass, it also reaches every top register that the readies
feed. This was traced with OpenSTA (``sta``, outside the sign-off command) on rel4's hand-off views:
the Liberty of the cells at SS, the RAM's, ``filter_slice_slow.lib``, ``snoop_filter.v`` and
``snoop_filter_shift.sdc``. ``report_checks -from [get_ports rst_n] -group_path_count 100000
-endpoint_path_count 1 -format end -path_delay max`` lists 1,764 endpoints. With the slice's arcs from
``rst_n`` to ``lk_ready`` and ``up_ready`` disabled on all four slices (``set_disable_timing -from rst_n
-to lk_ready`` and ``-to up_ready``) it lists 1,332, and no endpoint appears only in the second list.
The 432 that the arcs add all lie in the top's per-slice crossbars: 208 in the lookup data registers
(``slices[*].crossbar.lk_data``), 192 in the update data registers (``crossbar.up_data``) and 32 in the
core buffers' wait flags (``crossbar.cores[*].lookup_buffer.head_wait``). They sit under the same ``-from [get_ports rst_n]``
exceptions as the other shift-mode reset endpoints, with the same reasons.
