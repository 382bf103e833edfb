# pfd_cluster, scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports at 100 MHz while the chains shift, with rising edges together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test straps
# The chains shift with scan_en and test_mode held at 1 by the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift, so the synchronizers see no edge in this mode.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]

# Boundary drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester launches inputs and strobes outputs at mid-cycle, so each side of a port has 5000 ps.
# AXI ports stay on axi_clk and the rest on core_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

set axi_names [lmap port [concat $axi_inputs $axi_outputs] { get_full_name $port }]
set core_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $axi_names} continue
  set port
}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] in $axi_names} continue
  set port
}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
