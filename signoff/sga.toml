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
