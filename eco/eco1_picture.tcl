# ---------------------------------------------------------------------------
# eco1_picture.tcl
# Picture of ECO 1 around the ring node
# ---------------------------------------------------------------------------

source flow/load.tcl

set out $::env(ECO_OUT)
read_db $out/final.odb

# The new registers, the spare gates in use and the changed nets
set block [ord::get_db_block]
set file [open $out/eco_changed_nets.txt]
set nets [split [string trim [read $file]] \n]
close $file
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_ring_node.read_data\\\[2[1236]\\\]*} $name]} {
    lappend names $name
  }
}

gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  foreach net {$nets} { gui::highlight_net \$net 0 }
  foreach name {$names} { gui::highlight_inst \$name 1 }
  save_image -area {0 1300 620 1617.84} -resolution 0.5 $out/eco1_area.png
" false
