# Floorplan: outline, macro grid, pins and taps

source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design beamformer
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Areas from the netlist
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(MACRO_MASTER)} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
puts "floorplan: [llength $macros] macros, $macro_area um2, cells $cell_area um2"

# Core outline
# The macro columns, the gaps and the spine set the width, and the
# utilization sets the height. Where that breaks the aspect limits, the spine
# gives or takes the width, down to its least width for a small netlist.
set margin $::env(EDGE_MARGIN)
set gap $::env(MACRO_GAP)
set spine $::env(SPINE_WIDTH)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {2 * $margin + 4 * $macro_width + 2 * $gap + $spine}]
set core_height [expr {$core_area / $core_width}]
foreach limit [list $::env(ASPECT_MIN) $::env(ASPECT_MAX)] {
  set aspect [expr {$core_width / $core_height}]
  if {($limit == $::env(ASPECT_MIN) && $aspect < $limit) || ($limit == $::env(ASPECT_MAX) && $aspect > $limit)} {
    set core_width [expr {sqrt($core_area * $limit)}]
    set core_height [expr {$core_area / $core_width}]
    set spine [expr {$core_width - 2 * $margin - 4 * $macro_width - 2 * $gap}]
  }
}
if {$spine < $::env(SPINE_MIN)} {
  error "floorplan: the aspect limits leave a spine of [format %.1f $spine] um"
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]

# Outline held since the RTL freeze
# A later netlist keeps the outline that the frozen one was given, so the
# chip's plan of the block stands. Its starting utilization is reported.
if {$::env(CORE_HEIGHT) ne ""} {
  set core_height $::env(CORE_HEIGHT)
  puts [format "floorplan: core height held at %.2f um, %.2f%% starting utilization" \
    $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < $::env(ASPECT_MIN) - 0.005 || $aspect > $::env(ASPECT_MAX) + 0.005} {
  error "floorplan: aspect [format %.3f $aspect] is outside $::env(ASPECT_MIN) to $::env(ASPECT_MAX)"
}

set core_x0 $::env(CORE_MARGIN)
set core_y0 [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $::env(CORE_MARGIN)}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" \
  $die_x1 $die_y1 $core_width $core_height $aspect]

# Pins on each horizontal face of the macro, upright (R0)
set face_pins(bottom) 0
set face_pins(top) 0
foreach term [$macro_master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  set box [$term getBBox]
  if {[$box yMin] == 0} { incr face_pins(bottom) }
  if {[$box yMax] == [$macro_master getHeight]} { incr face_pins(top) }
}
puts "floorplan: $face_pins(bottom) macro pins on the bottom face, $face_pins(top) on the top"

# Channel heights
# Each horizontal channel gets height in proportion to the macro pins that
# face it, so a channel between two read-write faces is the widest.
set orients $::env(ROW_ORIENTS)
set rows [llength $orients]
set faces {}
for {set row 0} {$row < $rows} {incr row} {
  if {[lindex $orients $row] eq "R0"} {
    lappend faces $face_pins(bottom) $face_pins(top)
  } else {
    lappend faces $face_pins(top) $face_pins(bottom)
  }
}
set weights [list [lindex $faces 0]]
for {set row 1} {$row < $rows} {incr row} {
  lappend weights [expr {[lindex $faces [expr {2 * $row - 1}]] + [lindex $faces [expr {2 * $row}]]}]
}
lappend weights [lindex $faces end]
set weight_sum [tcl::mathop::+ {*}$weights]
set channel_total [expr {$core_height - $rows * $macro_height}]
if {$channel_total < ($rows + 1) * $gap} {
  error "floorplan: $channel_total um of channel height leaves a channel under $gap um"
}

# Macro rows, each top edge just above a multiple of the macro row pitch
set pitch $::env(MACRO_ROW_PITCH)
set offset $::env(MACRO_TOP_OFFSET)
set y $core_y0
set row_y {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y + $channel_total * [lindex $weights $row] / $weight_sum}]
  set top [expr {round(($y + $macro_height - $offset) / $pitch) * $pitch + $offset}]
  lappend row_y [expr {$top - $macro_height}]
  set y $top
}
set previous $core_y0
foreach bottom $row_y {
  lappend channels [format %.1f [expr {$bottom - $previous}]]
  set previous [expr {$bottom + $macro_height}]
}
lappend channels [format %.1f [expr {$core_y1 - $previous}]]
puts "floorplan: channel heights from south to north $channels um"

# Macro columns: two west, the spine, two east
set column_x {}
set x [expr {$core_x0 + $margin}]
foreach space [list $gap $spine $gap 0] {
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  lappend column_x $x
  set x [expr {$x + $macro_width + $space}]
}
set east_margin [expr {$core_x1 - [lindex $column_x 3] - $macro_width}]
puts [format "floorplan: columns at %s um, spine %.1f um, east margin %.1f um" $column_x $spine $east_margin]

# Slot of each macro
# Shared macros go to the slots named by pattern. Lane banks fill the east
# columns row by row, ordered by lane, then by bank pair (two pairs a lane at
# LANES = 2), then real before imaginary.
set slots [dict create]
set lane_banks {}
foreach inst $macros {
  set name [$inst getName]
  set found 0
  foreach {pattern column row} $::env(MACRO_SLOTS) {
    if {[string match $pattern $name]} {
      dict set slots $name [list $column $row]
      set found 1
      break
    }
  }
  if {!$found && [string match $::env(LANE_PATTERN) $name]} {
    regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane
    set bank [expr {[string match *_im* $name] ? 1 : 0}]
    set pair [expr {[regexp {u_bank_(re|im)_(\d+)} $name -> part pair] ? $pair : 0}]
    lappend lane_banks [list [expr {($lane * 16 + $pair) * 2 + $bank}] $name]
  } elseif {!$found} {
    error "floorplan: macro $name matches no slot"
  }
}
set lane_columns $::env(LANE_COLUMNS)
set index 0
foreach entry [lsort -integer -index 0 $lane_banks] {
  set column [lindex $lane_columns [expr {$index % [llength $lane_columns]}]]
  set row [expr {$index / [llength $lane_columns]}]
  dict set slots [lindex $entry 1] [list $column $row]
  incr index
}
set taken {}
dict for {name slot} $slots {
  if {$slot in $taken} { error "floorplan: two macros in slot $slot" }
  lappend taken $slot
  lassign $slot column row
  set inst [$block findInst $name]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orients $row] -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-44s column %d row %d at %.2f %.2f %s" $name $column $row $x $y [lindex $orients $row]]
}

# Column gaps
# The placer packs logic into the 60 um gaps between the columns of each
# half, where the macros' side pins need the tracks, and global route then
# overflows where a gap opens into a channel. Soft blockages keep the first
# placement out of the gaps beside each macro row; repair may still use them.
if {$::env(GAP_BLOCKAGES)} {
  foreach left {0 2} {
    set x0 [expr {[lindex $column_x $left] + $macro_width}]
    set x1 [lindex $column_x [expr {$left + 1}]]
    foreach bottom $row_y {
      set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$bottom + $macro_height}]]]
      $blockage setSoft
    }
  }
  puts "floorplan: soft blockages over the column gaps beside [llength $row_y] macro rows"
}

# Pins
# Packet ports and resets face the two free slots of the west column, the
# clocks sit at the middle of the west edge, and the scan pins on the south
# edge are kept out from under the macro columns.
set middle [expr {$die_y1 / 2.0}]
set span [expr {$::env(CLOCK_PIN_SPAN) / 2.0}]
set free_y0 [expr {[lindex $row_y 1] - $gap}]
set free_y1 [expr {[lindex $row_y 2] + $macro_height + $gap}]
set west_ports {}
foreach pattern $::env(WEST_PINS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} { lappend west_ports [$port getName] }
  }
}
set_io_pin_constraint -pin_names $::env(CLOCK_PINS) -region left:[expr {$middle - $span}]-[expr {$middle + $span}]
set_io_pin_constraint -pin_names $west_ports -region left:$free_y0-$free_y1
set south_ports {}
foreach pattern $::env(SOUTH_PINS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} { lappend south_ports [$port getName] }
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set halo $::env(MACRO_HALO)
set excludes [list -exclude bottom:0-[expr {[lindex $column_x 0] + $macro_width + $halo}]]
foreach column {1 2} {
  set x [lindex $column_x $column]
  lappend excludes -exclude bottom:[expr {$x - $halo}]-[expr {$x + $macro_width + $halo}]
}
lappend excludes -exclude bottom:[expr {[lindex $column_x 3] - $halo}]-$die_x1
place_pins -hor_layers $::env(HOR_PIN_LAYER) -ver_layers $::env(VER_PIN_LAYER) {*}$excludes

# Taps
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo

save_stage 1_floorplan
