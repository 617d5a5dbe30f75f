# Two fme instances at the top, from the hand-off LEF and the early and late Liberty views of one corner
# (VIEWS, CORNER, FIGURES from block_ports.tcl, WORK; ORIENTATION of the second instance, R0 unless given)

set views $::env(VIEWS)
set corner $::env(CORNER)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(BLOCK_DIR)/config.tcl
source tests/handoff/ports.tcl
set_thread_count $::env(THREADS)
set failures 0

proc show {slack} {
  return [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/fme.lef
set libraries [list fme_${corner}_early fme_${corner}_late]
read_liberty -min $views/[lindex $libraries 0].lib
read_liberty -max $views/[lindex $libraries 1].lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
set master [[ord::get_db] findMaster fme]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]

# Pins of the abstract against those of each timing view
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
    fail "the LEF has no supply pin $supply"
  }
}
foreach library $libraries {
  set liberty_pins {}
  foreach port [get_lib_pins $library/fme/*] {
    if {[$port is_bus]} {
      continue
    }
    dict set liberty_pins [get_name $port] [expr {[$port is_pwr_gnd] ? "inout" : [get_property $port direction]}]
  }

  # OpenSTA keeps no supply pins among a cell's ports, so the view's pg_pin groups are read from its text.
  set channel [open $views/$library.lib]
  set liberty_text [read $channel]
  close $channel
  foreach supply {VDD VSS} type {primary_power primary_ground} {
    if {![regexp "pg_pin\\(\"$supply\"\\) \[\{\]\\s*pg_type : $type;" $liberty_text]} {
      fail "$library: the Liberty view has no $type pin $supply"
    }
  }
  foreach name [lsort -dictionary -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins]]] {
    if {![dict exists $lef_pins $name]} {
      fail "$library: pin $name is in the Liberty view but not in the LEF"
    } elseif {![dict exists $liberty_pins $name]} {
      fail "$library: pin $name is in the LEF but not in the Liberty view"
    } elseif {[dict get $lef_pins $name] ne [dict get $liberty_pins $name]} {
      fail "$library: pin $name is [dict get $liberty_pins $name], but [dict get $lef_pins $name] in the LEF"
    }
  }
  puts "pins: [dict size $lef_pins] signal pins in the LEF, [dict size $liberty_pins] pins in $library"
}

# Top netlist
# Both instances share the clock, reset and scan enable pins, and each has its own data, register and scan ports.
set shared {clk rst_n cfg_clk cfg_rst_n scan_en}
set widths {}
dict for {name direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set widths $name 0
  }
  dict set directions [regsub {\[.*} $name ""] $direction
}
set ports {}
set declarations {}
set connections {0 {} 1 {}}
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  foreach pipe {0 1} {
    set top_name [expr {$name in $shared ? $name : "pipe${pipe}_$name"}]
    if {$top_name ni $ports} {
      lappend ports $top_name
      lappend declarations "  [dict get $directions $name] $range$top_name;"
    }
    dict lappend connections $pipe ".$name\($top_name\)"
  }
}
set channel [open $work/fme_pair.v w]
puts $channel "module fme_pair ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
foreach pipe {0 1} {
  puts $channel "  fme pipe$pipe ([join [dict get $connections $pipe] {, }]);"
}
puts $channel "endmodule"
close $channel
read_verilog $work/fme_pair.v
link_design fme_pair

# Floorplan
# The instances are stacked, pipe 0 below pipe 1, with a channel for the upper one's south pins. Each origin lies on
# the 2.16 um grid of rows and M4/M5 tracks, and its x puts the block's M9 straps on the chip's M9 pitch.
set halo 2.16
set channel_height 10.8
set m9_pitch [dict get $pdn_m9 pitch]
set origin_x [expr {$m9_pitch - $core_margin}]
set origin_y $m9_pitch
set die_width [expr {2 * $origin_x + double($block_width) / $dbu}]
set die_height [expr {2 * $origin_y + 2 * double($block_height) / $dbu + $channel_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set orientations [list R0 [expr {[info exists ::env(ORIENTATION)] ? $::env(ORIENTATION) : "R0"}]]
foreach pipe {0 1} orientation $orientations {
  set y [expr {$origin_y + $pipe * (double($block_height) / $dbu + $channel_height)}]
  place_inst -name pipe$pipe -origin [list $origin_x $y] -orientation $orientation -status FIRM
}

# Spacing: the halos of the two instances must not meet
set boxes [lmap pipe {0 1} {[[ord::get_db_block] findInst pipe$pipe] getBBox}]
set gap [expr {double([[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]) / $dbu}]
if {$gap < 2 * $halo} {
  fail "instances $gap um apart, less than two halos of $halo um"
}

# Pin edges and tracks
# Every signal pin must sit on the edge that the notes give it, at the chip level, and on a track of its layer.
set expected_edges {}
foreach {edge patterns} [list west $pins_west east $pins_east south [concat $pins_south_west $pins_south_middle \
    $pins_south_east]] {
  foreach pattern $patterns {
    foreach name [dict keys $lef_pins] {
      if {[string match $pattern $name]} {
        dict set expected_edges $name $edge
      }
    }
  }
}
set expected_layers {west M4 east M4 south M5}
foreach pipe {0 1} {
  set inst [[ord::get_db_block] findInst pipe$pipe]
  set outline [$inst getBBox]
  set misplaced {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $expected_edges $name]} {
      continue
    }
    set edge [dict get $expected_edges $name]
    set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$geometry getTechLayer] getName]
    set pin_box [$iterm getBBox]
    set touches [dict create \
      west [expr {[$pin_box xMin] == [$outline xMin]}] east [expr {[$pin_box xMax] == [$outline xMax]}] \
      south [expr {[$pin_box yMin] == [$outline yMin]}] north [expr {[$pin_box yMax] == [$outline yMax]}]]
    if {![dict get $touches $edge] || $layer ne [dict get $expected_layers $edge]} {
      lappend misplaced $name
      continue
    }
    set track_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "south"} {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [$track_grid getGridX]
    } else {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$track_grid getGridY]
    }
    if {[lsearch -integer -sorted $tracks $centre] < 0} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    fail "pipe$pipe ([lindex $orientations $pipe]): [llength $misplaced] pins off their edge, layer or track, the first\
      [lindex $misplaced 0]"
  }
}

# Chip grid
# M9 straps at the block's own width, pitch and phase, and M8 straps that tie them together outside the blocks, whose
# abstract covers M8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins M9
foreach layer {M8 M9} {
  set strap [set pdn_[string tolower $layer]]
  add_pdn_stripe -grid chip -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114
pdngen

# pdngen stops its straps short of every block, so each M9 strap is carried across the instance from the piece below
# to the piece above, as the chip's grid must run it.
set block [ord::get_db_block]
set reach [expr {2 * $dbu}]
foreach pipe {0 1} {
  set outline [[$block findInst pipe$pipe] getBBox]
  foreach net {VDD VSS} {
    set below {}
    set above {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"
            || [$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]} {
          continue
        }
        if {[$box yMax] <= [$outline yMin] && [$box yMax] > [$outline yMin] - $reach} {
          dict set below [$box xMin] [list $swire $box]
        }
        if {[$box yMin] >= [$outline yMax] && [$box yMin] < [$outline yMax] + $reach} {
          dict set above [$box xMin] $box
        }
      }
    }
    dict for {x entry} $below {
      lassign $entry swire box
      if {[dict exists $above $x]} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] \
          [[dict get $above $x] yMin] STRIPE
      }
    }
  }
}

# Supply connection of each instance: its pins on the net, and every M9 pin strap lying on a chip strap of its own
# net and touching none of the other net
foreach pipe {0 1} {
  set inst [$block findInst pipe$pipe]
  foreach supply {VDD VSS} other {VSS VDD} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
      fail "pipe$pipe/$supply is not connected to $supply"
      continue
    }
    set own {}
    set foreign {}
    foreach {net list} [list $supply own $other foreign] {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend $list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set straps 0
    set open 0
    set shorted 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      if {[$layer getName] ne "M9"} {
        continue
      }
      incr straps
      set x1 [$pin_box xMin]
      set y1 [$pin_box yMin]
      set x2 [$pin_box xMax]
      set y2 [$pin_box yMax]
      set covered 0
      foreach box $own {
        lassign $box a1 b1 a2 b2
        if {$a1 <= $x1 && $a2 >= $x2 && $b1 <= $y1 && $b2 >= $y2} {
          set covered 1
        }
      }
      foreach box $foreign {
        lassign $box a1 b1 a2 b2
        if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
          incr shorted
        }
      }
      if {!$covered} {
        incr open
      }
    }
    if {$straps == 0 || $open || $shorted} {
      fail "pipe$pipe/$supply: $straps M9 pin straps, $open without a chip strap, $shorted touching $other"
    } else {
      puts "pipe$pipe/$supply: $straps M9 pin straps, each under a chip strap"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "$supply grid: $message"
  }
}

# Timing
# The clocks are propagated and reach both instances' clock pins at once, with a sharp edge, as the Liberty views were
# characterized. With ideal clocks OpenSTA would take the block's clock tree path (min_clock_tree_path for setup,
# max_clock_tree_path for hold) off arcs that already count it. The budgets count from the reference register inside
# the block, so its insertion from the hand-off clock figures (late for setup, early for hold) is added to each budget,
# which is what the chip's balanced tree gives the neighbours of each instance.
set references {}
set channel [open $views/fme_${corner}_clocks.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(clk|cfg_clk)\s} $line -> clock]} {
    dict set references $clock [lrange $line end-1 end]
  }
}
close $channel
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_false_path -from [get_ports {rst_n cfg_rst_n}]
dict for {group spec} $port_groups {
  lassign $spec direction clock budget patterns
  lassign [dict get $references $clock] early late
  foreach pipe {0 1} {
    set ports [group_ports $patterns pipe${pipe}_]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
      set_input_delay -clock $clock -min $early $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
      set_output_delay -clock $clock -min [expr {-$early}] $ports
    }
  }
}

# Slack against the block's own
# The Liberty views carry each port's worst path, with its OCV added to all of the port's arcs, so they may be a little
# pessimistic but never more optimistic than the tolerance. Hold at the outputs comes from the early view and setup
# from the late one, and both are held to the same bounds.
set optimism 5.0
set pessimism 25.0
set block_slack {}
set channel [open $::env(FIGURES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> group setup hold]} {
    dict set block_slack $group [list $setup $hold]
  }
}
close $channel
set lines [list [format "# Two instances at %s against the block's own port slack (ps)" [string toupper $corner]] \
  [format "%-16s %9s %9s %9s %9s %9s %9s" group block_setup pipe0 pipe1 block_hold pipe0 pipe1]]
dict for {group spec} $port_groups {
  lassign $spec direction clock budget patterns
  if {![dict exists $block_slack $group]} {
    fail "$group: no slack of the block in $::env(FIGURES)"
    continue
  }
  set top {}
  foreach pipe {0 1} {
    lappend top [group_slack $direction [group_ports $patterns pipe${pipe}_]]
  }
  lassign [dict get $block_slack $group] block_setup block_hold
  lassign [lindex $top 0] setup0 hold0
  lassign [lindex $top 1] setup1 hold1
  foreach check {setup hold} own [list $block_setup $block_hold] pair [list [list $setup0 $setup1] [list $hold0 $hold1]] {
    foreach pipe {0 1} slack $pair {
      if {$slack eq "none"} {
        fail "pipe${pipe} $group: no constrained $check path"
      } elseif {$slack < 0} {
        fail "pipe${pipe} $group: $check slack [show $slack] ps"
      } elseif {$slack > $own + $optimism || $slack < $own - $pessimism} {
        fail "pipe${pipe} $group: $check slack [show $slack] ps against [show $own] ps in the block"
      }
    }
  }
  lappend lines [format "%-16s %9.1f %9s %9s %9.1f %9s %9s" $group $block_setup [show $setup0] [show $setup1] \
    $block_hold [show $hold0] [show $hold1]]
}
puts [join $lines "\n"]
set channel [open $work/top_$corner.txt w]
puts $channel [join $lines "\n"]
close $channel

puts [expr {$failures ? "HANDOFF CHECK FAIL ($corner)" : "HANDOFF CHECK PASS ($corner)"}]
if {$failures} {
  exit 1
}
