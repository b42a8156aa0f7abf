# Power by class, by unit and per hop, from a sign-off run's power check

POWER_DIR     ?= $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff/beamformer
POWER_NAME    ?= $(notdir $(POWER_SIGNOFF))
POWER_RUN     ?= $(POWER_NAME)
POWER_JOBS    ?= 4
POWER_LIBERTY := --liberty $(SLOW_LIB) --liberty $(MACRO_LIB_TT)
POWER_REPORT  := python3 scripts/power_report.py $(POWER_LIBERTY)

.PHONY: power-report power-report-bad power-inuse power-idle power-window-bad

power-report:
	@mkdir -p $(POWER_DIR)
	set -o pipefail; $(POWER_REPORT) $(POWER_SIGNOFF) --run "$(POWER_RUN)" | tee $(POWER_DIR)/$(POWER_NAME).rst

# $(call expect_power_fault,OPTIONS,TEXT): the report must stop with TEXT.
POWER_CASE := tests/cases/power_run

define expect_power_fault
	@if $(POWER_REPORT) $(POWER_CASE) $(1) > $(POWER_DIR)/bad.log 2>&1; then \
	  cat $(POWER_DIR)/bad.log; echo "power_report passed a bad input: $(1)"; exit 1; fi
	@grep -q '^POWER REPORT FAIL .*$(2)' $(POWER_DIR)/bad.log || \
	  (cat $(POWER_DIR)/bad.log; echo "power_report failed without naming $(2)"; exit 1)
	@echo "power_report rejected $(1), as it must"
endef

# The small run in tests/cases must pass and add up before its bad copies
# are tried.
power-report-bad:
	@mkdir -p $(POWER_DIR)
	$(POWER_REPORT) $(POWER_CASE) > $(POWER_DIR)/case.rst
	@grep -q '^The classes add up to power_mw' $(POWER_DIR)/case.rst
	$(call expect_power_fault,--instances tests/cases/power_instances_cut.tsv,line 5 cannot be parsed)
	$(call expect_power_fault,--instances tests/cases/power_instances_short.tsv,2 netlist instances are not in instances.tsv)
	$(call expect_power_fault,--instances tests/cases/power_instances_no_total.tsv,has no column total_w)
	$(call expect_power_fault,--report tests/cases/power_report_no_energy.json,has no figure workload_energy_nj)
	$(call expect_power_fault,--instances $(POWER_DIR)/missing.tsv,missing.tsv cannot be read)

# In-use and idle power of the real-rate run, each by its own configuration
power-inuse power-idle: power-%:
	signoff run signoff/beamformer_$*.toml --only power -j $(POWER_JOBS) --out $(BUILD)/signoff/power_$*
	$(MAKE) power-report POWER_SIGNOFF=$(BUILD)/signoff/power_$*

# Their windows against the hop and root gate times of the RTL run, one hop
# period being 50,000 core cycles of 10 ns
POWER_WINDOW_DIR ?= $(BUILD)/power_window
POWER_WINDOW_CHECK := python3 scripts/power_window.py --inuse signoff/beamformer_inuse.toml \
  --idle signoff/beamformer_idle.toml --period-ns 500000

power-window-bad:
	@mkdir -p $(POWER_WINDOW_DIR)
	@if $(POWER_WINDOW_CHECK) tests/cases/power_window_root_open.log > $(POWER_WINDOW_DIR)/bad.log 2>&1; then \
	  cat $(POWER_WINDOW_DIR)/bad.log; echo "power_window passed a root gate opened inside the idle window"; exit 1; fi
	@grep -q '^POWER WINDOW FAIL idle .*root_enable turns 1 at 800,001.021 ns' $(POWER_WINDOW_DIR)/bad.log || \
	  (cat $(POWER_WINDOW_DIR)/bad.log; echo "power_window failed without naming the opened gate"; exit 1)
	@echo "power_window rejected tests/cases/power_window_root_open.log, as it must"
