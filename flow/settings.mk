# Layout settings of the beamformer, by stage

# Kit
export PDK_REF       ?= $(PDK_ROOT)/sky130A/libs.ref
# The flow platform's copies of the kit's technology and cell LEF, which the
# sign-off's layout export reads too: the kit's own cell LEF gives the
# antenna diode a gate area, so that an antenna check on it passes nets that
# the sign-off check fails.
export FLOW_HOME     ?= /opt/orfs/flow
export TECH_LEF      ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEF     ?= $(PDK_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SLOW_LIB      ?= $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export MACRO_LIB_TT  ?= $(PDK_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export MACRO_MASTER  ?= sky130_sram_2kbyte_1rw1r_32x512_8
export SITE          ?= unithd
export TAP_CELL      ?= sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL      ?= sky130_fd_sc_hd__conb_1
export DONT_USE      ?= sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*

# Floorplan
export CORE_UTILIZATION ?= 58
export ASPECT_MIN       ?= 1.0
export ASPECT_MAX       ?= 1.4
# Core height of the frozen netlist at 58% (RTL freeze), held for later ones
export CORE_HEIGHT      ?= 2551.36
export CORE_MARGIN      ?= 10.12
export EDGE_MARGIN      ?= 60
export MACRO_GAP        ?= 60
export SPINE_WIDTH      ?= 400
export SPINE_MIN        ?= 200
export GAP_BLOCKAGES    ?= 1
export MACRO_HALO       ?= 5
export MACRO_ROW_PITCH  ?= 6.9
export MACRO_TOP_OFFSET ?= 0.8
# Slots as name pattern, column and row, counted from the south-west corner
export MACRO_SLOTS      ?= *u_hist0.* 0 3  *u_hist1.* 0 0  *u_coef.* 1 3  *u_ola.* 1 0  *u_spec.* 1 2  *u_fbw.* 1 1
export LANE_PATTERN     ?= *u_lane*
export LANE_COLUMNS     ?= 2 3
export ROW_ORIENTS      ?= MX R0 MX R0
export WEST_PINS        ?= rx_* tx_* rst_*
export CLOCK_PINS       ?= clk_core clk_audio
export CLOCK_PIN_SPAN   ?= 40
export SOUTH_PINS       ?= scan_* test_mode
export HOR_PIN_LAYER    ?= met3
export VER_PIN_LAYER    ?= met2
export TAP_DISTANCE     ?= 14
export MACRO_COUNT      ?= 14
export UTILIZATION_MAX  ?= 68

# Routing layers, read by every stage from here on
export MIN_ROUTING_LAYER ?= met1
export MAX_ROUTING_LAYER ?= met4
export MIN_CLOCK_LAYER   ?= met3

# Wire estimates, in kohm and pF per um, from the extraction of the first
# routed layout with the calibre-derived rules (max RC slow, min RC fast).
# The LEF's met2 and met3 values gave less than half this capacitance.
export SIGNAL_WIRE_RC_SLOW ?= 1.4e-3 0.21e-3
export SIGNAL_WIRE_RC_FAST ?= 1.0e-3 0.167e-3
export CLOCK_WIRE_RC_SLOW  ?= 0.6e-3 0.20e-3
export CLOCK_WIRE_RC_FAST  ?= 0.5e-3 0.156e-3

# Power grid
export POWER_NET        ?= vccd1
export GROUND_NET       ?= vssd1
export RAIL_WIDTH       ?= 0.48
export STRAP4_WIDTH     ?= 1.6
export STRAP4_PITCH     ?= 27.6
export STRAP5_WIDTH     ?= 3.2
export STRAP5_PITCH     ?= 100.0
export SUPPLY_PIN_DEPTH ?= 3.2
export SUPPLY_PIN_LAYER ?= met5

# Scan
export SCAN_CHAINS      ?= 16
export SCAN_AUDIO_CLOCK ?= clk_audio
export SCAN_CORE_CLOCK  ?= clk_core
export LOCKUP_CELL      ?= sky130_fd_sc_hd__dlxtn_1
export LOCKUP_PATTERN   ?= sky130_fd_sc_hd__dlxtn_*
export SCAN_SYNC_FIRST  ?= *stage_1*
export SCAN_BAND        ?= 50
export SCAN_EN_FANOUT   ?= 32

# Placement
# A density of 0.45 without the routability mode packed the lanes' logic at
# the spine ends of their channels, leaving the east ends empty: the lanes'
# routes then went round (a 250 um net of the update multiplier took 400 fF)
# and the layout of 6cf027b missed setup by 0.49 ns at sign-off. At 0.40 with
# the routability mode the same netlist routed to +0.55 ns extracted.
export PLACE_DENSITY    ?= 0.40
export PLACE_PADDING    ?= 0
export PLACE_ROUTABILITY ?= 1
export CELL_PAD_MASTERS ?= sky130_fd_sc_hd__conb_1
export SETUP_MARGIN     ?= 0.0
export MODE_PINS        ?= scan_en test_mode

# Picture
export PICTURE_WIDTH    ?= 800
