Implementation flow
===================

The flow is Yosys and OpenROAD driven by make. Each level of the hierarchy
(``dar_link_ns``, ``dar_link_ew`` and ``dar_top``) runs the same stage scripts
in ``flow/common`` and brings its own settings and floorplan scripts. A stage
reads the checkpoint of the stage before it from ``build/LEVEL/`` and writes its
own, so any stage can be rerun alone.

Stages
------

=========== ================================== ===================== =======================================
Stage       Script                             Output                Work
=========== ================================== ===================== =======================================
synthesis   ``flow/synth.tcl``                 ``1_synth.v``         hierarchical Yosys synthesis at SS
netlist     ``flow/common/synth_db.tcl``       ``1_synth.odb``       netlist linked to the LEF views
floorplan   ``flow/common/floorplan.tcl``      ``2_floorplan.odb``   outline, tracks, macros, pins, blockages and taps
power grid  ``flow/common/pdn.tcl``            ``3_pdn.odb``         rails, straps and supply pins
scan        ``flow/common/scan.tcl``           ``3_scan.odb``        scan flops in place of the plain flops
global      ``flow/common/global_place.tcl``   ``4_gpl.odb``         ties, port buffers, timing and routability driven placement, ``repair_design``
detailed    ``flow/common/detail_place.tcl``   ``4_dpl.odb``         legalisation, ``repair_timing`` at SS, legalisation again
chains      ``flow/common/scan_chains.tcl``    ``4_chains.odb``      scan chains stitched by location
clock tree  ``flow/common/cts.tcl``            ``5_cts.odb``         clock trees, SDC read again, repair of setup and hold at SS and FF together
route       ``flow/common/global_route.tcl``   ``5_grt.odb``         global routing, repair on its parasitics, incremental rerouting
            ``flow/common/detail_route.tcl``   ``5_route.odb``       detailed routing, antenna check and repair
last repair ``flow/common/eco.tcl``            ``5_eco.odb``         repair on the extracted routes, only changed nets routed again (levels with ``LEVEL.eco``)
drive       ``flow/common/drive.tcl``          ``5_drive.odb``       trial, not in any level's flow: drivers sized on the extracted routes, hold repaired (``LEVEL.drive``)
fix         ``flow/common/fix.tcl``            ``5_fix.odb``         trial, not in any level's flow: a round of the last repair after the drive repair (``LEVEL.fix``)
flat        ``flow/dar_top/flat.tcl``          ``5_flat.odb``        the top only, when it names a list: a change list chosen on flat timing, applied on the slew repair's routes (``LEVEL.flat``)
            ``flow/dar_top/flat2.tcl``         ``5_flat2.odb``       the top only: a second list, chosen on flat timing of the first round's routes (``LEVEL.flat2``)
final       ``flow/common/final.tcl``          ``6_final.odb``       fill, extraction (``6_final.spef``), netlist (``6_final.v``), DEF, timing and clock reports
GDS         ``scripts/gds.sh``                 ``6_final.gds``       KLayout stream of the DEF with the cell layouts and, at the top, the partitions' GDS
views       ``flow/common/abstract.tcl``       ``views/LEVEL.lef``   abstract LEF, and a Liberty view for each corner (``views/LEVEL_ss.lib``, ``_tt``, ``_ff``)
=========== ================================== ===================== =======================================

A stage runs again only when the content of one of its inputs changes. Beside
each output, a stamp file holds the md5 of the stage's inputs (the previous
checkpoint, the stage script, the common scripts, the level's settings, its SDC
and its own scripts). Make rewrites the stamp only when that sum changes, so a
clean ``make`` rebuilds everything from committed files and an edit that leaves
a file's content unchanged rebuilds nothing.

Every stage fails, and leaves no checkpoint, when:

- a command of the SDC matches no object (any warning while the SDC is read),
- ``check_setup`` finds a register with no clock or more than one, a
  combinational loop, a bad generated clock, or an unconstrained endpoint
  outside the categories that the level accepts (none for the partition),
- a macro lies outside the core or in an orientation other than R0, R180, MX
  or MY (floorplan),
- a supply net fails ``check_power_grid`` or a supply pin has no net (power
  grid, scan, placement),
- the placement is not legal (detailed placement).

Inputs without an input delay are not flagged by the flow, because the
asynchronous port enable and the straps carry only their ``set_max_delay``
bounds. Each of these checks is seen to stop its stage in ``make ci-flow-bad``,
which runs a stage on a broken copy of one input: an SDC exception on a port
that does not exist, crossbar inputs without an input delay, a macro channel
that pushes a macro out of the core, and a grid whose rails are not joined to
its straps.

Targets
-------

================================ ================================================================================================
Target                           Builds
================================ ================================================================================================
``make``                         every level to GDS, and the partitions' views
``make LEVEL-synth``             up to ``1_synth.odb`` (also ``-floorplan``, ``-pdn``, ``-scan``, ``-gpl``, ``-dpl``, ``-views``)
``make place``                   every level through detailed placement
``make views``                   the abstract and timing views of every level that has them
``make images``                  ``doc/images/LEVEL.png`` from ``4_dpl.odb``
``make ci-flow``                 ``dar_link_ns`` through global placement, with 8 threads
``make ci-flow-bad``             the stages on the broken inputs of ``tests/cases/flow``, each of which must stop
``make check-floorplan``         the floorplan and scan check on ``dar_link_ns``
``make check-floorplan-bad``     the same check on a damaged copy, which must fail
``make check-top-floorplan``     the floorplan check on the placed ``dar_top``
``make check-top-floorplan-bad`` the same check on a damaged copy of the top, which must fail
``make dar_top-bumps``           the top's bump map as sign-off power sources
``make LEVEL-gds``               a level through its GDS (also ``-chains``, ``-cts``, ``-grt``, ``-route``, ``-final``)
``make check-chains``            the chain check on every level's ``4_chains.odb`` (``-bad`` on a broken copy)
``make scan-shift``              the shift simulation on every level's ``6_final.v`` (``-bad`` on a broken copy)
``make flat-timing``             flat timing of every level, mode and corner, failing on negative slack (``-bad``)
``make own-checks``              the project's own checks on the final databases and netlists (``-bad`` for the broken inputs)
``make handoff``                 the top's hand-off views in ``build/handoff`` (see Hand-off views)
``make handoff-check``           the hand-off views read back on a one-instance die (``-bad`` on broken copies)
``make signoff``                 every level to GDS, ``signoff run`` on each, and ``own-checks`` and ``own-checks-bad``
================================ ================================================================================================

From a clean build folder, ``make ci-flow`` takes about two minutes. With
five threads a partition takes about 25 minutes to GDS, half of it in detailed
routing. With eight threads the top takes about 25 minutes to its chains, 30
to its clock tree and 45 through global routing. Its detailed routing, bounded
at the first pass and six rounds, takes 2 hours 8 minutes (25 minutes for the first pass, then 30, 21, 20, 12, 10 and 10 for the six rounds, with other runs beside it), and the final stage and
GDS 4 minutes. The top's sign-off takes about 36 minutes with 10 jobs, most of
it in the DRC deck. The top waits for both partitions' views,
which its floorplan and timing read, and not for their synthesis.

OpenROAD's results repeat exactly only at the same thread count, so each level
names its own in the Makefile (``LEVEL.threads``): five for each partition and
eight for the top. ``THREADS`` on the command line overrides it for every level,
and the project's own checks run with ``THREADS`` (4 unless given).
Logs are in ``build/LEVEL/logs`` and reports in ``build/LEVEL/reports``. The
layout pictures are generated files, written by ``make images``.

Reports
-------

Each stage writes ``reports/STAGE.rpt`` with the die and core outlines, the
cell count (flops, scan flops, clock gates and SLVT cells among them), taps,
macros, their areas, the utilization (cells, taps and macros over the core) and
the worst and total negative setup slack at SS in mode ``func``. Detailed
placement adds the result of ``check_placement``, the 20 worst paths
(``4_dpl_paths.rpt``) and the ten worst groups of paths, grouped by the
register or port at each end (``4_dpl_groups.rpt``). Synthesis also writes the
Yosys cell statistics (``1_synth_stat.txt``).

Adding a level
--------------

A level plugs in with a make fragment ``mk/NAME.mk``, which the Makefile
includes before it generates the rules. The fragment adds the level's name to
``LEVELS`` and sets:

==================== ===========================================================
Variable             Meaning
==================== ===========================================================
``LEVEL.settings``   the level's settings file (Tcl), read by every stage
``LEVEL.inputs``     files whose change reruns every stage from the netlist on, at least the settings file and the SDC, and the views of child levels and black boxes
``LEVEL.synth``      files that only synthesis reads
``LEVEL.floorplan``  the level's floorplan scripts
``LEVEL.pdn``        the level's power grid script
``LEVEL.views``      corners of the views to write, empty for none
``LEVEL.lefs``       LEF files beyond the kit's for the GDS stream (macros, child levels)
``LEVEL.gds``        child levels' GDS files to merge into the stream
``LEVEL.repair``     a Tcl file that bounds the repair of the clock tree and routing stages, or empty
``LEVEL.cts``        files that only the clock tree stage reads
``LEVEL.place``      a Tcl file that global placement reads just before it places (``PLACE``), or empty
``LEVEL.route``      a Tcl file that global routing alone reads (``ROUTE``), or empty
``LEVEL.droute``     a Tcl file that detailed routing alone reads (``DROUTE``), or empty
==================== ===========================================================

The settings file is plain Tcl. It may set the variables below, whose defaults
are in ``flow/common/settings.tcl``. The level's name is in ``level`` and its
build folder in ``build_dir``.

========================== ==============================================================================================
Variable                   Meaning
========================== ==============================================================================================
``top``                    the top module (the level's name unless set)
``macro_masters``          kit macros that the level instantiates
``synth_black_boxes``      hardened modules that synthesis takes as black boxes of their own RTL
``extra_lefs``             further LEF files (black boxes, child levels' abstracts)
``extra_libs``             further Liberty files, a dictionary by corner (SS, TT, FF)
``synth_vts``              threshold flavours for synthesis, the first one for flops
``place_vts``              flavours loaded for placement and repair
``sdc``                    the SDC of mode ``func`` that the flow times
``outline_script``         the script that calls ``initialize_floorplan``
``floorplan_scripts``      scripts run after the tracks are made: macros, pins, blockages
``pdn_script``             the script that builds the power grid with ``pdngen``
``signal_layers``          the signal routing layers (``M2-M6``)
``clock_layers``           the clock routing layers
``place_density``          the target density of global placement
``place_displacement``     the reach of detailed placement in sites and rows (the tool's own ``{500 100}``)
``tap_distance``           the tap cell pitch in um
``scan_excluded``          instance name patterns whose flops the scan stage leaves as they are
``accepted_unconstrained`` categories of unconstrained endpoints that ``check_setup`` may report (below)
========================== ==============================================================================================

A routing blockage that the level creates marks an area it keeps free for its
parent. The abstract LEF closes every layer that the level uses, except those
blockages, which must cross the whole width of the level. It is written with
``SYMMETRY X Y``, because the top places each variant at R180 on its far side.

Synthesis
---------

Yosys reads the RTL of ``rtl/files.f`` with ``read_slang``, leaving out the
macro models in ``views/``. Every module that holds registers stays a level of
hierarchy, so that the registers keep their module's name in the netlist and in
timing reports. Modules without registers (the CRC, the route, the wrappers of
the clock gates and memories) are flattened into their parents, so that
constant inputs fold away (the CRC of an abort tail). The coarse synthesis runs
without ABC and without the kit's adder map. Flops map to ``DFFHQN`` of the
first flavour (LVT), then ABC maps the logic for delay on the LVT and RVT cells
at SS. ``DFFHQx4`` and the other flops without a scan twin
are barred, so that every register can become a scan flop. The fakeregfile
macros and the kit cells that the wrappers instantiate (the clock gate, and the
inverter and AO22 of the bypass clock mux) are black boxes from their Liberty
files. A level that lists modules in ``synth_black_boxes`` takes them as black
boxes of their own RTL (``read_slang --blackboxed-module``), so the top is
synthesised without waiting for the partitions' views.

SLVT cells are left to repair in OpenROAD. The SLVT share is reported at every
stage, and must stay under the specification's 35% of cells.

Scan
----

The scan stage replaces every ``DFFHQN`` by the ``SDFH`` of the same drive and
flavour, under the same instance name. ``SE`` is connected to ``scan_en`` and
``SI`` to the flop's own ``QN`` until the chains are stitched after placement,
so that the placed design already carries the chains' load on ``QN``. Flops
whose instance names match ``scan_excluded`` are left as they are. The stage
fails if any other flop without a scan twin remains.

After detailed placement, ``flow/common/scan_chains.tcl`` stitches the chains
and writes ``4_chains.odb``. The level's settings give the number of chains
(``scan_chains``) and the index of its first scan port (``scan_first_chain``),
4 from 0 in the partition and 8 from 16 at the top. The scan flops are sorted
into as many bands as chains, of equal flop count and parallel to the die edge
nearest the scan pins. Each band is cut into runs where it holds no flop over
10 um of its depth (a partition or a macro row), and each run is ordered as a
serpentine of an even number of stripes, so that the chain leaves the edge and
comes back to it. A 2-opt pass then tries every hop longer than 5 um against
every other hop of the same chain and reverses the part between them when that
shortens the two. With ``scan_order`` set to ``clock`` (the top), the flops
are grouped instead by the clock gate that drives their clock pin, and the flops
without a gate in tiles of 20 um. The groups are dealt to the chains in order
along the edge, a group is split only where a chain is full, and each chain
walks its groups and the flops within each group nearest first, from its
``scan_in`` pin. No 2-opt pass follows, since it would cut groups apart. The
first ``SI`` takes the ``scan_in`` net, or the output of
its input buffer, and the last ``QN`` replaces the tie cell on ``scan_out`` or
on its output buffer, and the tie is removed. Every other ``SI`` moves from its
own ``QN`` to the previous flop's. No cell is added, so the stage runs no
detailed placement, and the long hops are left to the repair after the clock
tree.

The stage stops when a scan flop matches ``scan_excluded``, has a pin other
than ``CLK``, ``D``, ``SE``, ``SI`` and ``QN``, is in no chain or in two, or
when the lengths differ by more than one flop. It writes
``reports/scan_chains.txt``, one line per chain with the fields below separated
by single spaces, which the shift simulation and the chain check read. Flop
names are written as in the database, with the brackets escaped.

===== ==================================================================
Field Content
===== ==================================================================
1     chain index, which is the index of its scan ports
2     number of flops
3     net on the first flop's ``SI``
4     ``scan_out`` port
5     parity, 1 when the chain inverts (an odd number of flops)
6     sum of the Manhattan hops from ``scan_in`` to ``scan_out``, in um
7...  the flops, from ``scan_in`` to ``scan_out``
===== ==================================================================

In run "release 1.0" the chains came out as below (the stage's log line; the
hops over 20 um are from an earlier count of the partitions' chains, whose
total hops are unchanged, and were not counted at the top on that run). On an
earlier pass the top's chains added 7.7 ps to the worst setup slack before
repair (-0.2 to -7.9 ps), through the extra load of the hops on ``QN``.

============= ====== ============== =========== ================
Level         Chains Flops a chain  Hops (um)   Hops over 20 um
============= ====== ============== =========== ================
dar_link_ns   4      521            3,166       4
dar_link_ew   4      521            2,989       0
dar_top       8      1,701 to 1,702 35,675      not counted
============= ====== ============== =========== ================

``scripts/check_chains.tcl`` traces each chain of a stitched database
(``4_chains.odb``, or ``CHAINED``) from its ``scan_in`` port through ``SI`` and
``QN``, and through any buffer or inverter on the way, and prints ``PASS
chains`` or one ``FAIL chains`` line for each fault: a chain that does not end
at its own ``scan_out``, a scan flop in no chain or reached twice, an excluded
flop or a flop with a set or reset in a chain, ``SE`` off ``scan_en``,
unbalanced lengths, a chain count that does not fill the scan ports, a top
port that does not reach one partition pin and come back from the matching
``scan_out`` pin, and a chain report that differs from the netlist.
``scripts/break_chains.tcl`` writes ``bad/4_chains.odb`` with the middle flops
of two chains swapped, the third chain cut, and, at the top, two partition
chains crossed at a block's pins, and the check must fail on it.

``scripts/scan_shift.sh LEVEL NETLIST...`` runs the shift test of the
specification on gate netlists: the level's own, and for the top also both
partitions'. It takes the chain lengths and parities from the chain reports
under ``BUILD`` (``build`` by default), simulates with Icarus (or Verilator with
``SIMULATOR=verilator``), and prints one line per chain with its first
mismatch. It fails when a chain fails, when a netlist, report or cell model is
missing, and when the simulator does not finish within an hour. The kit's
combinational cell models are used, in copies for each threshold flavour under
``build/LEVEL/scan_shift``. The flops and clock gates come from
``tb/scan_cells.v`` instead, whose outputs change in the nonblocking region,
because the kit's UDP flops change at once and a flop behind a clock gate would
then sample its neighbour's new value. ``scripts/break_chain.tcl`` writes a
copy of a netlist with the first chain of a report cut (its middle ``SI`` left
open) and two ``SI`` nets of the second chain swapped, and the test must fail
on it. On the top's netlists Icarus builds in 8 s and runs in about 2 minutes,
and Verilator needs 2.5 minutes with 4 threads, nearly all of it to compile, so
Icarus is the default.

Clock tree
----------

The tree is built on the stitched placement at SS with the clock wires
estimated on M5, from LVT buffers (``BUFx4`` to ``BUFx12``, with a
``BUFx16f`` root), in leaf clusters of at most 8 sinks within 15 um driven by
``BUFx12`` (``clock_cluster_size``, ``clock_cluster_diameter``,
``clock_leaf_buffer``). Larger clusters behind ``BUFx8`` gave a clock slew of
up to 74 ps at TT, over the specification's 60 ps.

The tool clusters the sinks of a clock net only above 200 of them, so the
net behind each of a partition's clock gates (about 130 registers) kept one
driver beside its gate, and its leaf spanned up to 35 x 10 um on M2 and M3
(the global router holds only nets that drive no register to the clock
layers). After the tree, ``flow/common/clock_leaves.tcl``
(``clock_leaf_script``) therefore splits every leaf into groups of at most 8
registers within 15 um, each driven by a copy of the leaf's driver at its
centre from the same parent net, so that the tree keeps its depth and the long
runs move to the trunk nets on M4 and M5. Each SRAM's clock pins get a group
of their own on an ungated leaf. The partitions' clock slew at TT fell from
65.5 ps (``ns``) and 62.2 ps (``ew``) to 17.1 and 15.8 ps (run "clock leaves",
``runs/dar_link_route.rst``). The top runs the same step from the net of its
clock mux, which the step finds upwards from a clock gate's clock pin, since the
top has no ``clk`` port. On the fourth pass's tree an SRAM hung on a leaf 30 um
from its driver, and the estimated clock pin slew at TT fell from 117.6 ps (9
pins over 60 ps) to 48.8 ps with the step (run "top leaves estimate",
``runs/dar_top_clock.rst``).

Before ``clock_tree_synthesis`` the stage takes three kinds of pins off the
clock net:

- the SRAMs' clock pins, which would otherwise get a macro tree of their own,
  clocked well ahead of the registers,
- the input of the port buffer of a forwarded clock (``dbg_clk_out`` at the
  top, ``clock_outputs``), which would otherwise leave at the root, a whole
  insertion delay ahead of the registers,
- at the top, the partitions' clock pins.

After the tree is built, each SRAM clock pin joins the nearest leaf net (a
tree net that drives registers and no buffer), so it is clocked with the
registers around it. Each forwarded clock's buffer joins the nearest leaf net
too, and once the tree is balanced it moves to the tree net from which its
output sees the edge nearest the registers' mean arrival at SS
(``align_clock_outputs`` in ``flow/common/block_clocks.tcl``), since the
parties' port budgets count from that pin. Each partition's clock pin
joins the tree net from which the insertion delay that the partition's slow
view publishes (``max_clock_tree_path``) brings its registers nearest the mean
arrival from which the port budgets count (``mean_clock_arrival`` at SS, midway
between the early and the late arrival). The four nets whose drivers come
nearest are tried in turn, and the pin is measured on each, because the wire to
the pin and the pin's load add tens of picoseconds. The first version compared
the drivers' late arrivals before repair with a mean of the late arrivals, and
left the partitions' registers 70 to 90 ps after the budgets' mean at SS, so
that 512 inputs of the partitions, which the top's ``lnk_`` ports drive
directly, missed hold by 30 to 44 ps at FF. On that layout the new choice put
every partition within 10 ps of the mean (pins at 213 to 234 ps, mean 420 ps).

The tool balances the branches behind the clock gates against the registers
that no gate drives by inserting delay buffers, and it starts that balancing
from the port of the clock's root net. The top's debug clock starts at the
PLL's output pin, whose net has no port, and the balancing then stops in
``dbBTerm::getBBox``. Without the balancing (``-no_insertion_delay``) the top's
registers spread over 258 ps. ``flow/dar_top/clock_root.tcl``
(``clock_root_script``) therefore replaces the clocks, for the tree alone, by
one clock on ``ref_clk`` that reaches the tree through the bypass mux, with
``test_mode`` free so that the gates pass it, and keeps the PLL's reference
pin off the net until the tree is built. The SDC read afterwards restores the
mode's clocks.

At the top, the tool's own balancing sizes every delay chain from one timing
of the unbalanced tree, and each chain unloads the nets above it, so most
gated branches came out 10 to 50 ps ahead of the ungated registers. Once the
partitions' clock pins are hung, ``flow/dar_top/clock_balance.tcl``
(``clock_balance_script``) measures each branch's mean arrival at SS and
corrects it in up to three rounds (``clock_balance_rounds``): a delay buffer
whose branches are all late is taken out, and an early gate gets ``BUFx4`` at
its clock pin, one for each 18 ps it is short (``clock_balance_step``). The
registers' spread on the fourth pass's global routes fell from 138 to 81 ps
(run "balance trial", ``runs/dar_top_clock.rst``).

The balance moves the partitions' clock pins with the nets they hang on, and
the nets between a top port and a partition pin can take no hold buffer, so
each partition's pin is settled last (``settle_block_clock_pins`` in
``flow/common/block_clocks.tcl``). The nearest tree net in each 20 ps band from
120 ps before the SS target to 40 ps after it is tried, and the pin stays on the
one that gives the partition's abutted ports (its inputs from top ports and the
ports it drives) the most hold slack over SS and FF, without worse setup on
them. On the tree of run "mouth blockage" the south partition's inputs went
from -92.6 ps to +1.7 ps at FF (run "settle trial"), with the pins 50 to 70 ps ahead of the SS target
(``runs/dar_top_clock.rst``).

At the top the abutted ports count their budgets from the edge at
``dbg_clk_out``, so ``flow/dar_top/clock_balance.tcl`` first moves that
clock's port buffer to the registers' mean and then settles the pins against
its edge. With two corners loaded the flow's constraints take that edge at the
port buffer's output, which OpenSTA reads early for a hold check, while
sign-off's generated clock on the port is read late, less the common path
through the clock mux: 52.2 ps later at SS, 37.9 ps at TT and 30.5 ps at FF
at the south partition's outputs (run "forwarded clock, reading",
``runs/mends.rst``). The pins therefore settle with the link outputs' hold
counted from an edge 30 ps later (a minimum output delay of -30 ps), the FF
figure, since the partitions' inputs hold least at FF. A pin that joins or
leaves a trunk net above the port buffer moves its edge, so the alignment and
the settling run twice, and the tree stage's own alignment afterwards is left
out. The last repair on the routes counts the output budgets 20 ps tighter
for the same reason on the setup side (``flow/dar_top/eco.tcl``).

``clock_tree_built`` is then set and the SDC is read again, so that the port
budgets count from the registers' mean arrival, or at the top from the edge at
``dbg_clk_out``, after the tree. Repair runs
with the slow (SS) and fast (FF) libraries loaded as two corners, for setup
with no margin and for hold with 15 ps of margin (``setup_margin``,
``hold_margin``), which covers the 4 to 6 ps that flat timing can lose
against a level timed alone. The top repairs hold with 5 ps of margin, since
the common 15 ps spent its bound of 8% on scan hops at +2 to +15 ps while 971
endpoints failed outright (run "balance trial", ``runs/dar_top_clock.rst``). ``reports/clock_tree.rpt`` gives the arrival of
each clock at the registers' and at the macros' clock pins (least, mean and
greatest, with propagated clocks at SS), and the final stage writes the same
table from the extracted layout.

The test inputs (``test_inputs``: ``test_mode`` and ``scan_en``) are held by
case analysis in mode ``func``, which keeps ``buffer_ports`` and the repair
off them. After global placement the stage lifts the case analysis, puts a
``BUFx4`` beside each port and a tree of ``BUFx4`` under it by location, in
groups of 24 loads (``fanout_buffer``, ``fanout_group``), repairs, and sets
the case analysis again. The tool's own repair of the top's 13,364 loads of
``scan_en`` stopped with ``RSZ-2008``. Both nets are live in shift mode, so
the top's repair file repairs them again in the tree and global routing
stages, and its last repair on the routes does too (``eco_test_nets``), with
the case analysis lifted: the third pass left 42 pins of these trees over the
slew limit.

The top's ``flow/dar_top/repair.tcl`` bounds that repair to 8% buffers
(``hold_buffer_percent``) and leaves out its last-gasp setup phase. Scan hops
between flops of different clock gates miss hold by up to 110 ps at SS, on
about 4,200 ``SI`` pins, and a repair without a bound added one buffer for
each picosecond of total slack (11,000 buffers in 20 minutes, with the worst
endpoint unchanged at -85 ps). The repair stops at the bound with
``RSZ-0060``, and the stage goes on with what is left.

Routing
-------

Global routing runs with a resource reduction of 25% on every layer
(``route_adjustments``) and up to 100 congestion iterations, and writes its
congestion report to ``reports/5_grt_congestion.rpt``. The design is then
repaired on the global routes' parasitics, for slew and capacitance and then
for setup and hold at both corners, each round legalised and rerouted
incrementally where cells moved. Detailed routing runs up to 64 iterations
(``route_iterations``) and writes its violations to
``reports/5_route_drc.rpt``. Where ``check_antennas`` reports a violation,
jumpers are inserted and the touched nets are routed again, at most three
times (``antenna_rounds``). The kit has no diode cell. The stage fails if any
net is left unrouted, and then writes its routes as ``5_route_unrouted.odb``
for diagnosis, unless the level allows open nets (``route_allow_open``).

The level's repair file (``LEVEL.repair``) is read before the first global
route and may set the number of overflow rounds (``congestion_rounds``) and let
the stage go on with the overflow that is left (``route_allow_congestion``). A
file that global routing alone reads (``LEVEL.route``) may change the
repair's arguments. The top uses both, because each of its overflow rounds took
about a minute and its channels stay over capacity:

- 15 rounds, after which the routes are kept with their overflow, which the
  stage report and the congestion report give,
- the tree's non-default rules taken off every net first, since the router gave
  up the rule of one gated branch's root net at a time (``GRT-0273``) and
  started its rounds again each time, over 757 nets,
- the setup repair on the routes' parasitics held to the worst endpoint
  (``-repair_tns 0``), since it ran past 1,780 iterations at -260 ps and
  ``-max_iterations`` did not bound it,
- no hold repair there (a bound of 0.1%), since it took 10 s an iteration over
  4,048 endpoints. The hold misses left by the tree stage stay open for the
  routed database.

The top's file for detailed routing (``LEVEL.droute``,
``flow/dar_top/droute.tcl``) bounds it at 16 rounds, with one round of antenna
repair where the check finds a violation, and keeps the routes with the nets
that are left open (``route_allow_open``), which the log lists and sign-off
fails on. On the third pass's routes, whose global routes kept 5,010 units of
overflow, the rounds after the fifth gained 4% each at 8 to 15 minutes a round,
and a bound of six rounds left 3,282 violations after 2 hours 8 minutes. On
the fifth pass's clean global routes the router reached 0 violations after five
rounds, in 48 minutes at 8 threads (run "top fifth pass", ``runs/dar_top_route.rst``).

The nets that the stage's log lists as not routed (1,064 on the third and fifth passes)
are all nets from a top port to a partition's pin with no wire of their own:
the port's shape lies on the partition's pin at the die edge.

A partition's abstract closes M1 to M5 over the whole block and M6 outside its
reserve bands. The global router copies a block's obstructions on the layer
under its top routing layer onto the top layer, and halves a layer's tracks
over a block's obstructions on the layer below, so with M6 given as
obstructions it read M7 as closed over two thirds of every partition (0.2 of
8.3 tracks a gcell in the closed rows). The abstract therefore leaves M6 out
of its obstructions and gives the closed spans as the macro property
``routing_blockages``, which the top's floorplan turns into routing blockages
of its own over each partition. On the third pass's tree this took the global
routing stage's overflow from 5,010 to 821 and its setup at SS from -259.9 to
-141.7 ps (run "M6 as blockages", ``runs/dar_top_route.rst``).

Last repair on the routes
-------------------------

A level that names an ECO file (``LEVEL.eco``) takes one more stage before the
final one. The stage runs in rounds, and each round in sessions of its own
(``flow/common/eco.tcl`` drives them), because extraction in a session leaves
the wires in a form that a later detailed route there reads as hundreds of
thousands of violations (run "eco trial", ``runs/eco.rst``).

A round's repair session (``flow/common/eco_repair.tcl``) extracts its input
in a session of its own (``flow/common/extract.tcl``), repairs slew,
capacitance, setup and hold at SS and FF on that SPEF with the level's margins
(``eco_setup_margin``, ``eco_hold_margin``, and ``eco_port_hold_margin`` on
the paths from the ports in ``eco_port_hold_ports``) and a bound on buffers
(``eco_buffer_percent``), and legalises only the added and resized cells with
every other cell locked. A cell swapped only to another threshold flavour
keeps its place and its wires, since the flavours share footprint and pins.
The nets that changed lose their wires, as do the nets on the pins named in
``eco_reroute_pins``, every other net gets its own global routes back, and the
session writes the placed database.

The routing session (``flow/common/eco_route.tcl``) routes what has no wire,
extracts the result and reports it. Its router can stop on DRT-1231, no access
point on a pin, also on a net that the repair did not touch. The next session
then takes that net's wires off too and routes again, up to
``eco_route_tries`` sessions. A round that leaves setup or hold negative at
either corner is followed by another on its own routes, up to ``eco_rounds``.

The partitions take no such stage and finish from their routes. At the top
(``flow/dar_top/eco.tcl``) the repair keeps 5 ps of setup margin, repairs the
paths from the ``dan``, ``trc`` and scan inputs to 8 ps more hold margin, since
in shift mode their budgets refer to another register than in func, and routes
the 592 scan enable nets again in every round, because the router stopped on
their SE pins in three sessions out of four on the fifth pass's routes. Up to
three rounds are run (``runs/eco.rst``).

Drive repair on the routes
--------------------------

A level that names a drive file (``LEVEL.drive``) takes one more stage after
the last repair (``flow/common/drive.tcl``, stage ``5_drive``), in sessions of
their own like a round of that repair. The last repair's slew repair works on
wire-load estimates (``repair_design`` warns EST-0027, no estimated
parasitics) and counted release 1.0's two slew misses at the top (run "release
1.0") as repaired with nothing changed, so this stage measures each pin on the
extracted routes instead, and checks the limits again on its own routes
(``flow/common/drive_check.tcl``: the routed database extracted in a session
of its own and read at SS and FF; the stage fails if a pin is over a slew or
capacitance limit). The check failed on release 1.0's routes (2 pins, the two
above) and passed on the top's routes after the stage (run "slew repair").

The top names ``flow/dar_top/slew.tcl``: only the drivers of pins over a
limit are sized. On release 1.0's routes that sized
``u_switch/u_xbar/place10442`` from ``BUFx2`` to ``BUFx3`` and
``u_switch/u_xbar/_19463_`` from ``INVx1`` to ``INVx2``, and routed their four
nets again in one session with 0 router violations; setup +4.8 ps at SS and
hold +5.0 ps at FF on the flow's extraction, as before (run "slew repair").
The partitions take no such stage.

A wider drive repair was tried first and is not in the flow: the trial's
drive file (``flow/dar_top/drive.tcl``) also brought the partitions' input pins
to 80 ps at SS and repaired hold with the partitions' arcs derated 0.92 early,
and one more round of the last repair followed (below). It is made with
``make dar_top.drive=flow/dar_top/drive.tcl dar_top.fix=1
build/dar_top/6_final.gds``; its results are below and in ``runs/drive.rst``.

Its repair session (``flow/common/drive_repair.tcl``) extracts the last
repair's routes and reads them at SS and FF. Its targets are every pin over
Liberty's slew or capacitance limit, which it brings to ``drive_limit_slew``
(300 ps, below the 320 ps limit), and every input pin of a hardened block
(``drive_block_masters``) slower than ``drive_block_input_slew``. Each
target's driver takes the smallest larger cell of its family and threshold
flavour that meets its bounds, while the worst setup and hold slack over both
corners stay at or above the margins (or where they were, if below). A driver
that no size brings within its bounds takes the smallest size that brings its
pins under the limit's bound, if they were over it, and else keeps its size;
the stage's log lists each such driver. A trial that put a buffer midway on
those nets instead (on the straight line to the targets, outside the macros)
left the new nets without extracted parasitics in the session, and after
routing the buffers drove longer wires than before: setup fell to -49.9 ps at
SS (``scan_in[11]`` into ``u_link_s``) where it had been +4.8 ps (run "drive
trial, buffers"), so buffers are not put in. A level may also have the hold
repaired to its margin with the blocks' delay arcs derated further early
(``drive_block_early_derate``, in place of the SDC's derate), where flat
timing found the blocks' Liberty views kinder than the blocks' own netlists.
The changed cells are legalised with every other cell locked, their nets lose
their wires, and the routing sessions are the last repair's
(``flow/common/eco_route.tcl``, DRT-1231 handled the same way, up to
``drive_route_tries`` sessions).

The sessions take the database's object for a timer's pin, cell or net with
``sta::sta_to_db_pin`` and its kin, never by name, because the timer writes
the bus brackets of a register name (``out_flit[765]$_DFF_P_``) plainly and
the database holds them escaped. Pin and net names read from the router's
log or report are found through the timer, which accepts either form.

The trial's drive file (``flow/dar_top/drive.tcl``) brings the partitions'
input pins to 80 ps at SS and repairs hold with the partitions' arcs derated by
0.92 early in place of the SDC's 0.95. The reasons, with the figures of release
1.0, are in doc/budgets.rst (Budgets against the top).

The stage's session code for legalising, removing wires and restoring the
untouched nets' global routes repeats that of ``flow/common/eco_repair.tcl``,
which was left unchanged so that the last repair's stage, whose inputs it is,
did not run again; sharing one file is an open item (README).

A level that sets ``LEVEL.fix`` then takes one more round of the last repair
on the drive repair's routes (``flow/common/fix.tcl``, stage ``5_fix``), with
the last repair's own session scripts and settings, since the nets that the
drive repair routed again move their neighbours' timing too. Before the round,
``flow/common/fix_reopen.tcl`` reads the nets on which the drive repair's
router left violations (``reports/5_drive_drc.rpt``), and the round's routing
session routes them again without their wires. In the trial the drive repair's
routes (run "drive repair") left setup at -2.6 ps at SS on one endpoint
(``u_endpoint/build_next[35]``, +5.3 ps before) and two router markers on
``cfg_enable`` at the edge of the routing blockage over ``u_link_w``'s M6 (its
closed span beside a reserve band). The round brought setup to +5.6 ps and
hold to +5.0 ps (run "fix, new global routes"), but the router put the same
two markers at the same place on new global routes with M6 closed around them,
and the final layout (run "drive trial, final") had 12 pins over the slew
limit at SS (up to 0.395 ns, most of them crossbar output registers' ``QN``
and the sized inverters' inputs), where run "release 1.0" had 2. The drive
repair checks the limits only before its routing, and the larger inverters
load the registers' outputs. The trial therefore stays out of the flow; the
stage now checks the limits after its routing, and the top's flow names only
its slew repair.

Flat repair on the routes
-------------------------

The top's timing in the flow and in sign-off reads the partitions' Liberty
views, and flat timing of both levels (the project's own check, ``make
flat-timing``) reads the partitions' netlists and parasitics. On release 1.1
the two disagreed: sign-off passed with +4.8 ps setup at SS, while flat timing
missed setup by 19.6 ps at SS (12 endpoints) and hold by less than 0.1 ps at
FF (1 endpoint), in run "release 1.1". Its paths, read from that run's flat
reports, show three causes (``runs/flat_eco.rst``):

- The port budgets are set against the register nearest the mean clock
  arrival (``at_mean_arrival``). At the top that mean counts the top's
  registers only, flat it counts the partitions' registers too, which the top
  clocks earlier (``runs/views.rst``): the reference moves from about
  531.5 ps to 514.6 ps at SS, and paths from the top's ``cfg_enable`` register
  through a partition to the die's ``lnk_*_ready`` and ``lnk_*_rx_credit``
  outputs lose that difference (-19.6 ps at ``lnk_w_ready``).
- The top's input buffers on ``scan_in[8..14]`` drive long wires into the
  partitions' scan inputs at up to 231 ps of transition, where the partitions
  were closed with a ``BUFx4`` at each input; the partitions' hold buffers
  behind those pins are then up to 185 ps slow, which no view shows
  (-16.2 ps at a scan input of ``u_link_w``).
- The views' clock-to-output arcs are a few picoseconds kinder at FF than the
  partitions' early paths, so paths from the partitions' output registers into
  the top's skid buffers miss hold by up to 0.04 ps flat.

The lasting cure is the revision of the budgets (``doc/budgets.rst``), which
changes every stage of both levels and is not in this release. The flat
repair is the change that a flat sign-off timer would give as an ECO: it is
chosen on flat timing and applied on the routed top, and only the top's own
cells change. ``scripts/flat_eco.sh`` runs four OpenSTA sessions on the three
levels' routed netlists and extracted parasitics (``scripts/flat_eco.tcl``,
func mode, one corner per session as in the flat check): at SS, each path
under a 15 ps setup target has its top cells sized up within their family and
threshold flavour (the launching register included, the clock tree left out),
one at a time, to the size that gives the path the most slack while the worst
setup slack does not fall; at FF, each top net whose loads in the top end a
path under a 4 ps hold target gets one ``BUFx2_ASAP7_75t_R`` ahead of those
loads, placed at their centroid, in two rounds (loads left on a net whose
other loads moved behind a buffer see a lighter net), and then the same at SS,
where a path's hold can be smaller than at FF; at SS again, what is left under
the targets is listed. Paths that end inside a partition or at an output port
are counted and left: the port's net abuts a partition pin or is a port
buffer's output, with no load in the top to put a buffer ahead of. The flow's list sizes only paths that
cross a partition or reach a port, and the top's own paths only where they
miss (``FLAT_ECO_SCOPE=crossing``), since every size routes the cell's nets
again and the new routes can cost more than the size gave: a first list that
also took smaller sizes lost 12.2 ps on one path (run "flat repair, first
list"), and a list that sized every path under the target brought the top's
own ``u_endpoint/u_busy/u_pick`` paths from +10.4 ps to -16.4 ps at SS, where
one sized driver's net was routed again with an 88.1 ps branch (run "flat
repair, all paths", ``runs/flat_eco.rst``). The list is written to ``flow/dar_top/flat_eco.txt`` (generated,
committed with its generator; it names the slack that each session
estimated, on new nets without parasitics).

Stage ``5_flat`` (``flow/dar_top/flat.tcl``, ``dar_top.flat`` in
``mk/top.mk``) applies the list on the slew repair's routes
(``flow/dar_top/flat_apply.tcl``): a line whose cell no longer has the size it
names, or whose loads are not on the named net, stops the stage, since the list
was chosen on other routes (seen failing on a list with one stale size,
``runs/flat_eco.rst``). The changed cells are legalised with every other cell
locked, the nets on their pins lose their wires, the routing sessions are the
slew repair's, and the slew and capacitance limits are checked again on the
new routes. Each new buffer and its net take the names that the list gives
them (``insert_buffer`` adds a number to both), since a later line can name a
net that an earlier line made. A list is written on the routes it repairs and
not chosen again by the build; ``scripts/flat_eco.sh`` writes a new one from
the levels in ``BUILD`` when a stage up to the slew repair changes, with the
commands in ``mk/top.mk``, and ``dar_top.flat`` and ``dar_top.flat2`` name
the lists that the build applies. The current routes have no list yet, so
the final stage follows the slew repair; the lists of commit 82e1c93's routes
are kept in ``eco/82e1c93``. The second round (stage ``5_flat2``,
``flow/dar_top/flat2.tcl``) applies the second list on the first round's
routes, and its buffers are named ``flat2_hold_N`` (``FLAT_ECO_PREFIX``),
apart from the first round's ``flat_hold_N``.

On release 1.2's layout, with the stage, flat timing of both levels passes in every mode and
corner (setup +4.8 ps at SS, +7.5 ps through a partition pin, hold +2.2 ps at
FF), and sign-off of the top reads the same slack on the views as before the
stage (+4.8 ps setup at SS, +5.0 ps hold at FF), in run "release 1.2".

Final stage and GDS
-------------------

The final stage fills the rows with decap and filler cells of all three
flavours, since each flavour needs fill of its own implant, joins their
supplies, extracts the layout with the platform's OpenRCX rules (one set,
used for every corner) into ``6_final.spef``, and reports setup and hold at SS
and FF on it. It writes ``6_final.v`` without taps and fill, ``6_final.def``
and ``6_final.odb``.

``scripts/gds.sh`` writes a KLayout technology file whose LEF paths count from
the build folder, where the DEF is, and streams the DEF with the platform's
script, merging the cell layouts of all three flavours and, at the top, the
partitions' ``6_final.gds``. The fakeregfile macros and the PLL have no
layout, and the script names them as the only cells that may stay empty. It
fails on any error of the merge.

The views of a partition are written from ``6_final.odb`` with its extracted
parasitics and propagated clocks, one corner in each session, because with
several corners loaded the fast view would take the slow corner's
clock-to-output delays. The SDC is read without ``set_driving_cell``, which
``write_timing_model`` would otherwise count into every arc.

Hand-off views
--------------

The die takes the top as one block, together with its PLL. ``make handoff``
writes the top's views from ``build/dar_top/6_final.odb`` into ``build/handoff``
and copies the PLL's own views from ``views/`` beside them. Each OpenROAD session
writes one view, with four threads (``THREADS``). ``HANDOFF_FROM`` names another
folder with a routed top (``6_final.odb``, ``.v``, ``.spef`` and ``.gds``) to
hand off in place of the level's own.

=========================== ================================== =======================================================
File                        Written by                         Contents
=========================== ================================== =======================================================
``dar_top.lef``             ``flow/dar_top/handoff_lef.tcl``   abstract, pins on their sides and layers
``dar_top_MODE_CORNER.lib`` ``flow/dar_top/handoff_views.tcl`` timing model of ``func`` and ``shift`` at SS, TT and FF
``dar_top_MODE.sdc``        ``flow/dar_top/handoff_sdc.tcl``   the mode's constraints with plain values
``dar_top.v``               copy of ``6_final.v``              final netlist, without taps and fill
``dar_top.spef``            copy of ``6_final.spef``           parasitics of the final layout
``dar_top.gds``             copy of ``6_final.gds``            layout with the partitions merged
``dar_pll.*``               copy of ``views/``                 the PLL's LEF, Liberty and model
=========================== ================================== =======================================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers`` and
then edited, as for the partitions. The signal pins stay where the floorplan
put them (M4 on the east and west edges, M5 on the north and south edges).
``VDD``, ``VSS`` and ``VDDPLL`` keep only their M9 shapes, the straps of the
bump mesh and of the PLL supply. Every routing layer from M1 to M8 is closed
over the whole die, because the top routes signals up to M7 and its mesh
fills M8. M9 is obstructed only where the grid has shapes that are no pin
(the ``VSS`` straps over the PLL), so the die reaches every supply pin.

Each Liberty view is written in its own session, from the final database with
its SPEF and propagated clocks, for the same reason as the partitions' views.
It reads the mode's hand-off SDC without its ``set_driving_cell`` lines, which
make removes into ``build/dar_top/handoff/model_MODE.sdc``.
``write_timing_model`` relates checks and output delays only to clocks that
enter at a port. In ``shift`` the clock enters at ``ref_clk``, so the shift
views carry the setup, hold and clock-to-output arcs of the ports. In ``func``
the debug clock starts at the PLL's output inside the block, so the func views
hold the port capacitances, the arcs from ``rst_n`` through the reset gate and
the checks against ``ref_clk``, and no timing of the link, local or scan ports.
The die times those ports on the netlist, the SPEF and the func SDC.

The SDCs are written by ``write_sdc`` after the mode's SDC has been read on the
final database with propagated clocks. They source nothing, and the session
stops if the written file would. The external delays keep their
``-reference_pin``, the port register whose clock arrival they count from, so
the SDCs bind to the netlist and not to the timing model.

The SPEF is the final stage's single extraction. The platform's OpenRCX rules
hold one set of values, so the same SPEF serves every corner and no corner has
a SPEF of its own.

``make handoff-check`` reads the views back as the die would, in one fresh
session for each mode. It reads the technology LEF and ``dar_top.lef``, the
mode's three Liberty views, and a one-instance netlist ``die`` with the ports
of ``dar_top.v``, links it, and applies the commands of the mode's hand-off SDC
that name only ports and port clocks. Commands on objects inside the block and
on clocks that start there are counted and left out, and ``-reference_pin`` is
dropped, so an external delay counts from the clock at the port. Slack on the
model therefore differs from the block's own by the clock latency to the port
registers. The report, ``build/dar_top/handoff/check/MODE.rpt``, gives the pins
by side and layer, the closed layers, the Liberty ports at each corner, the
constraints applied and the worst setup and hold paths at each corner. The
check fails when a view cannot be read, a port of the netlist or a supply pin
is missing from the abstract or a Liberty view, a supply pin has a shape off
M9, a layer from M1 to M7 is open, an SDC command fails, or a section of the
report is missing. In ``func`` only the setup sections are required, since the
``set_max_delay`` bounds from ``rst_n`` and the straps are all that can be
timed there. ``make handoff-check-bad`` runs the check in ``shift`` on three
broken copies (a LEF without ``lnk_n_up``, a truncated TT view, an SDC without
clocks), each of which must fail with its own message.

Link partition
--------------

The partition is one RTL module, ``dar_link``, hardened twice from the same
scripts because ASAP7 cells can be mirrored but not turned. ``dar_link_ns`` has
its link pins on the north edge and ``dar_link_ew`` on the east edge. The top
places ``dar_link_ns`` at R0 in the north and R180 in the south, and
``dar_link_ew`` at R0 in the east and R180 in the west.

Outline
~~~~~~~

The core's depth (from the link edge to the crossbar edge) is fixed at
50.22 um (186 rows). It holds the 33.6 um trace macros with a band of about
8 um of logic on either side, the ingress on the link side and the readout on
the crossbar side. The core's length follows from the first netlist at 52%
utilization, counting cells and macros, and is rounded up to 1.08 um (4 rows,
20 sites). A margin of 1.08 um around the core carries the pins.

============= ======================= =======================
Variant       Die (um)                Core (um)
============= ======================= =======================
dar_link_ns   90.72 x 52.38           88.56 x 50.22
dar_link_ew   52.38 x 90.72           50.22 x 88.56
============= ======================= =======================

The netlist has 2,312.3 um2 of cells and macros (1,282.3 and 1,030.0), so the
core needs 4,447 um2, or 88.5 um of length at that depth, which rounds up to
88.56 um. The outline follows
the netlist, so it moves when the RTL changes the area.

Macros
~~~~~~

All pins of a fakeregfile are on its left edge (M4). Each queue is a pair of
macros whose pins face one channel between them, with the low half placed MY
and the high half R0. The channel is 8.64 um wide (160 sites), which gives 240
M3 and 180 M5 tracks for the 420 signal pins of its two macros, and room for the
read data registers and the hold buffers of the macro inputs. In ``dar_link_ns`` the two pairs stand in one
row at the west end of the core, back to back, centred in the depth, so that
the ingress is to their north and the readout to their south and each channel
opens at both ends. In ``dar_link_ew`` the pairs form a two by two group at the
north end of the core, centred in the depth. Macro rows are snapped to 2.16 um,
where the row grid and the M4 track grid meet, so that every macro pin lies on
an M4 track.

Pins
~~~~

Pins are placed by script from the data flow, counted from the queue end of the
partition. On the link edge, the receive pins lie over the queues and the
transmit pins over the egress. On the crossbar edge, the ``sw_rx_*`` pins lie
under the queues, then the configuration, status, clock and reset pins, then
the ``sw_tx_*`` pins under the egress, so that the egress runs straight across
the partition. The test pins are on the far side edge (east in
``dar_link_ns``, south in ``dar_link_ew``). Pins on the north and south edges
are on M5, those on the east and west edges on M4.

M6 reserve
~~~~~~~~~~

The partition routes signals on M2 to M6 and keeps a third of M6 for the top's
buses. M6 is horizontal, so the reserve is a set of routing blockages on M6,
4.32 um high, one at the start of every 12.96 um counted from the core's lower
edge, each crossing the whole partition. That is 34% of the core's height in
both variants. The abstract LEF shows these bands open and the rest of M1 to M6
closed.

Power grid
~~~~~~~~~~

============ ========= ========= ========== ============================================
Layer        Width um  Pitch um  Direction  Use
============ ========= ========= ========== ============================================
M1, M2       0.018     0.54      rows       rails
M5           0.12      2.16      vertical   straps over the whole core
M5           0.12      1.08      vertical   straps over each macro and its halo
M6           0.288     12.96     horizontal two pairs in every reserve period, outside the band, and the level's supply pins
============ ========= ========= ========== ============================================

The M5 straps meet the macros' M4 supply bars through the macro grid. The top
connects from M7 to the M6 straps. The partition's share of the static IR drop
is the specification's 1.0%. Each macro draws 3 or 4 mW through its own M4
bars, so it gets the denser M5 straps.

Top level
---------

``dar_top`` runs the same stages on the abstracts of the two partition variants
and the PLL's own views. ``mk/top.mk`` lists the partitions' LEF and Liberty
views among its inputs, so ``make dar_top-dpl`` first brings the partitions'
views up to date and reruns the top from synthesis whenever they change.
Synthesis takes ``dar_link_ns`` and ``dar_link_ew`` as black boxes
(``synth_black_boxes``) from their SS Liberty views.

Bypass clock mux
~~~~~~~~~~~~~~~~

The kit has no multiplexer cell, so ``dar_clk_mux`` builds the bypass mux from
an ``INVx1_ASAP7_75t_R`` on the select and an ``AO22x2_ASAP7_75t_R``, which keeps
the name ``u_clock_reset/u_clk_mux.u_mux`` through synthesis. The PLL clock
enters on ``A1`` and ``ref_clk`` on ``B1``. OpenSTA builds the clock network
that ``check_setup`` uses without the case analysis on ``test_mode``, so in mode
``func`` it would see ``ref_clk`` as a second clock on every register. The func SDC
therefore disables the arc from ``B1`` to ``Y``. The mode ``shift`` defines no
PLL clock and needs no such exception. Its case analysis holds ``test_mode`` at
1 only at the mux's two select pins (``u_sel_inv/A`` and ``u_mux/B2``), because
OpenSTA passes no clock edge through an ``ICGx1`` whose ``SE`` is held at 1. The
clock gates and the lock bypass take ``test_mode`` as an input, timed with the
other inputs, and the registers behind the gates are timed in both modes.

Accepted endpoints
~~~~~~~~~~~~~~~~~~

The installed ``check_setup`` counts a setup check as constrained only when a
clocked path arrives at it, and ignores ``set_max_delay``. The top accepts the
categories below, which ``flow/common/report.tcl`` recognises by query. Any
other unconstrained endpoint stops the stage, as it does in the partition,
which accepts none.

=================== =============================================================== =========
Category            Rule                                                            Endpoints
=================== =============================================================== =========
``max_delay``       every path to it starts at a point bounded by ``set_max_delay`` 27
``clock_output``    the source pin of a generated clock (``dbg_clk_out``)           1
``unstitched_scan`` reached only from the partitions' ``scan_out`` pins             16
=================== =============================================================== =========

The 27 ``max_delay`` endpoints are the lock synchronizer's first flop (from
``rst_n`` through the PLL's lock arc), the PLL's ``div`` pins, the four
partitions' ``cfg_die_x`` and ``cfg_die_y`` pins, and the ``src_die`` field of
the endpoint's response register (``ep_flit[116:113]``), which only the die
straps drive. The partitions' ``scan_out`` pins have no arc in their Liberty
views until the chains are stitched.

Scan
~~~~

The two flops of the reset synchronizer (``DFFASRHQNx1``, the kit's only flop
with an asynchronous reset, and without a scan twin) and the two of the lock
synchronizer stay out of scan. ``scan_excluded`` names their instances
(``u_clock_reset/u_reset_sync/*`` and ``u_clock_reset/u_lock_sync/*``).

Placement
~~~~~~~~~

Global placement can leave a cell with few connections inside the PLL's
placement blockage, which is 40 um wide and 34 um high. Detailed placement of
the top therefore reaches 1000 sites and 200 rows (``place_displacement``),
twice the tool's default, so that it can move such a cell out.

The partitions close every notch off from the others on M1 to M6, apart from
their M6 bands, so a net with cells in two notches crosses a partition on the
few band tracks, or detours through the centre, which the global router does
not find. In the first pass of the top, the local port's shared queue and egress
logic was placed half in each southern notch, and 268 nets between those
notches left 18,800 units of overflow under the south partition, with routing
that never converged. Right after global placement, ``flow/dar_top/notches.tcl``
(``place_script``) therefore moves every cell that ties a notch to another
notch into the centre, at the point of the centre nearest its other pins,
unless a port, a macro or a tie holds it. A net keeps the notch of its anchored
cells, or else the notch with most of its cells. Nets with anchored cells in
two notches are listed in the log and left as they are (three in the present
run, among them ``scan_en`` and ``test_mode``, whose trees are built later).

The top's cells take about 10,400 um2 at placement, and the centre between the
partitions' inner edges is 98.2 um square (9,640 um2), which the pinwheel cannot
enlarge while each channel stays under 12 um. At a target density of 0.68 about
a third of the switch and endpoint logic spilled into the notches, where it
reaches the centre only through the 11.3 um channels. That placement left the
channels as the worst places of global routing (up to 2,900 units of overflow
in a 10 um tile after the clock tree) and a setup miss of -156 ps after detailed
placement on a path that crosses from the southeast notch through the northeast
one to the southwest (request table, endpoint class, busy flags). The centre
itself showed no overflow, so the top is placed at a density of 0.80. On a
trial placement with 6 threads, that held 25,100 switch cells in the centre in
place of 20,900, cut the wire length at global routing from 724,000 to
650,000 um and its overflow after one round from 7,484 to 4,526, and left
-53.7 ps after detailed placement in place of -156 ps.

At 0.80 the channels into the southeast and northeast notches still overflowed
after global routing (5,321 units) and detailed routing left 3,399 violations
there after eight rounds. The top's ``LEVEL.place`` file
(``flow/dar_top/place.tcl``) raises the density of global placement to 0.88;
the settings' 0.80 stays in force for every other stage. On the same netlist
that cut the overflow after one round of global routing from 4,526 to 2,910 and
the nets between the centre and the northeast notch from 760 to 591, and the
stage's overflow after its 15 rounds from 5,321 to 2,876. Detailed placement
then met setup (+1.0 ps in place of -53.7 ps). Exclusive regions (fences) over
the centre for the switch and part of the endpoint, and 0.95, were tried beside
it and read worse (``runs/dar_top_route.rst``, "Third pass").

The same file moves the endpoint's busy flags (``u_endpoint/u_busy``, about
3,500 cells with a few dozen external pins) into a 28 um box of the centre
beside the class arbiter and the endpoint's pick, at x 108 to 136 um and y 80
to 108 um: after global placement their arrangement is mapped onto the box,
and a second pass of the placer over every cell from where it stands
(``-skip_initial_place``, initial density penalty 0.01) spreads the
overlaps. Placed freely after the RTL mends, the flags stood at the southwest
mouth and partly in its notch, and that channel overflowed after the tree
(656 units, run "mends, third build"); with the box, 1,873 of 3,541 flags
stand in it after the second pass, the southwest mouth is clear and the
overflow moved to the northeast mouth, where the merge table stands on both
sides (215 units, run "mends, fourth build", ``runs/mends.rst``). An
exclusive region over the box did not converge (GPL-0302, a negative free
area).
