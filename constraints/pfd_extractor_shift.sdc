# pfd_extractor, scan shift mode (ps, fF)

# Clock
# The tester drives core_clk at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Boundary drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester launches inputs and strobes outputs at mid-cycle, so each side of a port has 5000 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]

set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
