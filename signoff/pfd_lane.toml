# Lane partition, hardened once and placed four times at the top
include = "signoff/pfd_lane.limits.toml"
design = "designs/pfd_lane.json"

[files]
synth = "build/flow/results/asap7/pfd_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pfd_lane/base/6_final.odb"
gds = "build/flow/results/asap7/pfd_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfd_lane_shift.sdc"]

# Port budgets: the lane keeps 25% of the period behind each pin, and the top has the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.9375]
output_ns = [0.0, 0.9375]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAMs of the lane, and the 64x256 of the rest of the cluster that the bench runs with it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["stat_err_chunk[1]", "stat_err_overflow[1]"]
reason = "each counts the header slots that met the error this cycle, and with HEADER_SLOTS = 1 the count never reaches 2; the ports keep the plan's two bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same scan pins, and the lane's clock gates take scan_en as their test enable, so test_mode has no load here"
