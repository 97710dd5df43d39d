# hand-off views of the top, written from its final database into build/handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/dar_top/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
# the routed top to hand off, normally the level's own build folder
HANDOFF_FROM ?= $(BUILD)/dar_top
HANDOFF_INPUTS := $(HANDOFF_FROM)/6_final.odb $(STAGE_COMMON) flow/dar_top/settings.tcl
HANDOFF_RUN = LEVEL=dar_top SETTINGS=flow/dar_top/settings.tcl BUILD_DIR=$(HANDOFF_FROM) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF) $(OPENROAD)
HANDOFF_PLL := $(addprefix $(HANDOFF)/,$(notdir $(wildcard views/dar_pll*)))
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dar_top_$(mode)_$(call handoff_lower,$(corner)).lib))
HANDOFF_VIEWS := $(HANDOFF)/dar_top.lef $(HANDOFF_LIBS) $(HANDOFF_MODES:%=$(HANDOFF)/dar_top_%.sdc) \
	$(HANDOFF)/dar_top.v $(HANDOFF)/dar_top.spef $(HANDOFF)/dar_top.gds $(HANDOFF_PLL)

# $(1) log name, $(2) script, $(3) settings for the script
define handoff_openroad
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	$(3) $(HANDOFF_RUN) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

$(HANDOFF)/dar_top.lef: $(HANDOFF_INPUTS) flow/dar_top/handoff_lef.tcl flow/dar_top/query.tcl
	$(call handoff_openroad,handoff_lef,flow/dar_top/handoff_lef.tcl)
	@grep -E '^(pins|supply pin|closed)' $(HANDOFF_WORK)/logs/handoff_lef.log

$(HANDOFF)/dar_top_%.sdc: $(HANDOFF_INPUTS) constraints/dar_top_%.sdc flow/dar_top/handoff_sdc.tcl
	$(call handoff_openroad,handoff_sdc_$*,flow/dar_top/handoff_sdc.tcl,MODE_SDC=constraints/dar_top_$*.sdc HANDOFF_SDC=$@)

# the timing views read the hand-off SDC of their mode without its drivers
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF)/dar_top_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

define handoff_lib
$(HANDOFF)/dar_top_$(1)_$(call handoff_lower,$(2)).lib: $(HANDOFF_WORK)/model_$(1).sdc $(HANDOFF_INPUTS) $(HANDOFF_FROM)/6_final.spef flow/dar_top/handoff_views.tcl
	$$(call handoff_openroad,handoff_$(1)_$(call handoff_lower,$(2)),flow/dar_top/handoff_views.tcl,MODE=$(1) CORNER=$(2) MODEL_SDC=$$<)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(mode),$(corner)))))

$(HANDOFF_FROM)/6_final.spef: $(HANDOFF_FROM)/6_final.odb

$(HANDOFF)/dar_top.v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/dar_top.spef: $(HANDOFF_FROM)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/dar_top.gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/dar_pll%: views/dar_pll%
	@mkdir -p $(@D)
	cp $< $@

# the views read back as the die reads them, and once more from broken copies, which must fail
HANDOFF_CHECK = HANDOFF_DIR=$(1) CHECK_DIR=$(2) MODE=$(3) THREADS=$(THREADS) $(OPENROAD) scripts/check_handoff.tcl

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_VIEWS)

handoff-check: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	@mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_CHECK,$(HANDOFF),$(HANDOFF_WORK)/check,$$mode) > $(HANDOFF_WORK)/check/$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|pins|slack)' $(HANDOFF_WORK)/check/$$mode.log || { tail -n 20 $(HANDOFF_WORK)/check/$$mode.log; status=1; }; \
	done; \
	exit $$status

# each case breaks one view of a copy, and the check must stop on it with the message given here
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_FAULTS := pin:'FAIL pins: lnk_n_up missing' liberty:'FAIL liberty' clocks:'FAIL report: section hold'

handoff-check-bad: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	@for fault in $(HANDOFF_FAULTS); do \
	  name=$${fault%%:*}; says=$${fault#*:}; dir=$(HANDOFF_BAD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/views; \
	  for file in dar_top.v dar_top.lef dar_top_shift.sdc dar_top_shift_ss.lib dar_top_shift_tt.lib dar_top_shift_ff.lib; do \
	    ln -s $(abspath $(HANDOFF))/$$file $$dir/views/$$file; \
	  done; \
	  case $$name in \
	    pin) rm $$dir/views/dar_top.lef; sed '/^  PIN lnk_n_up$$/,/^  END lnk_n_up$$/d' $(HANDOFF)/dar_top.lef > $$dir/views/dar_top.lef ;; \
	    liberty) rm $$dir/views/dar_top_shift_tt.lib; head -c 20000 $(HANDOFF)/dar_top_shift_tt.lib > $$dir/views/dar_top_shift_tt.lib ;; \
	    clocks) rm $$dir/views/dar_top_shift.sdc; grep -v '^create_' $(HANDOFF)/dar_top_shift.sdc > $$dir/views/dar_top_shift.sdc ;; \
	  esac; \
	  if $(call HANDOFF_CHECK,$$dir/views,$$dir,shift) > $$dir/check.log 2>&1; then \
	    echo "not caught: $$name"; exit 1; \
	  fi; \
	  grep -q "^$$says" $$dir/check.log || { echo "$$name stopped for another reason:"; grep -m 5 '^FAIL' $$dir/check.log; exit 1; }; \
	  echo "caught $$name: $$(grep -m 1 "^$$says" $$dir/check.log)"; \
	done
