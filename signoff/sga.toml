include = "signoff/sga.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sga/1_synth.v"
odb = "build/sga/6_final.odb"
gds = "build/sga/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sga_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sga_shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the nine chains are stitched after placement"

# Clocks and resets: driven like the other ports
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in func: held by case analysis on scan_en, budgeted like their
# neighbours (the ring chain at the ring's budget, the others at the job port's)
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Functional ports in shift: the functional budgets still hold
[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "graph_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0
