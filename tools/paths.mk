# Worst paths by class on a routed layout, timed by laypnr with the sign-off
# run's own parasitics, one mode and one corner a session
#
#   make worst-paths PATHS_DB=DIR/final.odb PATHS_SIGNOFF=SIGNOFF_RUN_DIR

PATHS_DIR          ?= $(BUILD)/paths
PATHS_DB           ?= $(LAYOUT_DIR)/final.odb
PATHS_SIGNOFF      ?= $(BUILD)/signoff/beamformer
PATHS_SPEF_DIR     ?= $(PATHS_SIGNOFF)/parasitics
PATHS_SETUP_CORNER ?= ss_100C_1v60
PATHS_HOLD_CORNER  ?= ff_n40C_1v95
PATHS_SETUP_MODES  ?= func shift capture
PATHS_HOLD_MODES   ?= func shift
PATHS_SETUP_COUNT  ?= 20
PATHS_HOLD_COUNT   ?= 10
PATHS_SEARCH       ?= 2000
PATHS_THREADS      ?= 3

.PHONY: worst-paths

# $(call paths_session,MODE,CORNER,CHECK,COUNT)
define paths_session
$(PATHS_DIR)/$(1)_$(2)_$(3).rst: scripts/worst_paths.tcl tools/paths.mk $(PATHS_DB) $(PATHS_SPEF_DIR)/$(2).spef $(wildcard constraints/*.sdc)
	@mkdir -p $(PATHS_DIR)
	PATHS_CELL_LIB=$(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib PATHS_MACRO_LIB=$(MACRO_LIB_TT) \
	  PATHS_DB=$(PATHS_DB) PATHS_SPEF=$(PATHS_SPEF_DIR)/$(2).spef PATHS_SDC=constraints/$(1).sdc \
	  PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_CHECK=$(3) PATHS_COUNT=$(4) PATHS_SEARCH=$(PATHS_SEARCH) \
	  PATHS_OUT=$(PATHS_DIR)/$(1)_$(2)_$(3) \
	  $(PNR) -threads $(PATHS_THREADS) -no_splash -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1)
	@test -s $$@
endef

PATHS_SESSIONS := $(foreach mode,$(PATHS_SETUP_MODES),$(mode)_$(PATHS_SETUP_CORNER)_setup) \
  $(foreach mode,$(PATHS_HOLD_MODES),$(mode)_$(PATHS_HOLD_CORNER)_hold)

$(foreach mode,$(PATHS_SETUP_MODES),$(eval $(call paths_session,$(mode),$(PATHS_SETUP_CORNER),setup,$(PATHS_SETUP_COUNT))))
$(foreach mode,$(PATHS_HOLD_MODES),$(eval $(call paths_session,$(mode),$(PATHS_HOLD_CORNER),hold,$(PATHS_HOLD_COUNT))))

worst-paths: $(PATHS_DIR)/worst_paths.rst

$(PATHS_DIR)/worst_paths.rst: $(PATHS_SESSIONS:%=$(PATHS_DIR)/%.rst)
	cat $^ > $@
	@grep -h '^Worst slack' $^
