# Place and route with laypnr

PNR         ?= laypnr
PNR_THREADS ?= 4

# $(call layout_stage,SCRIPT,NAME): one stage in a fresh session, with its
# log, run time and peak memory kept beside its database. SCRIPT lies in the
# flow folder unless it names a folder of its own. The thread count is fixed,
# since a stage repeats exactly only at one count.
define layout_stage
mkdir -p $(LAYOUT_DIR) && /usr/bin/time -f '%e s %M kB' -o $(LAYOUT_DIR)/$(2).time \
  $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(if $(findstring /,$(1)),$(1),$(FLOW_DIR)/$(1)) > $(LAYOUT_DIR)/$(2).log 2>&1
endef
