# Kit views at the slow and fast corners, for the stages from the clock tree on

# The SRAM has a typical view only, which serves at both corners under the
# derates of the constraints.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(MACRO_LIB)

# The database keeps the masters of the LEF that the floorplan read, and
# that LEF has no antenna values. Each stage puts the gate areas of the
# antenna copy onto the macro's pins, once.
proc apply_macro_antennas {lef_file} {
  set master ""
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $master ne "" && $master ne "NULL"} {
      set mterm [$master findMTerm $name]
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      if {![$mterm hasDefaultAntennaModel]} { $mterm createDefaultAntennaModel }
      set model [$mterm getDefaultAntennaModel]
      if {![llength [$model getGateArea]]} { $model addGateAreaEntry $area }
    }
  }
  close $stream
}

# A stage after the tree reads the constraints with the flag set, so that the
# port budgets count from the registers' mean clock arrival.
proc open_stage {database {tree_built 1}} {
  read_db $database
  apply_macro_antennas $::env(MACRO_ANTENNA_LEF)
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach scene {slow fast} {
    set corner [string toupper $scene]
    lassign $::env(SIGNAL_WIRE_RC_$corner) resistance capacitance
    set_wire_rc -signal -corner $scene -resistance $resistance -capacitance $capacitance
    lassign $::env(CLOCK_WIRE_RC_$corner) resistance capacitance
    set_wire_rc -clock -corner $scene -resistance $resistance -capacitance $capacitance
    foreach {layer resistance capacitance} $::env(LAYER_RC_$corner) {
      set_layer_rc -layer $layer -corner $scene -resistance $resistance -capacitance $capacitance
    }
  }
}

proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}
