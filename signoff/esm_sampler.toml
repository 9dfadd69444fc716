include = "signoff/esm_sampler.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/esm_sampler.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/esm_sampler_scan_shift.sdc"]

[files]
synth = "build/esm_sampler/1_synth.v"
odb = "build/esm_sampler/6_final.odb"
gds = "build/esm_sampler/6_final.gds"

# Port budgets in scan shift
# The specification budgets the ports in functional mode only. Scan shift
# keeps the same budgets, drivers and loads, so its timing is no easier.
[[timing.port]]
name = "adc_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cs_*"
modes = ["scan_shift"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports, in both modes
# The tester has 40% of each chain's clock period on either side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Correlator tile, hardened at its own level
[[macro]]
name = "esm_tile"
lef = "build/esm_tile/views/esm_tile.lef"
gds = "build/esm_tile/6_final.gds"
lib = { slow = "build/esm_tile/views/esm_tile_slow.lib", typical = "build/esm_tile/views/esm_tile_typ.lib", fast = "build/esm_tile/views/esm_tile_fast.lib" }

# Scan, stitched in placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through a three-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["scan_shift"]
reason = "in test mode the reset synchronizers are bypassed, so that the tester drives every reset pin directly"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_enable"]
reason = "test controls, held for a whole test mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
gated_by = ["u_register_port.configuration_ready", "u_register_port.compute_ready"]
reason = "the register port's request and acknowledge levels, each through a two-stage synchronizer that the other domain's reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.chain[2]_reg", "u_cfg_reset_sync.chain[2]_reg"]
stages = 3
reason = "each domain's synchronized reset, seen by the other domain through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_write_data", "u_register_port.held_response"]
reason = "held request and read data, taken only once the synchronized request or acknowledge has risen, and held until it falls"
