# Hand-off views read back by the static timer, one corner a session

set views $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set check $::env(HANDOFF_CHECK)
set design beamformer
set scratch $views/check
file mkdir $scratch

proc fail {message} {
  puts "handoff_check: FAIL $message"
  exit 1
}

# Port declarations of the netlist
set stream [open $views/$design.v]
set ports {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports $direction [string trim $range] $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $stream

# Liberty view
# The view is instantiated in a wrapper with the block's own ports, so that
# its arcs can be reported between instance pins.
if {$check eq "model"} {
  set library ${design}_$view
  read_liberty $views/$library.lib

  # report_lib_cell stops the timer on the view's clock tree arcs, which have
  # no related pin, so the pins are listed here.
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus]} continue
    puts [format "  %-14s %-6s %s pF" [get_name $pin] [get_property $pin direction] [get_property $pin capacitance]]
  }

  set wrapper $scratch/${design}_top_$view.v
  set stream [open $wrapper w]
  set names [lmap {direction range name} $ports { set name }]
  puts $stream "module ${design}_top ([join $names {, }]);"
  foreach {direction range name} $ports { puts $stream "  $direction $range $name;" }
  puts $stream "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_top

  set expected [llength [get_ports *]]
  set found [llength [get_pins u_block/*]]
  puts "handoff_check: $found pins on the view, $expected ports in the netlist"
  if {$found != $expected} { fail "$library has $found signal pins, the netlist $expected ports" }

  foreach {from to} {
    clk_audio tx_data[0]
    clk_audio tx_valid
    clk_audio rx_ready
    clk_audio rx_data[0]
    clk_audio rx_valid
    clk_core scan_out[0]
    clk_core scan_in[0]
    clk_audio rst_audio_n
  } {
    report_edges -from u_block/$from -to u_block/$to
    set edges [get_timing_edges -from u_block/$from -to u_block/$to]
    if {![llength $edges]} { fail "$library has no arc from $from to $to" }
  }
  puts "handoff_check: $library read, [llength [get_pins u_block/*]] pins, arcs as above"
  exit
}

# Constraints of one mode
# The written file must read onto the hand-off netlist with every name found,
# and hold both clocks.
if {$check eq "constraints"} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(MACRO_LIB)
  read_verilog $views/$design.v
  link_design $design
  set transcript $scratch/constraints_$view.read
  log_begin $transcript
  read_sdc $views/${design}_$view.sdc
  log_end
  set stream [open $transcript]
  set messages [regexp -all -line -inline {^(Warning|Error).*$} [read $stream]]
  close $stream
  foreach message $messages { puts "handoff_check: $message" }
  if {[llength $messages]} { fail "${design}_$view.sdc gave [llength $messages] messages on the netlist" }
  set clocks [lsort [lmap object [all_clocks] {get_name $object}]]
  if {$clocks ne {clk_audio clk_core}} { fail "${design}_$view.sdc defines the clocks {$clocks}" }
  foreach clock $clocks { puts "handoff_check: $clock period [get_property [get_clocks $clock] period] ns" }
  puts "handoff_check: ${design}_$view.sdc read, every name found"
  exit
}

# Parasitics
# The corner's cells and the SRAM view are linked with the hand-off netlist.
# Every driver with a load must then be annotated from the SPEF. Drivers
# without a load (unused carry outputs, SRAM outputs, antenna load cells)
# have no wire and no entry.
read_liberty $::env(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
read_liberty $::env(MACRO_LIB)
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$view.spef
report_parasitic_annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { fail "unannotated driver $name is not in the netlist" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    puts "handoff_check: $name drives [get_full_name $net] without parasitics"
    incr missing
  }
}
if {$missing > 0} { fail "$missing loaded drivers have no parasitics in ${design}_$view.spef" }
puts "handoff_check: ${design}_$view.spef read, every driver with a load annotated"
