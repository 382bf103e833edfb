# abersoch-pfd implementation flow on ORFS

# The levels' configurations find the platform through it, also where the environment does not set it.
export FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
LEVELS := pfd_lane pfd_extractor pfd_cluster
PARTITIONS := pfd_lane pfd_extractor
STAGES := synth floorplan globalplace place cts route eco final

# The platform overwrites DONT_USE_CELLS from the design's config, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# A scratch constraints folder can stand in until constraints/ holds a level's SDC.
PFD_SDC_DIR ?= $(CURDIR)/constraints

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=base \
  NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' PFD_SDC_DIR=$(PFD_SDC_DIR)
results = $(WORK)/results/asap7/$(1)/base
reports = $(WORK)/reports/asap7/$(1)/base

.PHONY: all synth floorplan place cts route eco final ci-flow views clean-flow FORCE
all: place

synth floorplan place cts route eco final: %: $(foreach level,$(LEVELS),$(level)-%)

views: $(foreach level,$(PARTITIONS),$(level)-views)

ci-flow: pfd_lane-globalplace

clean-flow:
	rm -rf $(WORK)

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates.
RTL := $(sort $(wildcard rtl/*.sv))
CONFIG = flow/common.mk flow/$(1)/config.mk
SCRIPTS := flow/scripts
LATE_CTS = flow/late.mk flow/late/cts.mk $(SCRIPTS)/late_pre_cts.tcl $(SCRIPTS)/late_post_cts.tcl $(SCRIPTS)/late_report.tcl
# late_report.tcl is part of the clock-tree stage's inputs, so a change to it redoes every later stage too.
LATE_ROUTE = flow/late/route.mk $(SCRIPTS)/late_pre_grt.tcl $(SCRIPTS)/late_post_grt.tcl $(SCRIPTS)/late_grt_slew_hold.tcl $(SCRIPTS)/late_pre_drt.tcl
LATE_ECO = flow/late/eco.mk $(SCRIPTS)/eco_vt.tcl $(SCRIPTS)/eco_apply.tcl
LATE_FINAL = flow/late/final.mk $(SCRIPTS)/late_final_report.tcl $(SCRIPTS)/late_top_layers.tcl
view_files = $(foreach corner,$(VIEW_CORNERS),$(call results,$(1))/$(1)_$(corner).lib) $(call results,$(1))/$(1).lef

# Detailed routing takes the longest and runs one level at a time, on eight threads at the partitions
# and twelve at the top, whose rounds take longer. The counts stay fixed, so that a run repeats exactly.
# A lock holds the detailed routes apart under make -j: the lane's and the extractor's each took 20 to
# 27 GB, and side by side the kernel killed one (sixth route). Global route, with its repairs, runs
# outside the lock, so that one level's global route can go on while another's detailed route runs.
ROUTE_CORES/pfd_lane := 8
ROUTE_CORES/pfd_extractor := 8
ROUTE_CORES/pfd_cluster := 12

# Partition views come from the routed database. VIEW_STAGE=cts lets the top start before the partitions are routed.
VIEW_STAGE ?= final
VIEW_CORNERS := slow fast typ
view_source = $(if $(filter cts,$(VIEW_STAGE)),4_cts,$(if $(filter final,$(VIEW_STAGE)),6_final,3_place))

# Synthesis is judged by the values ORFS gives its variables, so layout settings in the same files do not redo it.
SYNTH_VARS := VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_BLACKBOXES \
  SYNTH_MEMORY_MAX_BITS ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE DONT_USE_CELLS LIB_FILES CORNER

define level_inputs
inputs/$(1)/synth := $(RTL) $(PFD_SDC_DIR)/$(1)_func.sdc
settings/$(1)/synth = $(call orfs,$(1)) PFD_BLOCK_VIEWS= $(addprefix print-,$(SYNTH_VARS))
inputs/$(1)/floorplan := $(CONFIG) flow/floorplan/derive.py $(SCRIPTS)/floorplan_util.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/tapcell.tcl \
  $(SCRIPTS)/$(if $(filter pfd_cluster,$(1)),pdn_top.tcl,pdn_block.tcl) $(STAMPS)/$(1)/synth.done
inputs/$(1)/globalplace := $(CONFIG) $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/flow_checks.tcl $(STAMPS)/$(1)/floorplan.done
inputs/$(1)/place := $(CONFIG) $(SCRIPTS)/place_report.tcl $(STAMPS)/$(1)/globalplace.done
inputs/$(1)/cts := $(CONFIG) $(LATE_CTS) $(STAMPS)/$(1)/place.done
inputs/$(1)/route := $(CONFIG) $(LATE_ROUTE) $(STAMPS)/$(1)/cts.done
inputs/$(1)/eco := $(CONFIG) $(LATE_ECO) $(STAMPS)/$(1)/route.done
inputs/$(1)/final := $(CONFIG) $(LATE_FINAL) $(STAMPS)/$(1)/eco.done
inputs/$(1)/views := $(CONFIG) $(SCRIPTS)/write_views.tcl $(STAMPS)/$(1)/$(VIEW_STAGE).done
inputs/$(1)/placeviews := $(CONFIG) $(SCRIPTS)/write_views.tcl $(STAMPS)/$(1)/place.done
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

# The extractor's height follows the lane's outline, and the top's floorplan takes both partitions as macros.
inputs/pfd_extractor/floorplan += $(STAMPS)/pfd_lane/synth.done
# The top's floorplan and placement take the partitions' views from their placed databases, so that
# they run while the partitions are routed; its clock tree and later stages take the routed views. The
# abstracts are the same from placement on, which the routed views' stage checks.
inputs/pfd_cluster/floorplan += $(STAMPS)/pfd_lane/placeviews.done $(STAMPS)/pfd_extractor/placeviews.done
inputs/pfd_cluster/cts += $(STAMPS)/pfd_lane/views.done $(STAMPS)/pfd_extractor/views.done
# The top's GDS takes in the partitions' own, so it waits for their final stage.
inputs/pfd_cluster/final += $(STAMPS)/pfd_lane/final.done $(STAMPS)/pfd_extractor/final.done

# The top's netlist is written with the partitions as black boxes, and its database once their views exist.
# Synthesis runs with PFD_BLOCK_VIEWS empty, because Yosys would otherwise read the views of an earlier run.
netlist_steps = do-yosys-canonicalize do-yosys $(if $(filter pfd_cluster,$(1)),,do-1_synth)
inputs/pfd_cluster/floorplan += $(SCRIPTS)/drop_block_parameters.py
inputs/pfd_cluster/cts += $(SCRIPTS)/top_clock.tcl
inputs/pfd_extractor/cts += $(SCRIPTS)/extractor_clock.tcl
inputs/pfd_lane/cts += $(SCRIPTS)/lane_clock.tcl
inputs/pfd_extractor/globalplace += $(SCRIPTS)/port_registers.tcl
inputs/pfd_extractor/place += $(SCRIPTS)/release_port_registers.tcl

$(STAMPS)/%.in: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(inputs/$*); echo "$(call orfs,$(patsubst %/,%,$(dir $*)))"; $(or $(settings/$*),true); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) views placeviews,\
  $(eval $(STAMPS)/$(level)/$(stage).in: $(filter $(STAMPS)/%.done,$(inputs/$(level)/$(stage))))))

# The .done file holds the stage's results by content, for the next stage's inputs.
done = sha256sum $(1) > $$@
# The top's floorplan and placement stages read the partitions' placement views (flow/pfd_cluster/config.mk).
early = $(if $(filter pfd_cluster,$(1)),PFD_BLOCK_VIEW_STAGE=place)
placeviews = $(call results,$(1))/placeviews

define level_rules
$(foreach stage,$(STAGES) views,$(eval .PHONY: $(1)-$(stage)
$(1)-$(stage): $(STAMPS)/$(1)/$(stage).done))

$(STAMPS)/$(1)/synth.done: $(STAMPS)/$(1)/synth.in
	$(call orfs,$(1)) clean_synth
	$(call orfs,$(1)) PFD_BLOCK_VIEWS= $(call netlist_steps,$(1))
	$(if $(filter pfd_cluster,$(1)),python3 $(SCRIPTS)/drop_block_parameters.py \
	  $(call results,$(1))/1_2_yosys.v pfd_lane pfd_extractor)
	grep -E " cells$$$$|Chip area" $(call reports,$(1))/synth_stat.txt
	$(call done,$(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_2_yosys.sdc)

$(STAMPS)/$(1)/floorplan.done: $(STAMPS)/$(1)/floorplan.in
	$(call orfs,$(1)) clean_floorplan
	$(if $(filter pfd_cluster,$(1)),python3 $(SCRIPTS)/drop_block_parameters.py \
	  $(call results,$(1))/1_2_yosys.v pfd_lane pfd_extractor)
	$(if $(filter pfd_cluster,$(1)),$(call orfs,$(1)) $(call early,$(1)) do-1_synth)
	$(if $(filter pfd_extractor,$(1)),python3 flow/floorplan/derive.py pfd_lane \
	  --stat $(call reports,pfd_lane)/synth_stat.txt --out $(WORK)/floorplan/pfd_lane \
	  --platform $(FLOW_HOME)/platforms/asap7 > /dev/null)
	python3 flow/floorplan/derive.py $(1) --stat $(call reports,$(1))/synth_stat.txt \
	  --out $(WORK)/floorplan/$(1) --platform $(FLOW_HOME)/platforms/asap7 \
	  --lane-outline $(WORK)/floorplan/pfd_lane/outline.json \
	  --lane-lef $(call placeviews,pfd_lane)/pfd_lane.lef \
	  --extractor-lef $(call placeviews,pfd_extractor)/pfd_extractor.lef
	$(call orfs,$(1)) $(call early,$(1)) do-floorplan
	$(call done,$(call results,$(1))/2_floorplan.odb)

$(STAMPS)/$(1)/globalplace.done: $(STAMPS)/$(1)/globalplace.in
	$(call orfs,$(1)) clean_place
	$(call orfs,$(1)) $(call early,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call done,$(call results,$(1))/3_3_place_gp.odb)

$(STAMPS)/$(1)/place.done: $(STAMPS)/$(1)/place.in
	$(call orfs,$(1)) $(call early,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	head -6 $(call reports,$(1))/3_pfd_summary.rpt
	$(call done,$(call results,$(1))/3_place.odb)

$(STAMPS)/$(1)/cts.done: $(STAMPS)/$(1)/cts.in
	$(call orfs,$(1)) do-cts
	$(call done,$(call results,$(1))/4_cts.odb)

$(STAMPS)/$(1)/route.done: $(STAMPS)/$(1)/route.in
	$(call orfs,$(1)) clean_route
	$(call orfs,$(1)) NUM_CORES=$(ROUTE_CORES/$(1)) do-5_1_grt
	flock $(WORK)/route.lock $(call orfs,$(1)) NUM_CORES=$(ROUTE_CORES/$(1)) do-5_2_route
	$(call orfs,$(1)) NUM_CORES=$(ROUTE_CORES/$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call done,$(call results,$(1))/5_route.odb)

# The ECO writes 5_route.odb again from the route stage's 5_3_fillcell.odb, so it can be run again.
$(STAMPS)/$(1)/eco.done: $(STAMPS)/$(1)/eco.in
	$(call orfs,$(1)) do-pfd-eco
	$(call done,$(call results,$(1))/5_route.odb)

$(STAMPS)/$(1)/final.done: $(STAMPS)/$(1)/final.in
	$(call orfs,$(1)) do-finish do-gds
	$(call done,$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views
# Each corner is written in a session of its own, since with several loaded the fast view takes the slow clock-to-output.
define view_rules
$(STAMPS)/$(1)/views.done: $(STAMPS)/$(1)/views.in
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) CORNERS=$$$$corner PFD_VIEW_CORNER=$$$$corner PFD_VIEW_SOURCE=$(view_source) do-pfd-views || exit 1; \
	done
	@cmp $(call results,$(1))/$(1).lef $(call placeviews,$(1))/$(1).lef || { echo "$(1): the routed abstract differs \
	  from the placed one that the top's floorplan took; the top must be placed again from the routed views"; exit 1; }
	$(call done,$(call view_files,$(1)))

# The placement views, slow and fast, for the top's floorplan and placement
$(STAMPS)/$(1)/placeviews.done: $(STAMPS)/$(1)/placeviews.in
	mkdir -p $(call placeviews,$(1))
	for corner in slow fast; do \
	  $(call orfs,$(1)) CORNERS=$$$$corner PFD_VIEW_CORNER=$$$$corner PFD_VIEW_SOURCE=3_place \
	    PFD_VIEW_DIR=$(call placeviews,$(1)) do-pfd-views || exit 1; \
	done
	$(call done,$(call placeviews,$(1))/$(1)_slow.lib $(call placeviews,$(1))/$(1)_fast.lib $(call placeviews,$(1))/$(1).lef)
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# The top's own cells by unit, from a synthesis of its own that keeps the units apart. ABC then maps each
# unit alone, so the totals come out some 6% above the flat netlist's, but the flops are the same.
.PHONY: units
units:
	$(call orfs,pfd_cluster) FLOW_VARIANT=units PFD_BLOCK_VIEWS= clean_synth
	$(call orfs,pfd_cluster) FLOW_VARIANT=units PFD_BLOCK_VIEWS= \
	  SYNTH_CANONICALIZE_TCL=$(CURDIR)/$(SCRIPTS)/keep_units.tcl do-yosys-canonicalize do-yosys
	python3 scripts/unit_breakdown.py $(WORK)/reports/asap7/pfd_cluster/units/synth_stat.txt

# Bump feed points for the top's drop analysis, from its power grid (committed, since sign-off reads them)
.PHONY: bumps
bumps: $(STAMPS)/pfd_cluster/floorplan.done
	PFD_GRID_DB=$(call results,pfd_cluster)/2_floorplan.odb PFD_BUMPS_OUT=signoff/pfd_cluster.bumps.toml \
	  openroad -no_splash -exit flow/floorplan/bumps.tcl

# Sign-off
# Every level from its netlist to GDS, the partitions' views from their routed databases, then the
# signoff command on every level and the project's own checks. The three levels' runs go side by side,
# each with SIGNOFF_JOBS jobs, since no level's run reads another's results; the own checks follow,
# because flat timing and the IR sum read the levels' results. A failing step does not stop the rest,
# and the target fails at the end if any did.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS := 4
OWN_CHECKS := four_state scan_pfd_lane scan_pfd_extractor scan_pfd_cluster flat_timing ir_sum check_targets

.PHONY: signoff
signoff: final
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	for level in $(LEVELS); do \
	  signoff run -j $(SIGNOFF_JOBS) signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1 & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  grep -q "SIGNOFF PASS" $(SIGNOFF_OUT)/$$level.log || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  case $$check in \
	    four_state) command="python3 scripts/four_state.py" ;; \
	    scan_*) command="python3 scripts/scan_shift.py --level $${check#scan_}" ;; \
	    flat_timing) command="sta -no_splash -exit scripts/flat_timing.tcl" ;; \
	    *) command="python3 scripts/$$check.py" ;; \
	  esac; \
	  if $$command > $(SIGNOFF_OUT)/$$check.log 2>&1; then echo "$$check: passed"; \
	  else echo "$$check: FAILED ($(SIGNOFF_OUT)/$$check.log)"; status=1; fi; \
	done; \
	exit $$status
