# ---------------------------------------------------------------------------
# abstract.tcl
# Channel LEF and one corner's timing view
# ---------------------------------------------------------------------------

source flow/load.tcl

# An earlier stage, named in ABSTRACT_SOURCE, lets the top start before the
# channel is routed
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set abstract_source $::env(ABSTRACT_SOURCE)
}

read_db $build/$abstract_source.odb
set ::clock_tree_built [expr {$abstract_source ne "place"}]

# The model would otherwise count the SDC's driving cell into every arc,
# and the top would read hold from the block too optimistically. A later
# set_drive 0 did not take it out again (the clock pins kept their
# latency from a sg13g2_buf_4), so the SDC is read without it.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# A routed channel is timed on its extracted wires, an unrouted one on
# estimates
set corner $::env(VIEW_CORNER)
if {$abstract_source eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# The model's constraint arcs are scalars, taken at the slew that the session
# gives an input: with none, at a step. The top drives the channel's inputs
# through its own wires, and flat timing of run 15 read the path from
# res_ready through the channel's input buffer 0.16 ns slower than the view
# at a slew of 0.185 ns. Setup arcs are therefore taken at a slew of
# view_input_slew ns; hold arcs stay at a step, the earlier case.
set view_input_slew 0.25
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core mclk clk_scan}} {
    lappend data_inputs $port
  }
}
set_input_transition -max $view_input_slew $data_inputs

write_timing_model -library_name lpm_channel_$corner -cell_name lpm_channel $build/lpm_channel_$corner.lib

# Clock-gating checks, which the model leaves out
source flow/gating_arcs.tcl
foreach change [gating_arcs_apply $build/lpm_channel_$corner.lib] {
  puts "gating check carried into the view: $change"
}
# The setup arcs hold up to the slew that they were taken at
set limited [view_input_slew_limit $build/lpm_channel_$corner.lib [lmap port $data_inputs {get_full_name $port}] $view_input_slew]
puts "inputs held to $view_input_slew ns of slew: $limited"
view_canonical_order $build/lpm_channel_$corner.lib

# The top mirrors every other channel, which the abstract must allow. The
# writer gives no SYMMETRY statement, so one follows the SIZE line.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/lpm_channel.lef
  set file [open $build/lpm_channel.lef]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*SIZE [^;]*;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "the channel abstract has no SIZE line"
  }

  # The writer gives no antenna values. Each port gets those that
  # flow/pin_antenna.py reads from the channel's wires: an input its gate
  # area and, per layer from the one below its own, the worst cumulative
  # ratio of its gates inside the channel; a port whose island at its own
  # layer holds a diode or driver, that diffusion area. The top's router
  # and its own estimate then see the channel's gates behind each pin.
  set ports $build/lpm_channel_antenna.txt
  if {[catch {
    exec env PIN_ANTENNA_DB=$build/$abstract_source.odb PIN_ANTENNA_PORTS=$ports \
      [info nameofexecutable] -python -exit flow/pin_antenna.py 2>@1
  } message]} {
    error "the antenna values of the channel's ports failed: $message"
  }
  set values [dict create]
  set file [open $ports]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set values [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set added 0
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s} $line] && [dict exists $values $pin]} {
      lassign [dict get $values $pin] direction layer diffusion gates
      set ratios [lrange [dict get $values $pin] 4 end]
      if {$diffusion > 0} {
        lappend lines "    ANTENNADIFFAREA $diffusion LAYER $layer ;"
      }
      if {$gates > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines "      ANTENNAGATEAREA $gates LAYER $layer ;"
        foreach entry $ratios {
          lassign [split $entry :] ratio_layer ratio
          lappend lines "      ANTENNAMAXAREACAR $ratio LAYER $ratio_layer ;"
        }
      }
      incr added
      set pin ""
    }
  }
  if {$added != [dict size $values]} {
    error "antenna values for [dict size $values] ports, and $added found in the abstract"
  }
  puts "antenna values written for $added ports"
  set file [open $build/lpm_channel.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
}
