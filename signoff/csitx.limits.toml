# csitx: the specification's limits for the block, one flat level

kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the 37,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[timing]
max_delay_ns = 5.0             # Gray pointer bits; every crossing is held to the same bound

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333             # 75 MHz
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "link*_clk"
modes = ["func"]
period_ns = 10.666             # 93.75 MHz recovered word clocks
uncertainty_ns = [0.05, 0.32]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz on every clock
uncertainty_ns = [0.05, 1.50]

# PORTS
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "ppi*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# GOALS
[[goal]]
figure = "bench_line_cycles"   # PPI cycles of a 1920-pixel RAW12 long packet in the workload run
max = 362                      # 360 payload cycles, one for the header and one for the footer
