# Reference registers of the port budgets at one corner (CORNERS), on a routed database (DB) and its SPEF (SPEF)

read_db $::env(DB)
source flow/setup.tcl
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF)
foreach clock {clk cfg_clk} {
  puts "reference $clock [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
