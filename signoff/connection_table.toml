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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and the slave starts every access on apb_psel in its setup phase, which APB always follows with the access phase"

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



# Bump feed points on a 40 um grid for each rail, written by scripts/bump_sources.tcl
# (DATABASE=build/connection_table/2_6_pdn.odb OUTPUT=FILE openroad -exit scripts/bump_sources.tcl)
[power]
sources.VDD = [
    ["M9", 15.864, 15.280],
    ["M9", 15.864, 17.500],
    ["M9", 15.864, 21.000],
    ["M9", 15.864, 24.500],
    ["M9", 15.864, 28.000],
    ["M9", 55.864, 15.280],
    ["M9", 55.864, 17.500],
    ["M9", 55.864, 21.000],
    ["M9", 55.864, 24.500],
    ["M9", 55.864, 28.000],
    ["M9", 95.864, 15.280],
    ["M9", 95.864, 17.500],
    ["M9", 95.864, 21.000],
    ["M9", 95.864, 24.500],
    ["M9", 95.864, 28.000],
    ["M9", 135.864, 15.280],
    ["M9", 135.864, 17.500],
    ["M9", 135.864, 21.000],
    ["M9", 135.864, 24.500],
    ["M9", 135.864, 28.000],
    ["M9", 175.864, 15.280],
    ["M9", 175.864, 17.500],
    ["M9", 175.864, 21.000],
    ["M9", 175.864, 24.500],
    ["M9", 175.864, 28.000],
    ["M9", 215.864, 15.280],
    ["M9", 215.864, 17.500],
    ["M9", 215.864, 21.000],
    ["M9", 215.864, 24.500],
    ["M9", 215.864, 28.000],
    ["M9", 255.864, 15.280],
    ["M9", 255.864, 17.500],
    ["M9", 255.864, 21.000],
    ["M9", 255.864, 24.500],
    ["M9", 255.864, 28.000],
    ["M9", 295.864, 15.280],
    ["M9", 295.864, 17.500],
    ["M9", 295.864, 21.000],
    ["M9", 295.864, 24.500],
    ["M9", 295.864, 28.000],
    ["M9", 335.864, 15.280],
    ["M9", 335.864, 17.500],
    ["M9", 335.864, 21.000],
    ["M9", 335.864, 24.500],
    ["M9", 335.864, 28.000],
    ["M9", 375.864, 15.280],
    ["M9", 375.864, 17.500],
    ["M9", 375.864, 21.000],
    ["M9", 375.864, 24.500],
    ["M9", 375.864, 28.000],
    ["M9", 415.864, 15.280],
    ["M9", 415.864, 17.500],
    ["M9", 415.864, 21.000],
    ["M9", 415.864, 24.500],
    ["M9", 415.864, 28.000],
    ["M9", 455.864, 15.280],
    ["M9", 455.864, 17.500],
    ["M9", 455.864, 21.000],
    ["M9", 455.864, 24.500],
    ["M9", 455.864, 28.000],
    ["M9", 495.864, 15.280],
    ["M9", 495.864, 17.500],
    ["M9", 495.864, 21.000],
    ["M9", 495.864, 24.500],
    ["M9", 495.864, 28.000],
    ["M9", 535.864, 15.280],
    ["M9", 535.864, 17.500],
    ["M9", 535.864, 21.000],
    ["M9", 535.864, 24.500],
    ["M9", 535.864, 28.000],
    ["M9", 575.864, 15.280],
    ["M9", 575.864, 17.500],
    ["M9", 575.864, 21.000],
    ["M9", 575.864, 24.500],
    ["M9", 575.864, 28.000],
    ["M9", 615.864, 15.280],
    ["M9", 615.864, 17.500],
    ["M9", 615.864, 21.000],
    ["M9", 615.864, 24.500],
    ["M9", 615.864, 28.000],
    ["M9", 655.864, 15.280],
    ["M9", 655.864, 17.500],
    ["M9", 655.864, 21.000],
    ["M9", 655.864, 24.500],
    ["M9", 655.864, 28.000],
    ["M9", 15.864, 54.000],
    ["M9", 15.864, 57.500],
    ["M9", 15.864, 61.000],
    ["M9", 15.864, 64.500],
    ["M9", 15.864, 68.000],
    ["M9", 55.864, 54.000],
    ["M9", 55.864, 57.500],
    ["M9", 55.864, 61.000],
    ["M9", 55.864, 64.500],
    ["M9", 55.864, 68.000],
    ["M9", 95.864, 54.000],
    ["M9", 95.864, 57.500],
    ["M9", 95.864, 61.000],
    ["M9", 95.864, 64.500],
    ["M9", 95.864, 68.000],
    ["M9", 135.864, 54.000],
    ["M9", 135.864, 57.500],
    ["M9", 135.864, 61.000],
    ["M9", 135.864, 64.500],
    ["M9", 135.864, 68.000],
    ["M9", 175.864, 54.000],
    ["M9", 175.864, 57.500],
    ["M9", 175.864, 61.000],
    ["M9", 175.864, 64.500],
    ["M9", 175.864, 68.000],
    ["M9", 215.864, 54.000],
    ["M9", 215.864, 57.500],
    ["M9", 215.864, 61.000],
    ["M9", 215.864, 64.500],
    ["M9", 215.864, 68.000],
    ["M9", 255.864, 54.000],
    ["M9", 255.864, 57.500],
    ["M9", 255.864, 61.000],
    ["M9", 255.864, 64.500],
    ["M9", 255.864, 68.000],
    ["M9", 295.864, 54.000],
    ["M9", 295.864, 57.500],
    ["M9", 295.864, 61.000],
    ["M9", 295.864, 64.500],
    ["M9", 295.864, 68.000],
    ["M9", 335.864, 54.000],
    ["M9", 335.864, 57.500],
    ["M9", 335.864, 61.000],
    ["M9", 335.864, 64.500],
    ["M9", 335.864, 68.000],
    ["M9", 375.864, 54.000],
    ["M9", 375.864, 57.500],
    ["M9", 375.864, 61.000],
    ["M9", 375.864, 64.500],
    ["M9", 375.864, 68.000],
    ["M9", 415.864, 54.000],
    ["M9", 415.864, 57.500],
    ["M9", 415.864, 61.000],
    ["M9", 415.864, 64.500],
    ["M9", 415.864, 68.000],
    ["M9", 455.864, 54.000],
    ["M9", 455.864, 57.500],
    ["M9", 455.864, 61.000],
    ["M9", 455.864, 64.500],
    ["M9", 455.864, 68.000],
    ["M9", 495.864, 54.000],
    ["M9", 495.864, 57.500],
    ["M9", 495.864, 61.000],
    ["M9", 495.864, 64.500],
    ["M9", 495.864, 68.000],
    ["M9", 535.864, 54.000],
    ["M9", 535.864, 57.500],
    ["M9", 535.864, 61.000],
    ["M9", 535.864, 64.500],
    ["M9", 535.864, 68.000],
    ["M9", 575.864, 54.000],
    ["M9", 575.864, 57.500],
    ["M9", 575.864, 61.000],
    ["M9", 575.864, 64.500],
    ["M9", 575.864, 68.000],
    ["M9", 615.864, 54.000],
    ["M9", 615.864, 57.500],
    ["M9", 615.864, 61.000],
    ["M9", 615.864, 64.500],
    ["M9", 615.864, 68.000],
    ["M9", 655.864, 54.000],
    ["M9", 655.864, 57.500],
    ["M9", 655.864, 61.000],
    ["M9", 655.864, 64.500],
    ["M9", 655.864, 68.000],
    ["M9", 15.864, 94.000],
    ["M9", 15.864, 97.500],
    ["M9", 15.864, 101.000],
    ["M9", 15.864, 104.500],
    ["M9", 15.864, 108.000],
    ["M9", 55.864, 94.000],
    ["M9", 55.864, 97.500],
    ["M9", 55.864, 101.000],
    ["M9", 55.864, 104.500],
    ["M9", 55.864, 108.000],
    ["M9", 95.864, 94.000],
    ["M9", 95.864, 97.500],
    ["M9", 95.864, 101.000],
    ["M9", 95.864, 104.500],
    ["M9", 95.864, 108.000],
    ["M9", 135.864, 94.000],
    ["M9", 135.864, 97.500],
    ["M9", 135.864, 101.000],
    ["M9", 135.864, 104.500],
    ["M9", 135.864, 108.000],
    ["M9", 175.864, 94.000],
    ["M9", 175.864, 97.500],
    ["M9", 175.864, 101.000],
    ["M9", 175.864, 104.500],
    ["M9", 175.864, 108.000],
    ["M9", 215.864, 94.000],
    ["M9", 215.864, 97.500],
    ["M9", 215.864, 101.000],
    ["M9", 215.864, 104.500],
    ["M9", 215.864, 108.000],
    ["M9", 255.864, 94.000],
    ["M9", 255.864, 97.500],
    ["M9", 255.864, 101.000],
    ["M9", 255.864, 104.500],
    ["M9", 255.864, 108.000],
    ["M9", 295.864, 94.000],
    ["M9", 295.864, 97.500],
    ["M9", 295.864, 101.000],
    ["M9", 295.864, 104.500],
    ["M9", 295.864, 108.000],
    ["M9", 335.864, 94.000],
    ["M9", 335.864, 97.500],
    ["M9", 335.864, 101.000],
    ["M9", 335.864, 104.500],
    ["M9", 335.864, 108.000],
    ["M9", 375.864, 94.000],
    ["M9", 375.864, 97.500],
    ["M9", 375.864, 101.000],
    ["M9", 375.864, 104.500],
    ["M9", 375.864, 108.000],
    ["M9", 415.864, 94.000],
    ["M9", 415.864, 97.500],
    ["M9", 415.864, 101.000],
    ["M9", 415.864, 104.500],
    ["M9", 415.864, 108.000],
    ["M9", 455.864, 94.000],
    ["M9", 455.864, 97.500],
    ["M9", 455.864, 101.000],
    ["M9", 455.864, 104.500],
    ["M9", 455.864, 108.000],
    ["M9", 495.864, 94.000],
    ["M9", 495.864, 97.500],
    ["M9", 495.864, 101.000],
    ["M9", 495.864, 104.500],
    ["M9", 495.864, 108.000],
    ["M9", 535.864, 94.000],
    ["M9", 535.864, 97.500],
    ["M9", 535.864, 101.000],
    ["M9", 535.864, 104.500],
    ["M9", 535.864, 108.000],
    ["M9", 575.864, 94.000],
    ["M9", 575.864, 97.500],
    ["M9", 575.864, 101.000],
    ["M9", 575.864, 104.500],
    ["M9", 575.864, 108.000],
    ["M9", 615.864, 94.000],
    ["M9", 615.864, 97.500],
    ["M9", 615.864, 101.000],
    ["M9", 615.864, 104.500],
    ["M9", 615.864, 108.000],
    ["M9", 655.864, 94.000],
    ["M9", 655.864, 97.500],
    ["M9", 655.864, 101.000],
    ["M9", 655.864, 104.500],
    ["M9", 655.864, 108.000],
    ["M9", 15.864, 134.000],
    ["M9", 15.864, 137.500],
    ["M9", 15.864, 141.000],
    ["M9", 15.864, 144.500],
    ["M9", 15.864, 148.000],
    ["M9", 55.864, 134.000],
    ["M9", 55.864, 137.500],
    ["M9", 55.864, 141.000],
    ["M9", 55.864, 144.500],
    ["M9", 55.864, 148.000],
    ["M9", 95.864, 134.000],
    ["M9", 95.864, 137.500],
    ["M9", 95.864, 141.000],
    ["M9", 95.864, 144.500],
    ["M9", 95.864, 148.000],
    ["M9", 135.864, 134.000],
    ["M9", 135.864, 137.500],
    ["M9", 135.864, 141.000],
    ["M9", 135.864, 144.500],
    ["M9", 135.864, 148.000],
    ["M9", 175.864, 134.000],
    ["M9", 175.864, 137.500],
    ["M9", 175.864, 141.000],
    ["M9", 175.864, 144.500],
    ["M9", 175.864, 148.000],
    ["M9", 215.864, 134.000],
    ["M9", 215.864, 137.500],
    ["M9", 215.864, 141.000],
    ["M9", 215.864, 144.500],
    ["M9", 215.864, 148.000],
    ["M9", 255.864, 134.000],
    ["M9", 255.864, 137.500],
    ["M9", 255.864, 141.000],
    ["M9", 255.864, 144.500],
    ["M9", 255.864, 148.000],
    ["M9", 295.864, 134.000],
    ["M9", 295.864, 137.500],
    ["M9", 295.864, 141.000],
    ["M9", 295.864, 144.500],
    ["M9", 295.864, 148.000],
    ["M9", 335.864, 134.000],
    ["M9", 335.864, 137.500],
    ["M9", 335.864, 141.000],
    ["M9", 335.864, 144.500],
    ["M9", 335.864, 148.000],
    ["M9", 375.864, 134.000],
    ["M9", 375.864, 137.500],
    ["M9", 375.864, 141.000],
    ["M9", 375.864, 144.500],
    ["M9", 375.864, 148.000],
    ["M9", 415.864, 134.000],
    ["M9", 415.864, 137.500],
    ["M9", 415.864, 141.000],
    ["M9", 415.864, 144.500],
    ["M9", 415.864, 148.000],
    ["M9", 455.864, 134.000],
    ["M9", 455.864, 137.500],
    ["M9", 455.864, 141.000],
    ["M9", 455.864, 144.500],
    ["M9", 455.864, 148.000],
    ["M9", 495.864, 134.000],
    ["M9", 495.864, 137.500],
    ["M9", 495.864, 141.000],
    ["M9", 495.864, 144.500],
    ["M9", 495.864, 148.000],
    ["M9", 535.864, 134.000],
    ["M9", 535.864, 137.500],
    ["M9", 535.864, 141.000],
    ["M9", 535.864, 144.500],
    ["M9", 535.864, 148.000],
    ["M9", 575.864, 134.000],
    ["M9", 575.864, 137.500],
    ["M9", 575.864, 141.000],
    ["M9", 575.864, 144.500],
    ["M9", 575.864, 148.000],
    ["M9", 615.864, 134.000],
    ["M9", 615.864, 137.500],
    ["M9", 615.864, 141.000],
    ["M9", 615.864, 144.500],
    ["M9", 615.864, 148.000],
    ["M9", 655.864, 134.000],
    ["M9", 655.864, 137.500],
    ["M9", 655.864, 141.000],
    ["M9", 655.864, 144.500],
    ["M9", 655.864, 148.000],
    ["M9", 15.864, 174.000],
    ["M9", 15.864, 177.500],
    ["M9", 15.864, 181.000],
    ["M9", 15.864, 184.500],
    ["M9", 15.864, 188.000],
    ["M9", 55.864, 174.000],
    ["M9", 55.864, 177.500],
    ["M9", 55.864, 181.000],
    ["M9", 55.864, 184.500],
    ["M9", 55.864, 188.000],
    ["M9", 95.864, 174.000],
    ["M9", 95.864, 177.500],
    ["M9", 95.864, 181.000],
    ["M9", 95.864, 184.500],
    ["M9", 95.864, 188.000],
    ["M9", 135.864, 174.000],
    ["M9", 135.864, 177.500],
    ["M9", 135.864, 181.000],
    ["M9", 135.864, 184.500],
    ["M9", 135.864, 188.000],
    ["M9", 175.864, 174.000],
    ["M9", 175.864, 177.500],
    ["M9", 175.864, 181.000],
    ["M9", 175.864, 184.500],
    ["M9", 175.864, 188.000],
    ["M9", 215.864, 174.000],
    ["M9", 215.864, 177.500],
    ["M9", 215.864, 181.000],
    ["M9", 215.864, 184.500],
    ["M9", 215.864, 188.000],
    ["M9", 255.864, 174.000],
    ["M9", 255.864, 177.500],
    ["M9", 255.864, 181.000],
    ["M9", 255.864, 184.500],
    ["M9", 255.864, 188.000],
    ["M9", 295.864, 174.000],
    ["M9", 295.864, 177.500],
    ["M9", 295.864, 181.000],
    ["M9", 295.864, 184.500],
    ["M9", 295.864, 188.000],
    ["M9", 335.864, 174.000],
    ["M9", 335.864, 177.500],
    ["M9", 335.864, 181.000],
    ["M9", 335.864, 184.500],
    ["M9", 335.864, 188.000],
    ["M9", 375.864, 174.000],
    ["M9", 375.864, 177.500],
    ["M9", 375.864, 181.000],
    ["M9", 375.864, 184.500],
    ["M9", 375.864, 188.000],
    ["M9", 415.864, 174.000],
    ["M9", 415.864, 177.500],
    ["M9", 415.864, 181.000],
    ["M9", 415.864, 184.500],
    ["M9", 415.864, 188.000],
    ["M9", 455.864, 174.000],
    ["M9", 455.864, 177.500],
    ["M9", 455.864, 181.000],
    ["M9", 455.864, 184.500],
    ["M9", 455.864, 188.000],
    ["M9", 495.864, 174.000],
    ["M9", 495.864, 177.500],
    ["M9", 495.864, 181.000],
    ["M9", 495.864, 184.500],
    ["M9", 495.864, 188.000],
    ["M9", 535.864, 174.000],
    ["M9", 535.864, 177.500],
    ["M9", 535.864, 181.000],
    ["M9", 535.864, 184.500],
    ["M9", 535.864, 188.000],
    ["M9", 575.864, 174.000],
    ["M9", 575.864, 177.500],
    ["M9", 575.864, 181.000],
    ["M9", 575.864, 184.500],
    ["M9", 575.864, 188.000],
    ["M9", 615.864, 174.000],
    ["M9", 615.864, 177.500],
    ["M9", 615.864, 181.000],
    ["M9", 615.864, 184.500],
    ["M9", 615.864, 188.000],
    ["M9", 655.864, 174.000],
    ["M9", 655.864, 177.500],
    ["M9", 655.864, 181.000],
    ["M9", 655.864, 184.500],
    ["M9", 655.864, 188.000],
    ["M9", 15.864, 214.000],
    ["M9", 15.864, 217.500],
    ["M9", 15.864, 221.000],
    ["M9", 15.864, 224.500],
    ["M9", 15.864, 228.000],
    ["M9", 55.864, 214.000],
    ["M9", 55.864, 217.500],
    ["M9", 55.864, 221.000],
    ["M9", 55.864, 224.500],
    ["M9", 55.864, 228.000],
    ["M9", 95.864, 214.000],
    ["M9", 95.864, 217.500],
    ["M9", 95.864, 221.000],
    ["M9", 95.864, 224.500],
    ["M9", 95.864, 228.000],
    ["M9", 135.864, 214.000],
    ["M9", 135.864, 217.500],
    ["M9", 135.864, 221.000],
    ["M9", 135.864, 224.500],
    ["M9", 135.864, 228.000],
    ["M9", 175.864, 214.000],
    ["M9", 175.864, 217.500],
    ["M9", 175.864, 221.000],
    ["M9", 175.864, 224.500],
    ["M9", 175.864, 228.000],
    ["M9", 215.864, 214.000],
    ["M9", 215.864, 217.500],
    ["M9", 215.864, 221.000],
    ["M9", 215.864, 224.500],
    ["M9", 215.864, 228.000],
    ["M9", 255.864, 214.000],
    ["M9", 255.864, 217.500],
    ["M9", 255.864, 221.000],
    ["M9", 255.864, 224.500],
    ["M9", 255.864, 228.000],
    ["M9", 295.864, 214.000],
    ["M9", 295.864, 217.500],
    ["M9", 295.864, 221.000],
    ["M9", 295.864, 224.500],
    ["M9", 295.864, 228.000],
    ["M9", 335.864, 214.000],
    ["M9", 335.864, 217.500],
    ["M9", 335.864, 221.000],
    ["M9", 335.864, 224.500],
    ["M9", 335.864, 228.000],
    ["M9", 375.864, 214.000],
    ["M9", 375.864, 217.500],
    ["M9", 375.864, 221.000],
    ["M9", 375.864, 224.500],
    ["M9", 375.864, 228.000],
    ["M9", 415.864, 214.000],
    ["M9", 415.864, 217.500],
    ["M9", 415.864, 221.000],
    ["M9", 415.864, 224.500],
    ["M9", 415.864, 228.000],
    ["M9", 455.864, 214.000],
    ["M9", 455.864, 217.500],
    ["M9", 455.864, 221.000],
    ["M9", 455.864, 224.500],
    ["M9", 455.864, 228.000],
    ["M9", 495.864, 214.000],
    ["M9", 495.864, 217.500],
    ["M9", 495.864, 221.000],
    ["M9", 495.864, 224.500],
    ["M9", 495.864, 228.000],
    ["M9", 535.864, 214.000],
    ["M9", 535.864, 217.500],
    ["M9", 535.864, 221.000],
    ["M9", 535.864, 224.500],
    ["M9", 535.864, 228.000],
    ["M9", 575.864, 214.000],
    ["M9", 575.864, 217.500],
    ["M9", 575.864, 221.000],
    ["M9", 575.864, 224.500],
    ["M9", 575.864, 228.000],
    ["M9", 615.864, 214.000],
    ["M9", 615.864, 217.500],
    ["M9", 615.864, 221.000],
    ["M9", 615.864, 224.500],
    ["M9", 615.864, 228.000],
    ["M9", 655.864, 214.000],
    ["M9", 655.864, 217.500],
    ["M9", 655.864, 221.000],
    ["M9", 655.864, 224.500],
    ["M9", 655.864, 228.000],
    ["M9", 15.864, 254.000],
    ["M9", 15.864, 257.500],
    ["M9", 15.864, 261.000],
    ["M9", 15.864, 264.500],
    ["M9", 15.864, 268.000],
    ["M9", 55.864, 254.000],
    ["M9", 55.864, 257.500],
    ["M9", 55.864, 261.000],
    ["M9", 55.864, 264.500],
    ["M9", 55.864, 268.000],
    ["M9", 95.864, 254.000],
    ["M9", 95.864, 257.500],
    ["M9", 95.864, 261.000],
    ["M9", 95.864, 264.500],
    ["M9", 95.864, 268.000],
    ["M9", 135.864, 254.000],
    ["M9", 135.864, 257.500],
    ["M9", 135.864, 261.000],
    ["M9", 135.864, 264.500],
    ["M9", 135.864, 268.000],
    ["M9", 175.864, 254.000],
    ["M9", 175.864, 257.500],
    ["M9", 175.864, 261.000],
    ["M9", 175.864, 264.500],
    ["M9", 175.864, 268.000],
    ["M9", 215.864, 254.000],
    ["M9", 215.864, 257.500],
    ["M9", 215.864, 261.000],
    ["M9", 215.864, 264.500],
    ["M9", 215.864, 268.000],
    ["M9", 255.864, 254.000],
    ["M9", 255.864, 257.500],
    ["M9", 255.864, 261.000],
    ["M9", 255.864, 264.500],
    ["M9", 255.864, 268.000],
    ["M9", 295.864, 254.000],
    ["M9", 295.864, 257.500],
    ["M9", 295.864, 261.000],
    ["M9", 295.864, 264.500],
    ["M9", 295.864, 268.000],
    ["M9", 335.864, 254.000],
    ["M9", 335.864, 257.500],
    ["M9", 335.864, 261.000],
    ["M9", 335.864, 264.500],
    ["M9", 335.864, 268.000],
    ["M9", 375.864, 254.000],
    ["M9", 375.864, 257.500],
    ["M9", 375.864, 261.000],
    ["M9", 375.864, 264.500],
    ["M9", 375.864, 268.000],
    ["M9", 415.864, 254.000],
    ["M9", 415.864, 257.500],
    ["M9", 415.864, 261.000],
    ["M9", 415.864, 264.500],
    ["M9", 415.864, 268.000],
    ["M9", 455.864, 254.000],
    ["M9", 455.864, 257.500],
    ["M9", 455.864, 261.000],
    ["M9", 455.864, 264.500],
    ["M9", 455.864, 268.000],
    ["M9", 495.864, 254.000],
    ["M9", 495.864, 257.500],
    ["M9", 495.864, 261.000],
    ["M9", 495.864, 264.500],
    ["M9", 495.864, 268.000],
    ["M9", 535.864, 254.000],
    ["M9", 535.864, 257.500],
    ["M9", 535.864, 261.000],
    ["M9", 535.864, 264.500],
    ["M9", 535.864, 268.000],
    ["M9", 575.864, 254.000],
    ["M9", 575.864, 257.500],
    ["M9", 575.864, 261.000],
    ["M9", 575.864, 264.500],
    ["M9", 575.864, 268.000],
    ["M9", 615.864, 254.000],
    ["M9", 615.864, 257.500],
    ["M9", 615.864, 261.000],
    ["M9", 615.864, 264.500],
    ["M9", 615.864, 268.000],
    ["M9", 655.864, 254.000],
    ["M9", 655.864, 257.500],
    ["M9", 655.864, 261.000],
    ["M9", 655.864, 264.500],
    ["M9", 655.864, 268.000],
]
sources.VSS = [
    ["M9", 45.864, 34.000],
    ["M9", 45.864, 37.500],
    ["M9", 45.864, 41.000],
    ["M9", 45.864, 44.500],
    ["M9", 45.864, 48.000],
    ["M9", 85.864, 34.000],
    ["M9", 85.864, 37.500],
    ["M9", 85.864, 41.000],
    ["M9", 85.864, 44.500],
    ["M9", 85.864, 48.000],
    ["M9", 125.864, 34.000],
    ["M9", 125.864, 37.500],
    ["M9", 125.864, 41.000],
    ["M9", 125.864, 44.500],
    ["M9", 125.864, 48.000],
    ["M9", 165.864, 34.000],
    ["M9", 165.864, 37.500],
    ["M9", 165.864, 41.000],
    ["M9", 165.864, 44.500],
    ["M9", 165.864, 48.000],
    ["M9", 205.864, 34.000],
    ["M9", 205.864, 37.500],
    ["M9", 205.864, 41.000],
    ["M9", 205.864, 44.500],
    ["M9", 205.864, 48.000],
    ["M9", 245.864, 34.000],
    ["M9", 245.864, 37.500],
    ["M9", 245.864, 41.000],
    ["M9", 245.864, 44.500],
    ["M9", 245.864, 48.000],
    ["M9", 285.864, 34.000],
    ["M9", 285.864, 37.500],
    ["M9", 285.864, 41.000],
    ["M9", 285.864, 44.500],
    ["M9", 285.864, 48.000],
    ["M9", 325.864, 34.000],
    ["M9", 325.864, 37.500],
    ["M9", 325.864, 41.000],
    ["M9", 325.864, 44.500],
    ["M9", 325.864, 48.000],
    ["M9", 365.864, 34.000],
    ["M9", 365.864, 37.500],
    ["M9", 365.864, 41.000],
    ["M9", 365.864, 44.500],
    ["M9", 365.864, 48.000],
    ["M9", 405.864, 34.000],
    ["M9", 405.864, 37.500],
    ["M9", 405.864, 41.000],
    ["M9", 405.864, 44.500],
    ["M9", 405.864, 48.000],
    ["M9", 445.864, 34.000],
    ["M9", 445.864, 37.500],
    ["M9", 445.864, 41.000],
    ["M9", 445.864, 44.500],
    ["M9", 445.864, 48.000],
    ["M9", 485.864, 34.000],
    ["M9", 485.864, 37.500],
    ["M9", 485.864, 41.000],
    ["M9", 485.864, 44.500],
    ["M9", 485.864, 48.000],
    ["M9", 525.864, 34.000],
    ["M9", 525.864, 37.500],
    ["M9", 525.864, 41.000],
    ["M9", 525.864, 44.500],
    ["M9", 525.864, 48.000],
    ["M9", 565.864, 34.000],
    ["M9", 565.864, 37.500],
    ["M9", 565.864, 41.000],
    ["M9", 565.864, 44.500],
    ["M9", 565.864, 48.000],
    ["M9", 605.864, 34.000],
    ["M9", 605.864, 37.500],
    ["M9", 605.864, 41.000],
    ["M9", 605.864, 44.500],
    ["M9", 605.864, 48.000],
    ["M9", 645.864, 34.000],
    ["M9", 645.864, 37.500],
    ["M9", 645.864, 41.000],
    ["M9", 645.864, 44.500],
    ["M9", 645.864, 48.000],
    ["M9", 45.864, 74.000],
    ["M9", 45.864, 77.500],
    ["M9", 45.864, 81.000],
    ["M9", 45.864, 84.500],
    ["M9", 45.864, 88.000],
    ["M9", 85.864, 74.000],
    ["M9", 85.864, 77.500],
    ["M9", 85.864, 81.000],
    ["M9", 85.864, 84.500],
    ["M9", 85.864, 88.000],
    ["M9", 125.864, 74.000],
    ["M9", 125.864, 77.500],
    ["M9", 125.864, 81.000],
    ["M9", 125.864, 84.500],
    ["M9", 125.864, 88.000],
    ["M9", 165.864, 74.000],
    ["M9", 165.864, 77.500],
    ["M9", 165.864, 81.000],
    ["M9", 165.864, 84.500],
    ["M9", 165.864, 88.000],
    ["M9", 205.864, 74.000],
    ["M9", 205.864, 77.500],
    ["M9", 205.864, 81.000],
    ["M9", 205.864, 84.500],
    ["M9", 205.864, 88.000],
    ["M9", 245.864, 74.000],
    ["M9", 245.864, 77.500],
    ["M9", 245.864, 81.000],
    ["M9", 245.864, 84.500],
    ["M9", 245.864, 88.000],
    ["M9", 285.864, 74.000],
    ["M9", 285.864, 77.500],
    ["M9", 285.864, 81.000],
    ["M9", 285.864, 84.500],
    ["M9", 285.864, 88.000],
    ["M9", 325.864, 74.000],
    ["M9", 325.864, 77.500],
    ["M9", 325.864, 81.000],
    ["M9", 325.864, 84.500],
    ["M9", 325.864, 88.000],
    ["M9", 365.864, 74.000],
    ["M9", 365.864, 77.500],
    ["M9", 365.864, 81.000],
    ["M9", 365.864, 84.500],
    ["M9", 365.864, 88.000],
    ["M9", 405.864, 74.000],
    ["M9", 405.864, 77.500],
    ["M9", 405.864, 81.000],
    ["M9", 405.864, 84.500],
    ["M9", 405.864, 88.000],
    ["M9", 445.864, 74.000],
    ["M9", 445.864, 77.500],
    ["M9", 445.864, 81.000],
    ["M9", 445.864, 84.500],
    ["M9", 445.864, 88.000],
    ["M9", 485.864, 74.000],
    ["M9", 485.864, 77.500],
    ["M9", 485.864, 81.000],
    ["M9", 485.864, 84.500],
    ["M9", 485.864, 88.000],
    ["M9", 525.864, 74.000],
    ["M9", 525.864, 77.500],
    ["M9", 525.864, 81.000],
    ["M9", 525.864, 84.500],
    ["M9", 525.864, 88.000],
    ["M9", 565.864, 74.000],
    ["M9", 565.864, 77.500],
    ["M9", 565.864, 81.000],
    ["M9", 565.864, 84.500],
    ["M9", 565.864, 88.000],
    ["M9", 605.864, 74.000],
    ["M9", 605.864, 77.500],
    ["M9", 605.864, 81.000],
    ["M9", 605.864, 84.500],
    ["M9", 605.864, 88.000],
    ["M9", 645.864, 74.000],
    ["M9", 645.864, 77.500],
    ["M9", 645.864, 81.000],
    ["M9", 645.864, 84.500],
    ["M9", 645.864, 88.000],
    ["M9", 45.864, 114.000],
    ["M9", 45.864, 117.500],
    ["M9", 45.864, 121.000],
    ["M9", 45.864, 124.500],
    ["M9", 45.864, 128.000],
    ["M9", 85.864, 114.000],
    ["M9", 85.864, 117.500],
    ["M9", 85.864, 121.000],
    ["M9", 85.864, 124.500],
    ["M9", 85.864, 128.000],
    ["M9", 125.864, 114.000],
    ["M9", 125.864, 117.500],
    ["M9", 125.864, 121.000],
    ["M9", 125.864, 124.500],
    ["M9", 125.864, 128.000],
    ["M9", 165.864, 114.000],
    ["M9", 165.864, 117.500],
    ["M9", 165.864, 121.000],
    ["M9", 165.864, 124.500],
    ["M9", 165.864, 128.000],
    ["M9", 205.864, 114.000],
    ["M9", 205.864, 117.500],
    ["M9", 205.864, 121.000],
    ["M9", 205.864, 124.500],
    ["M9", 205.864, 128.000],
    ["M9", 245.864, 114.000],
    ["M9", 245.864, 117.500],
    ["M9", 245.864, 121.000],
    ["M9", 245.864, 124.500],
    ["M9", 245.864, 128.000],
    ["M9", 285.864, 114.000],
    ["M9", 285.864, 117.500],
    ["M9", 285.864, 121.000],
    ["M9", 285.864, 124.500],
    ["M9", 285.864, 128.000],
    ["M9", 325.864, 114.000],
    ["M9", 325.864, 117.500],
    ["M9", 325.864, 121.000],
    ["M9", 325.864, 124.500],
    ["M9", 325.864, 128.000],
    ["M9", 365.864, 114.000],
    ["M9", 365.864, 117.500],
    ["M9", 365.864, 121.000],
    ["M9", 365.864, 124.500],
    ["M9", 365.864, 128.000],
    ["M9", 405.864, 114.000],
    ["M9", 405.864, 117.500],
    ["M9", 405.864, 121.000],
    ["M9", 405.864, 124.500],
    ["M9", 405.864, 128.000],
    ["M9", 445.864, 114.000],
    ["M9", 445.864, 117.500],
    ["M9", 445.864, 121.000],
    ["M9", 445.864, 124.500],
    ["M9", 445.864, 128.000],
    ["M9", 485.864, 114.000],
    ["M9", 485.864, 117.500],
    ["M9", 485.864, 121.000],
    ["M9", 485.864, 124.500],
    ["M9", 485.864, 128.000],
    ["M9", 525.864, 114.000],
    ["M9", 525.864, 117.500],
    ["M9", 525.864, 121.000],
    ["M9", 525.864, 124.500],
    ["M9", 525.864, 128.000],
    ["M9", 565.864, 114.000],
    ["M9", 565.864, 117.500],
    ["M9", 565.864, 121.000],
    ["M9", 565.864, 124.500],
    ["M9", 565.864, 128.000],
    ["M9", 605.864, 114.000],
    ["M9", 605.864, 117.500],
    ["M9", 605.864, 121.000],
    ["M9", 605.864, 124.500],
    ["M9", 605.864, 128.000],
    ["M9", 645.864, 114.000],
    ["M9", 645.864, 117.500],
    ["M9", 645.864, 121.000],
    ["M9", 645.864, 124.500],
    ["M9", 645.864, 128.000],
    ["M9", 45.864, 154.000],
    ["M9", 45.864, 157.500],
    ["M9", 45.864, 161.000],
    ["M9", 45.864, 164.500],
    ["M9", 45.864, 168.000],
    ["M9", 85.864, 154.000],
    ["M9", 85.864, 157.500],
    ["M9", 85.864, 161.000],
    ["M9", 85.864, 164.500],
    ["M9", 85.864, 168.000],
    ["M9", 125.864, 154.000],
    ["M9", 125.864, 157.500],
    ["M9", 125.864, 161.000],
    ["M9", 125.864, 164.500],
    ["M9", 125.864, 168.000],
    ["M9", 165.864, 154.000],
    ["M9", 165.864, 157.500],
    ["M9", 165.864, 161.000],
    ["M9", 165.864, 164.500],
    ["M9", 165.864, 168.000],
    ["M9", 205.864, 154.000],
    ["M9", 205.864, 157.500],
    ["M9", 205.864, 161.000],
    ["M9", 205.864, 164.500],
    ["M9", 205.864, 168.000],
    ["M9", 245.864, 154.000],
    ["M9", 245.864, 157.500],
    ["M9", 245.864, 161.000],
    ["M9", 245.864, 164.500],
    ["M9", 245.864, 168.000],
    ["M9", 285.864, 154.000],
    ["M9", 285.864, 157.500],
    ["M9", 285.864, 161.000],
    ["M9", 285.864, 164.500],
    ["M9", 285.864, 168.000],
    ["M9", 325.864, 154.000],
    ["M9", 325.864, 157.500],
    ["M9", 325.864, 161.000],
    ["M9", 325.864, 164.500],
    ["M9", 325.864, 168.000],
    ["M9", 365.864, 154.000],
    ["M9", 365.864, 157.500],
    ["M9", 365.864, 161.000],
    ["M9", 365.864, 164.500],
    ["M9", 365.864, 168.000],
    ["M9", 405.864, 154.000],
    ["M9", 405.864, 157.500],
    ["M9", 405.864, 161.000],
    ["M9", 405.864, 164.500],
    ["M9", 405.864, 168.000],
    ["M9", 445.864, 154.000],
    ["M9", 445.864, 157.500],
    ["M9", 445.864, 161.000],
    ["M9", 445.864, 164.500],
    ["M9", 445.864, 168.000],
    ["M9", 485.864, 154.000],
    ["M9", 485.864, 157.500],
    ["M9", 485.864, 161.000],
    ["M9", 485.864, 164.500],
    ["M9", 485.864, 168.000],
    ["M9", 525.864, 154.000],
    ["M9", 525.864, 157.500],
    ["M9", 525.864, 161.000],
    ["M9", 525.864, 164.500],
    ["M9", 525.864, 168.000],
    ["M9", 565.864, 154.000],
    ["M9", 565.864, 157.500],
    ["M9", 565.864, 161.000],
    ["M9", 565.864, 164.500],
    ["M9", 565.864, 168.000],
    ["M9", 605.864, 154.000],
    ["M9", 605.864, 157.500],
    ["M9", 605.864, 161.000],
    ["M9", 605.864, 164.500],
    ["M9", 605.864, 168.000],
    ["M9", 645.864, 154.000],
    ["M9", 645.864, 157.500],
    ["M9", 645.864, 161.000],
    ["M9", 645.864, 164.500],
    ["M9", 645.864, 168.000],
    ["M9", 45.864, 194.000],
    ["M9", 45.864, 197.500],
    ["M9", 45.864, 201.000],
    ["M9", 45.864, 204.500],
    ["M9", 45.864, 208.000],
    ["M9", 85.864, 194.000],
    ["M9", 85.864, 197.500],
    ["M9", 85.864, 201.000],
    ["M9", 85.864, 204.500],
    ["M9", 85.864, 208.000],
    ["M9", 125.864, 194.000],
    ["M9", 125.864, 197.500],
    ["M9", 125.864, 201.000],
    ["M9", 125.864, 204.500],
    ["M9", 125.864, 208.000],
    ["M9", 165.864, 194.000],
    ["M9", 165.864, 197.500],
    ["M9", 165.864, 201.000],
    ["M9", 165.864, 204.500],
    ["M9", 165.864, 208.000],
    ["M9", 205.864, 194.000],
    ["M9", 205.864, 197.500],
    ["M9", 205.864, 201.000],
    ["M9", 205.864, 204.500],
    ["M9", 205.864, 208.000],
    ["M9", 245.864, 194.000],
    ["M9", 245.864, 197.500],
    ["M9", 245.864, 201.000],
    ["M9", 245.864, 204.500],
    ["M9", 245.864, 208.000],
    ["M9", 285.864, 194.000],
    ["M9", 285.864, 197.500],
    ["M9", 285.864, 201.000],
    ["M9", 285.864, 204.500],
    ["M9", 285.864, 208.000],
    ["M9", 325.864, 194.000],
    ["M9", 325.864, 197.500],
    ["M9", 325.864, 201.000],
    ["M9", 325.864, 204.500],
    ["M9", 325.864, 208.000],
    ["M9", 365.864, 194.000],
    ["M9", 365.864, 197.500],
    ["M9", 365.864, 201.000],
    ["M9", 365.864, 204.500],
    ["M9", 365.864, 208.000],
    ["M9", 405.864, 194.000],
    ["M9", 405.864, 197.500],
    ["M9", 405.864, 201.000],
    ["M9", 405.864, 204.500],
    ["M9", 405.864, 208.000],
    ["M9", 445.864, 194.000],
    ["M9", 445.864, 197.500],
    ["M9", 445.864, 201.000],
    ["M9", 445.864, 204.500],
    ["M9", 445.864, 208.000],
    ["M9", 485.864, 194.000],
    ["M9", 485.864, 197.500],
    ["M9", 485.864, 201.000],
    ["M9", 485.864, 204.500],
    ["M9", 485.864, 208.000],
    ["M9", 525.864, 194.000],
    ["M9", 525.864, 197.500],
    ["M9", 525.864, 201.000],
    ["M9", 525.864, 204.500],
    ["M9", 525.864, 208.000],
    ["M9", 565.864, 194.000],
    ["M9", 565.864, 197.500],
    ["M9", 565.864, 201.000],
    ["M9", 565.864, 204.500],
    ["M9", 565.864, 208.000],
    ["M9", 605.864, 194.000],
    ["M9", 605.864, 197.500],
    ["M9", 605.864, 201.000],
    ["M9", 605.864, 204.500],
    ["M9", 605.864, 208.000],
    ["M9", 645.864, 194.000],
    ["M9", 645.864, 197.500],
    ["M9", 645.864, 201.000],
    ["M9", 645.864, 204.500],
    ["M9", 645.864, 208.000],
    ["M9", 45.864, 234.000],
    ["M9", 45.864, 237.500],
    ["M9", 45.864, 241.000],
    ["M9", 45.864, 244.500],
    ["M9", 45.864, 248.000],
    ["M9", 85.864, 234.000],
    ["M9", 85.864, 237.500],
    ["M9", 85.864, 241.000],
    ["M9", 85.864, 244.500],
    ["M9", 85.864, 248.000],
    ["M9", 125.864, 234.000],
    ["M9", 125.864, 237.500],
    ["M9", 125.864, 241.000],
    ["M9", 125.864, 244.500],
    ["M9", 125.864, 248.000],
    ["M9", 165.864, 234.000],
    ["M9", 165.864, 237.500],
    ["M9", 165.864, 241.000],
    ["M9", 165.864, 244.500],
    ["M9", 165.864, 248.000],
    ["M9", 205.864, 234.000],
    ["M9", 205.864, 237.500],
    ["M9", 205.864, 241.000],
    ["M9", 205.864, 244.500],
    ["M9", 205.864, 248.000],
    ["M9", 245.864, 234.000],
    ["M9", 245.864, 237.500],
    ["M9", 245.864, 241.000],
    ["M9", 245.864, 244.500],
    ["M9", 245.864, 248.000],
    ["M9", 285.864, 234.000],
    ["M9", 285.864, 237.500],
    ["M9", 285.864, 241.000],
    ["M9", 285.864, 244.500],
    ["M9", 285.864, 248.000],
    ["M9", 325.864, 234.000],
    ["M9", 325.864, 237.500],
    ["M9", 325.864, 241.000],
    ["M9", 325.864, 244.500],
    ["M9", 325.864, 248.000],
    ["M9", 365.864, 234.000],
    ["M9", 365.864, 237.500],
    ["M9", 365.864, 241.000],
    ["M9", 365.864, 244.500],
    ["M9", 365.864, 248.000],
    ["M9", 405.864, 234.000],
    ["M9", 405.864, 237.500],
    ["M9", 405.864, 241.000],
    ["M9", 405.864, 244.500],
    ["M9", 405.864, 248.000],
    ["M9", 445.864, 234.000],
    ["M9", 445.864, 237.500],
    ["M9", 445.864, 241.000],
    ["M9", 445.864, 244.500],
    ["M9", 445.864, 248.000],
    ["M9", 485.864, 234.000],
    ["M9", 485.864, 237.500],
    ["M9", 485.864, 241.000],
    ["M9", 485.864, 244.500],
    ["M9", 485.864, 248.000],
    ["M9", 525.864, 234.000],
    ["M9", 525.864, 237.500],
    ["M9", 525.864, 241.000],
    ["M9", 525.864, 244.500],
    ["M9", 525.864, 248.000],
    ["M9", 565.864, 234.000],
    ["M9", 565.864, 237.500],
    ["M9", 565.864, 241.000],
    ["M9", 565.864, 244.500],
    ["M9", 565.864, 248.000],
    ["M9", 605.864, 234.000],
    ["M9", 605.864, 237.500],
    ["M9", 605.864, 241.000],
    ["M9", 605.864, 244.500],
    ["M9", 605.864, 248.000],
    ["M9", 645.864, 234.000],
    ["M9", 645.864, 237.500],
    ["M9", 645.864, 241.000],
    ["M9", 645.864, 244.500],
    ["M9", 645.864, 248.000],
    ["M9", 45.864, 274.000],
    ["M9", 45.864, 277.500],
    ["M9", 45.864, 281.000],
    ["M9", 45.864, 284.500],
    ["M9", 45.864, 286.880],
    ["M9", 85.864, 274.000],
    ["M9", 85.864, 277.500],
    ["M9", 85.864, 281.000],
    ["M9", 85.864, 284.500],
    ["M9", 85.864, 286.880],
    ["M9", 125.864, 274.000],
    ["M9", 125.864, 277.500],
    ["M9", 125.864, 281.000],
    ["M9", 125.864, 284.500],
    ["M9", 125.864, 286.880],
    ["M9", 165.864, 274.000],
    ["M9", 165.864, 277.500],
    ["M9", 165.864, 281.000],
    ["M9", 165.864, 284.500],
    ["M9", 165.864, 286.880],
    ["M9", 205.864, 274.000],
    ["M9", 205.864, 277.500],
    ["M9", 205.864, 281.000],
    ["M9", 205.864, 284.500],
    ["M9", 205.864, 286.880],
    ["M9", 245.864, 274.000],
    ["M9", 245.864, 277.500],
    ["M9", 245.864, 281.000],
    ["M9", 245.864, 284.500],
    ["M9", 245.864, 286.880],
    ["M9", 285.864, 274.000],
    ["M9", 285.864, 277.500],
    ["M9", 285.864, 281.000],
    ["M9", 285.864, 284.500],
    ["M9", 285.864, 286.880],
    ["M9", 325.864, 274.000],
    ["M9", 325.864, 277.500],
    ["M9", 325.864, 281.000],
    ["M9", 325.864, 284.500],
    ["M9", 325.864, 286.880],
    ["M9", 365.864, 274.000],
    ["M9", 365.864, 277.500],
    ["M9", 365.864, 281.000],
    ["M9", 365.864, 284.500],
    ["M9", 365.864, 286.880],
    ["M9", 405.864, 274.000],
    ["M9", 405.864, 277.500],
    ["M9", 405.864, 281.000],
    ["M9", 405.864, 284.500],
    ["M9", 405.864, 286.880],
    ["M9", 445.864, 274.000],
    ["M9", 445.864, 277.500],
    ["M9", 445.864, 281.000],
    ["M9", 445.864, 284.500],
    ["M9", 445.864, 286.880],
    ["M9", 485.864, 274.000],
    ["M9", 485.864, 277.500],
    ["M9", 485.864, 281.000],
    ["M9", 485.864, 284.500],
    ["M9", 485.864, 286.880],
    ["M9", 525.864, 274.000],
    ["M9", 525.864, 277.500],
    ["M9", 525.864, 281.000],
    ["M9", 525.864, 284.500],
    ["M9", 525.864, 286.880],
    ["M9", 565.864, 274.000],
    ["M9", 565.864, 277.500],
    ["M9", 565.864, 281.000],
    ["M9", 565.864, 284.500],
    ["M9", 565.864, 286.880],
    ["M9", 605.864, 274.000],
    ["M9", 605.864, 277.500],
    ["M9", 605.864, 281.000],
    ["M9", 605.864, 284.500],
    ["M9", 605.864, 286.880],
    ["M9", 645.864, 274.000],
    ["M9", 645.864, 277.500],
    ["M9", 645.864, 281.000],
    ["M9", 645.864, 284.500],
    ["M9", 645.864, 286.880],
]
