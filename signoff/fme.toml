include = "signoff/fme.limits.toml"
design = "design.json"

[files]
synth = "build/fme/synth.v"
odb = "build/fme/final.odb"
gds = "build/fme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL declares the ports with outputs tied low"

# Scan ports in functional mode
# The chains' ends keep their pins in functional mode, and the top drives and reads them in step with the clock
# that shifts each chain. These budgets are those of the functional SDC, as doc/integration.rst gives them.
# The first entry that names a port binds it, so chain 16's own entry comes first.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[power]
workload = "test=workload"

# Release 1.3: each SRAM clock pin gated by its own access
[[goal]]
figure = "power_mw"
max = 50.0

# Clock-domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin reaches only its own two-flop synchronizer, in shift as well, where scan_en is free"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request_level_reg", "u_cfg.acknowledge_level_reg"]
gated_by = ["u_rst_sync.rst", "u_cfg_rst_sync.rst"]
reason = "the 4-phase request and acknowledge levels; each synchronizer clears with its own domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_write_reg", "u_cfg.held_address[*]_reg", "u_cfg.held_write_data[*]_reg", "u_cfg.read_data[*]_reg"]
reason = "held stable by the handshake while the other side samples them after its synchronized request or acknowledge"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["mv_data[0]", "mv_data[1]", "mv_data[16]", "mv_data[17]"]
reason = "the fraction bits of the integer vectors are ignored, as the interface specifies"
