# Port checks and gate-level simulations

PORT_DIR ?= build/port
PORT_NETLIST ?= build/synth/beamformer.v
PORT_IHP_NETLIST ?= build/synth_ihp/beamformer.v

.PHONY: port-kits port-kits-bad port-bad

# Kit separation
port-kits:
	python3 scripts/check_kits.py --netlist sky130=$(PORT_NETLIST) --netlist ihp=$(PORT_IHP_NETLIST)

# Each bad input must fail with its own fault line.
define expect_kits_fault
	@if python3 scripts/check_kits.py $(1) > $(PORT_DIR)/kits_bad.log 2>&1; then \
	  cat $(PORT_DIR)/kits_bad.log; echo "check_kits passed a bad input: $(1)"; exit 1; fi
	@grep -q '^FAIL .*$(2)' $(PORT_DIR)/kits_bad.log || \
	  (cat $(PORT_DIR)/kits_bad.log; echo "check_kits failed without naming $(2)"; exit 1)
	@echo "check_kits rejected $(1), as it must"
endef

port-kits-bad:
	@mkdir -p $(PORT_DIR)
	$(call expect_kits_fault,--netlist sky130=tests/cases/ihp_cell_in_sky130_netlist.v,ihp cell sg13g2_inv_1 in the sky130 netlist)
	$(call expect_kits_fault,--netlist sky130=tests/cases/unknown_cell_in_sky130_netlist.v,sky130_fd_sc_hd__dfrtp_3 is in no sky130 Liberty file)
	$(call expect_kits_fault,--netlist ihp=tests/cases/ihp_cell_in_sky130_netlist.v,sky130 cell sky130_fd_sc_hd__inv_1 in the ihp netlist)
	$(call expect_kits_fault,--common tests/cases/ihp_cell_in_common_rtl.v,common RTL names ihp cell sg13g2_slgcp_1)
	$(call expect_kits_fault,--wrapper ihp=tests/cases/sky130_macro_in_ihp_wrapper.v,ihp wrapper names sky130 cell)
	$(call expect_kits_fault,--netlist sky130=$(PORT_DIR)/missing.v,missing.v: cannot read)

port-bad: port-kits-bad
