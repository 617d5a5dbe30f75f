# Scan chain stitching by location

read_db $::env(BUILD)/place.odb
source flow/setup.tcl
source flow/load.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates among their sinks
source flow/clock_gates.tcl
puts "clock gates: [split_clock_gates ICG* $gate_cluster_size $gate_cluster_span $gate_master] clones"
puts "clock gates: [place_macro_clock_gates ICG* $macro_halo] beside macro clock pins"
set chains_clk 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex $flow_vts 0]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a flop, traced back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
        set root [clock_root [[$inst findITerm $input] getNet]]
      }
    }
  }
  set root_of($name) $root
  return $root
}

# Flops by clock, spares aside
set flops {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from '$root', which is neither clk nor cfg_clk"
  }
  dict lappend flops $root $inst
}

# Synchronizer pairs
# A synchronizer's first stage must feed its second stage and nothing else, so the second stage always follows it in
# the chain and no chain ends on a first stage. The second stage is found through the reset gate ahead of its D.
set follower [dict create]
foreach inst [concat [dict get $flops clk] [dict get $flops cfg_clk]] {
  if {![string match *meta*_reg [$inst getName]]} {
    continue
  }
  set loads [list]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      } elseif {![string match SDF* $master] && [$load findITerm Y] ne "NULL" && [llength $nets] < 4} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set follower [$inst getName] [lindex $loads 0]
}
set followers [list]
dict for {first second} $follower {
  lappend followers [$second getName]
}

# Order of one chain's flops
# Flops are taken in groups that share a clock leaf: the sinks of one clock gate, or a cluster of the ungated flops.
# The groups of a strip are split at their median x, and the chain climbs the western half and comes back down the
# eastern one, so both of its ends lie near the scan pins on the south edge. Neighbours in a chain then mostly share
# a leaf, which keeps the hold margin of the scan inputs.
proc group_centre {group} {
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc strip_order {groups} {
  global follower followers
  set points [list]
  foreach group $groups {
    lappend points [list {*}[group_centre $group] $group]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $points $half end]]]
  set chain [list]
  set position 0
  foreach point $order {
    set members [list]
    foreach inst [lindex $point 2] {
      if {[$inst getName] ni $followers} {
        lassign [$inst getLocation] x y
        lappend members [list $x $y $inst]
      }
    }
    set direction [expr {$position < $half ? "-increasing" : "-decreasing"}]
    foreach member [lsort -integer $direction -index 1 $members] {
      set inst [lindex $member 2]
      lappend chain $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend chain [dict get $follower [$inst getName]]
      }
    }
    incr position
  }
  return $chain
}

# Groups of one clock: gated flops by their gate's net, ungated ones in clusters of the same size
proc clock_groups {insts root} {
  global gate_cluster_size gate_cluster_span
  set groups [dict create]
  set free [list]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {[$net getName] eq $root} {
      lassign [$inst getLocation] x y
      lappend free [list $inst $x $y]
    } else {
      dict lappend groups [$net getName] $inst
    }
  }
  set result [dict values $groups]
  if {[llength $free]} {
    foreach cluster [bisect_sinks $free $gate_cluster_size $gate_cluster_span] {
      lappend result [lmap sink $cluster {lindex $sink 0}]
    }
  }
  return $result
}

# Chains 0 to 15 in strips of about equal count from west to east, whole groups to a strip, chain 16 for cfg_clk
set ordered [list]
foreach group [clock_groups [dict get $flops clk] clk] {
  lappend ordered [list [lindex [group_centre $group] 0] $group]
}
set ordered [lsort -integer -index 0 $ordered]
set count [llength [dict get $flops clk]]
set chains [list]
set strip [list]
set taken 0
foreach entry $ordered {
  set group [lindex $entry 1]
  lappend strip $group
  incr taken [llength $group]
  if {$taken >= ([llength $chains] + 1) * $count / $chains_clk && [llength $chains] < $chains_clk - 1} {
    lappend chains [strip_order $strip]
    set strip [list]
  }
}
lappend chains [strip_order $strip]
lappend chains [strip_order [clock_groups [dict get $flops cfg_clk] cfg_clk]]

# Scan enable, after the port buffer
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [string match BUF* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}

# Buffers that placement put on the enable are taken out, and their loads join the enable net, so that the tree
# below sees every load. Left in, they stayed behind as loads of the tree, and the clock gates' clones added at this
# stage hung on them through chains of 47 loads a buffer, 270 ps short of setup at the gates' SE pins.
set nets [list $enable_net]
set buffers [list]
set removed 0
for {set next 0} {$next < [llength $nets]} {incr next} {
  foreach iterm [[lindex $nets $next] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend buffers $inst
    }
  }
}
foreach net [lrange $nets 1 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $removed buffers taken off the enable"

# Tie-offs of the unstitched chains
set old_ties [list]
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    lappend old_ties $inst
    [[$inst findITerm L] getNet] setDoNotTouch 0
  }
}
set out_tie_net [[$block findBTerm scan_out\[0\]] getNet]

# A port buffer at each end of a chain, placed at its pin
proc port_buffer {name pin_name} {
  global block buffer_master
  set bterm [$block findBTerm $pin_name]
  set box [$bterm getBBox]
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [$box xMin] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitching
set listing [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  set in_port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  set in_net [$in_port getNet]
  set in_buffer [port_buffer scan_in_buffer_$index scan_in\[$index\]]
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block scan_in_$index]
  [$in_buffer findITerm Y] connect $shift_net

  foreach flop $chain {
    [$flop findITerm SI] disconnect
    [$flop findITerm SE] disconnect
    [$flop findITerm SI] connect $shift_net
    [$flop findITerm SE] connect $enable_net
    set shift_net [[$flop findITerm QN] getNet]
  }

  $out_port disconnect
  set out_buffer [port_buffer scan_out_buffer_$index scan_out\[$index\]]
  [$out_buffer findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block scan_out_$index]
  [$out_buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  set names [list]
  foreach flop $chain {
    lappend names [$flop getName]
  }
  puts $listing "chain $index [expr {$index < $chains_clk ? "clk" : "cfg_clk"}] [llength $chain] $names"
  puts "scan: chain $index, [llength $chain] flops"
  incr index
}
close $listing

# Old tie cells and their nets
foreach inst $old_ties {
  set net [[$inst findITerm L] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength [$out_tie_net getITerms]] == 1 && [llength [$out_tie_net getBTerms]] == 0} {
  set tie [[lindex [$out_tie_net getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $out_tie_net
}
global_connect

# Scan enable tree
# The enable is buffered by location like a clock: a leaf for each cluster of at most scan_enable_leaf loads, a
# buffer for the leaves of each bin and one for each column of bins. repair_design alone buffers a net of ten
# thousand loads as one long chain (1.1 ns), and leaves of a hundred loads gave 429 ps of slew at SS in run r12.
set core [$block getCoreArea]
set bin_width [expr {[$core dx] / $scan_enable_columns}]
set bin_height [expr {[$core dy] / $scan_enable_rows}]
set bins [dict create]
foreach sink [net_sinks $enable_net] {
  lassign $sink iterm x y
  set column [expr {min($scan_enable_columns - 1, max(0, ($x - [$core xMin]) / $bin_width))}]
  set row [expr {min($scan_enable_rows - 1, max(0, ($y - [$core yMin]) / $bin_height))}]
  dict lappend bins [list $column $row] $sink
}

proc tree_buffer {master name loads} {
  global block enable_net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[cluster_centre $loads]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach sink $loads {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $enable_net
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  return [list $input $x $y]
}

set vt [lindex $flow_vts 0]
set columns [dict create]
dict for {bin loads} $bins {
  lassign $bin column row
  set leaves [list]
  set index 0
  foreach cluster [bisect_sinks $loads $scan_enable_leaf] {
    lappend leaves [tree_buffer BUFx4f_ASAP7_75t_$vt scan_en_leaf_${column}_${row}_$index $cluster]
    incr index
  }
  dict lappend columns $column [tree_buffer BUFx6f_ASAP7_75t_$vt scan_en_bin_${column}_$row $leaves]
}
dict for {column loads} $columns {
  tree_buffer BUFx12f_ASAP7_75t_$vt scan_en_column_$column $loads
}

# Electrical repair of the scan enable and the chain ends, and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks and reports
set cells_legal 1
source flow/checks.tcl
report_outline $build/reports/scan_area.txt
report_slack $build/reports/scan_slack.txt
write_db $build/scan.odb
