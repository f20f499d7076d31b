include = "signoff/te_part.limits.toml"
design = "designs/te_part.json"

[files]
synth = "build/flow/te_part/results/asap7/te_part/base/1_2_yosys.v"
odb = "build/flow/te_part/results/asap7/te_part/base/6_final.odb"
gds = "build/flow/te_part/results/asap7/te_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/te_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/te_part_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# the staging banks are the top's; the bench tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# Partition budgets, with their reasons in the functional constraints. The
# retire port takes the top's 600 ps and 40 ps for the top's port buffer and
# channel route. Inputs from the top take 300 ps and outputs to it 500 ps, and
# the scan ports take the same in functional mode. In shift mode the tester
# has 3 ns each way.
[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_pointer", "u_fifo.write_pointer", "u_intake.enc_ready"]
reason = "Gray-coded FIFO pointers and the encoder's ready flag, each through a two-stage te_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
to = ["u_intake.item"]
reason = "FIFO words, read on enc_clk only after the write pointer that covers them has passed its synchronizer"

[[allow]]
what = "constant_output"
names = ["link_data[50]", "link_data[51]", "link_data[52]", "link_data[53]", "link_data[54]", "link_data[55]", "link_data[56]"]
reason = "the low bits of each header flit's delta field are left at zero for the funnel to fill"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
