# fme scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk ports, scan chains 0 to 15 and the scan enable, 30% of the shift period each way
# scan_en is left free and timed like the other shift inputs, so that its change between shift and capture is checked
# at every SE pin of a flop and of a clock gate. Its one budget counts from clk, also at the SE pins of chain 16 and
# the other registers on cfg_clk, which are timed from clk to cfg_clk on the common edge of the two shift clocks.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {smp_* mv_* scan_en}]
set clk_outputs [get_ports res_*]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_inputs [get_ports scan_in[$chain]]
  lappend clk_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# cfg_clk ports and scan chain 16
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[16]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[16]}]
set_input_delay {*}$outside -max 3000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 3000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers, so each is bounded
# to one clk period rather than timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The synchronizer takes any arrival, so there is no hold requirement at its first stage.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port crossings
# The synchronizers and held registers of fme_cfg keep the bounds of the functional mode, where the two clocks are
# unrelated, rather than being timed on the common shift edge.
set clk_sync [get_pins u_cfg/u_request_sync/meta_reg/D]
set cfg_sync [get_pins u_cfg/u_acknowledge_sync/meta_reg/D]
set clk_qualified [get_pins {u_cfg/access_write_reg/D u_cfg/access_address*_reg/D u_cfg/access_write_data*_reg/D}]
set cfg_qualified [get_pins u_cfg/cfg_rdata*_reg/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [concat $clk_sync $clk_qualified]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [concat $cfg_sync $cfg_qualified]
# A synchronizer or a held register has no hold requirement against the other clock.
set_false_path -hold -from [get_clocks cfg_clk] -to [concat $clk_sync $clk_qualified]
set_false_path -hold -from [get_clocks clk] -to [concat $cfg_sync $cfg_qualified]
