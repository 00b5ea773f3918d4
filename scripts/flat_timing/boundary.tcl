# ---------------------------------------------------------------------------
# boundary.tcl
# Worst clk_core setup paths across each channel boundary
# ---------------------------------------------------------------------------

# Paths are picked by -from and -to on the leaf cells of each side within
# the clk_core group. Ports are no cells, so every startpoint is a register
# or SRAM and every endpoint a register, clock gate or SRAM pin. The
# crossings to clk_ring and mclkN fall in other groups and stay out.
set top_cells [get_cells * -filter "is_hierarchical == 0"]

proc side_cells {side} {
  global top_cells
  return [expr {$side eq "top" ? $top_cells : [get_cells $side/*]}]
}

# A search frees the path ends of the one before, so each proc returns
# {slack start end pins} of its path at once, or an empty list when none
# is found
proc path_summary {end} {
  set path [$end path]
  return [list [expr {[$end slack] * 1e9}] [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]] \
            [lmap pin [$path pins] {get_full_name $pin}]]
}

# The worst path from one side into the other
proc worst_boundary_path {source sink} {
  set ends [find_timing_paths -from [side_cells $source] -to [side_cells $sink] -path_group clk_core \
              -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  return [path_summary [lindex $ends 0]]
}

# The same path found through the channel pins instead, as a check that the
# cell lists leave nothing out
proc worst_through_pins {channel direction source sink} {
  set pins [get_pins $channel/* -filter "direction == $direction"]
  foreach end [find_timing_paths -through $pins -path_group clk_core -path_delay max \
                 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    if {![$start is_top_level_port] && [level_of [get_full_name $start]] eq $source
        && [level_of [get_full_name [$end pin]]] eq $sink} {
      return [path_summary $end]
    }
  }
  return {}
}
