# Threshold-voltage ECO on the routed block (eco_vt.tcl)
# Setup passes over the worst 100 paths. Each tried swap retimes the block, so the lane, with thousands
# of failing endpoints, takes one pass.
export PFD_ECO_SETUP_PASSES = 2
ifeq ($(DESIGN_NAME),pfd_lane)
export PFD_ECO_SETUP_PASSES = 1
endif

.PHONY: do-pfd-eco
do-pfd-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash $(PFD_SCRIPTS)/eco_vt.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	$(OPENROAD_CMD) -no_splash $(PFD_SCRIPTS)/eco_apply.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_apply.log
