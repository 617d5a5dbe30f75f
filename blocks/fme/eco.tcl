# Post-route repair of fme, timed on the extracted parasitics of the routed block

# Slew and capacitance
# Nets that the repair splits or creates have no parasitics until the block is extracted again (EST-0027), so the
# limits are met with 10% to spare. The misses are mostly on the scan-enable leaf nets at SS.
repair_design -slew_margin 10 -cap_margin 10

# Setup at SS
repair_timing -setup -setup_margin 5

# Hold at FF, with setup at SS kept
# Flat timing at the chip level can read hold inside the block 4 to 6 ps worse than the block alone, so the block
# should keep that much in sign-off. The new wires and sign-off's own extraction took 2.7 ps of a 6 ps margin in run
# r16 (scan_in[11] at FF, +3.5 ps in sign-off run r17), so hold is repaired with 10 ps to spare. The worst
# endpoints are the SRAM read addresses from u_sched, where the read clock reaches the macro well after the launching
# flop, and the SI pins of the scan chains. The flow SDC leaves scan_en free, so the shift paths are repaired here as
# well.
repair_timing -hold -hold_margin 10 -setup_margin 5
