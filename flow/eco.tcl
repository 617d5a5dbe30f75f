# Post-route repair of the routed block, with only the changed nets rerouted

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

# Extraction of a database in a session of its own
# OpenRCX rewrites the wire of every net that it extracts and drops the router's patches, after which the router finds
# violations all over the block, so this session never extracts its own wires. Each SPEF is read once for each corner,
# as sign-off reads it.
proc read_extracted {database spef} {
  global build platform flow_corners
  set script $build/eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}

# Parasitics of the routed block
read_extracted $build/route.odb $build/route.spef

# Reference registers of the port budgets
# The budgets count from the register nearest the mean clock arrival. Sign-off times each corner in a session of its
# own, and with FF alone it picks another register than this session's two corners do, which moved the ports' hold
# by up to 6 ps (scan_in[11], +10 ps here and +4.1 ps in sign-off run r20). Hold binds at FF, so this session takes
# the registers that FF alone gives on the extracted parasitics. The port setup paths keep over 250 ps at SS.
set words [exec env CORNERS=ff DB=$build/route.odb SPEF=$build/route.spef \
  openroad -no_init -no_splash -exit flow/reference_pins.tcl 2>@ stderr]
set channel [open constraints/fme_func.sdc]
set text "set ::fme_scan_free 1\n[read $channel]"
close $channel
foreach clock {clk cfg_clk} {
  if {![regexp -line "^reference $clock (\\S+)\$" $words -> pin]} {
    error "eco: no reference register of $clock at FF"
  }
  puts "eco: port budgets of $clock from $pin"
  set pattern [string map {[ \\[ ] \\]} $pin]
  set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] \
    $text]
}
if {[string first at_mean_arrival $text] >= 0} {
  error "eco: the port budgets still call at_mean_arrival"
}
set flow_sdc $build/eco.sdc
set channel [open $flow_sdc w]
puts -nonewline $channel $text
close $channel
source flow/load.tcl
report_slack $build/reports/eco_before_slack.txt
report_electrical $build/reports/eco_before_electrical.txt

# Cells and connections before the repair
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set connections_before [net_connections]

# Repair
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental
source $block_dir/eco.tcl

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
# The router runs in a session of its own, on the placed database with the changed nets unrouted. On a routed block it
# can stop with DRT-1231 (a pin without an access point) on a net that the repair never touched. The wires of the nets
# that it names are then taken off as well and the router starts again in a new session, because a second
# detailed_route in one session keeps the violation markers of the first and never clears them.
set drc_report $build/reports/eco_drc.rpt
set placed_db $build/eco_placed.odb
set routed_db $build/eco_routed.odb
set route_log $build/reports/eco_route.log
set route_script $build/eco_route.tcl
set channel [open $route_script w]
puts $channel "read_db $placed_db"
puts $channel "set_thread_count $::env(THREADS)"
puts $channel "set_routing_layers -signal M2-M7 -clock M4-M7"
puts $channel "detailed_route -output_drc $drc_report -save_guide_updates -verbose 1"
puts $channel "check_antennas"
puts $channel "write_db $routed_db"
close $channel
set route_text ""
for {set attempt 1} {1} {incr attempt} {
  write_db $placed_db
  file delete $routed_db $drc_report
  catch {exec openroad -no_init -no_splash -exit $route_script |& tee $route_log >@ stdout}
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  append route_text $text
  if {[file exists $routed_db]} {
    break
  }
  set failures [lsearch -all -inline [split $text "\n"] {*DRT-1231*}]
  if {![llength $failures] || $attempt == 3} {
    error "eco: detailed_route failed ($route_log)"
  }
  set cleared 0
  foreach line $failures {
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
    error "eco: DRT-1231 names no net that could be cleared ($route_log)"
  }
  puts "eco: DRT-1231, wires of $cleared more nets cleared, routing again"
}

# Antennas
# The kit has no diode cell, and jumpers can only be added ahead of detailed routing, so a violation is reported and
# not repaired.
if {![regexp {ANT-0002\] Found (\d+) net violations} $text -> antenna_nets]} {
  error "eco: the router's session reported no antenna check ($route_log)"
}

# Violations left by the router stop the flow
set channel [open $drc_report]
set drc_count [regexp -all -line {violation type} [read $channel]]
close $channel
if {$drc_count || $antenna_nets} {
  error "eco: routing left $drc_count violations and $antenna_nets antenna nets ($drc_report)"
}

# Checks
# This session holds the repaired netlist and placement without the new wires, which only the routed database has.
set cells_legal 1
source flow/checks.tcl
file rename -force $routed_db $build/eco.odb
file delete $placed_db

# Parasitics and timing after the repair
read_extracted $build/eco.odb $build/eco.spef
report_outline $build/reports/eco_area.txt
report_slack $build/reports/eco_slack.txt
report_electrical $build/reports/eco_electrical.txt
report_paths $build/reports/eco_paths.txt

# Summary
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
close $channel
set router_peak_mb 0
foreach {- mb} [regexp -all -inline {peak = ([0-9.]+) \(MB\)} $route_text] {
  set router_peak_mb [expr {max($router_peak_mb, $mb)}]
}
set channel [open $build/reports/eco_slack.txt]
set slack_lines [split [string trim [read $channel]] "\n"]
close $channel
set lines [list \
  "cells added         $added" \
  "cells resized       $resized" \
  "nets rerouted       [llength [lsort -unique $rerouted]]" \
  "router violations   $drc_count" \
  "antenna nets        $antenna_nets" \
  [format "run time            %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]] \
  [format "peak memory         %.1f GB" [expr {$peak_kb / 1048576.0}]] \
  [format "router peak memory  %.1f GB" [expr {$router_peak_mb / 1024.0}]] \
  {*}$slack_lines]
set channel [open $build/reports/eco_summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
