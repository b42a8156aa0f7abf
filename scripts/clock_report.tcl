# Clock arrival at the port registers and at the SRAM clock pins

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

proc clock_pin_name {inst} {
  foreach name {CLK CLK_N GATE GATE_N} {
    if {[$inst findITerm $name] ne "NULL"} { return "[$inst getName]/$name" }
  }
  return ""
}

# Registers reached from the given nets through at most depth levels of logic,
# forward to the loads or backward to the drivers
proc registers_near {nets depth direction} {
  set found [dict create]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach iterm [$net getITerms] {
        set output [$iterm isOutputSignal]
        if {($direction eq "forward") == $output} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} { dict set found [$inst getName] $inst; continue }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != ($direction eq "forward")} continue
          set other_net [$other getNet]
          if {$other_net ne "NULL"} { lappend next $other_net }
        }
      }
    }
    set nets $next
  }
  dict values $found
}

# Rising-edge clock arrival at a pin, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc arrival_figures {pins scene} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {count 0} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list count [llength $times] mean $mean min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times]
}

proc port_register_pins {patterns direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet]; break }
    }
  }
  lmap inst [registers_near $nets 8 $direction] { clock_pin_name $inst }
}

# Registers that talk to an SRAM port: those that capture its read data, or
# for a port whose data is unused, those that launch its address and select
proc macro_capture_pins {inst port} {
  foreach {pins direction} {dout forward {addr csb} backward} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      foreach pin $pins {
        if {[string match "$pin$port*" $name] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    set registers [registers_near $nets 4 $direction]
    if {[llength $registers]} break
  }
  lmap register $registers { clock_pin_name $register }
}

# Branches of the clocks: each clock port's own net and each clock gate's
# output, as name, net and gate
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach port {clk_core clk_audio} {
    lappend branches $port [$block findNet $port] ""
  }
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend branches [$inst getName] [$output getNet] $inst
  }
  return $branches
}

# Registers clocked from a net through the tree's buffers and inverters,
# never through a gate
proc branch_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
      if {[is_register $inst]} { lappend registers $inst; continue }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $registers
}

proc write_clock_report {file_name scenes} {
  set stream [open $file_name w]
  set block [ord::get_db_block]
  puts $stream [format "%-44s %-6s %6s %8s %8s %8s %8s" group scene count mean min max spread]

  foreach {label patterns direction} {
    "packet inputs to registers" {rx_valid rx_data* tx_ready} forward
    "registers to packet outputs" {rx_ready tx_valid tx_data*} backward
    "scan inputs to registers" {scan_in*} forward
  } {
    set pins [port_register_pins $patterns $direction]
    foreach scene $scenes {
      set figures [arrival_figures $pins $scene]
      if {[dict get $figures count] == 0} {
        puts $stream [format "%-44s %-6s %6d" $label $scene 0]
        continue
      }
      dict with figures {
        puts $stream [format "%-44s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $label $scene $count $mean $min $max [expr {$max - $min}]]
      }
    }
  }

  puts $stream ""
  puts $stream [format "%-44s %6s %8s %8s %8s %8s %8s" "branch (late slow, early fast)" count gate slow_min slow_max fast_min fast_max]
  foreach {name net gate} [clock_branches] {
    set late {}
    set early {}
    foreach register [branch_registers $net] {
      set pin [get_pins [clock_pin_name $register]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} continue
    set gate_time "-"
    if {$gate ne ""} { set gate_time [format %.3f [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]] }
    puts $stream [format "%-44s %6d %8s %8.3f %8.3f %8.3f %8.3f" $name [llength $late] $gate_time \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }

  puts $stream ""
  puts $stream [format "%-60s %-6s %8s %8s %8s" "SRAM clock pin" scene pin capture offset]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
      set captures [macro_capture_pins $inst $port]
      foreach scene $scenes {
        set pin_time [rise_arrival "[$inst getName]/clk$port" $scene]
        set figures [arrival_figures $captures $scene]
        if {$pin_time eq "" || [dict get $figures count] == 0} {
          puts $stream [format "%-60s %-6s %8s %8s" "[$inst getName]/clk$port" $scene $pin_time "none"]
          continue
        }
        set mean [dict get $figures mean]
        puts $stream [format "%-60s %-6s %8.3f %8.3f %8.3f" "[$inst getName]/clk$port" $scene $pin_time $mean [expr {$pin_time - $mean}]]
      }
    }
  }
  close $stream
}
