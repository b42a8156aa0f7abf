# Timing on extracted parasitics, max RC at the slow corner and min RC at the fast

source $::env(FLOW_DIR)/cut_resistance.tcl

proc report_extracted_timing {stage} {
  apply_cut_resistances $::env(KIT_TECH_LEF)
  set reports $::env(LAYOUT_DIR)/reports
  set scratch $::env(LAYOUT_DIR)/spef
  file mkdir $scratch
  foreach {scene rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $scratch/${stage}_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $scratch/${stage}_$scene.spef
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_clock_skew -scenes slow
  report_clock_skew -scenes fast
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  write_clock_report $reports/${stage}_clocks.rpt {slow fast}
}
