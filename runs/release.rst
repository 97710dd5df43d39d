Release 1.0
===========

Run "release 1.0" is ``make -j2 signoff`` from a clean clone of commit 43a7b04
with an empty build folder, on a machine with 15 cores and 47 GB, started at
15:39 UTC with nothing else running on it but the CI run of the same commit in
its first 13 minutes (18 passed, 0 failed). The partitions ran at five
threads, the top at eight.

An earlier release build, of commit de15a84, was stopped before sign-off when
its session ended; its top detailed route had once been killed for lack of
memory, with a second top router running beside it, and was resumed. Its
figures up to the last repair are the same as this run's, stage for stage.

Stages
------

=====================  ===============  ===============  ==========================================
Stage                  Finished (UTC)   Setup WNS SS     Notes
=====================  ===============  ===============  ==========================================
partitions, GDS        16:00 and 16:01  +14.8 / +8.3 ps  0 router violations, views at SS, TT, FF
top synthesis          15:40            -                ran beside the partitions
top placement          16:24            -9.7 ps          utilization 75.5%
top clock tree         16:55            -26.4 ps         hold +2.5 ps at FF
top global route       17:04            -9.3 ps          0 overflow, hold -0.4 ps at FF
top detailed route     18:08            -36.2 ps         0 violations after 5 rounds, 55 minutes
top last repair        21:44            +4.8 ps          two rounds, hold +5.0 ps at FF, 0 violations
top final, GDS         21:49            +4.8 ps          73,876 cells, utilization 78.9%, SLVT 4.0%
=====================  ===============  ===============  ==========================================

Setup is the flow's own figure on its extraction at SS in func (for the
partitions at the final stage, for the top at each stage), hold at FF. The
top's stages up to global routing repeat the fifth pass's figures exactly
(``runs/README.rst``), as they should at a fixed thread count.

The last repair
---------------

Round 1 read setup -36.2 ps (TNS -284.5 ps) at SS and hold -4.8 ps at FF on
the extracted routes. It repaired the 286 ``dan``, ``trc`` and scan inputs to
8 ps more hold margin against ``dbg_clk`` at a skid register's clock pin,
buffered 7 nets for slew (5 buffers), sized 33 cells (7 up, 26 to another
threshold flavour) and added 408 hold buffers: 420 cells changed, 22 of them
in flavour only, and 2,485 nets to route again, with the 592 scan enable nets
(2,555 nets without wires in all). Its routing sessions, about 30 minutes
each:

=======  ====================================================================  ==================
Session  Stopped on                                                            Time (UTC)
=======  ====================================================================  ==================
1        DRT-1231, ``u_endpoint/u_merge/g_entry[1].owed[0]`` SI                18:11 to 18:40
2        DRT-1231, ``u_endpoint/u_merge/g_entry[0].owed[3]`` SI                18:40 to 19:11
3        DRT-1231, ``u_endpoint/u_merge/g_entry[0].owed[2]`` SI                19:11 to 19:43
4        DRT-1231, ``u_endpoint/u_slots/g_die[1].g_credit[2].slot_data[24]`` SI  19:43 to 20:16
5        0 violations after 32.8 minutes of routing                            20:16 to 21:00
=======  ====================================================================  ==================

The pins are the same, in the same order, as in the earlier release build,
whose round 1 needed five sessions (the fourth stopped on
``u_endpoint/u_slots/g_die[1].g_credit[2].slot_data[24]`` SI) and ended at
setup -3.4 ps and hold +4.2 ps, and whose round 2 (13 cells changed, 11 hold
buffers, one session with 0 violations) ended at setup +4.8 ps and hold
+5.0 ps.

Round 1's routes read setup -3.4 ps (TNS -4.1 ps) at SS and hold +4.2 ps at
FF. Round 2 sized 5 cells (3 to another flavour) and added 11 hold buffers (13
cells added or resized by the stage's own count), routed 1,684 nets again with the scan enable nets (1,696 without
wires) in one session of 35 minutes with 0 violations, and ended at setup
+4.8 ps (TNS 0) at SS and hold +5.0 ps at FF, hold +16.7 ps at SS. These are
the same figures as the earlier release build's, to the tenth of a
picosecond.

Sign-off
--------

Once the top's GDS was written (21:49), ``make`` was stopped at the start of
its first sign-off run, and the rest was run by the same commands side by side
to fit the session. ``runs/release_signoff.txt`` gives every level's slack by
mode and corner and its other figures (``scripts/release_figures.py``, from
the deciding runs below).

=============  ==============  ==========================================================================
Level          Verdict         Misses
=============  ==============  ==========================================================================
dar_link_ns    SIGNOFF PASS    none; setup +9.7 ps (SS, func), hold +10.0 ps (FF)
dar_link_ew    SIGNOFF PASS    none; setup +5.0 ps (SS, func), hold +8.3 ps (FF)
dar_top        SIGNOFF OPEN    slew on 2 pins at SS in both modes; the two tool rows
=============  ==============  ==========================================================================

The partitions' deciding runs (``signoff run -j 7``, in their own folders,
22:21 to 22:28) repeat the figures of the runs made beside the top's build
(``-j 3``, own ``--out``, 16:24 to 16:38). The top's first run
(``signoff run -j 10``, 21:50 to 22:20) said SIGNOFF FAIL on three items that
are not of the design: the pending row ``dar_top:slack`` had nothing left
under it (the row is removed), the ``levels`` check found no partition run in
``build/signoff/dar_link-*``, since those runs had folders of their own, and
without them the top's power counted no partition (65.2 mW against the
236.9 mW recorded), which the ``record`` check refused. The deciding top run
(``signoff run -j 12``, 22:29 to 23:00, with the pending file of commit
fd93cfb) says SIGNOFF OPEN, 28 checks passed, open ``parasitics`` and
``electrical``.

It meets setup and hold at every corner in both modes: setup +4.8 ps at SS in
func (from ``u_local/u_req_table/to_tag[0]`` to the endpoint's pick), hold
+5.0 ps at FF in both modes, +16.7 ps at SS. Routing (0 violations), DRC (0
outside the stock rules on the 89 of 441 windows the deck samples, 66,938
markers in those rules), LVS (0 shorts, 0 of 75,394 nets open), IR (1.68%
VDD, 1.87% VSS, 0.16% VDDPLL), clocks (slew 21.9 ps at TT, port registers
within 32.5 ps of the mean), levels, bench, coverage (99.5% of lines, 99.1%
of branches), mutants (27 of 30, 18 of 20), power (237.0 mW) and the ``rtl``
check passed. Slew exceeds 0.32 ns on 2 pins at SS in both modes
(``u_switch/u_xbar/_13297_/B`` 0.358 ns, ``_19463_/Y`` 0.321 ns). The last
repair's second round had found 2 slew violations and counted them repaired
with no cell sized or added; its slew repair runs on wire-load estimates
(EST-0027), not on the extracted routes.

Own checks
----------

``make own-checks`` (22:08) passed the floorplan checks of the three levels
(top: channels 11.28 to 11.35 um, 1,064 of 1,064 abutted ports, keep-out
clear, ``VDDPLL`` isolated, SLVT 4.0%), the chains and the scan shift (24
chains, Icarus, 386 s), and stopped at flat timing, which is complete but
fails (``runs/release_flat.txt``): setup -19.8 ps at SS in func on 12
endpoints, from ``u_clock_reset/cfg_enable`` through the west partition to
``lnk_w_ready`` and from ``scan_in`` to the partitions' scan inputs, and hold
-0.0 ps at FF in func on one endpoint (``u_link_e``'s queue output to a
crossbar skid register). Its three later steps were run by their own
commands: the reset simulation of the RTL and of the three final netlists
(3,318 samples, none unknown) and the latency check (8 and 9 cycles).
``make own-checks-bad`` caught every broken input: the floorplan checks of the partition and of the top (with the feedthrough fault), the chains, the scan shift, flat timing (missing SPEF, wrong SPEF, cut net, a load on a port net), the bench's reset gate without ``rst_n``, the reset simulation and the latency check (``own-checks-bad`` exit 0, 22:24).

Hand-off views
--------------

``make THREADS=2 HANDOFF_FROM=... handoff handoff-check`` built the top's
hand-off views from the release layout (``HANDOFF_FROM`` naming a folder of
links to the release build's ``6_final`` files, so that ``make`` could not
rebuild a stage beside the running sign-off) and read them back in a fresh
session: every pin on its side and layer (east M4 397, south M5 659, north M5
321, west M4 274), ``PASS handoff func`` and ``PASS handoff shift``, as on the
fifth pass. As there, the read-back's port slack is against the clock at the
port (setup 987.9 ps at SS in func) and its shift hold (-430.5 ps at SS)
leaves out the clock latency to the port registers, so neither is a timing
figure of the block. The views, by target: ``dar_top.lef``; Liberty
``dar_top_func_ss.lib``, ``_tt``, ``_ff`` and ``dar_top_shift_ss.lib``,
``_tt``, ``_ff``; ``dar_top_func.sdc`` and ``dar_top_shift.sdc``;
``dar_top.v``, ``dar_top.spef``, ``dar_top.gds``; and the PLL's
``dar_pll.lef``, ``dar_pll.v``, ``dar_pll_ss.lib``, ``_tt``, ``_ff``, all in
``build/handoff``.

``make handoff-check-bad`` then caught each of the three broken copies (a pin
taken out of the abstract, a cut Liberty view, an SDC without its clocks).

Release 1.2
-----------

Run "release 1.2" is ``make signoff SIGNOFF_CORES=14`` from a clean clone of
398472a with an empty HOME, from 17:46 to 19:05 UTC on 2026-12-23, on a build
folder seeded from main's working build. ``make dar_link_ns dar_link_ew
dar_top`` in the clone printed nothing, so no stage ran, and the run was the
three sign-off runs and the own checks with their broken inputs.

=============  ===============  ========================================================
Run            Done by (UTC)    Verdict
=============  ===============  ========================================================
dar_link-ns    17:52            SIGNOFF PASS, 28 passed
dar_link-ew    18:08            SIGNOFF PASS, 28 passed
dar_top        18:30            SIGNOFF OPEN, 28 passed; open parasitics and electrical
own checks     18:45            every step passed, flat timing included
broken inputs  19:05            every fault caught
=============  ===============  ========================================================

The run's log has no time stamps but its start and end, so the times above
are those at which the log was read with the step finished, and only the last
is exact.

The lock check reads N/A in the clone, as in release 1.1. The top's slack
figures, from ``release_signoff.txt``::

      slack (ps)          SS        TT        FF
      setup func       +4.8    +139.4    +192.6
      hold  func      +18.8     +10.5      +5.0
      setup shift    +276.1    +459.3    +560.0
      hold  shift     +18.8     +10.5      +5.0

Flat timing (``release_flat.txt``) gave the same slack as run "flat repair,
flat" in every mode and corner, with the top's func setup +4.8 ps at SS and
hold +2.2 ps at FF.

``make handoff handoff-check handoff-check-bad`` on main's working build, whose
top is the same layout (the clone's build was copied from it), built and read
back the hand-off views after the release run had started: every pin on its
side and layer (east M4 397, south M5 659, north M5 321, west M4 274), ``PASS
handoff func`` and ``PASS handoff shift``, and each of the three broken copies
caught. As before, the read-back's port slack counts from the clock at the
port (setup 987.9 ps at SS in func, hold -430.2 ps at SS in shift), so neither
is a timing figure of the block.

Release 1.3
-----------

Run "release 1.3" is ``make signoff SIGNOFF_CORES=12`` from a clean clone of
43ea614 with an empty HOME, from 20:52 to 22:08 UTC on 2026-12-23, seeded as
release 1.2 was, with a CI run of the same commit beside it for its first 18
minutes (18 passed, 1,109 s). The commit is release 1.2 with the bench's new
checks, and no stage ran. Both partitions say SIGNOFF PASS and the top SIGNOFF
OPEN on the two tool rows, with every slack, IR, DRC, LVS and clock figure
equal to release 1.2's (``release_signoff.txt`` is this run's). Flat timing's
summary equals release 1.2's line for line in its slack and clock tables.
Every own check passed and each was caught on its broken input (exit 0).

=============  =====================  =====================  ===========
Level          mutants, all           mutants, control       gatesim
=============  =====================  =====================  ===========
dar_link-ns    29 of 30               20 of 20               pass, 292 s
dar_link-ew    29 of 30               20 of 20               pass, 230 s
dar_top        29 of 30               19 of 20               pass, 359 s
=============  =====================  =====================  ===========
