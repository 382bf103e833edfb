# Outside the flow. Runs as the second session of the extractor's eco stage at f90f444 (record Extractor ECO)
# Detailed route of an ECO's changed nets, then fill and supplies

read_db $::env(RESULTS_DIR)/5_4_eco_edit.odb

# Only the changed nets kept their guides, and the router leaves the routed nets' wires in place
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "Design routed: [design_is_routed -verbose]"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
