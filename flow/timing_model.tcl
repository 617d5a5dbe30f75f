# Timing view and clock insertion of one corner, in a session of its own

read_db $::env(BUILD)/final.odb
source flow/setup.tcl
if {[llength $flow_corners] != 1} {
  error "a timing view is written with one corner alone, not $flow_corners"
}
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
set flow_sdc flow/views.sdc
source flow/load.tcl
read_spef $build/final.spef
set views $build/views

# Clock insertion at the registers
# Each register counts with its early and late arrival (5% OCV), and the mean is taken over their midpoints, as the
# port budgets take it. The SRAM banks are left out, as they are for the budgets. The reference register is the one
# that the hand-off constraints name for the budgets.
set channel [open $views/fme_func.sdc]
set references [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]]
close $channel
set lines [list "# Clock insertion of fme at [string toupper $corner] on [file tail $build]/final.odb, propagated clocks and\
  extracted parasitics, from a sharp edge at the clock pin (ps)" \
  [format "%-8s %9s %9s %9s %9s %16s %15s" clock registers earliest mean latest reference_early reference_late]]
foreach {match clock pattern} $references {
  set early {}
  set late {}
  set middle {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $macro_master} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2}]
  }
  set reference [get_pins $pattern]
  dict set reference_pins $clock $reference
  dict set reference_arrivals $clock [list [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]]
  lappend lines [format "%-8s %9d %9.1f %9.1f %9.1f %16.1f %15.1f" $clock [llength $middle] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
    [tcl::mathfunc::max {*}$late] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
set channel [open $views/fme_${corner}_clocks.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Worst setup and hold slack of every port, or "none", with the clock of its worst path
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set input [expr {[get_property $port direction] eq "input"}]
    set values {}
    set clock ""
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set path_clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
          if {$path_clock ni {"" NULL}} {
            set clock [get_name $path_clock]
          }
        }
      }
      lappend values $worst
    }
    dict set slacks [get_full_name $port] [list {*}$values [expr {$input ? "input" : "output"}] $clock]
  }
  return $slacks
}

# Liberty
# write_timing_model sets the SDC's derates aside, so its arcs are nominal, from a sharp clock edge, with no drive at
# the data inputs and no load at the outputs. Each input's setup and hold arcs and each output's clock-to-output delay
# are then moved by the difference between two slacks of the port's worst path. The first is what the nominal arcs give
# at a top that sets the budgets from the reference insertion in the clock figures above, with the hand-off load. The
# second is the block's own slack under the hand-off constraints, with their 5% OCV and the driving cell on every
# input, clocks included. Without that cell on the clock pins, a top read input setup 10 ps better than the block at
# SS. An output has one delay table, which serves setup and hold alike, so each corner gets two views. The late view,
# for read_liberty -max, has the output delays moved to the block's setup slack, and the early view, for
# read_liberty -min, to its hold slack. The input arcs are the same in both.
set model $views/fme_${corner}_nominal.lib
write_timing_model -scene $corner -library_name fme_$corner $model

# Lines of the hand-off constraints that the views leave out
set channel [open $views/fme_func.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(set_timing_derate|set_driving_cell|set_load) }]
close $channel
set drives [lsearch -all -inline $derates {set_driving_cell *}]
set loads [lsearch -all -inline $derates {set_load *}]
set data_drives [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $drives]
if {[llength $drives] != 1 || [llength $loads] != 1 || $data_drives eq $drives} {
  error "fme_func.sdc: one driving cell on \[all_inputs\] and one output load expected"
}

# Nominal slack at the top, with each reference register moved to the insertion that the clock figures give
# The arcs carry no slew, so a data input's driving cell only adds its own delay at the top. Setup is moved from the
# slack without that cell, which is then counted twice, and hold from the slack with it, whose slew the arcs leave out.
# Both err on the safe side, by up to 22 ps at SS for mv_valid, which has no buffer at the pin.
eval [lindex $loads 0]
unset_timing_derate
set moves {}
dict for {clock reference} $reference_pins {
  lassign [dict get $reference_arrivals $clock] figure_early figure_late
  set early [expr {$figure_early - [get_property $reference arrival_min_rise]}]
  set late [expr {$figure_late - [get_property $reference arrival_max_rise]}]
  dict set moves $clock input [list [expr {-$late}] $early]
  dict set moves $clock output [list $late [expr {-$early}]]
}
set undriven [port_slacks]

# Latest and earliest arrival of each output, rising and falling
# write_timing_model gives an output its latest arrival alone. The kit's pin capacitances are ranges, so the earliest
# arrival is lower even without OCV (14.5 ps at SS on res_valid), and the early view takes the difference off.
set spreads {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {max min} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $delay] {
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set spreads [get_full_name $port] $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
  }
}

eval [lindex $data_drives 0]
set driven [port_slacks]

# The block's own slack under the hand-off constraints
foreach line $derates {
  eval $line
}
set block_slacks [port_slacks]

set shifts {}
dict for {port values} $undriven {
  lassign $values undriven_setup - direction clock
  set driven_hold [lindex [dict get $driven $port] 1]
  set port_moves [expr {[dict exists $moves $clock] ? [dict get $moves $clock $direction] : {0 0}}]
  foreach top_slack [list $undriven_setup $driven_hold] block_slack [lrange [dict get $block_slacks $port] 0 1] \
      move $port_moves check {setup hold} {
    if {$top_slack ne "none" && $block_slack ne "none"} {
      set shift [expr {$top_slack + $move - $block_slack}]

      # A later output lowers setup slack but raises hold slack, so its hold shift is taken off the delay.
      if {$direction eq "output" && $check eq "hold"} {
        set shift [expr {-$shift}]
      }
      dict set shifts $port $check $shift
    }
  }
}

# An output with one of its two shifts would keep a nominal delay in one of the views.
dict for {port checks} $shifts {
  if {[lindex [dict get $undriven $port] 2] eq "output" && [dict size $checks] != 2} {
    error "$port: no [expr {[dict exists $checks setup] ? "hold" : "setup"}] slack to move its delay in both views"
  }
}

set channel [open $model]
set text [read $channel]
close $channel
file delete $model

# write_timing_model lists VDD and VSS as signal inputs, so they are made supply pins of the corner's voltage.
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set text [regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set text [regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }"]
}
if {![regexp {pg_type : primary_power} $text] || ![regexp {pg_type : primary_ground} $text]} {
  error "fme_$corner: no supply pins"
}

foreach view {early late} {
  set library fme_${corner}_$view
  set output_check [dict get {early hold late setup} $view]
  set lines [list \
    "/* fme at [string toupper $corner], $view view for read_liberty -[dict get {early min late max} $view], written by\
      flow/timing_model.tcl from [file tail $build]/final.odb */" \
    "/* and its SPEF. Each port's arcs are moved to the block's own slack under the hand-off constraints, and each */" \
    "/* output's delay to its $output_check slack. Estimate: the clock trees drive the SRAM banks, whose model is */" \
    "/* typical only. */"]
  set pin ""
  set check ""
  set shifted 0
  foreach line [split $text "\n"] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      set check [string map [list setup_rising setup hold_rising hold rising_edge $output_check] $type]
    }
    regexp {^\s*(\w+)\(\w*\) \{} $line -> table
    regsub {^library \(fme_\w+\)} $line "library ($library)" line
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]
        && $table in {rise_constraint fall_constraint cell_rise cell_fall} && [dict exists $shifts $pin $check]} {
      set shift [dict get $shifts $pin $check]
      if {$view eq "early" && $table in {cell_rise cell_fall}} {
        set shift [expr {$shift - [dict get $spreads $pin [string range $table 5 end]]}]
      }
      set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]
      set line "$head$numbers$tail"
      incr shifted
    }
    lappend lines $line
  }
  set channel [open $views/$library.lib w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "$views/$library.lib: $shifted tables moved to the block's own slack"
}
