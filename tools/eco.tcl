# ECO stage on the routed database: repair on extracted wires, routed in place

source $::env(FLOW_DIR)/corners.tcl
source scripts/clock_report.tcl
source $::env(FLOW_DIR)/extracted_timing.tcl
open_stage $::env(LAYOUT_DIR)/9_routed.odb
apply_cut_resistances $::env(KIT_TECH_LEF)

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT)]

# npc.2 abutments
# Each and2_0 becomes an and2_1 of the same outline. The pins' shapes differ,
# so the nets on them lose their wires and are routed again.
set block [ord::get_db_block]
set swap_master [[ord::get_db] findMaster $::env(ECO_NPC_SWAP)]
set swapped_nets [dict create]
set swapped 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ECO_NPC_CELL)} continue
  $inst swapMaster $swap_master
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set swapped_nets [$net getName] $net
    }
  }
}
dict for {name net} $swapped_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: $swapped cells of $::env(ECO_NPC_CELL) swapped, [dict size $swapped_nets] nets routed again"
detailed_route {*}$route_args -output_drc $reports/9e_swap_drc.rpt -verbose 1
set_dont_use $::env(ECO_NPC_CELL)

# Worst slew at a net's pins, read from the slow corner's parasitics
proc worst_pin_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Long clock nets near the slew limit
# The tree is built on straight-line wire estimates, and a trunk whose two
# buffers stand on either side of a macro is routed round it (2.1 mm for a
# 0.9 mm span), which left the next buffer's input 2% over the slew limit at
# sign-off. Such nets get wires of twice the width and spacing and are routed
# again, ahead of the repair rounds so that the rounds see their new latency.
file mkdir $::env(LAYOUT_DIR)/spef
extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
write_spef $::env(LAYOUT_DIR)/spef/9e_clocks.spef
read_spef -corner slow $::env(LAYOUT_DIR)/spef/9e_clocks.spef
set wide_clocks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$wire getLength] < $::env(ECO_LAYER_LENGTH) * [$block getDbUnitsPerMicron]} continue
  set worst [worst_pin_slew $net]
  if {$worst > $::env(ECO_CLOCK_SLEW)} {
    dict set wide_clocks [$net getName] $net
    puts "eco: clock [$net getName] [format %.0f [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]] um, slew [format %.3f $worst] ns"
  }
}
puts "eco: [dict size $wide_clocks] long clock nets over $::env(ECO_CLOCK_SLEW) ns get the rule $::env(ECO_CLOCK_NDR)"
if {[dict size $wide_clocks]} {
  create_ndr -name $::env(ECO_CLOCK_NDR) -width $::env(ECO_CLOCK_NDR_WIDTH) -spacing $::env(ECO_CLOCK_NDR_SPACING)
  global_route -start_incremental
  dict for {name net} $wide_clocks {
    assign_ndr -ndr $::env(ECO_CLOCK_NDR) -net $name
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $reports/9e_clocks_drc.rpt -verbose 1
}

# Clock gates at their load
# A bank gate copy is the largest gate cell there is, and one whose register
# group lies spread out can still drive a slew that breaks sign-off's clock
# slew limit at tt (150.7 ps on 6 registers, about 50 fF). Such a gate's
# registers get a clock buffer of their own. Nets into macros are left alone,
# since their gates sit at the macro and a buffer would move its clock.
set gate_loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match $::env(ECO_GATE_CELLS) [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[[$term getInst] getMaster] isBlock]} { set loads {}; break }
    lappend loads [$term getName]
  }
  if {![llength $loads]} continue
  set worst [worst_pin_slew $net]
  if {$worst > $::env(ECO_GATE_SLEW)} {
    dict set gate_loads [$net getName] [list $worst $loads]
  }
}
if {[dict size $gate_loads]} {
  global_route -start_incremental
  dict for {name load} $gate_loads {
    lassign $load worst loads
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set buffer [insert_buffer -buffer_cell $::env(ECO_GATE_BUFFER) -load_pins [get_pins $loads] \
      -buffer_name eco_gate_buffer -net_name eco_gate_net]
    puts "eco: clock gate net $name, slew [format %.3f $worst] ns, gets [get_full_name $buffer]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $reports/9e_gates_drc.rpt -verbose 1
}

# Useful skew at the root clock gate
# The root gate's enable is launched by registers at the bottom of the gated
# tree and captured at the gate beside the pin, so each launch loses the whole
# latency below the root, and sizing leaves little to gain. The nets above
# those registers' leaves carry slews over the sinks' limit, so the registers
# cannot simply move up. A register whose path to the gate has less than
# ECO_SKEW_SLACK gets a clock buffer of its own, fed from the net that feeds
# its leaf buffer's driver, two levels up, and shared with the registers that
# meet there. A buffer left with no load is removed. The rounds below then see
# the new latency and mend hold and setup on the registers' other paths.
proc buffer_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set buffer [$driver getInst]
  if {![string match $::env(ECO_SKEW_BUFFERS) [[$buffer getMaster] getName]]} { return NULL }
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { return [$term getNet] }
  }
  return NULL
}

set skew_taps [dict create]
set skew_count 0
foreach path [find_timing_paths -path_delay max -to [get_pins $::env(ECO_SKEW_GATE)] -group_path_count 200 \
    -endpoint_path_count 200 -unique_paths_to_endpoint -slack_max $::env(ECO_SKEW_SLACK)] {
  set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set inst [$block findInst $register]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $::env(ECO_SKEW_CLOCK_PIN)]
  if {$iterm eq "NULL"} continue
  set leaf_net [$iterm getNet]
  set upper_net [buffer_input_net $leaf_net]
  if {$upper_net eq "NULL"} continue
  set tap_net [buffer_input_net $upper_net]
  if {$tap_net eq "NULL"} continue
  set tap [$tap_net getName]
  if {[dict exists $skew_taps $tap] && [lsearch -exact [dict get $skew_taps $tap] $iterm] >= 0} continue
  dict lappend skew_taps $tap $iterm
  incr skew_count
  puts "eco: skew $register from [$leaf_net getName] to a buffer on $tap, slack [format %.3f [get_property $path slack]] ns"
}
if {$skew_count} {
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
  set touched [dict create]
  set index 0
  dict for {tap iterms} $skew_taps {
    set tap_net [$block findNet $tap]
    set buffer [odb::dbInst_create $block $buffer_master eco_skew_buffer_$index]
    set net [odb::dbNet_create $block eco_skew_net_$index]
    $net setSigType CLOCK
    incr index
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $net
    dict set touched $tap 1
    set x 0
    set y 0
    foreach iterm $iterms {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  set removed 0
  set queue [dict keys $touched]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1 || [llength [$net getBTerms]] || ![[lindex $terms 0] isOutputSignal]} continue
    set buffer [[lindex $terms 0] getInst]
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        set input_name [[$term getNet] getName]
        dict set touched $input_name 1
        lappend queue $input_name
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
  detailed_placement
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco: $skew_count registers on [dict size $skew_taps] new clock buffers, $removed leaf buffers removed"
  detailed_route {*}$route_args -output_drc $reports/9e_skew_drc.rpt -verbose 1
}

# Rounds of setup, hold and limit repair
# Each round extracts the changed wires with the slow corner's rules, repairs,
# routes the touched nets again and is undone if it lost. Hold at the fast
# corner is judged on the same extraction here, so the hold margin covers the
# lower capacitance of the fast corner's rules; the report below reads each
# corner with its own rules.
# The mode pins stay held at 0: with their case lifted, paths of the test
# mode read -9.5 ns at 10 ns and the rounds ended short of the target. The
# scan enable's tree is held to the limits at global route.
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RC_RULES_SLOW)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -route_args $route_args

# Long nets near the slew limit
# The sign-off extraction read up to 12% more slew than this one on the same
# wires (0.79 ns against 0.71 ns on a 566 um net at ss), and the rounds above
# undo their limit repairs, since each cost 0.8 ns of setup. Long nets whose
# slew at ss comes within the margin of the limit move to met3 and met4,
# whose resistance is a ninth of met1's and met2's, and are routed again.
extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
write_spef $::env(LAYOUT_DIR)/spef/9e_layers.spef
read_spef -corner slow $::env(LAYOUT_DIR)/spef/9e_layers.spef
set slow_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$wire getLength] < $::env(ECO_LAYER_LENGTH) * [$block getDbUnitsPerMicron]} continue
  set worst [worst_pin_slew $net]
  if {$worst > $::env(ECO_LAYER_SLEW)} {
    dict set slow_nets [$net getName] $net
    puts "eco: [$net getName] [format %.0f [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]] um, slew [format %.3f $worst] ns"
  }
}
puts "eco: [dict size $slow_nets] long nets over [expr {$::env(ECO_LAYER_SLEW)}] ns go to $::env(ECO_LAYER_RANGE)"
if {[dict size $slow_nets]} {
  global_route -start_incremental
  set_net_routing -layers $::env(ECO_LAYER_RANGE) [dict keys $slow_nets]
  dict for {name net} $slow_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $reports/9e_layers_drc.rpt -verbose 1
}

# Antennas on the new wires
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/9e_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args -output_drc $reports/9e_drc.rpt -verbose 1
}
# Slew and capacitance on the final wires
# The layer move and the antenna rounds route nets again after the repair
# rounds, and a rerouted net can come out longer (run h2: 191 to 554 um at
# 1.075 ns). The stage ends on the timer's own limit report at the slow
# corner, on its last extraction, with the slew limit tightened by the gap
# measured between this extraction and sign-off's. Pins over it get one more
# round of repair and routing, and the stage fails if any is left.
proc limit_violations {name} {
  global reports
  extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
  write_spef $::env(LAYOUT_DIR)/spef/$name.spef
  read_spef -corner slow $::env(LAYOUT_DIR)/spef/$name.spef
  report_check_types -max_slew -max_capacitance -violators > $reports/$name.rpt
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# The repair rounds here see the tightened limit as the limit itself.
set_max_transition [expr {$::env(MAX_TRANSITION) * (1.0 - $::env(ECO_FINAL_SLEW_MARGIN) / 100.0)}] [current_design]
for {set round 1} {1} {incr round} {
  set over [limit_violations 9e_limits_$round]
  puts "eco: limit check $round, $over pins over slew or capacitance"
  if {$over == 0 || $round > $::env(ECO_LIMIT_ROUNDS)} break
  repair_routed_timing -rounds 1 \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RC_RULES_SLOW)] \
    -design_args [list -slew_margin 0 -cap_margin $::env(ECO_CAP_MARGIN)] \
    -route_args $route_args
}
set_max_transition $::env(MAX_TRANSITION) [current_design]
if {$over} {
  error "eco: $over pins over slew or capacitance after $::env(ECO_LIMIT_ROUNDS) rounds, see $reports/9e_limits_$round.rpt"
}

check_placement
check_antennas -report_file $reports/9e_antenna.rpt
detailed_route -check_only -output_drc $reports/9e_drc_check.rpt

save_stage 9_eco

report_extracted_timing 9e
