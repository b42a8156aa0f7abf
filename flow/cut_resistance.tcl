# Cut resistances from the kit's technology LEF
# The flow platform's technology LEF, which the database holds, gives the
# cuts no resistance, so extraction counted every via as a short and read
# slews and delays below the sign-off's. The kit's nominal values are put
# onto the cut layers before each extraction of the routed wires.
proc apply_cut_resistances {lef_file} {
  set tech [[ord::get_db] getTech]
  set layer ""
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne "" && $layer ne "NULL"} {
      if {[$layer getType] eq "CUT"} {
        $layer setResistance $ohms
      }
    }
  }
  close $stream
}
