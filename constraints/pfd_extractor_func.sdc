# pfd_extractor, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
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
# We take the top-level repeater or register behind each input to be a BUFx4 of the LVT library. Each output sees
# the input of such a repeater (0.53 fF) and about 20 um of M4 to M6 at 0.18 fF/um before it, so 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The block keeps 25% of the period on its side of each port (register at the pin), so the outside takes 0.75 x 1250 = 937.5 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set test_inputs [get_ports {scan_en test_mode}]
set block_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode}} continue
  set port
}]
set_input_delay {*}$core -max 937.5 $block_inputs
set_input_delay {*}$core -min 0 $block_inputs

# scan_en and test_mode are static while the core clock captures, so the block may spend the whole period on their trees.
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

set_output_delay {*}$core -max 937.5 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
