# ---------------------------------------------------------------------------
# repair.tcl
# Repair steps that the resizer leaves out
# ---------------------------------------------------------------------------

# repair_timing can string dozens of rebuffer cells along one side path and
# then fail on it. Every rebuffer that only relays another one is removed.
# remove_buffers with no argument strips every buffer in the design, so it
# runs only on a list that holds something.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [llength [$input getITerms]] == 2} {
      lappend chained [$inst getName]
    }
  }
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_design -slew_margin 20 -cap_margin 20
  }
}

# repair_timing leaves recovery paths alone, and a reset tree that repair
# built from size-1 buffers missed recovery by 0.48 ns. Every cell that
# drives a net on a failing recovery path takes the next size of its
# family, for a few passes. The caller names the parasitics to update with.
proc repair_recovery {parasitics} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_group asynchronous -path_delay max -corner slow \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} {
      puts "recovery: no failing path"
      return
    }
    set drivers {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]} continue
        dict set drivers [get_full_name $cell] [get_property $cell ref_name]
      }
    }
    set resized 0
    dict for {name master} $drivers {
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
      foreach bigger {2 4 8 16} {
        if {$bigger > $size && [llength [get_lib_cells -quiet */${family}_$bigger]]
            && "${family}_$bigger" ni $::dont_use_cells} {
          replace_cell $name ${family}_$bigger
          incr resized
          break
        }
      }
    }
    puts [format "recovery pass %d: %d failing endpoints, worst %.3f ns, %d cells sized up" \
      $pass [llength $paths] [get_property [lindex $paths 0] slack] $resized]
    if {!$resized} {
      return
    }
    {*}$parasitics
  }
}
