# Port slack of the block itself, timed flat from the hand-off netlist, parasitics and constraints of one mode at one
# corner (VIEWS, MODE, CORNERS, FIGURES; BUILD, BLOCK_DIR and THREADS as for the flow)

source flow/setup.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
set corner [lindex $flow_corners 0]
read_verilog $views/fme.v
link_design fme
set flow_sdc $views/fme_$mode.sdc
source flow/load.tcl
read_spef $views/fme.spef
source tests/handoff/ports.tcl

set lines [list [format "# %s, mode %s at %s: worst setup and hold slack (ps)" $design $mode [string toupper $corner]]]
set failures 0

# Scan shift is read for its constraints only, because the port groups hold the functional budgets. Sign-off times the
# shift ports.
if {$mode eq "shift"} {
  lappend lines [format "%-16s %9.1f %9.1f" all [sta::worst_slack -max] [sta::worst_slack -min]]
  set port_groups {}
}
dict for {group spec} $port_groups {
  lassign $spec direction clock budget patterns
  lassign [group_slack $direction [group_ports $patterns]] setup hold
  if {"none" in [list $setup $hold]} {
    puts "FAIL  $group: no constrained path"
    incr failures
    continue
  }
  lappend lines [format "%-16s %9.1f %9.1f" $group $setup $hold]
}

puts [join $lines "\n"]
set channel [open $::env(FIGURES) w]
puts $channel [join $lines "\n"]
close $channel
if {$failures} {
  exit 1
}
