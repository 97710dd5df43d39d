SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci
ci:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) bash scripts/ci_steps.sh
