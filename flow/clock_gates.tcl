# Clock gate cloning

# Sinks of a net as {iterm x y}
proc net_sinks {net} {
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Recursive bisection at the median of the longer side, down to clusters of at most size sinks and span um across
proc bisect_sinks {sinks size {span 40}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  if {[llength $sinks] <= $size && $dx + $dy <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect_sinks [lrange $sorted $half end] $size $span]]
}

proc cluster_centre {cluster} {
  set x 0
  set y 0
  foreach sink $cluster {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

# Each gate with more than size sinks is split into clones with the same inputs, one for each cluster of its sinks,
# and every clone is placed at the centre of its cluster. The first cluster keeps the original gate. Every gate
# becomes a master strong enough to drive its cluster without a buffer.
# Returns the number of clones made.
proc split_clock_gates {pattern size span master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    set clusters [bisect_sinks [net_sinks $net] $size $span]
    if {[llength $clusters] == 1} {
      continue
    }
    set name [$inst getName]
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master ${name}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set gated [odb::dbNet_create $block [$net getName]_$index]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $gated
        }
        incr clones
      }
      $gate setLocation {*}[cluster_centre $cluster]
      $gate setPlacementStatus PLACED
      incr index
    }
    puts "clock gates: $name split into [llength $clusters]"
  }
  return $clones
}

# Each gate that drives a macro clock pin is placed just outside the macro's halo, level with the pin, so that the
# gated net stays short and the tree reaches the gate as it reached the pin before.
# Returns the number of gates placed.
proc place_macro_clock_gates {pattern halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round(($halo + 0.5) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set beside [dict create]
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set macro [$iterm getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set box [$macro getBBox]
      set width [[$inst getMaster] getWidth]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $gap - $width}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      # The two pins of a macro are a track apart, so each further gate goes one row lower.
      dict incr beside [$macro getName]
      set y [expr {$y - ([dict get $beside [$macro getName]] - 1) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr placed
      puts "clock gates: [$inst getName] placed beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $placed
}
