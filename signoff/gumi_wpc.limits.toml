# gumi_wpc: limits of the block specification
kind = "block"
kit = "sky130hd"

# ceiling: twice the estimate of 38,000 cells
cells = 76000

# setup at ss, hold at ss and ff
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

[limits]
ir_drop_pct = 3

# clocks by mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["clk_reg", "scan_clk"]
modes = ["func", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.33]

# sample bus, source-synchronous with clk_rd
[[timing.port]]
name = "rd_*"
modes = ["func", "capture"]
input_ns = [0.5, 4.0]
against = "pin"

# write bus, source-synchronous with clk_wr
[[timing.port]]
name = "wr_*"
modes = ["func", "capture"]
output_ns = [-0.3, 4.0]
against = "pin"

# register, status and test ports
[[timing.port]]
name = "*"
modes = ["func", "capture", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# board environment
[[timing.port]]
name = "*"
modes = ["func", "capture", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# four 512x32 and four 256x32 macros
[[goal]]
figure = "macro_area_um2"
min = 1901000

# one sample word every clk_rd cycle at 90 MHz
[[goal]]
figure = "bench_throughput_mbps"
min = 360

# phase loop, alignment to reference
[[goal]]
figure = "bench_phase_loop_cycles"
max = 4

# outline at RTL freeze: synthesized cells and macros at 46% starting utilization,
# core 2744.8 x 1713.6 um (1.6:1) inside a 10 um die margin
[[goal]]
figure = "die_area_um2"
max = 4800000
