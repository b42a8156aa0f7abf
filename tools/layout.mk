# Place and route with laypnr

PNR         ?= laypnr
PNR_THREADS ?= 6

# $(call layout_stage,SCRIPT,NAME): one stage in a fresh session, with its
# log, run time and peak memory kept beside its database
define layout_stage
mkdir -p $(LAYOUT_DIR) && /usr/bin/time -f '%e s %M kB' -o $(LAYOUT_DIR)/$(2).time \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(FLOW_DIR)/$(1) > $(LAYOUT_DIR)/$(2).log 2>&1
endef
