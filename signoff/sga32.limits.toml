# Manihiki-SGA gap-fill aligner, 32-row derivative (SGA_ROWS = 32, ten SRAMs):
# limits from the specification; its die-area goal follows at its RTL freeze
kind = "block"
kit = "asap7"
cells = 106000                 # twice the planned 53,000 cells as placed

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signal on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power from the top

[power]
macro_mw.fakeregfile_128x64 = 4.0   # each SRAM at full rate
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 1.176           # every crossing and asynchronous input within one compute period

# Compute clock: 850 MHz functional, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ring clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# Job port, chainer adjacent
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Graph-load port, DMA across the die
[[timing.port]]
name = "graph_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Result port
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Configuration ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5.0

# Scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained back-to-back jobs: one graph base per cycle
[[goal]]
figure = "bench_bases_per_cycle"
min = 0.99
