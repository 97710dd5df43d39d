# top level on the partitions' abstracts
LEVELS += dar_top
TOP_VIEWS := build/dar_link_ns/views/dar_link_ns.lef build/dar_link_ew/views/dar_link_ew.lef
TOP_VIEW_LIBS := $(foreach master,dar_link_ns dar_link_ew,$(foreach corner,ss tt ff,build/$(master)/views/$(master)_$(corner).lib))
TOP_PLL := views/dar_pll.lef views/dar_pll_ss.lib views/dar_pll_tt.lib views/dar_pll_ff.lib

dar_top.settings := flow/dar_top/settings.tcl
dar_top.threads := 12
dar_top.synth := $(TOP_PLL)
dar_top.inputs := flow/dar_top/settings.tcl flow/dar_top/query.tcl flow/dar_top/notches.tcl constraints/dar_top_func.sdc $(TOP_PLL) $(TOP_VIEWS) $(TOP_VIEW_LIBS)
dar_top.floorplan := flow/dar_top/outline.tcl flow/dar_top/blocks.tcl flow/dar_top/pins.tcl flow/dar_top/reference.tcl
dar_top.pdn := flow/dar_top/pdn.tcl
dar_top.views :=
dar_top.repair := flow/dar_top/repair.tcl
# global placement alone
dar_top.place := flow/dar_top/place.tcl
# global routing alone
dar_top.route := flow/dar_top/route.tcl
# detailed routing alone
dar_top.droute := flow/dar_top/droute.tcl
# the last repair on the routed top. its router can stop on a pin without access point (DRT-1231)
# on a net that the repair did not touch, as on the fifth pass's routes at two flops' SE pins; the
# stage then takes that net's wires off too and routes again in a new session
dar_top.eco := flow/dar_top/eco.tcl
# the slew repair on the routes (flow/common/drive.tcl with flow/dar_top/slew.tcl): the drivers of
# pins over a limit on the last repair's extracted routes are sized, or split their loads onto new
# buffers at the largest size of their family, and the limits are checked again on the new
# routes. The drive trial, which also sized the drivers of partition inputs,
# and the round after it (fix.tcl) left 12 pins over the slew limit at SS and 2 router markers
# on release 1.0's routes (runs/drive.rst), and are not in the flow; the trial is made with
#   make dar_top.drive=flow/dar_top/drive.tcl dar_top.fix=1 build/dar_top/6_final.gds
dar_top.drive ?= flow/dar_top/slew.tcl
dar_top.fix ?=
# the flat repair on the slew repair's routes (flow/dar_top/flat.tcl, stage 5_flat) applies a
# change list that scripts/flat_eco.sh writes from the flat timing of both levels: it sizes the
# top's cells on paths that miss setup flat and buffers the top's loads of paths that miss hold
# flat. a list is written on the final layout of the slew repair's routes
# (make dar_top.flat= dar_top.flat2= build/dar_top/6_final.odb) by
#   FLAT_ECO_SETUP_PS=15 FLAT_ECO_SCOPE=crossing scripts/flat_eco.sh
# and named here, and written again whenever a stage up to the slew repair changes, since the
# stage stops on a line that no longer matches the netlist. a second round (flow/dar_top/flat2.tcl,
# stage 5_flat2) applies a list written after the first by
#   FLAT_ECO_SETUP_PS=15 FLAT_ECO_SCOPE=crossing FLAT_ECO_PREFIX=flat2_hold scripts/flat_eco.sh flow/dar_top/flat_eco2.txt
# the current routes have no list yet, so the final stage follows the slew repair. the lists of
# commit 82e1c93's routes are kept in eco/82e1c93 and serve only that commit
dar_top.flat ?=
dar_top.flat2 ?=
# scripts that only the clock tree stage reads
dar_top.cts := flow/common/clock_leaves.tcl flow/common/block_clocks.tcl flow/dar_top/clock_root.tcl flow/dar_top/clock_balance.tcl
dar_top.lefs := $(dar_link_ns.lefs) $(abspath views/dar_pll.lef $(TOP_VIEWS))
dar_top.gds := build/dar_link_ns/6_final.gds build/dar_link_ew/6_final.gds

# the partitions' Liberty views are written by the same recipe as their LEF
$(TOP_VIEW_LIBS): build/%.lib: | $(TOP_VIEWS)

TOP_RUN = LEVEL=dar_top SETTINGS=$(dar_top.settings) THREADS=$(THREADS) $(OPENROAD)

# bump map as sign-off power sources
$(BUILD)/dar_top/power_sources.toml: $(BUILD)/dar_top/3_pdn.odb scripts/top_bumps.tcl
	BUILD_DIR=$(BUILD)/dar_top $(TOP_RUN) scripts/top_bumps.tcl > $(BUILD)/dar_top/logs/bumps.log 2>&1 \
	  || { tail -n 20 $(BUILD)/dar_top/logs/bumps.log; exit 1; }
	@grep '^bumps:' $(BUILD)/dar_top/logs/bumps.log

# floorplan targets on the placed top, and the same check on a broken copy, which must fail
TOP_FAULTS := channel partition keepout isolation pins feedthrough slvt

.PHONY: dar_top-bumps check-top-floorplan check-top-floorplan-bad
dar_top-bumps: $(BUILD)/dar_top/power_sources.toml

check-top-floorplan: $(BUILD)/dar_top/4_dpl.odb
	BUILD_DIR=$(BUILD)/dar_top $(TOP_RUN) scripts/check_top_floorplan.tcl

check-top-floorplan-bad: $(BUILD)/dar_top/4_dpl.odb
	BUILD_DIR=$(BUILD)/dar_top $(TOP_RUN) scripts/break_top_floorplan.tcl > $(BUILD)/dar_top/logs/break.log 2>&1 \
	  || { tail -n 20 $(BUILD)/dar_top/logs/break.log; exit 1; }
	! BUILD_DIR=$(BUILD)/dar_top/bad $(TOP_RUN) scripts/check_top_floorplan.tcl > $(BUILD)/dar_top/bad/check.log 2>&1
	@for fault in $(TOP_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/dar_top/bad/check.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	@grep '^FAIL' $(BUILD)/dar_top/bad/check.log
