# ---------------------------------------------------------------------------
# scan.tcl
# Scan flops and scan enables
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/floorplan.odb
read_constraints

# -- Scan flops -------------------------------------------------------------

# scan_replace must run before the power grid exists, or it crashes on this
# kit. It leaves SCE and SCD open; SCD is stitched after global placement.
scan_replace

# -- Scan enables -----------------------------------------------------------

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set flops   0
set gates   0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_en
    incr flops
  }

  # Gates that synthesis inferred have SCE on a tie cell, while the root
  # gates already take test_mode. Only the inferred ones move to scan_en.
  if {$master eq "sg13g2_slgcp_1"} {
    set enable [$inst findITerm SCE]
    set driver [[$enable getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tie [$driver getInst]
      set tie_net [$enable getNet]
      $enable disconnect
      $enable connect $scan_en
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      incr gates
    }
  }
}

puts "scan flops: $flops, inferred clock gates on scan_en: $gates"
if {$flops == 0} {
  error "scan_replace found no flop to replace"
}

write_db $build/scan.odb
