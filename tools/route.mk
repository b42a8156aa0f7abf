# Clock tree, routing and finish with laypnr; the GDS merge with KLayout
#
# Each stage reruns when the sha256 of its inputs changes, not their dates.

include $(FLOW_DIR)/route_settings.mk

ROUTE_COMMON := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/settings.mk $(FLOW_DIR)/route_settings.mk \
  tools/route.mk $(wildcard constraints/*.sdc) $(MACRO_LIB) $(MACRO_ANTENNA_LEF)

.PHONY: cts route groute final gds eco routed-picture

cts: $(LAYOUT_DIR)/7_cts.odb
groute: $(LAYOUT_DIR)/8_groute.odb
route: $(LAYOUT_DIR)/9_routed.odb
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
gds: $(LAYOUT_DIR)/final.gds

$(MACRO_ANTENNA_LEF): scripts/sram_antenna_lef.sh
	scripts/sram_antenna_lef.sh $@

$(LAYOUT_DIR)/7_cts.sha256: $(FLOW_DIR)/cts.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/6_placed.odb $(ROUTE_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/7_cts.sha256
	$(call layout_stage,cts.tcl,7_cts)


$(LAYOUT_DIR)/8_groute.sha256: $(FLOW_DIR)/global_route.tcl $(LAYOUT_DIR)/7_cts.odb $(ROUTE_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/8_groute.odb: $(LAYOUT_DIR)/8_groute.sha256
	$(call layout_stage,global_route.tcl,8_groute)

$(LAYOUT_DIR)/9_routed.sha256: $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/extracted_timing.tcl $(FLOW_DIR)/cut_resistance.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/8_groute.odb $(ROUTE_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/9_routed.odb: $(LAYOUT_DIR)/9_routed.sha256
	$(call layout_stage,detail_route.tcl,9_routed)

# ECO stage on the routed database, then fill and the final checks
ECO_FROM ?= 9_routed
FINISH_FROM ?= 9_eco
FINAL_STAGE ?= 10_final
export FINISH_FROM

$(LAYOUT_DIR)/9_eco.sha256: tools/eco.tcl $(FLOW_DIR)/extracted_timing.tcl $(FLOW_DIR)/cut_resistance.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/$(ECO_FROM).odb $(ROUTE_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/9_eco.sha256
	$(call layout_stage,tools/eco.tcl,9_eco)

eco: $(LAYOUT_DIR)/9_eco.odb

$(LAYOUT_DIR)/10_final.sha256: $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/extracted_timing.tcl $(FLOW_DIR)/cut_resistance.tcl scripts/clock_report.tcl $(LAYOUT_DIR)/$(FINISH_FROM).odb $(ROUTE_COMMON) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/10_final.odb: $(LAYOUT_DIR)/10_final.sha256
	$(call layout_stage,finish.tcl,10_final)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	@test -f $@

# GDS of the design with the kit's cell and SRAM layouts, by KLayout
GDS_LYT   ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS  ?= $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(PDK_REF)/sky130_sram_macros/gds/$(MACRO_MASTER).gds

$(LAYOUT_DIR)/final.gds.sha256: $(LAYOUT_DIR)/final.def scripts/gds_merge.py $(MACRO_ANTENNA_LEF) stamp-force
	$(call content_stamp,$(filter-out stamp-force,$^))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.gds.sha256
	/usr/bin/time -f '%e s %M kB' -o $(LAYOUT_DIR)/gds.time klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(LAYOUT_DIR)/final.def -rd out=$@ -rd lyt=$(GDS_LYT) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_ANTENNA_LEF)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)
	@tail -1 $(LAYOUT_DIR)/gds.log

# Picture of the routed layout, by the open layout viewer
routed-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(FLOW_DIR)/routed_picture.tcl $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ \
	  openroad -no_splash -exit $< > $(LAYOUT_DIR)/routed_picture.log 2>&1
