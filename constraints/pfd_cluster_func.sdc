# pfd_cluster, functional mode (ps, fF)

# Clocks
# axi_clk is core_clk divided by two in the chip's clock generator, with its rising edges on every other
# rising edge of core_clk. Both start at time zero, and paths between them are timed as synchronous.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test straps
# The flow leaves scan_en and test_mode free so that the shift paths get hold repair.
# Sign-off holds both at 0, as they are in the chip's functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Boundary drivers and loads
# We take the chip-level repeater or register behind each input to be a BUFx4 of the LVT library. Each output sees
# the input of such a repeater (0.53 fF) and about 50 um of wire at 0.18 fF/um before it, so 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Ingress streams, west edge
set ingress_inputs [get_ports -filter "direction == input" ing*]
set_input_delay {*}$core -max 560 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs

set ingress_outputs [get_ports -filter "direction == output" ing*]
set_output_delay {*}$core -max 560 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Matcher link, east edge
set matcher_inputs [get_ports -filter "direction == input" mat*]
set_input_delay {*}$core -max 815 $matcher_inputs
set_input_delay {*}$core -min 0 $matcher_inputs

set matcher_outputs [get_ports -filter "direction == output" mat*]
set_output_delay {*}$core -max 815 $matcher_outputs
set_output_delay {*}$core -min 0 $matcher_outputs

# AXI4-Lite and interrupt, north edge
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$axi -max 1250 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
set_output_delay {*}$axi -max 1250 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports, south edge
# They carry no functional data, so in this mode they only have to settle within the cycle: half of it on each side.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max 625 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max 625 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# scan_en and test_mode are static while the core clock captures, so the whole period is left for their trees.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Resets, south edge
# core_rst_n and axi_rst_n are asynchronous and enter three-flop synchronizers. The wire from each pin to its
# first stage is bounded by one core period, so that a reset edge reaches the synchronizer within a cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n axi_rst_n}]
# The synchronizers resolve the arrival, so a hold check on the asynchronous resets has no meaning.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
