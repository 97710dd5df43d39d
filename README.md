# Quenepa-DAR

Quenepa-DAR is the debug address router of one die in a package of twelve dies
arranged as a 4 x 3 mesh. It moves 128-bit flits between the four neighbouring
dies, the die's debug access network and its trace funnel, on a trace and a
control virtual channel with hop-by-hop credits, checks a CRC-16 on every flit,
routes X then Y with a one-step detour around a down X link, and fans halt and
resume out to every die with one merged response. It is built in ASAP7 at
1.0 GHz as a top level, `dar_top`, with a black-box PLL (`dar_pll`) and four
copies of the link partition `dar_link`, hardened as `dar_link_ns` and
`dar_link_ew`, and 20 `fakeregfile` SRAM macros.

<img src="doc/images/dar_top.png" width="360" alt="dar_top, the current commit's layout (run windows, top), final placement: the four partitions in a pinwheel, the PLL in the northwest corner with its keep-out, the local port's SRAMs in the two southern notches and part of the endpoint in the northeast notch">

**The current commit's top is not signed off: its sign-off says SIGNOFF
FAIL on setup and hold.** Since release 1.3, five faults of the RTL are
mended, the request table marks the values that a late response may still
carry, and its timeout marks last only while a message of their request can
still come under the rule of use, each with a test in the bench that fails
before the mend; the link and local port budgets of `dar_top` count from the
forwarded clock `dbg_clk_out`; shift mode times the registers behind the clock
gates; and the repair sessions map the timer's objects to the database
directly (section "After release 1.3"). Both partitions say SIGNOFF PASS on
the current bench (run "windows, partitions sign-off"). The top is laid out
again from the current RTL through its last repair and slew repair, with no
flat repair round (run "windows, top"), and its sign-off (run "windows, top
sign-off") misses setup at SS in func by 29.7 ps on 19 endpoints (from the
broadcast valid register through the allocator to an output's credit count),
the link and local outputs' hold against `dbg_clk_out` by up to 7.2 ps at FF,
and shift hold at FF by 1.4 ps on 11 endpoints, and the port registers' clock
skew is 61.5 ps against the 50 ps limit; the global route overflows at
two channel mouths (181 units) and the router leaves 3 violations at the east
partition's edge. The two items that the `signoff` command cannot judge on
ports that abut a partition pin stay open (tool rows, each with an own check
standing in). The layout of commit 82e1c93, before the window mend, passed every
sign-off item but the two tool rows (run "mends, seventh build, sign-off"); the flat
repair lists of its routes are kept in `eco/82e1c93` and serve only that
commit. `make signoff` as one command has not been run on the current commit;
its pieces were run one by one (section "After release 1.3").

Release 1.3 (commit 43ea614, run "release 1.3", `make signoff` from a clean
clone; see below), of the RTL and constraints before those changes, signs off
both partitions: `dar_link_ns` and `dar_link_ew`
say SIGNOFF PASS in both modes. **`dar_top` is not signed off.** Its sign-off
says SIGNOFF OPEN: it meets setup and hold in both modes at every corner, slew
and capacitance, routing, DRC, LVS, IR drop, clocks and the levels check, and
what stays open are two items that the `signoff` command cannot judge on ports
that abut a partition pin (tool rows, each with an own check standing in).
Flat timing across both levels, the project's own check, passes in every mode
and corner, complete, with 0 unannotated drivers. Release 1.3 has release
1.2's layouts, and release 1.2 is release 1.1 with one more stage at the top,
a flat repair on the routes, which cured release 1.1's flat-timing misses
(setup -19.6 ps at SS and hold -0.0 ps at FF on paths through partition pins).
Release 1.3 adds the bench's answers to the mutants that survived release
1.2's draw. The release section and the open items give the details.

<img src="doc/images/dar_top_routed.png" width="360" alt="dar_top, the current commit's layout (run windows, top), routed: metal M2 to M7 from the GDS">

## Targets and results

Every figure below is from release 1.3 (see below): `make signoff` from a
clean clone of commit 43ea614, whose RTL and constraints are those before the
mends. The figures of the current commit are in "After release 1.3". "Sign-off" is the
`signoff` command's run on the level named; "own checks" are the project's
checks that `make signoff` runs beside it (`make own-checks`).

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup at SS, func | no violation at 1.0 GHz | `dar_link_ns` +9.7 ps, `dar_link_ew` +5.0 ps; `dar_top` +4.8 ps (TNS 0), from the local request table's tag to the endpoint's pick | sign-off of each level |
| Hold at SS, TT and FF, both modes | no violation | `dar_link_ns` +10.0 ps, `dar_link_ew` +8.3 ps (at FF, the same in both modes); `dar_top` +5.0 ps at FF in both modes, +18.8 ps at SS | sign-off of each level |
| Setup at SS, shift | no violation at 100 MHz | partitions +213.8 ps and +195.9 ps; `dar_top` +276.1 ps | sign-off of each level |
| Flat timing across both levels | no violation | pass: complete in every mode and corner, 0 unannotated drivers; both levels flat: func setup +4.8 ps at SS (+7.5 ps through a partition pin), +107.3 ps at TT, +167.2 ps at FF, hold +10.1, +8.9 and +2.2 ps; shift setup +123.7 ps at SS, hold +5.0 ps at FF; partitions alone as in their sign-off (`runs/release_flat.txt`) | own checks, `make flat-timing` (`build/flat/summary.txt`) |
| Clock slew at TT | at most 60 ps | 17.1 ps (`ns`), 15.8 ps (`ew`), 21.9 ps (`dar_top`) | sign-off `clocks` |
| Registers on port paths | within 5% of the period (50 ps) of the mean arrival | 17.7 ps (`ns`) and 15.6 ps (`ew`) at SS in func; `dar_top` 32.0 ps at SS in func | sign-off `clocks` |
| Static IR drop | partition 1.0%, top 2.0% (together 3%) | 0.54% VDD and 0.53% VSS (`ns`), 0.49% and 0.48% (`ew`); `dar_top` 1.68% VDD and 1.87% VSS | sign-off `ir` |
| Static IR drop on VDDPLL | 2% | 0.16% | sign-off `ir` on `dar_top` |
| DRC and LVS | kit deck clean, LVS clean | partitions 0 DRC outside the 13 rules that stock blocks break, LVS pass; `dar_top` 0 DRC on the 89 of 441 windows the deck samples (67,010 markers in the 16 rules that stock blocks break not judged), LVS pass | sign-off `drc`, `lvs` |
| Router violations and overflow | none | partitions 0; `dar_top` 0 units of global-route overflow, 0 router violations | the flow's stage logs, sign-off `routing` |
| Starting and final utilization | 52% per partition at floorplan | 52.0% at floorplan; 66.1% (`ns`) and 66.4% (`ew`) at the end; `dar_top` 78.9% of its core with the partitions | own checks (floorplan), sign-off `placement` |
| Channels between partitions | at most 12 um | 11.28 to 11.35 um | own checks, top floorplan check on `6_final.odb` |
| SLVT share | at most 35% of cells | 0.3% (`ns`) and 0.4% (`ew`); `dar_top` 4.0% (2,940 of 74,039 cells) | own checks, floorplan checks on `6_final.odb` |
| PLL keep-out and supply isolation | clear, isolated | no cell and no shape below M7 within 5 um of the PLL, `VDDPLL` isolated | own checks, top floorplan check |
| Scan | every flop in a chain, shift through every chain | 4 chains of 521 per partition, 8 of 1,701 or 1,702 at the top; shift passes through all 24 chains on the three levels' final netlists | own checks, `make check-chains scan-shift` |
| Reset | no control output unknown after reset | none unknown, on the RTL and on the three levels' final netlists | own checks, `scripts/reset_sim.sh` |
| Link throughput | at least 1.0 flit per cycle | 1.000 flit per cycle on every link, at every level | sign-off `bench` (`test=workload`) |
| Latency | at most 13 cycles | 8 link to link, halt 9, at every level; the latency check on the RTL: 8 and 9 cycles | sign-off `bench`, own checks (`scripts/latency_check.sh`) |
| Cells | planned 12,400 per partition and 80,000 at the top (1.5 times each may stand) | 9,275 per partition and 60,912 at the top at synthesis; 74,039 placed at the top | sign-off `size` |
| Die area | at most 4,752 um2 per partition, 41,820 um2 at the top | 4,751.9 um2 per partition, 41,225 um2 at the top | sign-off `design` |
| Power | none set | 43.0 mW (`ns`) and 42.9 mW (`ew`); 237.1 mW at the top, the partitions counted at their own runs' figures (workload, TT) | sign-off `power` |
| Mutants | at least 85% caught, 70% in control | partition 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 100% of lines and 99.3% of branches; top 99.5% of lines and 99.1% of branches | sign-off `coverage` |

Figures marked as estimates rest on the SRAMs' typical-only Liberty (with a
10% derate). Sign-off times the top on the partitions' Liberty views; flat
timing across both levels is the project's own check.

## After release 1.3

The current commit differs from release 1.3 in the RTL, the constraints and
the flow (`runs/mends.rst`):

- RTL (commit b07d1a3): a request that the local ingress drops takes its
  credit, so its timeout answers it; a `dan_up` clear keeps the generation
  bits and marks the stamps that a late response may still carry, so no
  response from before a clear completes a later request, after any number of
  clears; a flit granted to a link output while the link was down is
  discarded; the endpoint drops a response that no output serves, also when
  it moves up from the spare register, and a broadcast from an origin of 12 to
  15 no longer stops it; `ready` that falls while `up` is high rises again
  only after `up` has been low for 8 edges. The request table (commit
  fcdfdcd) also marks the stamp of a credit that is freed after the endpoint
  has taken its ERR_RSP, for the kind of message that may still carry it (the
  real response or the ERR_RSP), so no response that comes after its
  request's ERR_RSP completes a later request, within the rule of use. A
  timeout mark (commit cf83140) lasts only while a message of its request
  can still come under the rule of use: it ends 2 * `REQ_TIME` to 2 *
  `REQ_TIME` + 15 cycles after its request took the credit, with `REQ_TIME`
  as it stood then, and a credit freed later is left unmarked, so timeouts
  alone drop no request and hold no ERR_RSP once no message of the timed-out
  request can come. doc/specification.rst and doc/interface.rst state each
  rule.
- Constraints: the `lnk_*`, `dan_*` and `trc_*` ports of `dar_top` count their
  budgets from the edge at `dbg_clk_out`, as the specification's limits now
  ask (`-clock dbg_clk_out`; in the flow's sessions with two corners loaded,
  `dbg_clk` at the port buffer's output, since OpenSTA mixes the corners in a
  generated clock's latency). The tree stage moves the port buffer of
  `dbg_clk_out` to the tree net that brings its edge nearest the registers'
  mean arrival. In shift, `test_mode` is no longer held at the clock gates'
  `SE` pins, through which OpenSTA passes no clock edge when `SE` is held at
  1, so the registers behind the gates are timed; flat timing fails on any
  register without a clock edge.
- Flow: the slew repair splits the loads of a driver that is already at the
  largest size of its family onto new buffers. The slew repair and the last
  repair's routing sessions map the timer's objects to the database directly, so names with bus indices no
  longer stop them (run "register names", `runs/drive_names.rst`); the
  partitions' global-route stage repairs in two rounds. The top's placement
  moves the endpoint's busy flags into a box of the centre beside the class
  arbiter (`flow/dar_top/place.tcl`; doc/flow.rst), since placed freely they
  filled the southwest channel's mouth, which overflowed. The top's flat
  repair stages (`5_flat` and `5_flat2`) apply change lists written on the
  routes they repair; the current routes have none yet, so the final stage
  follows the slew repair, and the two lists of commit 82e1c93's routes are
  kept in `eco/82e1c93` (`mk/top.mk`). The list's generator now adds a hold
  session at SS, leaves paths that end at an output port, and names each
  round's buffers apart, and the stage gives each new buffer and net the name
  that the list gives it. Flat timing finds its crossing paths among the
  endpoints' worst paths, since its search through every partition pin did
  not end in shift mode.
  The top's tree stage moves the port buffer of `dbg_clk_out` to the
  registers' mean before it settles the partitions' clock pins, and settles
  them with the link outputs' hold counted 30 ps tighter than the flow's
  constraints read it with two corners loaded, as sign-off's generated clock
  counts it, in two passes. The last repair counts the output budgets 20 ps
  tighter for the same reason, runs two rounds, and takes the wires off the
  nets that the router left in violation on each round's input (run
  "forwarded clock, reading", `runs/mends.rst`).
- Bench: the timeout cases read a forwarded head under an `if`, since
  Verilator evaluates both arms of a wide conditional and its read of a
  missing key adds the key with the simulator's initial value, which the
  gate-level runs set to ones or at random. The timeout cases follow the
  marks' windows: two timeouts in a row on one credit leave the next request,
  sent once the first request's window has closed, free to go out with the
  first one's value (it fails on the table before the window mend, run
  "windows, bench on the old table"); a window keeps the `REQ_TIME` of its own
  request; and a timeout beside an open window marks only its own value (run
  "mutant 10, bench").

| Item | Figure | Run |
|---|---|---|
| Bench on release 1.3's RTL | 5 of 12 runs fail, each on a new test | "mends, bench before" |
| Bench on the table before the window mend | `test=timeouts` and `test=config` fail on the two-timeouts case (request 36 does not leave on `lnk_e_tx`, `DROP_COUNT_L` reads 1) | "windows, bench on the old table" |
| Bench, coverage, mutants and gate-level simulation | pass at every level; mutants top 28 of 30 and 19 of 20 (survivors 4, 10 and 102), partitions 29 of 30 and 20 of 20; coverage top 99.4% of lines and 99.0% of branches, partitions 100% and 99.3%; gate-level simulation passes every run on the synthesized and final netlists of all three levels | "windows, top sign-off" and "windows, partitions sign-off" |
| `dar_link_ns` | SIGNOFF PASS, 28 passed, laid out again with the same result as before; setup at SS +17.3 ps in func and +425.6 ps in shift; hold +8.2 ps at FF and +32.5 ps at SS in both modes; IR drop 0.54%; 13,970 cells, utilization 65.6% | "windows, partitions sign-off" |
| `dar_link_ew` | SIGNOFF PASS, 28 passed, laid out again with other routes than before; setup at SS +9.4 ps in func and +404.9 ps in shift; hold +8.8 ps at FF and +36.9 ps at SS in both modes; IR drop 0.49%; 14,192 cells, utilization 66.2% | "windows, partitions sign-off" |
| `dar_top` | routed to GDS with no flat repair round; SIGNOFF FAIL, 25 passed: setup at SS -29.7 ps in func (19 endpoints), +148.0 ps at TT, +213.2 ps at FF, +261.9 ps at SS in shift; hold +5.6 ps at SS, +10.4 ps at TT, +3.2 ps at FF in func and -1.4 ps at FF in shift (11 endpoints); the outputs' hold against `dbg_clk_out` -2.1 ps at SS and -7.2 ps at FF; port skew 61.5 ps (limit 50); 3 router violations; DRC, LVS, equivalence, crossings, IR drop 1.77%, gate-level simulation 24 of 24, levels and goals pass; power 237.7 mW, 77,809 cells, utilization 80.4%; figures recorded in `runs/signoff.csv` | "windows, top" and "windows, top sign-off" (`runs/mends.rst`) |
| `.ci/run` on a clean clone of 0ac1ac1, empty HOME | 18 passed, 0 failed, 798 s; the later commits change only the README, doc/verification.rst and the run records | "windows, CI" |
| `make model` | both models pass with the same states as before, all seven mutants fail as they must, 126 s | "mends, own checks before the top" |

On the current commit, `make signoff`'s pieces were run one by one on one
build folder, laid out from empty: the sign-off of every level (runs
"windows, partitions sign-off" and "windows, top sign-off") and flat timing
(run "windows, top, flat", which fails as listed below). The other own checks,
the hand-off views and their checks were not run on this layout; their last
runs are on commit 82e1c93's layout (runs "mends, seventh build, own checks"
and "mends, seventh build, hand-off"). Not run: `make signoff` as one command,
and `signoff run --release`.

## Release 1.3

Release 1.3 is commit 43ea614: release 1.2 with the bench's answers to the
mutants that survived release 1.2's draw (doc/verification.rst, Mutants;
runs "mutant tests, 432f089", `runs/dar_top_rtl.rst`), with the RTL,
constraints, flow and layouts unchanged. Five more mutants are caught: at the
top the payload bit of ERR_RSP that the specification sets to 0, the reset
synchronizer's asynchronous reset in capture mode, and the west queue's bypass
beside a waiting abort tail; in the partition the drop count's saturation and
the trace queue's empty flag, which had been taken for equivalent and is not.
Run "release 1.3" is `make signoff SIGNOFF_CORES=12` from a clean clone of
43ea614, with an empty HOME, from 20:52 to 22:08 UTC on 2026-12-23, with the
build folder seeded from main's working build in the same way as release 1.2
(`make dar_link_ns dar_link_ew dar_top` ran no stage), beside a CI run of
the same commit (18 passed, 1,109 s). It gave release 1.2's figures, with the
function checks on the new bench: the partitions SIGNOFF PASS, `dar_top`
SIGNOFF OPEN on the same two tool rows, every own check passing and each
caught on its broken input.

Release 1.2 is commit 398472a: release 1.1 with the top's flat repair on the
routes (stage `5_flat`, `flow/dar_top/flat.tcl`; doc/flow.rst, Flat repair on
the routes; records in `runs/flat_eco.rst`). Run "release 1.2" is `make
signoff SIGNOFF_CORES=14` from a clean clone of 398472a, with an empty HOME,
started at 17:46 UTC on 2026-12-23, with the build folder seeded from main's
working build of the same stages: `make dar_link_ns dar_link_ew dar_top` in
the clone, which compares each stage's inputs by content, printed nothing and
ran no stage, so the run consisted of the three levels' `signoff run`, `make
own-checks` and `make own-checks-bad`. The partitions' stages are release
1.1's; the top's stages up to the slew repair are release 1.1's, and its flat
repair, final stage and GDS were made on main from the same committed files
(run "flat repair"). `make signoff` ended at 19:05 UTC with exit status 0:
each sign-off run gave its verdict, every own check passed, and each own check
was caught on its broken input. The lock check reads N/A in this run, since
the clone lies outside the project's workspace and finds no lock to compare;
it passes on the working tree (run "flat repair, sign-off"). `signoff run
--release`, whose bars let no item stay open, was not run, since items stay
open.

The flat repair's change list, `flow/dar_top/flat_eco.txt`, is generated by
`scripts/flat_eco.sh` from the flat timing of release 1.1's three routed
levels (run "flat eco list") and committed with its generator: nine of the
top's cells on the paths that cross a partition or reach a port are sized up
(the port enable's buffers into the partitions, the `scan_in` input buffers
and `u_clock_reset/cfg_enable`), and 163 `BUFx2_ASAP7_75t_R` are put ahead of
the top's loads of paths under 4 ps of hold at FF flat. The stage applies the
list on the slew repair's routes and routes only the changed nets again: 172
cells changed and 283 nets routed again, 0 router violations, 0 pins over a
slew or capacitance limit on the new routes, 74,039 cells placed at the top
(release 1.1: 73,876). `make` applies the committed list; it does not choose
it again, and the stage stops on a list that no longer matches the layout.
Two lists were built before this one and are not in the flow: one that also
took smaller sizes, and one that sized every path under the target, which
cured the crossing paths and hold flat but brought the top's own
`u_endpoint/u_busy/u_pick` paths to -16.4 ps at SS, since the sized drivers'
nets were routed again longer (runs "flat repair, first list" and "flat
repair, all paths").

| Level | Sign-off verdict | func | shift |
|---|---|---|---|
| `dar_link_ns` | SIGNOFF PASS | setup +9.7 ps (SS), hold +10.0 ps (FF) | setup +213.8 ps (SS), hold +10.0 ps (FF) |
| `dar_link_ew` | SIGNOFF PASS | setup +5.0 ps (SS), hold +8.3 ps (FF) | setup +195.9 ps (SS), hold +8.3 ps (FF) |
| `dar_top` | SIGNOFF OPEN (not signed off): only the two tool rows | setup +4.8 ps (SS), hold +5.0 ps (FF) | setup +276.1 ps (SS), hold +5.0 ps (FF) |

The table gives run "release 1.3", whose slack equals release 1.2's.
`runs/release_signoff.txt` gives each level's slack at every mode and corner
and its other figures, written by `scripts/release_figures.py` from the three
runs' reports of release 1.3; `runs/release_flat.txt` is the summary of flat
timing in release 1.2 (release 1.3's equals it in every slack).

Own checks of release 1.3, on the final databases and netlists:

| Check | Result |
|---|---|
| Floorplan, both partitions | pass: utilization 52.0% at floorplan, 66.1% and 66.4% at the end, SLVT 0.3% and 0.4%, macros, pin edges, signals up to M6, M6 reserve bands, scan |
| Floorplan, top | pass: channels 11.28 to 11.35 um, notches, 1,064 of 1,064 abutted ports, no cell and no shape below M7 within 5 um of the PLL, `VDDPLL` isolated, SLVT 4.0% (2,940 of 74,039), 57.5% of the area outside the blocks, signals up to M7 |
| Chains | pass: 4 chains of 521 flops in each partition, 8 of 1,701 or 1,702 at the top |
| Scan shift | pass: 24 chains through the three levels' final netlists |
| Flat timing across both levels | pass: complete in every mode and corner, 0 unannotated drivers; func setup +4.8 ps at SS (+7.5 ps through a partition pin), hold +2.2 ps at FF; shift setup +123.7 ps at SS, hold +5.0 ps at FF |
| Reset simulation, RTL and final netlists | pass: no control output unknown after reset, on the RTL and on the three levels' final netlists |
| Latency | pass: 8 cycles link to link and halt 9 on the RTL, limit 13 |
| Each check on a broken input | caught, each: floorplan of a partition and of the top, chains, scan shift, flat timing (four faults), the bench's reset gate, reset simulation and latency |

Signed off: `dar_link_ns` and `dar_link_ew`. Open: `dar_top` (the two tool
rows) and the items below.

Earlier releases: release 1.1 (commit 1fec508, run "release 1.1", `make
signoff SIGNOFF_CORES=7` from a clean clone seeded in the same way, 06:22 to
08:00 UTC on 2026-12-23) was release 1.0 with the top's slew repair on the
routes (stage `5_drive`, `flow/dar_top/slew.tcl`; its routing session and
check were made once on main, the check run by hand on the routed database
after a Tcl error in its script, runs/README.rst, run "slew repair"), and gave the same
partition figures and the same top verdict, with top setup +4.8, +135.9 and
+197.9 ps and hold +16.7, +10.5 and +5.0 ps at SS, TT and FF in func, shift
setup +250.8 ps at SS, and flat timing failing: setup -19.6 ps at SS in func
(12 endpoints, from the top's port enable through the west partition to
`lnk_w_ready` and from `scan_in` to scan inputs in the partitions) and hold
-0.0 ps at FF (1 endpoint). Release 1.0 (commit 43a7b04, run "release 1.0",
`runs/release.rst`) was `make -j2 signoff` from a clean clone with an empty
build folder, from 15:39 to 21:49 UTC on 2026-12-22, and gave release 1.1's
figures except the top's two slew misses at SS and its setup slack at TT and
FF (+135.7 and +197.8 ps).

## Open items

The misses that sign-off tracks are in `signoff/pending`, each with its figure
and cause. The two rows that start with `tool:` each have an own check standing in:
the 1,064 top ports that lie on a partition pin count as unbuffered (the top
floorplan check's `feedthrough` item stands in, 1,064 of 1,064 on the release
layout) and as without parasitics (flat timing, which annotates them as
abutments, stands in, with 0 unannotated drivers). Both were tried again on
the release layouts, in release 1.0, once more after it (run "tool rows
again", `runs/README.rst`), in release 1.1 and in release 1.2, and the
command reads them as before. Release 1.0's slew row is gone: the slew repair on the routes cured
both pins (`u_switch/u_xbar/_13297_/B` 0.358 ns and `_19463_/Y` 0.321 ns at
SS in release 1.0), and sign-off's electrical check passes its slew and
capacitance items in releases 1.1 and 1.2. Beyond them:

- The top of the current commit is not closed (run "windows, top sign-off"; `signoff/pending`, rows `dar_top:slack`, `dar_top:clocks`, `dar_top:routing`): setup at SS misses by 29.7 ps from the broadcast valid register through the allocator to an output's credit count, where the last repair's second round estimated +5.0 ps before routing its changes and read -29.7 ps after; the outputs' hold against `dbg_clk_out` misses by up to 7.2 ps at FF and shift hold by 1.4 ps; the local egress's trace registers stand 61.5 ps from the port registers' mean clock arrival (limit 50 ps); and the router leaves 3 violations against the east partition's edge in the northeast mouth. No flat repair list is written for these routes (its generator was stopped in its setup session, run "windows, flat list"). Flat timing of both levels on the same layout (run "windows, top, flat") misses setup at SS by 29.7 ps, hold in func by up to 13.4 ps and in shift by up to 18.6 ps at FF (row `flat_timing`). The global route overflows by 181 units at the northeast mouth and, since the request table grew, the southeast one (row `route_overflow`); a box that keeps the merge table and the local port's logic out of the mouths is not built. The layout of commit 82e1c93 met every sign-off item but the tool rows with two flat repair rounds (run "mends, seventh build, sign-off"), and its lists are kept in `eco/82e1c93`.
- Mutant 10 of the top's draw survives (doc/verification.rst, Mutants): it removes credit 14's real-response mark on value 1 on any response with `seq[0]` 1, and the bench's timeout cases mark only credits 6 to 9. No case reaches the removal of a mark for the ERR_RSP by a late ERR_RSP (`dar_req_table.sv:252`, the one branch of the table that coverage lists).
- Flat timing of both levels passes in release 1.2 only through the top's flat repair, a change list chosen on flat timing of release 1.1's routes, where flat timing missed setup by 19.6 ps at SS in func on 12 endpoints (from the top's port enable `u_clock_reset/cfg_enable` through the west partition to `lnk_w_ready`, and from `scan_in` to scan inputs in the partitions) and hold by less than 0.1 ps at FF on 1 endpoint (a partition's queue output into a crossbar skid register), while sign-off on the partitions' Liberty views met both (run "release 1.1"). The list is chosen by a script outside the build, so a change upstream of the top's last stages needs `scripts/flat_eco.sh` run again, and the stage stops on a list that no longer matches the layout. Sign-off's timing of the top on the views and flat timing agree only after the repair; the lasting cure is the revision of the budgets below.
- The cause is in the partitions' timing views (run "views at the budget", `runs/views.rst`). `write_timing_model` gives each input pin one scalar setup and hold value, taken at the transition that the session sets there, and release 1.0's views were written at an ideal edge while the top leaves 374 of the 713 partition inputs that it drives over 80 ps at SS, up to 358 ps: `dar_link_ns`'s view asks about 38 ps more setup at 150 ps than at an ideal edge. And a view's clock-to-output arc carries the partition's late delay, which the top's early derate shortens for hold: alone, the partition's early analysis of its outputs arrived at 0.879 to 1.0 times the view's arcs at FF. A revision of the budgets follows from it: the partitions closed and characterised with an 80 ps transition budget at the inputs that the top drives (the die's 20 ps driver transition at the link inputs), published as each pin's `max_transition`, so that the top's repairs and sign-off hold the top to it (sign-off itself keeps reading the specification's `BUFx4` driver at the partition's inputs, as its `sdc` check asks), the partitions' arcs derated 0.90 early at the top, and each partition's clock pin aimed with its registers' mean clock insertion, which its view publishes, in place of the view's `max_clock_tree_path` (the latest register: 211.5 ps against a mean of about 160 ps at SS). On release 1.0's layout, timed with such views, setup at SS reads -5.9 ps and 375 partition pins are over 80 ps, and hold at FF -3.4 ps with the 0.90 derate; the revision changes both partitions' constraints and views and so every stage of both levels, and is not in this release.
- A drive repair of the partitions' input transitions on the routed top, without the views' budget, was tried after release 1.0 (run "drive repair" and the round after it, `runs/drive.rst`): it sized 339 drivers and met setup (+5.6 ps) and hold (+5.0 ps) on the flow's extraction after one more round of the last repair, but its final layout (run "drive trial, final") had 12 pins over the slew limit at SS (up to 0.395 ns, crossbar registers' `QN` pins and the sized inverters' inputs) and 2 router markers on `cfg_enable` (spacing on M6 to the routing blockage over `u_link_w`, found again by sign-off's `routing` alone in run "fix, first round, routing" and not cleared by new global routes around them), and flat timing improved only to -17.4 ps setup at SS (8 endpoints) with hold +2.1 ps at FF (run "drive trial, flat", `runs/drive_flat.txt`). It is not in the flow; its stage, now with a check of the limits after its routing, serves the top's slew repair. The repair sessions on the routes (the last repair, the drive repair and its round after) repeat part of each other's code, which is to be shared.
- The last repair's router stops on DRT-1231 (no access point) on SI pins of untouched registers when it meets routes laid in an earlier session; the stage takes the pin's net off and routes again in a new session, which took five sessions of about 30 minutes in release 1.0. The cause in the router is not found.
- The top's SRAMs are clocked at 574 to 589 ps against the top registers' mean of 532.0 ps at SS, later by about 50 ps, and the partitions' registers at means of 471.2 to 489.3 ps, earlier by 43 to 61 ps (run "release 1.2", flat timing, `runs/release_flat.txt`; 531.5 ps and 42 to 60 ps in release 1.1). The partitions' port budgets count from their own mean arrival and the top's link ports from `dbg_clk_out`, whose edge the flow aligns with the top registers' mean, so a path from a die link pin into a partition loses that much of its share: on the trial build of the revised budgets, the path from `lnk_n_up` straight to `u_link_n`'s pin read -29.8 ps at global route (run "budgets, first top", `runs/views.rst`).
- Flattening the top before the gate mapper removes 10% of its cells (run "inverter folding", runs/dar_top_size.rst); it is not in the flow yet.
- Three mutants survive, listed in doc/verification.rst with their reasons: at the top the local trace queue's read-ahead condition and in the partition the control queue's direct path, each of which only makes a flit leave later, in order and intact, under contention, whose timing the specification leaves free; and at the top the reset of one credit counter, which changes no reachable state, since the partition's own reset holds the link down for longer. The new checks of mutants 100 and 109 find the fault only by the end-of-run checks (lost flits, an open packet), not in the cycle in which it happens.
- Reading the RTL against its documents found four weaknesses, which stand: an abort tail is counted as a drop again at every later router, since the ingress does not look at its abort bit (`dar_ingress.sv`); `DROP_COUNT_L` and `LATE_COUNT` lose counts in bursts longer than their 15-deep backlog (80 events read 55 in a directed simulation); a merge entry clears the owed bit of whichever port a response arrives on, so a reply detoured around a link that went down after the broadcast can clear the wrong bit and the parent reports a timeout although every die answered (`dar_merge_table.sv`); and `src_die` is not checked at the ingress, so a HALT with `src_die` 12 to 15 is carried out and its merged response is dropped at the top row, and its requester times out (doc/specification.rst, Broadcast unit). doc/interface.rst gives the behaviour as built.
- The mends after release 1.3 leave these weaknesses, found while making them: a request head that reaches `dan_rx` while a packet is still open is lost with that packet and does not take its credit (doc/specification.rst says so); the bench learns the generation bit after every `rst_n`, and wherever its reference cannot tell whether a mark is set (a request that may have been held, an ERR_RSP that may have been taken), rather than predicting it; the models' request scenario has no stale marks (doc/models.rst, decision 9); the test of a head granted to a link output while the link is down catches the fault at only some of its six offsets; the local ports can be neither forced down nor lost, so the rule that `ready` rises only after `up` has been low for 8 edges is checked there by the bench's monitor alone.
- Sign-off times the top on the partitions' Liberty views, and the partitions' own figures rest on the SRAMs' typical-only Liberty with a 10% derate: estimates.
- With two or more links down, delivery and freedom from deadlock are not claimed. A Y link down drops the packets whose destination lies in that column on the far side.
- A response older than twice `REQ_TIME` can complete a later request on the same credit (one generation bit), which the specification states as a rule of use.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD with OpenSTA (`sta`),
Icarus Verilog, Verilator, Python 3, KLayout (with its Python module), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (its
KLayout technology and stream scripts are used where they lie), the
`signoff` command, which is the project's sign-off, and Rumur for
`make model`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: what CI runs (see below) |
| `make` | every level to GDS, and the partitions' abstract and timing views |
| `make LEVEL-STAGE` | one level (`dar_link_ns`, `dar_link_ew`, `dar_top`) through a stage: `synth`, `floorplan`, `pdn`, `scan`, `gpl`, `dpl`, `chains`, `cts`, `grt`, `route`, `eco` (the last repair on the routes, in rounds, for a level that names one, as the top does), `final`, `gds`, `views` |
| `make handoff` | the top's hand-off views in `build/handoff/`: LEF abstract, Liberty for each mode and corner, a stand-alone SDC for each mode, netlist, SPEF, GDS and the PLL's views |
| `make handoff-check` | reads the hand-off views back in a fresh session and times the block's ports against the hand-off SDC (`handoff-check-bad` on broken copies, which must fail) |
| `make doc/images/dar_top_congestion.png` | the top's global-route overflow over its layout, to judge before detailed routing |
| `make dar_top-bumps` | the top's bump feed points for sign-off (`signoff/dar_top_bumps.toml` is a copy) |
| `make signoff` | every level from a clean build to GDS, `signoff run` on each, and the project's own checks with their broken inputs |
| `make own-checks` | floorplan, SLVT and utilization on the final databases, chains, scan shift, flat timing, reset simulation and latency; every step runs, and the failing ones are listed at the end |
| `make own-checks-bad` | each own check, and the bench's reset-gate assertion (`bench-reset-gate-bad`), on a broken input that must fail |
| `make images` | the layout pictures in `doc/images/`: each level at detailed placement, and routed (metal M2 to M7 from its GDS, `scripts/routed_image.py`) |
| `make dar_top.drive=flow/dar_top/drive.tcl dar_top.fix=1 build/dar_top/6_final.gds` | the top with the drive repair trial and the round after it (not the flow's top; `runs/drive.rst`) |
| `tests/cases/drive/register_names.sh` | the slew repair's sessions on a copy of `dar_link_ns`'s routes with the slew limit lowered, so that register outputs with bus indices are over it (outside CI; `runs/drive_names.rst`) |
| `python3 scripts/release_figures.py` | each level's sign-off verdict, misses, slack by mode and corner and other figures, from `build/signoff/*/report.json` (`runs/release_signoff.txt` is its output on release 1.2) |
| `make model` | both models pass with the same states as before, all seven mutants fail as they must, 126 s | "mends, own checks before the top" |
| `python3 model/dar_model.py check` | routing, delivery and CRC checks of the reference model |
| `python3 scripts/designs.py` | rewrites the generated `designs/*.json` from `rtl/files.f`, `tb/files.f` and `tb/runs.txt` |

`make ci` runs the reference model, `signoff run --only
lock,design,bench,mutants,coverage` on `dar_link` (both variants) and
`dar_top`, the partition flow through scan stitching with its floorplan,
chain and constraint checks, the four-state reset simulation, each check also
on a broken input that must fail, the synthesis of `dar_link_ew` and
`dar_top`, and `signoff run --early` on every level. It prints `N passed, N
failed` on its last line, and takes about 13 minutes.

Sign-off's checks are not run in CI beyond these: a partition takes about 25
minutes to GDS with five threads and sign-off another 15.

## Outlines and RTL

The RTL was frozen at commit 0914718, and changed twice since. At commit
b07d1a3 five faults were mended, each with a test in the bench that fails
before the mend (doc/verification.rst, `runs/mends.rst`): a request dropped by
the route takes its credit, so its timeout answers it; a response from before
a `dan_up` clear never completes a later request; a flit granted to a link
output while it was down is discarded; the endpoint drops a response that no
output serves, also from its spare register; and `ready` that falls while `up`
is high waits for `up` to be low for 8 edges. At commit fe7b366, each change
with its reason from a sign-off report: each local queue
registers its read data in its own notch and feeds its own skid buffer, and
the crossbar's local output is registered at the centre (setup -308.4 ps at
the old merge register), the endpoint's output arbiter no longer serves the
endpoint itself (its grant was constant 0 on 129 crossbar inputs, with a slew
of 2.06 ns), and the endpoint's head register keeps the response record, with
the constant fields driven at its output (four constant flops that paired with
no RTL register). The bench, coverage and mutants pass on it (run "function
checks, 25b9b92"), and sign-off's `rtl` check proves the top's synthesized
netlist register by register (run "register pairing"). The outlines as built:

| Level | Die (um) | Core (um) |
|---|---|---|
| `dar_link_ns` | 90.72 x 52.38 | 88.56 x 50.22 at (1.08, 1.08) |
| `dar_link_ew` | 52.38 x 90.72 | 50.22 x 88.56 at (1.08, 1.08) |
| `dar_top` | 203.04 x 203.04 | 203.04 x 203.04 at (0, 0), rows 1.08 um inside |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | behaviour, routing, credits, broadcast, resets, pipeline, clocks, scan |
| [doc/interface.rst](doc/interface.rst) | ports, transfer rules, register map, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | reference model and Murphi models |
| [doc/verification.rst](doc/verification.rst) | testbench, runs, misses and the project's own checks |
| [doc/budgets.rst](doc/budgets.rst) | port budgets of the partition, and where they disagree with the top |
| [doc/integration.rst](doc/integration.rst) | integration notes for the die: pins, bumps, keep-out, clocks, reset, scan, hand-off views and open misses |
| [doc/flow.rst](doc/flow.rst) | the flow's stages, clock tree, routing, GDS, and how a level plugs in |
| [runs/](runs/) | table of runs and a record of each run that decided something |

