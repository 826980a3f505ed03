# Release 1.1: the freeze bit of CTRL, carried into the routed tops of both
# revisions by a functional ECO

TRAIN_RTL_DIR := build/train/rtl
TRAIN_RTL_PATCHED := $(TRAIN_RTL_DIR)/vlsq.sv $(TRAIN_RTL_DIR)/vlsq_regs.sv
TRAIN_RTL := $(shell scripts/rtl_files.py vlsq_train)
TRAIN_DIR := build/vlsq_train
ECO_TRAIN_DIR := build/vlsq_eco_train

.PHONY: rtl-train synth-train train-constraints

# The 1.1 RTL: the 1.0 files that it changes, copied and patched
rtl-train:
	@mkdir -p $(TRAIN_RTL_DIR)
	@$(STAGE) --name $@ --stamp $(TRAIN_RTL_DIR)/rtl.sha \
	  --inputs rtl/vlsq.sv rtl/vlsq_regs.sv eco/train.patch --outputs $(TRAIN_RTL_PATCHED) -- \
	  bash -c 'mkdir -p build/train/rtl && cp rtl/vlsq.sv rtl/vlsq_regs.sv build/train/rtl/ && \
	    patch --quiet -d build/train -p1 < eco/train.patch'

# Netlist of record of 1.1, synthesized as the 1.0 top is
synth-train: rtl-train
	@mkdir -p $(TRAIN_DIR)/reports
	@$(STAGE) --name $@ --stamp $(TRAIN_DIR)/synth.sha --log $(TRAIN_DIR)/synth.log \
	  --inputs $(TRAIN_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  --settings "$(call settings,$(SYNTH_SETTINGS)) $(SYNTH)" \
	  --outputs $(TRAIN_DIR)/synth.v -- \
	  env SYNTH_TOP=$(TOP) SYNTH_FILES="$(TRAIN_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=$(SLICE) \
	  SYNTH_OUT=$(TRAIN_DIR)/synth.v SYNTH_STAGES=$(TRAIN_DIR)/synth_stages SYNTH_REPORTS=$(TRAIN_DIR)/reports \
	  $(SYNTH_RUN)

# Constraints of 1.1 on each revision: that revision's, with the freeze
# command bit in the command bound
train-constraints: eco-constraints
	@mkdir -p $(TRAIN_DIR)/constraints $(ECO_TRAIN_DIR)/constraints
	@$(STAGE) --name $@ --stamp $(TRAIN_DIR)/constraints/constraints.sha \
	  --inputs $(TOP_SDC) constraints/vlsq_shift.sdc eco/train_constraints.patch \
	  --outputs $(TRAIN_DIR)/constraints/vlsq_func.sdc $(TRAIN_DIR)/constraints/vlsq_shift.sdc -- \
	  bash -c 'cp $(TOP_SDC) constraints/vlsq_shift.sdc $(TRAIN_DIR)/constraints/ && \
	    patch --quiet -d $(TRAIN_DIR) -p1 < eco/train_constraints.patch'
	@$(STAGE) --name $@-eco --stamp $(ECO_TRAIN_DIR)/constraints/constraints.sha \
	  --inputs $(ECO_TOP_SDC) $(ECO_TOP_SHIFT_SDC) eco/train_constraints.patch \
	  --outputs $(ECO_TRAIN_DIR)/constraints/vlsq_func.sdc $(ECO_TRAIN_DIR)/constraints/vlsq_shift.sdc -- \
	  bash -c 'cp $(ECO_TOP_SDC) $(ECO_TOP_SHIFT_SDC) $(ECO_TRAIN_DIR)/constraints/ && \
	    patch --quiet -d $(ECO_TRAIN_DIR) -p1 < eco/train_constraints.patch'

# What the functional ECO's decisions read of each revision's routed top,
# dumped by a plain stage
train-dump-base: final-top
	@mkdir -p $(TRAIN_DIR)/dump
	@$(STAGE) --name $@ --stamp $(TRAIN_DIR)/dump.sha --log $(TRAIN_DIR)/dump.log \
	  --inputs $(TOP_DIR)/final.odb flow/train/dump.tcl $(LAYOUT_INPUTS) --settings "$(PNR)" \
	  --outputs $(TRAIN_DIR)/dump/insts.tsv -- \
	  env DUMP_DIR=$(TRAIN_DIR)/dump TRAIN_BASE_DB=$(TOP_DIR)/final.odb \
	  $(call PNR_RUN,flow/train/dump.tcl,$(TRAIN_DIR)/dump.pnr.log)

train-dump-eco: final-eco
	@mkdir -p $(ECO_TRAIN_DIR)/dump
	@$(STAGE) --name $@ --stamp $(ECO_TRAIN_DIR)/dump.sha --log $(ECO_TRAIN_DIR)/dump.log \
	  --inputs $(ECO_TOP_DIR)/final.odb flow/train/dump.tcl $(LAYOUT_INPUTS) --settings "$(PNR)" \
	  --outputs $(ECO_TRAIN_DIR)/dump/insts.tsv -- \
	  env DUMP_DIR=$(ECO_TRAIN_DIR)/dump TRAIN_BASE_DB=$(ECO_TOP_DIR)/final.odb \
	  $(call PNR_RUN,flow/train/dump.tcl,$(ECO_TRAIN_DIR)/dump.pnr.log)

# Delay cell and margin of the ECO's hold repair: the base's hold cell, the
# top's hold margin, and what one cell is counted to add at the fast corner
# (least) and to cost at the slow one (most). A trial may raise the margin
# on make's command line, with TRAIN_DIR and ECO_TRAIN_DIR in a folder of
# its own, to make the repair add cells.
TRAIN_HOLD_MARGIN := $(TOP_HOLD_MARGIN)
TRAIN_HOLD_CELL := BUFx2_ASAP7_75t_R
TRAIN_HOLD_CELL_FF_PS := 6
TRAIN_HOLD_CELL_SS_PS := 30
TRAIN_SETTINGS := TRAIN_HOLD_CELL TRAIN_HOLD_CELL_FF_PS TRAIN_HOLD_CELL_SS_PS TRAIN_HOLD_MARGIN ECO_CELL_SHARE

# The functional ECO of one revision: $(1) name, $(2) its folder, $(3) the
# released top's folder, $(4) its slice views, $(5) the dump stage, $(6) the
# released top's final stage, $(7) its slice GDS stage
define train_revision
.PHONY: train-eco-$(1) train-place-$(1) train-hold-$(1) train-route-$(1) train-final-$(1) train-timing-$(1) train-gds-$(1) train-$(1)

$(1)_TRAIN_ENV = STAGE_DIR=$(2) SLICE_VIEWS=$(4) FLOW_SDC=$(2)/constraints/vlsq_func.sdc TRAIN_BASE_DB=$(3)/final.odb
$(1)_TRAIN_VIEWS = $(4)/vlsq_slice.lef $(4)/vlsq_slice_slow.lib $(4)/vlsq_slice_fast.lib flow/common/corners.tcl flow/top/corners.tcl

# Decide the cells, sites and connections, and the new chain record
train-eco-$(1): $(5) synth-train
	@mkdir -p $(2)/eco
	@$$(STAGE) --name $$@ --stamp $(2)/eco.sha --log $(2)/eco.log \
	  --inputs $(3)/final.v $(3)/scan_chains.txt $(TRAIN_DIR)/synth.v $(2)/dump/insts.tsv flow/train/train_eco.py \
	  --outputs $(2)/eco/train_eco.tcl $(2)/eco/train_eco.rpt $(2)/eco/endpoints.txt $(2)/eco/scan_chains.txt -- \
	  python3 flow/train/train_eco.py --netlist $(3)/final.v --synth $(TRAIN_DIR)/synth.v --dump $(2)/dump \
	  --chains $(3)/scan_chains.txt --liberty $$(SLOW_CELL_LIBS) --out $(2)/eco
	@$$(STAGE) --name $$@-record --stamp $(2)/copy.sha \
	  --inputs $(2)/eco/scan_chains.txt $(TRAIN_DIR)/synth.v --outputs $(2)/scan_chains.txt $(2)/synth.v -- \
	  bash -c 'cp $(2)/eco/scan_chains.txt $(2)/scan_chains.txt; [ $(2) = $(TRAIN_DIR) ] || cp $(TRAIN_DIR)/synth.v $(2)/synth.v'

# Place the new cells, for timing ahead of the route
train-place-$(1): train-eco-$(1) train-constraints
	@$$(STAGE) --name $$@ --stamp $(2)/place.sha --log $(2)/place.log \
	  --inputs $(3)/final.odb $(2)/eco/train_eco.tcl flow/train/place.tcl flow/train/apply.tcl $$($(1)_TRAIN_VIEWS) \
	  $$(TOP_STEP_INPUTS) --settings "$$(PNR)" --outputs $(2)/placed.odb -- \
	  env $$($(1)_TRAIN_ENV) $$(call PNR_RUN,flow/train/place.tcl,$(2)/place.pnr.log)

# Time the new endpoints in both modes on the placement, and decide the
# hold cells
train-hold-$(1): train-place-$(1)
	@for mode in func shift; do \
	  $$(STAGE) --name $$@-$$$$mode --stamp $(2)/endpoints_placed_$$$$mode.sha --log $(2)/endpoints_placed_$$$$mode.log \
	    --inputs $(2)/placed.odb $(2)/constraints/vlsq_$$$$mode.sdc $(2)/eco/endpoints.txt flow/train/endpoints.tcl \
	    $$($(1)_TRAIN_VIEWS) $$(TOP_STEP_INPUTS) --settings "$$(PNR)" --outputs $(2)/eco/endpoints_placed_$$$$mode.tsv -- \
	    env $$($(1)_TRAIN_ENV) ENDPOINT_DB=$(2)/placed.odb ENDPOINT_MODE=$$$$mode ENDPOINT_SPEF= \
	    ENDPOINT_SDC=$(2)/constraints/vlsq_$$$$mode.sdc ENDPOINT_LIST=$(2)/eco/endpoints.txt \
	    ENDPOINT_REPORT=$(2)/eco/endpoints_placed_$$$$mode.tsv ENDPOINT_CHECK=0 \
	    $$(call PNR_RUN,flow/train/endpoints.tcl,$(2)/endpoints_placed_$$$$mode.pnr.log) || exit 1; \
	done
	@$$(STAGE) --name $$@-decide --stamp $(2)/hold.sha --log $(2)/hold.log \
	  --inputs $(2)/eco/endpoints_placed_func.tsv $(2)/eco/endpoints_placed_shift.tsv $(2)/eco/train_eco.rpt \
	  $(2)/dump/insts.tsv flow/train/train_hold.py flow/train/train_eco.py \
	  --settings "$$(call settings,$$(TRAIN_SETTINGS))" --outputs $(2)/eco/hold.tcl -- \
	  python3 flow/train/train_hold.py --reports $(2)/eco/endpoints_placed_func.tsv $(2)/eco/endpoints_placed_shift.tsv \
	  --dump $(2)/dump --decisions $(2)/eco/train_eco.rpt --margin-ps $$(TRAIN_HOLD_MARGIN) --cell $$(TRAIN_HOLD_CELL) \
	  --cell-ps $$(TRAIN_HOLD_CELL_FF_PS) --cell-setup-ps $$(TRAIN_HOLD_CELL_SS_PS) --out $(2)/eco/hold.tcl

# Apply both command files to the released top and route incrementally
train-route-$(1): train-hold-$(1)
	@mkdir -p $(2)/reports
	@$$(STAGE) --name $$@ --stamp $(2)/route.sha --log $(2)/route.log \
	  --inputs $(3)/final.odb $(2)/eco/train_eco.tcl $(2)/eco/hold.tcl $(2)/constraints/vlsq_func.sdc \
	  flow/train/route.tcl flow/train/apply.tcl flow/eco/cells.tcl $$($(1)_TRAIN_VIEWS) $$(TOP_STEP_INPUTS) \
	  --settings "$$(call settings,$$(TRAIN_SETTINGS) TOP_FILL_CELLS) $$(PNR) $$(PNR_EFFORT)" \
	  --outputs $(2)/routed.odb $(2)/reports/train_cells.rpt -- \
	  env $$($(1)_TRAIN_ENV) $$(call PNR_RUN,flow/train/route.tcl,$(2)/route.pnr.log)

# Final database, netlist and extraction, as for the released top
train-final-$(1): train-route-$(1)
	@$$(STAGE) --name $$@ --stamp $(2)/final.sha --log $(2)/final.log \
	  --inputs $(2)/routed.odb $(2)/constraints/vlsq_func.sdc $$($(1)_TRAIN_VIEWS) flow/top/slice_clock.tcl \
	  $(4)/vlsq_slice_slow.latency $(4)/vlsq_slice_fast.latency flow/top/final.tcl flow/top/wires.tcl \
	  $$(TOP_STEP_INPUTS) --settings "$$(call settings,$$(TOP_ROUTE_SETTINGS)) $$(PNR) $$(PNR_EFFORT)" \
	  --outputs $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef -- \
	  env $$($(1)_TRAIN_ENV) $$(call PNR_RUN,flow/top/final.tcl,$(2)/final.pnr.log)

# Setup at SS and hold at FF of every new endpoint in both modes, on the
# extracted wires; a negative slack fails
train-timing-$(1): train-final-$(1)
	@for mode in func shift; do \
	  $$(STAGE) --name $$@-$$$$mode --stamp $(2)/endpoints_final_$$$$mode.sha --log $(2)/endpoints_final_$$$$mode.log \
	    --inputs $(2)/final.odb $(2)/final.spef $(2)/constraints/vlsq_$$$$mode.sdc $(2)/eco/endpoints.txt \
	    flow/train/endpoints.tcl $$($(1)_TRAIN_VIEWS) $$(TOP_STEP_INPUTS) --settings "$$(PNR)" \
	    --outputs $(2)/reports/endpoints_final_$$$$mode.tsv -- \
	    env $$($(1)_TRAIN_ENV) ENDPOINT_DB=$(2)/final.odb ENDPOINT_MODE=$$$$mode ENDPOINT_SPEF=$(2)/final.spef \
	    ENDPOINT_SDC=$(2)/constraints/vlsq_$$$$mode.sdc ENDPOINT_LIST=$(2)/eco/endpoints.txt \
	    ENDPOINT_REPORT=$(2)/reports/endpoints_final_$$$$mode.tsv ENDPOINT_CHECK=1 \
	    $$(call PNR_RUN,flow/train/endpoints.tcl,$(2)/endpoints_final_$$$$mode.pnr.log) || exit 1; \
	done

# GDS: the ECO's top cells from its final DEF, the slices from their own GDS
train-gds-$(1): train-final-$(1) $(7)
	@$$(STAGE) --name $$@ --stamp $(2)/gds.sha --log $(2)/gds.log \
	  --inputs $(2)/final.def $(4)/vlsq_slice.lef $(4)/final.gds \
	  flow/common/gds.py flow/top/merge_gds.py $$(KLAYOUT_TECH) $$(CELL_GDS) \
	  --settings "$$(SLICE_GDS_ALLOW_EMPTY)" --outputs $(2)/final.gds -- \
	  bash -c '$$(PYTHON_EXE) flow/common/gds.py --def $(2)/final.def --tech $$(KLAYOUT_TECH) \
	    --lef $$(TECH_LEF) $$(CELL_LEFS) $(4)/vlsq_slice.lef --gds $$(CELL_GDS) \
	    --allow-empty "vlsq_slice" --top $$(TOP) --out $(2)/top_cells.gds && \
	    $$(PYTHON_EXE) flow/top/merge_gds.py --top-gds $(2)/top_cells.gds \
	    --block-gds $(4)/final.gds --block vlsq_slice --allow-empty "$$(SLICE_GDS_ALLOW_EMPTY)" \
	    --out $(2)/final.gds'

train-$(1): train-gds-$(1) train-timing-$(1)
endef

$(eval $(call train_revision,base,$(TRAIN_DIR),$(TOP_DIR),$(SLICE_VIEWS),train-dump-base,final-top,slice-gds))
$(eval $(call train_revision,eco,$(ECO_TRAIN_DIR),$(ECO_TOP_DIR),$(ECO_SLICE_VIEWS),train-dump-eco,final-eco,eco-slice-gds))

.PHONY: train
train: train-base train-eco

# Whole sign-off runs of the 1.1 tops, one at a time
.PHONY: signoff-top-train signoff-eco-train own-checks-train own-checks-eco-train signoff-1.1

signoff-top-train: train-base
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-top-train: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/vlsq_train.toml $(SIGNOFF_FLAGS)

signoff-eco-train: train-eco
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-eco-train: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/vlsq_eco_train.toml $(SIGNOFF_FLAGS)

# Own checks of 1.1 on each revision: the reset check of the 1.1 RTL and of
# the netlists, the scan flush on the ECO's chain record, clock insertion
# across both levels and flat timing, on that revision's 1.1 constraints
OWN_CHECKS_TRAIN := reset-check-rtl reset-check-netlist scan-flush-top clock-check flat-timing

own-checks-train: train-base
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_TRAIN)" CHECK_LAYOUT=train-final-base \
	  CHECKS_DIR=build/checks_train/base CHECK_TOP_RTL="$(TRAIN_RTL)" \
	  CHECK_TOP_SDC=$(TRAIN_DIR)/constraints/vlsq_func.sdc CHECK_SDC_DIR=$(TRAIN_DIR)/constraints \
	  CHECK_TOP_NETLIST=$(TRAIN_DIR)/final.v CHECK_TOP_SPEF=$(TRAIN_DIR)/final.spef \
	  CHECK_TOP_CHAINS=$(TRAIN_DIR)/scan_chains.txt

own-checks-eco-train: train-eco
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out reset-check-rtl,$(OWN_CHECKS_TRAIN))" \
	  CHECK_LAYOUT=train-final-eco CHECKS_DIR=build/checks_train/eco \
	  CHECK_TOP_SDC=$(ECO_TRAIN_DIR)/constraints/vlsq_func.sdc CHECK_SDC_DIR=$(ECO_TRAIN_DIR)/constraints \
	  CHECK_TOP_NETLIST=$(ECO_TRAIN_DIR)/final.v CHECK_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v \
	  CHECK_TOP_SPEF=$(ECO_TRAIN_DIR)/final.spef CHECK_SLICE_SPEF=$(ECO_SLICE_DIR)/final.spef \
	  CHECK_TOP_CHAINS=$(ECO_TRAIN_DIR)/scan_chains.txt CHECK_SLICE_CHAINS=$(ECO_SLICE_DIR)/scan_chains.txt

# Release 1.1 from the checkout: the 1.0 bases and ECO stages, both
# functional ECOs, the whole runs of both slices and both 1.1 tops, and the
# own checks of 1.1 with the clock wiring against 1.0. Every step runs, and
# the target fails when any of them failed.
SIGNOFF_TRAIN_STEPS := signoff-slice signoff-top-train own-checks-train signoff-slice-eco signoff-eco-train \
  own-checks-eco-train check-clock-frozen-train

signoff-1.1:
	@failed=""; \
	for step in $(SIGNOFF_TRAIN_STEPS); do \
	  echo "signoff-1.1: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: FAIL$$failed"; exit 1; fi; \
	echo "signoff-1.1: PASS"

# Hand-off views of the 1.1 tops come from their own builds
HANDOFF_TRAIN_DEPS := train-gds-base train-gds-eco

# SLVT share of the final netlist of every configuration of both releases
.PHONY: check-slvt-final
check-slvt-final: final-slice final-top eco-slice final-eco train-final-base train-final-eco
	@scripts/check_slvt.py $(SLICE_DIR)/final.v $(TOP_DIR)/final.v $(ECO_SLICE_DIR)/final.v $(ECO_TOP_DIR)/final.v \
	  $(TRAIN_DIR)/final.v $(ECO_TRAIN_DIR)/final.v
