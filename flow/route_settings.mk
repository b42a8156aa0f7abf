# Layout settings from the clock tree on, by stage

# Kit
export FAST_LIB          ?= $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RC_RULES_SLOW     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_FAST     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# The kit's own technology LEF, for the cut resistances that the platform's
# copy leaves out
export KIT_TECH_LEF      ?= $(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export MACRO_ANTENNA_LEF ?= $(LAYOUT_DIR)/kit/$(MACRO_MASTER).antenna.lef
export DIODE_CELL        ?= sky130_fd_sc_hd__diode_2
export FILL_CELLS        ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export DECAP_CELLS       ?= sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12

# Clock tree
export CLOCK_GATE_MASTERS ?= sky130_fd_sc_hd__sdlclkp_*
export CLOCK_GATE_OUTPUT  ?= GCLK
export CLOCK_BANK_GATE    ?= sky130_fd_sc_hd__sdlclkp_4
export CLOCK_BANK_CLUSTER ?= 10
export ROOT_GATE_PLACE    ?= kept
export CTS_BUFFERS       ?= sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW      ?= 0.15
export CTS_MAX_SLEW      ?= 0.2
export CTS_MACRO_DRIVER  ?= sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE  ?= 20
export CTS_CLUSTER_SPAN  ?= 80
export CTS_MAX_WIRE      ?= 600
export CTS_SPLIT_WIRE    ?= 1500
# Slew aim of the tree's inner levels at 0.8/0.6 of the default: fewer
# levels below the lane gates (layout ec5 against ec2 at the tree: 0.65 ns
# of flow setup slack after the ECO against 0.50)
export CTS_LOAD_RATIO    ?= 0.8
export HOLD_MARGIN       ?= 0.1
export CTS_SETUP_MARGIN  ?= 0.1

# Global route
export LAYER_ADJUST      ?= met1 0 met2 0 met3 0 met4 0
export ROUTE_SETUP_MARGIN ?= 0.05
export ROUTE_SLEW_MARGIN ?= 20
export ROUTE_CAP_MARGIN  ?= 20

# Detailed route
export DRT_END_ITER      ?= 64
export DRT_TIME_LIMIT    ?= 1500
export ANTENNA_MARGIN    ?= 20

# ECO stage
export ECO_ROUNDS         ?= 6
# The sign-off timing read the ECO's slack 0.05 to 0.25 ns lower.
export ECO_SETUP_MARGIN   ?= 0.15
export ECO_SLEW_MARGIN    ?= 10
export ECO_CAP_MARGIN     ?= 10
export ECO_HOLD_MARGIN    ?= 0.08
# Clock gates whose slew at ss, read here, comes near sign-off's 150 ps at tt
# (sinks read 1.58 to 1.77 times their tt slew at ss) get a clock buffer
export ECO_GATE_CELLS     ?= sky130_fd_sc_hd__sdlclkp_*
export ECO_GATE_SLEW      ?= 0.252
export ECO_GATE_BUFFER    ?= sky130_fd_sc_hd__clkbuf_8
# Registers that launch into the root gate's enable with less slack than
# this, read by the ECO before its repair, get a clock buffer two levels
# above their leaf (0.3 ns covers the 0.22 ns by which sign-off read the
# ECO's slack lower on this path)
export ECO_SKEW_GATE      ?= u_gate_root.u_cell/GATE
export ECO_SKEW_SLACK     ?= 0.30
export ECO_SKEW_BUFFERS   ?= sky130_fd_sc_hd__clkbuf_*
export ECO_SKEW_BUFFER    ?= sky130_fd_sc_hd__clkbuf_16
export ECO_SKEW_CLOCK_PIN ?= CLK
export ECO_ANTENNA_ROUNDS ?= 3
# Final limit check: the 0.75 ns slew limit of the constraints, tightened by
# the 12% more slew that sign-off's extraction read on the same wires
export MAX_TRANSITION        ?= 0.75
export ECO_FINAL_SLEW_MARGIN ?= 12
export ECO_LIMIT_ROUNDS      ?= 2
# Long nets at 85% of the cells' 0.75 ns slew limit at ss go to met3 and met4
export ECO_LAYER_LENGTH   ?= 200
export ECO_LAYER_SLEW     ?= 0.64
export ECO_LAYER_RANGE    ?= met3-met4
# Long clock nets at 80% of the slew limit get wires of twice the width and spacing
export ECO_CLOCK_SLEW     ?= 0.60
export ECO_CLOCK_NDR      ?= eco_clock_wide
export ECO_CLOCK_NDR_WIDTH   ?= *2
export ECO_CLOCK_NDR_SPACING ?= *2
# and2_0's npc layer lies within 0.27 um of both its edges, so it breaks
# npc.2 beside 65 other cells. Every such abutment in the kit involves and2_0
# or conb_1 (scripts/npc_abutment.py). The ECO turns each and2_0 into an
# and2_1 of the same outline and uses it no more.
export ECO_NPC_CELL       ?= sky130_fd_sc_hd__and2_0
export ECO_NPC_SWAP       ?= sky130_fd_sc_hd__and2_1

# Layer values for global-route estimates, in kohm and pF per um, fitted to
# the extraction of the routed layout (max RC slow, min RC fast)
export LAYER_RC_SLOW ?= met1 1.57e-3 0.242e-3 met2 1.63e-3 0.206e-3 met3 0.177e-3 0.203e-3 met4 0.181e-3 0.196e-3
export LAYER_RC_FAST ?= met1 0.84e-3 0.193e-3 met2 0.90e-3 0.160e-3 met3 0.071e-3 0.160e-3 met4 0.074e-3 0.161e-3
