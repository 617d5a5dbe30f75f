# Fill, final database, netlist, parasitics and reports

read_db $::env(BUILD)/eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

# Fill
# Every row is filled, so that the wells and implants run on between cells. The filler of a gap must match its
# neighbours' implant, so fill of every Vt is offered. Decap went in before detailed routing, and only plain fill
# goes in here, because decap cells placed after routing can break spacing to the wires.
set fill_masters [list]
foreach vt $flow_vts {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Database, DEF and netlist, ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final.v

# Parasitics and timing at each corner
# The extraction in memory serves both corners alike and read fast-corner hold 45 ps worse than the SPEF read
# once for each corner, as sign-off reads it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}

# Checks and reports
set cells_legal 1
source flow/checks.tcl
report_outline $build/reports/final_area.txt
report_slack $build/reports/final_slack.txt
report_paths $build/reports/final_paths.txt
report_clock_skew -setup > $build/reports/final_skew.txt
report_clock_skew -hold >> $build/reports/final_skew.txt
save_layout_image $build/reports/final.png
