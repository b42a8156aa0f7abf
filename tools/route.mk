# Clock tree, routing and finish with laypnr; the GDS merge with KLayout
#
# Each stage reruns when the sha256 of its inputs changes, not their dates.

include $(FLOW_DIR)/route_settings.mk

ROUTE_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.mk $(FLOW_DIR)/route_settings.mk \
  tools/route.mk $(wildcard constraints/*.sdc) $(MACRO_LIB) $(MACRO_ANTENNA_LEF)

.PHONY: cts route groute final gds eco route-force

cts: $(LAYOUT_DIR)/7_cts.odb
groute: $(LAYOUT_DIR)/8_groute.odb
route: $(LAYOUT_DIR)/9_routed.odb
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
gds: $(LAYOUT_DIR)/final.gds

$(MACRO_ANTENNA_LEF): scripts/sram_antenna_lef.sh
	scripts/sram_antenna_lef.sh $@

# $(call route_stamp,INPUTS): content stamp of a stage's inputs
define route_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LAYOUT_DIR)/7_cts.sha256: $(FLOW_DIR)/cts.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/6_placed.odb $(ROUTE_COMMON) route-force
	$(call route_stamp,$(filter-out route-force,$^))

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/7_cts.sha256
	$(call layout_stage,cts.tcl,7_cts)


$(LAYOUT_DIR)/8_groute.sha256: $(FLOW_DIR)/global_route.tcl $(LAYOUT_DIR)/7_cts.odb $(ROUTE_COMMON) route-force
	$(call route_stamp,$(filter-out route-force,$^))

$(LAYOUT_DIR)/8_groute.odb: $(LAYOUT_DIR)/8_groute.sha256
	$(call layout_stage,global_route.tcl,8_groute)

$(LAYOUT_DIR)/9_routed.sha256: $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/extracted_timing.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/8_groute.odb $(ROUTE_COMMON) route-force
	$(call route_stamp,$(filter-out route-force,$^))

$(LAYOUT_DIR)/9_routed.odb: $(LAYOUT_DIR)/9_routed.sha256
	$(call layout_stage,detail_route.tcl,9_routed)
route-force:
