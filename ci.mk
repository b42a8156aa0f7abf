# Continuous integration: the function checks, the flow at full size as far as
# it goes, the early constraint check on the placed layout, equivalence of the
# flow's last netlist, and the project's own floorplan and kit checks.

CI_DIR := $(BUILD)/ci
CI_PLACED ?= 6_placed
CI_FINAL ?= 10_final

.PHONY: ci ci-function ci-flow ci-early ci-layout ci-own ci-equiv

ci: ci-function ci-flow ci-early ci-layout ci-own ci-equiv

ci-function:
	signoff run signoff/beamformer.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

ci-flow:
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) final
	python3 scripts/check_pending.py $(LAYOUT_DIR)/$(CI_FINAL).log signoff/pending
	@mkdir -p $(CI_DIR)
	python3 scripts/power_sources.py $(LAYOUT_DIR)/final.def $(CI_DIR)/power_sources.toml
	cmp $(CI_DIR)/power_sources.toml signoff/power_sources.toml

ci-early: ci-flow
	signoff run signoff/beamformer.toml --early $(LAYOUT_DIR)/$(CI_PLACED).def -j 8 --out $(CI_DIR)/early

ci-layout: ci-flow
	signoff run signoff/beamformer.toml --only placement,macros,grid,routing,antenna -j 8 --out $(CI_DIR)/layout

ci-own: ci-flow
	$(MAKE) synth-ihp
	$(MAKE) check-floorplan check-floorplan-bad port-kits port-kits-bad
	! python3 scripts/check_pending.py tests/cases/negative_slack_stage.log /dev/null

ci-equiv: ci-flow
	$(MAKE) equiv
	$(MAKE) equiv-final

# Whole sign-off: every stage from a clean checkout to GDS, the sign-off
# command in full, and the project's own checks on the final netlist.
SIGNOFF_DIR := $(BUILD)/signoff/beamformer

.PHONY: signoff signoff-own

signoff: signoff-own
	signoff run signoff/beamformer.toml -j 8

signoff-own:
	$(MAKE) synth synth-ihp layout final handoff
	$(MAKE) scan-shift scan-shift-bad SCAN_DB=$(LAYOUT_DIR)/final.odb
	$(MAKE) four-state four-state-bad FOUR_STATE_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) port-kits port-kits-bad PORT_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) port-compare port-compare-bad PORT_NETLIST=$(LAYOUT_DIR)/final.v
