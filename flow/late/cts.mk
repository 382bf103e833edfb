# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(PFD_SCRIPTS)/late_pre_cts.tcl
export POST_CTS_TCL = $(PFD_SCRIPTS)/late_post_cts.tcl

# The top's gated registers sit in pockets between the FIFO macros, and with 50 um clusters the leaf nets
# crossed from one pocket to the next. Clusters of at most 8 registers within 25 um stay in one pocket. The
# clock gates form a tree of their own, whose default cluster diameter (the die's width) hung four gates
# from one buffer across the die.
ifeq ($(DESIGN_NAME),pfd_cluster)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
  -sink_clustering_size 8 -sink_clustering_max_diameter 25 -macro_clustering_size 4 -macro_clustering_max_diameter 60
endif

# Hold margin of the repairs from the tree on. With 25 ps the extractor had 14,911 endpoints to mend
# and its repair ran out of buffers; sign-off already carries 8 ps of hold uncertainty.
export HOLD_SLACK_MARGIN = 10

# The stock metrics take minutes a stage here and show the tree before its repair, so our hooks
# write their own reports instead. Earlier stages keep theirs.
do-4_1_cts: export SKIP_REPORT_METRICS = 1
