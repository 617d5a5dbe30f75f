# Spare cells on a regular grid, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set vt [lindex $flow_vts 0]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Keep-outs: each macro with its halo, and the placement blockages of the macros' pin bands
set keepouts [list]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# One group's cells, in two rows of about equal width
set masters [lmap name $spare_group {$db findMaster ${name}_ASAP7_75t_$vt}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set group_width 0
foreach master [concat $masters [list $tie_master]] {
  incr group_width [$master getWidth]
}
set span_x [expr {$group_width / 2 + [$tie_master getWidth] + [[lindex $masters end] getWidth]}]
set span_y [expr {2 * $row_height}]

proc clear_of {x y width height} {
  global keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 0
    }
  }
  return 1
}

# Flops take the clock at the port buffer's output, like the other ungated clk flops.
set clock_net [[$block findBTerm clk] getNet]
set clock_loads [$clock_net getITerms]
if {[llength $clock_loads] == 1 && [string match BUF* [[[[lindex $clock_loads 0] getInst] getMaster] getName]]} {
  set clock_net [[[[lindex $clock_loads 0] getInst] findITerm Y] getNet]
}

# Grid points at the centres of spare_columns x spare_rows equal tiles of the core, each group on a row boundary
set pitch_x [expr {[$core dx] / $spare_columns}]
set pitch_y [expr {[$core dy] / $spare_rows}]
set groups 0
set kept [list]
set skipped 0
set cells 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x - $span_x / 2)}]
    set y [expr {[$core yMin] + round((($row + 0.5) * $pitch_y - $row_height) / $row_height) * $row_height}]
    if {![clear_of $x $y $span_x $span_y]} {
      incr skipped
      continue
    }
    set prefix [format "spare_%d_%02d" $row $column]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDF* [$master getName]]} {
        lappend kept $inst
      }
      lappend placed $inst
      incr index
    }
    lappend kept $tie $tie_net

    # Cells side by side from the grid point, wrapping onto the next row at half the group's width
    set left $x
    set bottom $y
    foreach inst $placed {
      if {$left - $x >= $group_width / 2 && $bottom == $y} {
        set left $x
        set bottom [expr {$y + $row_height}]
      }
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr groups
    incr cells [llength $placed]
  }
}
# Supplies first, because global_connect skips a dont_touch cell
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "spares: $groups groups of [expr {[llength $spare_group] + 1}] cells, $cells cells, $skipped grid points in keep-outs"
