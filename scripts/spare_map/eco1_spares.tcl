# ---------------------------------------------------------------------------
# eco1_spares.tcl
# ECO 1 mapped onto the top's spare cells
# ---------------------------------------------------------------------------

# ECO 1 needed four registers on clk_core in the ring node, with the
# read-data clock gate's clock and no reset, and 11 gates: three
# multiplexers, three AND-OR-inverts, three inverters and two NANDs. Each
# need takes the nearest spare of its kind to read_data[20]. This is a
# report for the run record, not a check.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set anchor "NULL"
foreach inst [$block getInsts] {
  if {[string match {u_ring_node.read_data\\\[20\\\]$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set anchor $inst
  }
}
if {$anchor eq "NULL"} {
  error "u_ring_node.read_data\[20\] not found"
}
lassign [$anchor getLocation] anchor_x anchor_y

# The clock net that read_data[20] hangs on, traced up through buffers and
# inverters to the read-data gate's output
proc gate_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
      return $net
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set read_clock [gate_net [[$anchor findITerm CLK] getNet]]
set read_driver [$read_clock getFirstOutput]
set read_gate [expr {$read_driver eq "NULL" ? "none" : [[$read_driver getInst] getName]}]

# Spares by kind, with their distance from read_data[20]
set needs {sdfrbpq_1 4 mux2_1 3 a21oi_1 3 inv_2 3 nand2_2 2}
set rows {}
foreach {kind count} $needs {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(\\d+)_${kind}(_\\d+)?\$" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend found [list [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / 1000.0}] $inst]
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] < $count} {
    error "$count spare $kind needed, [llength $found] found"
  }
  foreach entry [lrange $found 0 [expr {$count - 1}]] {
    lassign $entry distance inst
    set note ""
    if {$kind eq "sdfrbpq_1"} {
      set clock [[[$inst findITerm CLK] getNet] getName]
      set reset [[[$inst findITerm RESET_B] getNet] getName]
      set note "clock $clock, reset $reset"
    }
    lappend rows [format "%-28s %-10s %8.1f   %s" [$inst getName] $kind $distance $note]
  }
}
puts "read_data\[20\] at ([format %.1f [expr {$anchor_x / 1000.0}]], [format %.1f [expr {$anchor_y / 1000.0}]]) um, read-data clock [$read_clock getName] from $read_gate"
puts [format "%-28s %-10s %8s   %s" Spare Kind "um" Connections]
puts [join $rows "\n"]
