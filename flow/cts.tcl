# Clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] legalize.tcl]

open_checkpoint detail_place
read_constraints $sdc_func
set_wire_parasitics
source [file join [file dirname [info script]] clock_wire.tcl]
set_dont_use $dont_use_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The clock loads of a net: flops, latches, gates and SRAM clock pins, each
# at its pin, since an SRAM clock pin lies at the edge of the macro.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [centre [$iterm getInst]] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Drive a far load through repeaters spaced at most wire_max apart
# on the straight line from x y, so that no buffer drives a long wire.
proc add_repeaters {iterm x y name {wire_max ""}} {
  global clock_buffer clock_wire_max dbu
  if {$wire_max eq ""} {
    set wire_max $clock_wire_max
  }
  lassign [centre [$iterm getInst]] load_x load_y
  set span [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
  set count [expr {int(ceil($span / $wire_max)) - 1}]
  set net [$iterm getNet]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set inst [add_clock_cell $clock_buffer ${name}_$step \
      [expr {round($x + ($load_x - $x) * $fraction)}] [expr {round($y + ($load_y - $y) * $fraction)}]]
    [input_pin $inst] connect $net
    set net [[$inst findITerm X] getNet]
  }
  $iterm disconnect
  $iterm connect $net
}

# Cut a list of {pin x y} into groups of at most fanout loads, and cut
# again at the median any group whose half-perimeter exceeds span um.
proc split_clock_loads {loads fanout span} {
  global dbu
  set groups {}
  foreach group [split_loads $loads $fanout] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span ne "" && [llength $group] > 1 && $spread > $span} {
      lappend groups {*}[split_clock_loads $group [expr {[llength $group] - 1}] $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Give each branch a buffer of its own beside the driver of net, which
# drives the branch over one wire, and fan these buffers out from the
# driver through buffers beside it, at most clock_near_fanout to a net.
proc build_top {net name branches} {
  global clock_buffer clock_near_fanout clock_top_wire_max clock_trunk_reach clock_trunk_span dbu
  lassign [centre [[$net getFirstOutput] getInst]] x y

  # Share one trunk wire among the far branches of each region, and give
  # those branches their buffers beside the trunk's end.
  set near {}
  set far {}
  foreach branch $branches {
    lassign $branch iterm branch_x branch_y
    if {(abs($branch_x - $x) + abs($branch_y - $y)) / double($dbu) > $clock_trunk_reach} {
      lappend far $branch
    } else {
      lappend near $branch
    }
  }
  set groups [expr {[llength $far] ? [split_clock_loads $far [llength $far] $clock_trunk_span] : {}}]
  set sites {}
  foreach group $groups {
    if {[llength $group] < 3} {
      lappend near {*}$group
      continue
    }
    set centre_x [expr {[::tcl::mathop::+ 0.0 {*}[lmap branch $group {lindex $branch 1}]] / [llength $group]}]
    set centre_y [expr {[::tcl::mathop::+ 0.0 {*}[lmap branch $group {lindex $branch 2}]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap branch $group {
      list [expr {abs([lindex $branch 1] - $centre_x) + abs([lindex $branch 2] - $centre_y)}] [lindex $branch 1] [lindex $branch 2]
    }]] 0]
    lappend sites [list [lindex $nearest 1] [lindex $nearest 2] $group]
  }
  set sites [linsert $sites 0 [list $x $y $near]]

  set loads {}
  set index 0
  set trunks 0
  foreach site $sites {
    lassign $site site_x site_y group
    set trunk_net ""
    if {$site_x != $x || $site_y != $y} {
      set trunk [add_clock_cell $clock_buffer ${name}_clk_trunk_$trunks $site_x $site_y]
      set trunk_net [[$trunk findITerm X] getNet]
      set feed [add_clock_cell $clock_buffer ${name}_clk_trunk_feed_$trunks $x $y]
      [input_pin $trunk] connect [[$feed findITerm X] getNet]
      add_repeaters [input_pin $trunk] $x $y ${name}_clk_trunk_${trunks}_repeat $clock_top_wire_max
      lappend loads [input_pin $feed]
      incr trunks
    }
    foreach branch $group {
      set label [regsub -all {[\[\]\\.]} ${name}_clk_branch_$index _]
      set inst [add_clock_cell $clock_buffer $label $site_x $site_y]
      set iterm [lindex $branch 0]
      $iterm disconnect
      $iterm connect [[$inst findITerm X] getNet]
      add_repeaters $iterm $site_x $site_y ${label}_repeat $clock_top_wire_max
      if {$trunk_net eq ""} {
        lappend loads [input_pin $inst]
      } else {
        [input_pin $inst] connect $trunk_net
      }
      incr index
    }
  }
  puts "cts: $name has $trunks trunks for [expr {[llength $branches] - [llength $near]}] far branches"
  set stages 0
  while {[llength $loads] > $clock_near_fanout} {
    set count [expr {int(ceil([llength $loads] / double($clock_near_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    set next {}
    for {set index 0} {$index < $count} {incr index} {
      set label [regsub -all {[\[\]\\.]} ${name}_clk_fan${stages}_$index _]
      set inst [add_clock_cell $clock_buffer $label $x $y]
      foreach iterm [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
        $iterm connect [[$inst findITerm X] getNet]
      }
      lappend next [input_pin $inst]
    }
    set loads $next
    incr stages
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "cts: $name has [llength $branches] branches beside its driver, $stages fan-out stages"
}

# Build a tree below the driver of net, level by level from the leaves:
# each level cuts the loads at the median into compact groups of at most
# its fanout and span and drives each group from a buffer at the group's
# centre. Above the last level the clock's own tree takes its branches
# from beside the driver. Above its leaves a gated tree is cut by fanout
# alone and ends in one buffer beside its gate, since the gate is a weak
# cell. Gated branches are built first and join one level up, where the
# tap is earlier by about the delay of the gate.
proc build_tree {net name clock} {
  global clock_fanouts clock_spans clock_buffer clock_leaves read_far_loads read_far_leaves
  foreach iterm [$net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {[$iterm isInputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
      build_tree [$gated getNet] [[$iterm getInst] getName] $clock
    }
  }
  set driver [$net getFirstOutput]
  set loads [clock_loads $net]
  set level 0
  set repeats 0
  while {$level == 0 || [llength $loads] > 1} {
    if {$name eq $clock && $level == [llength $clock_fanouts]} {
      build_top $net $name $loads
      puts "cts: $name tree of $level levels"
      return
    }
    set fanout [lindex $clock_fanouts [expr {min($level, [llength $clock_fanouts] - 1)}]]
    set span [expr {$name eq $clock || $level == 0 ? [lindex $clock_spans $level] : ""}]
    set gates {}
    if {$level == 0} {
      set gates [lmap load $loads {expr {[[[lindex $load 0] getInst] findITerm GCLK] ne "NULL" ? $load : [continue]}}]
      set loads [lmap load $loads {expr {[[[lindex $load 0] getInst] findITerm GCLK] eq "NULL" ? $load : [continue]}}]
    }
    if {$level == 0 && $name eq $clock} {
      lassign [read_groups $loads] groups loads
      lappend groups {*}[split_clock_loads $loads $fanout $span]
    } else {
      set groups [split_clock_loads $loads $fanout $span]
    }
    if {[llength $groups] == 1} {
      lassign [centre [$driver getInst]] x y
    }
    set next {}
    set index 0
    foreach group $groups {
      # Centre a group on its registers, leaving out SRAM clock pins, so
      # that a read group's registers lie nearer its buffer than its SRAMs.
      set anchors [lmap load $group {expr {[[[[lindex $load 0] getInst] getMaster] isBlock] ? [continue] : $load}}]
      if {[llength $anchors] == 0} {
        set anchors $group
      }
      if {[llength $groups] > 1} {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $anchors {lindex $load 1}]]] / [llength $anchors])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $anchors {lindex $load 2}]]] / [llength $anchors])}]
      }
      set label [regsub -all {[\[\]\\.]} ${name}_clk_l${level}_$index _]
      set inst [add_clock_cell $clock_buffer $label $x $y]
      if {$level == 0} {
        set first [lindex $group 0 0]
        set key [[$first getInst] getName]/[[$first getMTerm] getName]
        if {[dict exists $read_far_loads $key]} {
          dict set read_far_leaves [$inst getName] [dict get $read_far_loads $key]
        }
      }
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect [[$inst findITerm X] getNet]
        if {$level > 0} {
          add_repeaters $iterm $x $y ${label}_repeat[incr repeats]
        }
      }
      lappend next [list [input_pin $inst] $x $y]
      incr index
    }
    if {$level == 0} {
      foreach load $next {
        dict lappend clock_leaves $clock [list [[lindex $load 0] getInst] [expr {$name ne $clock}]]
      }
    }
    set loads [concat $next $gates]
    incr level
  }
  [lindex $loads 0 0] connect $net
  puts "cts: $name tree of $level levels"
}

# The registers that take an SRAM's read data: the first registers reached
# from its dout1 pins through combinational cells.
proc capture_registers {macro} {
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set registers {}
  array set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || [info exists seen($name)] || [[$inst getMaster] isBlock]} {
          continue
        }
        set seen($name) 1
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
          lappend registers $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# Give each SRAM pair a read group: the clk1 pins of its two slices and the
# registers that capture their read data share one leaf buffer in the read
# channel. Their clock paths then part only below that buffer, so the
# registers take each rising edge with the SRAMs and before the macros can
# change dout1 (design review, case S3).
set read_group_of [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set group [regsub {u_b[01](s[0-9]+)} [$macro getName] {\1}]
  dict set read_group_of [$macro getName]/clk1 $group
  foreach register [capture_registers $macro] {
    dict set read_group_of [$register getName]/CLK $group
  }
}

# Cut each read group into compact parts like any leaf. The part nearest
# the group's SRAMs takes their clk1 pins, and each other part gets a leaf
# of its own. On rel12 one leaf took registers up to 1.2 mm away, and their
# clock slew reached 519 ps at tt.
set read_far_loads [dict create]
set read_far_leaves [dict create]
proc read_groups {loads} {
  global read_group_of read_far_loads clock_fanouts clock_spans
  set groups [dict create]
  set other {}
  foreach load $loads {
    set iterm [lindex $load 0]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $read_group_of $key]} {
      dict lappend groups [dict get $read_group_of $key] $load
    } else {
      lappend other $load
    }
  }
  set result {}
  dict for {group members} $groups {
    set srams [lmap load $members {expr {[[[[lindex $load 0] getInst] getMaster] isBlock] ? $load : [continue]}}]
    set registers [lmap load $members {expr {[[[[lindex $load 0] getInst] getMaster] isBlock] ? [continue] : $load}}]
    if {[llength $srams] == 0 || [llength $registers] == 0} {
      lappend result $members
      continue
    }
    set sram_x [expr {[::tcl::mathop::+ 0.0 {*}[lmap load $srams {lindex $load 1}]] / [llength $srams]}]
    set sram_y [expr {[::tcl::mathop::+ 0.0 {*}[lmap load $srams {lindex $load 2}]] / [llength $srams]}]
    set parts [split_clock_loads $registers [lindex $clock_fanouts 0] [lindex $clock_spans 0]]

    # find the part nearest the SRAMs
    set nearest 0
    set best ""
    set index 0
    foreach part $parts {
      set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
      set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    set index 0
    foreach part $parts {
      if {$index == $nearest} {
        lappend result [concat $part $srams]
      } else {
        set iterm [lindex $part 0 0]
        dict set read_far_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $group
        lappend result $part
      }
      incr index
    }
  }
  return [list $result $other]
}

# Find each domain's clock mux from the clocks' sources.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set net [[$block findBTerm [get_full_name $source]] getNet]
    } else {
      set net [[sta::sta_to_db_pin $source] getNet]
    }
    foreach iterm [$net getITerms] {
      set mux [$iterm getInst]
      if {[$iterm isInputSignal] && [$mux findITerm S] ne "NULL"} {
        lappend roots [get_full_name $clock] $mux [get_property $source is_port] $source
      }
    }
  }
}

# Stand each mux on a port clock beside its port, so that the port drives
# a short wire, and use the strong variant of the mux cell, since it
# drives the fan-out stage of its tree. The spi_rclk and fc_clk muxes stand
# at the centre of their registers instead, fed from a buffer beside the
# port: their ports lie 3.9 and 4.0 mm from the shift clock's port, and in
# shift every other domain was delayed to match those two trees (5.80 and
# 5.85 ns from scan_clk at ss, against 4.33 ns for core_clk).
set muxes_at_loads {spi_rclk fc_clk}
foreach {clock mux is_port source} $roots {
  if {!$is_port} {
    continue
  }
  set box [[$block findBTerm [get_full_name $source]] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  $mux swapMaster [$db findMaster $clock_mux]
  if {$clock ni $muxes_at_loads} {
    $mux setLocation $x $y
    puts "cts: $clock mux [$mux getName] beside its port"
    continue
  }

  # move the mux to the centre of its loads
  set loads [clock_loads [[$mux findITerm X] getNet]]
  set load_x [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 1}]] / [llength $loads])}]
  set load_y [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 2}]] / [llength $loads])}]
  $mux setLocation $load_x $load_y

  # drive its clock input from beside the port
  set input [$mux findITerm A0]
  set buffer [add_clock_cell $clock_buffer ${clock}_port $x $y]
  [input_pin $buffer] connect [$input getNet]
  $input disconnect
  $input connect [[$buffer findITerm X] getNet]
  add_repeaters $input $x $y ${clock}_port_repeat
  puts [format "cts: %s mux %s at the centre of its %d loads, %.0f um from its port" $clock [$mux getName] \
    [llength $loads] [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]]
}

# A branch more than this far from its clock's driver takes its edge from a
# trunk shared with the far branches near it, each trunk serving branches
# within the span (um). Undivided, the core_clk branches to the east end ran
# side by side through the north band, and the first global route crossed
# the fourth slice column's macros with them 8,715 times (rel15).
set clock_trunk_reach 1500
set clock_trunk_span 1000

set clock_leaves [dict create]
foreach {clock mux is_port source} $roots {
  build_tree [[$mux findITerm X] getNet] $clock $clock
}

# Feed each far part of a read group from the net that feeds the group's
# SRAM leaf, and leave it out of balancing. Its registers then take the
# edge a leaf buffer ahead of the SRAM clk1 buffer, as the near part's do,
# whatever delay balancing puts in front of the SRAM leaf. Timed as leaves
# of their own, far parts on rel12's placement took the edge up to 0.07 ns
# after their SRAMs.
set far_leaves [dict keys $read_far_leaves]
dict for {leaf group} $read_far_leaves {
  set far [$block findInst $leaf]
  set sram [lindex [lmap key [dict keys $read_group_of] {
    expr {[string match */clk1 $key] && [dict get $read_group_of $key] eq $group ? [file dirname $key] : [continue]}
  }] 0]
  set near [[[[$block findInst $sram] findITerm clk1] getNet] getFirstOutput]
  set feed [[input_pin [$near getInst]] getNet]
  set old_feed [[input_pin $far] getNet]
  [input_pin $far] disconnect
  [input_pin $far] connect $feed
  set old_driver [[$old_feed getFirstOutput] getInst]
  if {[llength [lmap iterm [$old_feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_feed
  }
}
dict for {clock leaves} $clock_leaves {
  dict set clock_leaves $clock [lmap leaf $leaves {expr {[[lindex $leaf 0] getName] in $far_leaves ? [continue] : $leaf}}]
}
puts "cts: [dict size $read_far_leaves] far parts of read groups fed beside their SRAM leaves"

# Take the placement buffers off the scan_clk net. In func scan_clk is a
# plain input, so placement repair buffered it for slew, and the three
# buffers that it left took 2.2 ns of the path to the spi_rclk mux.
set scan_net [[$block findBTerm scan_clk] getNet]
set removed 0
while {1} {
  set buffers [lmap iterm [$scan_net getITerms] {
    expr {[$iterm isInputSignal] && [string match {sky130_fd_sc_hd__*buf_*} [[[$iterm getInst] getMaster] getName]]
      ? [$iterm getInst] : [continue]}
  }]
  if {[llength $buffers] == 0} {
    break
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] ne $buffer ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $scan_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: $removed placement buffers taken off scan_clk"

# Drive the shift clock from a buffer beside its port. The first repeater
# of each branch stands a repeater's span away, and the port's own driver
# took 1.4 ns to charge the four wires to them.
set box [[$block findBTerm scan_clk] getBBox]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
set scan_root [add_clock_cell $clock_buffer scan_clk_root $x $y]
foreach iterm [lmap iterm [$scan_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
  $iterm disconnect
  $iterm connect [[$scan_root findITerm X] getNet]
}
[input_pin $scan_root] connect $scan_net

# Give the scan input of every clock mux a buffer of its own beside that
# one, and repeat the shift clock from there, since the muxes stand far
# apart. One buffer for all five wires drove them at 0.56 to 0.68 ns of
# slew at ss.
set repeats 0
foreach {clock mux is_port source} $roots {
  set input [$mux findITerm A1]
  set branch [add_clock_cell $clock_buffer scan_clk_branch[incr repeats] $x $y]
  [input_pin $branch] connect [$input getNet]
  $input disconnect
  $input connect [[$branch findITerm X] getNet]
  add_repeaters $input $x $y scan_clk_repeat$repeats
}

# Drive the clk1 pins of each read group through a buffer of their own
# beside them, so that they take each edge a buffer's delay after the
# group's capture registers. A few of those registers stand up to 800 um
# from the leaf buffer, which put their edge 0.01 ns after the SRAMs'.
set sram_pins [dict create]
set sram_buffers [dict create]
dict for {key group} $read_group_of {
  if {[string match */clk1 $key]} {
    dict lappend sram_pins $group [[$block findInst [file dirname $key]] findITerm clk1]
  }
}
dict for {group pins} $sram_pins {
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set label [regsub -all {[\[\]\\.]} ${group}_clk1 _]
  set inst [add_clock_cell $clock_buffer $label $x $y]
  dict set sram_buffers $label $inst
  [input_pin $inst] connect [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
    $pin connect [[$inst findITerm X] getNet]
  }
}
puts "cts: [dict size $sram_pins] read groups drive their SRAM clock pins through a buffer"

# Drive the divided clock from a buffer beside the divider's output, and
# repeat it from there to its mux and to the forwarded clock's port
# buffer. The divider's own small cell gave 2.2 ns of slew on the first
# repeater's wire.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    set net [[sta::sta_to_db_pin $source] getNet]
    lassign [centre [[sta::sta_to_db_pin $source] getInst]] x y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [add_clock_cell $clock_buffer [get_full_name $clock]_source $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    [input_pin $buffer] connect $net
    set repeats 0
    foreach iterm $loads {
      add_repeaters $iterm $x $y [get_full_name $clock]_source_repeat[incr repeats]
    }
  }
}

legalize
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean clock arrival at the registers of a leaf, gates aside, or -1 for a
# leaf that drives only gates. A read group's leaf is timed at its SRAM
# clock pins instead, its latest sinks, so that balancing puts the SRAMs
# level with the other leaves and the capture registers a buffer earlier.
proc leaf_latency {inst} {
  global sram_buffers
  set sum 0.0
  set count 0
  set net [[$inst findITerm X] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set load [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $sram_buffers [$load getName]]} {
      set pins [get_pins -of_objects [get_nets [[[$load findITerm X] getNet] getName]] -filter "direction == input"]
      return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    }
    if {[$load findITerm GCLK] ne "NULL"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : -1.0}]
}

# Lift each clock gate whose registers see the clock later than the latest
# ungated leaf of its clock to the level above, since a gate and its own
# leaf take longer than the level that the gate skips. A buffer left with no
# load is removed. No gate is lifted onto the net of the clock mux, whose
# other loads are the fan-out buffers of every branch.
proc gate_of {leaf} {
  set inst $leaf
  while {[$inst findITerm GCLK] eq "NULL"} {
    set inst [[[[input_pin $inst] getNet] getFirstOutput] getInst]
  }
  return $inst
}
set clock_gate_slack 0.25
foreach round {1 2 3} {
  dict for {clock leaves} $clock_leaves {
    set ungated {}
    set gated [dict create]
    foreach leaf $leaves {
      lassign $leaf inst is_gated
      set latency [leaf_latency $inst]
      if {$latency < 0} {
        continue
      }
      if {$is_gated} {
        dict lappend gated [gate_of $inst] $latency
      } else {
        lappend ungated $latency
      }
    }
    if {[llength $ungated] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$ungated]
    set lifted 0
    dict for {gate latencies} $gated {
      set mean [expr {[::tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set clock_pin [$gate findITerm CLK]
      set parent [[$clock_pin getNet] getFirstOutput]
      if {$mean - $latest < $clock_gate_slack || $parent eq "NULL" || [[$parent getInst] findITerm S] ne "NULL"} {
        continue
      }
      set parent [$parent getInst]
      set above [[[input_pin $parent] getNet] getFirstOutput]
      if {$above ne "NULL" && [[$above getInst] findITerm S] ne "NULL"} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [[input_pin $parent] getNet]
      incr lifted
      if {[llength [lmap iterm [[[$parent findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
        set net [[$parent findITerm X] getNet]
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $net
      }
    }
    puts [format "cts: %s round %d, %d clock gates lifted a level" $clock $round $lifted]
  }
  estimate_parasitics -placement
}

# Balance the leaves of each clock: delay every leaf buffer whose registers
# see the clock earlier than the latest leaf of the same clock, by a chain
# of delay cells. A gated leaf that lifting could not bring forward sets
# the target too. The ungated leaves go first and the leaves below clock
# gates after, since delaying a leaf also delays the gates below it.
foreach {round gated_round} {1 0 2 1 3 0 4 1} {
  dict for {clock leaves} $clock_leaves {
    set latencies [lmap leaf $leaves {leaf_latency [lindex $leaf 0]}]
    set measured [lsearch -all -inline -not -exact $latencies -1.0]
    set latest [tcl::mathfunc::max {*}$measured]
    set delayed 0
    foreach leaf $leaves latency $latencies {
      lassign $leaf inst gated
      if {$gated == $gated_round && $latency >= 0 && $latest - $latency >= [lindex $clock_delays end]} {
        delay_pin [input_pin $inst] [expr {$latest - $latency}] clock_delay
        incr delayed
      }
    }
    puts [format "cts: %s round %d, leaves %.3f to %.3f ns, %d delayed" $clock $round \
      [tcl::mathfunc::min {*}$measured] $latest $delayed]
  }
  estimate_parasitics -placement
}

legalize
check_placement -verbose
connect_supplies
check_supplies
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -digits 3
report_design_area
write_checkpoint cts
