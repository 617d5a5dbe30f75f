# Reports shared by the stages

# Outline and utilization of the core (cells and macros, taps and fill aside)
proc report_outline {file} {
  global target_utilization
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  set spare_count 0
  set decap_count 0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    }
    if {[string match DECAP* [$master getName]]} {
      incr decap_count
      set decap_area [expr {$decap_area + $area}]
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      }
    }
  }
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  set core_area [expr {$core_width * $core_height}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set wanted [expr {($cell_area + $macro_area) / $target_utilization}]
  set lines [list \
    [format "die                 %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "core                %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area] \
    [format "standard cells      %d, %.1f um2" $cell_count $cell_area] \
    [format "SLVT cells          %d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / max($cell_count, 1)}]] \
    [format "spare cells         %d" $spare_count] \
    [format "decap cells         %d, %.1f um2" $decap_count $decap_area] \
    [format "macros              %.1f um2" $macro_area] \
    [format "utilization         %.1f%%" [expr {100 * $utilization}]] \
    [format "core at %.0f%%        %.1f um2, %.1f x %.1f um at 1.6:1" [expr {100 * $target_utilization}] $wanted \
      [expr {sqrt($wanted * 1.6)}] [expr {sqrt($wanted / 1.6)}]]]
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Worst and total slack at each corner, and the worst paths at the slow corner
proc report_slack {file} {
  global flow_corners
  set lines [list]
  foreach corner $flow_corners {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-3s %-6s WNS %9.1f ps  TNS %11.1f ps" $corner $check \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

proc report_paths {file} {
  global flow_corners
  set corner [lindex $flow_corners 0]
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end > $file.summary
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $file
  report_checks -path_delay min -corner [lindex $flow_corners end] -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $file.summary
}

# Placement picture without the power grid. OpenROAD draws it headless when Qt runs offscreen, which the make file
# sets up; the display controls of the GUI have no effect there, so only save_image's own options are used.
proc save_layout_image {file} {
  set block [ord::get_db_block]
  set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
  save_image -resolution [expr {$height / 1000}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $file
}
