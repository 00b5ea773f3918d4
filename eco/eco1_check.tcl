# ---------------------------------------------------------------------------
# eco1_check.tcl
# Routing rules of the spliced ECO 1 layout
# ---------------------------------------------------------------------------

source flow/load.tcl

set out  $::env(ECO_OUT)
set plan [open $out/eco_plan.rpt a]

proc note {text} {
  puts $::plan $text
  puts $text
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# The router of the route session took the held wires as special, and
# spacing to them can come out short once they are ordinary wires again.
# The whole die is checked as the router checks it, and a held net that
# breaks a rule with a routed one is let go for the next round.
read_def $out/eco_spliced.def
set routed [concat [read_names $out/eco_changed_nets.txt] [read_names $out/eco_released_nets.txt]]
set round  [llength [glob -nocomplain $out/eco_check_round*.rpt]]
incr round
set report $out/eco_check_round$round.rpt
drt::check_drc -box {0 0 0 0} -output_file $report -marker_name eco1

set file [open $report]
set text [read $file]
close $file
# Sign-off's rule check reports markers between two nets. A marker on one
# net alone, which the released layout has too, is counted and left.
set names {}
set others 0
set single 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  set nets [lsort -unique [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
  if {[llength $nets] < 2} {
    incr single
    continue
  }
  set touched [lmap name $nets {expr {$name in $routed ? $name : [continue]}}]
  if {![llength $touched]} {
    incr others
    continue
  }
  foreach name $nets {
    if {$name ni $routed && $name ni $names} {
      lappend names $name
    }
  }
  if {[llength $touched] == [llength $nets]} {
    error "routed nets [join $touched {, }] break a rule among themselves, listed in $report"
  }
}
note "check round $round: [expr {[regexp -all -line {^\s*violation type:} $text] - $others - $single}] markers between a routed net and another, $others between held nets, $single on one net alone"
if {[llength $names]} {
  note "  let go for the next round: [join $names {, }]"
  set file [open $out/eco_released_nets.txt a]
  puts $file [join $names \n]
  close $file
  close $plan
  exit 3
}
close $plan
