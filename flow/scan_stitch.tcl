# Scan chains stitched by location, after the first global placement

source $::env(FLOW_DIR)/kit.tcl
open_stage $::env(LAYOUT_DIR)/4_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock source of a pin
# Walks back from a clock pin through buffers and inverters. Returns the
# nearest clock gate (or port) as the branch, and the clock port at the root.
proc clock_source {term} {
  set branch ""
  while {1} {
    set net [$term getNet]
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
  }
}

# Scan flops by domain and branch
set domains [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master isBlock]} { continue }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
  lassign [clock_source $clock] branch root
  if {$root eq ""} {
    incr unclocked
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $branch [$box xCenter] [$box yCenter] $inst]
}
if {$unclocked > 0} {
  error "scan_stitch: $unclocked scan flops have no clock port behind them"
}

# Order along the die
# Flops go in bands of the die height, east and west in turn, so that a
# chain runs through neighbours. Branches are kept whole where they can be, so
# few chains cross between gated clocks.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop branch x y inst
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc branch_order {flops band} {
  set groups [dict create]
  foreach flop $flops { dict lappend groups [lindex $flop 0] $flop }
  set centres {}
  dict for {branch members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend centres [list $branch [expr {$x / $count}] [expr {$y / $count}] $branch]
  }
  set ordered {}
  foreach centre [serpentine $centres $band] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $centre 0]] $band]
  }
  return $ordered
}

set chain_count $::env(SCAN_CHAINS)
set audio $::env(SCAN_AUDIO_CLOCK)
set core $::env(SCAN_CORE_CLOCK)
foreach root [dict keys $domains] {
  if {$root ni [list $audio $core]} {
    error "scan_stitch: scan flops clocked from $root, which has no chain"
  }
}
set chains {}
set core_flops [branch_order [dict get $domains $core] $band]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [branch_order [dict get $domains $audio] $band]

# A chain may not end on the first stage of a synchronizer, whose output
# would then reach a scan port directly.
set first_stage $::env(SCAN_SYNC_FIRST)
set checked {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match $first_stage [[lindex $chain $end 3] getName]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
  }
  lappend checked $chain
}
set chains $checked

# Nor may a first stage be the last flop of its branch in a chain, since the
# lockup latch that follows would be a second load on its output. The
# nearest other flop of the same run of the branch takes that place.
set checked {}
foreach chain $chains {
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    set flop [lindex $chain $position]
    if {![string match $first_stage [[lindex $flop 3] getName]]} continue
    if {[lindex $chain [expr {$position + 1}] 0] eq [lindex $flop 0]} continue
    set other [expr {$position - 1}]
    while {$other >= 0 && [lindex $chain $other 0] eq [lindex $flop 0] &&
           [string match $first_stage [[lindex $chain $other 3] getName]]} {
      incr other -1
    }
    if {$other < 0 || [lindex $chain $other 0] ne [lindex $flop 0]} {
      error "scan_stitch: [[lindex $flop 3] getName] ends its branch's run and no other flop of the run can"
    }
    set moved [lindex $chain $other]
    set chain [linsert [lreplace $chain $other $other] $position $moved]
    puts "scan_stitch: [[lindex $moved 3] getName] moved after [[lindex $flop 3] getName], ahead of a lockup latch"
  }
  lappend checked $chain
}
set chains $checked

# Stitch
# A negative-level lockup latch on the launching clock goes wherever a chain
# passes from one clock branch to another.
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set tie_master $::env(TIE_CELL)
set lockups 0
set index 0
foreach chain $chains {
  set scan_in [[$block findBTerm scan_in\[$index\]] getNet]
  set previous_branch ""
  set previous ""
  foreach flop $chain {
    lassign $flop branch x y inst
    if {$previous eq ""} {
      set source $scan_in
    } else {
      set source [[[lindex $previous 3] findITerm Q] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_q_${index}_[incr lockups]]
        [[lindex $previous 3] findITerm Q] connect $source
      }
      if {$branch ne $previous_branch} {
        set launch [lindex $previous 3]
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
        set source [odb::dbNet_create $block scan_lockup_net_$lockups]
        [$latch findITerm Q] connect $source
        $latch setLocation [lindex $previous 1] [lindex $previous 2]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $source
    set previous_branch $branch
    set previous $flop
  }

  # The last flop drives the scan output in place of its tie. The buffers
  # and the tie cell behind the port go too, once nothing else uses them.
  set port [$block findBTerm scan_out\[$index\]]
  set old [$port getNet]
  $port disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads > 0} { break }
    set cell [[$driver getMaster] getName]
    set input ""
    if {[regexp {__(clk)?buf_} $cell]} {
      set input [[$driver findITerm A] getNet]
    } elseif {$cell ne $tie_master} {
      break
    } else {
      set used 0
      foreach term [$driver getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL" && [$term getNet] ne $old} { set used 1 }
      }
      if {$used} {
        foreach term [$old getITerms] { $term disconnect }
        odb::dbNet_destroy $old
        break
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$input eq "" ? "NULL" : $input}]
  }
  set last [lindex $chain end 3]
  set q [[$last findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block scan_out_net_$index]
    [$last findITerm Q] connect $q
  }
  $port connect $q
  puts [format "scan_stitch: chain %2d  %5d flops  from %s to %s" $index [llength $chain] \
    [[lindex $chain 0 3] getName] [$last getName]]
  incr index
}
puts "scan_stitch: $lockups lockup latches"
connect_supplies

save_stage 5_stitch
