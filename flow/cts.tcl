# ---------------------------------------------------------------------------
# cts.tcl
# Clock trees, port budgets and timing repair
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl

read_db $build/place.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# -- Clock cells --------------------------------------------------------------

# Places a clock cell on a net and returns the net that the cell drives
proc clock_cell {master name input x y} {
  set block  [ord::get_db_block]
  set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    $iterm connect [expr {[$iterm getIoType] eq "INPUT" ? $input : $output}]
  }
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  lappend ::clock_cell_nets $output
  return $output
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Puts the loads of a net, all but those kept, behind strong buffers in
# groups of eight at their centre
proc limit_fanout {net keep} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && $load ni $keep} {
      lappend loads $load
    }
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [[[$net getFirstOutput] getInst] getName]_fanout[expr {$first / 8}]
    move_loads $group [clock_cell sg13g2_buf_16 $name $net \
                         [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
}

# A root gate is a size-1 cell, and the tree builder puts its first buffers
# at the centre of the sinks. A strong buffer next to the gate takes over
# that long wire.
proc buffer_root_gates {} {
  set block   [ord::get_db_block]
  set buffers {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || ![$gate isFixed]} continue
    set output [$gate findITerm GCLK]
    set tree   [$output getNet]
    set name   [$gate getName]_root
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
    $output disconnect
    $output connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $tree
    lassign [$gate getLocation] x y
    $buffer setOrient [$gate getOrient]
    $buffer setLocation [expr {$x + [[$gate getMaster] getWidth] + 960}] $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts "root gate [$gate getName] drives [$buffer getName]"
  }
  return $buffers
}

# -- Level hooks --------------------------------------------------------------

# A level's own steps, sourced at fixed points of this stage
proc level_hook {name} {
  set file flow/$::level/cts_$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

level_hook before_trees

# -- Column trees -------------------------------------------------------------

# The clock named in the settings gets its tree from this script. The tree
# builder reaches each clock gate through one tree and its registers through
# another, so a gate's registers across the top band sit behind two
# crossings, and its latency balancing pads the ungated branch with a chain
# of delay buffers. Here every clock gate stands at the root, each gate's
# branch is a tree of inverters over the columns that its registers fill,
# and the tree builder builds only the leaves.
set leaves {}
set clock_cell_nets {}
if {[info exists cts_column_clock]} {
  repair_clock_inverters

  set tree_root ""
  foreach buffer [buffer_root_gates] {
    set gate [[[$buffer findITerm A] getNet] getFirstOutput]
    if {[clock_root [[$gate getInst] findITerm CLK]] eq $cts_column_clock} {
      set tree_root $buffer
      set root_gate  [$gate getInst]
    }
  }
  if {$tree_root eq ""} {
    error "no root gate found for $cts_column_clock"
  }
  lassign [$tree_root getLocation] root_x root_y
  set root_net  [[$tree_root findITerm X] getNet]
  set row_pitch [ord::microns_to_dbu $row_height]
  set spacing   [ord::microns_to_dbu $cts_column_spacing]

  # Columns of the core
  set core         [$block getCoreArea]
  set column_width [expr {([$core xMax] - [$core xMin]) / $cts_columns}]

  proc column_of {x} {
    set column [expr {int(($x - [$::core xMin]) / $::column_width)}]
    return [expr {min(max($column, 0), $::cts_columns - 1)}]
  }

  proc column_centre {column} {
    return [expr {[$::core xMin] + ($column + 0.5) * $::column_width}]
  }

  # The trees run along the median height of the root's registers
  set heights {}
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal] && ![string match sg13g2_*lgcp_* [[[$load getInst] getMaster] getName]]} {
      lappend heights [lindex [[$load getInst] getLocation] 1]
    }
  }
  set tree_y [lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]]

  # A leaf that follows an odd number of inverters inverts once more
  proc leaf_cell {inversions} {
    return [expr {$inversions % 2 ? $::cts_column_cell : "sg13g2_buf_16"}]
  }

  # Inverters from one point to another, no further apart than the spacing;
  # returns the last net and the number of inverters
  proc clock_run {name input from_x from_y to_x to_y} {
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set hops     [expr {max(1, int(ceil(double($distance) / $::spacing)))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set x [expr {$from_x + ($to_x - $from_x) * $hop / double($hops)}]
      set y [expr {$from_y + ($to_y - $from_y) * $hop / double($hops)}]
      set input [clock_cell $::cts_column_cell ${name}_$hop $input $x $y]
    }
    return [list $input $hops]
  }

  # The tree of a branch over its columns, given as a dictionary from column
  # to sinks: a node at the middle of the columns' span, then the same for
  # each half, down to a leaf at the centre of each column's registers. Every
  # column is so about as far from the source as every other. An SRAM gets a
  # leaf of its own.
  proc build_tree {name input inversions x y columns} {
    set first [lindex [dict keys $columns] 0]
    set last  [lindex [dict keys $columns] end]
    if {$first != $last} {
      set middle [expr {([column_centre $first] + [column_centre $last]) / 2}]
      lassign [clock_run ${name}_node${first}_$last $input $x $y $middle $::tree_y] input hops
      set halves [dict create]
      dict for {column sinks} $columns {
        dict set halves [expr {[column_centre $column] > $middle}] $column $sinks
      }
      dict for {half part} $halves {
        build_tree $name $input [expr {$inversions + $hops}] $middle $::tree_y $part
      }
      return
    }

    set centre [column_centre $first]
    if {abs($centre - $x) + abs($::tree_y - $y) > $::spacing} {
      lassign [clock_run ${name}_run$first $input $x $y $centre $::tree_y] input hops
      incr inversions $hops
    }
    set registers {}
    foreach sink [dict get $columns $first] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        lappend registers $sink
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set leaf [clock_cell [leaf_cell $inversions] [[$sink getInst] getName]_clock $input $sink_x $sink_y]
      move_loads [list $sink] $leaf
      lappend ::leaves [list $leaf [list $sink] $::cts_column_clock]
    }
    # The tree builder drives up to 16 clusters from a leaf net's root
    # buffer, which breaks the fanout limit, so a leaf takes eight clusters
    # of eight registers at most
    set groups [expr {int(ceil([llength $registers] / 64.0))}]
    set registers [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $registers]
    set size [expr {int(ceil(double([llength $registers]) / max($groups, 1)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set part  [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      set leaf [clock_cell [leaf_cell $inversions] ${name}_leaf${first}_$group $input \
                  [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
      move_loads $part $leaf
      lappend ::leaves [list $leaf $part $::cts_column_clock]
    }
  }

  proc build_branch {name source sinks} {
    set columns [dict create]
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      dict lappend columns [column_of $x] $sink
    }
    lassign [[[$source getFirstOutput] getInst] getLocation] x y
    build_tree $name $source 0 $x $y [lsort -integer -stride 2 -index 0 $columns]
  }

  # Loads of the root: clock gates, registers and SRAMs, partitions
  set gates      {}
  set direct     {}
  set partitions {}
  foreach load [$root_net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]]} {
      lappend gates [$load getInst]
    } elseif {[$master getName] in $hard_blocks} {
      lappend partitions $load
    } else {
      lappend direct $load
    }
  }

  # A gate's enable logic stays where global placement put it, up to
  # 1,400 um from the root (release 1.2: _11927_, a sg13g2_nor2_2, drove
  # 138 fF over 670 um into _17687_). An enable driver that loads nothing
  # else moves beside its gate. Any other, and a register, drives the gate
  # through a buffer beside it, which timing repair can size.
  set enables_moved    0
  set enables_buffered 0
  proc enable_at_gate {gate x y} {
    set pin [$gate findITerm GATE]
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      error "clock gate [$gate getName] has no driven enable"
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= [ord::microns_to_dbu $::cts_enable_length]} return
    set width [[$inst getMaster] getWidth]
    if {[llength [$net getITerms]] == 2 && ![[$inst getMaster] isSequential] && ![$inst isFixed]} {
      $inst setLocation [expr {$x - $width - 960}] $y
      incr ::enables_moved
      return
    }
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_enable_buffer] [$gate getName]_enable]
    set driven [odb::dbNet_create $block [$gate getName]_enable_net]
    $pin disconnect
    $pin connect $driven
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] - 960}] $y
    $buffer setPlacementStatus PLACED
    incr ::enables_buffered
  }

  # Clock gates in the rows below the root, four to a row, each with a
  # strong buffer beside it that starts its branch
  set index 0
  foreach gate $gates {
    set x [expr {$root_x + (($index % 4) - 2) * 30000}]
    set y [expr {$root_y - (1 + $index / 4) * $row_pitch}]
    $gate setLocation $x $y
    if {[info exists cts_enable_buffer]} {
      enable_at_gate $gate $x $y
    }
    set output [$gate findITerm GCLK]
    set sinks  [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    set net    [clock_cell sg13g2_buf_16 [$gate getName]_gated [$output getNet] \
                  [expr {$x + [[$gate getMaster] getWidth] + 960}] $y]
    build_branch [$gate getName] $net $sinks
    incr index
  }

  if {[info exists cts_enable_buffer]} {
    puts "clock gate enables: $enables_moved drivers moved beside their gates, $enables_buffered buffered there"
  }

  set net [clock_cell sg13g2_buf_16 ${cts_column_clock}_direct $root_net $root_x [expr {$root_y - $row_pitch}]]
  build_branch ${cts_column_clock}_direct $net $direct

  # The branch taken ahead of the root gate
  set mux_net [[$root_gate findITerm CLK] getNet]
  set ungated {}
  foreach load [$mux_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $root_gate} {
      lappend ungated $load
    }
  }
  lassign [$root_gate getLocation] x y
  set net [clock_cell sg13g2_buf_16 ${cts_column_clock}_ungated $mux_net $x [expr {$y - $row_pitch}]]
  build_branch ${cts_column_clock}_ungated $net $ungated

  # Partitions: a run of inverters on each side of the root, along the
  # partitions' edge. A clock pin hangs on the last inverter before it, or
  # on the root where the first inverter lies beyond it, through a leaf of
  # its own where the clock arrives inverted or must wait for the others. An even count brings the clock upright at the furthest
  # pin.
  foreach side {-1 1} {
    set pins {}
    foreach pin $partitions {
      lassign [$pin getAvgXY] found x y
      if {($x - $root_x) * $side >= 0} {
        lappend pins [list [expr {abs($x - $root_x)}] $pin $x $y]
      }
    }
    if {![llength $pins]} continue
    set pins     [lsort -real -index 0 $pins]
    set trunk_y  [expr {[lindex $pins 0 3] + 2 * $row_pitch}]
    set drop     [expr {$root_y - $trunk_y}]
    set length   [expr {$drop + [lindex $pins end 0]}]
    set input    $root_net
    set nodes    {}
    set distance [expr {int(ceil(double($length) / $spacing)) % 2 ? 0 : $spacing}]
    while {1} {
      if {$distance <= $drop} {
        set x $root_x
        set y [expr {$root_y - $distance}]
      } else {
        set x [expr {$root_x + $side * ($distance - $drop)}]
        set y $trunk_y
      }
      set name  ${cts_column_clock}_trunk[expr {$side < 0 ? "_west" : "_east"}][llength $nodes]
      set input [clock_cell $cts_column_cell $name $input $x $y]
      lappend nodes [list [expr {$distance - $drop}] $input]
      if {$distance == $length} break
      set distance [expr {min($distance + $spacing, $length)}]
    }
    foreach entry $pins {
      lassign $entry offset pin x y
      set inversions 0
      set feed       $root_net
      foreach node $nodes {
        if {[lindex $node 0] <= $offset} {
          set feed [lindex $node 1]
          incr inversions
        }
      }
      if {$feed eq [lindex $nodes end 1] && $inversions % 2 == 0} {
        set leaf $feed
      } else {
        set leaf [clock_cell [leaf_cell $inversions] [[$pin getInst] getName]_clock $feed $x $trunk_y]
      }
      move_loads [list $pin] $leaf
      lappend leaves [list $leaf [list $pin] $cts_column_clock]
    }
  }

  # The fanout limit of 8 holds on the hand-built nets too. The trunks stay
  # on the root buffer itself.
  set trunks {}
  foreach load [$root_net getITerms] {
    if {[string match *_trunk_* [[$load getInst] getName]]} {
      lappend trunks $load
    }
  }
  limit_fanout $root_net $trunks
  set leaf_nets [lmap leaf $leaves {lindex $leaf 0}]
  foreach net $clock_cell_nets {
    if {[llength [$net getITerms]] > 9 && $net ni $leaf_nets} {
      limit_fanout $net {}
    }
  }

  set_placement_padding -global -left 1 -right 1
  join_regions
  detailed_placement
}

# -- Clock trees --------------------------------------------------------------

# Nets from a clock net down through multiplexers, gates and buffers that
# reach two registers or more
proc clock_nets_below {net} {
  set found {}
  set sinks 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]] || $output eq "NULL"} {
      incr sinks
    } elseif {[$output getNet] ne "NULL"} {
      lappend found {*}[clock_nets_below [$output getNet]]
    }
  }
  if {$sinks > 1} {
    lappend found [$net getName]
  }
  return $found
}

# With column trees, the tree builder gets their leaf nets and the other
# clocks' nets, and leaves the rest alone.
set tree_nets {}
if {[llength $leaves]} {
  foreach leaf $leaves {
    if {[llength [lindex $leaf 1]] > 1} {
      lappend tree_nets [[lindex $leaf 0] getName]
    }
  }
  foreach clock [all_clocks] {
    if {[get_property $clock name] eq $cts_column_clock} continue
    foreach port [get_property $clock sources] {
      lappend tree_nets {*}[clock_nets_below [[$block findBTerm [get_full_name $port]] getNet]]
    }
  }
  set tree_nets [list -clk_nets $tree_nets]
}

if {![llength $leaves]} {
  repair_clock_inverters
}

# -- Root feeds ---------------------------------------------------------------

# The tree builder leaves a root multiplexer's inputs alone, and clk_scan
# clocks nothing in func mode. Unbuffered across the channel to the mclk
# multiplexer, clk_scan took 1.2 ns at the slow corner (run 13 trial). A
# multiplexer input that comes from a port further away than the spacing
# gets a run of strong buffers, where the level asks for it
# (cts_root_feeds). With six buffers 250 um apart, the first of them 240 um
# from the port, the run took 0.93 ns at the slow corner (layout of run
# 13), where mclk took 0.1 ns to its own input, and each stage cost about
# 0.12 ns, mostly the buffer's own delay. The level may set a wider
# spacing (cts_root_feed_spacing, um); the first buffer then stands at the
# port, so that the port's wire is short.
set feed_spacing [expr {[info exists cts_root_feed_spacing] ? round($cts_root_feed_spacing * 1000) : 250000}]
set feed_at_port [info exists cts_root_feed_spacing]
foreach mux [$block getInsts] {
  if {![info exists cts_root_feeds] || !$cts_root_feeds} break
  if {![string match *_mux.u_mux [$mux getName]]} continue
  foreach leg {A0 A1} {
    set input [$mux findITerm $leg]
    set net   [$input getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    set pin    [[lindex [$net getBTerms] 0] getBBox]
    set from_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set from_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$input getAvgXY] found to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set hops [expr {int(ceil(double($distance) / $feed_spacing))}]
    if {$hops < 2} continue
    set first_hop [expr {$feed_at_port ? 0 : 1}]
    $input disconnect
    set feed $net

    # Away from the port's edge first, then along it
    set across [expr {abs($to_y - $from_y)}]
    for {set hop $first_hop} {$hop < $hops} {incr hop} {
      set walked [expr {double($hop) / $hops * $distance}]
      if {$walked <= $across} {
        set x $from_x
        set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * $walked}]
      } else {
        set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($walked - $across)}]
        set y $to_y
      }
      set feed [clock_cell sg13g2_buf_16 [string map {. _} [$mux getName]]_${leg}_feed$hop $feed $x $y]
      [[$feed getFirstOutput] getInst] setDoNotTouch 1
    }
    $input connect $feed
    puts "[$mux getName] $leg: fed through [expr {$hops - $first_hop}] buffers over [expr {$distance / 1000}] um"
  }
}

# -- Registers kept off the tree ------------------------------------------------

# A level may take registers off their clock nets while the tree builder
# runs (cts_detach_direct_clocks): those that hang on a clock's port net or,
# past its feed buffers and root multiplexer, on the net ahead of its root
# gate. The tree builder, with its insertion delay on, padded that ungated
# branch with chains of strong buffers. With it off, it puts registers on a
# net with inferred gates level with the gates, about 0.6 ns before the
# gated registers. Such registers get a tree of their own after the tree
# builder, which the balance below pads.
proc root_net {net} {
  while {1} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![string match sg13g2_mux2_* [[$cell getMaster] getName]] && ![string match *_feed* [$cell getName]]} break
    set net [[$cell findITerm X] getNet]
  }
  return $net
}

set detached [dict create]
if {[info exists cts_detach_direct_clocks]} {
  foreach port $cts_detach_direct_clocks {
    set net [root_net [[$block findBTerm $port] getNet]]
    set found 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        dict lappend detached [$net getName] $load
        incr found
      }
    }
    if {!$found} {
      error "no register hangs on the root net of $port"
    }
  }
}
dict for {net pins} $detached {
  foreach pin $pins {
    $pin disconnect
  }
  puts "detached from $net during the tree: [llength $pins] registers"
}

# Buffers of at most eight loads each, nested by position. The first
# buffer stands at AT, a location, where one is given, else at the centre
# of its registers.
proc attach_tree {net pins name {at {}}} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count  [llength $pins]
  if {[llength $at]} {
    lassign $at x y
  } else {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  set buffer [clock_cell sg13g2_buf_16 $name $net $x $y]
  if {$count <= 8} {
    foreach pin $pins {
      $pin connect $buffer
    }
    return
  }
  set pins   [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $pins]
  set groups [expr {min(8, int(ceil($count / 8.0)))}]
  set size   [expr {int(ceil(double($count) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $part]} {
      attach_tree $buffer $part ${name}_$group
    }
  }
}

# The kit's fanout limit of 8 binds the clock nets too, so leaves are
# clustered by eight at most. The tree builder counts a root gate as a
# macro with the gated tree's latency inside, and pads the branch ahead of
# it with chains of strong buffers. A level may turn that off and balance
# the branch below instead.
set insertion [expr {[info exists cts_no_insertion_delay] && $cts_no_insertion_delay ? {-no_insertion_delay} : {}}]
clock_tree_synthesis -sink_clustering_enable {*}$insertion \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  {*}$tree_nets \
  -repair_clock_nets

if {![llength $leaves]} {
  buffer_root_gates
}

# Detached registers come back behind a tree of their own. On a net that a
# cell drives, such as the mclk multiplexer, the tree starts beside that
# cell: started at its registers' centre, 920 um north of the multiplexer,
# the ungated branch hung 0.21 pF of wire on the multiplexer's output, which
# then took 0.57 ns at 0.68 ns of slew at the slow corner, ahead of every
# mclk register in both modes (layout of run 13). The delay cells of the
# balance below stand ahead of that first buffer, beside the cell too.
dict for {net_name pins} $detached {
  set driver [[$block findNet $net_name] getFirstOutput]
  set at {}
  if {$driver ne "NULL"} {
    set at [[$driver getInst] getLocation]
  }
  attach_tree [$block findNet $net_name] $pins [string map {. _} $net_name]_detached $at
  puts "[llength $pins] registers back on a tree of $net_name"
}

# The tree builder can hang up to 16 clusters on one buffer, over the
# kit's fanout limit of 8, so such nets get a level of strong buffers in
# groups of eight. The balance below evens out the extra stage.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    limit_fanout $net {}
    incr split
  }
}
puts "clock nets split to a fanout of 8: $split"

level_hook after_tree

# -- SRAM read clocks -------------------------------------------------------

# The tree builder balances the SRAMs against the sinks behind the inferred
# clock gates with chains of delay buffers. A read clock that skips them
# gives the read data, which leaves the SRAM 5.3 ns after the clock, the
# time that the read address can spare.
foreach pattern $early_clock_pins {
  foreach pin [get_pins $pattern] {
    set iterm  [sta::sta_to_db_pin $pin]
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    set skipped 0
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set net    [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
      incr skipped
    }
    if {$skipped} {
      $iterm disconnect
      $iterm connect $net
    }
    puts "[get_full_name $pin] skips $skipped delay buffers"
  }
}

# Delay buffers left without a load go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement

# -- Balance ------------------------------------------------------------------

# The latency that a partition's slow-corner view gives its clock pin
proc partition_latency {master pin} {
  set file [open $::env(FLOW_BUILD)/$master/${master}_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> latency]} {
    error "$master view has no clock tree latency on $pin"
  }
  return $latency
}

# Mean late arrival at a leaf's sinks, a partition's own latency included
proc leaf_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set inst    [$sink getInst]
    set master  [[$inst getMaster] getName]
    set pin     [[$sink getMTerm] getName]
    set arrival [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
    if {$master in $::hard_blocks} {
      set arrival [expr {$arrival + [partition_latency $master $pin]}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Register and macro clock pins below a net, and whether a root gate lies
# on the way
proc sinks_below {net} {
  set sinks {}
  set gated 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set output [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend sinks $load
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [sinks_below [$output getNet]] below below_gated
      lappend sinks {*}$below
      set gated [expr {$gated || $below_gated || [$inst isFixed]}]
    }
  }
  return [list $sinks $gated]
}

# Branches below a clock net for balancing: each root gate's buffer, each
# cell whose branch passes no root gate, and the branches below any other
proc clock_branches {net clock} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master] || [$inst getFirstOutput] eq "NULL"} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    if {[$inst isFixed]} {
      set buffer [[lindex [lsearch -all -inline -not -exact [$output getITerms] [$inst getFirstOutput]] 0] getInst]
      set output [[$buffer findITerm X] getNet]
    }
    lassign [sinks_below $output] sinks gated
    if {$gated} {
      clock_branches $output $clock
    } elseif {[llength $sinks]} {
      lappend ::leaves [list $output $sinks $clock]
    }
  }
}

# -- Hoisted gates -------------------------------------------------------------

# With its insertion delay off, the tree builder hangs each inferred gate
# level with the registers, and the registers behind a gate arrive one gate
# and one subtree later: in the layout of run 13, mclk registers behind the
# gates arrived at 2.6 to 3.4 ns and the others at 2.0 to 2.3 ns at the slow
# corner, a skew of 1.4 ns against the specification's 0.6 ns. With it on,
# the tree builder padded every other register instead (mean 3.81 ns, run
# 13 trial a), which the shift-mode port skew cannot take. For each clock
# named in cts_hoist_gates, each inferred gate is taken instead from the
# tree net whose arrival leaves room for its own latency, through a strong
# buffer beside that net's driver, and then padded with delay cells until
# its registers' mean arrival lies within cts_hoist_window of the mean of
# the registers behind no inferred gate.

# Registers below NET that no inferred gate leads to, and the inferred gates
# met on the way. A fixed gate (a root gate) is passed through; SRAM clock
# pins, taken early on purpose, are left out.
proc hoist_walk {net ungated_var gates_var} {
  upvar 1 $ungated_var ungated $gates_var gates
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_*df* $master]} {
      lappend ungated $load
      continue
    }
    if {[string match sg13g2_*lgcp* $master] && ![$inst isFixed]} {
      lappend gates $inst
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      hoist_walk [$output getNet] ungated gates
    }
  }
}

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The nets of the tree below NET that buffers drive, ahead of any inferred
# gate: name -> {driver output arrival, input loads, driver location, the
# root gate above}. A first buffer for each hoisted gate on one net put 19
# loads on the tree's first net in a trial at the clock-tree stage, against
# the kit's fanout limit of 8, so each gate takes a net with a load to
# spare. A gate stays behind the same root gate: in that trial three gates
# took the branch ahead of the channel's stop gate, which would have kept
# their registers clocked in a stop.
proc hoist_tree_nets {net {above root} {nets {}}} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} continue
    if {[string match sg13g2_*lgcp* $master] && ![$inst isFixed]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [$output getNet]
    set domain [expr {[$inst isFixed] ? [$inst getName] : $above}]
    if {![$inst isFixed] && [string match sg13g2_buf_* $master]} {
      set loads 0
      foreach other [$below getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      dict set nets [$below getName] [list [pin_arrival $output] $loads {*}[$inst getLocation] $domain]
    }
    set nets [hoist_tree_nets $below $domain $nets]
  }
  return $nets
}

# The root gate above a clock pin: the first fixed cell up its clock path,
# or root where the path reaches the root multiplexer or a port first
proc hoist_domain {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[$inst isFixed]} {
      return [$inst getName]
    }
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
}

if {[info exists cts_hoist_gates]} {
  lassign $cts_balance_cells coarse coarse_delay fine fine_delay
  set hoisted 0
  set hoist_pads 0
  set gates_driven 0
  foreach clock_name $cts_hoist_gates {
    set root [root_net [[$block findBTerm $clock_name] getNet]]
    foreach pass {hoist coarse fine fine check} {
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
      set ungated {}
      set gates {}
      hoist_walk $root ungated gates
      if {$pass eq "hoist"} {
        set hoist_nets [hoist_tree_nets $root]
      }
      if {![llength $gates] || ![llength $ungated]} {
        error "cts_hoist_gates: $clock_name has no inferred gate or no register outside one"
      }
      set target [mean_of [lmap pin $ungated {pin_arrival $pin}]]
      set worst 0.0
      foreach gate $gates {
        set sinks [lindex [sinks_below [[$gate findITerm GCLK] getNet]] 0]
        set lag [expr {[mean_of [lmap pin $sinks {pin_arrival $pin}]] - $target}]
        set worst [expr {max($worst, abs($lag))}]
        set clock_pin [$gate findITerm CLK]
        if {$pass eq "check"} {
          puts [format "%s gate %s: %d registers, %.3f ns from the mean of the others" \
                  $clock_name [$gate getName] [llength $sinks] $lag]
          continue
        }
        if {$pass eq "hoist"} {
          if {$lag <= $cts_hoist_window} continue
          # The latest tree net that arrives early enough, allowing for the
          # new buffer and its wire, with a load to spare under the kit's
          # fanout limit of 8; of those within 50 ps of it, the nearest
          set wanted [expr {[pin_arrival $clock_pin] - $lag - $cts_hoist_buffer_delay}]
          set gate_domain [hoist_domain $clock_pin]
          lassign [$gate getLocation] gate_x gate_y
          set chosen {}
          set best_arrival -1.0
          set best_distance 0
          dict for {net_name entry} $hoist_nets {
            lassign $entry arrival loads x y domain
            if {$domain ne $gate_domain || $arrival > $wanted || $loads >= 8} continue
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$arrival > $best_arrival + 0.05 \
                || ($arrival > $best_arrival - 0.05 && $distance < $best_distance)} {
              set chosen $net_name
              set best_arrival [expr {max($arrival, $best_arrival)}]
              set best_distance $distance
            }
          }
          # Where none arrives early enough, the earliest with a load to
          # spare; the check pass below reports the gate's lag
          if {$chosen eq ""} {
            dict for {net_name entry} $hoist_nets {
              lassign $entry arrival loads x y domain
              if {$domain ne $gate_domain || $loads >= 8} continue
              if {$chosen eq "" || $arrival < $best_arrival} {
                set chosen $net_name
                set best_arrival $arrival
              }
            }
            if {$chosen eq ""} {
              error "cts_hoist_gates: no tree net of $clock_name behind $gate_domain has a load\
                     to spare for [$gate getName]"
            }
            puts [format "%s: no net by %.3f ns with a load to spare, %s at %.3f ns taken" \
                    [$gate getName] $wanted $chosen $best_arrival]
          }
          lassign [dict get $hoist_nets $chosen] arrival loads x y domain
          # A net's last load goes to a strong buffer beside its driver,
          # whose net offers eight more about 0.12 ns later
          if {$loads == 7} {
            set trunk [clock_cell sg13g2_buf_16 ${chosen}_hoist_trunk [$block findNet $chosen] $x $y]
            dict set hoist_nets $chosen [list $arrival 8 $x $y $domain]
            set chosen [$trunk getName]
            set arrival [expr {$arrival + 0.12}]
            set loads 0
          }
          dict set hoist_nets $chosen [list $arrival [expr {$loads + 1}] $x $y $domain]
          set feed [clock_cell sg13g2_buf_16 [$gate getName]_hoist [$block findNet $chosen] $x $y]
          $clock_pin disconnect
          $clock_pin connect $feed
          # A gate that stands far from the first buffer of its own tree
          # gets a strong buffer at its output. Gate _29286_ of run 17 is
          # held to the channel's port strip, south of u_ctx_next, with its
          # tree's first buffer 170 um north beyond the SRAM: the routed
          # output went round the SRAM and took 107 fF at 0.68 ns of slew,
          # and the gate's 23 registers arrived 0.31 ns after the latest
          # others, where the placement estimate, which ignores the detour,
          # had them within 0.1 ns of the mean.
          set gclk  [[$gate findITerm GCLK] getNet]
          set loads [lmap load [$gclk getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
          set far 0
          foreach load $loads {
            lassign [[$load getInst] getLocation] load_x load_y
            set far [expr {max($far, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
          }
          if {$far > [ord::microns_to_dbu $cts_hoist_drive_length]} {
            move_loads $loads [clock_cell sg13g2_buf_16 [$gate getName]_drive $gclk $gate_x $gate_y]
            incr gates_driven
          }
          incr hoisted
          continue
        }
        # Delay cells ahead of an early gate's clock pin
        set deficit [expr {-$lag - ($pass eq "coarse" ? $cts_hoist_window : 0.0)}]
        if {$deficit <= ($pass eq "coarse" ? $coarse_delay : $fine_delay / 2)} continue
        if {$pass eq "coarse"} {
          set cells [lrepeat [expr {int($deficit / $coarse_delay)}] $coarse]
        } else {
          set cells [lrepeat [expr {int(round($deficit / $fine_delay))}] $fine]
        }
        set feed [$clock_pin getNet]
        lassign [$gate getLocation] x y
        foreach master $cells {
          set feed [clock_cell $master [$gate getName]_hoist_pad[incr hoist_pads] $feed $x $y]
        }
        $clock_pin disconnect
        $clock_pin connect $feed
      }
      puts [format "%s gates after the %s pass: worst %.3f ns from the mean %.3f ns of %d registers" \
              $clock_name $pass $worst $target [llength $ungated]]
      if {$pass ne "check"} {
        join_regions
        detailed_placement
      }
    }
  }
  puts "gates hoisted: $hoisted, with a buffer at the output: $gates_driven,\
        delay cells ahead of them: $hoist_pads"
}

# -- Clock lead -----------------------------------------------------------------

# A clock pin named in cts_clock_lead {PIN LEAD ...} is taken LEAD ns ahead of
# its arrival after the trees, from a tree net behind the same root gate
# through a strong buffer beside that net's driver, and padded back to within
# 50 ps. u_ctx_next's read data leaves the SRAM 5.6 ns after its clock at the
# slow corner. Its capture registers in u_mc_if sat behind inferred gates
# until run 17, about 0.8 ns late; with those gates hoisted, the read data
# missed setup by 0.187 ns after the routed ECO (run 17), while the SRAM's
# read enable had 1.06 ns to spare.
if {[info exists cts_clock_lead]} {
  lassign $cts_balance_cells coarse coarse_delay fine fine_delay
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set lead_targets [dict create]
  foreach {pattern lead} $cts_clock_lead {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
      error "cts_clock_lead: no pin matches $pattern"
    }
    foreach pin $pins {
      set iterm  [sta::sta_to_db_pin $pin]
      set before [pin_arrival $iterm]
      set wanted [expr {$before - $lead - $cts_hoist_buffer_delay}]
      set domain [hoist_domain $iterm]
      set clock_port [get_full_name [lindex [get_property [lindex [get_property $pin clocks] 0] sources] 0]]
      set chosen {}
      set best_arrival -1.0
      dict for {net_name entry} [hoist_tree_nets [root_net [[$block findBTerm $clock_port] getNet]]] {
        lassign $entry arrival loads x y net_domain
        if {$net_domain ne $domain || $arrival > $wanted || $loads >= 8} continue
        if {$arrival > $best_arrival} {
          set chosen $net_name
          set best_arrival $arrival
        }
      }
      if {$chosen eq ""} {
        error "cts_clock_lead: no tree net arrives by [format %.3f $wanted] ns with a load to spare for [get_full_name $pin]"
      }
      set net [$block findNet $chosen]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set feed [clock_cell sg13g2_buf_16 [string map {. _ / _} [get_full_name $pin]]_lead $net $x $y]
      $iterm disconnect
      $iterm connect $feed
      dict set lead_targets [get_full_name $pin] [expr {$before - $lead}]
    }
  }
  join_regions
  detailed_placement
  set lead_pads 0
  foreach pass {coarse fine fine check} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    dict for {name target} $lead_targets {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set early [expr {$target - [pin_arrival $iterm]}]
      if {$pass eq "check"} {
        puts [format "clock lead: %s at %.3f ns, target %.3f ns" $name [pin_arrival $iterm] $target]
        continue
      }
      if {$pass eq "coarse"} {
        set cells [lrepeat [expr {int(($early - 0.05) / $coarse_delay)}] $coarse]
      } else {
        set cells [lrepeat [expr {$early > 0.05 ? int(round($early / $fine_delay)) : 0}] $fine]
      }
      if {![llength $cells]} continue
      set feed [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      foreach master $cells {
        set feed [clock_cell $master [string map {. _ / _} $name]_lead_pad[incr lead_pads] $feed $x $y]
      }
      $iterm disconnect
      $iterm connect $feed
    }
    if {$pass ne "check"} {
      join_regions
      detailed_placement
    }
  }
}

# The tree builder balances the other clocks only within each net that it
# was given, so their branches join the leaves. Without column trees, the
# clocks named in the settings are balanced the same way: the tree builder
# leaves the branch taken ahead of a root gate about 1 ns early.
set balanced_clocks {}
if {[llength $leaves]} {
  set balanced_clocks [lmap clock [all_clocks] {get_property $clock name}]
} elseif {[info exists cts_balance_clocks]} {
  set balanced_clocks $cts_balance_clocks
}
if {[llength $balanced_clocks]} {
  foreach clock [all_clocks] {
    if {[info exists cts_column_clock] && [get_property $clock name] eq $cts_column_clock} continue
    if {[get_property $clock name] ni $balanced_clocks} continue
    foreach port [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      clock_branches [root_net $net] [get_property $clock name]
    }
  }
}

# Every leaf is brought to within the window below the latest leaf of its
# clock by delay cells ahead of it. Coarse cells go in first at their
# nominal delay, then fine ones on arrivals measured again after
# legalizing, since the cells that crowd round the root move furthest.
if {[llength $leaves]} {
  lassign $cts_balance_cells coarse coarse_delay fine fine_delay
  set pads 0
  foreach pass {coarse fine fine check} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {leaf_arrival [lindex $leaf 1]}]
    if {$pass eq "coarse"} {
      set latest [dict create]
      foreach leaf $leaves arrival $arrivals {
        set clock [lindex $leaf 2]
        if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
          dict set latest $clock $arrival
        }
      }
    }
    dict for {clock time} $latest {
      set spread [lmap leaf $leaves arrival $arrivals {
        if {[lindex $leaf 2] ne $clock} continue
        set arrival
      }]
      puts [format "%s leaves before the %s pass: %.3f to %.3f ns, target %.3f ns" $clock $pass \
              [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [expr {$time - $cts_balance_window}]]
    }
    if {$pass eq "check"} break

    foreach leaf $leaves arrival $arrivals {
      set deficit [expr {[dict get $latest [lindex $leaf 2]] - $cts_balance_window - $arrival}]
      if {$deficit <= 0} continue
      if {$pass eq "coarse"} {
        set cells [lrepeat [expr {int($deficit / $coarse_delay)}] $coarse]
      } else {
        set cells [lrepeat [expr {int(ceil($deficit / $fine_delay))}] $fine]
      }
      set driver [[[lindex $leaf 0] getFirstOutput] getInst]
      set input  [$driver findITerm A]
      set feed   [$input getNet]
      lassign [$driver getLocation] x y
      foreach master $cells {
        set feed [clock_cell $master [$driver getName]_pad[incr pads] $feed $x $y]
      }
      $input disconnect
      $input connect $feed
    }
    join_regions
    detailed_placement
  }
  puts "leaves: [llength $leaves], delay cells: $pads"
}

# -- Port budgets after the tree --------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_min_period
report_clock_skew -setup -digits 3 > $build/cts_skew.rpt

# -- Timing repair ----------------------------------------------------------

# The scan enable is left free while repairing, so that the shift paths
# get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns 100

# An input timed from the mclk pin that fans out into logic gets its hold
# delay as one chain behind its port buffer. Left to the repair, the delay
# was spread over the branches, ahead of the logic, and cost 2 ns of setup.
set delay_cell [[ord::get_db] findMaster $port_hold_cell]
foreach port $port_hold_inputs {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
  if {![llength $paths]} {
    error "no hold path from $port"
  }
  set slack  [expr {[get_property [lindex $paths 0] slack] - $hold_margin}]
  set cells  [expr {$slack < 0 ? int(ceil(-$slack / $port_hold_step)) : 0}]
  set driver [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set loads  [[$driver findITerm X] getNet]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    set chain [odb::dbNet_create $block ${port}_hold_net_$index]
    set delay [odb::dbInst_create $block $delay_cell ${port}_hold_$index]
    [$driver findITerm X] disconnect
    [$driver findITerm X] connect $chain
    [$delay findITerm A] connect $chain
    [$delay findITerm X] connect $loads
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set driver $delay
  }
  puts [format "%s: hold slack %.3f ns, %d delay cells behind its buffer" $port $slack $cells]
}
join_regions
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# The controller inputs are timed from the mclk pin, so their hold repair
# adds about 1 ns at the fast corner ahead of logic that is setup-critical.
# A second setup pass sizes the logic behind those delays.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
repair_recovery {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# -- Shift-mode port hold -----------------------------------------------------

# In shift every clock of the level carries clk_scan, and port budgets count
# from the mean arrival over all their registers, not over one clock's. A
# port timed from an early clock's registers then misses hold in shift by
# the difference of the means, which the functional repair never sees. Such
# a port gets delay cells next to its port buffer, by the functional slack
# less that difference at each corner.
proc mean_latency {clocks corner} {
  set all   [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  foreach clock $clocks {
    if {![dict exists $all $clock]} {
      error "no register is clocked by $clock"
    }
    dict for {pin corners} [dict get $all $clock] {
      lappend times [dict get $corners $corner]
    }
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Delay cells ahead of one load pin, or between a driver pin and all its
# loads
proc insert_delay_chain {iterm count name {masters {}}} {
  set block  [ord::get_db_block]
  if {![llength $masters]} {
    set masters [lrepeat $count $::shift_hold_cell]
  }
  set net    [$iterm getNet]
  set moved  [odb::dbNet_create $block ${name}_shift_hold_net]
  $iterm disconnect
  $iterm connect $moved
  if {[$iterm isOutputSignal]} {
    lassign [list $moved $net] input last
  } else {
    lassign [list $net $moved] input last
  }
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster [lindex $masters $index]]
    set delay  [odb::dbInst_create $block $master ${name}_shift_hold_$index]
    [$delay findITerm A] connect $input
    if {$index == $count - 1} {
      [$delay findITerm X] connect $last
    } else {
      set input [odb::dbNet_create $block ${name}_shift_hold_net_$index]
      [$delay findITerm X] connect $input
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

# A level that sets shift_hold_measured has its ports' shift-mode hold
# slack measured in sessions of their own that read the shift SDC, one for
# each corner (see flow/shift_hold.tcl), in rounds, since the func estimate
# above missed by the difference between the clk_scan path to each root and
# the func one. A port that misses gets delay cells behind its port buffer
# unless shift_hold_insert is 0.
proc shift_hold_session {odb corner round} {
  set counts $::build/cts_shift_round_$corner.txt
  file delete $counts
  if {[catch {
    exec env SHIFT_HOLD_DB=$odb SHIFT_HOLD_COUNTS=$counts VIEW_CORNER=$corner FLOW_LEVEL=$::level \
      FLOW_BUILD=$::env(FLOW_BUILD) [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
      -log $::build/cts_shift_round${round}_$corner.log flow/shift_hold.tcl >/dev/null 2>@1
  } message] || ![file exists $counts]} {
    error "shift-mode hold session failed ($message), see $::build/cts_shift_round${round}_$corner.log"
  }
  set file [open $counts]
  set lines [split [string trim [read $file]] \n]
  close $file
  set result [dict create]
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name slack deficit
    dict set result $name [list $slack $deficit]
  }
  return $result
}

# Delay cells and small buffers, chosen for the least delay at the slow
# corner that covers a deficit at both corners
proc shift_hold_cells {deficit_slow deficit_fast} {
  lassign $::shift_hold_fine fine_cell fine_step
  set best {}
  for {set coarse 0} {$coarse <= 8} {incr coarse} {
    set fine 0
    foreach corner {slow fast} deficit [list $deficit_slow $deficit_fast] {
      set left [expr {$deficit - $coarse * [dict get $::shift_hold_step $corner]}]
      set fine [expr {max($fine, int(ceil($left / [dict get $fine_step $corner])))}]
    }
    if {$fine > 4} continue
    set delay [expr {$coarse * [dict get $::shift_hold_step slow] + $fine * [dict get $fine_step slow]}]
    if {![llength $best] || $delay < [lindex $best 2]} {
      set best [list $coarse $fine $delay]
    }
  }
  lassign $best coarse fine
  return [concat [lrepeat $coarse $::shift_hold_cell] [lrepeat $fine $fine_cell]]
}

proc shift_hold_rounds {} {
  set block [ord::get_db_block]
  set insert [expr {![info exists ::shift_hold_insert] || $::shift_hold_insert}]
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set odb $::build/cts_shift_round.odb
    set_placement_padding -global -left 1 -right 1
    join_regions
    detailed_placement
    write_db $odb
    foreach corner {slow fast} {
      set measured($corner) [shift_hold_session $odb $corner $round]
    }
    set inserted 0
    set worst 1e9
    dict for {name values} $measured(slow) {
      lassign $values slow deficit_slow
      lassign [dict get $measured(fast) $name] fast deficit_fast
      set worst [expr {min($worst, $slow, $fast)}]
      set masters [shift_hold_cells $deficit_slow $deficit_fast]
      puts [format "shift round %d: %s slack %.3f ns (slow) %.3f ns (fast), %d cells" \
              $round $name $slow $fast [llength $masters]]
      if {![llength $masters] || !$insert} continue
      set output [expr {[[$block findBTerm $name] getIoType] eq "OUTPUT"}]
      set bterm  [$block findBTerm $name]
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
      set pin    [$buffer findITerm [expr {$output ? "A" : "X"}]]
      if {$pin eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
        error "$name has no port buffer of its own"
      }
      insert_delay_chain $pin [llength $masters] [$buffer getName]_r$round $masters
      incr inserted [llength $masters]
    }
    puts [format "shift round %d: worst port hold slack %.3f ns, %d hold cells" $round $worst $inserted]
    incr added $inserted
    if {!$inserted} break
  }
  file delete $::build/cts_shift_round.odb
  puts "shift hold cells, measured in shift mode: $added"
}

if {[info exists shift_hold_ports] && [info exists shift_hold_measured] && $shift_hold_measured} {
  shift_hold_rounds
} elseif {[info exists shift_hold_ports]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set added 0
  foreach corner {slow fast} {
    set shift_mean($corner) [mean_latency $shift_hold_clocks $corner]
  }
  dict for {reference ports} $shift_hold_ports {
    foreach corner {slow fast} {
      set shift_offset($corner) [expr {$shift_mean($corner) - [mean_latency [list $reference] $corner]}]
    }
    foreach port [get_ports $ports] {
      set name   [get_name $port]
      set output [expr {[get_property $port direction] eq "output"}]
      set count  0
      foreach corner {slow fast} {
        if {$output} {
          set paths [find_timing_paths -to $port -path_delay min -corner $corner]
        } else {
          set paths [find_timing_paths -from $port -path_delay min -corner $corner]
        }
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        set shift [expr {$output ? $slack - $shift_offset($corner) : $slack + $shift_offset($corner)}]
        set deficit [expr {$shift_hold_margin - $shift}]
        if {$deficit > 0} {
          set count [expr {max($count, int(ceil($deficit / [dict get $shift_hold_step $corner])))}]
        }
      }
      if {!$count} continue

      # The chain goes ahead of an output's port buffer, and behind an
      # input's
      set bterm  [[ord::get_db_block] findBTerm $name]
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
      set pin    [$buffer findITerm [expr {$output ? "A" : "X"}]]
      if {$pin eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
        error "$name has no port buffer of its own"
      }
      insert_delay_chain $pin $count [$buffer getName]
      incr added $count
      puts [format "%s: %d shift hold cells" $name $count]
    }
  }
  puts [format "shift mean arrival %.3f ns (slow), %.3f ns (fast); shift hold cells: %d" \
          $shift_mean(slow) $shift_mean(fast) $added]
}

join_regions
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# -- Timing after the tree --------------------------------------------------

estimate_parasitics -placement
check_constraints

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/cts_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area

write_db $build/cts.odb
