# Decap cells in the row gaps of the less crowded logic, ahead of detailed routing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($decap_bin * $dbu)}]
set bin_columns [expr {int(ceil(double([$core dx]) / $bin))}]

# Cell area and row area of each bin
set used [dict create]
set room [dict create]
proc bin_of {x y} {
  global core bin bin_columns
  return [expr {(($y - [$core yMin]) / $bin) * $bin_columns + ($x - [$core xMin]) / $bin}]
}
proc bin_add {name key value} {
  upvar #0 $name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $value}]
}
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  bin_add used [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]] \
    [expr {double([$box getDX]) * [$box getDY]}]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$master getName]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set end [expr {min([$box xMax], [$core xMin] + (($x - [$core xMin]) / $bin + 1) * $bin)}]
    bin_add room [bin_of $x [$box yMin]] [expr {double($end - $x) * [$box dy]}]
    set x $end
  }
}

# The macros' pin bands stay free for the hold buffers of the banks' inputs.
set bands [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc in_band {x1 x2 y} {
  global bands
  foreach box $bands {
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Decap masters by width, widest first
set decaps [list]
foreach name $decap_masters {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  lappend decaps [list [$master getWidth] $name]
}
set decaps [lsort -integer -decreasing -index 0 $decaps]

# Gaps of each row
# A decap abuts the cell on its left and takes that cell's Vt, so the implants run on. The right-hand part of each gap,
# at least decap_keep of it and never less than decap_keep_sites, stays free for the post-route repair's buffers.
set count 0
set area 0.0
set skipped_bins [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set cells [expr {[dict exists $by_row [$box yMin]] ? [lsort -integer -index 0 [dict get $by_row [$box yMin]]] : {}}]
  set left [$box xMin]
  set left_master ""
  foreach cell [concat $cells [list [list [$box xMax] [$box xMax] ""]]] {
    lassign $cell cell_left cell_right cell_master
    if {$cell_right <= [$box xMin]} {
      continue
    }
    set cell_left [expr {min($cell_left, [$box xMax])}]
    if {$cell_left >= $left} {
      set gap [expr {($cell_left - $left) / $site}]
      set key [bin_of [expr {($left + $cell_left) / 2}] [$box yMin]]
      set density [expr {[dict exists $used $key] && [dict exists $room $key] ?
        [dict get $used $key] / [dict get $room $key] : 0.0}]
      set keep [expr {max($decap_keep_sites, int(ceil($gap * $decap_keep)))}]
      if {$density > $decap_density_max || [in_band $left $cell_left [$box yMin]]} {
        dict set skipped_bins $key 1
      } elseif {$gap - $keep > 0} {
        set vt [expr {[regexp {_(L|R|SL)$} $left_master -> suffix] ? $suffix : "L"}]
        set free [expr {($gap - $keep) * $site}]
        set x $left
        foreach decap $decaps {
          lassign $decap width name
          while {$width <= $free} {
            set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_$vt] decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus PLACED
            incr x $width
            set free [expr {$free - $width}]
            set area [expr {$area + double($width) * [$box dy] / $dbu / $dbu}]
            incr count
          }
        }
      }
    }
    if {$cell_left >= [$box xMax]} {
      break
    }
    if {$cell_right > $left} {
      set left $cell_right
      set left_master $cell_master
    }
  }
}
global_connect
puts [format "decap: %d cells, %.1f um2, %d bins over %.0f%% left without" $count $area [dict size $skipped_bins] \
  [expr {100 * $decap_density_max}]]
