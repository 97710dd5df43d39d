Quenepa-DAR specification
=========================

Quenepa-DAR is the debug address router of one die in a package of twelve
dies, arranged as a mesh of four columns by three rows. It moves 128-bit flits
between the four neighbouring dies, the die's debug access network and its
trace funnel, on two virtual channels with hop-by-hop credits. It is built in
ASAP7 at 1.0 GHz as one top level, ``dar_top``, and one link partition,
``dar_link``, placed four times. The debug clock comes from a PLL, ``dar_pll``,
which is held as a black box.

The ports and registers are defined in the interface description
(``doc/interface.rst``). This document defines the behaviour behind them, the
floorplan and the clocking.

Dies and addresses
------------------

A die is numbered ``y*4 + x``, with ``x`` from 0 (west) to 3 (east) and ``y``
from 0 (south) to 2 (north). The die's own ``x`` and ``y`` come from the strap
pins ``die_x`` and ``die_y``, which are static. Die numbers 0 to 11 are valid
destinations. Die number 15 addresses every die and is used only by halt and
resume. Die numbers 12 to 14 are invalid.

An access port is a 4-bit number within a die. Access port 0 is the router
itself (its configuration registers and its broadcast unit). Access ports 1 to
15 belong to the die's debug access network or trace funnel, which the router
reaches through its local port.

Flits
-----

Every flit is 128 bits. Bits [127:126] give its kind and bits [15:0] carry a
CRC-16 over bits [127:16].

=========  ======  ========================================================
Bits       Field   Meaning
=========  ======  ========================================================
[127:126]  kind    0 body, 1 head, 2 tail, 3 single (a one-flit packet)
[125]      abort   1 on an abort tail only, else 0
[124:16]   fields  head fields below, or 109 bits of data in a body or tail
[15:0]     crc     CRC-16 of bits [127:16]
=========  ======  ========================================================

The CRC uses the polynomial 0x1021 with an initial value of 0xFFFF, no
reflection and no final XOR. The 112 covered bits are taken from bit 127 down
to bit 16, so the CRC equals the CRC-16/CCITT-FALSE of the 14 bytes
``flit[127:120]``, ``flit[119:112]`` and so on down to ``flit[23:16]``. For
example, the head flit whose bits [127:16] are
0x4000_0000_0000_0000_0000_0000_0000 (kind head, all fields zero) has the CRC
0x82D5.

A head flit (kind 1 or 3) carries the packet key information, following the
packet key of *Secure multidimensional interconnection network for the software
defined system on wafer*, section 3.4 (source, destination, flow identifier and
sequence number):

=========  ========  ========================================================
Bits       Field     Meaning
=========  ========  ========================================================
[124:121]  dst_die   destination die, 0 to 11, or 15 for a broadcast
[120:117]  dst_port  destination access port
[116:113]  src_die   source die
[112:109]  src_port  source access port
[108:105]  ptype     packet type
[104:97]   tag       request tag; bits [100:97] are the request credit number
[96:92]    len       length of the packet in flits, 1 to 16
[91:84]    flow      flow identifier, carried unchanged
[83:76]    seq       sequence number; bit 76 is the request generation bit
[75:16]    payload   by packet type, below
=========  ========  ========================================================

Packet types
~~~~~~~~~~~~

Trace packets travel on virtual channel 0 (trace), every other packet on
virtual channel 1 (control). Types 1 to 7 are requests and types 8 to 15 are
responses.

=====  =========  ==  =====  ==========================================
ptype  Name       VC  Flits  Use
=====  =========  ==  =====  ==========================================
0      TRACE      0   1-16   trace data to a die's trace funnel
1      CFG_RD     1   1      configuration read, to access port 0
2      CFG_WR     1   1      configuration write, to access port 0
3      HALT       1   1      broadcast halt, to die 15, access port 0
4      RESUME     1   1      broadcast resume, to die 15, access port 0
5      REQ        1   1-16   request between debug access networks
8      CFG_RSP    1   1      configuration response
9      BCAST_RSP  1   1      halt or resume response
10     RSP        1   1-16   response between debug access networks
11     ERR_RSP    1   1      request timed out at its local port
=====  =========  ==  =====  ==========================================

Types 6, 7 and 12 to 15 are reserved and fail the type check.

Payload fields (bits of the head flit):

=========  =======================================================================================================================================
ptype      Payload
=========  =======================================================================================================================================
CFG_RD     [71:64] register address
CFG_WR     [71:64] register address, [47:16] write data
CFG_RSP    [75:72] status (0 done, 1 bad address), [71:64] address, [47:16] read data (0 for a write)
BCAST_RSP  [75:72] status (0 complete, 1 busy, 2 timed out), [71:68] request type (3 or 4), [67:64] origin die, [59:48] die mask (bit n for die n)
ERR_RSP    [75:72] status (3 timeout), [71:68] request type
others     free, carried unchanged
=========  =======================================================================================================================================

A response carries the tag and the seq field of its request unchanged, and is
addressed to the request's ``src_die`` and ``src_port``. The BCAST_RSP that a
router merges or answers busy is the exception, as described under Broadcast
unit. In the responses that the router makes itself, ``src_die`` is this die,
``src_port`` and ``flow`` are 0, ``len`` is 1, and every payload bit that the
table does not define is 0.

Abort tail
~~~~~~~~~~

An abort tail is a flit of kind tail with the abort bit set, bits [124:16] zero
and a correct CRC. It ends a packet whose head has already been forwarded. It
releases every wormhole lock on its way, and the endpoint that receives it
discards the whole packet. The ingress checks do not look at the abort bit, so
a later router takes an abort tail that stands before flit ``len`` as an early
tail: it writes an identical abort tail in its place, sets its own length and
abort sticky bits and counts a drop. An abort tail in place of flit ``len``
passes as a normal tail.

Per-packet checks
-----------------

Each ingress (each link, and the two local inputs) keeps, for each virtual
channel, the state of the packet in progress: idle, in a packet (with the count
of flits still owed), or discarding. It checks every flit it accepts:

1. CRC. A link ingress checks the CRC of every flit. The local ingress writes
   the CRC instead, because the debug access network and the trace funnel do
   not generate it, and the local egress checks it again before a flit leaves.
2. Order. A head or single is expected when idle, a body or tail in a packet.
3. Length. A single has ``len`` 1. A head has ``len`` 2 to 16. The tail is
   flit number ``len``.
4. Destination. ``dst_die`` is 0 to 11, or 15 for HALT and RESUME (which must
   address die 15 and access port 0).
5. Type. The type is not reserved, its virtual channel is the one in the table,
   and a type listed as one flit has ``len`` 1.

The outcome of each case:

=============================================  ================================================================================================================  ====================  =====
Case                                           Outcome                                                                                                           Sticky bits           Drop
=============================================  ================================================================================================================  ====================  =====
Head or single fails a check other than CRC    dropped whole: this flit and every flit up to the tail; state discarding                                          each failed check     1
Any flit with a bad CRC while idle             taken as a failed head whatever its kind, so dropped; state discarding                                            CRC                   1
Any flit with a bad CRC in a packet            replaced by an abort tail; rest of the packet discarded up to its tail                                            CRC, abort            1
Tail before flit ``len`` (early tail)          replaced by an abort tail; state idle. An abort tail from an earlier router is such a tail                        length, abort         1
Flit number ``len`` is a body (late tail)      replaced by an abort tail; the rest discarded up to a tail                                                        length, abort         1
Head or single with a good CRC in a packet     replaced by an abort tail for the open packet; the new packet is lost with it; state discarding                   order, abort          1
Body or tail with a good CRC while idle        dropped                                                                                                           order                 0
Any flit while discarding                      dropped, until a tail with a good CRC ends the state; a good head or single ends it and is judged as a new head   CRC if the CRC fails  0
=============================================  ================================================================================================================  ====================  =====

A dropped flit returns its credit to the sender at once. A flit with a bad
CRC raises only the CRC error, and the other checks are judged only on flits
with a good CRC. A head that fails several checks sets the sticky bit of each.
A route drop is flagged only when the other checks pass, and a busy request
credit only when the route also passes. A request at the local control input
that is dropped by a check or by the route still takes its credit when the
credit is free, as described under End-to-end request credits. The drop count
of an ingress counts the cases marked 1 in the table, so one for each head
dropped whole, one for each flit with a bad CRC taken while idle, and one for
each abort tail the ingress writes. The abort tail written when
``up`` falls is not counted and sets no sticky bit. The sticky bits are listed
in the interface description. The flit that a replaced flit becomes, an abort
tail, takes the replaced flit's place in the queue and its credit.

Routing
-------

The route is computed at each ingress, from the head flit, for the whole
packet. Let the router be at ``(x, y)`` and the destination die at
``(dx, dy)``. A link is usable when its ``up`` input was high at the last
clock edge (the ``ready`` handshake makes this true at both ends together). The
route is:

1. ``dst_die`` 15: broadcast (see Broadcast unit).
2. ``(dx, dy)`` equal to ``(x, y)``: the router endpoint if ``dst_port`` is 0
   and the virtual channel is control, else the local port.
3. ``dx`` greater than ``x``: east if the east link is usable. ``dx`` less than
   ``x``: west if the west link is usable.
4. Otherwise, when an X step is wanted but its link is down, one Y step first,
   always to the same side: north, or south from the top row (``y`` 2),
   whatever the destination's row. The next router then routes X first again.
   If that Y link is also down, the packet is dropped. Detours in both X
   directions pass a down link on the same side, so that they form no ring.
   A detour towards the destination's row closes a ring through a down link in
   the middle row (link 4-5 down: channels 0-4, 4-8, 8-9, 9-5, 5-1, 1-0), which
   the reference model finds.
5. ``dx`` equal to ``x``: north if ``dy`` is greater than ``y``, south if less,
   when that link is usable, else the packet is dropped.

This is X-then-Y dimension order, with the Y-then-X turn of the XY_YX_path and
path_turn steps of Algorithm 1 of *Secure multidimensional interconnection
network for the software defined system on wafer* taken around a down X link,
in both X directions. A packet that is dropped by the route is dropped whole,
with its credits returned, and counted as a route drop.

The reference model builds the channel dependency graph of the 3x4 mesh for
every case of no or one down link, and shows it acyclic. With an X link down,
every pair of dies is delivered. With the Y link between rows ``r`` and
``r + 1`` of column ``c`` down, a packet is dropped when its destination is in
column ``c`` and its source and destination rows lie on opposite sides of the
link, from any source column (16 pairs for each Y link). It also shows
the graph cyclic for unrestricted mixing of X-then-Y and Y-then-X routes, so
that the check is seen to fail. With two or more down links, delivery and
freedom from deadlock are not claimed.

Virtual channels, queues and credits
------------------------------------

Each ingress stores flits in two queues, one for each virtual channel:

=======  =============  ==================================================
Queue    Depth (flits)  Memory
=======  =============  ==================================================
trace    128            two ``fakeregfile_128x64`` side by side (128 bits)
control  64             two ``fakeregfile_64x64`` side by side
=======  =============  ==================================================

Every transfer on a link or on the local port moves under hop-by-hop credits,
one credit per flit and per virtual channel. A sender starts with as many
credits as the receiver's queue holds (128 trace, 64 control on a link and at
the local inputs). A receiver returns a credit, as a one-cycle pulse on the
credit bit of that virtual channel, when a flit leaves its queue towards the
crossbar, or at once when the flit is dropped. Credits and the ``ready``
handshake start again from their initial values each time ``up`` is low.

A queue that is empty passes a flit straight to its readout (bypass). The
readout keeps a two-flit prefetch at the partition's inner edge, filled from
the SRAM whatever the skid credits, so that the SRAM's read latency stays out
of the skid credit loop. The prefetch counts as part of the queue: a flit
returns its credit only when it leaves the prefetch.

Between a partition and its skid buffers in the top, flits move under skid
credits, ``SKID_DEPTH`` per virtual channel. The loop is four cycles: the
partition's output register, the skid register, the grant and credit register,
and the partition's credit counter. ``SKID_DEPTH`` must be at least the loop
length, and each wire stage later added between a partition and the centre
adds two. ``SKID_DEPTH`` is 4.

The allocator keeps the credit counter of every output virtual channel:

===============  =====================  ===============================
Output           Initial credits        Reloaded
===============  =====================  ===============================
link trace       128                    while that link's ``up`` is low
link control     64                     while that link's ``up`` is low
local trace      ``LOCAL_CREDITS.trc``  while ``trc_up`` is low
local control    ``LOCAL_CREDITS.dan``  while ``dan_up`` is low
router endpoint  none, always accepts   -
===============  =====================  ===============================

While a link output is down, its credits are not spent and its egress discards
every flit that reaches it, so an input that holds the output's lock drains to
its tail and the lock is released. The egress starts discarding in the cycle
``up`` falls, discards up to the next head on each virtual channel that was
granted with a credit after ``up`` returns, and returns the credit of any flit
it discards for which a credit was spent. A flit granted while the output was
down never leaves, even when it reaches the egress after ``up`` has returned.
An abort tail that closes a packet cut off by a link reset needs a skid credit
like any flit, and leaves before any flit taken after the link returns.

Link states and the ready handshake
-----------------------------------

Each link has three states, following equation 4 of *Secure multidimensional
interconnection network for the software defined system on wafer*: normal,
forced down by configuration, and lost. A link is declared lost after
``LINK_CTRL.lost_limit`` consecutive flits with a bad CRC (0 disables it, and
the count still runs), and stays lost until ``LINK_CTRL.relink`` is written or the router is reset.

The router drives ``lnk_d_ready`` high only while the router has left reset,
the link is neither forced down nor lost, and its credits are at their initial
values. ``ready`` falls at the first clock edge that sees ``up`` low, and rises
again only after ``up`` has been low for 8 edges in a row, so that the
allocator has reloaded the output's credits and no flit or credit pulse of the
old session is left in the pipeline. This holds whatever made ``ready`` fall,
so a link relinked or released from ``force_down`` before its ``up`` falls
keeps ``ready`` low until then. A transfer or credit pulse counts only at
an edge where ``up`` is high, at both ends. The count of consecutive bad-CRC
flits runs only while ``up`` is high, and a good flit or a relink restarts it.
The adapter carries each end's ``ready`` to the other end and raises ``up`` at
both ends only while both are ready. A link is therefore up or down
at both ends together. The same handshake serves the debug access network
(``dan_ready``, ``dan_up``) and the trace funnel (``trc_ready``, ``trc_up``).
While its ``up`` is low a port accepts no transfer: ``rx_valid`` is ignored,
and no ``tx_valid`` or credit pulse is driven.

Broadcast unit
--------------

The broadcast unit and the configuration registers form the router endpoint.
It has its own allocator input, for its responses, and its own allocator
output, for requests to access port 0, beside the five ports.

Halt and resume
~~~~~~~~~~~~~~~

A HALT or RESUME is forwarded along the dimension-order tree rooted at the
origin die:

===================  ======================================================
Arrives from         Forwarded to
===================  ======================================================
local port (origin)  east, west, north and south links, and the local port
west or east link    the opposite X link, north and south links, local port
north or south link  the opposite Y link, local port
===================  ======================================================

Ports that are down in the grant cycle, or absent at the mesh edge, are
skipped. The forwarding is a multicast grant: the request leaves its skid buffer for every target output
in one cycle, with priority over other traffic, and the broadcast unit opens a
merge-table entry in the next cycle. The grant waits until the control virtual
channel of every target output is unlocked and has a credit.

The merge table has 16 entries. An entry holds the origin die, the origin's
source port, the tag, the seq field, the request type, the mask of target ports
still owed a response, the die mask of dies that have answered, and a timer.
The parent port follows from the origin die and this die by the tree rule, so
it is not stored. When no entry is free, the request is not forwarded. It is
answered busy (status 1, empty die mask) to its parent, and counted. At the
origin die the busy answer goes to the request's ``src_port``. The
endpoint keeps a busy flag for each origin die and credit number (192 flags,
with the request type and generation bit). A busy answer carries the credit
bits of the tag (bits [100:97]) and the generation bit ``seq[0]``, and the
other tag and ``seq`` bits are 0.

Each die's debug access network answers a HALT or RESUME that reaches it with
a BCAST_RSP to its own die, access port 0, with its own die's bit in the die
mask, the request's origin and type in the payload, and the request's tag and
seq. A router answers its parent with one merged BCAST_RSP when the entry owes
no more responses, or when its timer expires (status 2). The merged response is
addressed to access port 0 of the parent die and routed like any packet, which
takes it one hop out of the parent port while that link is up. At the origin
die it goes to the origin's ``src_port`` through the local port. Its die mask
is the OR of every response's mask. A response clears the owed bit of the port
it arrives on. A die cut off from the tree by a down link is absent from the
mask.

Responses are matched on origin die, the credit bits of the tag, request type
and the generation bit ``seq[0]``, so that a late answer to an earlier
broadcast with the same tag is not merged into a later one. Responses for
access port 0 of this die are taken straight from the heads of the five skid
buffers, up to five in one cycle, and all are merged in that cycle. A response
with no live entry is counted and dropped. Responses are always accepted.

The timer of an entry is set to ``BCAST_TIME.base - hops * BCAST_TIME.step``,
and to no less than 16 cycles, and counts in steps of 16 cycles, where ``hops``
is ``|x - ox| + |y - oy|`` for the origin at ``(ox, oy)``. A child therefore
answers before its parent gives up, provided that ``step`` exceeds twice the
latency of one hop plus 16 cycles and ``base - 5 * step`` stays above 32. An
entry's timer is set to ``floor((base - hops * step) / 16)`` steps, and at
least 2, and runs from the third cycle after the broadcast's grant. A timer of
``n`` steps expires 16(n-1)+1 to 16n cycles after it starts to run. A merged
response's die mask and status are fixed in the cycle the endpoint picks it,
and include that cycle's responses. A response one cycle later is unmatched. A
request that finds the table full at the start of a cycle is answered busy,
even if an entry is freed in that cycle.

Up to 16 broadcasts with distinct origin and tag can be outstanding at once,
from one die or several.

Only ``dst_die`` is checked, so a HALT or RESUME whose ``src_die`` is 12 to 15
is forwarded, reaches every die on its tree and opens merge entries like any
other, but it is never answered. No busy answer is made for such an origin.
Each merged response is addressed one row further north, towards the origin's
row 3, so it climbs the column and is dropped by the router in the top row (or
earlier, at a down Y link), and the requester's credit runs out with an
ERR_RSP.

End-to-end request credits
--------------------------

A debug access network holds 16 request credits, the credit numbers 0 to 15.
It may send a request (types 1 to 7) with tag bits [100:97] equal to ``t`` only
while credit ``t`` is free, that is, until the response for ``t`` has reached
it. The local port keeps a table of the 16 credits:

- A request head from ``dan_rx`` whose credit is free marks it busy, with its
  ``src_port``, tag and ``seq``, whether it is forwarded or dropped by a
  check or by the route, so that a dropped request is answered with an
  ERR_RSP when its time runs out. Only a head that arrives while a packet is
  still open, and is lost with it, leaves its credit as it was. The local
  port writes the credit's generation bit into ``seq[0]`` (bit 76), stores
  the request's ``seq`` as written, and toggles the generation bit as it
  marks the credit busy, so that the requests on one credit carry 0, 1, 0 and
  so on from reset. A request whose own value is stale (below) takes the
  other one. A request whose credit is busy, or was taken by the request one
  cycle ahead of it, is dropped whole and counted in ``LATE_COUNT`` and
  ``DROP_COUNT_L``.
- A response head leaving on ``dan_tx`` with tag credit ``t`` frees ``t`` if
  ``t`` is busy and its ``seq[0]`` equals the stored ``seq[0]``, and that
  value is not stale for ``t``. Any other response is a late response: it is
  dropped whole and counted.
- A credit that stays busy for ``REQ_TIME`` cycles makes the router endpoint
  send one ERR_RSP (status 3) to the request's ``src_port``. The time counts
  in steps of 16 cycles. With ``n`` equal to ``REQ_TIME[15:4]`` the credit
  expires 16(n-1)+1 to 16n cycles after it was marked busy, and bits [3:0] are
  ignored. That response frees the credit in the usual way, and a real
  response that still arrives later is late. A real response that frees the
  credit before the endpoint has taken the ERR_RSP cancels it. An ERR_RSP that
  the endpoint has taken is sent, and is dropped as late if the credit is free
  by then.
- A stale value is marked for each kind of message that may still carry it,
  a real response or an ERR_RSP. A credit that its ERR_RSP frees has the
  request's ``seq[0]`` value marked for the real response, unless the local
  port dropped the request (by a check, by the route or for a stale value).
  A credit that a real response frees after the endpoint has taken the
  ERR_RSP has the value marked for that ERR_RSP. A response that carries a
  value marked for its own kind removes that mark, and any response that
  carries a stale value is dropped as late. A mark lasts only while a message
  of its request can still come under the rule of use (below): a request
  that takes a value on which no mark stands opens a window for that value
  of its credit, which closes in the cycle 2 * ``REQ_TIME`` to 2 *
  ``REQ_TIME`` + 15 cycles after the first cycle in which the request holds
  the credit busy, with ``REQ_TIME`` as it stood when the request took the
  credit (the time counts in steps of 16 cycles). A credit freed before that
  cycle has its value marked as above, and the mark ends with that cycle, so
  that the value is no longer stale from the next cycle on; a credit freed in
  that cycle or later is left with no mark. A request that finds both values
  stale opens no window and leaves the older request's window as it was. The
  windows and their marks are kept through a clear.
- One generation bit tells a late response from the current one only while no
  request and its response together take longer than twice ``REQ_TIME``
  (16,384 cycles at the reset value): within that bound no response completes
  a later request on its credit, after any number of timeouts and clears. A
  response older than that can complete a later request on the same credit.
  The models show this case, and the bound is a rule of use.
- While ``dan_up`` is low the table frees every busy credit and marks the
  ``seq[0]`` value of each as stale for that credit, for the real response
  and, once the endpoint has taken the ERR_RSP, for the ERR_RSP too, because
  either may still come. The generation bits are kept (only ``rst_n`` resets
  them), and stale marks are kept through later clears. A response removes
  the mark of its own kind as above, and every mark made by a clear expires
  ``2 * REQ_TIME`` cycles after the last cycle in which ``dan_up`` was low.
  Since each mark, by a clear or by a timeout, is set only on a value that
  no later request uses while it is marked, a response to a request taken
  before a clear or freed by its ERR_RSP never frees a credit taken after
  it, however many clears and timeouts come between. A request whose credit
  has both values stale is dropped whole and counted in ``DROP_COUNT_L``
  alone, but it still marks the credit busy. Its ERR_RSP is held until every
  mark on its value is gone, and then frees the credit as usual.

Responses are always accepted at their destination. The debug access network
must accept every response at ``dan_tx`` at once, and must reserve input space
for every request that other dies' credits allow (16 from each die). A
configuration request (CFG_RD or CFG_WR) may use only credits 0 to 3. A router
endpoint keeps a response slot for each source die and each of those credits
(48 slots), and a busy flag for each source die and credit (192 flags), so it
accepts every request at its skid head, and a retried request reuses its slot.
A configuration request on credit 4 or above is dropped by the endpoint it
addresses, which sets its ``STICKY_LOCAL`` bad endpoint request bit (no
counter). Its credit at the source stays busy until ``REQ_TIME`` runs out and
is then answered with an ERR_RSP. With these rules a request never blocks a
response on the control virtual channel.

Router endpoint
---------------

The endpoint takes one request per cycle from its allocator output. A request
is served when it is a single CFG_RD or CFG_WR from a source die of 0 to 11 on
credit 0 to 3. CFG_WR is applied at the end of the cycle in which it is taken.
CFG_RD and CFG_WR each fill the response slot of their source die and credit
number. The endpoint sends one response per cycle through its allocator input,
chosen in round robin among the response slots, merged responses, busy answers
and timeout errors. A CFG_RSP reads its register in the cycle after its slot
is chosen for sending, so a read returns every write taken up to two cycles
after it, and later writes too while its response waits. Every other packet
that reaches access port 0 (apart from the BCAST_RSP that the broadcast unit
takes) is dropped and sets the ``STICKY_LOCAL`` bad endpoint request bit. There
is no counter for it, and a request dropped in this way is never answered, so
its credit at the source times out. A response that no link can carry (for
example to a parent beyond a down Y link) is dropped, and its requester times
out. The endpoint's output holds two responses, and each is routed on the link
states of the cycle in which it enters the output and again in the cycle in
which it moves to the front, so a response whose link has gone down while it
waited is dropped then. A response at the front is sent whatever happens to
its link later, and the egress discards it if that link is down.

Configuration registers
-----------------------

The register map is in the interface description. Writes to a read-only
register, a write to ``LOCAL_CREDITS`` with either field 0, and any access to
an unknown address return status 1 and change nothing.

Resets
------

===============  ==============================================================================================================================================================================================================================================================================================
Event            Effect
===============  ==============================================================================================================================================================================================================================================================================================
``rst_n`` low    The PLL is reset. Every ``ready``, ``tx_valid`` and credit output is forced low at once, without a clock. The router is reset synchronously when the clock runs, and stays in reset until the synchronized PLL lock is high
lock lost        As for ``rst_n`` low, apart from the PLL
link ``up`` low  That link alone: its queues and prefetch are flushed, a packet cut off after its head was forwarded is closed with an abort tail towards the crossbar, the egress discards until the next head on each virtual channel granted after ``up`` returns, and the credits to and from the adapter return to their initial values
``dan_up`` low   The local control input and output alone: as for a link, and the end-to-end credit table frees its busy credits and marks their generation values stale
``trc_up`` low   The local trace input and output alone, as for a link
===============  ==============================================================================================================================================================================================================================================================================================

Partitions get a synchronous, registered reset from the top. ``ready`` stays
low on every port until every level has left reset. ``pll_div`` and the die
straps may change only while ``rst_n`` is low.

Pipeline
--------

A flit that meets no contention takes eight register stages from a link's
receive pins to another link's transmit pins, and the same eight from the local
port's receive pins to a link, with stages 1 to 3 in the local queue's own
notch. A halt's multicast grant reaches every target output register at
stage 5.

=====  ==========================  =========================================================================
Stage  Where                       Work
=====  ==========================  =========================================================================
1      link partition, outer edge  receive port register
2      link partition              CRC check, header decode, per-packet checks, route
3      link partition, inner edge  queue bypass into the output register (or queue write, read and prefetch)
4      top, centre                 skid buffer register
5      top, centre                 allocation, crossbar, output register
6      link partition, inner edge  egress input register
7      link partition              link-state check (flits for a down link are discarded)
8      link partition, outer edge  transmit port register
=====  ==========================  =========================================================================

Towards the local port a flit takes nine stages. The local port's egress lies
in the two southern notches, up to 150 um from the crossbar, so the crossbar's
local output is registered once more at the centre before it crosses the
channels. A halt therefore reaches the links in 8 cycles and the local port in
9.

=====  ==========================  =========================================================================
Stage  Where                       Work
=====  ==========================  =========================================================================
1-5    as above                    up to the crossbar's output register
6      top, centre                 local output register
7      top, notch                  egress input register
8      top, notch                  link-state check
9      top, notch                  transmit port register
=====  ==========================  =========================================================================

Latency is the number of register stages, counted from the clock edge at
which the router samples ``rx_valid`` on one port to the edge at which the
party at the other port samples ``tx_valid``. An uncontended flit takes exactly
8 cycles to a link and 9 to the local port, on both virtual channels, against
the bound of 13, which leaves four stages for wire pipelining.

Clocks and modes
----------------

=========  ===============================================  ======  =====
Clock      Source                                           Period  Modes
=========  ===============================================  ======  =====
dbg_clk    ``dar_pll`` output, port ``clk`` of a partition  1.0 ns  func
ref_clk    port ``ref_clk``                                 10 ns   func
shift_clk  port ``ref_clk`` through the bypass clock mux    10 ns   shift
=========  ===============================================  ======  =====

``dbg_clk`` is ``ref_clk`` multiplied by ``pll_div``, which is 10 in
operation. The debug clock leaves the block on ``dbg_clk_out``, taken from the
clock tree after the bypass mux, so that the adapters, the debug access network
and the trace funnel clock their port registers from it. Every other port is
synchronous to ``dbg_clk`` except ``ref_clk``, ``rst_n`` and the straps.

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and the bypass mux drives the
debug clock tree from ``ref_clk``. Capture runs on the same 100 MHz clock with
``scan_en`` low. Setup uncertainty is 30 ps (the PLL's 20 ps of jitter plus
10 ps) and hold uncertainty 10 ps, in every mode.

Every flip-flop has a synchronous reset or none, apart from the reset and lock
synchronizers, which are excluded from scan. Clock gates, synchronizers, the
clock mux and the SRAMs stand behind wrappers.

Scan
----

Every flip-flop is a scan flop (``SDFH``), apart from the two flops of the
reset synchronizer and the two of the lock synchronizer, which are in no chain
because a shift through them would reset the router. A scan flop has no set or
reset, takes ``SI`` in place of ``D`` while ``scan_en`` is 1, and has only the
inverted output ``QN``. The chains shift on the rising edge of ``shift_clk``.

Each partition has four chains on its own ``scan_in`` and ``scan_out`` pins,
and the top has eight of its own on ports 16 to 23. The top's ports 0 to 15 are
wired straight to the partitions' pins, as the interface description lists, so
a chain never crosses a partition boundary other than at its two ends.

============  ======  ========  ==========  ==============
Level         Chains  Ports     Scan flops  Flops a chain
============  ======  ========  ==========  ==============
``dar_link``  4       0 to 3    2,084       521
``dar_top``   8       16 to 23  13,614      1,701 or 1,702
============  ======  ========  ==========  ==============

The chains of a level hold every one of its scan flops exactly once, and their
lengths differ by at most one flop. The flop counts follow the netlist. The
chains are stitched after placement, in the order of placement: the core is
divided into as many bands as chains, parallel to the edge of the scan pins and
with equal flop counts, and each chain runs from its ``scan_in`` pin out
through its band and back to its ``scan_out`` pin. The order within a chain has
no other meaning.

At the top, the flops behind one clock gate stay together in one chain, because
the gated branches of the top's tree arrive up to 140 ps apart and every hop
between two of them is a hold check across that skew. The flops without a gate
are grouped in tiles of 20 um. The groups are dealt to the chains in order
along the edge of the scan pins, a group is split only where a chain is full,
and each chain takes its groups and the flops within each group nearest first.

Every flop of a chain inverts, and the stitching adds no inverter. A chain of
``n`` flops therefore shows at ``scan_out`` the bit presented at ``scan_in``
``n`` shifts earlier, inverted when ``n`` is odd (every partition chain and the
top's two chains of 1,701 flops). The chain report of each level gives each chain's
length and this parity.

The shift test holds ``test_mode`` and ``scan_en`` at 1, clocks ``ref_clk``
(``clk`` at a partition) and shifts one pseudo-random sequence into every chain
at once, for twice the length of the longest chain plus 32 shifts, so that every
position of every chain is loaded and read out. Each ``scan_out``
must equal its ``scan_in`` delayed and inverted as above, and must never be
unknown once its chain is full.

Floorplan
---------

The top is a square of 203.04 um. The four partitions stand on its sides in a
pinwheel, each with its link pins on the die edge and its crossbar pins on the
inner edge facing the centre. North and south are ``dar_link_ns`` (R0 in the
north, R180 in the south), east and west are ``dar_link_ew`` (R0 in the east,
R180 in the west). The centre square of 98.28 um holds the switch and the
router endpoint. The corners keep free notches: the PLL with ``ref_clk``,
``rst_n`` and ``pll_div`` in the northwest, the trace funnel pins and the local
trace queue in the southwest, the debug access network pins and the local
control queue in the southeast, and the test pins and die straps in the
northeast. The top routes on M1 to M7, and M8 and M9 carry power.

The side of the top is the notch, one partition length, one channel and one
partition depth: 48.6 + 90.72 + 12 + 52.38 um, rounded down to the 1.08 um grid,
which leaves channels of 11.28 to 11.35 um between each partition's inner end
and its neighbour's side. The notch must be smaller than the partition depth,
so that each inner end still faces its neighbour, and at least 40.4 um, to hold
the PLL (30 x 24 um) and its 5 um keep-out.

Each partition core starts at 52% utilization, counting cells, taps and
macros. Its depth is fixed at 50.22 um, the 33.6 um trace macro with about
8 um of logic on each side, and its length follows from the netlist's area at
52%. The four macros stand between the ingress logic on the outer side and the
readout on the inner side: each queue is a pair facing one shared 8.64 um
channel on their pin edges (low half MY, high half R0), in one row at the west
end of ``dar_link_ns`` and as a 2x2 group at the north end of ``dar_link_ew``.
Link pins are on the outer edge, receive pins over the queues and transmit pins
over the egress. ``sw_*``, ``cfg_*``, ``sts_*``, ``clk`` and ``rst_n`` are on
the inner edge, and the test pins on a side edge. A partition routes on M1 to
M6 and keeps a band of 4.32 um free of its own M6 wiring in every 12.96 um
(34% of its M6 tracks), which its abstract shows as open for the top's buses.

The PLL stands in the northwest corner inside a 5 um keep-out that holds no
cells and no routing below M7. Its signal pins are on M7 and its supply pins on
M8.

Sizes and margins
-----------------

========================================  ====================================================================================================
Quantity                                  Derivation
========================================  ====================================================================================================
``SKID_DEPTH`` 4                          the skid credit loop of 4 cycles; 2 more for each wire stage between a partition and the centre
latency 9 of 13 cycles                    the nine register stages towards the local port in the pipeline tables
partition link ports, 600 ps outside      the specification's 550 ps at the die pin, plus 50 ps for the top's port buffer and wire
partition ``sw_*`` ports, 400 ps outside  the top's skid and crossbar registers and about 100 um of wire to the centre
partition ``cfg_*``, ``sts_*``, 500 ps    registered at both ends
IR drop, top 2.0%, partition 1.0%         the drops add; the top's mesh carries the whole block's current, and its share also binds ``VDDPLL``
partition core depth 50.22 um             33.6 um macro plus about 8 um of logic on each side
channel 11.28 to 11.35 um                 the top's side on the 1.08 um grid, against the specification's 12 um
========================================  ====================================================================================================

The budgets of every partition port are derived in ``doc/budgets.rst``.

Power
-----

The supplies are ``VDD``, ``VSS`` and ``VDDPLL``. ``VDDPLL`` has its own bump in
the northwest, feeds only the PLL (4 mA, 2.8 mW) and never touches the ``VDD``
grid. ``VSS`` is shared and joined in metal. The top's mesh is on M8 and M9
(2.0 um straps at 6.0 um pitch), fed at a 5 x 5 array of bumps at 40.32 um
pitch, VDD and VSS alternating, with the northwest bump for ``VDDPLL``. M7
straps at twice the mesh pitch drop the mesh onto the top's rails, and M7
straps of each partition's own, at 10.08 um from its edge, onto its M6 supply
pins. The local queues' SRAMs get M5, M6 and M7 straps over them, since each
draws 8 to 9 mW through its M4 bars. Each partition has M1 and M2 rails,
straps up to M6, and M5 straps of its own over each macro, because the first
estimate put the worst drop at the control macros. A partition publishes each
M6 strap as pieces around its own vias, so that the top's drop analysis feeds
the partition's current where it enters its grid.
