# Global placement

read_db $::env(BUILD)/floorplan.odb
source flow/setup.tcl
source flow/load.tcl
source flow/reports.tcl

# Port buffers
buffer_ports -inputs -outputs

# Timing-driven placement
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# Spare cells
source flow/spares.tcl
estimate_parasitics -placement

# Scan chains are stitched here, by location, once the block names its stitching script.
if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
}

# Electrical repair
repair_design
estimate_parasitics -placement

# Checks and reports
source flow/checks.tcl
report_design_area
report_outline $build/reports/global_place_area.txt
report_slack $build/reports/global_place_slack.txt
write_db $build/global_place.odb
