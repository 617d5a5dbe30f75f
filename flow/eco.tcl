# Hold and slew repair on the extracted parasitics of the routed block

read_db $::env(BUILD)/route.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set start_time [clock seconds]

# Slew and capacitance misses at each corner
proc report_electrical {file} {
  global flow_corners
  set lines [list]
  foreach corner $flow_corners {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -corner $corner -violators
      set text [sta::redirect_string_end]
      lappend lines [format "%-3s %-16s %d pins" $corner $check [regexp -all {VIOLATED} $text]]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Connections of every signal net, with the master, place and orientation of each cell on it
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Parasitics of the routed block
# The SPEF is read once for each corner, as sign-off reads it, and not shared from the extraction in memory.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/route.spef
}
report_slack $build/reports/eco_before_slack.txt
report_electrical $build/reports/eco_before_electrical.txt

# Cells and connections before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set connections_before [net_connections]

# Repair
# The repairs time every net they leave alone on its extracted parasitics. Nets they split or create have none until
# the block is extracted again (EST-0027), so slew is repaired with a margin. Hold is repaired with 6 ps to spare at
# both corners, because flat timing at the chip level can read hold inside a block 4 to 6 ps worse than the block alone.
# The flow SDC leaves scan_en free, so the shift paths into SI are repaired here as well.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# Placement of new and resized cells
# Every other cell is locked, so that the legalizer moves only the cells that the repair added or changed and the
# wiring of the rest stays valid.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# Wires of the changed nets
set rerouted [list]
dict for {name pins} [net_connections] {
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: $added cells added, $resized resized, [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Detailed routing
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the repair never
# touched. The wires of the nets that it names are then taken off as well, and the router runs again.
set drc_report $build/reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "detailed_route: $message"
  }
  set cleared 0
  foreach line [lsearch -all -inline [split $route_log "\n"] {*DRT-1231*}] {
    foreach word [regexp -all -inline {[^\s,;()]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [string first / $word] > 0} {
        set iterm [$block findITerm $word]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    error "detailed_route: DRT-1231 names no net that could be cleared"
  }
  puts "eco: DRT-1231, wires of $cleared more nets cleared, routing again"
}

# Antennas
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}
set antenna_nets [check_antennas]

# Violations left by the router stop the flow
set channel [open $drc_report]
set drc_count [regexp -all -line {violation type} [read $channel]]
close $channel
if {$drc_count || $antenna_nets} {
  error "eco: routing left $drc_count violations and $antenna_nets antenna nets ($drc_report)"
}

# Checks and database
set cells_legal 1
source flow/checks.tcl
write_db $build/eco.odb

# Parasitics and timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}
report_outline $build/reports/eco_area.txt
report_slack $build/reports/eco_slack.txt
report_electrical $build/reports/eco_electrical.txt
report_paths $build/reports/eco_paths.txt

set lines [list \
  "cells added         $added" \
  "cells resized       $resized" \
  "nets rerouted       [llength [lsort -unique $rerouted]]" \
  "router violations   $drc_count" \
  "antenna nets        $antenna_nets" \
  [format "run time            %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]]
set channel [open $build/reports/eco_summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
