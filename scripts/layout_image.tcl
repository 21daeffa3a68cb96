# picture of a placed or routed database: ODB and PNG from the environment
read_db $::env(ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 450.0}] $::env(PNG)
}
gui::show $view false
