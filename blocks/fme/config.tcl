# Block settings of fme, read by Yosys and OpenROAD

set design fme

# Synthesis
# Scan flops come only from the swap at the floorplan and clock gates only from fme_clock_gate, and no flop without a
# scan twin may be mapped.
set synth_vts {L R}
set synth_clock_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set synth_blackboxes {fakeregfile_64x64 ICGx1_ASAP7_75t_R}

# Constraints of the flow, with scan_en free
set flow_sdc flow/fme_flow.sdc

# Implementation libraries
set flow_vts {L R SL}
set flow_corners {ss ff}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* *_SL}
set slvt_share_max 0.25

# Outline
# Sized from the first synthesis with LANES = 2 (9,918 um2 of cells with their scan flops, 1,404 um2 of SRAM) for 54%
# at 1.6:1. Rows are 0.27 um and sites 0.054 um.
set core_width 183.168
set core_height 114.48
set core_margin 4.32
set target_utilization 0.54

# Pins
set pins_west {smp_valid smp_last smp_data* mv_valid mv_data*}
set pins_east {res_valid res_first res_data*}
set pins_south_west {scan_en scan_in* scan_out*}
set pins_south_middle {rst_n clk}
set pins_south_east {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}

# Macros
set macro_master fakeregfile_64x64
set macro_halo 2.0
set macro_pin_band 3.0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M8 runs at a quarter of the M9 pitch and reaches the top rows beside the north SRAMs, where the r07 grid's last M8
# strap lay 20 um below the core edge. Its offset is to the first strap's centre, which keeps every M8 strap inside
# the core, so the M9 pins end at the core edges.
set pdn_rail_width 0.018
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set pdn_m8 {width 1.6 spacing 1.1 pitch 5.4 offset 1.89}
set pdn_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set pdn_macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}

# Placement
set place_density 0.65
set place_pad 0
set repair_setup_margin 20
set scan_stitch_script ""

# Spare cells
# A group at each point of a 15 x 8 grid, tied low with its outputs open. The kit has no MUX2, so AO22x1 and a spare
# inverter stand in for one.
set spare_group {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1 SDFHx1}
set spare_columns 15
set spare_rows 8

# Decap
# Placed in the row gaps of bins of decap_bin um whose cells fill at most decap_density_max of the rows, and leaving
# decap_keep of each gap free for the post-route repair.
set decap_masters {DECAPx10 DECAPx6 DECAPx4}
set decap_bin 10.8
set decap_density_max 0.7
set decap_keep 0.4
set decap_keep_sites 8

# Scan and clock gates
# A clock gate drives at most gate_cluster_size sinks, placed among them, and the scan chains take the flops of one
# gate or cluster in a row.
set gate_cluster_size 16
set gate_cluster_span 30
set gate_master ICGx5_ASAP7_75t_L
set scan_enable_leaf 24
set scan_enable_columns 16
set scan_enable_rows 10
