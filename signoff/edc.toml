# Chimborazo-EDC sign-off configuration
include = ["signoff/edc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# Build folders, which a private run of the flow can replace (-D flow=... -D kit=...)
[vars]
flow = "build/flow"
kit = "build/kit"

[files]
synth = "$flow/synth/edc.v"
def = "$flow/final/edc.def"
gds = "$flow/final/edc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the run-time LEF copies that carry antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]"]
reason = "no register field uses bit 31 of a write"

# Revision field
[[coverage.exclude]]
module = "revision_ties"
reason = "the revision bits are tie-cell outputs, constant by design until a change in metal moves them; the bench reads them through the ID register"

# SRAM pins with a limit that no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty gives address and mask pins a 0.04 ns transition limit that no cell can drive; the SDC holds them to 1.0 ns"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the resets drive the flip-flops directly and are held during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.cfg_req", "u_reg_file.snap_req", "u_cfg_sync.cfg_ack", "u_cfg_sync.reload_req", "u_stat_sync.snap_ack", "u_stat_sync.core_in_reset"]
reason = "four-phase request and acknowledge levels, each into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.cfg_staging*", "u_stat_sync.snap_counts*", "u_stat_sync.snap_status*"]
reason = "settings and status words, held stable from before their request or acknowledge rises until the other side has seen it"
