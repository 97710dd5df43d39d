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

<img src="doc/images/dar_top.png" width="360" alt="dar_top, fifth pass, routed: the four partitions in a pinwheel, the PLL in the northwest corner with its keep-out, the local port's SRAMs in the two southern notches and part of the endpoint in the northeast notch">

The design is not signed off, although both partitions are. Their sign-off
runs (run "shared leaves step, sign-off", [runs/](runs/README.rst)) say
SIGNOFF PASS in both modes. The top's last sign-off run is that of its fifth
pass (run "top fifth pass, sign-off"), which finished from its detailed routes
and misses setup by 36.9 ps at SS, hold by up to 6.6 ps at FF and slew on 13
pins. The last repair on the routes is now in the top's flow, in rounds
(runs/eco.rst). A release build from a clean clone (commit de15a84, resumed
once after its detailed route was killed for lack of memory) took the top
through two rounds of it with 0 router violations, ending at setup +4.8 ps and
hold +5.0 ps on the flow's extraction, but had not reached `signoff run` when
the session ended. No release `make signoff` has finished, so every figure
below is from the runs it names, not from a release run.

## Targets and results

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup at SS, func | no violation at 1.0 GHz | `dar_link_ns` +9.7 ps, `dar_link_ew` +5.0 ps; `dar_top` -36.9 ps on 48 endpoints (TNS -334.9 ps), from the endpoint's busy flags to its pick register, with no last repair on the routes | sign-off, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" ([runs/](runs/README.rst)) |
| Hold at SS, TT and FF, both modes | no violation | partitions +10.0 ps (`ns`) and +8.3 ps (`ew`) at FF, worst of both modes; `dar_top` -1.8 ps in func and -6.6 ps in shift at FF (8 and 33 endpoints, the local port's `dan` receive registers), -0.6 ps in shift at SS | sign-off, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" |
| Setup at SS, shift | no violation at 100 MHz | partitions +213.8 ps and +195.9 ps; `dar_top` +222.6 ps, the `rst_n` output budget included | sign-off, same runs |
| Flat timing across both levels | no violation | complete in every mode and corner, 0 unannotated drivers; partitions alone pass; both levels flat: setup -38.2 ps at SS in func, hold -9.5 ps at FF in func (122 endpoints) and -14.5 ps at SS in shift; through a partition pin -22.8 ps setup and -3.7 ps hold | `make flat-timing` (`build/flat/summary.txt`), run "top fifth pass, flat" |
| Clock slew at TT | at most 60 ps | 17.1 ps (`ns`), 15.8 ps (`ew`), 21.4 ps (`dar_top`) | sign-off `clocks`, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" |
| Registers on port paths | within 5% of the period or 30 ps of the mean arrival | 17.7 ps (`ns`) and 15.8 ps (`ew`) at SS; `dar_top` 32.2 ps at SS in func, within the 50 ps that 5% of the period gives | sign-off `clocks`, same runs |
| Clock insertion and skew | own measurement | partitions 182.5 and 190.3 ps mean at SS; top registers 499.5 to 562.7 ps at SS (spread 63 ps, was 138 ps on the fourth pass's global routes), its SRAMs 573 to 588 ps, the partitions' registers 432 to 522 ps | flat timing's clock table, run "top fifth pass, flat" |
| Static IR drop | partition 1.0%, top 2.0% (together 3%) | 0.54% VDD and 0.53% VSS (`ns`), 0.49% and 0.48% (`ew`); `dar_top` 1.68% VDD and 1.87% VSS | sign-off `ir`, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" |
| Static IR drop on VDDPLL | 2% | 0.16% | sign-off `ir`, run "top fifth pass, sign-off" |
| DRC and LVS | kit deck clean, LVS clean | partitions: 0 DRC outside the 13 rules that stock blocks break, LVS pass; `dar_top`: 0 DRC on the 89 of 441 windows the deck samples (67,014 markers in the stock blocks' 16 rules not judged), LVS pass | sign-off `drc`, `lvs`, same runs |
| Router violations and overflow | none | partitions 0; `dar_top` 0 units of global-route overflow and 0 router violations | runs "top fifth pass" (stage log) and "top fifth pass, sign-off" |
| Starting and final utilization | 52% per partition at floorplan | 52.0% at floorplan; 66.1% (`ns`), 66.4% (`ew`) at the end; top 78.8% of its core with the partitions | `make check-floorplan` and sign-off `placement`, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" |
| Channels between partitions | at most 12 um | 11.28 to 11.35 um | top floorplan check on the final layout, run "top fifth pass" |
| SLVT share | at most 35% of cells | 0.3% (`ns`) and 0.4% (`ew`); top 4.0% | floorplan checks on the final layouts, same runs |
| PLL keep-out and supply isolation | clear, isolated | no cell and no shape below M7 within 5 um of the PLL, `VDDPLL` isolated | top floorplan check on the final layout, run "top fifth pass" |
| Scan | every flop in a chain, shift through every chain | 4 chains of 521 per partition; shift passes on the three levels' final netlists, 24 chains | `make check-chains`, `make scan-shift`, run "top fifth pass" |
| Reset | no control output unknown after reset | none unknown on the current RTL, and on the final netlists of the three levels | `scripts/reset_sim.sh`, run "top fifth pass" |
| Link throughput | at least 1.0 flit per cycle | 1.000 on every link; local port 1.002 in and 1.000 out | bench `test=workload`, run "function checks, 25b9b92"; sign-off `bench`, run "top fifth pass, sign-off" |
| Latency | at most 13 cycles | 8 link to link, 9 to the local port, halt 9 | run "latency check, fe7b366" (`scripts/latency_check.sh`), and sign-off `bench`, run "top fifth pass, sign-off" |
| Cells | planned 12,400 per partition and 80,000 at the top (1.5 times each may stand) | 9,275 per partition and 60,912 at the top at synthesis; 73,452 placed at the top, 94,945 over all levels | sign-off `size`, runs "shared leaves step, sign-off" and "top fifth pass, sign-off" |
| Die area | at most 4,752 um2 per partition, 41,820 um2 at the top | 4,751.9 um2 per partition, 41,225 um2 at the top | sign-off `design`, same runs; outlines below |
| Power | none set | 43.0 mW (`ns`) and 42.9 mW (`ew`); 236.9 mW at the top, the partitions counted at their own runs' figures (workload, TT) | sign-off `power`, same runs |
| Mutants | at least 85% caught, 70% in control | top 27 of 30 and 18 of 20, partition 29 of 30 and 18 of 20 | sign-off `mutants`, same runs |
| Coverage | 90% of lines and branches | top 99.5% of lines and 99.1% of branches; passes on every level | sign-off `coverage`, same runs |

Figures marked as estimates rest on the SRAMs' typical-only Liberty (with a
10% derate). Sign-off times the top on the partitions' Liberty views; flat
timing across both levels is the project's own check.

## Outlines and RTL

The RTL was frozen at commit 0914718, and changed once since, at commit
fe7b366, each change with its reason from a sign-off report: each local queue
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
| `make own-checks` | floorplan, SLVT and utilization on the final databases, chains, scan shift, flat timing, reset simulation and latency |
| `make own-checks-bad` | each own check, and the bench's reset-gate assertion (`bench-reset-gate-bad`), on a broken input that must fail |
| `make images` | the layout pictures in `doc/images/` |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `python3 model/dar_model.py check` | routing, delivery and CRC checks of the reference model |
| `python3 scripts/designs.py` | rewrites the generated `designs/*.json` from `rtl/files.f`, `tb/files.f` and `tb/runs.txt` |

`make ci` runs the reference model, `signoff run --only
lock,design,bench,mutants,coverage` on `dar_link` (both variants) and
`dar_top`, the partition flow through scan stitching with its floorplan,
chain and constraint checks, the four-state reset simulation, each check also
on a broken input that must fail, the synthesis of `dar_link_ew` and
`dar_top`, and `signoff run --early` on every level. It prints `N passed, N
failed` on its last line, and takes about 12 minutes.

Sign-off's checks are not run in CI beyond these: a partition takes about 25
minutes to GDS with five threads and sign-off another 15.

## Open items

The misses that sign-off tracks are in `signoff/pending`, each with its figure
and cause, all from run "top fifth pass, sign-off". Two of its rows start with
`tool:`, each with an own check standing in: the 1,064 top ports that lie on a
partition pin count as unbuffered (the top floorplan check's `feedthrough`
item stands in) and as without parasitics (flat timing, which annotates them
as abutments, stands in). Beyond them:

- The top's SRAMs are clocked at 573 to 588 ps against the registers' mean of 531 ps at SS (run "top fifth pass, flat"), later than the registers by about 45 ps.
- Flat timing of both levels misses hold by 9.5 ps at FF on 122 endpoints, where sign-off on the partitions' Liberty views finds 1.8 ps, and through the partition pins it misses setup by 22.8 ps and hold by 3.7 ps; doc/budgets.rst gives the two budgets that disagree between the levels (the port enable to the link outputs, and hold on the crossbar outputs) and their revision, which is not yet in the SDCs. The partitions' clock pins now settle where their abutted ports have the most hold slack, 10 to 16 ps ahead of the slow-corner target (run "top fifth pass").
- Flattening the top before the gate mapper removes 10% of its cells (run "inverter folding", runs/dar_top_size.rst); it is not in the flow yet.
- Mutants that survive are listed in doc/verification.rst with their reasons, and none of them has a test that catches it. At the top, two (the local queue's read-ahead condition and the west queue's bypass) act only under contention whose timing the specification leaves free, one sets a payload bit that the specification does not define, one (the credit counter's reset) is masked by a flag that every reset sets anyway, and one (`arst_n` stuck at 1 in `dar_clock_reset.sv`) shows only in shift mode, in which the bench does not reset.
- Reading the RTL against its documents found four weaknesses, not fixed since the RTL is frozen for this release: an abort tail is counted as a drop again at every later router, since the ingress does not look at its abort bit (`dar_ingress.sv`); `DROP_COUNT_L` and `LATE_COUNT` lose counts in bursts longer than their 15-deep backlog (80 events read 55 in a directed simulation); a merge entry clears the owed bit of whichever port a response arrives on, so a reply detoured around a link that went down after the broadcast can clear the wrong bit and the parent reports a timeout although every die answered (`dar_merge_table.sv`); and `src_die` is not checked at the ingress, so a HALT with `src_die` 12 to 15 opens a merge entry whose response cannot be routed (`dar_endpoint.sv`). doc/interface.rst gives the behaviour as built.
- Sign-off times the top on the partitions' Liberty views, and the partitions' own figures rest on the SRAMs' typical-only Liberty with a 10% derate: estimates.
- With two or more links down, delivery and freedom from deadlock are not claimed. A Y link down drops the packets whose destination lies in that column on the far side.
- A response older than twice `REQ_TIME` can complete a later request on the same credit (one generation bit), which the specification states as a rule of use.
