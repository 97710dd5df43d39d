# scan chains of every level, and the shift simulation on the final netlists
CHAIN_RUN = LEVEL=$(1) SETTINGS=$($(1).settings) THREADS=$(THREADS) $(OPENROAD)
FINAL_NETLISTS = $(foreach level,$(1),$(BUILD)/$(level)/6_final.v)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/6_final.v: $(BUILD)/$(level)/6_final.odb))

.PHONY: check-chains check-chains-bad scan-shift scan-shift-bad

check-chains: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_chains.odb)
	$(foreach level,$(LEVELS),BUILD_DIR=$(BUILD)/$(level) $(call CHAIN_RUN,$(level)) scripts/check_chains.tcl | grep -E '^(PASS|FAIL)';)

check-chains-bad: $(BUILD)/dar_link_ns/4_chains.odb
	BUILD_DIR=$(BUILD)/dar_link_ns $(call CHAIN_RUN,dar_link_ns) scripts/break_chains.tcl > $(BUILD)/dar_link_ns/logs/break_chains.log 2>&1
	! BUILD_DIR=$(BUILD)/dar_link_ns/bad $(call CHAIN_RUN,dar_link_ns) scripts/check_chains.tcl > $(BUILD)/dar_link_ns/bad/chains.log 2>&1
	@grep '^FAIL chains' $(BUILD)/dar_link_ns/bad/chains.log

scan-shift: $(call FINAL_NETLISTS,$(LEVELS))
	bash scripts/scan_shift.sh dar_link_ns $(BUILD)/dar_link_ns/6_final.v
	bash scripts/scan_shift.sh dar_link_ew $(BUILD)/dar_link_ew/6_final.v
	bash scripts/scan_shift.sh dar_top $(call FINAL_NETLISTS,dar_top dar_link_ns dar_link_ew)

scan-shift-bad: $(BUILD)/dar_link_ns/6_final.v
	@mkdir -p $(BUILD)/scan_bad
	tclsh scripts/break_chain.tcl $< $(BUILD)/dar_link_ns/reports/scan_chains.txt $(BUILD)/scan_bad/dar_link_ns.v
	! bash scripts/scan_shift.sh dar_link_ns $(BUILD)/scan_bad/dar_link_ns.v > $(BUILD)/scan_bad/shift.log 2>&1
	@grep FAIL $(BUILD)/scan_bad/shift.log
