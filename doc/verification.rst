Verification
============

The top-level testbench ``dar_tb`` (``tb/dar_tb.sv`` with the package
``tb/dar_bench_pkg.sv``) is written from the specification and the interface
description, not from the RTL. It instantiates ``dar_top`` once as ``dut`` and
plays every party at its ports: the four link adapters with the neighbouring
dies behind them, the debug access network and the trace funnel. Every flit
that leaves the router is checked by a scoreboard. The bench reaches nothing
inside ``dut``, overrides no parameter, uses no DPI and writes no file. It reads
two tables written by the reference model, ``tests/cases/route_table.hex`` and
``tests/cases/crc_vectors.hex``.

Clocks and reset
----------------

The bench drives ``ref_clk`` with the period given by ``+period_ns`` (10 ns)
and keeps ``pll_div`` at 10, so the PLL model (``views/dar_pll.v``) makes the
1.0 GHz debug clock. Every bench process runs on the rising edge of
``dbg_clk_out``. Inputs are driven with nonblocking assignments and outputs are
sampled before the edge updates them, as a register at the far end of the port
would. No output is judged before ``rst_n`` has been low, so a gate-level run
from a random start is not misjudged.

Port models
-----------

==================== ===========================================================================================================
Model                Behaviour
==================== ===========================================================================================================
link adapter (4)     Raises ``lnk_d_up`` one edge after it sees ``lnk_d_ready`` high, if its own side is ready, and drops it with
                     ``ready``. Sends on both virtual channels under 128 trace and 64 control credits, interleaving the two.
                     Returns credits for flits it receives, with a set chance per cycle to make back-pressure. Answers a
                     request from this die's debug access network with a response, and a halt or resume with a merged
                     response whose die mask is the subtree behind that link.
debug access network Sends control flits under 64 credits with a scrambled CRC field, keeps the 16 end-to-end request credits
                     and their generation bits, and returns every ``dan_tx`` credit at once. Answers requests and broadcasts
                     that reach it.
trace funnel         Sends trace flits under 128 credits with a scrambled CRC field, and returns ``trc_tx`` credits, with
                     back-pressure in some runs.
==================== ===========================================================================================================

Dies at the mesh edge have no adapter on the missing sides, so their ``up``
stays low. The die is chosen with ``+die=N`` (default 5, which has four
neighbours).

Scoreboard
----------

A flit is expected at an output when the bench sends it. The route of a head
comes from ``route_table.hex`` for the die and the links that are up, with the
rule for access port 0 added, and the tree rule gives the targets of a halt or
resume. Expected flits are kept in one queue for each input port, virtual
channel and output port. An arriving head may match the front of any queue for
its output and virtual channel, and then locks that output virtual channel to
the queue until its tail, so the check covers order within a virtual channel,
loss, duplicates and the wormhole lock. Every arriving flit must carry a good
CRC. A flit from the debug access network is expected with the router's own CRC,
and a request from it with the generation bit that the credit model predicts.

When a port's ``up`` falls, the flits expected from it and to it are marked as
possibly lost. They may be skipped, but only in order, and a packet from that
input that is cut after its head must be closed by an abort tail. A body that
arrives at an output without a head, after the output's link returned, is an
error. Packets are sent only to destinations whose route does not depend on a
link that is about to change.

Flits made by the router (configuration responses, merged and busy broadcast
responses, ERR_RSP) are matched against a list of expected responses in every
field above the CRC, because the specification defines them all: ``src_die``
is this die, ``src_port`` and ``flow`` are 0, ``len`` is 1, and every payload
bit outside the fields of the type is 0. Only what the bench cannot know is
left out of the match, which is the generation bit where the credit model has
not yet learnt it, and the status and read data of a configuration access
that the test reads back and judges itself.

Monitors check at every edge that no ``tx_valid`` or credit pulse is driven
while the router saw ``up`` low, that no ``ready`` is high while ``rst_n`` is
low, that no output overruns the credits that the bench gave it, and that no
more credits come back than flits were sent. At the end of a run every queue
must be empty, every output virtual channel unlocked, every credit returned and
every request credit free.

A reset gate monitor runs in every run. From the instant ``rst_n`` falls or
the PLL model loses lock until two debug clock edges after both have returned,
every ``ready``, ``tx_valid`` and ``rx_credit`` output must be 0. It samples
them at every edge of both clocks and every 0.25 ns in between, because the
debug clock stops while ``rst_n`` is low. It is the assertion behind the
constraint that bounds the paths from ``rst_n`` to these outputs at two clock
periods. In capture mode (``test_mode`` at 1) the bypass clock needs no lock,
so only ``rst_n`` closes the gate there. A copy of the RTL whose gate leaves
out ``rst_n`` (``tests/cases/bench/gate_without_rst_n.patch``) must fail this
monitor. Sign-off plants it as a fault of the ``bench`` check, and
``make bench-reset-gate-bad`` runs it alone. In sign-off's ``faults`` check it
is caught by ``test=resets``, where all six ``ready`` outputs are still high
4.3 ns after ``rst_n`` has fallen.

Latency is counted in cycles from the edge at which the router samples
``rx_valid`` to the edge at which the receiver samples ``tx_valid``, which is
the number of register stages of the uncontended pipeline: 8 to a link and 9
to the local port.

Runs
----

Each run is one set of plusargs, to which ``+period_ns=10`` is added last.

========================== ==================================================================================================================
Plusargs                   Checks
========================== ==================================================================================================================
``+test=workload``         Sustained traffic on all eight link directions and the local port, after one cycle of conflict at every link
                           output. Prints ``FIGURE link_flits_per_cycle``, the least of the eight directions over 1,000 cycles, which
                           must be at least 1.0. The local port's totals (``dan`` and ``trc`` together) must also be at least 1.0 in
                           each direction, with ``LOCAL_CREDITS`` at its reset value. Its activity is the power workload.
``+test=latency``          A single flit on every input and output pair and virtual channel without contention, then a halt from
                           ``dan_rx`` and one from a link. A flit, and each copy of a halt, must take exactly 8 cycles to a link and
                           9 to the local port, and never more than 13. Prints ``FIGURE link_latency_cycles`` (the slowest
                           link-to-link pair) and ``FIGURE halt_latency_cycles`` (the slowest copy of either halt). Then, on
                           both channels of the north and east links, a backlog of three packets of four flits waits behind a
                           packet from another link that locks its output, the lock is released, and two more packets arrive
                           at each of 32 offsets after the release, so that some reach the queue while its last stored flits
                           are read out. Every flit must arrive intact and in order.
``+test=resets``           Each link's ``up``, ``dan_up`` and ``trc_up`` alone in mid-traffic, with flits driven while ``up`` is low,
                           then ``rst_n`` and a loss of lock (``pll_div`` changed while ``rst_n`` is high). Every port must send in
                           the first cycle it is up again, and all ready, valid and credit outputs must be low before the next clock
                           edge after ``rst_n`` or lock falls. Both fall between clock edges while a valid or credit output is high.
                           Then ``rst_n`` falls once in capture mode, with the bypass clock running and the ports carrying no
                           traffic, and every output must be low 20 ps later. Then each port's ``up`` falls alone with no packet
                           open from it, after a packet of three flits on each of its channels, and no abort tail may appear.
                           After that reset the port's output, with no credit returned, must send exactly its initial credits on
                           each virtual channel (128 and 64 on a link, ``LOCAL_CREDITS`` at the local port). Before the
                           capture-mode fall, ``rst_n`` is also held low for 12 bypass clock edges and released in capture
                           mode, which is longer than the 8 edges that ``ready`` waits with ``up`` low, so the reset gate
                           monitor sees ``ready`` kept low by the router's own reset alone. Last, on both channels of every
                           link, a packet of 16 flits waits behind a lock on its output, the link goes down and returns while
                           the abort tail still waits for its skid credit, the lock is released, and a single from that link
                           arrives at each of 24 offsets around the credit's return. The abort tail must close the packet
                           and the single must follow it intact.
                           First, before any traffic, requests on one credit are taken before one, two and three ``dan_up`` resets in a row,
                           with REQ_TIME 1,024 and their responses returning 120 cycles later. No response from before a reset may reach
                           ``dan_tx``, and the request after the last reset must get exactly one answer, its own response or an ERR_RSP (its
                           own response after a single reset). Last, every link output on both channels is kept busy by three inputs, its
                           ``up`` falls for 4 cycles at 6 offsets, and once it is back the adapter returns no credit while more flits than
                           its credits are offered. It must then send exactly 128 or 64 flits.
``+test=errors``           On every link ingress: bad CRC on a head, three bad heads back to back, bad CRC on a body, early tail on
                           both virtual channels, a late tail in three forms (followed by more bodies, followed at once by the
                           tail, and after 16 flits), head inside a packet, body while idle, bad destination, halt to one die, type against virtual channel,
                           reserved type, every one-flit type sent as two flits, and bad length fields. Then the local ingress
                           cases. Each is followed by good packets on the same output virtual channel from two inputs, and the
                           sticky bits and counters are read and cleared with CFG_RD and CFG_WR. Last, every link ingress
                           drops 65,543 singles with destination 12, and each ``DROP_COUNT`` must read 0xFFFF.
``+test=links``            Each link down in turn with one flit from every input to every die (detours in both X directions, Y-only
                           drops), each X link down together with the Y link of its detour (route drops), a link forced down by
                           ``LINK_CTRL`` (``ready`` must fall), a link lost after ``lost_limit`` consecutive bad CRCs and relinked.
                           Route drops are checked in the counters. The route table is held to the routing rules of the
                           specification here.
                           With REQ_TIME at 128, each spray also sends a request from the debug access network to every die that the route
                           drops, on credits 4 to 15, and each must be answered by an ERR_RSP. Last, on every link, the relink is written at
                           14 offsets around the bad flit that reaches ``lost_limit``, and ``force_down`` is released one to six cycles after
                           it is set. Once ``ready`` has fallen it must stay low until ``up`` has been low for 8 edges.
``+test=broadcast``        Halt and resume from the debug access network and from links, a silent debug access network (timeout,
                           status 2, die missing) with its late answer counted as unmatched, all children answering in one cycle,
                           16 broadcasts open from one origin with a 17th from a link answered busy, 16 open from two origins with
                           a 17th from this die answered busy, 16 busy answers held behind a locked output (each keeps its own
                           request type and generation bit), every entry of a full table timing out while the debug access
                           network is silent, and a down link skipped.
                           Last, a halt with an origin of 12 to 15 arrives on every link. Its copies and merged response are not judged, but
                           the endpoint must then answer a CFG_RD and a resume from the debug access network.
``+test=config``           Reset value and access type of every register, unknown addresses, write-one-to-clear and write-to-clear,
                           configuration requests on every request credit, accesses from every neighbour as another die, a read
                           from each source die in turn, reads streamed both ways over one link with back-pressure, responses
                           held behind a packet that locks their output virtual channel, reads from every die waiting behind that
                           lock with none to four responses ahead of them, busy credit, timeout ERR_RSP, a late response of three
                           flits that must be dropped whole, and ``LOCAL_CREDITS`` taken while the port is down.
                           Last, a CFG_RSP waits for the control credits of an X link while the response to a read from the die behind a Y
                           link is chosen behind it, and that Y link goes down 2 or 10 cycles before the credits return. The second response
                           must be dropped, and the endpoint must go on answering. Then the cases of
                           ``+test=timeouts``, which first wait out the marks that this traffic may have left on their credits.
``+test=timeouts``         At die 5 with REQ_TIME 256, requests on credit 6 to die 6, which answers at fixed delays or not at all. No reset
                           is made before them. Two requests in a row time out, and a third goes out 628 cycles after the first, after the
                           first one's window has closed and while the second one's is open. It must leave with the first one's ``seq[0]``
                           value and get its own response, and ``DROP_COUNT_L`` must stay 0. Then a request times out, one with the other
                           value is answered, and the next goes out 24 cycles before the earliest close of the first one's window. It must
                           take the other value, and the late response to the first, sent within twice REQ_TIME of it while the third is
                           busy, must be dropped and counted as late. Repeated with no late response, a third request sent 24 cycles after
                           the latest close must take the first one's value again. Then a ``dan_up`` reset and a timeout mark both
                           values, so the next request is dropped whole and answered only by its ERR_RSP, after the late response to the
                           request before it.
                           Last, an ERR_RSP that the endpoint has taken waits behind a packet that locks the control output to ``dan_tx``
                           while ``dan_up`` falls and returns, and must be dropped once it comes. The two requests after the reset must both
                           take the other value, and the real response to the timed-out request, sent within twice REQ_TIME of it while the
                           second is busy, must be dropped. Every request gets exactly one answer, and ``LATE_COUNT``, ``DROP_COUNT_L`` and
                           ``TIMEOUT_COUNT`` are read. The sign-off runs have no line of their own for it, since ``+test=config`` ends with
                           these cases.
                           After them, on each of credits 8 and 9, a request taken at REQ_TIME 512 goes unanswered until its ERR_RSP marks
                           its value, and REQ_TIME is then lowered to 128. After a request with the other value has been answered, the next
                           goes out 24 cycles before the earliest close of the first one's window and must take the other value, since the
                           window keeps the REQ_TIME of its own request. That request's value is then marked, on credit 8 by a timeout and on
                           credit 9 by a ``dan_up`` reset while the request is busy. The next request on each, 24 cycles after the latest
                           close, must leave with the first value and get its own response, and ``TIMEOUT_COUNT`` must read 3.
                           Last, on credit 7 at REQ_TIME 1,024, an answered request is followed by one that times out, so its ERR_RSP marks
                           the second value while the first value's window is still open. The next request must leave with the first value
                           and get its own response. REQ_TIME is then lowered to 256, a request on the first value times out, and the late
                           response to the second request follows within its window. The next two requests must both take the second value,
                           since that response removes the mark on its own value and leaves the other. ``LATE_COUNT`` must read 1,
                           ``DROP_COUNT_L`` 0 and ``TIMEOUT_COUNT`` 2. It was written for mutant 10, which it does not reach (see Mutants).
``+test=random +seed=N``   Random traffic of both types and virtual channels from every port, random back-pressure and send rates,
                           configuration accesses and broadcasts under load.
``+die=N``                 Added to a run, places the router at die N. Die 0 (southwest corner) and die 11 (northeast corner) check
                           the mesh edges, where the missing links stay down.
========================== ==================================================================================================================

The runs of the sign-off configuration are listed in ``tb/runs.txt`` and the
bench files in ``tb/files.f``.

Design-review findings
----------------------

===== =============================================================================== ============================================
#     Finding                                                                         Run
===== =============================================================================== ============================================
1     Detour deadlock with mixed turns                                                ``test=links`` (every route choice)
2     Packet cut after its head (body CRC, early tail, late tail, ``up`` falling)      ``test=errors``, ``test=resets``
3     Reset of one die breaks credits                                                 ``test=resets``
4     Lost or forced-down link down on one side only                                  ``test=links``
5     Equal broadcast timeouts, late responses                                        ``test=broadcast``
6     Local port shares one crossbar lane                                             ``test=workload`` (local totals checked)
7     Skid credit loop through the SRAM read                                          ``test=workload``
8     Request and response deadlock on the control channel                            ``test=config`` (streams both ways)
9     Merged responses bypass routers inside the tree                                 ``test=broadcast``, ``test=latency``
10    Halt fan-out latency                                                            ``test=latency``
14    Reads streamed between two debug access networks                                ``test=config``, ``test=random``
15    ``ready`` with no clock in reset, local ports without ``ready``                 ``test=resets``, reset gate monitor
16    Response dropped at a down X link instead of passing it                         ``test=links``
17    Lost end-to-end credits                                                         ``test=config``
18    16 broadcasts outstanding                                                       ``test=broadcast``
===== =============================================================================== ============================================

Findings 11 and 12 (IR drop and cell counts) and 13 (``dbg_clk_out`` timing)
are not bench matters.

Rules applied by the bench
--------------------------

These follow from the specification and are listed because a design could
read it otherwise.

- A flit launched while the router saw ``up`` high and sampled at an edge where
  ``up`` is low is not a transfer and is ignored. A ``tx_valid`` or credit pulse
  launched at an edge where the router saw ``up`` low is an error, and so is a
  ``ready`` that is high before ``up`` has been low for 8 edges. This holds for
  every ``ready`` that has fallen, also while ``up`` is still high.
- After a ``dan_up`` reset the generation bit of each request is learnt from
  the request itself until twice ``REQ_TIME`` (plus 300 cycles) has passed,
  because a request whose own value is still marked stale takes the other one.
- A timeout mark is counted from the cycle in which the bench sent its
  request, with ``REQ_TIME`` as it stood then. It is taken as certain until 16
  cycles before twice ``REQ_TIME`` has passed, and as possible until 79 cycles
  after (15 cycles of the step and 64 for the ports' latency). While a mark is
  only possible, the generation bit of the next request on its credit is
  learnt from the request itself. A request sent while a write of
  ``REQ_TIME`` is on its way may use the old or the new value.
- Only the first bad head of a run of bad heads is counted as a drop, because
  the ones after it arrive while the ingress is discarding.
- A busy answer is expected with only the credit bits of the tag and the
  generation bit of ``seq``.
- A timed-out merged response must arrive between 16(n-1)+1 and 16n cycles
  after its entry opened, with n the timer in steps of 16 cycles, plus the
  pipeline. An ERR_RSP must arrive no more than 32 cycles before and 60 cycles
  after ``REQ_TIME``.
- A CFG_RD or CFG_WR on request credit 4 or above must be dropped, set the bad
  endpoint request bit and end with an ERR_RSP.
- Writing any value to a counter clears it. Whether a read clears it is not
  judged, and neither is the reset value of ``SCRATCH``.

Results
-------

The table gives the runs of the sign-off configuration on the current RTL,
from ``signoff run signoff/dar_top.toml --only
lock,design,bench,mutants,coverage``, which passes (run "windows, CI" on
0ac1ac1, and the same checks in run "windows, top sign-off", ``runs/mends.rst``). All twelve runs take 9 to 14 s of wall time together in
the RTL simulation on this machine (runs "windows, bench" and "mutant 10,
bench"), within the 40 s that sign-off allows. In each run but ``test=resets`` the reset gate closes
once, at the start, with 978 samples while it is closed (run "windows,
bench").

========================== ======= ================================================================================
Run                        Result  Figures
========================== ======= ================================================================================
``test=workload``          pass    ``link_flits_per_cycle`` 1.000, local port rx 1.002 and tx 1.000
``test=latency``           pass    ``link_latency_cycles`` 8, ``halt_latency_cycles`` 9, every pair and copy exact
``test=resets``            pass    reset gate closed 6 times, 4,869 samples
``test=errors``            pass
``test=links``             pass
``test=broadcast``         pass
``test=config``            pass
``test=random +seed=1``    pass
``test=random +seed=2``    pass
``test=random +seed=3``    pass    die 0
``test=broadcast +die=11`` pass
``test=links +die=11``     pass
========================== ======= ================================================================================

Not covered by the bench: the ejection CRC check of the local egress (no input
can reach it with a bad CRC), the priority of a halt over a unicast head at one
free output, a real response that cancels a waiting ERR_RSP, and the
saturation of the CRC counts.

Coverage
~~~~~~~~

All runs together reach 99.4% of the RTL's lines (1,286 of 1,294) and 99.0%
of its branches (473 of 478), against 90% each (run "windows, top sign-off").
Each partition variant reaches all of its 335 lines and 148 of its 149
branches (run "windows, partitions sign-off"). The branches not reached are
the saturation of a counter sum in ``dar_config_regs``, of the bad-CRC run in
``dar_link_state`` and of the backlog in ``dar_pulse_merge``, the bad CRC
inside a packet at the local egress, which no input can reach, and in
``dar_req_table`` the removal of a timeout mark for the ERR_RSP by a late
ERR_RSP, which no case of the bench makes.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic. The
partition is mutated where it stands in this bench, as ``dut.u_link_n`` for
``dar_link_ns`` and ``dut.u_link_e`` for ``dar_link_ew``, so the mutant also
acts in the partition placed opposite (``u_link_s`` and ``u_link_w``). The
partitions' figures are from their full sign-off on the current RTL and bench
(run "windows, partitions sign-off", with ``-D variant=ns`` and ``-D
variant=ew``). The top's are from run "windows, function" (``signoff run
signoff/dar_top.toml --only lock,design,bench,mutants,coverage``), the first
draw on the request table whose timeout marks end with their request's window
(cf83140), in which both mutant items passed. A mutant that hangs a run counts
as caught.

=============== ============= =============== ================= =============================
Level           All modules   Control logic   Needed            First draw on this RTL
=============== ============= =============== ================= =============================
``dar_top``     28 of 30      19 of 20        26 and 14         28 of 30 and 19 of 20
``dar_link_ns`` 29 of 30      20 of 20        26 and 14         29 of 30 and 20 of 20
``dar_link_ew`` 29 of 30      20 of 20        26 and 14         30 of 30 and 20 of 20
=============== ============= =============== ================= =============================

The partitions' first draw on this RTL ran on the bench before its test of
the stale marks' expiry (run "mends, first draw", ``runs/mends.rst``). There
``dar_link_ew`` caught the control queue's ``direct`` mutant, which survives
in ``dar_link_ns`` in both draws and in ``dar_link_ew`` in run "mends,
function"; why the two draws differ there was not traced.

In the top's draw, two of the 28 mutants caught over all modules hung their
run, and mutant 8 (``dar_route.sv:49``) was proved equivalent. Mutants 4, 10
and 102 survived. Mutant 109 (``dar_req_table.sv:222``, the value test in
``window_open`` stuck at 1) was set aside by sign-off's rule and is not
counted. Mutant 10 acts on one credit and one value, since a mutant changes
one bit of the logic as Yosys reads it: in the draw's netlist it is the
removal of credit 14's real-response mark on value 1, which the mutant makes
on every response whose ``seq[0]`` is 1, whatever its credit. The case on
credit 7 in ``test=timeouts`` was written for a copy of the RTL in which the
removal ignores the value on every credit, and fails on that copy (run
"mutant 10, bench on the mutant"), but no case marks credit 14, and the
sign-off on that bench (run "windows, top sign-off") still lists mutant 10 as
a survivor. It stands as a miss of the bench: a case that marks each credit's
values by a timeout and sends a response with that value on another credit
before the credit's next two requests would reach it.

The expiry case on credits 8 and 9 lowers
``REQ_TIME`` while a mark stands, so that a window that closes by the lowered
value, or never closes, fails it (run "windows, bench").

The mutants below survived the bench at some earlier draw and are now caught.

=========== ====================================================== =================== ==========================================
Level       Mutant                                                 Caught by           Check
=========== ====================================================== =================== ==========================================
top         ``dar_endpoint.sv:359``, ``offered`` bit 28            ``test=config``     Bit 64 of every ERR_RSP is set, and every
                                                                                       payload bit outside the fields of a
                                                                                       router response must be 0.
top         ``dar_clock_reset.sv:39``, ``arst_n`` stuck at 1       ``test=resets``     In capture mode the lock is ignored, so
                                                                                       ``rst_n`` alone no longer resets the
                                                                                       router, and every ``ready`` rises at once
                                                                                       when ``rst_n`` returns after 12 edges.
top         ``dar_vc_queues.sv:151``, west ``src_bypass``          ``test=resets``     At offset 6 on the trace channel the
                                                                                       single reaches the empty queue as the
                                                                                       skid credit returns. It and the waiting
                                                                                       abort tail are merged into one flit and
                                                                                       lost, so the packet at the east output
                                                                                       is never closed.
partition   ``dar_link.sv:242``, drop count saturation             ``test=errors``     ``DROP_COUNT`` wraps to 16 after 65,543
                                                                                       drops instead of staying at 0xFFFF.
partition   ``dar_vc_queues.sv:145``, trace ``queue_empty``        ``test=latency``    The prefetch empties while a read is in
                                                                                       flight when a flit reaches the SRAM just
                                                                                       behind the last read and the prefetch
                                                                                       releases its entry in the next cycle. The
                                                                                       mutant then takes the queue for empty,
                                                                                       the north trace queue stalls and its
                                                                                       flits are lost. It is not equivalent, as
                                                                                       the table held before.
top         ``dar_req_table.sv:137``, expiry of the stale marks    ``test=resets``     Both values of every request credit are
            of credit 3                                                                marked stale by two ``dan_up`` resets with
                                                                                       their requests unanswered. Once the marks
                                                                                       have expired, 2 x ``REQ_TIME`` after the
                                                                                       second reset, each credit must take a
                                                                                       request again with the value it carried
                                                                                       before the resets and get its own
                                                                                       response. The mutant keeps the marks of
                                                                                       credit 3, so its request is dropped.
=========== ====================================================== =================== ==========================================

The remaining survivors change nothing that the specification or the interface
description defines.

=========== ====================================================== ==============================================================
Level       Mutant                                                 Reason it survives
=========== ====================================================== ==============================================================
top         ``dar_local_queue.sv:132``, trace ``room`` with        Stops the read-ahead into the second prefetch entry while one
            ``inflight`` stuck at 1                                flit waits and the skid buffer has no credit. It acts only
                                                                   when a flit is written to the SRAM behind the last read in
                                                                   flight, in a cycle in which the prefetch releases one, and the
                                                                   skid credits then run out. The next flit then leaves one
                                                                   cycle later, in order and intact. The skid credits run out
                                                                   only when the output is contended or out of credits, and no
                                                                   latency or departure cycle is specified under contention.
top         ``dar_credit_counter.sv:38``, reset of                 The flag is also set while the output is not usable, and the
            ``available_q``                                        east link's registered ``up`` is held low by the partition's
                                                                   own reset, which starts in the same cycle as the switch's and
                                                                   lasts at least until ``ready`` has risen again. The mutant
                                                                   therefore changes no reachable state.
partition   ``dar_vc_queues.sv:159``, control ``direct``           A control flit that finds its queue empty but cannot bypass,
                                                                   because the trace channel takes the output register or no skid
                                                                   credit is left, goes through the SRAM instead of straight into
                                                                   the prefetch, and is offered two cycles later, in order. The
                                                                   pipeline table names the queue write, read and prefetch as the
                                                                   path beside the bypass, the readout alternates only between
                                                                   flits that its queues offer, and latency is specified only
                                                                   without contention.
=========== ====================================================== ==============================================================

Building and running
--------------------

The sign-off check of the bench is run from the repository root::

    signoff run signoff/dar_top.toml --only design,bench --out build/signoff_tb

A local build needs a behavioural model of ``ICGx1_ASAP7_75t_R``, which
sign-off supplies itself::

    verilator --binary --timing -Wno-fatal -j 4 --top-module dar_tb -f rtl/files.f \
        views/dar_pll.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v \
        ICG_MODEL.sv tb/dar_bench_pkg.sv tb/dar_tb.sv -Mdir build/tb/obj
    build/tb/obj/Vdar_tb +test=workload +period_ns=10

``+verbose`` prints every flit and credit pulse at the ports.

Own checks
----------

Seven checks of the project cover what the bench and sign-off do not measure.
Each runs from the repository root, fails when it cannot run, and has been seen
to fail on a broken input.

=================== ================================== ========================================================== =========================================================
Check               Command                            Reads                                                      Broken input, seen to fail
=================== ================================== ========================================================== =========================================================
Reset simulation    ``scripts/reset_sim.sh``           ``rtl/files.f``, or the netlists or databases of the top   ``--bad``: a copy of the RTL without the reset of ``lost``
                    (``NETLISTS`` optional)            and both partitions given as arguments, with               in ``dar_link_state``
                                                       ``tb/reset_tb.sv`` and the kit's cell models
Latency             ``scripts/latency_check.sh``       the bench's ``+test=latency`` run, built from              ``--bad``: a copy with one more register in front of the
                                                       ``designs/dar_top.json``, the specification's two          egress input register of every link
                                                       pipeline tables and ``signoff/dar_top.limits.toml``
Partition floorplan ``make check-floorplan``           ``2_floorplan.odb`` and the stage in ``STAGE_DB``          ``make check-floorplan-bad``: one fault of each kind,
                                                       (``4_gpl.odb`` unless set) of ``dar_link_ns``              every second cell on its SLVT twin among them
Top floorplan       ``make check-top-floorplan``       the stage in ``STAGE_DB`` (``4_dpl.odb`` unless set) of    ``make check-top-floorplan-bad``: as above
                                                       ``dar_top``
Scan chains         ``make check-chains``              ``4_chains.odb`` and the chain report of every level       ``make check-chains-bad``: two chains crossed, one cut
Scan shift          ``make scan-shift``                ``6_final.v`` of every level, the chain reports, the       ``make scan-shift-bad``: one chain cut at its middle
                                                       kit's combinational models and ``tb/scan_cells.v``         ``SI``, two ``SI`` nets of another swapped
Flat timing         ``make flat-timing``               ``6_final.v`` and ``6_final.spef`` of every level, each    ``make flat-timing-bad``: a partition's SPEF missing,
                                                       partition's by instance path, every mode and corner        the other variant's SPEF, a cut net
=================== ================================== ========================================================== =========================================================

The reset testbench ``reset_tb`` starts with every register unknown and every
input at a known value. It holds ``rst_n`` low for six reference clock cycles
with ``pll_div`` at 10. The PLL model keeps its output low in reset and locks
16 reference cycles after ``rst_n`` rises, so the synchronous resets act on the
first debug clock edges after that. Each party at a port raises ``up`` one edge
after ``ready``. A second ``rst_n`` pulse then falls between two edges of the
running clock. ``dar_link_ns`` runs beside the top on a clock of its own, with
its reset held for 16 cycles and ``cfg_enable`` and ``cfg_port_en`` raised 3
cycles later, as the top drives them. The outputs below are sampled every
0.25 ns, a quarter of a cycle away from each clock edge. Each must be 0 or 1,
and every ``ready``, valid and credit output must be 0 while its reset is
asserted.

=============== ========================================================================== =====================================
Level           Outputs                                                                    Judged
=============== ========================================================================== =====================================
``dar_top``     ``dbg_clk_out``, every ``ready``, ``tx_valid`` and ``rx_credit``           from the start
``dar_top``     ``lnk_d_tx_vc``                                                            after 16 debug clock cycles
``dar_link_ns`` ``lnk_ready``, ``lnk_tx_valid``, ``lnk_rx_credit``                         from the start
``dar_link_ns`` ``lnk_tx_vc``, ``sw_rx_valid``, ``sw_tx_credit``, every ``sts_*`` output   from the second clock edge of reset
=============== ========================================================================== =====================================

``lnk_d_tx_vc`` has a synchronous reset, and the PLL stops the debug clock
while ``rst_n`` is low, so it is unknown until the clock runs. ``tx_valid`` is
low then, so no receiver samples it. Icarus cannot index a packed array of two
dimensions with a loop variable (as in ``dar_busy_flags``), so Yosys elaborates
the RTL first (``read_slang``, no optimisation) and Icarus simulates the Verilog
that it writes, with every register and reset as written. Netlists run on the
kit's RVT cell models without delays, with LVT and SLVT cells mapped to their
RVT twins. Given a database, the script writes its netlist first, without taps
and fill.

The latency check builds the bench with Verilator from the files that the
design description lists, with the kit's models of the three cells that the
RTL instantiates. It runs ``+test=latency`` and reads the two ``FIGURE`` lines.
The link figure must equal the last stage of the specification's first
pipeline table (link to link) and the halt figure the last stage of the second
(towards the local port, which a halt's slowest copy reaches). Both must stay
within the limit, and the run must pass. The build is kept while its inputs
are unchanged. Because the halt figure is its slowest copy, the broken copy,
which delays only the links, is caught on the link figure and by the bench's
own check of every copy.

The floorplan checks read the stage named by ``STAGE_DB``, so the same checks
run on ``6_final.odb``. The top's check also holds every port that reaches a
partition's pin to a net of that port and that pin alone (``feedthrough``),
so that the partition's own port buffer is the port's buffer; it stands in
for sign-off's count of ports without a buffer at the top, which takes the
partition's pin for logic. Besides the floorplan targets they report the
utilization at that stage (cells, taps and macros over the core, fill aside)
and hold the SLVT share of the level's own standard cells to the
specification's 35%. The share is counted as the stage reports count it:
masters whose names end in ``_SL`` over every standard cell, taps and fill
aside.

=================================== ======= ============================================================== ========
Run                                 Result  Figures                                                        Time
=================================== ======= ============================================================== ========
Reset simulation, RTL               pass    3,318 samples, no control output unknown                       17 s
Reset simulation, placed netlists   pass    ``4_dpl.odb`` of the three levels, no control output unknown   40 s
Reset simulation, second pass       pass    the top's ``4_dpl.odb`` (frozen RTL) with the partitions'       30 s
                                            ``6_final.odb``, 3,318 samples, no control output unknown
Reset simulation, ``--bad``         caught  every ``ready`` of the top unknown from 227.6 ns, when the     14 s
                                            gate opens, and ``lnk_ready``, ``sts_ready`` and ``sts_lost``
                                            of the partition
Latency, before the endpoint's      pass    link 8 and halt 9 cycles, tables of 8 and 9 stages, limit 13   5.4 min
head register change
Latency, ``--bad``                  caught  link 9 cycles, halt 9 (unchanged), 47 bench errors             5.3 min
Partition floorplan, ``4_gpl.odb``  pass    SLVT 0 of 10,159 cells, utilization 57.4%                      1 s
Partition floorplan, broken copy    caught  ``FAIL slvt`` at 50.0%, with the seven other faults            2 s
Top floorplan, ``4_dpl.odb``        pass    SLVT 878 of 66,799 cells (1.3%), utilization 75.7%             65 s
Top floorplan, ``4_dpl.odb``,       pass    SLVT 1,021 of 66,974 cells (1.5%), 51.2% of the area outside   65 s
second pass                                 the blocks, channels 11.28 to 11.35 um, keep-out and VDDPLL
                                            isolation clear
Top floorplan, broken copy          caught  ``FAIL slvt`` at 50.7%, with the five other faults             50 s
Top floorplan, broken copy, with    caught  ``FAIL feedthrough``: a top cell as a second load of           50 s
the feedthrough fault                       ``lnk_e_ready``, with the six other faults
Partition floorplan, ``6_final``    pass    SLVT 0.4% in both variants, utilization 65.2% and 66.5%,       2 min
                                            signals up to M6, reserve bands clear
Chains, ``4_chains.odb``            pass    4 chains of 521 flops in each partition                        1 s
Chains, broken copy                 caught  ``FAIL chains`` on the crossed and cut chains                  1 s
Scan shift, partitions' ``6_final`` pass    every chain, 554 bits each over 1,074 shifts                   6 s
Scan shift, broken copy             caught  the cut chain unknown at ``scan_out``, the swapped one wrong   6 s
Scan shift, top ``4_chains``        pass    24 chains (the top's 8 of 1,669 or 1,670 flops on its           11 min
                                            stitched netlist, 16 through the partitions' final ones),
                                            1,703 or 1,704 bits each over 3,372 shifts
Flat timing, partitions alone       pass    worst setup +3.4 ps (ns) and +0.3 ps (ew) at SS, worst hold    81 s
                                            +9.1 ps at FF, no unannotated net
Flat timing, broken inputs          caught  missing SPEF, the other variant's SPEF, a cut net (on a        -
                                            development top written from placement)
Flat timing, third pass's routed    fail    0 unannotated drivers (1,064 abutted port nets annotated);     3 min
top, func SS ("flat abutment")              setup -308.9 ps, hold -30.5 ps
Flat timing, ``--bad port-load``    caught  a top cell on ``lnk_e_rx_valid``: 2 loaded nets without        3 min
                                            parasitics
Flat timing, shift with the clock   caught  ``dar_link_ns``'s synthesized netlist without parasitics       15 s
gates' ``SE`` held (run "shift              (``scripts/flat_timing.tcl`` run directly): 1,042 registers
gates")                                     without a clock; none with the current shift SDC. The
                                            script's own ``--bad gate-held`` on the final netlists has
                                            not been run yet
Reset simulation, routed netlists   pass    the top's ``6_final.v`` (fifth pass) with both partitions',    25 s
                                            no control output unknown
Top floorplan, ``6_final.odb``,     pass    no cell and no shape below M7 within 5 um of the PLL,          -
fifth pass                                  channels 11.28 to 11.35 um, VDDPLL isolated, 1,064 abutted
                                            ports, SLVT 4.0%, signals up to M7
Scan shift, top ``6_final``         pass    24 chains through the three levels' final netlists (fifth      3.5 min
                                            pass)
Flat timing, both levels, fifth     fail    complete in every mode and corner, 0 unannotated drivers;      6.5 min
pass ("top fifth pass, flat")               setup -38.2 ps (func, SS), hold -9.5 ps (func, FF) and
                                            -14.5 ps (shift, SS), through a partition pin -22.8 ps setup
                                            (SS) and -3.7 ps hold (FF)
Top floorplan, ``6_final.odb``,     pass    no cell and no shape below M7 within 5 um of the PLL,          -
release 1.0                                 channels 11.28 to 11.35 um, VDDPLL isolated, 1,064 abutted
                                            ports, SLVT 4.0%, signals up to M7
Chains and scan shift, release 1.0  pass    8 top chains of 1,701 or 1,702 flops; 24 chains shift through  6.5 min
                                            the three levels' final netlists
Flat timing, both levels, release   fail    complete in every mode and corner, 0 unannotated drivers;      -
1.0 ("release 1.0, flat")                   setup -19.8 ps (func, SS, 12 endpoints), hold -0.0 ps (func,
                                            FF, 1 endpoint); shift passes
Flat timing, both levels, release   fail    complete in every mode and corner, 0 unannotated drivers;      -
1.1 ("release 1.1, flat")                   setup -19.6 ps (func, SS, 12 endpoints), hold -0.0 ps (func,
                                            FF, 1 endpoint); shift passes
Flat timing, both levels, flat      pass    complete in every mode and corner, 0 unannotated drivers;      15 min
repair ("flat repair, flat")                setup +4.8 ps (func, SS), hold +2.2 ps (func, FF); main's
                                            working build, not a release run
Flat timing, both levels, release   pass    complete in every mode and corner, 0 unannotated drivers;      -
1.2 ("release 1.2")                         setup +4.8 ps (func, SS; +7.5 ps through a partition pin),
                                            hold +2.2 ps (func, FF); shift setup +123.7 ps, hold +5.0 ps
Own checks, release 1.2             pass    floorplans, chains, scan shift through 24 chains, flat         -
                                            timing, reset simulation of the RTL and the final netlists,
                                            latency 8 and 9 cycles
Broken inputs, release 1.2          caught  every fault of ``make own-checks-bad``                         -
Own checks and broken inputs,       pass    the same results as release 1.2, on the same layouts           -
release 1.3
Flat repair's list, stale size      caught  stage ``5_flat`` stops on a list line that names another       -
                                            present cell than the layout's (``runs/flat_eco.rst``)
Reset simulation, release 1.0       pass    RTL and the three levels' final netlists, 3,318 samples, no    58 s
                                            control output unknown
Latency, release 1.0                pass    link 8 and halt 9 cycles, limit 13                             223 s
Broken inputs, release 1.0          caught  every fault of ``make own-checks-bad``                         -
=================================== ======= ============================================================== ========

No control output is unknown after reset, in the RTL or in the placed
netlists, and no X-pessimism of the cell models shows at the ports. Every flit
bit at the outputs (1,024 in all) stays unknown, because the flit registers
have no reset, which shows that unknown values do reach the ports. The times
of the latency runs are those of the bench build. The partitions' routed
netlists have been through the scan shift and flat timing. On the top's third
pass, routed with 3,282 violations left, the shift test, the reset simulation
and the flat run across both levels have run on the three levels' final
netlists. The flat run fails as incomplete, since the top's ports lie on the
partitions' pins and those 1,064 nets have no wire to extract; its figures
for the other nets are given above. The top floorplan check first stopped on
the routed database (it asked a routed wire for its shapes in a way the
database does not offer) and now reads the wires through their paths; on
the routed top it fails on the keep-out, which is the first time that its
wire test has met a real fault.

Flat timing runs ``scripts/flat_timing.tcl`` in OpenSTA once for each level
(``dar_top`` flat, ``dar_link_ns``, ``dar_link_ew``), mode and corner (SS, TT,
FF). At the top it reads both partitions' netlists as modules, links
``dar_top`` with no black box, reads the top's SPEF and each partition's with
``read_spef -path``, sets ``clock_tree_built`` and reads the mode's SDC with
every clock propagated. A session fails when an input is missing, a read or
link step warns, a partition instance is not a module, a loaded net has no
parasitics, ``check_setup`` reports an endpoint outside the accepted
categories, or a register's clock pin sees no clock edge.
``build/flat/summary.txt`` gives setup and hold slack per level, mode and
corner, the worst slack through a partition pin, and the clock arrival at the
top's registers, at each partition's registers and at the SRAMs, with the
insertion delay inside each partition beside its figure timed alone.
``--strict`` makes negative slack fail the run.
