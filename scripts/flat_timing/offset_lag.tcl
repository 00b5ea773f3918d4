# ---------------------------------------------------------------------------
# offset_lag.tcl
# Bad input for flat timing: core_pin_lag moved in an SDC copy
# ---------------------------------------------------------------------------

lassign $argv source copy offset
if {[llength $argv] != 3 || ![string is double -strict $offset]} {
  puts stderr "usage: tclsh offset_lag.tcl SDC COPY OFFSET_NS"
  exit 2
}

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

# The one form that flat timing reads
set form {^(\s*set\s+core_pin_lag\s+\{\s*)slow\s+(N)\s+typ\s+(N)\s+fast\s+(N)(\s*\}\s*)$}
set form [string map {N {-?[0-9]+(?:\.[0-9]+)?}} $form]

set moved 0
set written {}
foreach line $lines {
  if {[regexp $form $line -> head slow typ fast tail]} {
    set line [format "%sslow %.2f typ %.2f fast %.2f%s" $head [expr {$slow + $offset}] [expr {$typ + $offset}] \
                [expr {$fast + $offset}] $tail]
    incr moved
  }
  lappend written $line
}
if {$moved != 1} {
  puts stderr "offset_lag: $source sets core_pin_lag in the form {slow N typ N fast N} $moved times, not once"
  exit 1
}

set handle [open $copy w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "offset_lag: core_pin_lag in $copy is [expr {$offset > 0 ? "+" : ""}]$offset ns from $source"
