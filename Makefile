# Beamformer build

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD      ?= build
SYNTH_DIR  ?= $(BUILD)/synth
NETLIST    ?= $(SYNTH_DIR)/beamformer.v
SDC_FILE   ?= constraints/func.sdc
LAYOUT_DIR ?= $(BUILD)/layout
FLOW_DIR   ?= flow

export NETLIST SDC_FILE LAYOUT_DIR FLOW_DIR

include flow/settings.mk
-include $(sort $(wildcard tools/*.mk))
include ci.mk
include mk/power.mk

.PHONY: all layout floorplan scan pdn global stitch place picture check-floorplan check-floorplan-bad clean-layout

all: layout

# Layout stages, each saving a database and a DEF
layout: $(LAYOUT_DIR)/6_placed.odb

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
global: $(LAYOUT_DIR)/4_global.odb
stitch: $(LAYOUT_DIR)/5_stitch.odb
place: $(LAYOUT_DIR)/6_placed.odb

# The SRAM's Liberty limits its address and mask slews to 0.04 ns, which no
# cell meets, so the layout reads a copy without those limits and the
# constraints bound the pins instead.
export MACRO_LIB := $(LAYOUT_DIR)/kit/$(MACRO_MASTER)_TT_1p8V_25C.lib

$(MACRO_LIB): scripts/sram_liberty.sh
	scripts/sram_liberty.sh $@

LAYOUT_COMMON := $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/settings.mk $(SDC_FILE) $(wildcard constraints/*.sdc) $(MACRO_LIB)

# $(call content_stamp,INPUTS): sha256 of a stage's inputs, rewritten only
# when it differs, so that a stage reruns on new content and not on new dates.
# The scratch copy is named by the shell's process, since CI runs lanes side
# by side.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(LAYOUT_DIR)/1_floorplan.sha256: $(FLOW_DIR)/floorplan.tcl $(NETLIST) $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_scan.sha256: $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.sha256
	$(call layout_stage,scan_swap.tcl,2_scan)

$(LAYOUT_DIR)/3_pdn.sha256: $(FLOW_DIR)/pdn.tcl $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.sha256
	$(call layout_stage,pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_global.sha256: $(FLOW_DIR)/global_place.tcl $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/4_global.odb: $(LAYOUT_DIR)/4_global.sha256
	$(call layout_stage,global_place.tcl,4_global)

$(LAYOUT_DIR)/5_stitch.sha256: $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_DIR)/4_global.odb $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/5_stitch.odb: $(LAYOUT_DIR)/5_stitch.sha256
	$(call layout_stage,scan_stitch.tcl,5_stitch)

$(LAYOUT_DIR)/6_placed.sha256: $(FLOW_DIR)/place.tcl $(LAYOUT_DIR)/5_stitch.odb $(LAYOUT_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/6_placed.odb: $(LAYOUT_DIR)/6_placed.sha256
	$(call layout_stage,place.tcl,6_placed)

.PHONY: stamp-force
stamp-force:

# Picture of the placed design, by the open layout viewer
picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(FLOW_DIR)/picture.tcl $(LAYOUT_DIR)/6_placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_placed.def PICTURE=$@ \
	  openroad -no_splash -exit $< > $(LAYOUT_DIR)/picture.log 2>&1

# Floorplan and scan targets held against the placed design
CHECK_DEF ?= $(LAYOUT_DIR)/6_placed.def
BAD_DEF   ?= tests/cases/bad_floorplan.def

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad:
	@if CHECK_DEF=$(BAD_DEF) CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected $(BAD_DEF), as it must"; fi

clean-layout:
	rm -rf $(LAYOUT_DIR)

# Ports and registers of the interface description held to the RTL
.PHONY: check-interface check-interface-bad

INTERFACE_DIR := $(BUILD)/interface
INTERFACE_BAD := tests/cases/interface_tables_wrong.sed

check-interface:
	python3 scripts/check_interface.py --document doc/interface.rst

# Each edit of the bad copy must fail with its own line.
check-interface-bad:
	@mkdir -p $(INTERFACE_DIR)
	sed -f $(INTERFACE_BAD) doc/interface.rst > $(INTERFACE_DIR)/bad.rst
	@if python3 scripts/check_interface.py --document $(INTERFACE_DIR)/bad.rst > $(INTERFACE_DIR)/bad.log 2>&1; then \
	  cat $(INTERFACE_DIR)/bad.log; echo "check_interface passed a wrong interface description"; exit 1; fi
	@for fault in 'port rx_data: width 31' 'port tx_ready is in the RTL but not in the document' \
	    'register STEP_SIZE: reset 0x100' 'register FRAMING_ERRORS: access read only'; do \
	  grep -q "^INTERFACE FAIL $$fault" $(INTERFACE_DIR)/bad.log || \
	    (cat $(INTERFACE_DIR)/bad.log; echo "check_interface did not name: $$fault"; exit 1) || exit 1; \
	done
	@echo "check_interface rejected $(INTERFACE_BAD)'s four faults, as it must"
