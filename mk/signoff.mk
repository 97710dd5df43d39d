# sign-off of every level on its final layout, and the project's own checks beside it
SIGNOFF_CORES ?= 14
SIGNOFF_RUNS := "dar_link-ns signoff/dar_link.toml -D variant=ns" \
	"dar_link-ew signoff/dar_link.toml -D variant=ew" \
	"dar_top signoff/dar_top.toml"
FINAL_CHECK_FLOORPLAN = STAGE_DB=6_final.odb $(call CHECK_FLOORPLAN,$(1),$(BUILD)/$(1))

.PHONY: signoff signoff-runs own-checks own-checks-bad flat-timing flat-timing-bad

# every run is made, and the target fails afterwards if any of them failed
signoff:
	@status=0; \
	for target in signoff-runs own-checks own-checks-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff-runs: dar_link_ns dar_link_ew dar_top
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  set -- $$run; name=$$1; shift; \
	  signoff run -j $(SIGNOFF_CORES) "$$@" > $(BUILD)/signoff_$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(tail -n 1 $(BUILD)/signoff_$$name.log)"; \
	done; \
	exit $$status

own-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	$(call FINAL_CHECK_FLOORPLAN,dar_link_ns)
	$(call FINAL_CHECK_FLOORPLAN,dar_link_ew)
	STAGE_DB=6_final.odb BUILD_DIR=$(BUILD)/dar_top $(TOP_RUN) scripts/check_top_floorplan.tcl
	$(MAKE) --no-print-directory check-chains scan-shift flat-timing
	bash scripts/reset_sim.sh
	bash scripts/reset_sim.sh $(call FINAL_NETLISTS,dar_top dar_link_ns dar_link_ew)
	bash scripts/latency_check.sh

own-checks-bad:
	$(MAKE) --no-print-directory check-floorplan-bad check-top-floorplan-bad check-chains-bad scan-shift-bad flat-timing-bad
	bash scripts/reset_sim.sh --bad
	bash scripts/latency_check.sh --bad

flat-timing: $(call FINAL_NETLISTS,$(LEVELS))
	bash scripts/flat_timing.sh --strict --jobs 2

flat-timing-bad: $(call FINAL_NETLISTS,$(LEVELS))
	bash scripts/flat_timing.sh --bad
