# Chimborazo-EDC sign-off limits
kind = "block"
kit = "sky130hd"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.52
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Clock ports
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Pixel input, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Record output, east edge
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Register port, north edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Scan ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Sustained line rate, from the workload run
[[goal]]
figure = "bench_line_cycles"
max = 512

# Outline at 55% starting utilization, added at RTL freeze
#
# The frozen netlist needs about 1.05 mm2 of rows at 55% for its cells and taps, beside
# 4.17 mm2 of SRAMs and 0.16 mm2 of their 5 um halos. With the row losses of a macro
# floorplan and the die margin, that outline is about 5.6 mm2, and 5.7 mm2 holds it.
# It lies inside the 7 mm2 limit.
[[goal]]
figure = "die_area_um2"
max = 5700000

# Fourteen 512x32 and one 256x32 macro
[[goal]]
figure = "macro_area_um2"
min = 4170000
