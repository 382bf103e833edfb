# Global route
# Capacity held back on each layer, as the platform's 0.25 unless a level's congestion report says
# otherwise. The lane's report showed vertical overflow north-east of its SRAMs and horizontal overflow
# across the second stack, so M3 to M5 get 0.15 and M2 keeps its margin for pin access.
export PFD_LAYER_ADJUST = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ifeq ($(DESIGN_NAME),pfd_lane)
export PFD_LAYER_ADJUST = M2 0.25 M3 0.15 M4 0.15 M5 0.15
endif
# The top's first global route overflowed over the lanes, where the links to the extractor run east on M6
# and up on M7 above the lanes' own layers. Those two layers hold back less there. M6 holds back nothing,
# because global route already halves it over the lanes' M5 obstruction (the M6-M7 via is wider than 0.8
# of the M6 pitch), which leaves 4 of 9 tracks a gcell, and 10% of that took one more.
ifeq ($(DESIGN_NAME),pfd_cluster)
export PFD_LAYER_ADJUST = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0.10
endif
# The top's clock nets take M6 and M7 only. On M4 and M5 the branches of the skids' and FIFOs' gated trees
# went round the FIFO macros and through the crowded rows beneath them, and their registers came up to
# 157 ps later at FF than the tree had them (87 ps on average at the skids), which the ingress inputs
# paid for in hold. With M6 and M7 the same tree's skid registers came 20 ps earlier than the tree's
# estimate on average, level with the rest (fifteenth route's tree, trial global routes).
ifeq ($(DESIGN_NAME),pfd_cluster)
export PFD_CLOCK_MIN_LAYER = M6
endif
export SKIP_ANTENNA_REPAIR = 1

# No stock timing repair at global route. On the extractor the stock repair spent its first 20 minutes on
# port hold (in_data against registers clocked 150 ps after the mean), at a few buffers a minute.
# Those misses come from the tree's skew, which a repair here cannot remove.
export SKIP_INCREMENTAL_REPAIR = 1
# The top repairs setup and then hold in its own hook instead (late_post_grt.tcl). Its misses there lie on
# links of 300 to 500 um between the lanes, the FIFOs and the extractor, whose wires only the global routes
# show as they are.
# The lane repairs there too: its setup went from -15.2 ps after the tree to -107.6 ps on the global
# routes and -145.2 ps routed (sixth route), on the state loop's started_q fanout into the stage
# registers' load select, which only the routes' parasitics show.
# The extractor with its output port registers held at their pins read -224.8 ps on its global routes
# (eighth route), an OA21x2 driving 51.5 fF into a lane's stage register. The same repair on that
# database gave -41.1 ps of setup at SS, and hold at FF went from -55.9 to -38.1 ps (record Extractor
# input hold).
ifneq ($(filter pfd_cluster pfd_lane pfd_extractor,$(DESIGN_NAME)),)
export PFD_GRT_REPAIR = 1
endif
# Slew and hold after the repairs on the global routes (late_grt_slew_hold.tcl). The slew margin is in %.
export PFD_GRT_SLEW_MARGIN = 10
# The extractor's input registers get hold cells sized to each miss, keeping 10 ps of setup at SS.
ifeq ($(DESIGN_NAME),pfd_extractor)
export PFD_GRT_INPUT_HOLD = 10
# Slew once more on the final global routes, with this margin in %. Of 1,852 driver pins over 150 ps
# at SS, the fourteenth route's routed slew came to a median 1.01 and a 95th percentile 1.16 times the
# slew on a global route of the same tree, and 2.6% grew by more than the 25% that a 20% margin allows.
export PFD_GRT_FINAL_SLEW = 20
endif
export PRE_GLOBAL_ROUTE_TCL = $(PFD_SCRIPTS)/late_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFD_SCRIPTS)/late_post_grt.tcl

do-5_1_grt: export SKIP_REPORT_METRICS = 1

# Detailed route
# The first three rounds reroute the whole block and left some 4,000 violations at the lane. The fourth
# round, the first that only reworks the areas around the violations, took the lane to 70 and the
# seventh to none, so every level goes on to round 15. A second call on a routed block does not help,
# since it leaves routed nets alone for three rounds and then stopped on a pin without an access point
# (DRT-1231) at the top, in a session of its own. One antenna repair follows, with its own reroute.
export DETAILED_ROUTE_END_ITERATION = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# At the top, 14 of the M6 supply stubs east of the extractor lie level with its output pins, and the
# route stalled with 28 violations there after 15 rounds. The stubs within 0.1 um of a block pin's
# track and 0.2 um of its edge are removed before detailed routing (late_pre_drt.tcl).
ifeq ($(DESIGN_NAME),pfd_cluster)
export PFD_STUB_CLEARANCE = 0.1
export PRE_DETAIL_ROUTE_TCL = $(PFD_SCRIPTS)/late_pre_drt.tcl
endif
