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

# The lanes' stat_err_chunk[1] and stat_err_overflow[1] are tied off inside the lane, so its view gives them no clock
[[crossing]]
scheme = "static"
from = ["u_lane*.stat_err_chunk", "u_lane*.stat_err_overflow"]
modes = ["func"]
reason = "bit 1 of each is constant in the lane, since with HEADER_SLOTS = 1 no cycle counts two header slots; bit 0 is timed as a core_clk output of the lane's view"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every access ends with an OKAY response, unmapped addresses too, as the interface's register section specifies"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers sit at word addresses with address bits [1:0] ignored, and every writable field lies in bits [7:0], since counters clear on any write"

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
