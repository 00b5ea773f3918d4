# ---------------------------------------------------------------------------
# abstract.tcl
# Channel LEF and one corner's timing view
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/groute.odb
read_constraints

# The model would otherwise count the SDC's driving cell into every input
# arc, and the top would read hold from the block too optimistically.
set_drive 0 [all_inputs]

estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name lpm_channel_$corner -cell_name lpm_channel $build/lpm_channel_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/lpm_channel.lef
}
