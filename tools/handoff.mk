# Hand-off views of the finished block, written by laypnr and read back by OpenSTA
#
# The views rerun when the sha256 of their inputs changes, not their dates.
# HANDOFF_DB names the database, final.odb unless an ECO or an earlier stage
# is handed off.

HANDOFF_DB      ?= $(LAYOUT_DIR)/final.odb
HANDOFF_DEF     ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS     ?= $(LAYOUT_DIR)/final.gds
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift capture
HANDOFF_BAD_DEF ?= tests/cases/bad_pin_order.def
HANDOFF_BAD_LIB ?= tests/cases/liberty_rx_valid_setup_zeroed.sed
# Largest difference between a view's arc and the timer's figure, in ns
HANDOFF_ARC_LIMIT ?= 0.02
HANDOFF_ASYNCHRONOUS ?= rst_core_n rst_audio_n
HANDOFF_THREADS ?= 4

# The top Makefile sets MACRO_LIB after it includes this file, so the
# prerequisite names the same copy of the SRAM view by its path.
HANDOFF_MACRO_LIB = $(LAYOUT_DIR)/kit/$(MACRO_MASTER)_TT_1p8V_25C.lib

HANDOFF_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beamformer_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/beamformer_$(corner).spef)
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/beamformer_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/beamformer.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/beamformer.v $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_DIR)/beamformer.gds $(HANDOFF_DIR)/beamformer.pins
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/model_$(corner).log $(HANDOFF_DIR)/check/parasitics_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/check/constraints_$(mode).log) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/compare_$(corner).log)

# Pin patterns are quoted, so that the shell leaves rx_* and the like alone.
quoted = $(foreach word,$(1),'$(word)')
PIN_SIDES = --west $(call quoted,$(WEST_PINS)) --clocks $(call quoted,$(CLOCK_PINS)) --clock-span $(CLOCK_PIN_SPAN) \
  --south $(call quoted,$(SOUTH_PINS)) --supply-layer $(SUPPLY_PIN_LAYER) --top-layer $(MAX_ROUTING_LAYER)

# $(call handoff_session,VIEW): one view in a fresh laypnr session
define handoff_session
mkdir -p $(HANDOFF_DIR) && HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) \
  /usr/bin/time -f '%e s %M kB' -o $(HANDOFF_DIR)/$(1).time \
  $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit $(FLOW_DIR)/handoff.tcl > $(HANDOFF_DIR)/$(1).log 2>&1 \
  || (tail -20 $(HANDOFF_DIR)/$(1).log; exit 1)
endef

# $(call handoff_check,KIND,CORNER): one view read back by OpenSTA
define handoff_check
mkdir -p $(HANDOFF_DIR)/check && HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(2) HANDOFF_CHECK=$(1) \
  sta -no_splash -exit $(FLOW_DIR)/handoff_check.tcl > $@.new 2>&1 || (grep -v '^Warning' $@.new | tail -20; exit 1)
mv $@.new $@
grep '^handoff_check:' $@
endef

.PHONY: handoff handoff-views handoff-check handoff-pins-bad handoff-liberty-bad handoff-force

handoff: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_CHECKS)

# The database's path is part of the stamp, so that handing off another
# database reruns every view.
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_check.tcl $(FLOW_DIR)/cut_resistance.tcl \
  scripts/pin_order.py scripts/liberty_timer.tcl scripts/liberty_compare.py tools/handoff.mk $(FLOW_DIR)/settings.mk $(wildcard constraints/*.sdc) $(HANDOFF_MACRO_LIB)

$(HANDOFF_DIR)/inputs.sha256: $(HANDOFF_MACRO_LIB) handoff-force
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@echo "database $(HANDOFF_DB)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/beamformer_%.lib $(HANDOFF_DIR)/beamformer_%.spef: $(HANDOFF_DIR)/inputs.sha256
	$(call handoff_session,$*)
	@grep '^worst slack' $(HANDOFF_DIR)/$*.log

$(HANDOFF_DIR)/beamformer.lef $(HANDOFF_DIR)/beamformer.v &: $(HANDOFF_DIR)/inputs.sha256
	$(call handoff_session,abstract)

# Each mode's constraints are written on the slow corner's parasitics.
$(HANDOFF_DIR)/beamformer_%.sdc: $(HANDOFF_DIR)/inputs.sha256 $(HANDOFF_DIR)/beamformer_ss_100C_1v60.spef
	$(call handoff_session,$*)

$(HANDOFF_DIR)/beamformer.gds: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/beamformer.pins: $(HANDOFF_DIR)/inputs.sha256 $(HANDOFF_DIR)/beamformer.lef
	scripts/pin_order.py $(HANDOFF_DEF) --out $@ --lef $(HANDOFF_DIR)/beamformer.lef $(PIN_SIDES)

$(HANDOFF_DIR)/check/model_%.log: $(HANDOFF_DIR)/beamformer_%.lib $(HANDOFF_DIR)/beamformer.v
	$(call handoff_check,model,$*)

$(HANDOFF_DIR)/check/parasitics_%.log: $(HANDOFF_DIR)/beamformer_%.spef $(HANDOFF_DIR)/beamformer.v
	$(call handoff_check,parasitics,$*)

$(HANDOFF_DIR)/check/constraints_%.log: $(HANDOFF_DIR)/beamformer_%.sdc $(HANDOFF_DIR)/beamformer.v
	$(call handoff_check,constraints,$*)

# Port arcs of each view against OpenSTA on the netlist and that corner's SPEF
HANDOFF_TIMER := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/timer_$(corner).txt)
.SECONDARY: $(HANDOFF_TIMER)

$(HANDOFF_DIR)/check/timer_%.txt: $(HANDOFF_DIR)/beamformer_%.lib $(HANDOFF_DIR)/beamformer_%.spef $(HANDOFF_DIR)/beamformer.v scripts/liberty_timer.tcl
	mkdir -p $(HANDOFF_DIR)/check && HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$* TIMER_FIGURES=$@.new ASYNCHRONOUS_PINS='$(HANDOFF_ASYNCHRONOUS)' \
	  /usr/bin/time -f '%e s %M kB' -o $(HANDOFF_DIR)/check/timer_$*.time \
	  sta -no_splash -exit scripts/liberty_timer.tcl > $(HANDOFF_DIR)/check/timer_$*.log 2>&1 \
	  || (grep -v '^Warning' $(HANDOFF_DIR)/check/timer_$*.log | tail -20; exit 1)
	mv $@.new $@

$(HANDOFF_DIR)/check/compare_%.log: $(HANDOFF_DIR)/beamformer_%.lib $(HANDOFF_DIR)/check/timer_%.txt scripts/liberty_compare.py
	scripts/liberty_compare.py $(HANDOFF_DIR)/beamformer_$*.lib $(HANDOFF_DIR)/check/timer_$*.txt \
	  --threshold $(HANDOFF_ARC_LIMIT) --asynchronous $(HANDOFF_ASYNCHRONOUS) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	grep '^liberty_compare:' $@

# The comparison must reject the slow view with one arc edited.
handoff-liberty-bad: $(HANDOFF_DIR)/beamformer_ss_100C_1v60.lib $(HANDOFF_DIR)/check/timer_ss_100C_1v60.txt
	mkdir -p $(HANDOFF_DIR)/bad
	sed -f $(HANDOFF_BAD_LIB) $< > $(HANDOFF_DIR)/bad/beamformer_ss_100C_1v60.lib
	@! cmp -s $< $(HANDOFF_DIR)/bad/beamformer_ss_100C_1v60.lib || (echo "$(HANDOFF_BAD_LIB) changed nothing"; exit 1)
	@if scripts/liberty_compare.py $(HANDOFF_DIR)/bad/beamformer_ss_100C_1v60.lib $(HANDOFF_DIR)/check/timer_ss_100C_1v60.txt \
	    --threshold $(HANDOFF_ARC_LIMIT) --asynchronous $(HANDOFF_ASYNCHRONOUS); then \
	  echo "liberty_compare passed $(HANDOFF_BAD_LIB)"; exit 1; \
	else echo "liberty_compare rejected the view edited by $(HANDOFF_BAD_LIB), as it must"; fi

# The pin check must reject a DEF with a pin on each wrong side.
handoff-pins-bad:
	@if scripts/pin_order.py $(HANDOFF_BAD_DEF) $(PIN_SIDES); then \
	  echo "pin_order passed $(HANDOFF_BAD_DEF)"; exit 1; \
	else echo "pin_order rejected $(HANDOFF_BAD_DEF), as it must"; fi

handoff-force:
