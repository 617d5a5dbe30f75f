# Insertion delay and skew of each clock at its registers, at the slow and fast corners, on the routed block
#
# DB is the database and SPEF its extracted parasitics (placement estimates without it); BUILD, BLOCK_DIR and
# THREADS as for the flow.

set targets {clk {insertion 350 skew 100} cfg_clk {insertion 350 skew 100}}

read_db $::env(DB)
source flow/setup.tcl
set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(SPEF)]} {
  foreach corner $flow_corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

set failures 0
foreach corner $flow_corners {
  dict for {clock limits} $targets {
    set text [sta::redirect_string_begin; report_clock_latency -clocks $clock -scenes $corner -digits 1; sta::redirect_string_end]
    # The rising edge's block comes first: its latency line gives the earliest and latest register and its skew line
    # their difference.
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $text -> earliest latest skew]} {
      puts "FAIL  $corner $clock: no latency in the report"
      puts $text
      incr failures
      continue
    }
    foreach {item value} [list insertion $latest skew $skew] {
      set limit [dict get $limits $item]
      set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
      puts [format "%-5s %-3s %-8s %-9s %6.1f ps (at most %d ps)" $verdict $corner $clock $item $value $limit]
      if {$verdict ne "pass"} {
        incr failures
      }
    }
  }
}
# SRAM clock pins beside the register sinks of clk
# Arrivals are the midpoints of early and late, as in the clock views. The banks are not registers, so they are
# reported here with no limit of their own; their setup and hold are sign-off's.
source flow/clock_balance.tcl
lassign [::clock_arrival::measure clk] name pins means
set sram_times [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
  foreach pin_name {wclk rclk} {
    set iterm [sta::sta_to_db_pin [get_pins [get_full_name $cell]/$pin_name]]
    dict for {corner time} [pin_arrivals $iterm clk] {
      dict lappend sram_times $corner $time
    }
  }
}
if {![dict size $sram_times]} {
  puts "FAIL  no SRAM clock pin reached by clk"
  incr failures
}
dict for {corner times} $sram_times {
  set registers {}
  dict for {pin corners} $pins {
    lappend registers [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[dict get $means $corner] * 1e12}]
  set sram_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "info  %-3s clk  registers %d: %.1f / %.1f / %.1f ps, SRAM clock pins %d: %.1f / %.1f / %.1f ps\
    (earliest, mean, latest), %+.1f to %+.1f ps from the registers' mean" $corner [llength $registers] \
    [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers] [llength $times] \
    [tcl::mathfunc::min {*}$times] $sram_mean [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

puts [expr {$failures ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
if {$failures} {
  exit 1
}
