# Kit views and corner, read by every stage

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Placement times the slow corner alone. The SRAMs have a typical view only,
# which the constraints derate.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(MACRO_LIB)

proc open_stage {database} {
  read_db $database
  read_sdc $::env(SDC_FILE)
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  lassign $::env(SIGNAL_WIRE_RC_SLOW) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  lassign $::env(CLOCK_WIRE_RC_SLOW) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Supply pins of every cell, those added by later stages too
proc connect_supplies {} {
  add_global_connection -net $::env(POWER_NET) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net $::env(GROUND_NET) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

proc save_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}
