Top: clock tree
===============

The top's tree was tried on a copy of the flow's top (run "top clock trial"),
placed on the partitions' first routed views, before the top ran through
``make``. The debug clock starts at the PLL's output pin, passes the bypass
mux and reaches 13,363 registers, 364 clock gates (ICGx1), four SRAMs at the
local port and the four partitions.

The tool's own tree first stopped with a segmentation fault::

    2# odb::dbBTerm::getBBox()
    3# cts::LatencyBalancer::balanceLatencies(int)
    5# cts::TritonCTS::balanceMacroRegisterLatencies()

The latency balancer takes the root's position from the first port on the
clock's root net, and the net of the PLL's output pin has none. Taking the
partitions' clock pins and the port buffer of ``dbg_clk_out`` off the net,
and deleting the forwarded clock, did not help. The runs that followed:

========================================== ================= ========= ========= ==================
Tree                                       Registers (ps)    Mean (ps) Spread    Delay buffers
========================================== ================= ========= ========= ==================
no latency balancing (-no_insertion_delay) 247 to 505        392       258 ps    0
same, gates moved to earlier tree nets     300 to 746        420       445 ps    0
same, branches without gates delayed       259 to 514        427       255 ps    1,100 (own)
tool's balancing, tree built from ref_clk  405 to 536        463       131 ps    73
========================================== ================= ========= ========= ==================

Arrivals are at SS with the placement's parasitics, rising edge, at the top's
own registers. Moving the gates piled up to a hundred of them on the few nets
with the right arrival, which made those nets slow. Delaying the branches
without gates matched the two means but left the gated branches as spread as
before, because each gate sat at a different depth of the tool's macro tree.

The flow keeps the last one. For the tree alone, ``flow/dar_top/clock_root.tcl``
replaces the clocks with one on ``ref_clk``, which reaches the tree through the
bypass mux once ``test_mode`` is free and the mux's disabled arc is restored,
so the root net has a port. The PLL's reference pin stays off the net until
the tree is built, so that no delay buffer is put in front of it. The SDC read
after the tree restores the mode's clocks.

The partitions' clock pins are then hung by hand on the tree net whose
arrival plus the insertion delay that each partition's slow view publishes
comes nearest the registers' mean::

    clock pin u_link_e/clk on delaynet_39_tree_root: driver at 248.8 ps, published insertion 216.4 ps, registers' mean 460.5 ps
    clock pin u_link_n/clk on delaynet_28_tree_root: driver at 258.5 ps, published insertion 199.1 ps, registers' mean 460.5 ps

What is left
------------

Setup after the tree was -103 ps at SS on 1,194 endpoints, and the repair in
the tree stage had brought it to -88 ps after 550 iterations when the trial
was stopped. The worst paths end at the enables of the endpoint's clock
gates (``u_endpoint/u_spare_gate.u_icg/ENA``, ``u_head_gate``) and at
registers of the endpoint (``build_next``, ``pick``). A gate's clock pin is
reached one branch depth (100 to 150 ps) before the registers it gates, so its
enable loses that time against the same logic ending at a register, and the
endpoint's enable logic had no margin even with ideal clocks (-0.2 ps after
placement).

First pass through the flow
---------------------------

The run "top first pass" took the top through the stage scripts from the
stitched placement on, with the partitions' routed views. The tree stage
built the tree as above (68 delay buffers, registers from 387 to 526 ps at
SS, mean 451 ps) and hung the partitions at 242 to 264 ps plus their
published 195 to 215 ps. Its repair then met the top's bound of 8% buffers::

    [ERROR RSZ-0060] Max buffer count reached.
    repair stopped at the bound of 8% buffers

============================ ================ ================
After the tree stage (flow)  SS               FF
============================ ================ ================
Setup WNS / TNS              -73.0 / -208     +162.5 / 0
Hold WNS / TNS               -85.4 / -38,024  -79.5 / -61,178
============================ ================ ================

Hold misses 5,455 endpoints at FF before repair, 4,210 of them scan inputs
(``SI``) and 762 reached from input ports. The worst scan hop runs from a skid
entry clocked at 215 ps (FF) behind one clock gate to another entry clocked at
308 ps behind another gate: the scan order follows placement and crosses
between the 364 gated branches thousands of times, and the branches are
clocked up to 140 ps apart. The fix is an order that finishes each gate's
flops before it moves on, so that a chain crosses between branches a few
hundred times, and a tree that lands the gated branches closer together.

Global routing then ran its extra iterations to remove overflow three times
over, disabling the tree's non-default rules on the skid buffers' clock nets
of input 0 (``GRT-0273``), and had not converged when the session ended, so
the top has no routed database, GDS or sign-off run yet. The top has 77,100
cells at this point and fills 79.2% of its core with the partitions, 58% of
the area outside them.

Gated branches clocked early (trial on the third pass)
------------------------------------------------------

On the third pass's tree (run "top third pass", arrivals at SS with the
placement's parasitics, midway between the early and late derates) the
registers behind no clock gate arrive at 460 to 500 ps, but 195 of the 362
gates clock their 8,389 registers more than 20 ps earlier, the local port's
most of all: its check, output and input gates at 404, 416 and 439 ps mean
against 479 ps for the ungated registers. The worst path on the global routes,
from the local port's link state (ungated, clock at 546 ps) to the local
queue's output register (gated, 428 ps), loses 118 ps to this alone. The
local queues' four SRAMs sit at 530 to 556 ps, on the leaves nearest them.

Run "gate delay trial" took a copy of the stitched top through the tree and
global routing stages with one step added after the partitions' clock pins
are hung: each gate whose registers' mean arrival lies more than 12 ps before
the ungated registers' mean gets delay buffers (BUFx4, counted at 18 ps each)
in front of its clock pin, placed at the gate, and a second round measures
again and adds what is still short. The first round put 388 buffers in front
of 211 gates, the second two more. 4 threads, outside ``make``.

=========================== ======================= =======================
                            top third pass          gate delay trial
=========================== ======================= =======================
Register spread, tree stage 398 to 525 ps (126 ps)  440 to 525 ps (85 ps)
Setup after the tree, SS    -27.5 / -207.1          -46.3 / -369.8
Hold after the tree, FF     -41.9 / -3,618          -53.7 / -9,270
Overflow after 15 rounds    2,876                   3,650
Setup on the routes, SS     -259.9 / -37,287        -122.5 / -7,543
Hold on the routes, FF      -23.6 / -5,272          -48.6 / -9,833
Cells after routing         76,266                  76,698
=========================== ======================= =======================

Before its repair the global routing stage started at -422 ps on the local
queue's output register in the third pass and at -278 ps in the trial. The
trial's setup repair in the tree stage reached +0.1 ps, and the hold repair
that follows it, at the top's bound of 8% buffers, took setup back to -46 ps:
more scan hops miss hold once the gated branches move, since the chains cross
between branches. On the trial's routes the setup repair left the local queue's
output register at -86 ps, and after the hold repair that follows it the
worst path runs from the request table to the busy flags' pick (-122.5 ps). The step pays in setup and costs in hold and in
routing, so it waits for the scan order that keeps each gate's flops together
(above), and is not in the flow.

Measured balance after the tree (fourth pass)
---------------------------------------------

The tool balances the gated branches by delay chains that it sizes from one
timing of the unbalanced tree, and each chain unloads the nets above it, so
most gated branches came out 10 to 50 ps ahead of the ungated registers. A
step after the tree (``flow/dar_top/clock_balance.tcl``, ``clock_balance_script``)
now measures each branch's mean arrival at SS, once the partitions' clock pins
are hung, and corrects it in up to three rounds: a delay buffer whose branches
are all late is taken out, and an early gate gets ``BUFx4`` at its clock pin,
one for each 18 ps it is short. Gates whose registers capture input ports aim
18 ps lower, since their hold from the port counts from the mean arrival
through a port buffer alone::

    clock balance start: target 453.7 ps, ungated 472.0 ps, gates 417.4 to 468.6 ps, 18 early and 0 late by over 20 ps (SS)
    clock balance round 1 (0 out, 82 added): target 453.7 ps, ungated 472.0 ps, gates 433.1 to 475.8 ps, 1 early and 1 late by over 20 ps (SS)
    clock balance: 2 delay buffers taken out, 88 buffers added

Run "balance trial" took the fourth pass's stitched placement through the
tree and global routing stages with the step (4 threads, outside ``make``, on
a machine shared with other runs):

============================== ====================== ======================
Figure                         top fourth pass        balance trial
============================== ====================== ======================
Registers after the tree (SS)  412.7 to 531.1 ps      441.3 to 531.1 ps
Spread after the tree          118.4 ps               89.8 ps
Setup SS after the tree        -32.3 ps (TNS -321)    -41.3 ps (TNS -337)
Hold FF after the tree         -41.9 ps (TNS -4,402)  -39.2 ps (TNS -2,511)
Spread on the global routes    138.2 ps               81.1 ps
Setup SS on the global routes  -17.9 ps (TNS -386)    -13.9 ps (TNS -159)
Hold FF on the global routes   -31.6 ps (TNS -8,081)  -28.2 ps (TNS -5,395)
Overflow at the stage's end    4                      4
Cells                          75,827                 75,920
============================== ====================== ======================

The step is in the flow. Its worst setup path on the global routes runs from
``u_clock_reset/cfg_enable`` to the output ``lnk_w_ready``. The SRAMs' clock
pins still spread from 294 to 618 ps.

Why the tool's balancing leaves gates early
-------------------------------------------

On the third pass's stitched placement (4 threads, outside ``make``), the tool
put the 362 gates' clock pins on a macro tree of their own, four gates a leaf
buffer and five buffers deep, as deep as the ungated registers' tree, so each
gated branch started with the gate (34 to 64 ps) and its subtree (47 to
138 ps) on top: 310 to 441 ps against 282 ps before the tool's delay chains.
The tool sized every chain from that one timing and did not time again, and
each chain it put in unloaded the net above it, so branches got 11 ps less
than planned on average (the local queue's entry gates needed 52 ps and got
9). Hanging the partitions' clock pins (6.8 fF each, some on gate-tree nets)
then delayed 130 gates by 14 ps and the ungated registers by 7 ps: 195 gates
more than 20 ps early after repair. Macro clustering options moved gates both
ways (105 early and 32 late at 16 gates and 50 um), ``-delay_buffer_derate``
gave the same tree, and ``-no_insertion_delay`` left every gate 94 ps late.

Three versions of the measured step were judged there at global routing:

================================== ============ ============ ============ ============
Global routing, third pass's tree  no step      every gate   input gates  input gates
                                                             18 ps lower  left alone
================================== ============ ============ ============ ============
Setup SS WNS / TNS                 -259.9 /     -180.3 /     -168.9 /     -185.0 /
                                   -37,287      -39,486      -17,138      -27,853
Hold FF WNS / TNS                  -23.6 /      -72.0 /      -35.3 /      -23.3 /
                                   -5,272       -12,618      -5,825       -3,753
Overflow                           2,876        3,173        3,067        2,992
Registers' spread                  139.5 ps     105.7 ps     97.7 ps      98.8 ps
================================== ============ ============ ============ ============

Delaying every gate cost hold on the local port's input registers, which are
fed straight from ports and had lost their early clock. The flow keeps the
second version, which run "balance trial" judged on the fourth pass above. The
third (the two input-port gates left as they are, and early gates within a
cluster's reach sharing their buffers) kept hold best on the third pass and has
not been run on the fourth. Either way the two input-port gates stand 26 to
38 ps before the registers' mean, which sign-off's port-skew item (5% or
30 ps) has not yet judged. The hold repair's bound of 8% goes mostly on the
15 ps margin: of 8,182 endpoints under it at FF, 971 fail outright, and 6,641
are scan hops within one gate's registers at +2 to +15 ps.

Clock leaves and settled partition pins (fifth pass)
----------------------------------------------------

On the fourth pass's tree one local SRAM hung on a leaf 30 um from its driver
and another on a net that also clocks gates, and the tool leaves gated leaves
of fewer than 200 sinks unsplit. The partitions' clock leaves step, now
``flow/common/clock_leaves.tcl``, runs at the top too, from the clock mux's
net. Run "top leaves estimate" applied the step to the fourth pass's tree
outside ``make`` (4 threads) and measured at TT with placement parasitics: the
clock pin slew fell from 117.6 ps (9 pins over 60 ps) to 48.8 ps (none), and
the registers' mean arrival at SS moved from 437.0 to 440.1 ps.

On the tree of run "mouth blockage", the balance moved the south partition's
clock pin from 470.9 to 534 ps at SS (midway), and its inputs from the ``lnk_s``
ports then missed hold by 92.6 ps at FF, with the east and west partitions'
inputs at -48.9 and -48.3 ps. Those nets hold only a port and a partition pin,
so no hold buffer can go on them. Each pin is now settled once the tree is
balanced, on the tree net near it that gives the partition's abutted ports the
most hold slack over SS and FF without worse setup. Run "settle trial"
applied it to that tree outside ``make`` (4 threads), and the south partition
went to +1.7 ps, the east to 0.0 ps and the north to +23.8 ps. In the fifth pass (from the stage's log):

=========  ===================  ==================  ==================  =============
Partition  Net                  Pin (SS, midway)    Target (SS)         Abutted hold
=========  ===================  ==================  ==================  =============
north      delaynet_72          236.7 ps            249.8 ps            +32.3 ps
east       clknet_2_2_0         245.8 ps            255.9 ps            +29.5 ps
south      clknet_2_1_0         249.9 ps            249.8 ps            +26.3 ps
west       delaynet_54          239.9 ps            255.9 ps            +27.3 ps
=========  ===================  ==================  ==================  =============

The balance step found 13 gates more than 20 ps early and 12 late, and added
63 buffers; 12 gates stay more than 20 ps late. After the tree stage's repair
the top met hold at SS and FF (+6.8 and +2.5 ps with placement parasitics) with
2,957 hold buffers, against the fourth pass's -41.9 ps at the bound of 5,893.
