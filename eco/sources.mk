# release 1.1: the patched copy of the sources, and the chip bench's case of its functional change

.PHONY: eco1-sources eco1-overflow-case

ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src

# the copy follows the content of the patch, the script and every file it copies
$(ECO1)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(shell python3 scripts/eco_sources.py --inputs) scripts/eco_sources.py
$(ECO1)/sources.done: $(ECO1)/sources.stamp
	python3 scripts/eco_sources.py $(ECO1_SOURCES)
	touch $@
$(ECO1)/design.json: $(ECO1)/sources.done
	@test -s $@ || python3 scripts/eco_sources.py $(ECO1_SOURCES)
$(ECO1_SOURCES)/%: $(ECO1)/sources.done ;

eco1-sources: $(ECO1)/design.json

# The bench's overflow run with its 1.1 check, on the 1.0 rtl, where only that check must fail, and on the patched
# rtl, where the run must pass. ECO1_CASE_BENCH=tb/helston_tb.sv runs the 1.0 bench instead, which fails the target.
ECO1_CASE_OUT := $(ECO1)/overflow_case
ECO1_CASE_SECONDS ?= 300
ECO1_CASE_BENCH ?= $(ECO1_SOURCES)/tb/helston_tb.sv
ECO1_CASE_MESSAGE := OVERFLOW_COUNT after an overflow in a datapath reset reads 3, expected 4 to 4
ECO1_CASE_RUN = $(shell python3 -c 'import json; \
  print(*[run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=overflow" in run.split()])')
ECO1_CASE_SEED = $(patsubst +seed=%,%,$(filter +seed=%,$(ECO1_CASE_RUN)))
ECO1_CASE_FILES = $(ECO1_SOURCES)/tb/models/sram_fault_pkg.sv $(ECO1_CASE_BENCH) $(wildcard $(ECO1_SOURCES)/tb/models/*.v)
ECO1_SOURCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')

# $(call eco1_case_run,name,rtl files): the run's exit and seconds go to name.run
define eco1_case_run
	@printf '%s\n' $(ECO1_CASE_FILES) $(2) $(PAD_MODELS) > $(ECO1_CASE_OUT)/$(1).f
	@rm -f $(ECO1_CASE_OUT)/$(1).log $(ECO1_CASE_OUT)/$(1).run
	@start=$$(date +%s%N); \
	timeout $(ECO1_CASE_SECONDS) $(call simulate,$(ECO1_CASE_OUT)/$(1).f,helston_tb,$(ECO1_CASE_SEED),$(ECO1_CASE_OUT)/$(1).log,$(ECO1_CASE_RUN)); \
	status=$$?; \
	echo "$$status $$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }")" > $(ECO1_CASE_OUT)/$(1).run
endef

eco1-overflow-case: $(ECO1)/design.json
	@test -n "$(ECO1_CASE_SEED)" || { echo "eco1 overflow case: FAIL, design.json lists no overflow run with a seed"; exit 1; }
	@mkdir -p $(ECO1_CASE_OUT)
	$(call eco1_case_run,release_1.0,$(RTL))
	$(call eco1_case_run,release_1.1,$(ECO1_SOURCE_RTL))
	@status=0; \
	read code seconds < $(ECO1_CASE_OUT)/release_1.0.run; \
	log=$(ECO1_CASE_OUT)/release_1.0.log; \
	failures=$$(grep -E '^BENCH FAIL [0-9.]+ ns: ' $$log); \
	if [ $$code -eq 124 ]; then \
	  echo "eco1 overflow case, 1.0 rtl: FAIL, time-out after $(ECO1_CASE_SECONDS) s"; status=1; \
	elif grep -qx 'BENCH PASS' $$log; then \
	  echo "eco1 overflow case, 1.0 rtl: FAIL, the run passed, so it does not tell 1.0 from 1.1"; status=1; \
	elif ! grep -Eq '^BENCH FAIL [0-9]+ errors in test overflow$$' $$log; then \
	  echo "eco1 overflow case, 1.0 rtl: FAIL, the run ended without a verdict (exit $$code), see $$log"; status=1; \
	elif ! grep -Fq ': $(ECO1_CASE_MESSAGE)' $$log; then \
	  echo "eco1 overflow case, 1.0 rtl: FAIL, the run failed without the 1.1 check's message, see $$log"; status=1; \
	elif [ -n "$$(echo "$$failures" | grep -Fv ': $(ECO1_CASE_MESSAGE)')" ]; then \
	  echo "eco1 overflow case, 1.0 rtl: FAIL, other checks failed too: $$(echo "$$failures" | grep -Fv ': $(ECO1_CASE_MESSAGE)' | head -1)"; \
	  status=1; \
	else \
	  echo "eco1 overflow case, 1.0 rtl: fails as expected in $$seconds s ($$failures)"; \
	fi; \
	read code seconds < $(ECO1_CASE_OUT)/release_1.1.run; \
	log=$(ECO1_CASE_OUT)/release_1.1.log; \
	if [ $$code -eq 124 ]; then \
	  echo "eco1 overflow case, 1.1 rtl: FAIL, time-out after $(ECO1_CASE_SECONDS) s"; status=1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	  echo "eco1 overflow case, 1.1 rtl: FAIL, $$(grep -m1 '^BENCH FAIL' $$log)"; status=1; \
	elif [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	  echo "eco1 overflow case, 1.1 rtl: FAIL, exit $$code without BENCH PASS, see $$log"; status=1; \
	elif ! check=$$(grep -E ': OVERFLOW_COUNT after an overflow in a datapath reset 4$$' $$log); then \
	  echo "eco1 overflow case, 1.1 rtl: FAIL, the run passed without the 1.1 check"; status=1; \
	else \
	  echo "eco1 overflow case, 1.1 rtl: passes as expected in $$seconds s ($$check)"; \
	fi; \
	exit $$status
