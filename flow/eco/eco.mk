# ECO revision on the routed base

ECO_SLICE_DIR := build/vlsq_slice_eco
ECO_TOP_DIR := build/vlsq_eco
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
ECO_CONSTRAINTS := $(ECO_TOP_DIR)/constraints
ECO_TOP_SDC := $(ECO_CONSTRAINTS)/vlsq_func.sdc
ECO_TOP_SHIFT_SDC := $(ECO_CONSTRAINTS)/vlsq_shift.sdc

# repeaters in each wire of slices 0 to 7, their cell and layers
# Three repeaters keep every stretch of minimum-width wire under about
# 170 um.
ECO_REPEATERS := 3 3 2 2 1 1 0 0
# The credit wires of slices 0 and 1 take a repeater in every channel east
# of their slice, since the credit has 40% of the period where a request has
# 50%, and sign-off's extraction counts each straight stretch as one
# resistor, which makes the 177 um stretches of three snapped repeaters slow.
ECO_CREDIT_REPEATERS := 6 5 2 2 1 1 0 0
ECO_REPEATER_CELL := BUFx12f_ASAP7_75t_L
ECO_L1_LAYERS := M4-M7

# slices whose request drivers are sized up in place, or given a strong
# buffer where the row has no room, and the sizes to try, largest first.
# Slices 0 to 3 drive a long first stretch, and slices 6 and 7 drive the
# whole way to the east edge with no repeater; a BUFx2 left there broke
# the 320 ps slew limit.
ECO_DRIVER_SLICES := 0 1 2 3 6 7
ECO_DRIVER_CELLS := BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# cells that the ECO may add, move, size or remove, as a share of each
# level's instances
ECO_CELL_SHARE := 0.03

ECO_SETTINGS := ECO_REPEATERS ECO_CREDIT_REPEATERS ECO_REPEATER_CELL ECO_L1_LAYERS ECO_DRIVER_SLICES ECO_DRIVER_CELLS ECO_CELL_SHARE
export $(ECO_SETTINGS)

ECO_TOP_ENV = STAGE_DIR=$(ECO_TOP_DIR) FLOW_SDC=$(ECO_TOP_SDC) SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  ECO_BASE_DB=$(TOP_DIR)/final.odb
ECO_TOP_CORNER_VIEWS := $(ECO_SLICE_VIEWS)/vlsq_slice.lef $(ECO_SLICE_VIEWS)/vlsq_slice_slow.lib \
  $(ECO_SLICE_VIEWS)/vlsq_slice_fast.lib flow/common/corners.tcl flow/top/corners.tcl flow/top/slice_clock.tcl

.PHONY: eco-constraints eco-slice eco-slice-views eco-slice-gds route-eco final-eco gds-eco eco-timing eco

# Constraints of the ECO revision: the base's, patched
eco-constraints:
	@mkdir -p $(ECO_CONSTRAINTS)
	@$(STAGE) --name $@ --stamp $(ECO_CONSTRAINTS)/constraints.sha \
	  --inputs $(TOP_SDC) constraints/vlsq_shift.sdc eco/constraints.patch \
	  --outputs $(ECO_TOP_SDC) $(ECO_TOP_SHIFT_SDC) -- \
	  bash -c 'cp $(TOP_SDC) constraints/vlsq_shift.sdc $(ECO_CONSTRAINTS)/ && \
	    patch --quiet -d $(ECO_TOP_DIR) -p1 < eco/constraints.patch'

# Slice ECO: the cells on the L1 request paths swapped to SLVT in place,
# then the final database, netlist, extraction and GDS as for the base.
# The router dumps the base's cells and drivers, the decisions pick the
# cells and write the router's commands, and the router applies them.
ECO_SLICE_ENV = STAGE_DIR=$(ECO_SLICE_DIR) FLOW_SDC=$(SLICE_SDC) ECO_BASE_DB=$(SLICE_DIR)/final.odb
ECO_SLICE_DUMP := $(ECO_SLICE_DIR)/eco_dump.txt
ECO_SLICE_COMMANDS := $(ECO_SLICE_DIR)/eco_commands.tcl

eco-slice: gds-slice
	@mkdir -p $(ECO_SLICE_DIR)/reports
	@$(STAGE) --name $@-dump --stamp $(ECO_SLICE_DIR)/dump.sha --log $(ECO_SLICE_DIR)/dump.log \
	  --inputs $(SLICE_DIR)/final.odb flow/eco/slice_dump.tcl $(LAYOUT_INPUTS) --settings "$(PNR)" \
	  --outputs $(ECO_SLICE_DUMP) -- \
	  env $(ECO_SLICE_ENV) ECO_DUMP=$(ECO_SLICE_DUMP) $(call PNR_RUN,flow/eco/slice_dump.tcl,$(ECO_SLICE_DIR)/dump.pnr.log)
	@$(STAGE) --name $@-decide --stamp $(ECO_SLICE_DIR)/decide.sha --log $(ECO_SLICE_DIR)/decide.log \
	  --inputs $(ECO_SLICE_DUMP) flow/eco/slice_decide.py flow/eco/eco_decide.py --outputs $(ECO_SLICE_COMMANDS) -- \
	  python3 flow/eco/slice_decide.py --dump $(ECO_SLICE_DUMP) --out $(ECO_SLICE_COMMANDS)
	@$(STAGE) --name $@ --stamp $(ECO_SLICE_DIR)/eco.sha --log $(ECO_SLICE_DIR)/eco.log \
	  --inputs $(SLICE_DIR)/final.odb $(ECO_SLICE_COMMANDS) flow/eco/slice_eco.tcl flow/eco/cells.tcl $(LAYOUT_INPUTS) \
	  --settings "$(call settings,ECO_CELL_SHARE) $(PNR)" \
	  --outputs $(ECO_SLICE_DIR)/routed.odb $(ECO_SLICE_DIR)/reports/eco_cells.rpt -- \
	  env $(ECO_SLICE_ENV) ECO_COMMANDS=$(ECO_SLICE_COMMANDS) $(call PNR_RUN,flow/eco/slice_eco.tcl,$(ECO_SLICE_DIR)/eco.pnr.log)
	@$(STAGE) --name $@-final --stamp $(ECO_SLICE_DIR)/final.sha --log $(ECO_SLICE_DIR)/final.log \
	  --inputs $(ECO_SLICE_DIR)/routed.odb $(SLICE_SDC) flow/slice/final.tcl flow/common/corners.tcl $(LAYOUT_INPUTS) \
	  --settings "$(call settings,$(SLICE_ROUTE_SETTINGS)) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/final.spef -- \
	  env $(ECO_SLICE_ENV) $(call PNR_RUN,flow/slice/final.tcl,$(ECO_SLICE_DIR)/final.pnr.log)
	@$(STAGE) --name $@-gds --stamp $(ECO_SLICE_DIR)/gds.sha --log $(ECO_SLICE_DIR)/gds.log \
	  --inputs $(ECO_SLICE_DIR)/final.def flow/common/gds.py $(KLAYOUT_TECH) $(CELL_GDS) \
	  --settings "$(SLICE_GDS_ALLOW_EMPTY)" --outputs $(ECO_SLICE_DIR)/final.gds -- \
	  $(PYTHON_EXE) flow/common/gds.py --def $(ECO_SLICE_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' \
	  --top $(SLICE) --out $(ECO_SLICE_DIR)/final.gds
	@$(STAGE) --name $@-copy --stamp $(ECO_SLICE_DIR)/copy.sha \
	  --inputs $(SLICE_DIR)/synth.v $(SLICE_DIR)/scan_chains.txt \
	  --outputs $(ECO_SLICE_DIR)/synth.v $(ECO_SLICE_DIR)/scan_chains.txt -- \
	  cp $(SLICE_DIR)/synth.v $(SLICE_DIR)/scan_chains.txt $(ECO_SLICE_DIR)/

# Slice views of the ECO revision, one session a corner
ECO_SLICE_VIEWS_ENV = SLICE_DB=$(ECO_SLICE_DIR)/final.odb SLICE_SDC=$(SLICE_SDC) VIEWS_DIR=$(ECO_SLICE_VIEWS)
ECO_SLICE_VIEW_INPUTS = $(ECO_SLICE_DIR)/final.odb $(SLICE_SDC) flow/top/slice_views.tcl flow/common/util.tcl $(PNR_HOOKS)

eco-slice-views: eco-slice
	@mkdir -p $(ECO_SLICE_VIEWS)
	@for corner in slow fast typical; do \
	  outputs="$(ECO_SLICE_VIEWS)/vlsq_slice_$$corner.lib $(ECO_SLICE_VIEWS)/vlsq_slice_$$corner.latency"; \
	  if [ $$corner = slow ]; then outputs="$$outputs $(ECO_SLICE_VIEWS)/vlsq_slice.lef $(ECO_SLICE_VIEWS)/vlsq_slice.cells"; fi; \
	  $(STAGE) --name $@-$$corner --stamp $(ECO_SLICE_VIEWS)/$$corner.sha --log $(ECO_SLICE_VIEWS)/$$corner.log \
	    --inputs $(ECO_SLICE_VIEW_INPUTS) --settings "$(call settings,PNR_EFFORT) $(PNR)" --outputs $$outputs -- \
	    env $(ECO_SLICE_VIEWS_ENV) VIEW_CORNER=$$corner \
	    $(call PNR_RUN,flow/top/slice_views.tcl,$(ECO_SLICE_VIEWS)/$$corner.pnr.log) || exit 1; \
	done

eco-slice-gds: eco-slice
	@mkdir -p $(ECO_SLICE_VIEWS)
	@$(STAGE) --name $@ --stamp $(ECO_SLICE_VIEWS)/gds.sha --inputs $(ECO_SLICE_DIR)/final.gds \
	  --outputs $(ECO_SLICE_VIEWS)/final.gds -- cp $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_VIEWS)/final.gds

# Top ECO on the routed base: pins, drivers, repeaters and their routes.
# The router dumps the base's facts, the decisions write the router's
# commands, and the router applies them and routes. The drivers that
# legalization moves are known only in that session, so it runs the
# take-back decisions itself and applies their commands before the route.
ECO_TOP_DUMP := $(ECO_TOP_DIR)/eco_dump.txt
ECO_TOP_COMMANDS := $(ECO_TOP_DIR)/eco_commands.tcl
ECO_DECIDE_SETTINGS := ECO_REPEATERS ECO_CREDIT_REPEATERS ECO_REPEATER_CELL ECO_L1_LAYERS ECO_DRIVER_SLICES ECO_DRIVER_CELLS

route-eco: final-top eco-constraints eco-slice-views
	@mkdir -p $(ECO_TOP_DIR)/reports
	@$(STAGE) --name $@-dump --stamp $(ECO_TOP_DIR)/dump.sha --log $(ECO_TOP_DIR)/dump.log \
	  --inputs $(TOP_DIR)/final.odb $(ECO_TOP_CORNER_VIEWS) flow/eco/eco_dump.tcl $(TOP_STEP_INPUTS) \
	  --settings "$(PNR)" --outputs $(ECO_TOP_DUMP) -- \
	  env $(ECO_TOP_ENV) ECO_DUMP=$(ECO_TOP_DUMP) $(call PNR_RUN,flow/eco/eco_dump.tcl,$(ECO_TOP_DIR)/dump.pnr.log)
	@$(STAGE) --name $@-decide --stamp $(ECO_TOP_DIR)/decide.sha --log $(ECO_TOP_DIR)/decide.log \
	  --inputs $(ECO_TOP_DUMP) flow/eco/eco_decide.py --settings "$(call settings,$(ECO_DECIDE_SETTINGS))" \
	  --outputs $(ECO_TOP_COMMANDS) -- \
	  python3 flow/eco/eco_decide.py --dump $(ECO_TOP_DUMP) --out $(ECO_TOP_COMMANDS)
	@$(STAGE) --name $@ --stamp $(ECO_TOP_DIR)/eco.sha --log $(ECO_TOP_DIR)/eco.log \
	  --inputs $(TOP_DIR)/final.odb $(ECO_TOP_DUMP) $(ECO_TOP_COMMANDS) $(ECO_TOP_SDC) $(ECO_TOP_CORNER_VIEWS) \
	  flow/eco/eco.tcl flow/eco/eco_takeback.py flow/eco/eco_decide.py flow/eco/cells.tcl flow/eco/m6_usage.tcl \
	  $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,$(ECO_SETTINGS) TOP_FILL_CELLS) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(ECO_TOP_DIR)/routed.odb $(ECO_TOP_DIR)/reports/eco_cells.rpt $(ECO_TOP_DIR)/eco_takeback.tcl -- \
	  env $(ECO_TOP_ENV) ECO_DUMP=$(ECO_TOP_DUMP) ECO_COMMANDS=$(ECO_TOP_COMMANDS) \
	  $(call PNR_RUN,flow/eco/eco.tcl,$(ECO_TOP_DIR)/eco.pnr.log)

# Final database, netlist and extraction of the ECO revision, as for the base
final-eco: route-eco
	@$(STAGE) --name $@ --stamp $(ECO_TOP_DIR)/final.sha --log $(ECO_TOP_DIR)/final.log \
	  --inputs $(ECO_TOP_DIR)/routed.odb $(ECO_TOP_SDC) $(ECO_TOP_CORNER_VIEWS) flow/top/final.tcl flow/top/wires.tcl \
	  $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,$(TOP_ROUTE_SETTINGS)) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef -- \
	  env $(ECO_TOP_ENV) $(call PNR_RUN,flow/top/final.tcl,$(ECO_TOP_DIR)/final.pnr.log)
	@$(STAGE) --name $@-copy --stamp $(ECO_TOP_DIR)/copy.sha \
	  --inputs $(TOP_DIR)/synth.v $(TOP_DIR)/scan_chains.txt \
	  --outputs $(ECO_TOP_DIR)/synth.v $(ECO_TOP_DIR)/scan_chains.txt -- \
	  cp $(TOP_DIR)/synth.v $(TOP_DIR)/scan_chains.txt $(ECO_TOP_DIR)/

# GDS: the ECO's top cells from its final DEF, the slices from their own GDS
gds-eco: final-eco eco-slice-gds
	@$(STAGE) --name $@ --stamp $(ECO_TOP_DIR)/gds.sha --log $(ECO_TOP_DIR)/gds.log \
	  --inputs $(ECO_TOP_DIR)/final.def $(ECO_SLICE_VIEWS)/vlsq_slice.lef $(ECO_SLICE_VIEWS)/final.gds \
	  flow/common/gds.py flow/top/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) \
	  --settings "$(SLICE_GDS_ALLOW_EMPTY)" --outputs $(ECO_TOP_DIR)/final.gds -- \
	  bash -c '$(PYTHON_EXE) flow/common/gds.py --def $(ECO_TOP_DIR)/final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_SLICE_VIEWS)/vlsq_slice.lef --gds $(CELL_GDS) \
	    --allow-empty "vlsq_slice" --top $(TOP) --out $(ECO_TOP_DIR)/top_cells.gds && \
	    $(PYTHON_EXE) flow/top/merge_gds.py --top-gds $(ECO_TOP_DIR)/top_cells.gds \
	    --block-gds $(ECO_SLICE_VIEWS)/final.gds --block vlsq_slice --allow-empty "$(SLICE_GDS_ALLOW_EMPTY)" \
	    --out $(ECO_TOP_DIR)/final.gds'

# Request paths of each slice at the revised budgets, base and ECO each in
# a session of its own on its extracted wires
eco-timing: final-eco
	@for label in base eco; do \
	  if [ $$label = base ]; then db=$(TOP_DIR)/final.odb; spef=$(TOP_DIR)/final.spef; views=$(SLICE_VIEWS); \
	  else db=$(ECO_TOP_DIR)/final.odb; spef=$(ECO_TOP_DIR)/final.spef; views=$(ECO_SLICE_VIEWS); fi; \
	  $(STAGE) --name $@-$$label --stamp $(ECO_TOP_DIR)/timing_$$label.sha --log $(ECO_TOP_DIR)/timing_$$label.log \
	    --inputs $$db $$spef $(ECO_TOP_SDC) $$views/vlsq_slice_slow.lib $$views/vlsq_slice_fast.lib flow/eco/timing.tcl \
	    flow/common/util.tcl flow/common/corners.tcl flow/top/corners.tcl $(PNR_HOOKS) --settings "$(PNR)" \
	    --outputs $(ECO_TOP_DIR)/reports/slices_$$label.rpt -- \
	    env STAGE_DIR=$(ECO_TOP_DIR) FLOW_SDC=$(ECO_TOP_SDC) SLICE_VIEWS=$$views TIMING_LABEL=$$label \
	    TIMING_DB=$$db TIMING_SPEF=$$spef \
	    $(call PNR_RUN,flow/eco/timing.tcl,$(ECO_TOP_DIR)/timing_$$label.pnr.log) || exit 1; \
	done

# The whole ECO revision through GDS, with its request-path report
eco: gds-eco eco-slice-gds eco-timing

# Whole sign-off of each level of the ECO revision, the slice first
.PHONY: signoff-slice-eco signoff-eco own-checks-eco

signoff-slice-eco: eco-slice eco-slice-gds
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-slice-eco: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/vlsq_slice_eco.toml $(SIGNOFF_FLAGS)

signoff-eco: gds-eco
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-eco: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/vlsq_eco.toml $(SIGNOFF_FLAGS)

# Own checks of the ECO revision on its netlists, parasitics and constraints,
# and the check that its clock wiring is the base's. The RTL and the slice
# are the base's, so the reset check of the RTL and the slice's own flush
# are not run again.
OWN_CHECKS_ECO := reset-check-netlist scan-flush-top clock-check flat-timing check-clock-frozen

own-checks-eco: gds-eco
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_ECO)" CHECK_LAYOUT=final-eco \
	  CHECKS_DIR=build/checks_eco CHECK_TOP_SDC=$(ECO_TOP_SDC) CHECK_SDC_DIR=$(ECO_CONSTRAINTS) \
	  CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v CHECK_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v \
	  CHECK_TOP_SPEF=$(ECO_TOP_DIR)/final.spef CHECK_SLICE_SPEF=$(ECO_SLICE_DIR)/final.spef \
	  CHECK_TOP_CHAINS=$(ECO_TOP_DIR)/scan_chains.txt CHECK_SLICE_CHAINS=$(ECO_SLICE_DIR)/scan_chains.txt \
	  CLOCK_FROZEN_DIR=build/checks_eco/clock_frozen CLOCK_SDC=$(ECO_TOP_SDC)

# Hand-off views of both revisions come from their own builds
HANDOFF_BASE_DEPS := gds-top gds-slice
HANDOFF_ECO_DEPS := gds-eco eco-slice-gds
HANDOFF_ECO_TOP_FUNC_SDC := $(ECO_TOP_SDC)
HANDOFF_ECO_TOP_SHIFT_SDC := $(ECO_TOP_SHIFT_SDC)

# Picture of the routed ECO revision, small, for the documents
ECO_ROUTED_IMAGE := doc/images/vlsq_eco_routed.png

.PHONY: image-eco
image-eco: final-eco
	@$(STAGE) --name $@ --stamp $(ECO_TOP_DIR)/image_routed.sha --log $(ECO_TOP_DIR)/image_routed.log \
	  --inputs $(ECO_TOP_DIR)/final.def $(ECO_SLICE_VIEWS)/vlsq_slice.lef flow/top/picture.tcl \
	  --settings "$(TOP_ROUTED_IMAGE_WIDTH)" --outputs $(ECO_ROUTED_IMAGE) -- \
	  bash -c 'mkdir -p $(dir $(ECO_ROUTED_IMAGE)) && \
	    QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(ECO_SLICE_VIEWS) IMAGE_DEF=$(ECO_TOP_DIR)/final.def \
	    IMAGE_FILE=$(ECO_TOP_DIR)/routed.png IMAGE_WIDTH=2400 $(OPENROAD) -exit flow/top/picture.tcl && \
	    test -s $(ECO_TOP_DIR)/routed.png && convert $(ECO_TOP_DIR)/routed.png -strip -resize $(TOP_ROUTED_IMAGE_WIDTH)x $(ECO_ROUTED_IMAGE)'
