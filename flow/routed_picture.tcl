# Picture of the routed layout from its DEF, by the open layout viewer

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/met5" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
