# Cluster top level, with the lanes and the extractor as hardened blocks
include = "signoff/pfd_cluster.limits.toml"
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

# The chip's bumps feed the grid: VDD and VSS each on a 50 um grid, 25 um apart in x and y. Each M9 strap runs
# under one column of bumps, and a 16 um bump covers three points along it.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 525.0, 69.0], ["M9", 525.0, 75.0], ["M9", 525.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
  ["M9", 525.0, 119.0], ["M9", 525.0, 125.0], ["M9", 525.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 525.0, 169.0], ["M9", 525.0, 175.0], ["M9", 525.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
  ["M9", 475.0, 219.0], ["M9", 475.0, 225.0], ["M9", 475.0, 231.0],
  ["M9", 525.0, 219.0], ["M9", 525.0, 225.0], ["M9", 525.0, 231.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 50.0], ["M9", 450.0, 56.0],
  ["M9", 500.0, 44.0], ["M9", 500.0, 50.0], ["M9", 500.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0],
  ["M9", 450.0, 94.0], ["M9", 450.0, 100.0], ["M9", 450.0, 106.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0],
  ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0],
  ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0],
  ["M9", 450.0, 144.0], ["M9", 450.0, 150.0], ["M9", 450.0, 156.0],
  ["M9", 500.0, 144.0], ["M9", 500.0, 150.0], ["M9", 500.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0],
  ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0],
  ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0],
  ["M9", 350.0, 194.0], ["M9", 350.0, 200.0], ["M9", 350.0, 206.0],
  ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0],
  ["M9", 450.0, 194.0], ["M9", 450.0, 200.0], ["M9", 450.0, 206.0],
  ["M9", 500.0, 194.0], ["M9", 500.0, 200.0], ["M9", 500.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
  ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
  ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
  ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0],
  ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0],
  ["M9", 300.0, 244.0], ["M9", 300.0, 250.0], ["M9", 300.0, 256.0],
  ["M9", 350.0, 244.0], ["M9", 350.0, 250.0], ["M9", 350.0, 256.0],
  ["M9", 400.0, 244.0], ["M9", 400.0, 250.0], ["M9", 400.0, 256.0],
  ["M9", 450.0, 244.0], ["M9", 450.0, 250.0], ["M9", 450.0, 256.0],
  ["M9", 500.0, 244.0], ["M9", 500.0, 250.0], ["M9", 500.0, 256.0],
]
