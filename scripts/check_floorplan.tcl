# Floorplan and scan targets, held against a layout DEF and the flow's settings

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set faults 0

proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
if {$aspect < $::env(ASPECT_MIN) - 0.005 || $aspect > $::env(ASPECT_MAX) + 0.005} {
  fault "aspect [format %.3f $aspect] is outside $::env(ASPECT_MIN) to $::env(ASPECT_MAX)"
}

set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.1f x %.1f um, aspect %.3f, utilization %.1f%% (%.1f%% with taps)" \
  $core_width $core_height $aspect $utilization $with_taps]
if {$utilization < $::env(CORE_UTILIZATION) - 1.0} {
  fault "utilization [format %.1f $utilization]% is below the starting $::env(CORE_UTILIZATION)%"
}
if {$with_taps > $::env(UTILIZATION_MAX)} {
  fault "utilization [format %.1f $with_taps]% is above $::env(UTILIZATION_MAX)%"
}

# Macros
set pitch [expr {round($::env(MACRO_ROW_PITCH) * $dbu)}]
set offset [expr {round($::env(MACRO_TOP_OFFSET) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set tap_reach [expr {round($::env(TAP_DISTANCE) * $dbu)}]
set rows [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    fault "macro $name is a [[$inst getMaster] getName]"
  }
  if {$orient ni {R0 MX}} {
    fault "macro $name is turned $orient, so its met4 pins leave the horizontal edges"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fault "macro $name is not fixed"
  }
  set top_error [expr {([$box yMax] - $offset) % $pitch}]
  if {$top_error != 0} {
    fault "macro $name has its top edge at [um [$box yMax]] um, off the $::env(MACRO_ROW_PITCH) um grid by [um $top_error] um"
  }
  foreach {inside edge} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                             [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    if {$inside < 0} {
      fault "macro $name lies outside the core on the $edge"
    } elseif {$inside > 0 && $inside < $tap_reach} {
      fault "macro $name leaves [um $inside] um to the $edge core edge, a row too short for taps"
    }
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $orient $name]
}
if {[llength $macros] != $::env(MACRO_COUNT)} {
  fault "[llength $macros] macros, where the floorplan has $::env(MACRO_COUNT)"
}
set previous_orient ""
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  set orients [lsort -unique [lmap macro $row {lindex $macro 2}]]
  if {[llength $orients] > 1} {
    fault "the macro row at [um $y] um mixes orientations $orients"
  } elseif {$orients eq $previous_orient} {
    fault "the macro row at [um $y] um repeats the orientation $orients of the row below"
  }
  set previous_orient [lindex $orients 0]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]
    if {$gap < round($::env(MACRO_GAP) * $dbu)} {
      fault "[lindex $row $i 3] is [um $gap] um from its west neighbour, under $::env(MACRO_GAP) um"
    }
  }
}

# Keep-outs around the macros
set columns [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  dict lappend columns "[expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]" $macro
}
set blocked 0
foreach inst $cells {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set near {}
  dict for {span column} $columns {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
      lappend near {*}$column
    }
  }
  foreach macro $near {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr blocked
      if {$blocked <= 5} { fault "cell [$inst getName] lies within the halo of [$macro getName]" }
    }
  }
}
if {$blocked > 5} { fault "[expr {$blocked - 5}] more cells lie within macro halos" }

# Pins
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set span [expr {round($::env(CLOCK_PIN_SPAN) * $dbu / 2)}]
foreach port [$block getBTerms] {
  set name [$port getName]
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $::env(SUPPLY_PIN_LAYER)} {
          fault "supply pin $name is on [$layer getName]"
        }
        if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
          fault "supply pin $name at [um [$box xMin]] [um [$box yMin]] um is on neither the west nor the east edge"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_layer} {
        fault "pin $name is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[matches $name "$::env(WEST_PINS) $::env(CLOCK_PINS)"]} {
        if {[$box xMin] != [$die xMin]} {
          fault "pin $name is not on the west edge"
        } elseif {[matches $name $::env(CLOCK_PINS)] && abs($y - $middle) > $span} {
          fault "clock pin $name is [um [expr {abs($y - $middle)}]] um from the middle of the west edge"
        }
      } elseif {[matches $name $::env(SOUTH_PINS)]} {
        if {[$box yMin] != [$die yMin]} {
          fault "pin $name is not on the south edge"
        }
        foreach macro $macros {
          set column [$macro getBBox]
          if {$x > [$column xMin] - $halo && $x < [$column xMax] + $halo} {
            fault "scan pin $name is under the macro column of [$macro getName]"
          }
        }
      } else {
        fault "pin $name has no side in the floorplan"
      }
    }
  }
}

# Routing layers
set limits [open signoff/beamformer.limits.toml]
set limit_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limit_text -> limit_layer
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limit_text -> supply_limit
if {$::env(MAX_ROUTING_LAYER) ne $limit_layer} {
  fault "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the limit is $limit_layer"
}
set supply_level [[[ord::get_db_tech] findLayer $supply_limit] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          fault "supply net [$net getName] has wires on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}

# Scan chains
# Each chain is followed from its scan input through scan data pins, lockup
# latches, buffers and the inverter pairs of repair to its scan output.
proc clock_root {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return [list "" ""] }
  set key [$net getName]
  if {![dict exists $::clock_roots $key]} {
    dict set ::clock_roots $key [trace_clock $net]
  }
  return [dict get $::clock_roots $key]
}

proc trace_clock {net} {
  set branch ""
  while {1} {
    if {$net eq "NULL"} { return [list $branch ""] }
    foreach port [$net getBTerms] {
      if {$branch eq ""} { set branch [$port getName] }
      return [list $branch [$port getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return [list $branch ""] }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *dlclkp* $cell]} {
      if {$branch eq ""} { set branch [$inst getName] }
      set term [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv|dly)} $cell]} {
      set term [$inst findITerm A]
    } else {
      return [list $branch ""]
    }
    set net [$term getNet]
  }
}
set clock_roots [dict create]

proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { continue }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match $::env(LOCKUP_PATTERN) $cell] && $name eq "D"} {
      lappend loads [list latch $inst]
    } elseif {[regexp {__(clk)?(buf|inv|dly)} $cell]} {
      set out [$inst findITerm X]
      if {$out eq "NULL"} { set out [$inst findITerm Y] }
      if {[$out getNet] ne "NULL"} { lappend loads {*}[scan_loads [$out getNet]] }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { lappend loads [list port $port] }
  }
  return $loads
}

if {$stage ne "placed"} {
  puts "chains: not judged at the $stage stage"
} else {
  set scan_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
  }
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set roots {}
    set last ""
    set branch ""
    set latch_seen 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fault "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fault "chain $chain ends at [$object getName]"
        }
        set ended 1
        break
      }
      if {$kind eq "latch"} {
        set latch_seen 1
      } else {
        lassign [clock_root [$object findITerm CLK]] flop_branch root
        lappend roots $root
        if {$branch ne "" && $flop_branch ne $branch && !$latch_seen} {
          fault "chain $chain passes from $branch to $flop_branch at [$object getName] without a lockup latch"
        }
        set branch $flop_branch
        set latch_seen 0
        set last $object
        incr length
      }
      set net [[$object findITerm Q] getNet]
    }
    if {!$ended} {
      fault "chain $chain does not reach scan_out\[$chain\]"
    }
    set roots [lsort -unique $roots]
    set expected [expr {$chain == $::env(SCAN_CHAINS) - 1 ? $::env(SCAN_AUDIO_CLOCK) : $::env(SCAN_CORE_CLOCK)}]
    if {$roots ne [list $expected]} {
      fault "chain $chain holds flops of [join $roots {, }], not of $expected alone"
    }
    if {$last ne "" && [string match $::env(SCAN_SYNC_FIRST) [$last getName]]} {
      fault "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    incr chained $length
    if {$chain < $::env(SCAN_CHAINS) - 1} { lappend lengths $length }
    puts "chain $chain: $length flops, clock [join $roots {, }]"
  }
  if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on the chains"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    fault "core chains differ in length by $spread flops"
  }

  # scan_en must reach its loads through buffers of its own
  set enable [[$block findBTerm scan_en] getNet]
  set fanout [llength [$enable getITerms]]
  if {$fanout > $::env(SCAN_EN_FANOUT)} {
    fault "scan_en drives $fanout pins without a buffer tree"
  }
}

if {$faults > 0} {
  puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) meets the floorplan and scan targets"
