# Layout settings from the clock tree on, by stage

# Kit
export FAST_LIB          ?= $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RC_RULES_SLOW     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_FAST     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export MACRO_ANTENNA_LEF ?= $(LAYOUT_DIR)/kit/$(MACRO_MASTER).antenna.lef
export DIODE_CELL        ?= sky130_fd_sc_hd__diode_2
export FILL_CELLS        ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export DECAP_CELLS       ?= sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12

# Clock tree
export CTS_BUFFERS       ?= sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW      ?= 0.15
export CTS_MAX_SLEW      ?= 0.2
export CTS_CLUSTER_SIZE  ?= 20
export CTS_CLUSTER_SPAN  ?= 80
export HOLD_MARGIN       ?= 0.1
export CTS_SETUP_MARGIN  ?= 0.1

# Global route
export LAYER_ADJUST      ?= met1 0 met2 0 met3 0 met4 0
export ROUTE_SETUP_MARGIN ?= 0.05

# Detailed route
export DRT_END_ITER      ?= 64
export DRT_TIME_LIMIT    ?= 1500
export ANTENNA_MARGIN    ?= 20
