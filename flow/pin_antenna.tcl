# ---------------------------------------------------------------------------
# pin_antenna.tcl
# Antenna estimate at macro and partition inputs, and the buffer that
# shortens such a pin's net (flow/pin_antenna.py estimates; flow/eco.tcl and
# flow/final.tcl call these). Needs flow/diodes.tcl.
# ---------------------------------------------------------------------------

# Runs flow/pin_antenna.py on a database: writes its report and returns the
# inputs whose estimate is above limit, as ITerms.
proc pin_antenna_over {odb report limit} {
  set over [file rootname $report]_over.txt
  if {[catch {
    exec env PIN_ANTENNA_DB=$odb PIN_ANTENNA_REPORT=$report PIN_ANTENNA_OVER=$over PIN_ANTENNA_LIMIT=$limit \
      [info nameofexecutable] -python -exit flow/pin_antenna.py 2>@1
  } message]} {
    error "the antenna estimate of $odb failed: $message"
  }
  if {![regexp -line {^pin antenna: .*$} $message line]} {
    error "the antenna estimate of $odb gave no result: $message"
  }
  puts $line
  set block [ord::get_db_block]
  set pins {}
  set file [open $over]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      close $file
      error "the antenna estimate lists $line, which the database lacks"
    }
    lappend pins $iterm
  }
  close $file
  return $pins
}

# A buffer beside a macro or partition input, where its diode stands, takes
# over the pin: the pin's net is then a few microns long, and the net's
# long wire, with the diode, ends at the buffer's input. Returns the buffer.
# The caller routes the two nets again.
proc buffer_macro_input {iterm master} {
  set block [ord::get_db_block]
  set macro [$iterm getInst]
  set net   [$iterm getNet]
  set halo  [expr {[[$macro getMaster] getName] in $::sram_macros ? $::macro_halo : $::channel_halo}]
  set name  [regsub -all {[].[]} "[$macro getName]_[[$iterm getMTerm] getName]" _]_antenna_buffer
  set cell  [[ord::get_db] findMaster $master]
  set location [pin_diode_location $macro $iterm $halo $cell]
  if {![llength $location]} {
    error "no location for a buffer at [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block $cell $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "antenna: buffer $name at [$macro getName]/[[$iterm getMTerm] getName]"
  return $buffer
}
