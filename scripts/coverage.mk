COVERAGE_CONFIG ?= tests/coverage/gfec.toml
COVERAGE_OUT    ?= build/signoff/coverage
COVERAGE_CORES  ?= 4

.PHONY: coverage

# BENCH COVERAGE
coverage:
	$(SIGNOFF) run $(COVERAGE_CONFIG) --only coverage -v -j $(COVERAGE_CORES) --out $(COVERAGE_OUT)
