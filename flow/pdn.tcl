# Power grid: met1 rails, met4 straps in the channels, met5 straps across the block

source $::env(FLOW_DIR)/kit.tcl
open_stage $::env(LAYOUT_DIR)/2_scan.odb

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
connect_supplies
set_voltage_domain -name CORE -power $power -ground $ground

# Core grid
# The met4 pitch puts at least one strap of each net into every gap beside a
# macro, or the short rows there would float.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) \
  -pitch $::env(STRAP4_PITCH) -offset [expr {$::env(STRAP4_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) \
  -pitch $::env(STRAP5_PITCH) -offset [expr {$::env(STRAP5_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply rails meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins
# Only the ends of the met5 straps on the west and east edges become pins,
# because the chip joins the grid there and nowhere else. Pins over the whole
# straps would let the drop analysis feed every strap along its length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round($::env(SUPPLY_PIN_DEPTH) * $dbu)}]
foreach name [list $power $ground] {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} { continue }
      set layer [$box getTechLayer]
      foreach {edge x0 x1} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $depth}] \
                                  [$die xMax] [expr {[$die xMax] - $depth}] [$die xMax]] {
        if {[$box xMin] > $edge || [$box xMax] < $edge} { continue }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer $x0 [$box yMin] $x1 [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "pdn: $name has $count pins on the west and east edges"
}

save_stage 3_pdn
