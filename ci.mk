# Continuous integration: the function checks, the flow at full size as far as
# it goes, the early constraint check on the placed layout, equivalence of the
# flow's last netlist, and the project's own floorplan and kit checks.
#
# Three lanes run side by side within the 15 cores, each with its thread
# count fixed: the function checks (6), the layout lane (synthesis, the flow
# at 4 threads, then the checks on its results) and the side lane (the proof
# of the synthesized netlist at 4 threads, the reference syntheses, the kit
# checks and the bench on the RTL in the simulator with the lane index check
# at 3 threads), which starts once synthesis is done. The layout lane sets
# the run's length, so the other lanes, and the layout lane's own side jobs,
# run at a lower priority (nice), which leaves their results unchanged.

CI_DIR := $(BUILD)/ci
CI_PLACED ?= 6_placed
CI_FINAL ?= 10_final
CI_FUNCTION_JOBS ?= 6
CI_CHECK_JOBS ?= 4

# seconds since the run began, for the log
ci_mark = @echo "CI $(1) at $$(( $$(date +%s) - $$(cat $(CI_DIR)/began) )) s"

.PHONY: ci ci-build ci-function ci-flow ci-final ci-early ci-layout ci-own ci-equiv ci-side ci-side-low ci-after-flow

ci:
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/began
	$(MAKE) -j2 ci-function ci-build
	@echo "CI SECONDS $$(( $$(date +%s) - $$(cat $(CI_DIR)/began) ))"

ci-function:
	nice -n 10 signoff run signoff/beamformer.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/function
	$(call ci_mark,function checks)

ci-build:
	$(MAKE) synth
	$(call ci_mark,synthesis)
	$(MAKE) -j2 ci-flow ci-side-low

ci-side-low:
	nice -n 10 $(MAKE) ci-side
	$(call ci_mark,side lane)

# Layout lane
# The early check reads the placed layout, so it runs beside the rest of the
# flow. The routing check takes its tiles one after another and is the last
# to end, so the proof of the final netlist runs beside it at low priority.
ci-flow:
	$(MAKE) layout
	$(call ci_mark,placed)
	$(MAKE) -j2 ci-final ci-early
	$(call ci_mark,final)
	$(MAKE) -j2 ci-layout ci-after-flow
	$(call ci_mark,layout checks)

ci-final:
	$(MAKE) final
	python3 scripts/check_pending.py $(LAYOUT_DIR)/$(CI_FINAL).log signoff/pending
	@mkdir -p $(CI_DIR)
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def $(CI_DIR)/power_sources.toml
	cmp $(CI_DIR)/power_sources.toml signoff/power_sources.toml

ci-early:
	nice -n 10 signoff run signoff/beamformer.toml --early $(LAYOUT_DIR)/$(CI_PLACED).def -j $(CI_CHECK_JOBS) --out $(CI_DIR)/early

ci-layout:
	signoff run signoff/beamformer.toml --only placement,macros,grid,routing,antenna -j $(CI_CHECK_JOBS) --out $(CI_DIR)/layout

ci-after-flow:
	nice -n 10 $(MAKE) check-floorplan check-floorplan-bad
	nice -n 10 $(MAKE) equiv-final

# Side lane, beside the layout
ci-side:
	$(MAKE) equiv
	$(MAKE) synth-ihp synth-ihp-1-0
	$(MAKE) port-kits port-kits-bad port-reference-bad
	! python3 scripts/check_pending.py tests/cases/negative_slack_stage.log /dev/null
	$(MAKE) bench-sim index-check-bad
	$(MAKE) check-interface check-interface-bad
	$(MAKE) power-window power-window-bad power-report-bad
	$(MAKE) sram-gate sram-gate-bad
	$(MAKE) clock-idle clock-idle-bad
	$(MAKE) rx-reset rx-reset-bad

# Whole sign-off: every stage from a clean checkout to GDS, then the sign-off
# command at its release bars beside the project's own checks on the final
# netlist and the hand-off views. At its release bars the command holds the
# run's figures to runs/signoff.csv, which a run of its own with --record
# writes. Its DRC deck runs on one core for most of two hours, so four jobs
# finish the other checks well within it, and the own checks beside them
# cost no time. At eight jobs with other runs beside it, one such run was
# stopped by the kernel for want of memory: run it alone.
SIGNOFF_DIR := $(BUILD)/signoff/beamformer
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-command signoff-own

signoff:
	@mkdir -p $(BUILD)
	@date +%s > $(BUILD)/signoff.began
	$(MAKE) synth layout final
	$(MAKE) -j2 signoff-command signoff-own
	$(MAKE) power-report
	@echo "SIGNOFF SECONDS $$(( $$(date +%s) - $$(cat $(BUILD)/signoff.began) ))"

signoff-command:
	signoff run signoff/beamformer.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)

signoff-own:
	$(MAKE) synth-ihp synth-ihp-1-0 handoff handoff-pins-bad handoff-liberty-bad
	$(MAKE) check-floorplan check-floorplan-bad check-interface check-interface-bad
	$(MAKE) equiv equiv-final
	$(MAKE) scan-shift scan-shift-bad SCAN_DB=$(LAYOUT_DIR)/final.odb
	$(MAKE) four-state four-state-bad FOUR_STATE_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) port-kits port-kits-bad PORT_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) port-compare port-compare-bad port-reference-bad PORT_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) bench-sim index-check-bad
	$(MAKE) sram-gate sram-gate-bad clock-idle clock-idle-bad rx-reset rx-reset-bad
	$(MAKE) power-inuse power-idle
