MODEL_DIR := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection off
MODEL_LIMIT := 300

# model:constant:value, each of which must make its model fail
MODEL_MUTANTS := \
	messages:READY_WAITS:false \
	messages:EGRESS_DISCARDS_AT_DOWN:false \
	messages:MATCH_GENERATION:false \
	messages:STEP:0 \
	messages:REQUEST_AGE_BOUND:false \
	messages:SLOT_PER_CREDIT:false \
	merge_table:SEND_BYPASS:false

# the recipe runs under the Makefile's -e and pipefail: a model's exit status is
# caught, not left to stop the shell, since a mutant's model must exit with an error
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for name in messages merge_table; do \
	  $(MODEL_RUMUR) --quiet model/$$name.m -o $(MODEL_DIR)/$$name.c || { echo "$$name: FAIL, rumur"; status=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { echo "$$name: FAIL, cc"; status=1; continue; }; \
	  rc=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || rc=$$?; \
	  states=$$(grep -o '[0-9]* states' $(MODEL_DIR)/$$name.log | tail -1 || true); \
	  if [ $$rc -eq 124 ]; then echo "$$name: FAIL, past $(MODEL_LIMIT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: FAIL, $$states, see $(MODEL_DIR)/$$name.log"; status=1; \
	  else echo "$$name: pass, $$states"; fi; \
	done; \
	for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  copy=$(MODEL_DIR)/$$name-$$constant; \
	  sed "s/^\(  $$constant:\) .*;/\1 $$value;/" model/$$name.m > $$copy.m; \
	  if cmp -s model/$$name.m $$copy.m; then echo "$$name with $$constant $$value: FAIL, constant not found"; status=1; continue; fi; \
	  $(MODEL_RUMUR) --quiet $$copy.m -o $$copy.c && cc -O2 -mcx16 -o $$copy $$copy.c -lpthread || { echo "$$name with $$constant $$value: FAIL, build"; status=1; continue; }; \
	  rc=0; timeout $(MODEL_LIMIT) $$copy > $$copy.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q 'error(s) found' $$copy.log; then \
	    echo "$$name with $$constant $$value: fails as it must ($$(grep -m1 -E 'failed|violated' $$copy.log | sed 's/^[[:space:]]*//'))"; \
	  else echo "$$name with $$constant $$value: FAIL, no error found"; status=1; fi; \
	done; \
	exit $$status
