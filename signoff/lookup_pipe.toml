include = "signoff/lookup_pipe.limits.toml"
design = "designs/lookup_pipe.json"

[files]
synth = "build/lookup_pipe/1_synth.v"
odb = "build/lookup_pipe/6_final.odb"
gds = "build/lookup_pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lookup_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lookup_pipe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# Port budgets of the partition, derived from the top's in the specification
[[timing.port]]
name = "lookup*"
modes = ["func", "shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result*"
modes = ["func", "shift"]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "candidate*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "update*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Inputs and outputs that the partition leaves unused by design
[[allow]]
what = "unread_input"
names = ["test_mode", "update_data[40]", "update_data[41]", "update_data[44]", "update_data[45]", "update_data[46]", "update_data[47]", "update_data[48]", "update_data[49]", "update_data[50]", "update_data[51]", "update_data[52]", "update_data[53]", "update_data[54]", "update_data[55]", "update_data[56]", "update_data[57]", "update_data[58]", "update_data[59]", "update_data[60]", "update_data[61]", "update_data[62]", "update_data[63]"]
reason = "the partition needs no reset bypass, the router has used the pipe field, and bits 63 to 44 of the update word are reserved"

[[allow]]
what = "constant_output"
names = ["candidate_hint[4]"]
reason = "the hint's way field has three bits, and with four ways its top bit is always 0"
