# Synthesis (sky130 and the IHP reference) and the equivalence proof
#
# Each step reruns when the sha256 of its inputs changes, not their dates.

SYNTH_LANES ?= 2
SYNTH_DIR := build/synth
SYNTH_IHP_DIR := build/synth_ihp
SYNTH_IHP_1_0_DIR := build/synth_ihp_1_0
SYNTH_LANES4_DIR := build/synth_lanes4
SYNTH_UNITS_DIR := build/synth_units
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_FINAL_DIR := $(BUILD)/equiv_final
EQUIV_FINAL_KEYS := constants: {scan_en: 0, test_mode: 0}
SRAM_LIB_NAME := sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SKY130_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

ifndef SYNTH_RTL
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SYNTH_RTL_IHP := $(subst rtl/sky130/,rtl/ihp/,$(SYNTH_RTL))
SYNTH_COMMON := design.json tools/synth.tcl tools/synth.mk $(wildcard constraints/*.sdc)

.PHONY: synth synth-ihp synth-ihp-1-0 synth-lanes4 synth-units equiv equiv-final
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/beamformer.v
synth-ihp: $(SYNTH_IHP_DIR)/beamformer.v
synth-ihp-1-0: $(SYNTH_IHP_1_0_DIR)/beamformer.v
synth-lanes4: $(SYNTH_LANES4_DIR)/beamformer.v
synth-units: $(SYNTH_UNITS_DIR)/beamformer.v
equiv: $(EQUIV_DIR)/passed
equiv-final: $(EQUIV_FINAL_DIR)/passed

# Content stamps
# The stamp is rewritten only when the hashes differ, so its date moves with
# the content of the inputs alone. Its scratch copy is named by the shell's
# process, since the CI lanes may stamp at the same time.
define synth_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.$$$$; echo "$(2)" >> $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call synth_stamp,$(SYNTH_COMMON) $(SYNTH_RTL) scripts/sram_liberty.sh scripts/clock_banks.py,lanes $(SYNTH_LANES) banks $(CLOCK_BANK_BITS))

$(SYNTH_LANES4_DIR)/inputs.sha256: FORCE
	$(call synth_stamp,$(SYNTH_COMMON) $(SYNTH_RTL) scripts/sram_liberty.sh,lanes 4)

$(SYNTH_UNITS_DIR)/inputs.sha256: FORCE
	$(call synth_stamp,$(SYNTH_COMMON) $(SYNTH_RTL) scripts/sram_liberty.sh,lanes $(SYNTH_LANES))

$(SYNTH_IHP_DIR)/inputs.sha256: FORCE
	$(call synth_stamp,$(SYNTH_COMMON) $(SYNTH_RTL_IHP),lanes $(SYNTH_LANES))

FORCE:

# sky130
# The mapped netlist's enable flip-flops then go behind clock gates, one for
# each enable of at least CLOCK_BANK_BITS bits (Power and clock gating,
# section Register banks).
CLOCK_BANK_BITS ?= 4

$(SYNTH_DIR)/beamformer.v: $(SYNTH_DIR)/inputs.sha256
	scripts/sram_liberty.sh $(SYNTH_DIR)/kit/$(SRAM_LIB_NAME)
	gatesyn tools/synth.tcl sky130 $(SYNTH_DIR) $(SYNTH_LANES) beamformer flat $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	mv $(SYNTH_DIR)/beamformer.v $(SYNTH_DIR)/mapped.v
	python3 scripts/clock_banks.py $(SYNTH_DIR)/mapped.v $@ --min-bits $(CLOCK_BANK_BITS) --report $(SYNTH_DIR)/banks.txt
	@grep -q sky130_fd_sc_hd__ $@ && ! grep -q 'sg13g2_\|RM_IHPSG13' $@
	@cat $(SYNTH_DIR)/results.txt

# sky130 at four lanes, the other count that decided LANES
$(SYNTH_LANES4_DIR)/beamformer.v: $(SYNTH_LANES4_DIR)/inputs.sha256
	scripts/sram_liberty.sh $(SYNTH_LANES4_DIR)/kit/$(SRAM_LIB_NAME)
	gatesyn tools/synth.tcl sky130 $(SYNTH_LANES4_DIR) 4 beamformer flat $(SYNTH_RTL) > $(SYNTH_LANES4_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_LANES4_DIR)/synth.log; exit 1)
	@cat $(SYNTH_LANES4_DIR)/results.txt

# sky130 with every unit kept as a module, for counts and paths by unit
$(SYNTH_UNITS_DIR)/beamformer.v: $(SYNTH_UNITS_DIR)/inputs.sha256
	scripts/sram_liberty.sh $(SYNTH_UNITS_DIR)/kit/$(SRAM_LIB_NAME)
	gatesyn tools/synth.tcl sky130 $(SYNTH_UNITS_DIR) $(SYNTH_LANES) beamformer units $(SYNTH_RTL) > $(SYNTH_UNITS_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_UNITS_DIR)/synth.log; exit 1)
	@cat $(SYNTH_UNITS_DIR)/results.txt

# IHP reference at 110 MHz
$(SYNTH_IHP_DIR)/beamformer.v: $(SYNTH_IHP_DIR)/inputs.sha256
	gatesyn tools/synth.tcl ihp $(SYNTH_IHP_DIR) $(SYNTH_LANES) beamformer flat $(SYNTH_RTL_IHP) > $(SYNTH_IHP_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_IHP_DIR)/synth.log; exit 1)
	@grep -q sg13g2_ $@ && ! grep -q 'sky130_' $@
	@cat $(SYNTH_IHP_DIR)/results.txt

# IHP reference of release 1.0
# The sky130 netlist is also compared with the IHP reference of 1.0's RTL,
# because a fault that enters the shared RTL enters the current reference too
# and cannot show between the two. The sources and constraints are taken from
# the release commit in git, and synthesis runs in that copy with the current
# script, so that the constraints read are the release's own. A clone without
# the commit fails here rather than skipping the reference.
RELEASE_1_0 ?= 434ddcc23dda94247e67587a04bbe2d424260934
SYNTH_IHP_1_0_SOURCE = $(SYNTH_IHP_1_0_DIR)/source
RELEASE_FILE_LIST := import json, sys; print(" ".join(name.replace("rtl/sky130/", "rtl/ihp/") for name in json.load(sys.stdin)["files"]))

$(SYNTH_IHP_1_0_DIR)/inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@commit=$$(git rev-parse --verify --quiet '$(RELEASE_1_0)^{commit}') || \
	  { echo "synth-ihp-1-0: release commit $(RELEASE_1_0) is not in this repository (a shallow clone?)"; exit 1; }; \
	  sha256sum tools/synth.tcl tools/synth.mk > $@.$$$$; echo "release $$commit lanes $(SYNTH_LANES)" >> $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SYNTH_IHP_1_0_DIR)/beamformer.v: $(SYNTH_IHP_1_0_DIR)/inputs.sha256
	rm -rf $(SYNTH_IHP_1_0_SOURCE) && mkdir -p $(SYNTH_IHP_1_0_SOURCE)
	@files=$$(git show '$(RELEASE_1_0):design.json' 2> /dev/null | python3 -c '$(RELEASE_FILE_LIST)' 2> /dev/null) || \
	  { echo "synth-ihp-1-0: release commit $(RELEASE_1_0) has no readable design.json"; exit 1; }; \
	  for file in $$files constraints/reference.sdc; do \
	    git cat-file -e '$(RELEASE_1_0)':$$file 2> /dev/null || \
	      { echo "synth-ihp-1-0: release commit $(RELEASE_1_0) has no $$file"; exit 1; }; \
	  done; \
	  git archive '$(RELEASE_1_0)' $$files constraints | tar -x -C $(SYNTH_IHP_1_0_SOURCE); \
	  echo "$$files" > $(SYNTH_IHP_1_0_SOURCE)/files.txt
	cd $(SYNTH_IHP_1_0_SOURCE) && gatesyn $(abspath tools/synth.tcl) ihp $(abspath $(SYNTH_IHP_1_0_DIR)) $(SYNTH_LANES) beamformer flat \
	  $$(cat files.txt) > $(abspath $(SYNTH_IHP_1_0_DIR))/synth.log 2>&1 || (tail -20 $(SYNTH_IHP_1_0_DIR)/synth.log; exit 1)
	@grep -q sg13g2_ $@ && ! grep -q 'sky130_' $@
	@cat $(SYNTH_IHP_1_0_DIR)/results.txt

# Equivalence with the RTL
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down. Only its exit
# code 0 is a proof.
#
# The RTL reads no array past its end (design review D13), so an x in the
# reference is a free value (golden_x: free), never the netlist's.
define equiv_job
	sed -e 's|@CELL_LIB@|$(SKY130_CELL_LIB)|' -e 's|@MACRO_LIB@|in/$(SRAM_LIB_NAME)|' tools/equiv.yaml > $(1)/job.yaml
	$(if $(2),echo '$(2)' >> $(1)/job.yaml)
	cd -P $(1) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; test $$status -eq 0
endef

# Synthesized netlist, in two steps
# The mapped netlist is proved against the RTL with the synthesis stages as
# guide, with the test inputs free. The banked netlist is then proved against
# the mapped one, each bank's gate standing for the enable of its registers.
# Its gates pass the clock while scan_en is high, so that step holds scan_en
# at 0. Proved in one step, the banked netlist came to no answer in 1,500 s.
EQUIV_BANKS_DIR := $(SYNTH_DIR)/equiv_banks
EQUIV_BANKS_KEYS := constants: {scan_en: 0}

define netlists_job
	sed -e 's|@CELL_LIB@|$(SKY130_CELL_LIB)|' -e 's|@MACRO_LIB@|in/$(SRAM_LIB_NAME)|' tools/equiv_netlists.yaml > $(1)/job.yaml
	echo '$(2)' >> $(1)/job.yaml
	cd -P $(1) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; test $$status -eq 0
endef

$(EQUIV_DIR)/passed: $(SYNTH_DIR)/beamformer.v tools/equiv.yaml tools/equiv_netlists.yaml
	rm -rf $(EQUIV_DIR) $(EQUIV_BANKS_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_BANKS_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp $(SYNTH_DIR)/mapped.v $(EQUIV_DIR)/in/beamformer.v
	cp $(SYNTH_DIR)/kit/$(SRAM_LIB_NAME) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR))
	cp $(SYNTH_DIR)/mapped.v $(EQUIV_BANKS_DIR)/in/golden.v
	cp $(SYNTH_DIR)/beamformer.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/kit/$(SRAM_LIB_NAME) $(EQUIV_BANKS_DIR)/in/
	$(call netlists_job,$(EQUIV_BANKS_DIR),$(EQUIV_BANKS_KEYS))
	touch $@

# Final netlist of the layout, in the function mode
# The layout's netlist is proved against the synthesized one that it read,
# which the proof above ties to the RTL. The stitched chains change the
# function under scan_en and test_mode, so both are held at 0, and the scan
# outputs are taken off copies of both netlists, where they stay as nets.
# The tree stage copies bank gates to their register groups.
$(EQUIV_FINAL_DIR)/passed: $(LAYOUT_DIR)/final.v $(EQUIV_DIR)/passed tools/equiv_netlists.yaml tools/equiv_netlist.py
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	python3 tools/equiv_netlist.py $(SYNTH_DIR)/beamformer.v $(EQUIV_FINAL_DIR)/in/golden.v scan_out
	python3 tools/equiv_netlist.py $(LAYOUT_DIR)/final.v $(EQUIV_FINAL_DIR)/in/beamformer.v scan_out
	cp $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/kit/$(SRAM_LIB_NAME) $(EQUIV_FINAL_DIR)/in/
	$(call netlists_job,$(EQUIV_FINAL_DIR),$(EQUIV_FINAL_KEYS))
	touch $@
