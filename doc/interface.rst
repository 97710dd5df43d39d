Quenepa-DAR interface
=====================

This is what the die sees of the router at its ports and in its registers.
Directions are seen from the router, so ``rx`` flows into it and ``tx`` out of
it. Every port is synchronous to the rising edge of the debug clock, which the
router drives on ``dbg_clk_out``, except ``ref_clk``, ``rst_n`` and the straps.

Top-level ports (``dar_top``)
-----------------------------

In the names below, ``d`` is one of ``n``, ``e``, ``s`` and ``w``.

=========================  ======  =====  ============================================================================================
Port                       Dir     Width  Function
=========================  ======  =====  ============================================================================================
``ref_clk``                in      1      100 MHz reference clock of the PLL; the scan clock in shift mode
``rst_n``                  in      1      asynchronous reset, active low; also resets the PLL
``pll_div``                in      6      PLL multiplier strap, 10 for 1.0 GHz; may change only in reset
``die_x``, ``die_y``       in      2, 2   die position straps; static
``dbg_clk_out``            out     1      debug clock, for the adapters, debug access network and trace funnel
``lnk_d_rx_valid``         in      1      a flit is offered on ``lnk_d_rx_flit``
``lnk_d_rx_vc``            in      1      its virtual channel (0 trace, 1 control)
``lnk_d_rx_flit``          in      128    the flit
``lnk_d_rx_credit``        out     2      one-cycle pulse per freed receive queue entry, bit per virtual channel
``lnk_d_tx_valid``         out     1      a flit is sent on ``lnk_d_tx_flit``
``lnk_d_tx_vc``            out     1      its virtual channel
``lnk_d_tx_flit``          out     128    the flit
``lnk_d_tx_credit``        in      2      one-cycle pulse per credit returned by the adapter, bit per virtual channel
``lnk_d_up``               in      1      the link is up at both ends
``lnk_d_ready``            out     1      this end can take traffic
``dan_rx_valid``           in      1      a control flit from the debug access network
``dan_rx_flit``            in      128    the flit; its CRC field is ignored and written by the router
``dan_rx_credit``          out     1      credit pulse for the local control queue (64 entries)
``dan_tx_valid``           out     1      a control flit to the debug access network
``dan_tx_flit``            out     128    the flit, with its CRC
``dan_tx_credit``          in      1      credit pulse from the debug access network
``dan_up``, ``dan_ready``  in/out  1      ready handshake of the debug access network port
``trc_rx_valid``           in      1      a trace flit from the trace funnel
``trc_rx_flit``            in      128    the flit; its CRC field is ignored and written by the router
``trc_rx_credit``          out     1      credit pulse for the local trace queue (128 entries)
``trc_tx_valid``           out     1      a trace flit to the trace funnel
``trc_tx_flit``            out     128    the flit, with its CRC
``trc_tx_credit``          in      1      credit pulse from the trace funnel
``trc_up``, ``trc_ready``  in/out  1      ready handshake of the trace funnel port
``test_mode``              in      1      1 in shift mode: bypass clock, clock gates open
``scan_en``                in      1      scan shift enable
``scan_in``, ``scan_out``  in/out  24     scan chains: 0 to 3 north partition, 4 to 7 east, 8 to 11 south, 12 to 15 west, 16 to 23 top
=========================  ======  =====  ============================================================================================

Supplies are ``VDD``, ``VSS`` and ``VDDPLL`` (the PLL's own supply, at core
voltage, with its own bump).

Transfer rules
~~~~~~~~~~~~~~

A flit moves in the cycle in which ``valid`` is high at a rising edge of the
debug clock. A sender may send only while it holds a credit for the flit's
virtual channel. On a link the sender starts with 128 trace and 64 control
credits; at ``dan_rx`` with 64 and at ``trc_rx`` with 128. The router starts
with the number of credits set in ``LOCAL_CREDITS`` for ``dan_tx`` and
``trc_tx``. All credits return to these values while the port's ``up`` is low.

Each port has a ready handshake. The router raises ``ready`` when it can take
traffic on that port (out of reset, link neither forced down nor lost, credits
initialised). The party at the other end raises ``up`` only while the router's
``ready`` and its own readiness are both high. While ``up`` is low the router
ignores ``rx_valid`` and drives no ``tx_valid`` and no credit pulse. While
``rst_n`` is low, and while the PLL is out of lock, every ``ready``, ``valid``
and credit output is low without waiting for a clock edge.

Request credits
~~~~~~~~~~~~~~~

The debug access network holds 16 end-to-end request credits, numbered by
tag bits [100:97] of a request's head. It sends a request only on a free
credit, and a credit is free again when the response with that credit number
and the generation bit the router wrote into ``seq[0]`` has left on
``dan_tx``. Every credit is free once ``dan_up`` has been low, and a response
to a request taken before then never frees a credit taken after it.
Configuration requests (CFG_RD, CFG_WR) use only credits 0 to 3. A
request on a busy credit is dropped at the local port and counted in
``LATE_COUNT`` and ``DROP_COUNT_L``. A configuration request on credit 4 or
above is dropped by the router endpoint it addresses, which sets only its
``STICKY_LOCAL`` bit 21, so its credit runs out of time. A credit still busy
after ``REQ_TIME`` cycles is answered with an ERR_RSP, and a real response
that still comes after it is late and never frees the credit for a later
request. Responses at
``dan_tx`` must always be accepted. The rules in full are in the
specification, section "End-to-end request credits".

Budgets
~~~~~~~

The link ports are timed with 550 ps of external delay and the debug access
network and trace funnel ports with 400 ps, against the edge at
``dbg_clk_out``, in mode ``func``.

Link partition ports (``dar_link``)
-----------------------------------

``dar_link_ns`` and ``dar_link_ew`` wrap ``dar_link`` with the same ports.

============================  ======  =====  ==================================================================================
Port                          Dir     Width  Function
============================  ======  =====  ==================================================================================
``clk``                       in      1      debug clock
``rst_n``                     in      1      synchronous reset from the top, active low
``lnk_rx_*``, ``lnk_tx_*``    -       -      as the top's ``lnk_d_*`` for this link
``lnk_up``, ``lnk_ready``     in/out  1      as the top's
``sw_rx_valid``               out     1      flit towards the skid buffers
``sw_rx_vc``                  out     1      its virtual channel
``sw_rx_flit``                out     128    the flit
``sw_rx_dest``                out     3      route: 0 north, 1 east, 2 south, 3 west, 4 local, 5 endpoint, 6 broadcast
``sw_rx_credit``              in      2      skid credit pulse, bit per virtual channel
``sw_tx_valid``               in      1      flit from the crossbar for this link
``sw_tx_vc``                  in      1      its virtual channel
``sw_tx_flit``                in      128    the flit
``sw_tx_credit``              out     2      the adapter's credit pulses, forwarded to the allocator
``cfg_side``                  in      2      the partition's side: 0 north, 1 east, 2 south, 3 west; static
``cfg_die_x``, ``cfg_die_y``  in      2, 2   die position
``cfg_link_usable``           in      4      usable state of the four links (bit 0 north, 1 east, 2 south, 3 west)
``cfg_enable``                in      1      every level has left reset; ``lnk_ready`` may rise
``cfg_port_en``               in      1      asynchronous: low forces ``lnk_ready``, ``lnk_tx_valid`` and ``lnk_rx_credit`` low
``cfg_force_down``            in      1      ``LINK_CTRL.force_down`` of this link
``cfg_relink``                in      1      one-cycle pulse: clear the lost state
``cfg_lost_limit``            in      4      ``LINK_CTRL.lost_limit``
``cfg_clear``                 in      2      one-cycle pulses: bit 0 clears the CRC error count, bit 1 the drop count
``cfg_sticky_clear``          in      8      one-cycle pulse per sticky bit to clear
``sts_usable``                out     1      this link is up (registered)
``sts_ready``                 out     1      ``lnk_ready`` before the asynchronous gate (registered)
``sts_lost``                  out     1      the link is lost
``sts_crc_count``             out     16     flits with a bad CRC, saturating
``sts_drop_count``            out     16     packets dropped whole or closed by an abort tail, saturating
``sts_sticky``                out     8      sticky status bits, as in ``STICKY``
``test_mode``, ``scan_en``    in      1      as the top's
``scan_in``, ``scan_out``     in/out  4      scan chains
============================  ======  =====  ==================================================================================

Configuration registers
-----------------------

Registers are 32 bits wide, at 8-bit addresses, and are reached by CFG_RD and
CFG_WR packets to access port 0 of the die. Unused bits read 0. RW1C bits are
cleared by writing 1. A WC counter is cleared by any write and is not changed
by a read.

=======  ===============  ======  ===================================================================================================================================================================================
Address  Name             Access  Fields
=======  ===============  ======  ===================================================================================================================================================================================
0x00     ID               RO      0x0DA2_0100
0x01     DIE              RO      [1:0] x, [3:2] y
0x02     LINK_CTRL        RW      [3:0] force_down (bit per link, N E S W), [7:4] relink (write 1, reads 0), [11:8] lost_limit (reset 8, shared by the four links)
0x03     LINK_STATE       RO      [3:0] up, [7:4] ready, [11:8] lost, [12] dan_up, [13] trc_up
0x04     BCAST_TIME       RW      [15:0] base (reset 4096), [31:16] step (reset 512), in cycles
0x05     REQ_TIME         RW      [15:0] request timeout in cycles (reset 8192), at least 16, counted in steps of 16, so bits [3:0] are kept but ignored
0x06     LOCAL_CREDITS    RW      [7:0] dan (reset 8), [15:8] trc (reset 8), 1 to 255 each, loaded while the port is down. A write with either field 0 is refused
0x07     STICKY           RW1C    [7:0] north ingress, [15:8] east, [23:16] south, [31:24] west
0x08     STICKY_LOCAL     RW1C    [7:0] dan ingress, [15:8] trc ingress, [16] ejection CRC, [17] credit busy, [18] late response, [19] unmatched broadcast response, [20] merge table busy, [21] bad endpoint request
0x10     CRC_COUNT_N      WC      [15:0] bad CRC flits on the north link
0x11     CRC_COUNT_E      WC      as above, east
0x12     CRC_COUNT_S      WC      as above, south
0x13     CRC_COUNT_W      WC      as above, west
0x14     DROP_COUNT_N     WC      [15:0] packets dropped or aborted at the north ingress
0x15     DROP_COUNT_E     WC      as above, east
0x16     DROP_COUNT_S     WC      as above, south
0x17     DROP_COUNT_W     WC      as above, west
0x18     DROP_COUNT_L     WC      packets dropped or aborted at the two local inputs (requests on a busy credit included), and at the ejection check for a bad CRC
0x19     LATE_COUNT       WC      late responses and requests with a busy credit, dropped
0x1A     UNMATCHED_COUNT  WC      broadcast responses with no live entry
0x1B     BUSY_COUNT       WC      broadcasts answered busy
0x1C     TIMEOUT_COUNT    WC      ERR_RSP taken by the endpoint for a timed-out request credit
0x1F     SCRATCH          RW      [31:0] free
=======  ===============  ======  ===================================================================================================================================================================================

The eight sticky bits of each ingress are: [0] CRC error, [1] order error,
[2] length error, [3] destination out of range, [4] type or virtual channel
error, [5] route drop, [6] link lost, [7] abort tail sent. In ``STICKY_LOCAL``
bits 0 and 6 of both ingress bytes always read 0, because the local inputs
write the CRC and have no lost state. A counter saturates at 0xFFFF.

Where requests meet
-------------------

============================================================================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Case                                                                          Outcome
============================================================================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Two inputs want one output in one cycle                                       One flit leaves each output per cycle, whatever its virtual channel. The output's round robin takes the requesters in the order north, east, south, west, local, router endpoint, starting after the one it served last (north first after reset). Order within one input virtual channel is kept, and order between inputs is free
Two input virtual channels want one output virtual channel                    A head takes an output virtual channel only while it is unlocked and has a credit, and holds it until its tail (wormhole lock). Until then only the owner's flits use it, and other heads for it wait at their skid heads. The other virtual channel of that output stays open to other inputs, which share the output's cycles by the round robin above
Both virtual channels of one input can go in one cycle                        The input offers one flit per cycle. It chooses between its two virtual channels before output arbitration, among those whose flit could go, alternating after every flit it sends (trace first after reset). If the offered flit loses at its output, the input sends nothing in that cycle and offers the same virtual channel again
Trace and control flits at a partition's readout                              The two queues share the output register towards the skid buffers. When both hold a flit and a skid credit, they alternate flit by flit, trace first after reset
Trace and control on one link                                                 The transmit side carries the two channels interleaved flit by flit, in the order of the crossbar's grants to that output, and packets of one channel never interleave. Each channel has its own credits in each direction, so a channel without credits never stops the other
Flits at ``dan_rx`` and ``trc_rx`` at once                                    The two local queues have their own output registers and skid buffers, so both pass a flit on and pulse their credits in the same cycle. The crossbar serves them as the two virtual channels of the local input. Towards the die, ``dan_tx`` and ``trc_tx`` share the local output's one flit per cycle
Two broadcasts at skid heads in one cycle                                     The lowest-numbered input with a broadcast at its head goes first, by fixed priority (north, east, south, west, local). While that broadcast waits for its targets, no other broadcast goes
A halt and unicast flits want one output in one cycle                         The halt takes every target output in its grant cycle, over flits of both virtual channels, which wait at least one cycle. In that cycle the router endpoint's output takes no request, and the halt's own input sends nothing else
A halt wants an output whose control channel is locked or has no credit       The halt waits until the control channel of every target is unlocked and has a credit. From the second cycle of its wait no new control head is granted to any of its targets, so at most one control packet per target, granted in the first cycle, can come between. Trace flits to those outputs are not held back, and the flits behind the halt in its skid buffer wait with it
A HALT and a RESUME in flight at once                                         Each opens its own merge entry, since entries match on request type. From one origin they reach every die and its debug access network in the order sent, because each tree path and each virtual channel keeps order. From two origins the order at each die is free and can differ between dies. A request answered busy is not forwarded, so a RESUME can reach dies that the HALT before it did not
Several responses for one merge entry in one cycle                            All are merged in that cycle. Each clears the owed bit of the port it arrives on, and the die mask takes every one
Responses for several entries in one cycle                                    Each entry takes its own, all in that cycle
A response in the cycle its entry is answered                                 It is included in the merged response. A response one cycle later is unmatched and counted in ``UNMATCHED_COUNT``, which takes up to five in one cycle
A broadcast finds the merge table full                                        Decided in the grant cycle, counting the entry that opens in that cycle. The broadcast is answered busy and not forwarded, even if an entry is freed in that cycle. Two busy requests with one origin and credit before the busy answer leaves get one answer, with the later request's type and generation bit
Several router responses ready at once                                        The endpoint sends one per cycle, in round robin among configuration responses, merged BCAST_RSP, busy BCAST_RSP and ERR_RSP (configuration first after reset). Within a class the choice is round robin over source dies with the lowest credit first for configuration responses, round robin over entries for merged responses, round robin over origin dies with the lowest credit first for busy answers, and the lowest credit number first for ERR_RSP. The response then competes at its output as the sixth requester and needs an unlocked control channel with a credit
Requests for access port 0 from several inputs                                The endpoint takes one per cycle, in round robin over the five inputs (north first after reset), and none in the grant cycle of a broadcast. Two writes to one register therefore never meet in one cycle, and the order of requests from different inputs is free
CFG_RD and CFG_WR to one register                                             A write is applied at the end of the cycle in which the endpoint takes it. A read returns every write taken up to two cycles after it, and none taken three or more cycles after it when its response does not wait. While the response waits for the endpoint's allocator input, later writes are included as well
Two configuration requests for one response slot (one source die and credit)  A request taken before the previous response on that slot was chosen replaces it, so one response is sent, for the later request. A CFG_WR whose response is lost in this way is still applied. A request taken in the cycle its slot is chosen keeps the slot and gets its own response
Configuration write and a hardware update of one bit                          A sticky bit set by hardware in the cycle its clear takes effect stays set. A counter cleared in the cycle it counts reads 0. ``STICKY`` and the link counters are cleared in the partitions one cycle after the write is taken, ``STICKY_LOCAL`` and the local counters at the end of the cycle it is taken. A relink and a lost limit reached in the same cycle leave the link not lost, with its count restarted
Configuration write racing the traffic it steers                              A ``force_down`` write lowers ``lnk_ready`` two cycles after it is taken. Routing follows only the registered ``up``, so flits are still routed to the link until the adapter lowers ``up``, and which of them leave is free. ``LOCAL_CREDITS`` is loaded only while the port is down, so a write while it is up takes effect when it next goes down. ``BCAST_TIME`` and ``REQ_TIME`` are read when a timer is set, and running timers keep their deadlines. ``lost_limit`` is compared with the count at each bad-CRC flit, so a limit written below a running count takes effect at the next bad-CRC flit
Link goes down with a flit granted to it                                      The egress discards the flit, and nothing is sent at the first edge that sees ``up`` low. A credit spent on it comes back with the reload of the output's credits. A flit granted while the link is down is discarded with the rest of its packet even when ``up`` has returned before it reaches the egress
``up`` falls while a packet is open towards the crossbar                      The queue is flushed and an abort tail closes the packet. The abort tail needs a skid credit, leaves before every flit taken after ``up`` returns, and returns no credit to the adapter
A request on a credit that is still busy                                      Dropped whole at the local ingress and counted in ``LATE_COUNT`` and ``DROP_COUNT_L``. This includes a second request on one credit in the cycle after the first
Response and ERR_RSP for one credit                                           The first to reach the ejection check frees the credit, and the other is dropped as late and counted in ``LATE_COUNT``. A response that frees the credit before the endpoint takes the ERR_RSP cancels it. An ERR_RSP already taken is sent and counted in ``TIMEOUT_COUNT``, and the first of the two to reach the check wins
A drop credit and a departure credit on one virtual channel in one cycle      One credit pulse leaves per cycle, and the other follows a cycle later from a backlog. The same holds at each egress for the adapter's credit and the refund of a discarded flit, and at ``dan_tx`` and ``trc_tx``
Counter events from several sources in one cycle                              ``DROP_COUNT_L`` takes one count per cycle from its three sources (the two local inputs and the ejection check), and ``LATE_COUNT`` one from its two. The rest wait in a backlog of at most 15 and further counts are lost, so a burst of more than one event per cycle for longer than about 15 cycles is undercounted. ``UNMATCHED_COUNT`` takes up to five in one cycle
============================================================================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
