# Hand-off views of the finished block, one session per view

set database $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set design beamformer
source $::env(FLOW_DIR)/cut_resistance.tcl
file mkdir $views

# Corners of the timing views, with the extraction rules of each
set rc_rules {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

# Abstract and netlist
if {$view eq "abstract"} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(MACRO_LIB)
  read_db $database

  # Every layer that the block uses is blocked whole, so the chip routes
  # nothing over the block and reaches its pins at the edges only.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  write_verilog $views/$design.v
  exit
}

# Constraints of each mode
# These sessions run after the slow corner's and read its parasitics, so the
# written constraints pick their reference registers as sign-off does.
set modes {func shift capture}
if {$view in $modes} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(MACRO_LIB)
  read_db $database
  read_spef $views/${design}_ss_100C_1v60.spef
  set ::clock_tree_built 1
  read_sdc [file dirname $::env(SDC_FILE)]/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$view.sdc
  exit
}

if {![dict exists $rc_rules $view]} {
  error "handoff: no view $view, only abstract, $modes and [dict keys $rc_rules]"
}

# Constraints without the port drivers
# write_timing_model adds a port's driving cell to every arc from that port,
# so the chip would count its own clock driver twice. The views are timed
# from a copy of the constraints without set_driving_cell, whose cells would
# also come from this session's corner.
set stripped $views/constraints
file mkdir $stripped
foreach source [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set stream [open $source]
  set text [read $stream]
  close $stream
  set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
  set stream [open $stripped/[file tail $source] w]
  puts -nonewline $stream $text
  close $stream
  if {$removed} { puts "handoff: $removed driving cells left out of [file tail $source]" }
}

# Corner libraries
# The SRAM has a typical view only, which serves at every corner under the
# derates of the constraints.
read_liberty $::env(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $::env(MACRO_LIB)
read_db $database
apply_cut_resistances $::env(KIT_TECH_LEF)

# Parasitics
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $view].calibre
extract_parasitics -ext_model_file $rules
write_spef $views/${design}_$view.spef
read_spef $views/${design}_$view.spef

# Timing view
set ::clock_tree_built 1
read_sdc $stripped/[file tail $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
