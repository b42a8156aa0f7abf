# Picture of a layout from its DEF, by the open layout viewer

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
