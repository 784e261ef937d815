# release 1.1: the patched copy of the sources, and the chip bench's case of its functional change

.PHONY: eco1-sources eco1-overflow-case eco2-sources eco2-hold-case compact-sources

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

# release 1.2: the copy with both releases' patches applied in order, and the chip bench's case of its scan hold

ECO2 := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := eco/release-1.1.patch eco/release-1.2.patch
ECO2_COPY := python3 scripts/eco_sources.py $(patsubst %,--patch %,$(ECO2_PATCHES))

# the copy follows the content of both patches, the script and every file it copies
$(ECO2)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(shell $(ECO2_COPY) --inputs) scripts/eco_sources.py
$(ECO2)/sources.done: $(ECO2)/sources.stamp
	$(ECO2_COPY) $(ECO2_SOURCES)
	touch $@
$(ECO2)/design.json: $(ECO2)/sources.done
	@test -s $@ || $(ECO2_COPY) $(ECO2_SOURCES)
$(ECO2_SOURCES)/%: $(ECO2)/sources.done ;

eco2-sources: $(ECO2)/design.json

# The bench's bist run, which ends with the 1.2 scan hold check, on the 1.1 rtl, where only that check must
# fail, and on the 1.2 rtl, where the run must pass with the check's line. ECO2_CASE_BENCH=$(ECO1_SOURCES)/tb/helston_tb.sv
# runs the 1.1 bench instead, which fails the target.
ECO2_CASE_OUT := $(ECO2)/hold_case
ECO2_CASE_SECONDS ?= 300
ECO2_CASE_BENCH ?= $(ECO2_SOURCES)/tb/helston_tb.sv
ECO2_CASE_MESSAGE := functional outputs or macro reads while scan_en was high
ECO2_CASE_PASS := scan hold: functional outputs at 0 and no macro read through [0-9]+ core_clk cycles
ECO2_CASE_RUN = $(shell python3 -c 'import json; \
  print(*[run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=bist" in run.split()])')
ECO2_CASE_SEED = $(patsubst +seed=%,%,$(filter +seed=%,$(ECO2_CASE_RUN)))
ECO2_CASE_FILES = $(ECO2_SOURCES)/tb/models/sram_fault_pkg.sv $(ECO2_CASE_BENCH) $(wildcard $(ECO2_SOURCES)/tb/models/*.v)
ECO2_SOURCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')

# $(call eco2_case_run,name,rtl files): the run's exit and seconds go to name.run
define eco2_case_run
	@printf '%s\n' $(ECO2_CASE_FILES) $(2) $(PAD_MODELS) > $(ECO2_CASE_OUT)/$(1).f
	@rm -f $(ECO2_CASE_OUT)/$(1).log $(ECO2_CASE_OUT)/$(1).run
	@start=$$(date +%s%N); \
	timeout $(ECO2_CASE_SECONDS) $(call simulate,$(ECO2_CASE_OUT)/$(1).f,helston_tb,$(ECO2_CASE_SEED),$(ECO2_CASE_OUT)/$(1).log,$(ECO2_CASE_RUN)); \
	status=$$?; \
	echo "$$status $$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }")" > $(ECO2_CASE_OUT)/$(1).run
endef

eco2-hold-case: $(ECO1)/design.json $(ECO2)/design.json
	@test -n "$(ECO2_CASE_SEED)" || { echo "eco2 hold case: FAIL, design.json lists no bist run with a seed"; exit 1; }
	@mkdir -p $(ECO2_CASE_OUT)
	$(call eco2_case_run,release_1.1,$(ECO1_SOURCE_RTL))
	$(call eco2_case_run,release_1.2,$(ECO2_SOURCE_RTL))
	@status=0; \
	read code seconds < $(ECO2_CASE_OUT)/release_1.1.run; \
	log=$(ECO2_CASE_OUT)/release_1.1.log; \
	failures=$$(grep -E '^BENCH FAIL [0-9.]+ ns: ' $$log); \
	if [ $$code -eq 124 ]; then \
	  echo "eco2 hold case, 1.1 rtl: FAIL, time-out after $(ECO2_CASE_SECONDS) s"; status=1; \
	elif grep -qx 'BENCH PASS' $$log; then \
	  echo "eco2 hold case, 1.1 rtl: FAIL, the run passed, so it does not tell 1.1 from 1.2"; status=1; \
	elif ! grep -Eq '^BENCH FAIL [0-9]+ errors in test bist$$' $$log; then \
	  echo "eco2 hold case, 1.1 rtl: FAIL, the run ended without a verdict (exit $$code), see $$log"; status=1; \
	elif ! grep -Eq '^BENCH FAIL [0-9.]+ ns: $(ECO2_CASE_MESSAGE)$$' $$log; then \
	  echo "eco2 hold case, 1.1 rtl: FAIL, the run failed without the 1.2 check's message, see $$log"; status=1; \
	elif [ -n "$$(echo "$$failures" | grep -Fv ': $(ECO2_CASE_MESSAGE)')" ]; then \
	  echo "eco2 hold case, 1.1 rtl: FAIL, other checks failed too: $$(echo "$$failures" | grep -Fv ': $(ECO2_CASE_MESSAGE)' | head -1)"; \
	  status=1; \
	else \
	  echo "eco2 hold case, 1.1 rtl: fails as expected in $$seconds s ($$failures)"; \
	fi; \
	read code seconds < $(ECO2_CASE_OUT)/release_1.2.run; \
	log=$(ECO2_CASE_OUT)/release_1.2.log; \
	if [ $$code -eq 124 ]; then \
	  echo "eco2 hold case, 1.2 rtl: FAIL, time-out after $(ECO2_CASE_SECONDS) s"; status=1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	  echo "eco2 hold case, 1.2 rtl: FAIL, $$(grep -m1 '^BENCH FAIL' $$log)"; status=1; \
	elif [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	  echo "eco2 hold case, 1.2 rtl: FAIL, exit $$code without BENCH PASS, see $$log"; status=1; \
	elif ! check=$$(grep -E ': $(ECO2_CASE_PASS)$$' $$log); then \
	  echo "eco2 hold case, 1.2 rtl: FAIL, the run passed without the 1.2 check"; status=1; \
	else \
	  echo "eco2 hold case, 1.2 rtl: passes as expected in $$seconds s ($$check)"; \
	fi; \
	exit $$status

# release 2.5, the compact part: the copy with the eight patches applied in order

COMPACT := $(BUILD)/compact
COMPACT_SOURCES := $(COMPACT)/src
RELEASE24_PATCHES := $(ECO2_PATCHES) eco/release-2.0.patch eco/release-2.1.patch eco/release-2.2.patch \
  eco/release-2.3.patch eco/release-2.4.patch
COMPACT_PATCHES := $(RELEASE24_PATCHES) eco/release-2.5.patch
COMPACT_COPY := python3 scripts/eco_sources.py $(patsubst %,--patch %,$(COMPACT_PATCHES))

$(COMPACT)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(shell $(COMPACT_COPY) --inputs) scripts/eco_sources.py
$(COMPACT)/sources.done: $(COMPACT)/sources.stamp
	$(COMPACT_COPY) $(COMPACT_SOURCES)
	touch $@
$(COMPACT)/design.json: $(COMPACT)/sources.done
	@test -s $@ || $(COMPACT_COPY) $(COMPACT_SOURCES)
$(COMPACT_SOURCES)/%: $(COMPACT)/sources.done ;

compact-sources: $(COMPACT)/design.json

# release 2.4's sources, whose decoder the decoder case judges
RELEASE24 := $(BUILD)/release-2.4
RELEASE24_SOURCES := $(RELEASE24)/src
RELEASE24_COPY := python3 scripts/eco_sources.py $(patsubst %,--patch %,$(RELEASE24_PATCHES))

$(RELEASE24)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(shell $(RELEASE24_COPY) --inputs) scripts/eco_sources.py
$(RELEASE24)/sources.done: $(RELEASE24)/sources.stamp
	$(RELEASE24_COPY) $(RELEASE24_SOURCES)
	touch $@
$(RELEASE24)/design.json: $(RELEASE24)/sources.done
	@test -s $@ || $(RELEASE24_COPY) $(RELEASE24_SOURCES)
