# Cluster top level, with the lanes and the extractor as hardened blocks
include = ["signoff/pfd_cluster.limits.toml", "signoff/pfd_cluster.bumps.toml"]
design = "designs/pfd_cluster.json"

# axi_clk is core_clk divided by two, with its rising edges on core_clk's
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/pfd_cluster/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pfd_cluster/base/6_final.odb"
gds = "build/flow/results/asap7/pfd_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfd_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfd_cluster_shift.sdc"]

# Port budgets of the project's own ports; the interfaces' budgets are the specification's
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the first two flops of its own domain's three-flop synchronizer"

# SRAMs: the ingress FIFOs' 64x256 ships no model, and the lanes' SRAMs sit inside the hardened lanes
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Hardened blocks, with the views that the flow writes one corner at a time
[[macro]]
name = "pfd_lane"
lef = "build/flow/results/asap7/pfd_lane/base/pfd_lane.lef"
gds = "build/flow/results/asap7/pfd_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/pfd_lane/base/pfd_lane_slow.lib", typical = "build/flow/results/asap7/pfd_lane/base/pfd_lane_typ.lib", fast = "build/flow/results/asap7/pfd_lane/base/pfd_lane_fast.lib" }

[[macro]]
name = "pfd_extractor"
lef = "build/flow/results/asap7/pfd_extractor/base/pfd_extractor.lef"
gds = "build/flow/results/asap7/pfd_extractor/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/pfd_extractor/base/pfd_extractor_slow.lib", typical = "build/flow/results/asap7/pfd_extractor/base/pfd_extractor_typ.lib", fast = "build/flow/results/asap7/pfd_extractor/base/pfd_extractor_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# The chip's bumps feed the grid: VDD and VSS each on a 50 um grid, 25 um apart in x and y, 16 um wide.
# Their feed points on the M9 straps are in signoff/pfd_cluster.bumps.toml, written by make bumps.
