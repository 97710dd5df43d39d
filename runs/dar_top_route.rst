Top: congestion, placement and the partitions' clock pins
=========================================================

The first pass of the top (run "top first pass", ``dar_top_clock.rst``) never
finished global routing. Its layout was read again in run "top congestion",
with one round of the router's overflow removal, so that the congestion report
shows where the demand lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              467071        238756           51.12%             7 /  0 / 7341
    M4              525032        238776           45.48%             9 /  1 / 22682
    M7              476903         32629            6.84%             0 / 11 / 6301
    Total          3057163       1109460           36.29%            25 / 33 / 41477

Summed over 10 um tiles, 18,800 of the 41,477 units of overflow lay under the
south partition, all of it horizontal and most of it on edges with no capacity
at all, and the centre had none. 414 nets had cells in two notches, 268 of them
between the two southern notches. They belong to the local port's queue and
egress, whose shared logic the placer had put half in each notch, with the
trace queue's macros in the southwest and the control queue's in the
southeast. Such a net can cross the partition only on its M6 bands, or go
round through the centre, which lies outside the net's box and which the
router does not find.

Cells between notches
---------------------

``flow/dar_top/notches.tcl`` now moves every cell that ties two notches into
the centre right after global placement (``doc/flow.rst``, "Placement"). On the
old placement this left 16 nets between notches, and 474 cells moved. On the
new placement 372 cells moved, 19 nets were left, and one round of the router
after placement read 7,484 units of overflow, most of it at the four channels
where the notches open into the centre.

Density
-------

The same run missed setup by 156 ps after detailed placement on a path from
the request table in the southeast notch through the endpoint's class logic in
the northeast notch to the busy flags in the southwest notch. The cells by
region showed why: the centre (98.2 um square) held 20,900 switch cells and
11,600 endpoint cells, and the notches 13,000 more of both, which reach the
centre only through the channels. Two placements were tried beside it, with 6
threads and the tree stage left out:

=========================== ============ ============ =============
Run                         Placed WNS   Wire length  Overflow, one
                            (dpl, SS)    (global      round after
                                         route)       placement
=========================== ============ ============ =============
density 0.68, all pairs     -156 ps      724,000 um   7,484
density 0.68, south pair    -242 ps      -            -
density 0.80, all pairs     -53.7 ps     650,000 um   4,526
=========================== ============ ============ =============

Moving only the southern pair did not help the setup path, which lies in the
spill of the endpoint, not in the local port. At 0.80 the centre held 25,100
switch cells, and the flow now places the top at that density.

Partitions' clock pins
----------------------

After the tree of the density 0.68 run, 512 inputs of the partitions that the
top's ``lnk_`` ports drive missed hold at FF by 30 to 44 ps::

    0.0  227.9 v input external delay            (reference register, FF)
    0.0  228.7 v u_link_n/lnk_rx_flit[51] (dar_link_ns)
   47.8  202.4 ^ u_link_n/clk (dar_link_ns)
   60.2  272.6   library hold time
                 -43.9   slack (VIOLATED)

The budgets count from ``mean_clock_arrival``, which was 420.7 ps at SS and
250.2 ps at FF there. The partitions' clock pins had been hung on tree nets by
comparing the drivers' late arrivals before the repair with a mean of late
arrivals (459.8 ps), and the wire to each pin added 30 to 60 ps, so the
partitions' registers came 70 to 90 ps after the budgets' mean. The hang now
uses ``mean_clock_arrival`` and measures the pin on the four nearest candidate
nets. Tried on that layout, it put the pins at 213 to 234 ps (midway at SS),
which with the published 195 to 215 ps lands each partition 8 to 10 ps after
the mean.

The scan order by clock gate cut the hold misses that are left after the
bounded repair: at FF the total went from -61,178 ps (first pass) to
-10,813 ps, and 74 ``SI`` pins were left, against 4,210 before repair in the
first pass.

Second pass
-----------

Run "top second pass" took the top through ``make`` with all of the above,
from synthesis of the frozen RTL on, with 8 threads:

============================ ============== ==============
After the tree stage         SS             FF
============================ ============== ==============
Setup WNS / TNS              -75.1 / -951.5 +147.7 / 0
Hold WNS / TNS               -59.0 / -943.8 -49.3 / -4,711
============================ ============== ==============

The registers' clock arrives from 382 to 530 ps at SS (mean 447 ps), and the
partitions' registers 11 to 24 ps after the budgets' mean of 410 ps. The repair
inserted 5,968 hold buffers and stopped at its bound of 8%. What is left at FF
is 573 endpoints: 260 reached from ports, 108 SRAM write-data pins, 83 partition
inputs (down to -8.9 ps), 75 other ``D`` pins and 46 ``SI`` pins. Setup misses
on the path from the request table's registered offer to the endpoint's busy
pick (-75.1 ps, 12 endpoints), and on ``cfg_enable`` to the west and east
``lnk_ready`` outputs (-30 ps).

Global routing kept 5,321 units of overflow after its 15 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              525032        222560           42.39%             5 /  1 / 1042
    M7              476903         24813            5.20%             1 /  7 / 1705
    Total          3056732       1103136           36.09%            16 / 20 / 5321

About 3,000 of it lies at the channel into the southeast notch and 1,800 at
the one into the northeast notch, 3,210 of it on edges over the partitions'
corners, where the partitions leave no track. On the routes' parasitics the
local queue's output register missed setup by 363 ps, and the repair held it
at -260 ps. After the stage (repair of the worst endpoint alone, no hold
repair) the top stands at -264.3 ps setup (TNS -54,012 ps) at SS and -85.2 ps
hold (TNS -17,803 ps) at FF on the global routes' parasitics. The first attempt at the stage gave up the tree's non-default rule
one net at a time and began its rounds again each time, and its repairs ran
for over half an hour without moving the worst endpoint, which led to the
bounds in ``flow/dar_top/route.tcl``.

Detailed routing started from these routes with 8 threads and 25 GB of memory.
Its first pass took 21 minutes and left 41,837 violations, the first
optimization round 14 minutes and 12,249, the second 14 minutes and 9,900.
The run was stopped there, at the end of the session, since it no longer
converged at a useful rate, so no routed database was written. The overflow at the
two channels has to come down before the next attempt.

Third pass
----------

Detailed routing on the second pass's global routes (run "top second pass,
route"), bounded at eight rounds (``flow/dar_top/droute.tcl``), went from
41,837 violations after its first pass to 4,343 after the third round, and then
gained 2 to 10% a round down to 3,399 after the eighth (5 minutes a round). Of
these, 2,300 lay at the channel into the southeast notch and 400 at the one into
the northeast notch; the rest of the top was clean. The stage then failed,
since nets were left open, and wrote no database. A level may now keep its
routes with open nets (``route_allow_open``), which the stage's log lists and
sign-off fails on, and a level that does not keep them gets its routes written
as ``5_route_unrouted.odb`` for diagnosis.

Two ways to bring the channels' traffic down were tried on the frozen netlist's
scan stage, with one round of global routing after global placement as the
measure (3 threads each, beside the routing run). The nets between the centre
and each notch are counted by where their cells stand:

============================= ========== ====== ====== ====== ====== ==========
Run                           Centre     C-NE   C-NW   C-SE   C-SW   Overflow,
                              density                                one round
============================= ========== ====== ====== ====== ====== ==========
second pass, density 0.80     0.80       760    519    871    716    4,526
fence: switch, merge table    0.89       2,820  2,787  1,404  2,403  -
fence: switch, registers      0.83       1,200  1,922  1,253  1,406  -
density 0.88                  0.88       591    417    871    741    2,910
density 0.95                  0.95       443    382    833    718    3,014
============================= ========== ====== ====== ====== ====== ==========

The fences put the switch, and either the endpoint's merge table or its
registers and core, into an exclusive region over the centre for global
placement alone (``odb::dbRegion``, ``odb::dbGroup``). The placer raised its
target density inside the region to 0.89 and 0.83, since the members needed
that much of it, and still let members out: 432 cells of the allocator stood in
the northwest notch. The units left outside the fence then sat at the channels'
mouths and every one of their nets crossed, so both fences raised the crossings
and were dropped. A higher density keeps more of the switch and the endpoint in
the centre without a fence, and the top is now placed at 0.88 (the level's
``LEVEL.place`` file, ``flow/dar_top/place.tcl``).

A third change, a lower resource reduction (0.1 in place of 0.25 on M3 to M7)
in and around the four gaps between the partitions, was tried in the global
routing stage of the same run. The router's resource table then read ten times
the tracks on M3 to M7, and its overflow after the stage's 15 rounds rose to
6,060, with 1,044 units at the southwest channel that had had none, so the
change was taken out again.

The global router's resources show M6 and M7 closed over more of the die than
the partitions' abstracts and the top's straps explain (M7 keeps 63% of its
tracks before the reduction, where the straps take 7%). Moving the partitions'
M6 obstructions from their abstract into the top's own blockages left the
resources unchanged, so the cause is not found; single nets such as the
partitions' ``scan_in`` and ``scan_en`` cross a partition in one column of
gcells with no capacity, 106 units each.

Run "top third pass" took the top through ``make`` from global placement on,
with the placement at 0.88 and 8 threads:

============================ ================== ==================
Stage                        Setup WNS / TNS    Hold WNS / TNS
                             at SS              at FF
============================ ================== ==================
Detailed placement           +1.0 / 0           -
Stitched chains              -17.0 / -160.9     -
Clock tree                   -27.5 / -207.1     -41.9 / -3,618
Global routing               -259.9 / -37,287   -23.6 / -5,272
============================ ================== ==================

After the tree the worst path is the second pass's, from the request table's
expiry flags to the busy flags' pick (12 endpoints). On the global routes the
local queue's output register misses by 260 ps: its merge of the trace and the
control queue reads data from both southern notches, 150 um apart, and the
last wire of the path alone takes 263 ps. Global routing kept 2,876 units of
overflow after its 15 rounds (5,321 in the second pass). Summed over the
congestion report by region, the channels into the southeast and southwest
notches kept 571 and 608 units and the centre 135, where the second pass had
742 at the southeast, 467 at the northeast and 313 in the centre; the 3,624
units over the partitions are mostly the single nets that cross them in
columns of no capacity.

Detailed routing (twelve rounds, 8 threads, 25 GB) left 39,150 violations
after its first pass, then 12,538, 9,999, 4,208, 3,629, 3,410, 3,282, 3,155
and 3,025 after the next eight rounds, much as on the second pass's routes.
The first passes took 24, 24, 18 and 16 minutes, the later rounds 8 to 11, with
about three of the eight threads busy, since the work lies at the channels.
The run was stopped in its eleventh round (2,776 violations at 70% of it), at
the end of the session, so no routed database was written. Raising the density
helped global routing but not detailed routing: the channels still carry more
than the router can place, and the traffic through them has to come down.

Third pass: routed, final stage and sign-off
--------------------------------------------

The top's detailed routing ran again on the third pass's global routes, now
bounded at the first pass and six rounds (``route_iterations`` 6; the router
counts its first pass as round 0), 8 threads, 27 GB at its peak, 2 hours 8
minutes. Its rounds repeated the stopped run's figures exactly (39,150,
12,538, 9,999, 4,208, 3,629, 3,410) and it ended at 3,282 violations. The
log lists 1,064 nets as not routed: each runs from a top port to a
partition's pin, and the port's shape lies on the pin at the die edge (M4 or
M5), so the net has no wire; sign-off's ``routing`` check finds no open.

The final stage (3 minutes), GDS (26 s) and the layout picture followed by
``make``. On the final extraction, at SS and FF with the flow's derates:

============================ ================== ==================
Stage                        Setup WNS / TNS    Hold WNS / TNS
                             at SS              at FF
============================ ================== ==================
Global routing               -259.9 / -37,287   -23.6 / -5,272
Final (extracted)            -308.4 / -50,734   -30.8 / -4,098
============================ ================== ==================

Sign-off ran in full on it, in both modes (run "top sign-off, third pass",
``signoff run -j 10``, 36 minutes, of which the DRC deck took 35.6 and the
RTL pairing 25 in parallel).
It passed lock, design, bench, coverage, mutants (26 of 30, 17 of 20 in
control), gatesim, equiv, structure, placement, macros, grid, power, corners, sdc,
constrained and exceptions, and failed the checks below. Its power, 65.5 mW
(workload at TT), found no partition run in this build folder; the run
again below counts each partition with its own run's figure and gives
236.2 mW.

========================= =====================================================================
Check                     Figure and cause
========================= =====================================================================
``slack``                 setup -308.4 ps at SS (func, 1,486 endpoints) and -94.2 ps at TT, at
                          the local queue's output register; hold -30.9 ps at every corner on
                          scan hops; output setup -473 ps in shift, ``rst_n`` to 22 outputs
``routing``               3,321 router violations: 1,938 at the southwest channel, 1,276 at
                          the southeast one, 107 elsewhere
``drc``                   218 outside the stock cells' rules (spacing and bends on M4 to M7,
                          via spacing), at the same two channels
``lvs``                   88 shorts, VDD to VSS among them
``ir``                    4.34% on VDD and 5.02% on VSS at the local queue's SRAMs; VDDPLL
                          0.064%; on the run again below, which counts each partition's own
                          power, 6.61% on VDD inside ``u_link_s`` and 7.59% on VSS inside
                          ``u_link_n``
``clocks``                slew at TT 112.6 ps on 29 pins of the local queue
``electrical``            slew up to 2.06 ns on 372 pins of the allocator's grant nets (one
                          BUFx2 for 129 loads); 24.9 fF on two drivers; 1,065 ports counted
                          as unbuffered: 1,064 wired straight to a partition pin, and
                          ``ref_clk`` at the PLL's reference pin
``parasitics``            the 1,064 port nets without wire
``rtl``                   120 RTL and 305 netlist registers without partner, 1,491 registers
                          differing through them
``crossings``             ``rst_n`` into the reset synchronizer in shift mode, whose entry
                          named func alone; the entry now holds in both modes, and the check
                          passes on its own run
``levels``, ``record``    the partitions' sign-off runs lay in another build folder, and the
                          top had no recorded figures
========================= =====================================================================

The partitions' sign-off ran again in this build folder (OPEN on ``clocks``
alone, as before), and the top's sign-off ran again with ``--record``
(36 minutes), with every miss above but ``crossings``, ``levels`` and
``record`` in ``signoff/pending``. Its verdict is OPEN: 18 checks pass,
``crossings`` among them; ``size``, ``rtl``, ``routing``, ``ir``, ``drc``,
``lvs``, ``parasitics``, ``slack``, ``clocks`` and ``electrical`` are open
on their pending rows, and ``levels`` is open because both partitions' own
runs are OPEN. Its figures are in ``runs/signoff.csv``.

Hold repair on a routed database (trial)
----------------------------------------

The top's routes are to get their last hold repair as an ECO on the routed
database. The steps were tried on a copy of ``dar_link_ns``'s routed database
(run "routed hold trial", 3 threads, outside ``make``), with a hold margin of
14 ps so that the repair had work: extraction and both corners' parasitics,
``repair_timing -hold``, detailed placement, global routing, and detailed
routing. The repair put in 68 buffers in 3 s, and the legalizer moved cells by
up to 9.9 um (745 um in all) to make room. Detailed routing then took up every
net again over the routes already there, with 142,328 violations at 30% of its
first pass and 221,406 at 60%, both when global routing ran in full and when
it ran incrementally around the repair (``-start_incremental``,
``-end_incremental``). Both runs were stopped. Why the router took up the nets
that were already routed, and not only the changed ones, is not found. An ECO
stage that keeps the routes needs a way to route the changed nets alone, and
a legalizer that leaves the other cells where they stand; it is not written
yet.

The cause was found later: the extraction in the same session. The ECO stage
now extracts in a session of its own (``runs/eco.rst``).

M7 over the partitions
----------------------

The global router read M7 as closed over most of each partition, although the
partitions' abstracts put no obstruction on M7 and the top's M7 straps take 7%
of its tracks. Over ``u_link_s``, in tracks per 0.57 um gcell before the 25%
reduction (run "M6 as blockages", 4 threads on copies of the third pass's
tree, outside ``make``):

============================== ============ ============== ============ ==============
Tracks a gcell                 M6, bands    M6, elsewhere  M7, bands    M7, elsewhere
============================== ============ ============== ============ ==============
what abstract and straps leave 8.9          0              8.3          8.3
router, M6 as obstructions     3.5          0              7.6          0.2
router, M6 as blockages        3.6          0              8.3          8.3
============================== ============ ============== ============ ==============

The router copies a block's obstructions on the layer under its top routing
layer (M6, under M7) onto the top layer, and halves the tracks of a layer
over a block's obstructions on the layer below. M7 stayed open only in rows
over the M6 bands, mirrored for R180, and every one of the 156 M7 columns over
the partition had an edge with no capacity. Raising the router's top layer to
M8 with no capacity there (tried first) left M7 halved over the closed M6 and
pushed the local queue's merge net over ``u_link_e`` (522 um of route for an
87 um span). The fix kept: the partitions' abstracts give the closed M6 spans
as the property ``routing_blockages`` in place of obstructions, and the top's
floorplan makes them routing blockages of its own.

=================================== ========= ===== ===== ====== =========== ====================
Global routing stage (with repair)  Overflow  SW    SE    Centre Partitions  Setup SS WNS / TNS
=================================== ========= ===== ===== ====== =========== ====================
third pass                          5,010     620   578   148    3,644       -259.9 / -37,287 ps
router top layer M8                 2,483     376   379   72     1,648       -487.4 / -69,391 ps
M6 as blockages                     821       68    163   14     573         -141.7 / -29,757 ps
=================================== ========= ===== ===== ====== =========== ====================

The run record's 2,876 for the third pass was the first route's overflow; the
stage ended at 5,010 after its repair and reroutes, which is what detailed
routing started from. Hold at FF read -31.4 ps (TNS -9,270) with the fix
against -23.6 ps (-5,272), with the stage's hold repair bounded at 0.1%.

PLL keep-out
------------

The floorplan puts routing obstructions on M1 to M6 over the PLL's keep-out,
and the global routes of all ten PLL nets stay on M7 inside it. Detailed
routing honoured the obstructions: its report lists every intrusion of
``ref_clk`` (9, M2 to M6) and of ``div[1]`` (1, M6) as a short against them,
left because the routing stopped after six rounds. Two of the top's M7 straps
ran up under those pins' own columns (a VSS strap under ``ref_clk`` to
169.84 um, a VDD strap under ``div[1]`` to 168.06 um), so each net reached the
next free M7 track and had to change track above the strap's end, where the
only layer across is M6, inside the keep-out. Every M7 strap within one M7
pitch of a PLL signal pin's column now ends 2.16 um below the keep-out, where
M6 is free.

Fourth pass
-----------

Run "top fourth pass" took the top from synthesis through global routing by
``make`` (8 threads), on the RTL with each local queue's read data registered
in its own notch and the crossbar's local output registered at the centre, the
partitions' views of run "clock leaves" with M6 given as blockages and their
M6 supply pins in pieces, the new power grid and the PLL straps cut back, and
the buffer in front of the PLL's reference pin. Its tree is built as in the
third pass.

=========================== ====================== ======================
Figure                      third pass             fourth pass
=========================== ====================== ======================
Cells after the tree        76,003                 75,585
Setup at SS after the tree  -27.5 ps (TNS -207)    -32.3 ps (TNS -321)
Hold at FF after the tree   -41.9 ps (TNS -3,618)  -41.9 ps (TNS -4,402)
First route's overflow      2,876                  10
Overflow at the stage's end 5,010                  4
Setup at SS, global routes  -259.9 ps (-37,287)    -17.9 ps (-386)
Hold at FF, global routes   -23.6 ps (-5,272)      -31.6 ps (-8,081)
Utilization                 79.0%                  79.0%
SLVT share                  3.2%                   3.5%
=========================== ====================== ======================

The first route's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              388169         77122           19.87%             1 /  0 /  7
    M7              703906         40279            5.72%             0 /  0 /  0
    Total          3276592       1005918           30.70%             2 /  1 / 10

The four units left at the stage's end are single nets in gcells of no
capacity at the partitions' corners beside the southwest notch
(``doc/images/dar_top_congestion.png``). The worst setup path on the global
routes now runs from the local request table's tag to the endpoint's merge
pick (``u_local/u_req_table/to_tag[0]`` to ``u_endpoint/u_merge/u_pick/choice[11]``),
not through the local queues. Hold at FF is left by the stage's bound of 0.1%
on hold buffers. The SRAMs' clock pins arrive at 290 to 613 ps against the
registers' 460 to 598 ps at SS: one SRAM hangs on a net that also clocks gates,
which the partitions' clock leaves step corrects for them and the top's tree
does not yet. Detailed routing did not start in this session, since the
overflow was not yet zero.

Stage times on a machine shared with other runs: synthesis 4 minutes, global
placement 11, detailed placement 7, the tree 23 and global routing 13.

Abutted port nets in flat timing
--------------------------------

Flat timing across both levels was incomplete on the third pass because the
1,064 nets from a top port to a partition pin have no wire: the port's shape
lies on the pin, so the top's extraction writes nothing for them, and each
such driver was partly unannotated. Run "flat abutment" (the third pass's
routed top at SS in func) gives each such net 1 aF and 1 mohm between the
port and the partition pin, read before the top's SPEF so that the
extraction replaces any of them that has a wire, and the partition's own
network then joins at its pin. Read after the partitions' SPEFs, the same
entries replaced the partitions' networks and left all 1,064 partial.

=========================== ================== ==================
Third pass, func, SS        before             flat abutment
=========================== ================== ==================
unannotated drivers         1,064 partial      0
setup WNS                   -308.9 ps          -308.9 ps
hold WNS                    -30.5 ps           -30.5 ps
through a partition pin     -68.9 ps           -68.9 ps
=========================== ================== ==================

A top cell added to one such port's net makes it no abutment, and the run is
refused for its missing parasitics (``--bad port-load``).

Mouth blockage (rejected)
-------------------------

The fourth pass's last 4 units of overflow lay at the edges of the southwest
notch's mouth, the square between the west and the south partition, which was
filled to 77% of its area with 43 flops and 23 of the tree's ``BUFx16f``. Run
"mouth blockage" kept both southern mouths free of cells and rows from the
floorplan on, together with the top's clock leaves step, the balance step and
a hold margin of 5 ps. The first try made the blockage at global placement,
over taps and end caps that were already fixed, and detailed placement's check
stopped on 47 of them out of rows.

With the mouths empty, the placement put the cells around them into the notch
below and the tree came out 200 ps deeper (ungated registers at 686 ps at SS
before the balance, against 473 ps), and global routing ended with 3,850 units
of overflow, 1,060 gcells of them in the southwest notch below its mouth and at
the southeast mouth:

=============================  ======================  ======================
Figure                         fourth pass             mouth blockage
=============================  ======================  ======================
Setup SS after the tree        -32.3 ps (TNS -321)     -27.4 ps (TNS -218)
Hold FF after the tree         -41.9 ps (TNS -4,402)   -88.5 ps (TNS -18,055)
Overflow at the stage's end    4                       3,850
Setup SS, global routes        -17.9 ps (TNS -386)     -181.0 ps (TNS -2,810)
Hold FF, global routes         -31.6 ps (TNS -8,081)   -185.4 ps (TNS -173,018)
=============================  ======================  ======================

The blockage was taken out again.

Fifth pass
----------

Run "top fifth pass" took the top from synthesis to global routing by
``make`` (8 threads) with the clock leaves step, the balance step, the
partitions' clock pins settled after the balance, and a hold margin of 5 ps.
Placement is the fourth pass's, byte for byte in its reports (setup after
detailed placement -9.7 ps, TNS -59.6). The global routes end clean, and their
setup is within 1% of the period:

===============================  ======================  ======================
Figure                           fourth pass             fifth pass
===============================  ======================  ======================
Cells after the tree             75,585                  73,342
Setup SS after the tree          -32.3 ps (TNS -321)     -26.4 ps (TNS -215)
Hold SS / FF after the tree      -54.8 / -41.9 ps        +6.8 / +2.5 ps
Hold buffers of the tree stage   5,893 (bound reached)   2,957
Overflow at the stage's end      4                       0
Setup SS, global routes          -17.9 ps (TNS -386)     -9.3 ps (TNS -62)
Hold SS / FF, global routes      -25.2 / -31.6 ps        +9.7 / -0.4 ps
Registers' spread, routes        138.2 ps                63.4 ps
SRAM clock pins, routes          290 to 613 ps           279 to 589 ps
Utilization                      79.0%                   78.8%
SLVT share                       3.5%                    4.0%
===============================  ======================  ======================

The overflow figure is the router's final congestion report in the stage's
log (``GRT-0096``, 0 on every layer). The router wrote no congestion report on
this clean route and left run "mouth blockage"'s in place, so the congestion
picture was not redrawn; its script now refuses a report older than the
database. The SRAMs' clock pins still spread over 310 ps.

The fifth pass's detailed routes
--------------------------------

Detailed routing on the clean global routes converged in five rounds at 8
threads (41.6 minutes of routing, 48 minutes for the stage), with no antenna
violation::

    [INFO DRT-0199]   Number of violations = 27106.
    [INFO DRT-0199]   Number of violations = 5509.
    [INFO DRT-0199]   Number of violations = 4542.
    [INFO DRT-0199]   Number of violations = 187.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The stage's connectivity check lists the 1,064 abutted port nets as not
routed, since they have no wire, and the top's ``route_allow_open`` keeps the
database.

The last repair stage then stopped in its router, three times with the same
two pins: as committed, then without the test trees' repair and with new cells
kept one site from their neighbours, and last also without the repair's swaps
to cells of another threshold voltage (``-skip_vt_swap``, not kept)::

    [ERROR DRT-1231] Pin u_switch/g_input\[0\].g_vc\[0\].u_skid/g_entry\[3\].entry\[34\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_switch/g_input\[1\].g_vc\[1\].u_skid/g_entry\[0\].entry\[73\]$_DFF_P_/SE does not have access point

Before the router, its repair on the extracted routes had taken setup at SS
from -36.9 to -1.7 ps, hold at FF from -4.4 to +5.0 ps with 319 hold buffers,
and seven slew misses with five buffers (350 cells added or resized, 1,769
nets to route again). In the routed database both flops are unchanged, with
one stored access point on SE each. A plain detailed route of the unchanged
routed database in a new session (no repair, first pass only, outside
``make``) stops on the same two pins, so the repair is not the cause: the
router's pin access, computed again in a new session with the routes in place,
finds none for these two pins. The top's flow leaves the stage out and
finishes from its detailed routes.

Sign-off on the fifth pass
--------------------------

Run "top fifth pass, sign-off" (``signoff run -j 12 --record``, 16 minutes)
says FAIL only on the pending rows under which nothing fails any more
(routing, IR, DRC, LVS and clocks, whose rows are taken out), and OPEN on
slack, electrical and parasitics:

=======================  ==============================  ==============================
Check                    third pass                      fifth pass
=======================  ==============================  ==============================
Setup SS, func           -308.4 ps                       -36.9 ps (48 endpoints)
Hold, worst mode         -30.9 ps                        -6.6 ps at FF in shift
Clock slew TT            112.6 ps                        21.4 ps
Port skew SS             47 ps                           32.2 ps (limit 50)
Router violations        3,321                           0
DRC outside stock rules  218                             0 (89 of 441 windows)
LVS                      88 shorts                       pass
IR VDD / VSS / VDDPLL    6.61% / 7.59% / 0.064%          1.68% / 1.87% / 0.16%
Slew over the limit      372 pins                        13 pins at SS
Unbuffered ports         1,065                           1,064 (abutted, tool row)
Power (TT, workload)     236.2 mW                        236.9 mW
=======================  ==============================  ==============================

Every partition pin's net and the PLL keep-out pass the top floorplan check on
the final layout (no shape below M7 within 5 um of the PLL, 1,064 of 1,064
abutted ports). Flat timing (run "top fifth pass, flat", ``make flat-timing``)
is complete in every mode and corner:

=========  =====  ======  =========  =========  ======================
Level      Mode   Corner  Setup WNS  Hold WNS   Through a partition pin
=========  =====  ======  =========  =========  ======================
dar_top    func   SS      -38.2 ps   -7.9 ps    -22.8 / +2.1 ps
dar_top    func   FF      +174.8 ps  -9.5 ps    +174.8 / -3.7 ps
dar_top    shift  SS      +112.6 ps  -14.5 ps   +112.6 / +32.3 ps
dar_top    shift  FF      +482.3 ps  -11.6 ps   +482.4 / +5.2 ps
=========  =====  ======  =========  =========  ======================

The scan shift passes on the three levels' final netlists (24 chains), and so
does the reset simulation.

Hand-off views on the fifth pass
--------------------------------

Run "hand-off views, fifth pass" built the top's hand-off views from the fifth
pass's final layout (``make THREADS=4 handoff handoff-check``, then
``handoff-check-bad``). The read-back found every pin on its side and layer
(east M4 397, south M5 659, north M5 321, west M4 274) and passed in both
modes. Its port slack in func is against the clock at the port (988.2 ps
setup at SS), since the func views carry no port timing, and its hold in
shift (-485.5 ps at SS) leaves out the clock latency to the port registers,
so neither is a timing figure of the block. Each of the three broken copies
was caught::

    caught pin: FAIL pins: lnk_n_up missing from the abstract (1 in all)
    caught liberty: FAIL liberty: .../dar_top_shift_tt.lib: STA-0164
    caught clocks: FAIL report: section hold ss missing from .../clocks/shift.rpt
