# ECO trial on the routed base

ECO_TRIAL := build/eco_trial
ECO_TRIAL_BASE := $(ECO_TRIAL)/base
ECO_BASE_DB := build/vlsq/final.odb
ECO_BASE_SPEF := build/vlsq/final.spef
ECO_SLICE_DB := build/vlsq_slice/final.odb

# revised port budgets, in shares of the clk period
ECO_OUTPUT_SHARE := 0.50
ECO_WRITEBACK_SHARE := 0.50

# L1 wires: slices on the wide rule, repeaters in each wire of slices 0 to
# 7, the layers of the wires
# No slice is on the wide rule, because the router leaves thousands of M6
# violations on 0.16 um wires. Three repeaters keep every stretch of
# minimum-width wire under about 170 um.
ECO_WIDE_SLICES :=
ECO_REPEATERS := 3 3 2 2 1 1 0 0
ECO_L1_LAYERS := M4-M7

# wide rule, and the cells that drive and repeat the wires
ECO_WIDE_WIDTH := 0.16
ECO_WIDE_SPACING := 0.072
ECO_DRIVER_CELL := BUFx12f_ASAP7_75t_L
ECO_REPEATER_CELL := BUFx12f_ASAP7_75t_L

# cells that the ECO may add, as a share of each level's instances
ECO_CELL_SHARE := 0.03

ECO_SETTINGS := ECO_OUTPUT_SHARE ECO_WRITEBACK_SHARE ECO_WIDE_SLICES ECO_REPEATERS ECO_L1_LAYERS ECO_WIDE_WIDTH \
  ECO_WIDE_SPACING ECO_DRIVER_CELL ECO_REPEATER_CELL ECO_CELL_SHARE
export $(ECO_SETTINGS)

ECO_TRIAL_ENV = STAGE_DIR=$(ECO_TRIAL) FLOW_SDC=$(ECO_TRIAL_BASE)/vlsq_func.sdc \
  SLICE_VIEWS=$(ECO_TRIAL_BASE)/views RCX_RULES=$(RCX_RULES)

.PHONY: eco-trial eco-trial-base

# Copy the routed base, its constraints and the slice views, so that the
# trial never writes into the base's own folders
eco-trial-base:
	@for path in $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_SLICE_DB) $(SLICE_VIEWS)/vlsq_slice.lef; do \
	  test -f $$path || { echo "eco-trial: no $$path, route the base first"; exit 1; }; done
	@mkdir -p $(ECO_TRIAL_BASE)/views
	cp $(ECO_BASE_DB) $(ECO_TRIAL_BASE)/vlsq.odb
	cp $(ECO_BASE_SPEF) $(ECO_TRIAL_BASE)/vlsq.spef
	cp $(ECO_SLICE_DB) $(ECO_TRIAL_BASE)/vlsq_slice.odb
	cp $(TOP_SDC) $(ECO_TRIAL_BASE)/vlsq_func.sdc
	cp $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib $(SLICE_VIEWS)/vlsq_slice_fast.lib \
	  $(ECO_TRIAL_BASE)/views/
	sha256sum $(ECO_TRIAL_BASE)/vlsq.odb $(ECO_TRIAL_BASE)/vlsq_slice.odb > $(ECO_TRIAL_BASE)/sha256.txt

# Move the L1 ports east and reroute them, time the base and the trial each
# in a session of its own, then count the slice
eco-trial: eco-trial-base
	@mkdir -p $(ECO_TRIAL)/reports
	@$(STAGE) --name $@ --stamp $(ECO_TRIAL)/trial.sha --log $(ECO_TRIAL)/trial.log \
	  --inputs $(ECO_TRIAL_BASE) flow/eco/trial.tcl flow/eco/m6_usage.tcl flow/common/util.tcl \
	  flow/common/corners.tcl $(PNR_HOOKS) \
	  --settings "$(call settings,$(ECO_SETTINGS) TOP_ROUTING_LAYERS TOP_FILL_CELLS) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(ECO_TRIAL)/trial.odb $(ECO_TRIAL)/trial.spef $(ECO_TRIAL)/reports/cells.rpt -- \
	  env $(ECO_TRIAL_ENV) $(call PNR_RUN,flow/eco/trial.tcl,$(ECO_TRIAL)/trial.pnr.log)
	@for label in base trial; do \
	  if [ $$label = base ]; then db=$(ECO_TRIAL_BASE)/vlsq.odb; spef=$(ECO_TRIAL_BASE)/vlsq.spef; \
	  else db=$(ECO_TRIAL)/trial.odb; spef=$(ECO_TRIAL)/trial.spef; fi; \
	  $(STAGE) --name $@-timing-$$label --stamp $(ECO_TRIAL)/timing_$$label.sha --log $(ECO_TRIAL)/timing_$$label.log \
	    --inputs $$db $$spef $(ECO_TRIAL_BASE)/vlsq_func.sdc $(ECO_TRIAL_BASE)/views flow/eco/timing.tcl \
	    flow/common/util.tcl flow/common/corners.tcl $(PNR_HOOKS) \
	    --settings "$(call settings,ECO_OUTPUT_SHARE ECO_WRITEBACK_SHARE) $(PNR)" \
	    --outputs $(ECO_TRIAL)/reports/slices_$$label.rpt -- \
	    env $(ECO_TRIAL_ENV) TIMING_LABEL=$$label TIMING_DB=$$db TIMING_SPEF=$$spef \
	    $(call PNR_RUN,flow/eco/timing.tcl,$(ECO_TRIAL)/timing_$$label.pnr.log) || exit 1; \
	done
	@$(STAGE) --name $@-slice --stamp $(ECO_TRIAL)/slice.sha --log $(ECO_TRIAL)/slice.log \
	  --inputs $(ECO_TRIAL_BASE)/vlsq_slice.odb flow/eco/slice_cells.tcl flow/common/util.tcl $(PNR_HOOKS) \
	  --settings "$(call settings,ECO_CELL_SHARE) $(PNR)" \
	  --outputs $(ECO_TRIAL)/reports/slice_cells.rpt -- \
	  env $(ECO_TRIAL_ENV) $(call PNR_RUN,flow/eco/slice_cells.tcl,$(ECO_TRIAL)/slice.pnr.log)
