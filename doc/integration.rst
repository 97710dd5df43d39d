Quenepa-DAR integration
=======================

``dar_top`` is placed in the die as one hard block, 203.04 um square, with the
PLL ``dar_pll`` inside it in the northwest corner. The block holds the four link
partitions, the switch, the router endpoint and the local port with its four
SRAMs, and needs from the die only its supplies, the 100 MHz reference clock,
a reset, its straps and the parties at its ports. Its core is its whole area,
with the rows kept 1.08 um inside the edge, and every port lies on its
outline.

The block is handed over as the views that ``make handoff`` writes into
``build/handoff`` from the routed top. They are the abstract ``dar_top.lef``, a
Liberty timing model for each mode (``func``, ``shift``) at each of the SS, TT
and FF corners, a stand-alone SDC for each mode, the final netlist
``dar_top.v``, its parasitics ``dar_top.spef`` (one extraction, which serves
every corner), the layout ``dar_top.gds`` with the partitions' layouts merged,
and the PLL's own views (``dar_pll.lef``, a Liberty file for each corner and a
behavioural model). The PLL and the ``fakeregfile`` SRAMs have no layout in the
GDS, and they are the only cells that its stream leaves empty.

The func Liberty views hold no timing of the link, local or scan ports, because
the debug clock starts inside the block at the PLL's output and the timing
model relates checks only to clocks that enter at a port. The die times those
ports on the netlist, the SPEF and the func SDC. ``make handoff-check`` reads
the views back as the die would, in a fresh session for each mode, and times
the ports against the hand-off SDC.

The ports and the behaviour behind them are defined in the interface
description and the specification. This document gives what the die needs
around them. The block is not yet signed off, and the last section lists what
is still open.

Pins
----

The link ports stand on the four die edges, straight across from the pins of
the partition behind them, on the partition's own pin layer. Each link port's
net holds only the port and the partition pin, and the port's shape lies on
the pin, so the partition's own port buffer serves as the block's. Every other
port is in a corner notch, placed by the pin script on M4 along the east and
west edges and on M5 along the north and south edges, at least 0.192 um apart.

Coordinates are in um from the block's southwest corner. A span is the range
along the edge in which the group's pins are spread. The spans follow from the
outline as built (partitions of 90.72 x 52.38 um, corner notches of 48.6 um).
Each partition stands on the 48 nm grid of the M4 and M5 tracks, which can move
a link span by less than one 48 nm step.

===================================================================  ====  =====  =====  ==================
Ports                                                                Pins  Edge   Layer  Span
===================================================================  ====  =====  =====  ==================
``lnk_n_rx_*``, ``lnk_n_up``, ``lnk_n_ready``                        134   north  M5     x 49.68 to 100.40
``lnk_n_tx_*``                                                       132   north  M5     x 100.40 to 138.24
``lnk_e_rx_*``, ``lnk_e_up``, ``lnk_e_ready``                        134   east   M4     y 102.64 to 153.36
``lnk_e_tx_*``                                                       132   east   M4     y 64.80 to 102.64
``lnk_s_rx_*``, ``lnk_s_up``, ``lnk_s_ready``                        134   south  M5     x 102.64 to 153.36
``lnk_s_tx_*``                                                       132   south  M5     x 64.80 to 102.64
``lnk_w_rx_*``, ``lnk_w_up``, ``lnk_w_ready``                        134   west   M4     y 49.68 to 100.40
``lnk_w_tx_*``                                                       132   west   M4     y 100.40 to 138.24
``ref_clk``, ``rst_n``, ``pll_div``                                  8     west   M4     y 140.40 to 167.56
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``die_x``,    55    north  M5     x 140.40 to 201.96
``die_y``, ``dbg_clk_out``
``trc_*``                                                            262   south  M5     x 1.08 to 62.64
``dan_rx_valid``, ``dan_rx_flit``, ``dan_tx_credit``, ``dan_up``     131   south  M5     x 155.52 to 201.96
``dan_rx_credit``, ``dan_tx_valid``, ``dan_tx_flit``, ``dan_ready``  131   east   M4     y 1.08 to 34.10
===================================================================  ====  =====  =====  ==================

The receive side of each link lies over its partition's queues and the
transmit side over its egress. The partitions in the south and west are placed
at R180, so their order along the edge is reversed. The reference clock, reset
and PLL straps lie on the west edge between the west partition and the PLL's
keep-out. The debug access network's outputs lie on the east edge below the
local control SRAMs.

Supplies and bumps
------------------

The block has three supplies: ``VDD``, ``VSS`` and ``VDDPLL``. ``VDDPLL`` is at
core voltage, feeds only the PLL (4 mA, 2.8 mW) and never touches the ``VDD``
grid. ``VSS`` is one net, joined in metal between the core grid and the PLL.
Every supply pin of the block is on M9.

The bumps form a 5 x 5 array at 40.32 um pitch, centred on the block, with
pads of 16.0 um. ``VDD`` and ``VSS`` alternate, and the bump nearest the PLL
is given to ``VDDPLL``, which leaves 12 bumps each for ``VDD`` and ``VSS``.
Sign-off feeds the grid at points on the M9 straps of each bump's net under
its pad, as the project's bump map lists them (``make dar_top-bumps``).

=========  ==========  ==========  ==========  ==========  ==========
y          x 20.88     x 61.20     x 101.52    x 141.84    x 182.16
=========  ==========  ==========  ==========  ==========  ==========
182.16     ``VDDPLL``  ``VSS``     ``VDD``     ``VSS``     ``VDD``
141.84     ``VSS``     ``VDD``     ``VSS``     ``VDD``     ``VSS``
101.52     ``VDD``     ``VSS``     ``VDD``     ``VSS``     ``VDD``
61.20      ``VSS``     ``VDD``     ``VSS``     ``VDD``     ``VSS``
20.88      ``VDD``     ``VSS``     ``VDD``     ``VSS``     ``VDD``
=========  ==========  ==========  ==========  ==========  ==========

The ``VDDPLL`` bump has three feed points at x 19.02 on its own 1.0 um M9
strap. ``VDDPLL`` straps run on M9 in the gaps of the mesh over the PLL, beside
``VSS`` straps, at 12.0 um pitch, and reach the PLL's M8 supply pins.

The static IR limit of the specification is 3% on ``VDD`` and 2% on
``VDDPLL``. The top's part is 2.0% on both and each partition's 1.0%, because
the drops add. Sign-off reads 1.68% on ``VDD``, 1.87% on ``VSS`` and 0.16% on
``VDDPLL`` on the release layout (run "release 1.0"),
and each partition's own sign-off 0.54% and 0.53% (``dar_link_ns``) and 0.49%
and 0.48% (``dar_link_ew``) on ``VDD`` and ``VSS``.
The same run gives the block 237.0 mW at TT under the workload, with the
partitions counted at their own runs' figures.

Metal layers and the PLL keep-out
---------------------------------

The block routes signals up to M7, the specification's top routing layer, and
carries its supply mesh on M8 and M9 over its whole area. The die routes no
wire across it on any layer and reaches it only at its edge pins and its
bumps. On the release layout the detailed routes end with no router
violation, the kit's deck finds no violation outside the 16 rules that stock
blocks break in the 89 of 441 windows it samples, and LVS passes (run
"release 1.0").

=====  ============================================================================================
Layer  Use in the block
=====  ============================================================================================
M1     cell pins, supply rails (0.018 um at 0.54 um pitch)
M2     signals, supply rails
M3     signals
M4     signals, pins on the east and west edges, SRAM pins and supply bars
M5     signals, pins on the north and south edges, supply straps (0.12 um at 5.4 um pitch in the top,
       1.08 um over the local SRAMs)
M6     signals, the top's supply straps (0.288 um at 5.4 um pitch, stopped at the partitions), the
       partitions' own straps, the top's buses in the partitions' open bands
M7     signals and clock of the top, PLL signal pins, drop straps (0.288 um at 12.0 um pitch, 10.08 um
       over the partitions, 5.04 um over the local SRAMs)
M8     supply mesh (2.0 um straps at 6.0 um pitch, east to west), PLL supply pins
M9     supply mesh (2.0 um straps at 6.0 um pitch, north to south), ``VDDPLL`` and PLL ``VSS``
       straps, supply pins and bump feed points
=====  ============================================================================================

The PLL (30 x 24 um) is placed at R0 with its lower left corner at
(5.376, 173.64), with its pins facing south. That is the margin of 5.4 um below
the north edge, and the same margin on the 0.064 um grid from the west edge.
Its keep-out extends 5 um on every side, from (0.376, 168.64) to
(40.376, 202.64), a box of 40 x 34 um. It holds no cell and
no wire below M7. The floorplan puts a placement blockage and routing
obstructions on M1 to M6 over it, and the PLL's own view closes M1 to M6 over
its body. The notch of 48.6 um holds the 5.4 um margin, the PLL and the
keep-out (40.4 um in all).

The PLL's ten signal pins are on M7 along its south edge, and its supply pins
on M8. Every M7 strap of the grid within one M7 pitch of a PLL signal pin's
column ends 2.16 um below the keep-out, so that each signal net changes track
on M6 outside the keep-out and meets its pin straight on M7. ``ref_clk``
reaches the PLL through a ``BUFx4_ASAP7_75t_L`` of its own placed beside the
keep-out. On the final layout the top floorplan check finds no cell and no
shape below M7 within 5 um of the PLL, and ``VDDPLL`` isolated (run "top fifth
pass").

Debug clock and port timing
---------------------------

The PLL multiplies ``ref_clk`` by ``pll_div`` (10 for 1.0 GHz) into the debug
clock. The clock passes the bypass mux and the clock tree, and leaves the
block on ``dbg_clk_out`` in the northeast notch. The link adapters, the debug
access network and the trace funnel clock their port registers from
``dbg_clk_out`` on its rising edge, so the budgets of the ``lnk_*``, ``dan_*``
and ``trc_*`` ports count from the edge at that pin. The flow hangs the port
buffer of ``dbg_clk_out`` on the tree net that brings the edge at its output
nearest the mean arrival at the block's registers at SS, so that the
forwarded edge leaves with the registers and not at the root. The scan ports'
budgets, and every budget in shift, count from that mean. The specification
gives the link adapters, which stand at the die edges, 550 ps, and the debug access network and the trace funnel 400 ps. The
block keeps the rest of the 1,000 ps period. At a link port that is 450 ps, of which the top's port buffer
and wire take 50 ps and the partition 400 ps. At the local port it is 600 ps.
The 30 ps of setup uncertainty (the PLL's 20 ps of jitter plus 10 ps) and the
10 ps of hold uncertainty are counted on the block's side.

========================================  =====  ===========  =============  =========
Ports                                     Mode   Die (ps)     Block (ps)     Min delay
========================================  =====  ===========  =============  =========
``lnk_*``, inputs and outputs             func   550          450            0
``dan_*``, ``trc_*``, inputs and outputs  func   400          600            0
``scan_in``, ``scan_out``                 func   500          500            0
``lnk_*``, ``dan_*``, ``trc_*``,          shift  2,000        8,000          0
``scan_en``, ``scan_in``, ``scan_out``
========================================  =====  ===========  =============  =========

The delay of the die's own clock wiring from ``dbg_clk_out`` to its port
registers is the die's to cover. On a path into the block it comes out of the
die's 550 ps or 400 ps. On a path out of the block the minimum delay of 0
assumes a capture edge at ``dbg_clk_out``, so a later capture edge must
be matched by the die's own data delay for hold. The block times every output
into 10 fF and every input as driven by a ``BUFx4_ASAP7_75t_R``, which also
holds for ``dbg_clk_out``, so the die buffers the forwarded clock at the pin.

Paths from ``rst_n`` are bounded to two periods of the mode's clock (2,000 ps
in func, 20,000 ps in shift), the external delay of a gated output included,
which holds the asynchronous gate of every ``ready``, ``tx_valid`` and credit
output within two cycles at the far side of the die. Paths from the straps are
bounded to 1,000 ps in both modes, since the straps change only in reset.
Neither has a hold check.

On the release 1.0 layout, whose port budgets all counted from the mean
arrival, sign-off put every register on a port path within 32.5 ps of the
mean arrival at SS in func, inside the 50 ps that 5% of the period gives, and
the clock slew at TT at 21.9 ps against the specification's 60 ps (run
"release 1.0"). Flat timing across both levels placed the top's registers at
501.0 to 563.7 ps at SS (run "release 1.0"). The edge at ``dbg_clk_out`` was
not measured on that layout.

Reset, lock and straps
----------------------

``rst_n`` is asynchronous and active low. It resets the PLL and, through the
lock, the whole block. Every ``ready``, ``tx_valid`` and credit output is low
while ``rst_n`` is low or the PLL is out of lock, without waiting for a clock
edge. No port accepts a transfer until its ``ready`` and ``up`` are both high.

====  ==============================  ==================================================================================
Step  Event                           Block
====  ==============================  ==================================================================================
1     ``rst_n`` falls                 PLL reset, lock falls (180 ps after ``rst_n`` in the PLL's SS view), every
                                      ``ready``, ``tx_valid`` and credit output forced low, reset synchronizer asserted
2     ``rst_n`` low                   debug clock stopped, straps may change
3     ``rst_n`` rises                 PLL starts and locks
4     lock seen                       two debug clock edges in the lock synchronizer, two in the reset synchronizer,
                                      one in the registered reset of each level
5     every level out of reset        three more edges, then the output gate opens and ``ready`` may rise
6     ``ready`` high                  on each port whose ``up`` has been low for 8 edges in a row
7     the party raises ``up``         transfers start, under the initial credits of the interface description
====  ==============================  ==================================================================================

The lock time is the PLL's own. The behavioural model locks 16 reference cycles
after ``rst_n`` rises, and the sequence waits for the synchronized lock
however long it takes. ``dbg_clk_out`` is stopped while ``rst_n`` is low and
can run before lock, while every gated output is still low. A loss of lock
acts as ``rst_n`` low, apart from the PLL.

The straps ``die_x`` (0 to 3, west to east), ``die_y`` (0 to 2, south to north)
and ``pll_div`` may change only while ``rst_n`` is low. They are not
synchronized, and the routing, the endpoint's responses and the PLL read them
directly. A change of ``pll_div`` with ``rst_n`` high is outside these rules,
and the model answers it with a loss of lock.

With ``test_mode`` at 1 the bypass mux clocks the block from ``ref_clk``, the
lock is not waited for, and ``rst_n`` alone resets the block.

The four-state reset simulation finds no control output unknown after reset on
the final netlists of the three levels (run "release 1.0").

Scan
----

Every flip-flop is a scan flop apart from the two of the reset synchronizer
and the two of the lock synchronizer, which stay out of the chains because a
shift through them would reset the router. The block has 24 chains on
``scan_in`` and ``scan_out``, all in the northeast notch. Ports 0 to 15 run
straight to the partitions' own chains, so no chain crosses a partition
boundary between its ends.

========  ==================  ======================  ========
Ports     Level               Flops a chain           Inverts
========  ==================  ======================  ========
0 to 3    north partition     521                     yes
4 to 7    east partition      521                     yes
8 to 11   south partition     521                     yes
12 to 15  west partition      521                     yes
16 to 23  top                 1,701 or 1,702          on the two chains of 1,701
========  ==================  ======================  ========

The top's 13,614 scan flops are dealt to eight chains whose lengths differ by
at most one flop, and the chain report of each level gives each chain's length
and parity. The counts follow the netlist, and the figures above are those of
the specification's scan section. A chain of ``n`` flops shows at ``scan_out`` the bit presented
at ``scan_in`` ``n`` shifts earlier, inverted when ``n`` is odd, because every
scan flop has only its inverted output.

For shift, ``test_mode`` and ``scan_en`` are held at 1 and ``ref_clk`` is
clocked at 100 MHz. The bypass mux then drives the whole debug clock tree from
``ref_clk``, the clock gates stay open and the PLL output is unused. Capture
runs on the same clock with ``scan_en`` at 0. In operation both inputs must be
held at 0, as the func constraints assume. ``dbg_clk_out`` carries the shift
clock in this mode. The shift test clocks one pseudo-random sequence through
every chain for twice the longest chain plus 32 shifts. It passes on all 24
chains through the three levels' final netlists (run "release 1.0").

Requirements on the die
-----------------------

=======================  ============================================================================================
Item                     Requirement
=======================  ============================================================================================
``VDD``, ``VSS``         core supply on 12 bumps each of the array above
``VDDPLL``               core voltage on its own bump, 4 mA, isolated from ``VDD``
Corners                  SS 0.63 V at 100 C, TT 0.7 V at 25 C, FF 0.77 V at 0 C, as in the PLL's views
``ref_clk``              100 MHz, asynchronous to the debug clock, running whenever ``rst_n`` is high
``rst_n``                asynchronous, active low, may fall at any time
Straps                   stable while ``rst_n`` is high, ``pll_div`` at 10
Inputs                   driven at least as strongly as ``BUFx4_ASAP7_75t_R``, within the budgets above
Outputs                  at most 10 fF each, ``dbg_clk_out`` included
Port clock               every port register of the parties clocked from ``dbg_clk_out``
Handshake                ``up`` raised only while both ends are ready, and dropped with either
Local port               every response at ``dan_tx`` accepted at once, input space for the requests that the end
                         to end credits allow (16 from each die)
Test inputs              ``test_mode`` and ``scan_en`` at 0 in operation
Metal                    no wire of the die over the block, on any layer
=======================  ============================================================================================

Open misses
-----------

Release 1.3 (commit 43ea614, run "release 1.3", with release 1.2's layouts) signs off both partitions.
Sign-off of the top says SIGNOFF OPEN. It meets setup and hold in both modes at every corner,
slew and capacitance, routing, DRC, LVS, IR drop and clocks, and tracks two
items of the top as pending, each with its figure from that run. Both rows are
marked as the tool's, where the check cannot judge a port that abuts a
partition pin and one of the project's own checks stands in. Flat timing of
both levels, the project's own check, passes in every mode and corner.

==============================  ===============================================================================================
Check                           State and cause
==============================  ===============================================================================================
``electrical:port_buffers``     Tool row. Sign-off counts the 1,064 link ports as unbuffered, because each is wired straight
                                to a partition pin whose port buffer lies inside the partition, and the check passes in both
                                partitions' own runs. The top floorplan check's feedthrough item stands in and finds 1,064
                                of 1,064 such ports on the release layout. ``ref_clk`` has its own buffer and is not counted.
``parasitics``                  Tool row. The same 1,064 nets (of 75,327 loaded nets in release 1.2) have no wire, because each port's shape
                                lies on its partition pin, so extraction writes nothing for them. Flat timing stands in. It
                                annotates them as abutments and is complete in every mode and corner with 0 unannotated
                                drivers (runs "release 1.0" and "release 1.2"). No wire is added only for the check.
==============================  ===============================================================================================

Beyond these rows, the following stay open:

- The last repair's router stops on DRT-1231, no access point, on SI pins of
  registers that the repair did not touch, when it meets routes laid in an
  earlier session. The stage then takes that pin's net off and routes again in
  a new session, which in release 1.0 took five sessions of about 30 minutes
  in its first round (run "release 1.0"). The cause in the router is not
  found.
- The top's SRAMs are clocked at 574 to 589 ps at SS, about 50 ps after the
  registers' mean of 531.5 ps (run "release 1.0", flat timing).
- Flat timing of both levels passes in release 1.2, complete in every mode
  and corner with 0 unannotated drivers: setup +4.8 ps at SS in func (+7.5 ps
  on paths through a partition pin) and hold +2.2 ps at FF (run "release
  1.2"). It passes because of the top's flat repair, a change list chosen on
  flat timing of release 1.1's routes, where it missed setup by 19.6 ps and
  hold by less than 0.1 ps. The cause is in the partitions' timing views
  (runs/views.rst, run "views at the budget"), and the revision of the budgets
  that follows is not yet in the constraints: sign-off's timing of the top on
  the views and flat timing may again disagree on another layout.
- Flattening the top before the gate mapper removes 10% of its cells (run
  "inverter folding"), and it is not yet in the flow.
- Sign-off times the top on the partitions' Liberty views, and the partitions'
  figures rest on the SRAMs' typical-only Liberty with a 10% derate, so they
  are estimates.
- Three mutants survive. Two only delay a flit under contention, where the
  specification sets no latency: the local trace queue's read-ahead condition
  and the partition's control queue's direct path. The third, the reset of one
  credit counter at the top, changes no reachable state.
- With two or more links down, delivery and freedom from deadlock are not
  claimed. With a Y link down, packets whose destination lies in that column on
  the far side are dropped.
- A response older than twice ``REQ_TIME`` can complete a later request on the
  same credit, which the specification states as a rule of use.
