Drive repair and the round after it
===================================

The runs below start from release 1.0's last repair (``5_eco.odb`` of run
"release 1.0", commit 43a7b04; the partitions and every top stage up to the
last repair unchanged) and were made with ``make build/dar_top/5_drive.odb``,
``make build/dar_top/5_fix.odb`` and ``make build/dar_top/6_final.gds`` on the
same build folder, the top at eight threads. Figures are the flow's own, on
its extraction, at SS (setup) and FF (hold) in func, unless marked sign-off.

Release 1.0's causes
--------------------

Run "release 1.0, readings" is a set of OpenSTA sessions on the release
layout (``6_final.odb`` with its SPEF and the partitions' views, func; SS for
slew and setup, FF for hold), made to find the causes below; it changes
nothing:

- The two pins over the 0.32 ns slew limit are
  ``u_switch/u_xbar/_13297_/B`` (0.358 ns; net driven by
  ``u_switch/u_xbar/place10442``, a ``BUFx2`` 80 um away over 39.4 fF of wire)
  and ``u_switch/u_xbar/_19463_/Y`` (0.321 ns; an ``INVx1`` driving 19.3 fF of
  wire to ``u_link_n/sw_tx_flit[31]``).
- Of the partitions' 713 input pins that a top cell drives, 374 were over
  80 ps, up to 358 ps (``u_link_w/scan_in[2]``, from the input buffer
  ``input594``, ``BUFx2``); 297 were under 80 ps.
- Flat timing's two worst setup paths cross such pins: ``cfg_enable`` into
  ``u_link_w`` (108 ps at the pin) to ``lnk_w_ready``, -19.8 ps flat against
  +11.3 ps on the views, and ``scan_in[14]`` (358 ps at the pin), -16.2 ps
  flat against +48.4 ps. Its one hold miss, -0.04 ps at FF
  (``u_link_e``'s ``out_flit[18]`` into a crossbar skid register), holds
  +5.0 ps on the views, and +0.1 ps with the partitions' arcs derated 0.92
  early.

Runs
----

========================  =======  =========  =========  =======  ==========================================
Run                       Stage    Setup SS   TNS        Hold FF  Notes
========================  =======  =========  =========  =======  ==========================================
drive, first try          5_drive  -1,196 ps  -592,196   +5.0     sizes judged by slack through the driver's
                                                                  own pins only, and a driver short of its
                                                                  bound took its family's largest size
                                                                  (``BUFx24``, ``INVx13``); stopped before
                                                                  routing
drive, hold uncertainty   5_drive  -          -          +5.0     the sizing of the trial below, with 15 ps of
                                                                  hold uncertainty set on the clock pins of
                                                                  the 2,853 registers behind the partitions'
                                                                  outputs in place of the derate: OpenSTA
                                                                  left hold at +5.0 ps (no violation found),
                                                                  so the pin uncertainty had no effect;
                                                                  stopped in its routing
drive trial, buffers      5_drive  -49.9 ps   -101.5 ps  +4.4     sizes within floors on the worst setup and
                                                                  hold; 334 sized, 28 buffered midway; 265
                                                                  hold buffers; routed in one session, 2
                                                                  router markers on ``cfg_enable``
drive repair              5_drive  -2.6 ps    -2.6 ps    +3.9     339 sized, 28 listed short of the bound, no
                                                                  buffer; 265 hold buffers; 2 router markers
                                                                  on ``cfg_enable``
fix, first round          5_fix    +5.6 ps    0          +5.0     one round of the last repair; the net with
                                                                  markers routed again on its old global
                                                                  routes: the same 2 markers
fix, new global routes    5_fix    +5.6 ps    0          +5.0     the same round, the net with markers on new
                                                                  global routes with M6 closed 1 um around
                                                                  each marker: the same 2 markers, 32 nm
                                                                  from the first place
drive trial, final        final    +5.6 ps    0          +5.0     74,159 cells, utilization 79.0%; 12 pins over
                                                                  the slew limit at SS (OpenSTA on its SPEF);
                                                                  flat -17.4 ps setup, +2.1 ps hold
========================  =======  =========  =========  =======  ==========================================

Drive, first try. Each size was accepted while the setup and hold slack
through the driver's own pins stayed above the margins. That misses paths
through the driver's fan-in, which a larger input pin loads, and a driver that
no size brought within its bound kept the largest one; after sizing, setup
read -1,196 ps. The try was stopped before routing, and the floors became the
worst setup and hold slack over the whole level.

Drive trial, buffers. A driver that no size brought within its bound got a
``BUFx4`` on the straight line to its targets, nearest the middle outside the
macros. The new nets have no extracted parasitics in the session, so they
read fast there; once routed, the buffers drove longer wires than before
(``scan_in[11]``: ``input591`` 14.9 fF to the buffer, the buffer 36.8 fF on to
``u_link_s/scan_in[3]``, 217 ps at the pin), and setup fell to -49.9 ps. The
stage puts no buffer in since.

Drive repair. 339 drivers were sized: 136 to ``INVx2``, 64 to ``INVx3``, 27 to
``INVx4``, 22 to ``INVx5`` and the rest larger, most of them the crossbar's
output inverters towards the partitions' ``sw_tx_flit`` pins;
``place10442`` to ``BUFx3`` and ``_19463_`` to ``INVx2`` (no pin over the
limit after sizing, at either corner); ``place11631`` (on the ``cfg_enable``
path) to ``BUFx4``; ``u_clock_reset/_09_`` (the ``cfg_enable`` net's driver)
to ``INVx13``. 28 drivers stay over the 80 ps bound, listed in the stage's log:
eight scan and configuration input buffers (``input590`` to ``input595``,
``input603``, ``input604``), eleven placement buffers and nine inverters,
whose wires are long enough that no size of their family reaches it. The hold
repair with the partitions' arcs derated 0.92 early added 265 buffers. After
routing, setup read -2.6 ps on ``u_endpoint/build_next[35]`` (+5.3 ps before,
a path that the stage did not change), and the router left two markers on
``cfg_enable``: metal spacing and end-of-line spacing on M6 at 52.398,
103.376 um, where the net drops from M7 to M6 at the edge of the M6 reserve
band's routing blockage over ``u_link_w``. A sign-off run of ``routing`` alone
on the first round's final layout found the same two markers and nothing else
(run "fix, first round, routing").

Fix, first round. One round of the last repair on the drive repair's routes
repaired setup (+5.6 ps, 26 cells added or resized, 7 hold buffers), and
routed ``cfg_enable`` again without its wires, on its old global routes: the
router put the same drop at the same place.

Fix, new global routes. The same round, with ``cfg_enable`` given new global
routes in a session of its own with M6 closed to global routing over 51.392,
102.296 to 53.405, 104.328 um (``flow/common/fix_reopen.tcl``). The detailed
router again dropped the net from M7 through M6 at the blockage's edge, 32 nm
higher, with the same two markers; setup +5.6 ps, hold +5.0 ps.

Drive trial, final. The final stage on that round's routes gave setup +5.6 ps
and hold +5.0 ps (SS and FF, the flow's extraction). OpenSTA on its SPEF at
SS found 12 pins over the 0.32 ns slew limit, up to 0.395 ns
(``u_switch/u_xbar/_19157_/A``, and the ``QN`` and ``SI`` pins of crossbar
output registers), where release 1.0 had 2; the two that release 1.0 missed
are under it (``_13297_/B`` 0.295 ns, ``_19463_/Y`` 0.151 ns), and
``u_link_w/scan_in[2]`` reads 0.285 ns (0.358 ns before). The drive repair
checks the limits once, before its routing; the round after it found slew
violations on 22 nets on its wire-load estimates and added 11 buffers. The
larger inverters load the crossbar registers' ``QN`` and their scan hops.

Flat timing of both levels on that layout (``runs/drive_flat.txt``): setup
-17.4 ps at SS in func (TNS -45.9 ps, 8 endpoints), against -19.8 ps (TNS
-128.0 ps, 12 endpoints) on release 1.0. The worst path is now
``scan_in[11]`` into ``u_link_s`` (its input buffer ``input591`` is among the
28 that no size helps); the ``cfg_enable`` paths into the partitions improve
to -7.9 ps (``lnk_e_ready``). Hold at FF in func is +2.1 ps (release 1.0:
-0.04 ps), after the hold repair with the partitions' arcs derated 0.92
early. Shift passes (setup +137.3 ps, hold +3.9 ps).

Conclusion: the trial cures the two slew misses and flat timing's cause at
most of the partition pins, but its routes break the slew limit elsewhere and
leave two router markers, so it is not in the flow. A next attempt would
check the limits on the new routes and size the registers' inverters' drivers
with them, and needs the scan and configuration ports nearer the partition
pins for the 28 drivers that no size helps.
