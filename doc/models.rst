Protocol models
===============

The routing function, the flit CRC and the protocols between routers and
endpoints are checked by models before their RTL is trusted. The reference
model ``model/dar_model.py`` is written in Python from the specification. Two
Murphi models, ``model/messages.m`` and ``model/merge_table.m``, are checked
with Rumur. Each Murphi model also carries a constant for every fault it
found, and ``make model`` runs a copy with that constant reversed, which must
fail.

Reference model
---------------

The reference model computes the CRC-16 of a flit, the route code of the
specification's routing function, and the channel dependency graph of the 3x4
mesh.

=========================================== ==================================================================
Command                                     Result
=========================================== ==================================================================
``python3 model/dar_model.py crc``          CRC of the head flit with all fields zero (0x82D5)
``python3 model/dar_model.py tables``       writes ``tests/cases/route_table.hex`` and ``tests/cases/crc_vectors.hex``
``python3 model/dar_model.py check``        routing, delivery and CRC checks, non-zero exit on any failure
``python3 model/dar_model.py check --bad``  the same checks on mixed X-then-Y and Y-then-X routing, which must fail
=========================================== ==================================================================

Both generated files start with one ``//`` comment line, which ``$readmemh``
skips. The route table has 4096 lines, one hex digit each, at index
``{die[3:0], usable[3:0], dst_die[3:0]}`` with ``usable`` bit 0 north, 1 east,
2 south and 3 west. The codes are those of ``sw_rx_dest`` (0 north, 1 east,
2 south, 3 west, 4 local, 6 broadcast) and 7 for a route drop. Code 7 is also
given for destinations 12 to 14 and for every line of dies 12 to 15. The table
does not tell the router endpoint from the local port, because that depends on
``dst_port`` and the virtual channel. The CRC file holds 16 flits with a
correct CRC: one of each kind, an abort tail, every packet type in use and
fields at their limits.

The channels of the graph are the directed links. Both virtual channels route
alike, so the graph is the same for both, and the control graph also takes the
turns of the broadcast tree. The check walks every pair of dies with no link
down and with each of the 17 links down in turn (both directions of a link go
down together). It fails on a cycle, on a route that does not end, and on a
pair that is dropped other than by the rule below. It also builds two graphs
that must be cyclic, so that the check is seen to fail:

- mixed X-then-Y and Y-then-X routes with link 5-6 down (ring 1, 5, 9, 10, 11,
  7, 3, 2)
- a detour towards the destination's row with link 4-5 down (ring 0, 4, 8, 9,
  5, 1)

With an X link down every pair is delivered. With the Y link between rows
``r`` and ``r + 1`` of column ``c`` down, a packet is dropped when its
destination is in column ``c`` and its source row and destination row lie on
opposite sides of the link, from whichever column it starts. For the link 5-9
this gives the 16 pairs 0>9, 1>9, 2>9, 3>9, 4>9, 5>9, 6>9, 7>9, 8>1, 8>5,
9>1, 9>5, 10>1, 10>5, 11>1 and 11>5. The check prints the list for each link.

Message model
-------------

``model/messages.m`` holds three scenarios, each with its own start state.
The state variables of the other two stay undefined, so the state counts add
rather than multiply.

========== ============================================== ==============================================
Scenario   Size                                           Checks
========== ============================================== ==============================================
link       one link with data in one direction, 2 virtual credits conserved while up, no queue or
           channels, queue depth 2, skid depth 1, 2       counter overrun, order within a virtual
           packets per virtual channel (2-flit trace,     channel, every packet delivered or lost to a
           single control), 2 link resets, allocator that reset and closed by an abort tail
           sees ``up`` late
broadcast  line of three routers with the origin at one   one merged response per halt at the origin, no
           end, 2 halts with one tag, timers of 8, 5 and  parent times out before its child, die mask
           2 ticks, each message delivered within one     holds only dies that answered, no entry live
           tick, any debug access network may answer late after the origin's answer
           or never
requests   two routers, 2 request credits and 3           exactly one response per read at the
           configuration reads per debug access network,  requester, responses always sunk, no deadlock
           one-entry control queues in both directions,
           timeouts at any time
========== ============================================== ==============================================

Every scenario must be able to drain from every reachable state (a Rumur
liveness property), which is the deadlock check. A message that a state does
not expect fails an assertion.

Left out: data in the second link direction (the handshake is symmetric), the
per-packet checks other than the reset cases, link resets in the broadcast and
request scenarios, busy answers in the broadcast scenario (in the merge table
model instead), and more than one broadcast origin. In the request scenario a
link transfer and its credit are one step, because the link scenario covers
that path.

Merge table model
-----------------

``model/merge_table.m`` steps the merge table one clock cycle per rule. In
each cycle one request may reach the table, each port may deliver one response
for any broadcast, and the endpoint output may or may not take a response.
The table state is read at the start of the cycle and written at its end.

======================= ======================================================
Item                    Size
======================= ======================================================
entries                 2 (owed mask, die mask, timer of 2 cycles)
broadcast keys          3, so that a request can find the table full
ports                   3, so that two responses for one entry and one for
                        another can arrive in one cycle
busy answers            one response slot per key
======================= ======================================================

It checks that each entry sends exactly one merged response, that its die mask
equals the set of responses taken while it was live, that no response to a
live entry is lost, that a request always has an entry or a busy answer, and
that the table drains. The only bypass is the one below. An entry is chosen
for sending from the state at the start of the cycle, the lowest ready entry
first and busy answers after.

Decisions
---------

These rules were needed for the models to pass and are not yet all in the
specification:

1. A flit granted to a link output carries whether the allocator spent a
   credit for it. The egress discards a flit without a credit, every flit
   while ``up`` is low, and after ``up`` falls every flit up to the next head
   on that virtual channel. It returns the credit of every credited flit that
   it discards, as for an adapter credit.
2. The egress enters its discarding state when ``up`` falls, not when it next
   sees a flit. Otherwise the tail of a packet that the receiver has already
   closed with an abort tail is sent once the link is back.
3. ``lnk_ready`` rises only after the allocator has seen the link down and
   reloaded its counters, and when no credited flit granted before ``up``
   fell and no credit pulse from before is still between the allocator and
   the link pins. In the RTL this is a fixed number of cycles after ``up``
   falls that covers both paths. The receiving side likewise waits until its
   credit pulses have left.
4. The abort tail for a cut-off packet needs a skid credit. It waits for one
   and goes before any flit taken after the link returns.
5. Broadcast responses are matched on origin, tag, request type and the
   generation bit (``seq[0]``), which the local port writes into the halt.
6. ``BCAST_TIME.step`` must exceed twice the longest one-hop latency of a
   request or merged response, and ``base - 5 * step`` must stay above the
   16-cycle floor, or a parent gives up with its child.
7. The credit table keeps the generation bit that it wrote into the request
   and compares a response against it. It toggles the bit when the credit is
   freed.
8. When a response frees a credit, a timeout error still waiting for that
   credit is cancelled. It would be late, and its slot is needed by the next
   request on the credit.
9. One generation bit tells only two generations apart, so a value that a
   message of an earlier request on the credit may still carry is marked
   stale, and no later request takes it while it is marked (specification,
   section "End-to-end request credits"). The request scenario has no marks.
   It lets a credit time out only while no message of its previous generation
   is in the network, which leaves out the design's case of a credit with
   both values marked (a request dropped and held until a mark expires).
10. A merged response is sent with the die mask and status that include the
    responses taken in its send cycle (bypass). A request that finds no entry
    free at the start of the cycle is answered busy, even if an entry is freed
    in that cycle.

Counterexamples
---------------

Each counterexample below is kept as a mutant in ``make model`` (the first as
an expected cycle in the reference model check). Each must also become a bench
case. Counterexample 6 is a case that the specification as written does not
prevent, and the bench case is expected to fail until decision 9 is settled.

== ========================================== =========================================================== =================================================
#  Model and constant                          Failing case                                                Bench case
== ========================================== =========================================================== =================================================
1  reference model, detour towards the         ring 0, 4, 8, 9, 5, 1 with link 4-5 down (and the like      link 4-5 down, trace streams 0>8, 4>9, 8>5, 9>1,
   destination's row                           rings through links 5-6 and 6-7)                            5>0 and 1>4 at full rate, which must all drain
2  messages, ``READY_WAITS``                   a flit granted with a credit just before ``up`` falls is    ``up`` low for one cycle while flits are granted
                                               still in the egress pipeline when the link is up again      to that link, with an adapter model that checks
                                                                                                           for overrun
3  messages, ``EGRESS_DISCARDS_AT_DOWN``       the tail of a packet that the receiver closed with an       ``up`` low between a head and its tail with the
                                               abort tail is sent after ``up`` returns                     egress idle, and the tail must not leave
4  messages, ``MATCH_GENERATION``              a late answer from the leaf for the first halt merges into  leaf that answers after its router timed out,
                                               the second halt with the same tag                           then a second halt with the same tag, whose mask
                                                                                                           must not hold the leaf
5  messages, ``STEP`` 0                        with equal timers the origin times out before its child     silent leaf with the reset timer values, and the
                                                                                                           origin's mask must hold every other die
6  messages, ``REQUEST_AGE_BOUND``             the response to a read that timed out twice completes the   ``REQ_TIME`` 16 with the remote endpoint's
                                               third read on the same credit                               response held back over three timeouts
7  messages, ``SLOT_PER_CREDIT``               one shared response slot per endpoint deadlocks reads       configuration reads streaming both ways between
                                               streaming both ways                                         dies 5 and 6
8  merge table, ``SEND_BYPASS``                the last response, taken in the cycle in which the timer    last child answer in the cycle of the timeout,
                                               expires and the merged response leaves, is missing from     and its die bit must be in the mask
                                               the mask
== ========================================== =========================================================== =================================================

A further collision was found in the request scenario and fixed in the model
by decision 8: a timeout error still waiting in its slot when the credit is
freed and timed out again.

Results
-------

Run of ``make model`` (Rumur 2025.02.02, 4 threads):

============= ============ ========= ====================
Model         States       Time      Verdict
============= ============ ========= ====================
messages      1,187,112    33 s      no error found
merge_table   24,204       21 s      no error found
============= ============ ========= ====================

All seven mutants failed as they must, and the whole target took 168 s. That
run predates the Makefile's ``-e`` and ``pipefail`` shell flags, under which
the target later stopped with an error and no message at the first mutant,
since a mutant's model exits with an error; the recipe now catches each
model's exit status. Run "model again, a8454b2" after that change (Rumur 2025.02.02, 4
threads): both models give the same states with no error found, all seven
mutants fail as they must, and the target took 161 s. Run
of ``python3 model/dar_model.py check``: no failure in 18 cases, with both
expected cycles found.
