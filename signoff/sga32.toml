include = "signoff/sga32.limits.toml"
design = "designs/sga32.json"
patience = 4

[files]
synth = "build/sga32/1_synth.v"
odb = "build/sga32/6_final.odb"
gds = "build/sga32/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sga_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sga_shift.sdc"]

# Power over the bench's measurement window, the one that make power reads,
# rather than the whole run with its reset and lead-in
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
  "job_data[102]", "job_data[103]", "job_data[104]", "job_data[105]", "job_data[106]",
  "job_data[107]", "job_data[108]", "job_data[109]", "job_data[110]", "job_data[111]",
  "job_data[112]", "job_data[113]", "job_data[114]", "job_data[115]", "job_data[116]",
  "job_data[117]", "job_data[118]", "job_data[119]", "job_data[120]", "job_data[121]",
  "job_data[122]", "job_data[123]", "job_data[124]", "job_data[125]", "job_data[126]",
  "job_data[127]"
]
reason = "reserved job bits"

[[allow]]
what = "unread_input"
names = [
  "graph_data[75]", "graph_data[76]", "graph_data[77]", "graph_data[78]", "graph_data[79]",
  "graph_data[80]", "graph_data[81]", "graph_data[82]", "graph_data[83]", "graph_data[84]",
  "graph_data[85]", "graph_data[86]", "graph_data[87]", "graph_data[88]", "graph_data[89]",
  "graph_data[90]", "graph_data[91]", "graph_data[92]", "graph_data[93]", "graph_data[94]",
  "graph_data[95]", "graph_data[96]", "graph_data[97]", "graph_data[98]", "graph_data[99]",
  "graph_data[100]", "graph_data[101]", "graph_data[102]", "graph_data[103]", "graph_data[104]",
  "graph_data[105]", "graph_data[106]", "graph_data[107]", "graph_data[108]", "graph_data[109]",
  "graph_data[110]", "graph_data[111]", "graph_data[112]", "graph_data[113]", "graph_data[114]",
  "graph_data[115]", "graph_data[116]", "graph_data[117]", "graph_data[118]", "graph_data[119]",
  "graph_data[120]", "graph_data[121]", "graph_data[122]", "graph_data[123]", "graph_data[124]",
  "graph_data[125]", "graph_data[126]", "graph_data[127]"
]
reason = "reserved bits of the graph-load beat"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the chip's test controller owns scan_mode, and the block's clock gates take scan_en alone"

[[allow]]
what = "constant_output"
names = [
  "result_data[52]", "result_data[53]", "result_data[54]", "result_data[55]", "result_data[56]",
  "result_data[57]", "result_data[58]", "result_data[59]", "result_data[60]", "result_data[61]",
  "result_data[62]", "result_data[63]"
]
reason = "reserved result bits, driven low"

# Crossings between clk and ring_clk, and the raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1_reg", "u_reset_sync.sync_stage2_reg"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_stage1_reg", "u_ring_reset_sync.sync_stage2_reg"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through a two-stage synchroniser on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ring_node.request_reg", "u_config.u_compute.ack_reg", "u_config.u_compute.reload_reg"]
reason = "the commit handshake's request, acknowledge and reload levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring_node.committed[*]_reg"]
to = ["u_config.u_compute.shadow[*]_reg"]
reason = "the committed set is held from the request until the acknowledge, and the shadow's clock gate opens only on the synchronised request"
