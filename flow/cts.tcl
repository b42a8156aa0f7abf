# Clock trees, timing repair at both corners, legal placement

source $::env(FLOW_DIR)/corners.tcl
source scripts/clock_report.tcl
open_stage $::env(LAYOUT_DIR)/6_placed.odb 0

set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# SRAM port gates off the nets
# Each macro clock pin is driven by its port's clock gate. The tree builder
# would give the gates a tree of their own, balanced against nothing. Their
# read data goes straight into registers, so each gate's clock input is taken
# off before the tree and hung on the register tree after, with the gate
# beside its macro pin.
proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {0 1} {
    set gate [pin_driver [$inst findITerm clk$port]]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { error "cts: [$inst getName]/clk$port is not driven by a clock gate" }
    lappend macro_clocks [list $inst $port [$input getNet] $gate]
    lappend macro_gates [$gate getName]
    $input disconnect
  }
}

# Clock gates at their registers
# The placer leaves every gate in the spine beside the logic of its enable,
# 1 mm from a lane's registers, and the builder then spans that distance
# below the gate twice (root to lane gate, lane gate to lane). Each gate goes
# to the register nearest the mean position of its loads, the innermost
# gates first, so that the distance lies above the gates where every path
# shares it. The root gate stays beside its enable logic (ROOT_GATE_PLACE =
# kept): moved to the mean of all the registers below it (sinks), its tree
# came out 0.6 ns later at the lane ends (layout ec1 against ec2).
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc is_gate {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::env(CLOCK_GATE_MASTERS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc register_spread {gate} {
  set registers {}
  foreach load [gate_loads $gate] {
    if {[is_gate $load]} {
      lappend registers {*}[register_spread $load]
    } elseif {[is_register $load]} {
      lappend registers $load
    }
  }
  return $registers
}

proc move_to_registers {gate registers} {
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $registers]}]
  set mean_y [expr {$sum_y / [llength $registers]}]
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  lassign [$nearest getLocation] x y
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "cts: %s from %.0f %.0f to %.0f %.0f, %d registers" [$gate getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $registers]]
}

# Bank gates split by place
# A bank's registers can lie across a whole lane, and a tree below one gate
# then spans the lane after the gate as well as before it. A gate whose
# loads are all registers is copied for each group of at most
# CLOCK_BANK_CLUSTER of them, halved along the longer side, and every copy
# stands at its group, so that the span lies above the gates.
proc split_registers {registers size} {
  if {[llength $registers] <= $size} { return [list $registers] }
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap register $registers { list [lindex [$register getLocation] $axis] $register }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_registers [lrange $sorted $half end] $size]
}

proc copy_gate {gate registers index} {
  set block [ord::get_db_block]
  set output [[$gate findITerm $::env(CLOCK_GATE_OUTPUT)] getNet]
  set name "[$gate getName]_$index"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$copy findITerm $::env(CLOCK_GATE_OUTPUT)] connect $net
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm getNet] eq $output} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  return $copy
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [lsearch -exact $macro_gates [$inst getName]] < 0} { lappend gates $inst }
}
set bank_master [[ord::get_db] findMaster $::env(CLOCK_BANK_GATE)]
set outer {}
set banks 0
set copies 0
set bank_gates {}
foreach gate $gates {
  set registers {}
  set inner 1
  foreach load [gate_loads $gate] {
    if {[is_gate $load]} {
      set inner 0
    } elseif {[is_register $load]} {
      lappend registers $load
    }
  }
  if {!$inner} {
    lappend outer $gate
    continue
  }
  $gate swapMaster $bank_master
  set groups [split_registers $registers $::env(CLOCK_BANK_CLUSTER)]
  move_to_registers $gate [lindex $groups 0]
  lappend bank_gates $gate
  set banks [expr {$banks + 1}]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [copy_gate $gate [lindex $groups $index] $index]
    lappend bank_gates $copy
    move_to_registers $copy [lindex $groups $index]
    incr copies
  }
}
puts "cts: [expr {$banks + $copies}] bank gates, $copies of them copies"

# Gates with gates below them go to the mean of all their registers, but for
# the root gate, which stays beside its enable logic unless asked otherwise.
foreach gate $outer {
  set net [[$gate findITerm CLK] getNet]
  if {[llength [$net getBTerms]] && $::env(ROOT_GATE_PLACE) eq "kept"} continue
  move_to_registers $gate [register_spread $gate]
}
detailed_placement

# Trees of clk_core and clk_audio
# Gated branches (root, engine, command, lanes) are balanced against the
# free-running registers by the builder.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN) -load_ratio $::env(CTS_LOAD_RATIO)

# Bank gates back to full size
# The builder sizes cells by load and left 1,996 of the 2,494 bank gates as
# sdlclkp_1, whose groups then reached 153 ps of clock slew at tt against
# sign-off's 150 ps (layout p9). Every bank gate goes back to the bank cell
# and is kept from later resizing.
set resized 0
foreach gate $bank_gates {
  if {[$gate getMaster] ne $bank_master} {
    $gate swapMaster $bank_master
    incr resized
  }
  $gate setDoNotTouch 1
}
puts "cts: $resized bank gates back to [$bank_master getName]"
detailed_placement
estimate_parasitics -placement

# Leaf nets below a clock net, through the tree's buffers but never through
# a clock gate, so that every macro stays on its own gated clock
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $::env(CTS_BUFFERS) [[$inst getMaster] getName]] >= 0} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_register $inst]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

proc leaf_arrival {net} {
  global leaf_time
  if {![info exists leaf_time([$net getName])]} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        lappend pins [clock_pin_name [$iterm getInst]]
      }
      if {[llength $pins] >= 4} break
    }
    set leaf_time([$net getName]) [dict get [arrival_figures $pins slow] mean]
  }
  return $leaf_time([$net getName])
}

# Macro clock pins onto the register tree
# Each pin joins the leaf net whose registers are clocked nearest the mean of
# its own capture registers. Distance counts at 1 ps a micron, because the
# wire to a far pin adds more delay than leaves differ by, and no leaf takes
# two macro pins while a free one is left. A port that talks to no register
# within reach (u_coef's read port) shares the net of the macro's other port,
# so those ports go last.
set dbu [$block getDefUnits]
set placed_first {}
set placed_last {}
foreach record $macro_clocks {
  lassign $record inst port root gate
  set figures [arrival_figures [macro_capture_pins $inst $port] slow]
  if {[dict get $figures count] == 0} {
    lappend placed_last $record
  } else {
    lappend placed_first [linsert $record end $figures]
  }
}

proc best_leaf {root pin_x pin_y target} {
  global taken dbu
  set leaves [leaf_nets $root]
  set free {}
  foreach leaf $leaves {
    if {![info exists taken([$leaf getName])]} { lappend free $leaf }
  }
  # A branch with fewer leaves than macro pins lets them share. Leaves whose
  # feed net already carries a macro buffer go last, since each buffer's wire
  # out to its macro loads that feed.
  if {[llength $free]} { set leaves $free }
  set fresh {}
  foreach leaf $leaves {
    if {![info exists ::feed_taken([[leaf_feed $leaf] getName])]} { lappend fresh $leaf }
  }
  if {[llength $fresh]} { set leaves $fresh }
  set best ""
  foreach leaf $leaves {
    lassign [[[lindex [$leaf getITerms] 0] getInst] getLocation] x y
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [expr {abs([leaf_arrival $leaf] - $target) + 0.001 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  set taken([$best getName]) 1
  set ::feed_taken([[leaf_feed $best] getName]) 1
  return $best
}

# Each macro clock pin is driven by a buffer and its port's gate. The buffer
# stands beside the buffer that drives the chosen leaf's feed net and is fed,
# as that buffer is, from the net above; it drives the wire out to the gate,
# which stands beside the macro pin. The pin is then clocked as the leaf is,
# two cells below that net, and no tree net carries the wire to a macro. Hung
# on the leaf net itself, that wire (up to 1.2 mm) slowed every register on
# the leaf (428 ps of clock slew at tt in the first sign-off run, against
# 150 ps); hung on the feed net, it slowed the leaf buffers' inputs to
# 0.80 ns at ss, against 0.75 ns.
set macro_driver [[ord::get_db] findMaster $::env(CTS_MACRO_DRIVER)]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc leaf_feed {leaf} {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]] >= 0} {
      return [[$driver findITerm A] getNet]
    }
  }
  # A leaf driven by a clock gate or the port is fed by the leaf net itself.
  return $leaf
}

# The net above a feed net and the feed's driver, where that driver is a
# tree buffer; else the feed itself and no driver
proc feed_source {feed} {
  foreach iterm [$feed getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]] >= 0} {
      return [list [[$driver findITerm A] getNet] $driver]
    }
  }
  return [list $feed ""]
}

proc macro_tap {inst port feed gate} {
  global block macro_driver row_height halo
  set pin [$inst findITerm clk$port]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clk$port"
  lassign [feed_source $feed] source driver
  if {$driver ne ""} {
    set first [odb::dbInst_create $block $macro_driver ${name}_drive]
    set wire [odb::dbNet_create $block "${name}_wire"]
    $wire setSigType CLOCK
    [$first findITerm A] connect $source
    [$first findITerm X] connect $wire
    lassign [$driver getLocation] dx dy
    $first setLocation $dx $dy
    $first setPlacementStatus PLACED
    set feed $wire
  }
  [$gate findITerm CLK] connect $feed
  # Just outside the macro edge nearest the pin; legalization finds the site.
  lassign [$pin getAvgXY] ok x y
  set box [$inst getBBox]
  set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set width [[$gate getMaster] getWidth]
  switch $side {
    west  { set x [expr {[$box xMin] - $halo - 2 * $width}] }
    east  { set x [expr {[$box xMax] + $halo + $width}] }
    south { set y [expr {[$box yMin] - $halo - 2 * $row_height}] }
    north { set y [expr {[$box yMax] + $halo + $row_height}] }
  }
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  return $gate
}

set targets {}
foreach record $placed_first {
  lassign $record inst port root gate figures
  set target [dict get $figures mean]
  lappend targets $target
  lassign [[$inst findITerm clk$port] getAvgXY] ok pin_x pin_y
  set best [best_leaf $root $pin_x $pin_y $target]
  set feed [leaf_feed $best]
  set feeds([$inst getName],$port) $feed
  set buffer [macro_tap $inst $port $feed $gate]
  puts "cts: [$inst getName]/clk$port on [$buffer getName] from [$feed getName], capture mean [format %.3f $target] ns, leaf [$best getName] [format %.3f [leaf_arrival $best]] ns"
}

# Where neither port of a macro finds its registers, the pin takes the feed
# of the macro's other port, or of a near leaf at the mean arrival of the
# other macros' registers, through a buffer of its own.
set typical [expr {[tcl::mathop::+ {*}$targets] / double([llength $targets])}]
foreach record $placed_last {
  lassign $record inst port root gate
  set other "[$inst getName],[expr {1 - $port}]"
  if {[info exists feeds($other)]} {
    set feed $feeds($other)
  } else {
    lassign [[$inst findITerm clk$port] getAvgXY] ok pin_x pin_y
    set feed [leaf_feed [best_leaf $root $pin_x $pin_y $typical]]
  }
  set feeds([$inst getName],$port) $feed
  set buffer [macro_tap $inst $port $feed $gate]
  puts "cts: [$inst getName]/clk$port talks to no register, on [$buffer getName] from [$feed getName]"
}
global_connect
detailed_placement

# Long clock wires
# To balance the branches the builder strings some buffers far apart (a
# 1 mm net from a clkbuf_8 to two leaf buffers came to 0.83 ns of slew at ss
# after routing, where the ECO stage cannot mend it). The driver of each tree
# net whose pins span more than CTS_MAX_WIRE goes up to the largest tree
# buffer. Buffers inserted on such nets instead (layout p7) moved the
# branches apart by 3 ns.
set largest [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set dbu [$block getDbUnitsPerMicron]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  if {[lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]] < 0 || [$driver getMaster] eq $largest} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $::env(CTS_MAX_WIRE)} {
    $driver swapMaster $largest
    incr upsized
  }
}
puts "cts: $upsized drivers of clock nets over $::env(CTS_MAX_WIRE) um upsized"

# A tree net that fans out over more than CTS_SPLIT_WIRE is buffered as
# well. At 1,000 um nine nets got a buffer and the tree came 0.75 ns later
# (layout p7); at 1,500 um none did on the release netlist (p9).
repair_clock_nets -max_wire_length $::env(CTS_SPLIT_WIRE)
detailed_placement
estimate_parasitics -placement

# Constraints again, now that the port budgets can follow the tree
read_built_constraints
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
# The scan enable and test mode are let go for the hold repair, so that the
# shift paths (scan output to scan input) get their hold padding too.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/7_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
write_clock_report $reports/7_clocks.rpt {slow fast}

save_stage 7_cts
