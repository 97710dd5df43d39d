SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
THREADS ?= 4
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
# a level's stages repeat exactly only at one thread count, so each level names its own
# (LEVEL.threads); THREADS given on the command line overrides it
level_threads = $(if $(filter command line,$(origin THREADS)),$(THREADS),$(or $($(1).threads),$(THREADS)))
LEVEL_OPENROAD = openroad -exit -no_init -no_splash -threads $(call level_threads,$(1))
YOSYS := yosys -q -l

RTL_LIST := rtl/files.f
RTL := $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST) 2>/dev/null)

FLOW_COMMON := flow/common/platform.tcl flow/common/settings.tcl
STAGE_COMMON := $(FLOW_COMMON) flow/common/open.tcl flow/common/report.tcl
BACK_END_COMMON := $(STAGE_COMMON) flow/common/clock_pins.tcl

# link partition, hardened twice
LEVELS := dar_link_ns dar_link_ew
PARTITION_INPUTS := flow/dar_link/settings.tcl constraints/dar_link_func.sdc
PARTITION_FLOORPLAN := flow/dar_link/outline.tcl flow/dar_link/macros.tcl flow/dar_link/pins.tcl flow/dar_link/reserve.tcl

dar_link_ns.settings := flow/dar_link/settings.tcl
dar_link_ns.inputs := $(PARTITION_INPUTS)
dar_link_ns.floorplan := $(PARTITION_FLOORPLAN)
dar_link_ns.pdn := flow/dar_link/pdn.tcl
dar_link_ns.views := SS TT FF
dar_link_ns.lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
dar_link_ns.gds :=
dar_link_ns.threads := 5
dar_link_ns.cts := flow/dar_link/clock_leaves.tcl flow/common/clock_leaves.tcl

dar_link_ew.settings := flow/dar_link/settings.tcl
dar_link_ew.inputs := $(PARTITION_INPUTS)
dar_link_ew.floorplan := $(PARTITION_FLOORPLAN)
dar_link_ew.pdn := flow/dar_link/pdn.tcl
dar_link_ew.views := SS TT FF
dar_link_ew.lefs := $(dar_link_ns.lefs)
dar_link_ew.gds :=
dar_link_ew.threads := 5
dar_link_ew.cts := flow/dar_link/clock_leaves.tcl flow/common/clock_leaves.tcl

include $(wildcard mk/*.mk)

# content stamp, rewritten only when the md5 of the inputs changes
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) log name, $(3) script
define run_openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) SETTINGS=$($(1).settings) BUILD_DIR=$(BUILD)/$(1) THREADS=$(call level_threads,$(1)) PLACE=$($(1).place) REPAIR=$($(1).repair) ROUTE=$($(1).route) DROUTE=$($(1).droute) ECO=$($(1).eco) DRIVE=$($(1).drive) FIX=$($(1).fix) FLAT=$($(1).flat) FLAT2=$($(1).flat2) \
	  $(call LEVEL_OPENROAD,$(1)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define level_rules
$(1)_dir := $(BUILD)/$(1)

$$($(1)_dir)/1_synth.md5: $(RTL_LIST) $(RTL) flow/synth.tcl flow/abc.script $(FLOW_COMMON) $($(1).settings) $($(1).synth) FORCE
	$$(stamp)
$$($(1)_dir)/1_synth.v: $$($(1)_dir)/1_synth.md5
	@mkdir -p $$(@D)/logs $$(@D)/reports
	LEVEL=$(1) SETTINGS=$($(1).settings) BUILD_DIR=$$(@D) THREADS=$(THREADS) RTL_LIST=$(RTL_LIST) \
	  $(YOSYS) $$(@D)/logs/1_synth.log -c flow/synth.tcl || { tail -n 30 $$(@D)/logs/1_synth.log; exit 1; }

$$($(1)_dir)/1_synth.odb.md5: $$($(1)_dir)/1_synth.v flow/common/synth_db.tcl $(STAGE_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/1_synth.odb: $$($(1)_dir)/1_synth.odb.md5
	$$(call run_openroad,$(1),1_synth_db,flow/common/synth_db.tcl)

$$($(1)_dir)/2_floorplan.md5: $$($(1)_dir)/1_synth.odb flow/common/floorplan.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).floorplan) FORCE
	$$(stamp)
$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/2_floorplan.md5
	$$(call run_openroad,$(1),2_floorplan,flow/common/floorplan.tcl)

$$($(1)_dir)/3_pdn.md5: $$($(1)_dir)/2_floorplan.odb flow/common/pdn.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).pdn) FORCE
	$$(stamp)
$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/3_pdn.md5
	$$(call run_openroad,$(1),3_pdn,flow/common/pdn.tcl)

$$($(1)_dir)/3_scan.md5: $$($(1)_dir)/3_pdn.odb flow/common/scan.tcl $(STAGE_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/3_scan.odb: $$($(1)_dir)/3_scan.md5
	$$(call run_openroad,$(1),3_scan,flow/common/scan.tcl)

$$($(1)_dir)/4_gpl.md5: $$($(1)_dir)/3_scan.odb flow/common/global_place.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).place) FORCE
	$$(stamp)
$$($(1)_dir)/4_gpl.odb: $$($(1)_dir)/4_gpl.md5
	$$(call run_openroad,$(1),4_gpl,flow/common/global_place.tcl)

$$($(1)_dir)/4_dpl.md5: $$($(1)_dir)/4_gpl.odb flow/common/detail_place.tcl $(STAGE_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/4_dpl.odb: $$($(1)_dir)/4_dpl.md5
	$$(call run_openroad,$(1),4_dpl,flow/common/detail_place.tcl)

$$($(1)_dir)/4_chains.md5: $$($(1)_dir)/4_dpl.odb flow/common/scan_chains.tcl $(STAGE_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/4_chains.odb: $$($(1)_dir)/4_chains.md5
	$$(call run_openroad,$(1),4_chains,flow/common/scan_chains.tcl)

$$($(1)_dir)/5_cts.md5: $$($(1)_dir)/4_chains.odb flow/common/cts.tcl $(BACK_END_COMMON) $($(1).inputs) $($(1).repair) $($(1).cts) FORCE
	$$(stamp)
$$($(1)_dir)/5_cts.odb: $$($(1)_dir)/5_cts.md5
	$$(call run_openroad,$(1),5_cts,flow/common/cts.tcl)

$$($(1)_dir)/5_grt.md5: $$($(1)_dir)/5_cts.odb flow/common/global_route.tcl $(BACK_END_COMMON) $($(1).inputs) $($(1).repair) $($(1).route) FORCE
	$$(stamp)
$$($(1)_dir)/5_grt.odb: $$($(1)_dir)/5_grt.md5
	$$(call run_openroad,$(1),5_grt,flow/common/global_route.tcl)

$$($(1)_dir)/5_route.md5: $$($(1)_dir)/5_grt.odb flow/common/detail_route.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) FORCE
	$$(stamp)
$$($(1)_dir)/5_route.odb: $$($(1)_dir)/5_route.md5
	$$(call run_openroad,$(1),5_route,flow/common/detail_route.tcl)

$$($(1)_dir)/5_eco.md5: $$($(1)_dir)/5_route.odb flow/common/eco.tcl flow/common/eco_settings.tcl flow/common/eco_setup.tcl flow/common/eco_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) $($(1).eco) FORCE
	$$(stamp)
$$($(1)_dir)/5_eco.odb: $$($(1)_dir)/5_eco.md5
	$$(call run_openroad,$(1),5_eco,flow/common/eco.tcl)

$$($(1)_dir)/5_drive.md5: $$($(1)_dir)/5_eco.odb flow/common/drive.tcl flow/common/drive_repair.tcl flow/common/drive_check.tcl flow/common/drive_settings.tcl flow/common/eco_settings.tcl flow/common/eco_setup.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) $($(1).eco) $($(1).drive) FORCE
	$$(stamp)
$$($(1)_dir)/5_drive.odb: $$($(1)_dir)/5_drive.md5
	$$(call run_openroad,$(1),5_drive,flow/common/drive.tcl)

$$($(1)_dir)/5_fix.md5: $$($(1)_dir)/5_drive.odb flow/common/fix.tcl flow/common/fix_reopen.tcl flow/common/eco_settings.tcl flow/common/eco_setup.tcl flow/common/eco_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) $($(1).eco) FORCE
	$$(stamp)
$$($(1)_dir)/5_fix.odb: $$($(1)_dir)/5_fix.md5
	$$(call run_openroad,$(1),5_fix,flow/common/fix.tcl)

# the top's flat repair (flow/dar_top/flat.tcl) on the slew repair's routes, with the change list
# that scripts/flat_eco.sh wrote from the flat timing of both levels
$$($(1)_dir)/5_flat.md5: $$($(1)_dir)/5_drive.odb flow/dar_top/flat.tcl flow/dar_top/flat_apply.tcl flow/common/drive_check.tcl flow/common/drive_settings.tcl flow/common/eco_settings.tcl flow/common/eco_setup.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) $($(1).eco) $($(1).drive) $($(1).flat) FORCE
	$$(stamp)
$$($(1)_dir)/5_flat.odb: $$($(1)_dir)/5_flat.md5
	$$(call run_openroad,$(1),5_flat,flow/dar_top/flat.tcl)

# its second round, on the first round's routes, with a list written from the flat timing after it
$$($(1)_dir)/5_flat2.md5: $$($(1)_dir)/5_flat.odb flow/dar_top/flat2.tcl flow/dar_top/flat.tcl flow/dar_top/flat_apply.tcl flow/common/drive_check.tcl flow/common/drive_settings.tcl flow/common/eco_settings.tcl flow/common/eco_setup.tcl flow/common/eco_route.tcl flow/common/extract.tcl $(STAGE_COMMON) $($(1).inputs) $($(1).droute) $($(1).eco) $($(1).drive) $($(1).flat2) FORCE
	$$(stamp)
$$($(1)_dir)/5_flat2.odb: $$($(1)_dir)/5_flat2.md5
	$$(call run_openroad,$(1),5_flat2,flow/dar_top/flat2.tcl)

$$($(1)_dir)/6_final.md5: $$($(1)_dir)/$(if $($(1).flat2),5_flat2.odb,$(if $($(1).flat),5_flat.odb,$(if $($(1).fix),5_fix.odb,$(if $($(1).drive),5_drive.odb,$(if $($(1).eco),5_eco.odb,5_route.odb))))) flow/common/final.tcl $(BACK_END_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/6_final.odb: $$($(1)_dir)/6_final.md5
	$$(call run_openroad,$(1),6_final,flow/common/final.tcl)

$$($(1)_dir)/6_final.gds.md5: $$($(1)_dir)/6_final.odb scripts/gds.sh scripts/stream_def.py $($(1).gds) FORCE
	$$(stamp)
$$($(1)_dir)/6_final.gds: $$($(1)_dir)/6_final.gds.md5
	bash scripts/gds.sh $(1) $$($(1)_dir) "$($(1).lefs)" "$($(1).gds)" > $$($(1)_dir)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $$($(1)_dir)/logs/6_gds.log; exit 1; }

$$($(1)_dir)/views.md5: $$($(1)_dir)/6_final.odb flow/common/abstract.tcl $(STAGE_COMMON) $($(1).inputs) FORCE
	$$(stamp)
$$($(1)_dir)/views/$(1).lef: $$($(1)_dir)/views.md5
	@mkdir -p $$(@D) $$($(1)_dir)/logs
	for corner in $($(1).views); do \
	  log=$$($(1)_dir)/logs/views_$$$${corner}.log; \
	  LEVEL=$(1) SETTINGS=$($(1).settings) BUILD_DIR=$$($(1)_dir) THREADS=$(call level_threads,$(1)) CORNER=$$$$corner \
	    $(call LEVEL_OPENROAD,$(1)) flow/common/abstract.tcl > $$$$log 2>&1 || { tail -n 30 $$$$log; exit 1; }; \
	done

doc/images/$(1).png: $$($(1)_dir)/6_final.odb flow/common/image.tcl scripts/layout_image.py
	$$(call run_openroad,$(1),image,flow/common/image.tcl)

# the routed layout's metal from M2 to M7, from the GDS
doc/images/$(1)_routed.png: $$($(1)_dir)/6_final.gds scripts/routed_image.py
	$(PYTHON_EXE) scripts/routed_image.py $$< $(1) $$@

# the global route's overflow over the layout, to judge before detailed routing
doc/images/$(1)_congestion.png: $$($(1)_dir)/5_grt.odb scripts/congestion_image.tcl scripts/layout_image.py
	$$(call run_openroad,$(1),congestion_image,scripts/congestion_image.tcl)
	@grep '^congestion picture' $$($(1)_dir)/logs/congestion_image.log

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gpl $(1)-dpl $(1)-chains $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-drive $(1)-fix $(1)-flat $(1)-flat2 $(1)-final $(1)-gds $(1)-views
$(1)-synth: $$($(1)_dir)/1_synth.odb
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn: $$($(1)_dir)/3_pdn.odb
$(1)-scan: $$($(1)_dir)/3_scan.odb
$(1)-gpl: $$($(1)_dir)/4_gpl.odb
$(1)-dpl: $$($(1)_dir)/4_dpl.odb
$(1)-chains: $$($(1)_dir)/4_chains.odb
$(1)-cts: $$($(1)_dir)/5_cts.odb
$(1)-grt: $$($(1)_dir)/5_grt.odb
$(1)-route: $$($(1)_dir)/5_route.odb
$(1)-eco: $$($(1)_dir)/5_eco.odb
$(1)-drive: $$($(1)_dir)/5_drive.odb
$(1)-flat: $$($(1)_dir)/5_flat.odb
$(1)-flat2: $$($(1)_dir)/5_flat2.odb
$(1)-fix: $$($(1)_dir)/5_fix.odb
$(1)-final: $$($(1)_dir)/6_final.odb
$(1)-gds: $$($(1)_dir)/6_final.gds
$(1)-views: $$(if $($(1).views),$$($(1)_dir)/views/$(1).lef)
$(1): $(1)-gds $(1)-views
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: all synth place views images ci-flow ci-flow-bad check-floorplan check-floorplan-bad clean FORCE
FORCE:

all: $(LEVELS)
synth: $(addsuffix -synth,$(LEVELS))
place: $(addsuffix -dpl,$(LEVELS))
views: $(addsuffix -views,$(LEVELS))
images: $(foreach level,$(LEVELS),doc/images/$(level).png doc/images/$(level)_routed.png)

# partition checks in CI
ci-flow:
	$(MAKE) --no-print-directory THREADS=8 $(BUILD)/dar_link_ns/4_gpl.odb
	@grep -h -A8 '^stage' $(BUILD)/dar_link_ns/reports/4_gpl.rpt

# each case of tests/cases/flow breaks one input of a stage, which must then stop
# with the message given here
FLOW_FAULTS := unmatched_sdc:synth_db:1_synth.v:lnk_rx_flt \
	unconstrained:synth_db:1_synth.v:unconstrained \
	macro_outside:floorplan:1_synth.odb:outside \
	open_grid:pdn:2_floorplan.odb:connectivity

ci-flow-bad: $(BUILD)/dar_link_ns/2_floorplan.odb
	@for fault in $(FLOW_FAULTS); do \
	  IFS=: read name stage input says <<< "$$fault"; \
	  dir=$(BUILD)/dar_link_ns/faults/$$name; \
	  mkdir -p $$dir/reports; \
	  cp $(BUILD)/dar_link_ns/$$input $$dir/; \
	  if LEVEL=dar_link_ns SETTINGS=tests/cases/flow/$$name.tcl BUILD_DIR=$$dir THREADS=$(THREADS) \
	    $(OPENROAD) flow/common/$$stage.tcl > $$dir/run.log 2>&1; then \
	    echo "not caught: $$name"; exit 1; \
	  fi; \
	  grep -q "$$says" $$dir/run.log || { echo "$$name stopped for another reason:"; tail -n 5 $$dir/run.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m 1 "$$says" $$dir/run.log)"; \
	done

CHECK_FLOORPLAN = LEVEL=$(1) SETTINGS=$($(1).settings) BUILD_DIR=$(2) THREADS=$(THREADS) \
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/dar_link_ns/4_gpl.odb
	$(call CHECK_FLOORPLAN,dar_link_ns,$(BUILD)/dar_link_ns)

check-floorplan-bad: $(BUILD)/dar_link_ns/4_gpl.odb
	@mkdir -p $(BUILD)/dar_link_ns/bad
	LEVEL=dar_link_ns SETTINGS=$(dar_link_ns.settings) BUILD_DIR=$(BUILD)/dar_link_ns THREADS=$(THREADS) \
	  $(OPENROAD) scripts/break_floorplan.tcl > $(BUILD)/dar_link_ns/bad/break.log 2>&1
	! $(call CHECK_FLOORPLAN,dar_link_ns,$(BUILD)/dar_link_ns/bad) > $(BUILD)/dar_link_ns/bad/check.log 2>&1
	@for fault in utilization orientation core edge layer reserve scan slvt; do \
	  grep -q "FAIL $$fault" $(BUILD)/dar_link_ns/bad/check.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	@grep FAIL $(BUILD)/dar_link_ns/bad/check.log

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
