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

# Clock-domain crossings of the APB block and the resets
[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.request"]
to = ["registers.request_sync.stages"]
reason = "access request, raised on apb_clk and taken into core_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
to = ["apb_slave.acknowledge_sync.stages"]
reason = "access acknowledge, raised on core_clk and taken back into apb_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.hold_address", "apb_slave.hold_write", "apb_slave.hold_data"]
reason = "address and write data are held without reset while the request is up, and the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.response_data", "apb_slave.response_error"]
reason = "read data and error are held without reset while the acknowledge is up, and the APB side takes them on its synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.core_ready"]
to = ["apb_slave.ready_sync.stages"]
reason = "core_ready flag, taken into apb_clk by two flops that rst_n clears at once"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, released through the core reset synchronizer and clearing the core_ready flag's first stages"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "APB reset pin, asynchronous, released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in scan shift, so the reset pins drive the resets directly"

# Ports that the specification's budgets leave out, and every port in shift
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
name = "*clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
