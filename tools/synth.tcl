# Synthesis of the beamformer, or of one unit of it, at the slow corner
#
#   gatesyn tools/synth.tcl KIT OUT LANES TOP LEVELS FILES..
#
# KIT is sky130 or ihp. TOP is beamformer for the block; any other module is
# built alone against a 10 ns clock on its port clk, to find long paths early.
# LEVELS is flat for the netlist of the flow, or units to keep every unit as a
# module of its own, for cell counts and paths by unit.

lassign $argv kit out lanes top levels
set files [lrange $argv 5 end]
file mkdir $out
set_thread_count 4

# Libraries
if {$kit eq "sky130"} {
    set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
    read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    # The macro's view comes last, from the copy without its 0.04 ns pin limit.
    read_liberty $out/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
    set block_sdc constraints/func.sdc
} elseif {$kit eq "ihp"} {
    set cell_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
    read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    read_lef $cell_dir/lef/sg13g2_tech.lef
    set block_sdc constraints/reference.sdc
} else {
    error "unknown kit $kit"
}

# Register policy
# The lanes run in lockstep, so their control registers are equal from reset
# on and would be merged into one copy that drives every lane across the die.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
if {$top eq "beamformer"} {
    read_rtl -top beamformer -parameter LANES=$lanes {*}$files
} else {
    read_rtl -top $top {*}$files
}
if {$levels eq "units"} {
    set_keep_hierarchy {packet_port async_fifo command_unit config_regs hop_control filterbank filterbank_frame lane_dispatch lane cmac divider}
}
link_design

# Constraints
if {$top eq "beamformer"} {
    read_sdc -read_dir /opt/signoff -read_dir constraints $block_sdc

    # The reset pins are declared asynchronous here alone, so that synthesis
    # keeps the gates behind them as written. Otherwise it folds the reset
    # synchronizers' bypass mux into the logic behind them, which then reads
    # the raw pin in function, and its own estimate times the pins against
    # the nearest audio edge. Sign-off bounds the pins by set_max_delay.
    set_false_path -setup -from [get_ports {rst_core_n rst_audio_n}]
} else {
    create_clock -name clk -period 10.0 [get_ports clk]
    set_clock_uncertainty -setup 0.30 [get_clocks clk]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    # Unit ports are taken as register outputs and inputs of the neighbours.
    set_input_delay 1.0 -clock clk [all_inputs -no_clocks]
    set_output_delay 1.0 -clock clk [all_outputs]
}

# Stages guide the equivalence proof and must all come from this run.
file delete -force $out/stages
synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_reference -findings $out/reference.findings $out/reference.v
