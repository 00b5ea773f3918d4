# ---------------------------------------------------------------------------
# place_picture.tcl
# Layout picture of a placed level
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/place.odb

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 700.0}]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $build/place.png
" false
