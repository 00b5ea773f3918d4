# ---------------------------------------------------------------------------
# liberty.tcl
# Timing view of one level, mode and corner
# ---------------------------------------------------------------------------

set label "LIBERTY VIEW $::env(VIEWS_LEVEL) $::env(VIEWS_MODE) $::env(VIEWS_CORNER)"

if {[catch {source flow/views/session.tcl} message]} {
  puts "$label FAIL: $message"
  exit 1
}

# -- Constraints ------------------------------------------------------------

# The level's own constraints of the mode, with its budgets against the
# registers' mean arrival on the built tree
set clock_tree_built 1

# The SDC's driving cell is left out, or the model would count it into every
# arc from an input, clock pins too. set_drive 0 does not remove a driving
# cell once set: with it, the channel's clk_core insertion read 1.05 ns at
# the slow corner against 0.85 ns without (run 10.20 database).
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set failed [catch {
  no_warnings "SDC" [captured { read_sdc [need_file constraints/$level.$mode.sdc] }]
} message]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$failed} {
  puts "$label FAIL: $message"
  exit 1
}

# The model relates each arc to every port of its clock. The channel's
# shift clock is named on clk_scan and clk_core, which the top drives
# through different trees, so every further port gets a clock of its own.
foreach clock [all_clocks] {
  set ports [get_property $clock sources]
  foreach port [lrange $ports 1 end] {
    set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
    create_clock -name [get_name $clock]_[get_name $port] -period [get_property $clock period] \
      -waveform $waveform $port
  }
}
set_propagated_clock [all_clocks]

# -- Model --------------------------------------------------------------------

# Setup arcs at the slew that the top gives an input, hold arcs at a step,
# and the clock-gating checks that the model leaves out, as in the flow's
# own views (flow/abstract.tcl)
set view_input_slew 0.25
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
  lmap source [get_property $clock sources] { get_full_name $source }
}]]]
set data_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set_input_transition -max $view_input_slew $data_inputs

set library ${level}_${mode}_$corner
write_timing_model -library_name $library -cell_name $level $views/$level/$library.lib
# In shift mode the search for gating checks did not end within 25 minutes
# on the channel (its mclk tree is data there), and test_mode holds every
# gate open, so the gating checks are carried into the func views alone.
source flow/gating_arcs.tcl
if {$mode eq "func"} {
  foreach change [gating_arcs_apply $views/$level/$library.lib] {
    puts "$label: gating check carried into the view: $change"
  }
}
# The setup arcs hold up to the slew that they were taken at
set limited [view_input_slew_limit $views/$level/$library.lib [lmap port $data_inputs {get_full_name $port}] $view_input_slew]
puts "$label: inputs held to $view_input_slew ns of slew: $limited"
view_canonical_order $views/$level/$library.lib
puts "$label PASS: $views/$level/$library.lib"
exit 0
