# Clock trees, timing repair at both corners and detailed placement

read_db $::env(BUILD)/scan.odb
source flow/setup.tcl
source flow/load.tcl
source flow/reports.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Port registers
# Sign-off holds every register on a port path within 50 ps (5% of the period) of the mean clock arrival of all
# registers. The west input registers sit in the strip between the edge and the SRAM column, where the tree builder
# places no leaf, and came out 60 ps late on leaves 90 um long. The ungated port registers of clk are taken off the
# tree in six groups, by side and by third of the height, and get a tree of their own after it.
set port_registers [dict create]
foreach end [find_timing_paths -from [get_ports {smp_* mv_*}] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [$end pin]]]
  dict set port_registers [$inst getName] $inst
}
foreach end [find_timing_paths -to [get_ports res_*] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set cells [get_cells -quiet -of_objects [[[$end path] start_path] pin]]
  if {[llength $cells]} {
    set inst [sta::sta_to_db_inst $cells]
    dict set port_registers [$inst getName] $inst
  }
}

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set port_groups [dict create]
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set side [expr {$x < $middle ? "west" : "east"}]
  set band [expr {min(2, int(3.0 * ($y - [$core yMin]) / [$core dy]))}]
  dict lappend port_groups ${side}_$band $clock_pin
}

dict for {group pins} $port_groups {
  foreach pin $pins {
    $pin disconnect
  }
  puts "cts: port group $group has [llength $pins] registers"
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks the banks well ahead of the flops around them and
# costs hold buffers on every SRAM input. The banks' clock pins are taken off before the tree and hung on a leaf of
# the register tree afterwards. Each remembers a few flops of its own clock net to find that leaf.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set neighbours [list]
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend neighbours $load
      }
    }
    lappend sram_pins [list $iterm $net $neighbours]
    $iterm disconnect
  }
}

# Clock trees
# Both clocks enter near the middle of the south edge. The buffers are LVT, like the flops, and the tree's wires are
# estimated on M5, where the router will put them.
# Sink clustering gave 1,547 buffers and 146 ps of skew at SS against 1,352 and 123 without it.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -dont_use_dummy_load
repair_clock_nets

# SRAM clock pins
# Each bank gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf buffer of
# its clock, so that the bank is clocked with the registers around it. Hung straight on a leaf, two banks loaded it
# with 123 fF and gave its flops a 640 ps slew.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_[lindex $flow_vts 0]]
set sram_banks [dict create]
foreach entry $sram_pins {
  lassign $entry iterm net neighbours
  dict lappend sram_banks [[$iterm getInst] getName] $entry
}
dict for {bank entries} $sram_banks {
  lassign [lindex $entries 0] iterm net neighbours
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach load $neighbours {
    foreach driver [[$load getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  set feed [expr {$best eq "" ? $net : [[[$best getInst] findITerm A] getNet]}]
  set name clkbuf_sram_[string map {/ _} $bank]
  set buffer [odb::dbInst_create $block $sram_master $name]
  set macro_box [[$iterm getInst] getBBox]
  set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3 : 3}]
  $buffer setLocation [expr {$x + $outward * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set clock_net [odb::dbNet_create $block ${name}_out]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  puts "cts: $bank clocked by $name from [$feed getName]"
}
global_connect

# Far sinks
# Where registers are sparse the tree builder's leaves reach sinks up to 130 um from their driver, and such clock
# pins saw 100 ps of slew at SS. A sink over 45 ps that lies more than 20 um from its leaf driver is moved, with the
# others in its 20 um square, to a BUFx8 of their own driven from the leaf. Fed from the net above the leaf instead,
# these buffers clocked some registers 100 ps after the mean and left hold repair short. The cfg_clk leaves are left
# as they are, because a buffer there put cfg_rdata 45 ps after the mean.
proc clock_times {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_[lindex $flow_vts 0]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_reach [expr {20 * $dbu}]
set far_square [expr {20 * $dbu}]
set far_slew 45
set far_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [regexp {^clkbuf_(sram|port)_} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [dict exists [clock_times $output] cfg_clk]} {
    continue
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set squares [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
    if {$slew > $far_slew && abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      dict lappend squares [list [expr {$x / $far_square}] [expr {$y / $far_square}]] $iterm
    }
  }
  dict for {square sinks} $squares {
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set name clkbuf_far_$far_count
    incr far_count
    set buffer [odb::dbInst_create $block $far_master $name]
    $buffer setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_out]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
puts "cts: $far_count buffers for far sinks"

# Port trees
# Each group gets a BUFx16f root at its centre and a BUFx8 for every 20 um square of its registers, at most 12 to a
# buffer. The root is fed from the net of the ungated clk tree whose arrival, plus 70 ps for the two buffers and
# 0.15 ps/um for the new wire, comes nearest the mean at SS.
set slow_corner [lindex $flow_corners 0]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_[lindex $flow_vts 0]]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_[lindex $flow_vts 0]]
estimate_parasitics -placement
sta::worst_slack_cmd max
set feeds [list]
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend feeds [list $net $x $y [expr {[dict get [clock_times $driver] clk $slow_corner] * 1e12}]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]] && ![regexp {^clkbuf_(sram|far)_} [$inst getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [expr {[dict get $clock_means $slow_corner] * 1e12}]

set port_roots [dict create]
dict for {group pins} $port_groups {
  set x 0
  set y 0
  set squares [dict create]
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    dict lappend squares [list [expr {$pin_x / $far_square}] [expr {$pin_y / $far_square}]] $pin
  }
  set root_x [expr {round($x / [llength $pins])}]
  set root_y [expr {round($y / [llength $pins])}]
  set root [odb::dbInst_create $block $root_master clkbuf_port_$group]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block clknet_port_$group]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  set leaf_count 0
  dict for {square members} $squares {
    set parts [expr {int(ceil([llength $members] / 12.0))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set part [lrange $members $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach pin $part {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set leaf [odb::dbInst_create $block $leaf_master clkbuf_port_${group}_$leaf_count]
      $leaf setLocation [expr {round($x / [llength $part])}] [expr {round($y / [llength $part])}]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block clknet_port_${group}_$leaf_count]
      $leaf_net setSigType CLOCK
      [$leaf findITerm Y] connect $leaf_net
      [$leaf findITerm A] connect $trunk
      foreach pin $part {
        $pin connect $leaf_net
      }
      incr leaf_count
    }
  }
  set best ""
  foreach feed $feeds {
    lassign $feed net feed_x feed_y arrival
    set distance [expr {(abs($feed_x - $root_x) + abs($feed_y - $root_y)) / double($dbu)}]
    set cost [expr {abs($arrival + 70 + 0.15 * $distance - $mean)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  [$root findITerm A] connect $best
  dict set port_roots $group $root
}

# Port groups against the mean
# The feed is chosen from a coarse estimate. A group that sits early at SS or FF then gets a BUFx4 in front of its
# root, and one that sits late moves its root up past the buffer that feeds it.
# A step moves a group by 20 to 30 ps, so a group is left alone within 12 ps early or 15 ps late of the mean.
estimate_parasitics -placement

proc corner_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[lindex $flow_vts 0]]
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set changed 0
  dict for {group root} $port_roots {
    set earliest 1e9
    set latest -1e9
    foreach corner $flow_corners {
      set mean [expr {[dict get $clock_means $corner] * 1e12}]
      foreach pin [dict get $port_groups $group] {
        set offset [expr {[corner_arrival $pin $corner] - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest [expr {max($latest, $offset)}]
      }
    }
    set centre [expr {($earliest + $latest) / 2}]
    set input [$root findITerm A]
    set feed [$input getNet]
    puts [format "cts: port group %s, round %d, %+.1f to %+.1f ps from the mean, fed from %s" $group $round \
      $earliest $latest [$feed getName]]
    if {$round == 5} {
      continue
    }
    if {$centre < -12} {
      set delay [odb::dbInst_create $block $delay_master clkbuf_port_delay_$delay_count]
      $delay setLocation {*}[$root getLocation]
      $delay setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block clknet_port_delay_$delay_count]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      incr delay_count
      incr changed
    } elseif {$centre > 15} {
      set driver [net_driver $feed]
      if {$driver ne "" && [regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        if {[string match clkbuf_port_delay_* [[$driver getInst] getName]]} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $feed
        }
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# Constraints again, with the tree's latencies
set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement
report_slack $build/reports/cts_before_repair_slack.txt

# Timing repair
# Setup binds at the slow corner and hold at the fast one. Hold is repaired with a margin for the change from
# estimated to extracted parasitics.
set hold_margin 10
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $repair_setup_margin
set_dont_use [get_lib_cells *_SL]
source flow/slvt_cap.tcl
repair_timing -hold -hold_margin $hold_margin

# The first pass stops with RSZ-0064 about 50 ps short on the scan inputs of registers behind the far-sink buffers,
# and a second one clears them.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Checks and reports
set cells_legal 1
source flow/checks.tcl
report_outline $build/reports/cts_area.txt
report_slack $build/reports/cts_slack.txt
report_paths $build/reports/cts_paths.txt
report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_skew -hold >> $build/reports/cts_skew.txt
report_clock_latency >> $build/reports/cts_skew.txt
save_layout_image $build/reports/cts.png
write_db $build/cts.odb
