# The lane's rtl check on its synthesized netlist, run with -D netlist=1_synth (row pfd_lane:rtl)
include = "signoff/pfd_lane.toml"
