# Global routing and timing repair on its parasitics

read_db $::env(BUILD)/cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/load.tcl
source flow/reports.tcl

# Routing layers
# Signals use M2 to M7 and clocks M4 to M7, so that the tree runs on the layers that its estimate assumed. M1 holds
# the cells' pins and rails, M8 and M9 the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3

# Global routing
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $build/reports/global_route_before_repair_slack.txt

# Timing repair on routed estimates, with the moved cells rerouted incrementally
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $repair_setup_margin
set_dont_use [get_lib_cells *_SL]
source flow/slvt_cap.tcl
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_final.rpt
estimate_parasitics -global_routing

# Decap
source flow/decap.tcl

# Antennas
repair_antennas
check_antennas

# Checks and reports
set cells_legal 1
source flow/checks.tcl
report_outline $build/reports/global_route_area.txt
report_slack $build/reports/global_route_slack.txt
report_paths $build/reports/global_route_paths.txt
write_db $build/global_route.odb
