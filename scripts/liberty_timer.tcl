# Port arcs of the routed block by the static timer, for one corner, to hold against its Liberty view

set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_VIEW)
set figures $::env(TIMER_FIGURES)
set design beamformer

read_liberty $::env(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(MACRO_LIB)
read_verilog $views/$design.v
link_design $design

# Constraints of the view
# The view was written from the functional constraints without port drivers,
# so every port sees a step at its pin. Their port delays are skipped, since
# the arcs count from the clock edge at the pins and the timer can't unset a
# delay with a reference pin. Loads are set before the parasitics are read,
# because the timer uses a later load only after a new read_spef.
set ::clock_tree_built 1
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $views/constraints/func.sdc
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 0 $outputs
read_spef $views/${design}_$corner.spef
set_propagated_clock [all_clocks]

# The views leave out clock uncertainty, which the chip adds on its own
# clocks.
set_clock_uncertainty 0 [all_clocks]

set stream [open $figures w]
proc record {class pin clock edge value} {
  puts $::stream [format "%s %s %s %s %.5f" $class $pin $clock $edge $value]
}

# Worst path from or to a port, launched and captured by one clock
# A view has no arc for a path between the clocks, such as a FIFO word that
# ends a scan chain under its crossing bound. A path is read before the next
# search, which frees it.
proc worst_path {clock args} {
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set launch [get_property $path startpoint_clock]
    if {$launch eq "" || $launch eq "NULL"} continue
    set capture [get_property $path endpoint_clock]
    if {[get_name $launch] eq $clock && [get_name $capture] eq $clock} { return $path }
  }
  return ""
}

# Clock to output at every output with a path from the clock
proc clock_to_output {clock class names} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach name $names {
    foreach edge {rise fall} {
      set late [worst_path $clock -to [get_ports $name] -path_delay max_$edge]
      if {$late eq ""} continue
      record ${class}_max $name $clock $edge [expr {$period - [get_property $late slack]}]
      lappend found $name
      set early [worst_path $clock -to [get_ports $name] -path_delay min_$edge]
      if {$early ne ""} { record ${class}_min $name $clock $edge [get_property $early slack] }
    }
  }
  return [lsort -unique $found]
}

# Setup and hold at the inputs, and clock to output, for each clock in turn
# The asynchronous pins (the resets) reach only the reset synchronizers, so
# they are left out.
set asynchronous $::env(ASYNCHRONOUS_PINS)
set clocks [lmap object [all_clocks] {get_name $object}]
set output_names [lmap port $outputs {get_full_name $port}]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $data_inputs {
    set name [get_full_name $port]
    if {$name in $asynchronous} continue
    foreach edge {rise fall} {
      set late [worst_path $clock -${edge}_from $port -path_delay max]
      if {$late ne ""} { record setup $name $clock $edge [expr {$period - [get_property $late slack]}] }
      set early [worst_path $clock -${edge}_from $port -path_delay min]
      if {$early ne ""} { record hold $name $clock $edge [expr {-[get_property $early slack]}] }
    }
  }
  set timed($clock) [clock_to_output $clock derated_output $output_names]

  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

# Clock to output and clock insertion without derates
# The views carry the derates in their setup and hold arcs only, so these
# are compared without them. The derated clock to output is kept beside them.
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  clock_to_output $clock output $timed($clock)
  unset_output_delay -clock $clock $outputs
}

# Insertion to every register and macro clock pin
# Both clocks have the default waveform, so the falling edge is counted from
# half the period.
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins]
  set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
  foreach edge {rise fall} offset [list 0 $half] {
    set earliest {}
    set latest {}
    foreach pin $pins {
      lappend earliest [get_property $pin arrival_min_$edge]
      lappend latest [get_property $pin arrival_max_$edge]
    }
    record insertion_min $clock $clock $edge [expr {[tcl::mathfunc::min {*}$earliest] - $offset}]
    record insertion_max $clock $clock $edge [expr {[tcl::mathfunc::max {*}$latest] - $offset}]
  }
  puts "liberty_timer: $clock reaches [llength $pins] clock pins"
}

close $stream
puts "liberty_timer: $corner figures in $figures"
