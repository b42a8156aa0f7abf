# Port checks and gate-level simulations

PORT_DIR ?= build/port
PORT_NETLIST ?= build/synth/beamformer.v
PORT_IHP_NETLIST ?= build/synth_ihp/beamformer.v
PORT_IHP_1_0_NETLIST ?= build/synth_ihp_1_0/beamformer.v
FOUR_STATE_NETLIST ?= $(PORT_NETLIST)
PORT_CASE ?= tests/cases/workload
PORT_HOPS ?= 16

SKY130_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
IHP_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SKY130_CELLS := -DFUNCTIONAL -DUNIT_DELAY= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SKY130_MODELS)/primitives.v $(SKY130_MODELS)/sky130_fd_sc_hd.v
IHP_CELLS := -DFUNCTIONAL $(IHP_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(IHP_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(IHP_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Four-state gate simulation from X, cell delays and checks off
GATE_SIM := poppy sim --threads 3 --build-threads 3 --cache $(PORT_DIR)/cache -nospecify

# The log keeps the simulator's exit and run time, which the verdict reads.
define gate_run
	@mkdir -p $(dir $(1))
	@echo "simulating $(2) into $(1)"
	@start=$$(date +%s); $(GATE_SIM) $(3) > $(1) 2>&1; status=$$?; \
	  echo "SIM EXIT $$status" >> $(1); echo "SIM SECONDS $$(( $$(date +%s) - start ))" >> $(1); \
	  grep -v 'warning' $(1) | grep -v '^TX ' | tail -4
endef

.PHONY: port-kits port-kits-bad port-compare port-compare-streams port-compare-bad port-reference-bad four-state four-state-bad port-bad

# Kit separation
port-kits:
	python3 scripts/check_kits.py --netlist sky130=$(PORT_NETLIST) --netlist ihp=$(PORT_IHP_NETLIST) --netlist ihp=$(PORT_IHP_1_0_NETLIST)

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

# Port compare: both IHP references and the sky130 netlist on one case
# The sky130 stream is held against the reference of the current RTL and the
# reference of release 1.0's RTL, and both comparisons run before the verdict.
PORT_PLUSARGS := +case=$(PORT_CASE) +hops=$(PORT_HOPS)
PORT_COMPARE := python3 scripts/port_compare.py --case $(PORT_CASE) --hops $(PORT_HOPS)

define compare_streams
	@status=0; \
	  $(PORT_COMPARE) $(PORT_DIR)/ihp/tx.log $(PORT_DIR)/sky130/tx.log --reference-name ihp || status=1; \
	  $(PORT_COMPARE) $(PORT_DIR)/ihp_1_0/tx.log $(PORT_DIR)/sky130/tx.log --reference-name ihp_1_0 || status=1; \
	  exit $$status
endef

port-compare:
	@missing=0; for netlist in $(PORT_IHP_NETLIST) $(PORT_IHP_1_0_NETLIST) $(PORT_NETLIST); do \
	  test -f $$netlist || { echo "port-compare: netlist $$netlist is missing"; missing=1; }; done; exit $$missing
	$(call gate_run,$(PORT_DIR)/ihp/tx.log,$(PORT_IHP_NETLIST),--top port_tb tests/port/port_tb.sv $(PORT_IHP_NETLIST) $(IHP_CELLS) $(PORT_PLUSARGS))
	$(call gate_run,$(PORT_DIR)/ihp_1_0/tx.log,$(PORT_IHP_1_0_NETLIST),--top port_tb tests/port/port_tb.sv $(PORT_IHP_1_0_NETLIST) $(IHP_CELLS) $(PORT_PLUSARGS))
	$(call gate_run,$(PORT_DIR)/sky130/tx.log,$(PORT_NETLIST),--top port_tb tests/port/port_tb.sv $(PORT_NETLIST) $(SKY130_CELLS) $(PORT_PLUSARGS))
	$(compare_streams)

# the comparisons alone, on the streams already in PORT_DIR
port-compare-streams:
	$(compare_streams)

define expect_compare_fault
	@if python3 scripts/port_compare.py $(1) --case tests/cases/workload --hops 16 > $(PORT_DIR)/compare_bad.log 2>&1; then \
	  cat $(PORT_DIR)/compare_bad.log; echo "port_compare passed a bad stream: $(1)"; exit 1; fi
	@grep -q '^PORT FAIL .*$(2)' $(PORT_DIR)/compare_bad.log || \
	  (cat $(PORT_DIR)/compare_bad.log; echo "port_compare failed without naming $(2)"; exit 1)
	@echo "port_compare rejected $(1), as it must"
endef

port-compare-bad:
	@mkdir -p $(PORT_DIR)
	$(call expect_compare_fault,tests/cases/port_stream_one_bit_flipped.log tests/cases/port_stream_one_bit_flipped.log,port differs from the case in 1 of)
	$(call expect_compare_fault,tests/cases/port_stream_one_bit_flipped.log tests/cases/port_stream_last_packet_missing.log,port stream has 495 words)
	$(call expect_compare_fault,tests/cases/port_stream_one_bit_flipped.log $(PORT_DIR)/missing.log,missing.log is missing)

# The 1.0 reference must fail when it cannot be built: a commit missing from
# the clone, and a commit whose design.json lists a file it lacks. The
# compare must also stop without that netlist, and fail when the 1.0 stream
# alone is wrong. The good streams there are the flipped case with its word
# restored.
PORT_REFERENCE_BAD_DIR := $(PORT_DIR)/reference_bad
RELEASE_WITHOUT_PACKET_PORT := 67c06f8c21e01b89cb1ce1742ea29c5ae2fc676d

define expect_reference_fault
	@if $(MAKE) --no-print-directory $(1) > $(PORT_REFERENCE_BAD_DIR)/run.log 2>&1; then \
	  cat $(PORT_REFERENCE_BAD_DIR)/run.log; echo "$(1) passed where it must fail"; exit 1; fi
	@grep -q '^$(2)' $(PORT_REFERENCE_BAD_DIR)/run.log || \
	  (cat $(PORT_REFERENCE_BAD_DIR)/run.log; echo "$(1) failed without: $(2)"; exit 1)
	@echo "$(1) failed, as it must: $(2)"
endef

port-reference-bad:
	@rm -rf $(PORT_REFERENCE_BAD_DIR) && mkdir -p $(PORT_REFERENCE_BAD_DIR)
	$(call expect_reference_fault,synth-ihp-1-0 RELEASE_1_0=0000000 SYNTH_IHP_1_0_DIR=$(PORT_REFERENCE_BAD_DIR),synth-ihp-1-0: release commit 0000000 is not in this repository)
	$(call expect_reference_fault,synth-ihp-1-0 RELEASE_1_0=$(RELEASE_WITHOUT_PACKET_PORT) SYNTH_IHP_1_0_DIR=$(PORT_REFERENCE_BAD_DIR),synth-ihp-1-0: release commit $(RELEASE_WITHOUT_PACKET_PORT) has no rtl/packet_port.v)
	$(call expect_reference_fault,port-compare PORT_IHP_1_0_NETLIST=$(PORT_REFERENCE_BAD_DIR)/missing.v,port-compare: netlist $(PORT_REFERENCE_BAD_DIR)/missing.v is missing)
	@mkdir -p $(PORT_REFERENCE_BAD_DIR)/streams/ihp $(PORT_REFERENCE_BAD_DIR)/streams/ihp_1_0 $(PORT_REFERENCE_BAD_DIR)/streams/sky130
	sed 's/^TX 243 00011c9f$$/TX 243 00011c8f/' tests/cases/port_stream_one_bit_flipped.log > $(PORT_REFERENCE_BAD_DIR)/streams/ihp/tx.log
	@! cmp -s tests/cases/port_stream_one_bit_flipped.log $(PORT_REFERENCE_BAD_DIR)/streams/ihp/tx.log || \
	  (echo "the restored stream is still the flipped case"; exit 1)
	cp $(PORT_REFERENCE_BAD_DIR)/streams/ihp/tx.log $(PORT_REFERENCE_BAD_DIR)/streams/sky130/tx.log
	cp tests/cases/port_stream_one_bit_flipped.log $(PORT_REFERENCE_BAD_DIR)/streams/ihp_1_0/tx.log
	$(call expect_reference_fault,port-compare-streams PORT_DIR=$(PORT_REFERENCE_BAD_DIR)/streams,PORT FAIL ihp_1_0 differs from the case in 1 of 528)
	@grep -q '^PORT PASS: the ihp and port' $(PORT_REFERENCE_BAD_DIR)/run.log || \
	  (cat $(PORT_REFERENCE_BAD_DIR)/run.log; echo "the good ihp stream did not pass beside the bad 1.0 stream"; exit 1)

# Four-state run of the sky130 netlist from X
four-state:
	$(call gate_run,$(PORT_DIR)/four_state/run.log,$(FOUR_STATE_NETLIST),--top four_state_tb tests/port/four_state_tb.sv $(FOUR_STATE_NETLIST) $(SKY130_CELLS))
	python3 scripts/four_state.py $(PORT_DIR)/four_state/run.log

four-state-bad:
	@mkdir -p $(PORT_DIR)/four_state
	sed -f tests/cases/rx_cut_toggle_reset_cut.sed $(FOUR_STATE_NETLIST) > $(PORT_DIR)/four_state/rx_cut_toggle_reset_cut.v
	@! cmp -s $(FOUR_STATE_NETLIST) $(PORT_DIR)/four_state/rx_cut_toggle_reset_cut.v || \
	  (echo "rx_cut_toggle_reset_cut.sed changed nothing in $(FOUR_STATE_NETLIST)"; exit 1)
	$(call gate_run,$(PORT_DIR)/four_state/bad.log,the cut copy,--top four_state_tb tests/port/four_state_tb.sv $(PORT_DIR)/four_state/rx_cut_toggle_reset_cut.v $(SKY130_CELLS))
	@if python3 scripts/four_state.py $(PORT_DIR)/four_state/bad.log > /dev/null; then \
	  echo "four_state passed a netlist with a cut reset"; exit 1; fi
	@grep -q '^FOUR STATE UNKNOWN' $(PORT_DIR)/four_state/bad.log || \
	  (echo "four_state failed the cut netlist without an unknown"; exit 1)
	@echo "four_state rejected the netlist with the rx cut toggle's reset cut, as it must"

port-bad: port-kits-bad port-compare-bad port-reference-bad four-state-bad

# The whole testbench on the RTL in the simulator, one run for each plusargs
# entry of design.json, each writing the activity of every net of the block.
# The lane index check is bound in here, because sign-off's runs of the bench
# take the block at its pins only.
BENCH_DIR ?= build/bench
BENCH_CHECKS := tb/lane_index_check.sv
design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
RTL_FILES = $(call design_field,*design["files"])
BENCH_FILES = $(call design_field,*design["bench"]["files"])
BENCH_TOP = $(call design_field,design["bench"]["top"])
BENCH_PERIOD = $(call design_field,design["clocks"][0]["period_ns"])
BENCH_SIM := poppy sim --threads 3 --build-threads 3 --cache $(BENCH_DIR)/cache
BENCH_CELLS := -DFUNCTIONAL -DUNIT_DELAY= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(SKY130_MODELS)/primitives.v $(SKY130_MODELS)/sky130_fd_sc_hd.v

.PHONY: bench-sim toggle-coverage index-check-bad

bench-sim:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@status=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
	  $(BENCH_SIM) $(BENCH_CELLS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_CHECKS) --top $(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD) \
	    --activity $(BENCH_DIR)/$$name.saif --activity-scope $(BENCH_TOP).dut > $(BENCH_DIR)/$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(grep -h '^BENCH' $(BENCH_DIR)/$$name.log | tail -1)"; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

# Bits of the block's nets that rose and fell in some run
toggle-coverage: bench-sim
	python3 scripts/toggle_coverage.py $(BENCH_DIR)/*.saif --rtl $(RTL_FILES) --uncovered $(BENCH_DIR)/untoggled.txt | tee $(BENCH_DIR)/toggle.txt

# The lane index check must stop a lane that writes past its history.
INDEX_BAD_DIR := $(BENCH_DIR)/index_bad

index-check-bad:
	@mkdir -p $(INDEX_BAD_DIR)
	sed -f tests/cases/lane_history_index_past_end.sed rtl/lane.v > $(INDEX_BAD_DIR)/lane.v
	@! cmp -s rtl/lane.v $(INDEX_BAD_DIR)/lane.v || \
	  (echo "lane_history_index_past_end.sed changed nothing in rtl/lane.v"; exit 1)
	@if $(BENCH_SIM) $(BENCH_CELLS) $(filter-out rtl/lane.v,$(RTL_FILES)) $(INDEX_BAD_DIR)/lane.v $(BENCH_FILES) $(BENCH_CHECKS) \
	    --top $(BENCH_TOP) +test=malformed +period_ns=$(BENCH_PERIOD) > $(INDEX_BAD_DIR)/run.log 2>&1; then \
	  echo "the bench passed a lane that writes past its history"; exit 1; fi
	@grep -q 'lane index check: .*history\[1[2-5]\] written' $(INDEX_BAD_DIR)/run.log || \
	  (grep -v warning $(INDEX_BAD_DIR)/run.log | head -20; echo "the bench failed without the lane index check"; exit 1)
	@grep -m 1 'lane index check' $(INDEX_BAD_DIR)/run.log
	@echo "the lane index check rejected the lane that writes past its history, as it must"

# The real-rate run on the RTL with the hop and root gate monitor bound in.
# Its times place the windows of the in-use and idle power runs.
.PHONY: power-window

power-window:
	@mkdir -p $(POWER_WINDOW_DIR)
	$(BENCH_SIM) $(BENCH_CELLS) $(RTL_FILES) $(BENCH_FILES) tests/power/power_window.sv --top $(BENCH_TOP) \
	  +test=real_rate +period_ns=$(BENCH_PERIOD) > $(POWER_WINDOW_DIR)/real_rate.log 2>&1
	$(POWER_WINDOW_CHECK) $(POWER_WINDOW_DIR)/real_rate.log

# Gated clock monitor on the real-rate run of the RTL. The whole run takes a
# few seconds, so the bad copies use it too.
CLOCK_IDLE_DIR ?= $(BUILD)/clock_idle
CLOCK_IDLE_SIM := poppy sim --threads 3 --build-threads 3 --cache $(CLOCK_IDLE_DIR)/cache

# $(call clock_idle_run,LOG,RTL FILES): the log ends with the simulator's exit
# and run time.
define clock_idle_run
	@mkdir -p $(dir $(1))
	@start=$$EPOCHREALTIME; \
	  $(CLOCK_IDLE_SIM) $(BENCH_CELLS) $(2) $(BENCH_FILES) tests/power/clock_idle.sv --top $(BENCH_TOP) \
	    +test=real_rate +period_ns=$(BENCH_PERIOD) > $(1) 2>&1; \
	  echo "SIM EXIT $$?" >> $(1); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "SIM SECONDS %.2f\n", end - start }' >> $(1)
	@grep -h '^CLOCK IDLE\|^BENCH\|^SIM' $(1)
endef

# $(call clock_idle_mutant,NAME,RTL FILE,FAULT): the run on a copy of the file
# edited by tests/cases/clock_idle_NAME.sed must stop on the monitor's FAULT.
define clock_idle_mutant
	@mkdir -p $(CLOCK_IDLE_DIR)/$(1)
	sed -f tests/cases/clock_idle_$(1).sed $(2) > $(CLOCK_IDLE_DIR)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(CLOCK_IDLE_DIR)/$(1)/$(notdir $(2)) || \
	  (echo "clock_idle_$(1).sed changed nothing in $(2)"; exit 1)
	$(call clock_idle_run,$(CLOCK_IDLE_DIR)/$(1)/real_rate.log,$(filter-out $(2),$(RTL_FILES)) $(CLOCK_IDLE_DIR)/$(1)/$(notdir $(2)))
	@! grep -q '^CLOCK IDLE PASS' $(CLOCK_IDLE_DIR)/$(1)/real_rate.log || \
	  (echo "the clock idle monitor passed the copy edited by clock_idle_$(1).sed"; exit 1)
	@grep -q '^CLOCK IDLE FAIL $(3)' $(CLOCK_IDLE_DIR)/$(1)/real_rate.log || \
	  (echo "the clock idle monitor failed clock_idle_$(1).sed without: CLOCK IDLE FAIL $(3)"; exit 1)
endef

.PHONY: clock-idle clock-idle-bad

clock-idle:
	$(call clock_idle_run,$(CLOCK_IDLE_DIR)/real_rate.log,$(RTL_FILES))
	@grep -q '^BENCH PASS$$' $(CLOCK_IDLE_DIR)/real_rate.log || (echo "clock-idle: the bench did not pass"; exit 1)
	@! grep -q '^CLOCK IDLE FAIL' $(CLOCK_IDLE_DIR)/real_rate.log || (echo "clock-idle: the monitor found faults"; exit 1)
	@grep -q '^CLOCK IDLE SUMMARY 14 of 14 macros' $(CLOCK_IDLE_DIR)/real_rate.log && \
	  grep -q '^CLOCK IDLE PASS$$' $(CLOCK_IDLE_DIR)/real_rate.log || \
	  (echo "clock-idle: no passing summary from the monitor"; exit 1)

# The four mutants that the locked bench lets through, then an engine gate
# moved above the root for the closed rule, which none of them breaks. The two
# mutants on one instance reach it through the instance path, which the
# simulator gives at run time, so the copies serve simulation only.
clock-idle-bad:
	$(call clock_idle_mutant,macro_clocks_on_inverted,rtl/beamformer.v,u_hist0 port 0 reset: )
	$(call clock_idle_mutant,port_gate_test_enable_inverted,rtl/sky130/clock_gate.v,u_lane\[0\]\.u_core\.second_pair\.u_bank_re_1 port 1 )
	$(call clock_idle_mutant,port_hold_stuck,rtl/sky130/sram_512x32.v,u_lane\[0\]\.u_core\.second_pair\.u_bank_im_1 port [01] select: )
	$(call clock_idle_mutant,lane_enable_stuck,rtl/hop_control.v,u_lane\[0\]\.u_gate idle: )
	$(call clock_idle_mutant,engine_clock_above_root,rtl/beamformer.v,u_gate_engine closed: )
	@echo "clock-idle-bad: the monitor stopped every copy on its own fault"

# Core reset in the middle of an rx packet, at 12 phases of clk_audio, with
# rx held to the core's reset nets. It runs at both values of LANES.
RX_RESET_DIR ?= $(BUILD)/rx_reset
RX_RESET_SIM := poppy sim --threads 3 --build-threads 3 --cache $(RX_RESET_DIR)/cache

# $(call rx_reset_run,LOG,RTL FILES,OPTIONS): the log ends with the
# simulator's exit and run time.
define rx_reset_run
	@mkdir -p $(dir $(1))
	@start=$$EPOCHREALTIME; \
	  $(RX_RESET_SIM) $(BENCH_CELLS) $(2) tests/reset/rx_core_reset.sv --top rx_core_reset_tb $(3) \
	    +period_ns=$(BENCH_PERIOD) > $(1) 2>&1; \
	  echo "SIM EXIT $$?" >> $(1); \
	  awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "SIM SECONDS %.2f\n", end - start }' >> $(1)
	@grep -h '^RX RESET\|^SIM' $(1)
endef

# $(call rx_reset_verdict,LOG): every phase summarized, no fault, a pass line
# and a clean exit
define rx_reset_verdict
	@grep -q '^SIM EXIT 0$$' $(1) || (echo "rx-reset: the simulator failed on $(1)"; exit 1)
	@! grep -q '^RX RESET FAIL\|^RX RESET ERROR' $(1) || (echo "rx-reset: faults in $(1)"; exit 1)
	@test $$(grep -c '^RX RESET phase ' $(1)) -eq 12 || (echo "rx-reset: not every phase ran in $(1)"; exit 1)
	@grep -q '^RX RESET PASS$$' $(1) || (echo "rx-reset: no pass line in $(1)"; exit 1)
endef

.PHONY: rx-reset rx-reset-bad

rx-reset:
	$(call rx_reset_run,$(RX_RESET_DIR)/lanes2.log,$(RTL_FILES),)
	$(call rx_reset_verdict,$(RX_RESET_DIR)/lanes2.log)
	$(call rx_reset_run,$(RX_RESET_DIR)/lanes4.log,$(RTL_FILES),-G LANES=4)
	$(call rx_reset_verdict,$(RX_RESET_DIR)/lanes4.log)

# The wiring before the repair: the core's reset synchronizers on the pin and
# the audio link on the core's own reset. Only the monitor may fail it.
RX_RESET_BAD_DIR := $(RX_RESET_DIR)/core_first

rx-reset-bad:
	@mkdir -p $(RX_RESET_BAD_DIR)
	sed -f tests/cases/rx_reset_core_first.sed rtl/beamformer.v > $(RX_RESET_BAD_DIR)/beamformer.v
	@test $$(diff rtl/beamformer.v $(RX_RESET_BAD_DIR)/beamformer.v | grep -c '^>') -eq 3 || \
	  (echo "rx_reset_core_first.sed must change exactly three lines of rtl/beamformer.v"; exit 1)
	$(call rx_reset_run,$(RX_RESET_BAD_DIR)/run.log,$(filter-out rtl/beamformer.v,$(RTL_FILES)) $(RX_RESET_BAD_DIR)/beamformer.v,)
	@! grep -q '^SIM EXIT 0$$\|^RX RESET PASS' $(RX_RESET_BAD_DIR)/run.log || \
	  (echo "rx-reset-bad: the bench passed the copy edited by rx_reset_core_first.sed"; exit 1)
	@grep -q '^RX RESET FAIL phase [0-9]*: word [0-9a-f]* taken at clk_audio edge [0-9]* after rst_core_n fell' $(RX_RESET_BAD_DIR)/run.log && \
	  grep -q '^RX RESET FAIL: [1-9][0-9]* words taken in core reset, 0 other errors$$' $(RX_RESET_BAD_DIR)/run.log || \
	  (echo "rx-reset-bad: the bench failed the copy without the monitor's fault alone"; exit 1)
	@echo "rx-reset-bad: the monitor stopped the copy on words taken in core reset"
