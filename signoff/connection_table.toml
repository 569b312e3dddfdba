include = "signoff/connection_table.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/connection_table/1_synth.v"
odb = "build/connection_table/6_final.odb"
gds = "build/connection_table/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/connection_table.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/connection_table.shift.sdc"]

[[macro]]
name = "lookup_pipe"
lef = "build/lookup_pipe/views/lookup_pipe.lef"
gds = "build/lookup_pipe/6_final.gds"
lib = { slow = "build/lookup_pipe/views/lookup_pipe_SS.lib", typical = "build/lookup_pipe/views/lookup_pipe_TT.lib", fast = "build/lookup_pipe/views/lookup_pipe_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"
