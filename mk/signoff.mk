# sign-off of every level on its final layout, and the project's own checks beside it
SIGNOFF_CORES ?= 14
SIGNOFF_RUNS := "dar_link-ns signoff/dar_link.toml -D variant=ns" \
	"dar_link-ew signoff/dar_link.toml -D variant=ew" \
	"dar_top signoff/dar_top.toml"
FINAL_CHECK_FLOORPLAN = STAGE_DB=6_final.odb $(call CHECK_FLOORPLAN,$(1),$(BUILD)/$(1))

.PHONY: signoff signoff-runs own-checks own-checks-bad flat-timing flat-timing-bad bench-reset-gate-bad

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

# every step runs, also after one that fails; the target lists each step's result and fails
# afterwards if any step failed
OWN_CHECK_STEPS := floorplan-dar_link_ns floorplan-dar_link_ew floorplan-dar_top chains scan-shift flat-timing \
	reset-rtl reset-netlists latency

own-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	@status=0; failed=; \
	for step in $(OWN_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory own-check-$$step; then echo "own check $$step: pass"; \
	  else echo "own check $$step: FAIL"; status=1; failed="$$failed $$step"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "own checks failing:$$failed"; fi; \
	exit $$status

.PHONY: $(addprefix own-check-,$(OWN_CHECK_STEPS))
own-check-floorplan-dar_link_ns:
	$(call FINAL_CHECK_FLOORPLAN,dar_link_ns)
own-check-floorplan-dar_link_ew:
	$(call FINAL_CHECK_FLOORPLAN,dar_link_ew)
own-check-floorplan-dar_top:
	STAGE_DB=6_final.odb BUILD_DIR=$(BUILD)/dar_top $(TOP_RUN) scripts/check_top_floorplan.tcl
own-check-chains: check-chains
own-check-scan-shift: scan-shift
own-check-flat-timing: flat-timing
own-check-reset-rtl:
	bash scripts/reset_sim.sh
own-check-reset-netlists: $(call FINAL_NETLISTS,dar_top dar_link_ns dar_link_ew)
	bash scripts/reset_sim.sh $(call FINAL_NETLISTS,dar_top dar_link_ns dar_link_ew)
own-check-latency:
	bash scripts/latency_check.sh

own-checks-bad:
	$(MAKE) --no-print-directory check-floorplan-bad check-top-floorplan-bad check-chains-bad scan-shift-bad flat-timing-bad
	$(MAKE) --no-print-directory bench-reset-gate-bad
	bash scripts/reset_sim.sh --bad
	bash scripts/latency_check.sh --bad

flat-timing: $(call FINAL_NETLISTS,$(LEVELS))
	bash scripts/flat_timing.sh --strict --jobs 2

flat-timing-bad: $(call FINAL_NETLISTS,$(LEVELS))
	bash scripts/flat_timing.sh --bad

# the bench on a copy of the RTL whose reset gate leaves out rst_n, which must fail on the gate
GATE_BAD := $(BUILD)/checks/reset_gate_bad
GATE_PATCH := tests/cases/bench/gate_without_rst_n.patch
BENCH_MODELS := views/fakeregfile_128x64.v views/fakeregfile_64x64.v views/dar_pll.v \
	$(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
BENCH_FILES := $(shell cat tb/files.f)

$(GATE_BAD)/obj/Vdar_tb: $(RTL_LIST) $(RTL) $(GATE_PATCH) $(BENCH_FILES)
	rm -rf $(GATE_BAD)
	mkdir -p $(GATE_BAD)
	cp -r rtl $(GATE_BAD)/
	patch -s -p1 -d $(GATE_BAD) < $(GATE_PATCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module dar_tb \
	  $(addprefix $(GATE_BAD)/,$(RTL)) $(BENCH_MODELS) $(BENCH_FILES) -Mdir $(GATE_BAD)/obj \
	  > $(GATE_BAD)/build.log 2>&1 || { tail -n 20 $(GATE_BAD)/build.log; exit 1; }

bench-reset-gate-bad: $(GATE_BAD)/obj/Vdar_tb
	$< +test=resets +period_ns=10 > $(GATE_BAD)/run.log 2>&1
	@grep -q '^BENCH FAIL$$' $(GATE_BAD)/run.log || { echo "not caught: the bench passed without rst_n in the gate"; exit 1; }
	@grep 'ERROR.*reset gate:' $(GATE_BAD)/run.log || { echo "the bench failed for another reason"; grep -m 5 ERROR $(GATE_BAD)/run.log; exit 1; }
