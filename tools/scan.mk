# Scan shift simulation of the stitched netlist

SCAN_DIR ?= $(BUILD)/scan
SCAN_DB ?= $(LAYOUT_DIR)/6_placed.odb
SCAN_NETLIST := $(SCAN_DIR)/beamformer.v
SCAN_LEFS := --lef $(CELL_LEF) --lef $(MACRO_LEF)
SCAN_TRACE_OPTIONS := --chains $(SCAN_CHAINS) --latch '$(LOCKUP_PATTERN)' --sync-first '$(SCAN_SYNC_FIRST)' \
  --audio-clock $(SCAN_AUDIO_CLOCK) --core-clock $(SCAN_CORE_CLOCK)

SCAN_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SIM := poppy sim --threads 3 --build-threads 3 --cache $(SCAN_DIR)/cache -nospecify \
  -DFUNCTIONAL -DUNIT_DELAY= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SCAN_MODELS)/primitives.v $(SCAN_MODELS)/sky130_fd_sc_hd.v --top scan_shift_tb tests/scan/scan_shift_tb.sv

.PHONY: scan-netlist scan-shift scan-shift-bad

# Netlist with the chains, written by the router from its database
scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $@ > $(SCAN_DIR)/write_netlist.tcl
	$(PNR) -threads 3 -no_splash -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1

# $(call scan_run,NETLIST,FOLDER): trace, shift and verdict of one netlist.
# The trace writes the plusargs and the macro file that the harness reads.
define scan_run
	@mkdir -p $(2)
	python3 scripts/scan_shift.py trace $(1) $(SCAN_LEFS) $(SCAN_TRACE_OPTIONS) --output $(2)/chains.json \
	  --plusargs $(2)/shift.f --macros $(2)/scan_macros.svh > $(2)/trace.log; status=$$?; \
	  grep -v '^SCAN CHAIN' $(2)/trace.log; exit $$status
	@start=$$(date +%s); $(SCAN_SIM) +incdir+$(2) $(1) -f $(2)/shift.f > $(2)/shift.log 2>&1; status=$$?; \
	  echo "SIM EXIT $$status" >> $(2)/shift.log; echo "SIM SECONDS $$(( $$(date +%s) - start ))" >> $(2)/shift.log; \
	  grep -v '^SHIFT \|warning' $(2)/shift.log | tail -4
endef

scan-shift: $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/good)
	python3 scripts/scan_shift.py check $(SCAN_DIR)/good/shift.log --chains $(SCAN_DIR)/good/chains.json \
	  > $(SCAN_DIR)/good/verdict.log; status=$$?; cat $(SCAN_DIR)/good/verdict.log; exit $$status

# $(call scan_bad,CASE,FAULT): the case applied to a copy must fail, naming FAULT.
define scan_bad
	@mkdir -p $(SCAN_DIR)/$(1)
	sed -f tests/cases/$(1).sed $(SCAN_NETLIST) > $(SCAN_DIR)/$(1)/beamformer.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/$(1)/beamformer.v || (echo "$(1).sed changed nothing"; exit 1)
	$(call scan_run,$(SCAN_DIR)/$(1)/beamformer.v,$(SCAN_DIR)/$(1))
	@if python3 scripts/scan_shift.py check $(SCAN_DIR)/$(1)/shift.log --chains $(SCAN_DIR)/$(1)/chains.json \
	  > $(SCAN_DIR)/$(1)/verdict.log; then cat $(SCAN_DIR)/$(1)/verdict.log; echo "scan_shift passed $(1)"; exit 1; fi
	@cat $(SCAN_DIR)/$(1)/verdict.log
	@grep -q '^SCAN SHIFT FAIL $(2)' $(SCAN_DIR)/$(1)/verdict.log || (echo "scan_shift failed $(1) without: $(2)"; exit 1)
	@echo "scan_shift rejected $(1), as it must"
endef

scan-shift-bad: $(SCAN_NETLIST)
	$(call scan_bad,scan_in_3_and_4_swapped,chain 3: scan_out\[3\] returns scan_in\[4\])
	$(call scan_bad,scan_link_cut_at_hop_cycle_count_5,chain [0-9]*: scan_out\[[0-9]*\] matches no scan input)
	$(call scan_bad,scan_engine_gate_test_enable_tied_low,chain [0-9]*: scan_out\[[0-9]*\] never known)
	$(call scan_bad,scan_macro_select_not_held,macro u_hist0\.u_macro: csb0 not held high)
	$(call scan_bad,scan_lockup_turned_buffer,chain [0-9]*: a step between clock branches without a lockup latch)
