Mends after release 1.3
=======================

Five RTL faults, the port budgets' reference, shift timing behind the clock
gates and the repair sessions' instance names were mended together, and every
level is laid out again from an empty build folder on this machine.

RTL and bench
-------------

Each fault got a test in the bench first, written from the specification and
run on release 1.3's RTL (run "mends, bench before", Verilator with the
command of ``mk/signoff.mk``, all twelve runs). Five runs failed, each on its
new phase or on what that phase left behind:

=====  ====================  ================================================================================
Fault  Run                   First error on release 1.3's RTL
=====  ====================  ================================================================================
1      ``test=links``        no ERR_RSP at dan_tx for the request on credit 4 to die 9, which the route
                             drops, 3000 cycles after it with REQ_TIME 128
2      ``test=resets``       dan_tx: response to a request taken before the request credits were cleared
                             was delivered
3      ``test=resets``       lnk_n_tx vc 0: 129 flits without credit, 128 allowed
4a     ``test=config``       no CFG_RSP for address 00 at dan_tx within 1000 cycles
4b     ``test=broadcast``    no CFG_RSP for address 00 at dan_tx within 1000 cycles (``+die=11``)
5      ``test=links``        lnk_n_ready high again with up still high since it fell
=====  ====================  ================================================================================

The mends, each at its cause:

- The local ingress marks the credit of every request head on a free credit
  busy, forwarded or dropped, so a dropped request is answered by its timeout
  (``dar_ingress.sv``). The link ingresses stamp no requests.
- A ``dan_up`` clear keeps the generation bits and marks the stamp of every
  busy credit stale; a new request takes the stamp that is not stale, a
  response with a stale stamp is dropped as late, and the marks expire
  2 x ``REQ_TIME`` after the last clear. A request whose credit has both
  stamps stale is not forwarded and times out (``dar_req_table.sv``).
- The link egress keeps only flits whose credit was spent, and a flit without
  one discards the rest of its packet (``dar_link_egress.sv``).
- The endpoint's head register takes a response from the spare only if it can
  still be delivered, and the broadcast code counts as undeliverable
  (``dar_endpoint.sv``).
- ``ready`` that falls while ``up`` is high waits for ``up`` to be low for 8
  edges, on every link and local port (``dar_link_state.sv``).

The bench's generation check predicted the bit by toggling it, the old rule,
and failed on the mended RTL; it now learns the bit after a ``dan_up`` reset
for 2 x ``REQ_TIME`` plus 300 cycles. Run "mends, function" is ``signoff run
CONFIG --only lock,design,bench,mutants,coverage -j 3`` at commit 8df4148 for
each level:

=============== ======= ============= =============== ==============================
Level           Bench   All modules   Control logic   Lines and branches covered
=============== ======= ============= =============== ==============================
``dar_top``     pass    29 of 30      19 of 20        99.5% and 99.1%
``dar_link_ns`` pass    29 of 30      20 of 20        100% and 99.3%
``dar_link_ew`` pass    29 of 30      20 of 20        100% and 99.3%
=============== ======= ============= =============== ==============================

The survivors are the three listed in doc/verification.rst. Run "mends,
first draw" is the same command at commit 2ec873c, before the bench's test of
the stale marks' expiry, at ``-j 6``: the top caught 29 of 30 and 18 of 20,
with one new survivor, the expiry of credit 3's stale marks (``rtl/dar_req_table.sv:137``),
which a phase of ``test=resets`` now catches (run "mends, mutant 104":
``signoff run signoff/dar_top.toml --only design,bench,mutants -j 4`` at
674f049, survivors 5 and 100 only); ``dar_link_ns`` caught 29 of 30 and 20 of
20, and ``dar_link_ew`` 30 of 30 and 20 of 20.

Constraints
-----------

The shift SDCs held ``test_mode`` at 1 by case analysis, and with that the
``SE`` pin of every ``ICGx1``, through which OpenSTA then passes no clock
edge. Flat timing of ``dar_link_ns``'s synthesized netlist in shift, without
parasitics (run "shift gates"), gave with the old partition SDC::

    FAULT 1042 registers without a clock, first {u_link/u_egress/check_flit[0]$_DFF_P_/CLK} ...

and with the new one no register without a clock. The top holds only the
bypass mux's select pins, the partition nothing, and ``test_mode`` is timed
as an input. Flat timing now fails on any register without a clock edge, and
its broken input ``gate-held`` puts the old case analysis back.
Run "gate-held, partition alone" (``scripts/flat_timing.sh --bad gate-held
--level dar_link_ns``, on the partitions' final netlists) did not reach the
fault: the script stopped first on the missing top netlist and parasitics
(``build/dar_top/6_final.v`` and ``.spef``) and said so ("NOT refused for its
cause"), so the broken input is still not seen failing for its own cause on
final netlists.

The link and local port budgets of ``dar_top`` count from ``dbg_clk_out``.
The early check of ``dar_top`` on its synthesized netlist failed ``sdc``
until ``signoff/dar_top.toml`` gave ``dbg_clk_out`` its own clock entry (the
same period and uncertainty as ``dbg_clk``), and passes since.

Partitions
----------

Run "mends, partitions" is ``make -j2 dar_top`` from an empty build folder at
commit db85bd3, partitions at five threads. Sign-off of ``dar_link_ns`` on it
failed only ``record`` (wire length and one exception fewer), and of
``dar_link_ew`` also ``slack``::

    fail hold/func/FF: -0.001399 ns (at least 0), u_link/u_ingress/wr_flit[53]$_SDFF_PP0_/QN to
    u_link/u_queues/g_vc[1].g_control.u_sram.g_half[0].u_macro/wdata_in[53]; 2 of 4492 endpoints miss

The global-route stage's hold repair had ended at +15.0 ps at FF, and
legalisation and the new routes took it to -3.6 ps at the end of the stage.
The stage now repairs in two rounds at the partitions (one at the top). Run
"mends, second build" is the same command at commit b01b512 (the SDC's port
buffer lookup mended at bbb608b before the top's stages ran):

=============== ======== ========= ======= ======== ==========================
Level           Stage    Setup SS  Hold FF Hold SS  Sign-off
=============== ======== ========= ======= ======== ==========================
``dar_link_ns`` 5_grt    +0.6 ps   +15.0   +33.8
``dar_link_ns`` final    +17.9 ps  +8.2    +32.5    SIGNOFF PASS, 28 passed
``dar_link_ew`` 5_grt    +1.2 ps   +15.0   +41.3
``dar_link_ew`` final    +14.3 ps  +9.0    +35.5    SIGNOFF PASS, 28 passed
=============== ======== ========= ======= ======== ==========================

The sign-off runs used ``--record``, which renews ``runs/signoff.csv``.

Sign-off of both partitions on this build (run "mends, partitions sign-off",
``signoff run -j 4 ... --record``) passes every check. Its figures per mode
and corner are in ``runs/mends_partitions.txt`` (``scripts/release_figures.py``):
setup at SS +17.3 ps (``ns``) and +16.6 ps (``ew``) in func, +239.6 ps and
+184.7 ps in shift, which now times the registers behind the clock gates;
hold at FF +8.2 ps and +9.0 ps in both modes.

Top
---

In run "mends, partitions" the top's tree stage read the link outputs at
-205.5 ps setup at SS and hold -226.0 ps at FF after its repair. Its worst
path, from ``u_clock_reset/cfg_enable`` to ``lnk_w_ready``, was captured by
``dbg_clk_out`` at 1258.4 ps, through the same tree buffers as the launch but
with delays of 11 ps where the launch had 21 ps: with SS and FF loaded
together, OpenSTA gave the generated clock the fast corner's latency at SS.
On a two-corner test netlist the form ``-clock dbg_clk -reference_pin``
(the port buffer's output) gave the single-corner slack at SS. The SDC keeps
``-clock dbg_clk_out`` where one corner is loaded (sign-off, flat timing) and
takes the other form in the flow's sessions once the tree is built. Read on
that stage's database with the new form, the worst setup before repair was
-19.7 ps and hold +2.1 ps, and ``lnk_w_ready`` +37.8 ps.

Run "mends, second build" stopped in the top's tree stage with
``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``: the SDC read
before the tree had set input delays with a reference pin, and the stage
deletes the clocks to build the tree. The reference-pin form now waits for
the built tree. Run "mends, third build" is ``make -j2 dar_top`` at commit
133e480 on the second build's partitions, the top at 12 threads:

=====  =========  ===========  =======  =======  ==========================================
Stage  Setup SS   TNS          Hold SS  Hold FF  Notes
=====  =========  ===========  =======  =======  ==========================================
cts    -52.6 ps   -654.5 ps    +3.7     -8.8     76,038 cells, utilization 79.4%
grt    -80.5 ps   -7,754.8 ps  -8.8     -14.6    overflow 200 units at the first route, 473
                                                 gcells (656 units) at the last
=====  =========  ===========  =======  =======  ==========================================

In that stage the partitions' abutted ports read hold +19.9 to +27.7 ps and
setup -55.0 to -65.3 ps (north +73.6 ps) before repair, and the port buffer
of ``dbg_clk_out`` moved from a leaf at 420.5 ps to one at 470.8 ps against
the registers' mean of 460.8 ps at SS. The worst path after repair runs
inside the endpoint, from ``u_busy/flag[19]`` to ``pick[37]``, which the RTL
mends did not touch; in the fifth pass the same stage read -26.4 ps.

The global-route stage's setup repair took the worst endpoint from -129.0 to
-74.1 ps (``u_endpoint/u_busy`` to ``pick``), and 615 endpoints still missed.
The overflow lies in the southwest mouth, between the west and the south
partitions' corners, beside the local port's SRAMs
(``doc/images/dar_top_congestion.png``, ``make
doc/images/dar_top_congestion.png``): the fifth pass had 4 units there. The
local request table, in the southeast notch, grew from 1,956 to 2,501 cells
with the stale marks. The build was stopped at the start of its
detailed route, since that stage starts only without overflow and with timing
nearly met. A count of the cells placed in the congested box (x 45 to 75 um, y 30 to 75
um, on ``5_grt.odb``) finds 2,264 of ``u_endpoint/u_busy`` (the busy flags),
840 of one crossbar skid buffer and 275 of the local trace queue, so the
global placement of this RTL put the busy flags in the mouth, away from the
endpoint's ``pick`` registers that their worst paths end at. Where the fifth
pass placed them was not recorded.

Top, fourth build
-----------------

At the tree, the busy flags' 115 gated branches had each taken a root and two
more ``BUFx16f`` there (337 in the congested box), and the placement had
split the flags across the mouth: 723 nets crossed into the southwest notch,
290 of them the flags' own. Three ways to move the flags were tried on the
third build's placement (``3_scan.odb`` and ``4_gpl.odb``, 3 to 8 threads):

- run "busy box, region": an exclusive region (``odb::dbRegion`` and
  ``odb::dbGroup``) over a 28 um box beside the class arbiter (x 112 to 140
  um, y 72 to 100 um), in ``make`` at 12 threads and beside it at 3 threads
  with the box at x 100 to 128 um, y 90 to 118 um: the placer's top-level
  pass filled the box with other cells, and the region's own pass read a
  negative free area (GPL-0302, density -1.17) and its overflow stayed at
  2.32 for 570 iterations; both were stopped;
- run "busy box, fixed grid": the flags fixed on a grid over the box during
  the placement, then placed alone with every other cell fixed (its second
  half tried on the third build's ``4_gpl.odb``, 3 threads): that pass read a
  negative free area over the whole die (density -0.23) and stopped
  (GPL-0305); the ``make`` run started with it was stopped in its first
  placement;
- runs "busy box, second pass" and "busy box, second pass, penalty": the
  flags' placed arrangement mapped onto the box (x 112 to 140 um, y 72 to 100
  um), then a second pass of the placer over every cell from where they stand
  (``-skip_initial_place``), on the third build's ``4_gpl.odb`` at 7 threads
  each. With the placer's own initial density penalty 1,195 of 3,545 flags
  stayed in the box, with 0.01 2,308, in 12 minutes. (A first try with
  ``-incremental`` did nothing: the placer skips that mode when every cell
  is placed.)

The third is in the flow (``flow/dar_top/place.tcl``), with the box at x 108
to 136 um and y 80 to 108 um, beside the class arbiter (x 138.5, y 113.3 um)
and the endpoint's pick, 20 um or more from the channels' mouths. Run "busy box,
route probe", one round of global routing on the global placements (10
rounds of overflow removal, no tree, no repair, 4 threads each), was no
measure: it read 7 units on the third build's
placement and 97 on the moved one, where the third build's stage read 200
after the tree.

Run "mends, fourth build" is ``make build/dar_top/6_final.gds`` at commit
4164931 on the second build's partitions, the top at 12 threads from global
placement on. On the first placement the flags stood over x 55 to 130 um
along the south partition's inner edge; after the second pass 1,873 of 3,541
stand in the box and the rest beside it, and 351 nets cross into the
southwest notch after detailed placement.

=====  =========  ===========  =======  =======  ==========================================
Stage  Setup SS   TNS          Hold SS  Hold FF  Notes
=====  =========  ===========  =======  =======  ==========================================
dpl    +1.2 ps    0            -        -        65,940 cells, utilization 75.6%
cts    -13.5 ps   -35.9 ps     +11.5    +2.4     75,089 cells, utilization 79.2%
grt    -43.7 ps   -2,527.9 ps  -3.6     -7.4     overflow 230 units at the first route,
                                                 185 gcells (215 units) at the last
=====  =========  ===========  =======  =======  ==========================================

The southwest mouth is clear. The overflow now lies in the northeast mouth,
between the north and the east partitions
(``doc/images/dar_top_congestion.png``), where the endpoint's merge table
stands on both sides: 605 nets cross into the northeast notch, 277 of them
the merge table's own. The worst path at global route runs from the port
``scan_in[10]`` to the south partition's ``scan_in[2]`` (-43.7 ps, 4
endpoints: 500 ps of input delay, and 37 ps of wire after the port buffer);
the request table's paths to the flags' pick read -20.4 ps, and
``u_busy/first`` to the endpoint's ``pick`` -24.5 ps. With 215 units of
overflow, most of them single units in one mouth, detailed routing was
started on these routes.

Detailed routing on these routes (12 threads, 55 minutes, 29.6 GB at its
peak) left 26,800 violations after its first pass, then 5,782, 4,892, 301,
131, 92, 72, 70, 70, 33, 28, 28, 22, 22, 7, 7 and 7 after its 16 rounds. The
7 left lie at the northwest corner of the east partition (x 150.6, y 148.6 to
150.9 um), on M2 to M6, where nets from the northeast mouth
(``sw_in_flit[130]``, a crossbar skid's net and a merge-table net) run into
or beside the partition's obstruction. The last repair's first round read
setup -53.0 ps at SS and hold -10.7 ps at FF on the extracted routes, added
937 hold buffers and sized 126 cells (the setup repair stopped at -10.3 ps on
``scan_in`` to ``u_link_s/scan_in[2]``, RSZ-0062), and routed 3,825 nets in
one session: 12,021 violations after its first pass, 2 after its last round,
and setup -39.5 ps (TNS -460.5 ps) at SS and hold -0.8 ps at FF on the new
routes. Its worst paths run from the crossbar skid buffers' ``next_slot`` to
the endpoint's ``build_next`` (-39.5 ps, 12 endpoints), from the output
credits to the crossbar's ``out_flit`` (-24.5 ps, 305 endpoints) and inside
the merge table (-13.3 ps, 192 endpoints). The second round sized 66 cells
(62 in flavour only), added 28 hold buffers and could not repair all setup
misses either (RSZ-0062).
Its routes read setup -23.5 ps (TNS -158.3 ps) at SS and hold +0.8 ps at FF
(8,342 violations after the first pass, 2 after the last round). The third
round sized 7 cells and added 5 hold buffers; its routes read setup -13.6 ps
(TNS -131.0 ps, inside the merge table, ``load_hops`` to
``g_entry.deadline``, 192 endpoints; ``next_slot`` to ``build_next`` -13.0
ps; ``scan_in`` to ``u_link_s/scan_in`` -3.4 ps) and hold +4.3 ps at FF,
with 2 router violations left: spacing on M2 and M4 between two top nets
and the east partition's obstruction at its northwest corner (x 150.6, y
148.5 and 149.1 um). The stage took about 2 hours (rounds of 44, 47 and 27
minutes, each with one routing session).

The slew repair (stage ``5_drive``, 25 minutes) found 41 pins over a slew or
capacitance limit on the last repair's extracted routes, behind 4 drivers.
It sized 3 of them (a ``BUFx3`` to ``BUFx10``, two crossbar inverters to
``INVx2``) and left ``u_local/u_trace_queue/place14846`` over its bound by
47.5 ps, since it is a ``BUFx10``, the largest size of its family. That
buffer drives 113 loads over 15 x 17 um in the southwest notch (net
``u_local/u_trace_queue/net14845``, the trace queue's read side). After
routing the 6 changed nets (2 router violations, as before), 29 of its loads
stood over the 320 ps slew limit at SS, by 0.3 to 13.0 ps, and the stage
failed on its own check, as it must, keeping its database as
``5_drive_unchecked.odb``: setup -13.2 ps at SS and hold +3.7 ps at FF on its
extraction. The repair sizes drivers only; a driver over its bound at the
largest size needs its loads split, which the stage does not do. The build
stopped there, so the top's final stage, GDS and sign-off were not run on
these routes.

Request table marks
-------------------

A request that timed out leaves its credit free once the ERR_RSP has gone
out, while its real response may still come. With one generation bit the
request after next on the credit carried the same value again, so that late
response completed it; after a ``dan_up`` clear the next request already
took it, since the clear's mark sent every request to the other value. The
request table now marks a value for each kind of message that may still
carry it: the real response, when the ERR_RSP frees a credit whose request
left the die, and the ERR_RSP, when the real response frees the credit
after the endpoint took it. Marks set when a credit is freed expire at the
end of the epoch after their own (epochs of ``2 * REQ_TIME + 1`` cycles);
a clear marks both kinds and keeps its own expiry. The local egress tells
an ERR_RSP at the ejection check (``match_error``), and the dan ingress's
drop event tells a request that did not leave.

A first mend (c4437f0) marked one value for either kind and every request
freed after its ERR_RSP was taken. On it the bench's ``test=links`` failed
(run "marks, first mend"): every request that the route drops takes credit
4, the first two ERR_RSPs marked both values, and the third request was
held until cycle 16,807, past the bench's 3,000-cycle bound. The same run
found that an ERR_RSP taken before a clear removed the clear's only mark
when it reached the check, which let the real response complete the request
after next. The per-kind marks (fcdfdcd) mend both.

The timeout cases of the bench (``test=timeouts``, also run at the end of
``test=config``) are a late response after its ERR_RSP with no reset, the
same after a ``dan_up`` reset, an ERR_RSP held behind a locked output
across a ``dan_up`` reset, and a late response after an ERR_RSP that frees
its credit 8 to 11 cycles before an epoch ends, at both epoch bits.

============================= ================================================================
Run                           Result
============================= ================================================================
marks, bench before           the timeout cases on 1ea787f's request table, local egress and
                              local port: ``test=timeouts`` 21 errors and ``test=config`` 17,
                              a request leaving with the marked value (``request 36 left on
                              lnk_e_tx with seq[0] 0, expected 1``) and the late response
                              delivered on ``dan_tx``
marks, bench                  all 12 lines of ``tb/runs.txt`` pass on fcdfdcd; the epoch cases
                              (035fb18) fail on a copy whose ``mark_epoch`` is held at 0 (13
                              errors) and pass on the RTL
marks, first draw             ``signoff run signoff/dar_top.toml --only
                              lock,design,bench,mutants,coverage`` on 6f1fa66: pass, mutants 29
                              of 30 and 18 of 20, a new survivor (reset of ``mark_epoch``)
marks, function               the same on the top at 035fb18 and on both partitions: pass;
                              top 28 of 30 and 18 of 20 (the reset of ``epoch_time``'s bit 4
                              survives the epoch cases), partitions 29 of 30 and 20 of 20;
                              coverage of the top 99.5% of lines and 99.2% of branches
============================= ================================================================

Slew repair, load split
-----------------------

The slew repair now splits the loads of a driver that stays over its bound
at the largest size of its family: the half of its loads farther from it,
along the longer side of their box, moves to a new buffer at that half's
centre, up to 8 buffers. Run "slew split, repair session" is the repair's
session alone on a copy of the fourth build's ``5_eco.odb`` at 3 threads:
it split 56 of the 113 loads of ``u_local/u_trace_queue/place14846`` onto
``split_buffer23830`` (``BUFx10``) and read no pin over a limit in that
session, with setup -13.6 ps and hold +4.3 ps unchanged. Its routing session
was stopped at 14.2 GB, so the split was not checked on routes there. The
fifth build below has no driver over its bound at the largest size, so the
split has not run in ``make``.

Top, fifth build
----------------

Run "mends, fifth build" is ``make build/dar_top/6_final.gds`` at fcdfdcd (the
top only; the partitions' netlists came out of synthesis unchanged and were
not rebuilt), at 12 threads, started at 06:15 UTC. A build of c4437f0 (run
"first mend, stopped") had reached global routing when the first mend was
replaced, and was stopped; its tree stage read setup -12.0 ps at SS and hold
+2.4 ps at FF.

=====  =========  ===========  =======  =======  ==========================================
Stage  Setup SS   TNS          Hold SS  Hold FF  Notes
=====  =========  ===========  =======  =======  ==========================================
dpl    -0.6 ps    -1.2 ps      -        -        67,483 cells, utilization 76.0%
cts    -48.1 ps   -201.4 ps    -4.1     -9.3     77,427 cells, utilization 79.8%; 5,072 hold
                                                 buffers, hold repair stopped short
grt    -83.2 ps   -9,487.5 ps  -15.3    -12.4    49 units of overflow
route  -          -            -        -        40 minutes, 26,902 violations after the
                                                 first pass, 1 after the 16th
eco    -63.2 ps   -294.6 ps    -10.1    -8.1     three rounds: -63.1, -63.1, -63.2 ps
=====  =========  ===========  =======  =======  ==========================================

The northeast mouth held 49 units of overflow, against 215 in the fourth
build, but the merge table straddles it more than before (x 115 to 155 um,
y 135 to 180 um, its median at the mouth) and 527 nets cross into the
northeast notch, 296 of them its own. The worst path after the tree and
after the last repair runs from ``scan_in[8..11]`` to the south
partition's scan inputs (-63.2 ps), a path that sign-off's func mode holds
false by case analysis on ``scan_en``; the flow's func constraints leave
``scan_en`` free. Behind it: the crossbar skid buffers' ``next_slot`` through
the merge table to the endpoint's ``build_next`` (-93.4 ps on the routes
before the repair, -26.6 ps after, 12 endpoints; an 18-load buffer's wire
into the merge table took 214 ps), the new marks to the busy flags' pick
(-13.6 ps, 12 endpoints) and ``lnk_w_up`` to the west partition (-3.3 ps).
The repair's rebuffering failed on the routes (RSZ-0075, ``makeBufferedNet
failed``), and its three rounds sized 308, 62 and 25 cells and added 612, 25
and 7 hold buffers; setup did not move after the first. Hold stayed at
-10.1 ps at SS and -8.1 ps at FF (RSZ-0064).

The slew repair on these routes sized 4 drivers (a hold buffer and three
crossbar inverters), needed no split, and its check read 0 pins over a slew
or capacitance limit, setup -63.2 ps and hold -10.1 ps on its routes. The
final stage and the GDS followed (10:05 UTC).

Run "mends, fifth build, sign-off" is ``signoff run signoff/dar_top.toml -j
12 --only`` every check but ``drc`` and the function checks (run "marks,
function" holds those), so it gives no verdict. It ended ``SIGNOFF FAIL
dar_top (not signed off): 19 passed; failed: gatesim, levels, goals; open:
routing, parasitics, slack, electrical`` after 32 minutes:

============ ===========================================================================
Check        Result
============ ===========================================================================
slack        setup in func -55.9 ps at SS, +75.2 ps at TT, +149.7 ps at FF; in shift
             +245.0 ps at SS. Setup at SS in func -55.9 ps on 17 endpoints (``scan_in[9]`` to
             ``u_link_s/scan_in[1]``; the skid buffers' ``next_slot`` to
             ``u_endpoint/build_next`` -26.6 ps; ``cfg_enable`` to ``lnk_w_ready``
             -5.5 ps); output hold of the link outputs -55.7 ps at SS, -44.5 ps at TT
             and -38.6 ps at FF in func (416 to 484 of 818 endpoints), -23.8 ps in shift
routing      1 violation: M2 spacing between ``u_link_e`` and
             ``u_endpoint/u_merge/_00681_`` at x 150.618, y 149.967 um
gatesim      ``test=config`` fails on the synthesized and the final netlist at every
             seed: in the case with both values of credit 6 marked, request 36
             leaves on ``lnk_e_tx`` with ``seq[0]`` 1 (cycle 25,525) where it must be
             dropped whole; the other 22 runs pass
electrical   12 of 13; only ``port_buffers`` (the ``tool:`` row, 1,064 ports)
parasitics   1,064 of 79,559 loaded nets without parasitics (the ``tool:`` row)
levels       fails: the partitions' sign-off reports predate the request table's change,
             which their bench's file list holds
goals        error: the run measured no bench figure, since the bench was left out
passed       lock, placement, size, design, grid, structure, equiv, crossings, macros,
             corners, rtl, power, ir, lvs, clocks, constrained, exceptions, sdc, faults
power, ir    239.1 mW (209.7 mW of it the partitions' and macros'), IR drop 1.77%
             (12.4 mV)
============ ===========================================================================

The output hold misses are new with the budgets counted from the edge at
``dbg_clk_out``: that edge stands at 525.7 ps at SS, at the top registers'
mean, and the south partition's clock pin at 196.5 ps, so a partition output
that runs straight to a port (``lnk_s_tx_flit[126]``, 268.7 ps of
clock-to-output in the partition's view) arrives 55.7 ps before it. The
scan input miss is the wire from the port buffer ``input586`` at the top
edge to the south partition (249.6 ps of slew at the pin), which the last
repair did not rebuffer. The routing violation is a merge-table cell that
legalisation placed against the east partition's edge in the northeast
mouth. Why the netlists fail the timeout case that the RTL passes, while
the equivalence checks pass, is not traced.

Next, on this evidence: keep the merge table out of the mouth (its own box,
as the busy flags have), aim the partitions' clock pins, or the port buffer
of ``dbg_clk_out``, so that the outputs that run straight to ports meet hold
against that edge, buffer the ``scan_in`` wires along their way, and trace
the gate-level failure.

CI
--

Run "mends, CI" is ``.ci/run`` on a clean clone of f0d6fca with an empty
HOME: 18 passed, 0 failed, in 1,055 s, beside the top's global route for its
first minutes. The same on 133e480 had failed ``reset_simulation`` and its
broken input: the elaborated RTL held Yosys's ``$bwmux`` cells, which Icarus
does not know, and the script now maps them (f0d6fca).

Run "mends, CI 2" is ``.ci/run`` on a clean clone of c8941b5 (the busy flags'
box, the flat stage left out, records) with an empty HOME, beside the top's
slew repair for its first minutes: 18 passed, 0 failed, in 906 s. The later
commits change only documents and records.

Run "mends, sixth build, CI" is ``.ci/run`` on a clean clone of 9eab906 (the
sixth build's flow, the bench's two changes and their records) with an empty
HOME, beside the top's record run: 18 passed, 0 failed, in 1,043 s. The later
commits change records, documents and ``signoff/pending``.

Run "marks, CI" is ``.ci/run`` on a clean clone of 05259eb with an empty
HOME, beside the top's sign-off run: 18 passed, 0 failed, in 977 s. The
later commits change the bench's timeout cases (6c106a9), records and
documents; the function checks of the top on 6c106a9 pass (28 of 30 and 18
of 20 mutants, as in run "marks, function").

Run "marks, partitions sign-off" is ``signoff run signoff/dar_link.toml -D
variant=ns`` and ``variant=ew`` at 5 cores each on the unchanged layouts,
after the bench's RTL list changed with the request table: both end
``SIGNOFF FAIL`` with 28 passed and only ``gatesim`` failed, on ``test=config``
at every seed on the synthesized and the final netlist, in the timeout case
that fails at the top too. Slack is as before: func setup at SS +17.3 and
+16.6 ps, hold at FF +8.2 and +9.0 ps, shift setup at SS +239.6 and +184.7
ps; IR drop 0.54% and 0.49%; mutants 29 of 30 and 20 of 20 on both.

Gate-level miss of the timeout case
-----------------------------------

The bench read a request's forwarded head with a 128-bit conditional,
``observed_head.exists(packet) ? observed_head[packet] : '0``. Verilator
evaluates both arms of such a conditional, and its read of a missing key adds
that key with the array's initial value: zero by default, all ones under
``+verilator+rand+reset+1`` and random under ``+2``, which the gate-level runs
pass. In the timeout case with both values of credit 6 marked, the request
table drops request 36 whole (``alloc_sent`` 0 at cycle 27,021) and nothing
leaves on ``lnk_e_tx``, but the bench then found a "forwarded" head with
``seq[0]`` 1 and failed. The RTL bench fails the same way with the same
plusargs, and a probe on credit 6 showed the default and all-ones runs equal
cycle for cycle through the case. Both reads (``tagged_request`` and
``child_answer``) are now made under an ``if`` (4fdc829).

Run "gatesim guard, partitions sign-off" is ``signoff run
signoff/dar_link.toml -D variant=ns`` and ``variant=ew`` at 5 cores each on
that bench and the bench case below, on the unchanged layouts: ``gatesim``
passed every run (24 of 24 items) and failed only on its pending row, which
then named nothing that fails. With the rows ``dar_link:gatesim`` and
``dar_top:gatesim`` removed, run "gatesim guard, partitions sign-off 2" (the
same) gave ``SIGNOFF PASS`` on both, 29 passed: func setup at SS +17.3 ps
(``ns``) and +16.6 ps (``ew``), hold at FF +8.2 and +9.0 ps, mutants 29 of 30
and 20 of 20, coverage 100% of lines and 99.3% of branches. The row
``dar_top:levels`` went with it.

Expired timeout marks
---------------------

Mutant 5 (``dar_req_table.sv:204``, bit 4 of ``epoch_time``'s next value held
at 1, so no epoch ends) survived the bench's timeout cases. The case
``expired_timeout_marks`` (cfd321a), run after them in ``test=config`` and
``test=timeouts``, lowers ``REQ_TIME`` to 128, lets one request on each of
credits 8 and 9 time out, waits until those marks must have expired (one
epoch of the highest ``REQ_TIME`` since ``rst_n`` and one of 257 cycles), and
then marks each credit's other value, by a second timeout on credit 8 and by
a ``dan_up`` reset on credit 9. The next request on each must leave with the
first value and get its own response. On a copy of the RTL that carries the
mutation, both ``test=config`` and ``test=timeouts`` failed with 15
errors (both requests dropped); on the RTL all 12 lines of ``tb/runs.txt``
passed (run "expired marks, bench").

Forwarded clock and the partitions' clock pins
----------------------------------------------

Run "forwarded clock, reading" is OpenSTA on the fifth build's final database
with sign-off's extraction for one corner at a time, reading the output hold
of ``lnk_s_tx_flit[126]`` (driven by ``u_link_s`` straight to the port) and
the setup of ``lnk_w_ready`` two ways: with the SDC's generated clock on
``dbg_clk_out``, as sign-off reads it, and with the form that the flow's
sessions use when two corners are loaded (``dbg_clk`` at the port buffer's
output as ``-reference_pin``).

==========================  ===============  ================  ============
Check                       Generated clock  Reference pin     Difference
==========================  ===============  ================  ============
output hold, SS             -55.7 ps         -3.5 ps           52.2 ps
output hold, TT             -44.5 ps         -6.6 ps           37.9 ps
output hold, FF             -38.6 ps         -8.1 ps           30.5 ps
``lnk_w_ready`` setup, SS   -5.5 ps          +14.6 ps          20.1 ps
==========================  ===============  ================  ============

For a hold check the generated clock's capture edge is late (525.7 ps at SS)
and only the common path through the clock mux is credited back (14.7 ps),
while the reference pin is read early (458.8 ps). For setup the reverse
holds, and ``lnk_w_ready``, launched from a register on the same trunk as the
port buffer, gets 44.8 ps back. So the flow read the link outputs' hold 30 to
52 ps better than sign-off. The tree stage also settled the partitions' pins
before it moved the port buffer to the registers' mean, while the buffer
stood 52 ps early, which made the partitions' inputs look short of hold and
drew their pins 24 to 56 ps earlier than the SS target. At sign-off the
partitions' inputs held 61 to 80 ps at FF and their outputs missed by 17 to
39 ps.

The top's tree stage now aligns the buffer first and settles each partition's
pin with the link outputs' hold counted from an edge 30 ps later (a minimum
output delay of -30 ps against the port buffer, the FF figure, since the
partitions' inputs hold least at FF), in two passes, since a pin that moves
onto a trunk above the buffer moves its edge (18.6 ps at SS after one pass),
and the stage's own alignment afterwards is left out. The last repair counts
the output budgets 20 ps tighter. A first try of the margin had its sign
reversed (a positive minimum output delay lowers the requirement: +26.5 ps
with ``-min 30``, -33.5 ps with ``-min -30``) and was stopped in the tree
stage.

Top, sixth build
----------------

Run "mends, sixth build" is ``make build/dar_top/6_final.gds`` at 3081dfc
from the fifth build's folder: the placement is the fifth build's, since no
input of the stages up to ``4_chains`` changed, and the tree stage and every
stage after it ran again, at 12 threads, from 12:06 to 15:32 UTC. Two
earlier starts of the tree stage were stopped there, before its repair, so
neither has a stage report. Run "sixth build, reversed margin" (4a4c3f9, 11:23
to 11:42 UTC) settled the pins with a minimum output delay of +30 ps, which
lowers the outputs' hold requirement: ``u_link_e`` at 216.1 ps, ``u_link_n``
at 220.0 ps and ``u_link_s`` at 197.8 ps (SS), with the abutted ports' hold
read at +41.1, +34.9 and +33.2 ps, 24 to 39 ps later than the fifth build's
pins but short of what sign-off's reading asks. Run "sixth build, single
settling" (ecc6a7c, 11:42 to 12:06 UTC) had the sign right and put the pins at
261.9, 261.0, 251.2 and 238.3 ps with the worst hold read at +2.4 to +12.0 ps,
against the port buffer at 467.7 ps; the stage's own alignment afterwards
found the buffer at 449.1 ps, since the west partition's pin had moved onto
the trunk above it, an edge 18.6 ps earlier than the one the partitions'
inputs had settled against, and the stage was stopped.
The last repair's first round ran before its rerouting of the nets in
violation was committed (4785d2a), and its second with it; its two rounds
are e39cabf's. ``make`` on a later commit therefore runs the last repair and
the stages after it again, from these detailed routes.

=====  =========  ===========  =======  =======  ==========================================
Stage  Setup SS   TNS          Hold SS  Hold FF  Notes
=====  =========  ===========  =======  =======  ==========================================
dpl    -0.6 ps    -1.2 ps      -        -        the fifth build's placement
cts    -8.2 ps    -14.8 ps     +8.7     +2.5     75,661 cells, utilization 79.5%; 3,332
                                                 hold buffers
grt    -19.6 ps   -302.8 ps    +2.0     -6.3     50 units of overflow
route  -          -            -        -        45 minutes, 3 violations at the east
                                                 partition's edge in the northeast mouth
eco    +2.4 ps    0            +6.9     -2.2     two rounds: +1.7 and +2.4 ps; 3, then 1
                                                 violation; 76,713 cells
drive  +2.4 ps    0            +6.9     -2.2     7 cells sized or added, 0 pins over a
                                                 limit, 1 violation
=====  =========  ===========  =======  =======  ==========================================

The second settling put the partitions' pins at 243.9 ps (``u_link_e``),
261.0 ps (``u_link_n``), 251.2 ps (``u_link_s``) and 238.3 ps (``u_link_w``)
at SS on the placement's estimate, 62 to 77 ps later than the fifth build's,
with the port buffer's output at 449.1 ps against the registers' mean of
452.2 ps; the flow read the abutted ports' worst hold over SS and FF at
+2.5 to +12.0 ps there. The scan inputs' path to the south partition, the
worst of the fifth build, was -19.6 ps at global route and met after the
last repair, whose first round started at -13.6 ps (the skid buffers'
``next_slot`` to the endpoint's ``build_next``) against -93.4 ps on the
fifth build's routes. The violation left is an M6 short of the scan hop net
``u_endpoint/_0244_`` (from ``u_endpoint/build[55]`` in the northeast notch
to the centre) with the east partition's blockage at x 150.624 um, y 150.9
um; the second round took its wires off and the router laid them again
against the same edge. At FF 2 endpoints kept up to 2.2 ps of hold
miss on the flow's extraction (RSZ-0064). The global routes' overflow lies at
the northeast mouth alone, along the north and east partitions' corners (the
congestion picture of ``5_grt.odb``, ``doc/images/dar_top_congestion.png``,
counts 55 gcells and 59 units there).

Run "mends, sixth build, sign-off" is ``signoff run signoff/dar_top.toml -j
13`` on that layout, every check, 15:34 to 16:10 UTC. It ended ``SIGNOFF FAIL
dar_top (not signed off): 26 passed; failed: record; open: routing,
parasitics, slack, electrical``.

============ ===========================================================================
Check        Result
============ ===========================================================================
slack        func setup -2.1 ps at SS (1 endpoint, ``scan_in[9]`` to
             ``u_link_s/scan_in[1]``), +110.1 ps at TT, +167.0 ps at FF; func hold
             +6.9 ps at SS, +9.4 ps at TT, -2.2 ps at FF (2 endpoints,
             ``u_link_e/sw_rx_flit[36]`` to crossbar skid registers of the east
             input); shift setup +246.9 ps at SS, shift hold -2.2 ps at FF (the same)
ports        link outputs' hold against ``dbg_clk_out`` +22.7 ps at SS, +11.5 ps at
             TT, +4.9 ps at FF (``lnk_s_tx_flit[126]``); the partitions' inputs from
             ports +59.1, +34.5 and +11.4 ps
routing      1 violation: M6 short of ``u_endpoint/_0244_`` with the east
             partition's blockage at x 150.661, y 151.440 um
record       the figures of ``runs/signoff.csv`` predate the new layout (cell area
             11,986 against 11,618 um2, synthesized cells 62,711 against 60,912,
             wire length, exceptions 13 against 12)
electrical   12 of 13; only ``port_buffers`` (the ``tool:`` row, 1,064 ports)
parasitics   1,064 of 77,968 loaded nets without parasitics (the ``tool:`` row)
passed       lock, placement, size, grid, structure, design, crossings, equiv, bench,
             corners, coverage, macros, power, lvs, ir, gatesim, rtl, drc, mutants,
             exceptions, clocks, constrained, sdc, levels, goals
figures      power 238.5 mW, IR drop 1.76% (12.4 mV), clock skew 80.1 ps, clock slew
             18.3 ps, 76,714 cells, utilization 79.7%; mutants 29 of 30 and 18 of 20
             (survivors 4, 102 and 104), coverage 99.5% of lines and 99.2% of
             branches; gate-level simulation 24 of 24
============ ===========================================================================

Against the fifth build's sign-off, the link outputs' hold went from -55.7 to
+22.7 ps at SS and from -38.6 to +4.9 ps at FF, and setup at SS from -55.9 to
-2.1 ps; the scan inputs' path to the south partition gained the partition's
later clock, and the skid buffers' path through the merge table, -26.6 ps
there, now meets. Run "mends, sixth build, record" is the same command with
``-j 12 --record``, which writes the run's figures to ``runs/signoff.csv``
(16:13 to 16:47 UTC, beside CI). Its items read as before, and it ended
``SIGNOFF OPEN dar_top (not signed off): 26 passed; open: routing,
parasitics, slack, electrical``, every open item on a row of
``signoff/pending``.

Run "mends, sixth build, flat" is ``scripts/flat_timing.sh --strict --jobs 2``
on the three levels' final netlists, beside the sign-off run. Func at TT is
complete and met (+79.4 ps setup, +5.5 ps hold). Func at SS misses setup by
42.7 ps on 8 endpoints: ``scan_in[9]`` to a scan flop inside ``u_link_s``
(-42.7 ps), ``scan_in[8]`` (-13.5 ps), ``scan_in[15]`` into ``u_link_w``
(-5.6 ps) and ``u_clock_reset/cfg_enable`` through the partitions to their
ready and credit outputs (-12.3 ps at ``lnk_s_rx_credit[0]``). Func at FF
misses hold by 6.2 ps on 19 endpoints: the east partition's queue output into
the crossbar skid registers (-6.2 ps) and ``lnk_n_rx_flit`` into the north
partition's receive registers (-1.4 ps). These are the kinds of path that the
top's flat repair (stage ``5_flat``) was made for on release 1.1's routes. In shift, the SS and TT sessions
listed their worst endpoints within 100 s (setup +83.6 ps at SS; hold -0.3 ps
at SS and -1.3 ps at TT, a west partition output into a skid register and
``lnk_n_tx_credit[1]`` into the north partition) and then did not end their
search for paths through every partition pin (``find_timing_paths
-through``) in 40 minutes; both were stopped, and shift at FF was not
run. Flat timing in shift is therefore incomplete, which the script counts as
a failure.
