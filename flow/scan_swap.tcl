# Scan flops in place of plain flops, before the power grid

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flop becomes the scan flop of the same function and drive, whose
# name has an s in front (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1). The
# scan input stays open until the chains are stitched after global placement.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*__)(e?df[a-z]+_\d+)$} [$master getName] -> library cell]} { continue }
  set scan_master [$db findMaster ${library}s$cell]
  if {$scan_master eq "NULL"} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
dict for {cell count} $kept {
  puts "scan_swap: $count flops of $cell have no scan version and stay off the chains"
}

save_stage 2_scan
