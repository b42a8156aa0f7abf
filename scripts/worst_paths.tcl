# Worst setup or hold paths of one mode at one corner, sorted into classes

# Views, layout and parasitics
read_liberty $::env(PATHS_CELL_LIB)
read_liberty $::env(PATHS_MACRO_LIB)
read_db $::env(PATHS_DB)

# The constraints ask for clock arrivals, so the parasitics are read before
# them. They are read again afterwards, as sign-off does, because the timer
# keeps the reduced net models of that first look, which the later set_load
# lines would not reach.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATHS_SPEF)

set check $::env(PATHS_CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
set shown $::env(PATHS_COUNT)
set output $::env(PATHS_OUT)
file mkdir [file dirname $output]

# Derates as the timer holds them
# The SDC's derates are read back from write_sdc, so that the share of each
# path that they take is worked out with the factors in force.
set derates [dict create late 1.0 early 1.0]
write_sdc -no_timestamp $output.sdc
set stream [open $output.sdc]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_timing_derate\s+(.*)\s+([0-9.]+)(\s+\[get_lib_cells\s+\{?([^\]\}]+)\}?\])?\s*$} $line -> options factor -> cells]} continue
  set when [expr {[string match *-early* $options] ? "early" : "late"}]
  if {$cells eq ""} {
    dict set derates $when $factor
  } else {
    foreach cell $cells { dict set derates [lindex [split $cell /] end] $when $factor }
  }
}
close $stream

# Classes, in the order of the tables; path_class tries them in its own order
set classes {
  "SRAM read" "multiply-accumulate" "divider" "host read"
  "crossing bound" "scan" "clock gate enable" "other"
}
set mac_patterns {*.u_filter.* *.u_update.* *.u_mac0.* *.u_mac1.* *.filter_operand_* *.update_operand_*}
set divider_patterns {*.u_divider.*}
set host_patterns {u_command.* u_regs.* *.host_*}

proc is_macro {instance} {
  [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc path_class {end start_pin end_pin} {
  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  if {[$end is_path_delay]} { return "crossing bound" }
  if {[regexp {/(SCD|SCE)$} $finish] || [string match scan_* $start] || [string match scan_* $finish]} { return "scan" }
  if {![$end_pin is_top_level_port] && [get_property [$end_pin instance] is_clock_gate]} { return "clock gate enable" }
  if {![$start_pin is_top_level_port] && [is_macro [$start_pin instance]]} { return "SRAM read" }
  foreach {class patterns} [list "divider" $::divider_patterns "multiply-accumulate" $::mac_patterns "host read" $::host_patterns] {
    if {[matches $start $patterns] || [matches $finish $patterns]} { return $class }
  }
  return "other"
}

# Register names without the synthesis suffix
proc short_name {pin} {
  regsub {\$_[A-Z0-9_]+_(/|$)} [get_full_name $pin] {\1} name
  return $name
}

# Late or early factor for a delay through an instance, or through a wire
proc derate_factor {instance when} {
  if {$instance ne ""} {
    set cell [get_property $instance ref_name]
    if {[dict exists $::derates $cell $when]} { return [dict get $::derates $cell $when] }
  }
  dict get $::derates $when
}

# Part of a delay that the derate added (late) or took away (early)
proc derated_part {delay factor} {
  expr {$factor >= 1.0 ? $delay * (1.0 - 1.0 / $factor) : $delay * (1.0 / $factor - 1.0)}
}

# Launching edge at a register's clock pin, on the side that the check reads:
# its time in the path and its latency from the clock's own edge
proc launch_arrival {clock_pin data_pin clock_name} {
  set edge ""
  foreach timing_edge [get_timing_edges -from $clock_pin -to $data_pin] {
    foreach arc [$timing_edge timing_arcs] { set edge [$arc from_edge_name] }
  }
  if {$edge eq ""} { return "" }
  set clock [lindex [get_clocks $clock_name] 0]
  set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  if {$edge eq "rise"} {
    set head "($clock_name ^) r "
    set edge_time [lindex $waveform 0]
  } else {
    set head "($clock_name v) r ---:--- f "
    set edge_time [lindex $waveform 1]
  }
  with_output_to_variable text { report_arrival -digits 6 $clock_pin }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  set arrival [expr {$::side eq "max" ? $late : $early}]
  list $arrival [expr {$arrival - $edge_time}]
}

proc gates_on {pins} {
  set gates {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set instance [$pin instance]
    if {[get_property $instance is_clock_gate]} {
      set name [regsub {\.u_cell$} [get_full_name $instance] ""]
      lappend gates [regsub {^u_} [regsub {\.?u_gate_?} $name ""] ""]
    }
  }
  if {![llength $gates]} { return "none" }
  join [lreverse $gates] >
}

# One row: start, end, slack and where the path's time goes
proc path_row {end} {
  set late [expr {$::side eq "max"}]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]

  # Data path, cell arcs and wires
  set cell 0.0
  set wire 0.0
  set derate 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      set through_cell [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
        && [$pin instance] eq [$previous_pin instance]}]
      if {$through_cell} {
        set cell [expr {$cell + $delay}]
        set factor [derate_factor [$pin instance] [expr {$late ? "late" : "early"}]]
      } else {
        set wire [expr {$wire + $delay}]
        set factor [derate_factor "" [expr {$late ? "late" : "early"}]]
      }
      set derate [expr {$derate + [derated_part $delay $factor]}]
    }
    set previous [list $pin $arrival]
  }

  # Launch clock, up to the pin that clocks the startpoint, and the
  # startpoint's own delay from that edge, counted as a cell delay. A bound
  # that ignores clock latency starts at the clock pin at time zero and ends
  # on its own value, so its latencies stay out of the sums.
  set bound [$end is_path_delay]
  set path_pins [[$end path] pins]
  set clock_pin [lindex $path_pins [llength $points]]
  set launch ""
  set launch_gates "-"
  set start_clock [get_property $end startpoint_clock]
  if {$clock_pin ne "" && ![$start_pin is_top_level_port] && ![$clock_pin is_top_level_port]
      && $start_clock ne "NULL" && [$clock_pin instance] eq [$start_pin instance]} {
    set found [launch_arrival $clock_pin $start_pin [get_name $start_clock]]
    if {[llength $found]} {
      lassign $found clock_arrival launch
      set launch_gates [gates_on [lrange $path_pins [llength $points] end]]
      if {$bound} {
        set clock_arrival 0.0
        set launch ""
      } else {
        set factor [derate_factor "" [expr {$late ? "late" : "early"}]]
        set derate [expr {$derate + [derated_part $launch $factor]}]
      }
      set clock_to_output [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
      set cell [expr {$cell + $clock_to_output}]
      set factor [derate_factor [$start_pin instance] [expr {$late ? "late" : "early"}]]
      set derate [expr {$derate + [derated_part $clock_to_output $factor]}]
    }
  }

  # Capture clock
  set capture ""
  set capture_gates "-"
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture_gates [gates_on [$target pins]]
    if {!$bound} {
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set factor [derate_factor "" [expr {$late ? "early" : "late"}]]
      set derate [expr {$derate + [derated_part $capture $factor] - abs([sta::time_sta_ui [$end check_crpr]])}]
    }
  }

  set skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]
  set against_check [expr {$skew eq "" ? 0.0 : ($late ? -$skew : $skew)}]
  # The data delay works for a hold check, so only skew and derate can take
  # its margin away.
  set parts [list "clock skew" $against_check "derate" $derate]
  if {$late} { lappend parts "cell delay" $cell "wire delay" $wire }
  set dominant [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]

  dict create class [path_class $end $start_pin $end_pin] \
    start [short_name $start_pin] end [short_name $end_pin] slack [sta::time_sta_ui [$end slack]] \
    cell $cell wire $wire skew $skew derate $derate launch $launch capture $capture \
    launch_gates $launch_gates capture_gates $capture_gates dominant $dominant
}

# Search
# Each endpoint's worst path, over enough endpoints that every class shows
# its own worst even where the first rows all belong to one class.
set ends [find_timing_paths -path_delay $side -group_path_count $::env(PATHS_SEARCH) \
  -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $ends]

set rows {}
set worst_of [dict create]
set count_of [dict create]
set stream [open $output.tsv w]
puts $stream [join {class slack start end} \t]
set index 0
foreach end $ends {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set class [path_class $end $start_pin $end_pin]
  puts $stream [join [list $class [format %.4f [sta::time_sta_ui [$end slack]]] [short_name $start_pin] [short_name $end_pin]] \t]
  dict incr count_of $class
  if {$index < $shown} {
    lappend rows [path_row $end]
  } elseif {![dict exists $worst_of $class]} {
    dict set worst_of $class [path_row $end]
  }
  if {$index < $shown && ![dict exists $worst_of $class]} { dict set worst_of $class [lindex $rows end] }
  incr index
}
close $stream

# Tables
proc rst_table {header lines} {
  set widths [lmap cell $header { string length $cell }]
  foreach line $lines {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set text "$rule\n[string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]]\n$rule\n"
  foreach line $lines {
    append text "[string trimright [join [lmap width $widths cell $line { format %-*s $width $cell }] "  "]]\n"
  }
  append text "$rule\n"
}

proc ns {value} {
  if {$value eq ""} { return "-" }
  format %.3f $value
}

proc row_cells {row} {
  dict with row {
    list $start $end [ns $slack] [ns $cell] [ns $wire] [ns $skew] [ns $derate] [ns $launch] [ns $capture] \
      "$launch_gates / $capture_gates" $dominant
  }
}

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set title "[string totitle $check] in $mode at $corner"
set text "$title\n[string repeat - [string length $title]]\n\n"
set first [lindex $rows 0]
append text "Worst slack [format %.4f [dict get $first slack]] ns, from [dict get $first start] to [dict get $first end],\n"
append text "over the worst path of each of [llength $ends] endpoints.\n\n"

set summary {}
foreach class $classes {
  if {![dict exists $worst_of $class]} continue
  set worst [dict get $worst_of $class]
  set listed [llength [lsearch -all -exact [lmap row $rows { dict get $row class }] $class]]
  lappend summary [list $class $listed [dict get $count_of $class] [ns [dict get $worst slack]] [dict get $worst dominant]]
}
append text [rst_table [list class "in worst $shown" endpoints "worst (ns)" "dominant part"] $summary] "\n"

set header {start end slack cell wire skew derate launch capture "gates (launch / capture)" dominant}
foreach class $classes {
  if {![dict exists $worst_of $class]} continue
  set members [lmap row $rows { if {[dict get $row class] ne $class} continue; row_cells $row }]
  set note "$class, [llength $members] of the worst $shown"
  if {![llength $members]} {
    set members [list [row_cells [dict get $worst_of $class]]]
    set note "$class, none in the worst $shown, its worst"
  }
  append text "$note:\n\n" [rst_table $header $members] "\n"
}

set stream [open $output.rst w]
puts -nonewline $stream $text
close $stream
puts $text
