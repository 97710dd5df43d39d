Flat repair of the top
======================

Runs on release 1.1's layouts (commit 1fec508) and on the flat repair's top
built on them. Slack in ps; setup at SS and hold at FF in func unless named.

Flat timing of release 1.1, read
--------------------------------

From ``build/flat/dar_top/func_SS`` and ``func_FF`` of run "release 1.1"
(``setup_paths.rpt``, ``hold_paths.rpt``, ``worst_endpoints.rpt``):

- 9 of the 12 setup misses end at the die's link outputs, from the top's
  ``u_clock_reset/cfg_enable`` register through ``u_clock_reset/_15_``
  (``NOR2x2``), a placement buffer (``place11631``, ``BUFx2`` on 19.2 fF) and
  a partition's combinational gate to ``lnk_*_ready`` and ``lnk_*_rx_credit``
  (worst -19.6 ps at ``lnk_w_ready``). The output budget refers to
  ``u_link_s/u_link/u_queues/g_vc[1].g_entry[1].entry_flit[31]$_DFF_P_/CLK``
  at 514.6 ps: flat, ``at_mean_arrival`` ranks the partitions' registers too,
  whose mean at SS is 471 to 489 ps against the top registers' 531.5 ps.
- 3 end at the partitions' first scan flops, from ``scan_in[14]``,
  ``scan_in[11]`` and ``scan_in[9]``: the top's input buffer (``input594``,
  ``BUFx2``) drives 34.5 fF at 231 ps of transition into ``u_link_w``, whose
  first hold buffer behind the pin then takes 185.6 ps (-16.2 ps).
- The hold miss (-0.04 ps) runs from ``u_link_e/u_link/u_queues/out_flit[18]``
  through the partition's output buffer into
  ``u_switch/g_input[1].g_vc[1].u_skid/g_entry[3].entry[18]``, with no top cell
  on the data path; 12 more such endpoints lie under 1.5 ps.

Run "flat eco list, first"
--------------------------

``BUILD=<release 1.1 build> scripts/flat_eco.sh`` with a 12 ps setup target
and sizes both ways (three OpenSTA sessions, four threads each, about 4
minutes apiece). Its estimates, on new nets without parasitics: setup at SS
-19.6 ps before, +11.9 ps after 46 cells sized (the largest steps:
``place11631`` ``BUFx2`` to ``BUFx12f``, ``input594`` and ``input591`` to
``BUFx12f``); hold at FF -0.0 ps before, 101 nets with loads under 4 ps given
one ``BUFx2_ASAP7_75t_R`` each, and -0.4 ps afterwards at a load that stayed
on a net whose other loads moved behind a buffer (the net's extracted
parasitics no longer match its pins in the session); 0 hold endpoints under
the target inside a partition. It was built and routed as run "flat repair,
first list" (below).

Earlier tries of the generator, whose lists were not used: a session with SS
and FF loaded together gave -35.6 ps hold at the partitions' SRAM inputs and
+62.1 ps setup, neither of which the one-corner flat check shows, so each step
runs at one corner; one list sized two clock tree buffers, since a path's pins
include the launch clock's tree, which the generator now leaves out.

Run "flat eco list, all paths"
------------------------------

``BUILD=<release 1.1 build> FLAT_ECO_SETUP_PS=15 scripts/flat_eco.sh``, only
larger sizes, hold buffers in two rounds, every path under the target sized. Estimates: setup at SS -19.6 ps
before, +11.9 ps after 62 cells sized, with three paths left under the 15 ps
target (the scan input of ``u_link_s`` at +11.9 ps,
``u_endpoint/build_next[41]`` at +13.1 ps, ``u_link_n``'s ``u_state/ready`` at
+14.4 ps); hold at FF -0.0 ps before, 101 nets buffered in the first round and
62 in the second (loads left on lighter nets), +1.2 ps after; at SS after
both, setup +11.9 ps and hold +10.4 ps. 225 lines: 62 sizes, 163 buffers.

Stage 5_flat's check of its list
--------------------------------

``flow/dar_top/flat_apply.tcl`` on the slew repair's database with the list's
first size line changed to name ``INVx1_ASAP7_75t_R`` as the present cell
stopped with "flat: place11631 is BUFx2_ASAP7_75t_SL, the list names
INVx1_ASAP7_75t_R" (exit 1), as it must.

Run "flat repair, first list"
-----------------------------

``make build/dar_top/6_final.odb`` with the first list (46 sizes, 101
buffers; the generator then also took smaller sizes). Stage ``5_flat`` at
eight threads: 147 cells changed, 328 nets routed again in one session, 0
router violations, 0 pins over a slew or capacitance limit on the new routes.
On the flow's extraction with the partitions' views, setup at SS fell from
+4.8 ps to -7.0 ps (1 endpoint, ``u_endpoint/pick[38]``, from
``u_endpoint/u_busy/flag[67]``) and hold at FF from +5.0 ps to +4.5 ps. On that
path the list had sized ``u_endpoint/u_busy/place9024`` up (``BUFx3`` to
``BUFx10``) and ``u_endpoint/u_busy/_3532_`` down (``INVx2`` to ``INVx1``,
10.6 ps to 18.4 ps), and the nets routed again carry about 1.5 fF more than
the old routes that the list was chosen on (``_3368_`` 4.2 to 5.6 fF,
``_3375_`` 5.5 to 7.0 fF): 12.2 ps lost where the session had estimated a
gain. The stage's database was then lost: its driver script was edited while
the stage ran, OpenROAD read the edited file past the point it had reached
and stopped on a Tcl error after the check had passed, and make deleted the
target. The generator now takes only larger sizes (the first list's way is
kept as ``FLAT_ECO_SIZES=all``), and its setup target is 15 ps.

Run "flat repair, all paths"
----------------------------

``make build/dar_top/6_final.odb`` with the list of run "flat eco list, all
paths" (commit 057b527, stage ``5_flat`` at eight threads, 14:05 to 14:40 UTC): 225
cells changed, 418 nets routed again in one session, 0 router violations, 0
pins over a slew or capacitance limit on the new routes. On the flow's
extraction with the partitions' views, setup at SS fell from +4.8 ps to
-16.4 ps (TNS -118.7 ps), from ``u_local/u_req_table/to_tag[0]`` to
``u_endpoint/u_busy/u_pick/choice[0]`` and its neighbours, where release 1.1
had +10.4 ps: the list sized ``u_endpoint/u_busy/place8893`` (six loads over
about 33 fF) from ``BUFx10`` to ``BUFx12f``, its net was routed again, and the
branch to ``u_endpoint/u_busy/rebuffer12870`` now takes 88.1 ps. Hold at FF
+4.8 ps. The final stage first finished from the slew repair's database, since
``flow/common/final.tcl`` chose its input without the flat repair; it now
takes ``5_flat.odb`` (or ``5_flat2.odb``) where the level names the lists.

Flat timing after run "flat repair, all paths"
----------------------------------------------

``scripts/flat_timing.sh --mode func --level dar_top --jobs 2`` on that
final top (run "flat repair, all paths, flat"): setup at SS -16.4 ps
(TNS -118.7 ps, 12 endpoints, all of them ``u_endpoint/u_busy/u_pick/choice``
from ``u_local/u_req_table/to_tag[0]``, inside the top), crossing paths
+4.6 ps (release 1.1: -19.6 ps), hold at FF +2.0 ps (release 1.1: -0.0 ps),
TT setup +108.1 ps and hold +8.8 ps, 0 unannotated drivers. The crossing
paths and hold were cured; the top's own paths lost what the new routes of the
sized cells' nets took.

Run "flat eco list, second round" (not used)
--------------------------------------------

``FLAT_ECO_SETUP_PS=8 FLAT_ECO_HOLD_PS=1 scripts/flat_eco.sh`` on the routes
of run "flat repair, all paths", for a second round (``flow/dar_top/flat2.tcl``): 19 sizes on
the ``u_pick`` paths brought the estimate only to -2.3 ps at SS, before any
loss on new routes, and no hold buffer. It was not built. The first round was
made again instead with sizes only where a path crosses a partition or reaches
a port, or misses (``FLAT_ECO_SCOPE=crossing``), since the top's own paths
passed flat in release 1.1 and each size routes nets again.

Run "flat eco list"
-------------------

The list in the flow (``flow/dar_top/flat_eco.txt``): ``BUILD=<release 1.1
build> FLAT_ECO_SETUP_PS=15 FLAT_ECO_SCOPE=crossing scripts/flat_eco.sh``.
Nine sizes, all on the crossing paths: ``place11631``, ``place11633`` and
``place11634`` (the port enable's buffers into the partitions) and the input
buffers of ``scan_in`` (``input590``, ``input591``, ``input594``,
``input603``, ``input604``) to ``BUFx12f``, and
``u_clock_reset/cfg_enable`` from ``SDFHx1`` to ``SDFHx4``; 163 hold buffers,
as in the list of all paths. Estimates: setup at SS -19.6 ps before, +4.3 ps
after (the top's own ``u_endpoint/pick[38]`` path, untouched, as in release
1.1); hold at FF -0.0 ps before, +1.2 ps after; at SS after both, hold
+10.4 ps.

Run "flat repair"
-----------------

``make build/dar_top/6_final.odb`` with the list of run "flat eco list" on
main's working build (stage ``5_flat`` at eight threads, 15:39 to 16:27 UTC),
then ``make dar_top`` for the GDS: 9 cells sized and 163 buffers inserted,
283 nets routed again in one session, 0 router violations, 0 pins over a slew
or capacitance limit on the new routes, 74,039 cells at the top. The flow's
timing on the partitions' views: setup +4.8 ps at SS (from +4.8 ps), hold
+5.0 ps at FF (from +5.0 ps), hold +18.8 ps at SS.

Run "flat repair, flat": ``scripts/flat_timing.sh --strict --jobs 1`` on that
build, 911 s, PASS: complete in every mode and corner of the three levels, 0
unannotated drivers; ``dar_top`` func setup +4.8 ps at SS (crossing paths
+7.5 ps), +107.3 ps at TT, +167.2 ps at FF; hold +10.1 ps at SS, +8.9 ps at
TT, +2.2 ps at FF; shift setup +123.7 ps at SS, hold +5.0 ps at FF. The
slack table is ``flat_repair_flat.txt``.

Run "flat repair, sign-off": ``signoff run -j 11 signoff/dar_top.toml --out
build/signoff_flat/dar_top`` on that layout, 16:44 to 17:18 UTC: SIGNOFF OPEN,
29 passed, open only ``parasitics`` and ``electrical`` (``port_buffers``),
both tool rows in ``signoff/pending``; setup 0.004842 ns, hold 0.004987 ns;
lock passes.
