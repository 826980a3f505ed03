# vlsq build

SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/config.mk
include tools/tools.mk
-include tools/sim.mk

SLICE := vlsq_slice
TOP := vlsq
SLICE_DIR := build/$(SLICE)
TOP_DIR := build/$(TOP)
SLICE_SDC ?= constraints/vlsq_slice_func.sdc
TOP_SDC ?= constraints/vlsq_func.sdc
SLICE_RTL ?= $(shell scripts/rtl_files.py $(SLICE))
TOP_RTL ?= $(shell scripts/rtl_files.py $(TOP))

STAGE := scripts/stage.py
LAYOUT_INPUTS := flow/common/util.tcl flow/common/platform.tcl $(wildcard tools/hooks/*.tcl)
settings = $(foreach name,$(1),$(name)=$($(name)))

export FLOW_HOME PLATFORM_DIR SLOW_CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export PYTHON_EXE RC_SCRIPT RCX_RULES TRACKS_SCRIPT DONT_USE PNR_DONT_USE
export $(SLICE_FLOORPLAN_SETTINGS) $(SLICE_GLOBAL_SETTINGS) $(SLICE_STITCH_SETTINGS) $(SLICE_PLACE_SETTINGS)
export $(SLICE_CTS_SETTINGS) $(SLICE_ROUTE_SETTINGS) TOP_ROUTING_LAYERS

.PHONY: test ci-flow check-flow-slice check-flow-faults check-scripts-faults check-floorplan
.PHONY: check-slvt check-slvt-slice check-slvt-top model
.PHONY: synth-slice floorplan-slice scan-slice global-slice stitch-slice place-slice cts-slice groute-slice route-slice final-slice
.PHONY: gds-slice scan-flush-slice check-scan-faults signoff-slice timing-slice image-slice equiv-slice
.PHONY: synth-top early-slice clean-slice doc/images/vlsq_slice_placed.png

# Synthesis
synth-slice:
	@mkdir -p $(SLICE_DIR)/reports
	@$(STAGE) --name $@ --stamp $(SLICE_DIR)/synth.sha --log $(SLICE_DIR)/synth.log \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) \
	  --settings "$(call settings,$(SYNTH_SETTINGS)) $(SYNTH)" \
	  --outputs $(SLICE_DIR)/synth.v -- \
	  env SYNTH_TOP=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_BLACKBOXES= \
	  SYNTH_OUT=$(SLICE_DIR)/synth.v SYNTH_STAGES=$(SLICE_DIR)/synth_stages SYNTH_REPORTS=$(SLICE_DIR)/reports \
	  $(SYNTH_RUN)

synth-top:
	@mkdir -p $(TOP_DIR)/reports
	@$(STAGE) --name $@ --stamp $(TOP_DIR)/synth.sha --log $(TOP_DIR)/synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) \
	  --settings "$(call settings,$(SYNTH_SETTINGS)) $(SYNTH)" \
	  --outputs $(TOP_DIR)/synth.v -- \
	  env SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=$(SLICE) \
	  SYNTH_OUT=$(TOP_DIR)/synth.v SYNTH_STAGES=$(TOP_DIR)/synth_stages SYNTH_REPORTS=$(TOP_DIR)/reports \
	  $(SYNTH_RUN)

# Slice layout
SLICE_LAYOUT_ENV = STAGE_DIR=$(SLICE_DIR) FLOW_SDC=$(SLICE_SDC)

floorplan-slice: synth-slice
	@$(STAGE) --name $@ --stamp $(SLICE_DIR)/floorplan.sha --log $(SLICE_DIR)/floorplan.log \
	  --inputs $(SLICE_DIR)/synth.v $(SLICE_SDC) flow/slice/floorplan.tcl $(LAYOUT_INPUTS) \
	  --settings "$(call settings,$(SLICE_FLOORPLAN_SETTINGS)) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(SLICE_DIR)/floorplan.odb $(SLICE_DIR)/floorplan.def -- \
	  env $(SLICE_LAYOUT_ENV) $(call PNR_RUN,flow/slice/floorplan.tcl,$(SLICE_DIR)/floorplan.pnr.log)

scan-slice: floorplan-slice
	@$(STAGE) --name $@ --stamp $(SLICE_DIR)/scan.sha --log $(SLICE_DIR)/scan.log \
	  --inputs $(SLICE_DIR)/floorplan.odb flow/slice/scan.tcl $(LAYOUT_INPUTS) \
	  --settings "$(call settings,$(SLICE_SCAN_SETTINGS)) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(SLICE_DIR)/scan.odb -- \
	  env $(SLICE_LAYOUT_ENV) $(call PNR_RUN,flow/slice/scan.tcl,$(SLICE_DIR)/scan.pnr.log)

# Each later stage starts from the database of the one before:
# $(1) stage, $(2) inputs, $(3) settings, $(4) outputs
slice_stage = $(STAGE) --name $(1)-slice --stamp $(SLICE_DIR)/$(1).sha --log $(SLICE_DIR)/$(1).log \
  --inputs $(2) flow/slice/$(1).tcl $(LAYOUT_INPUTS) \
  --settings "$(call settings,$(3)) $(PNR) $(PNR_EFFORT)" --outputs $(4) -- \
  env $(SLICE_LAYOUT_ENV) $(call PNR_RUN,flow/slice/$(1).tcl,$(SLICE_DIR)/$(1).pnr.log)

global-slice: scan-slice
	@$(call slice_stage,global_place,$(SLICE_DIR)/scan.odb $(SLICE_SDC),$(SLICE_GLOBAL_SETTINGS),$(SLICE_DIR)/global.odb)

stitch-slice: global-slice
	@$(call slice_stage,stitch,$(SLICE_DIR)/global.odb,$(SLICE_STITCH_SETTINGS),$(SLICE_DIR)/stitched.odb $(SLICE_DIR)/scan_chains.txt)

place-slice: stitch-slice
	@$(call slice_stage,place,$(SLICE_DIR)/stitched.odb $(SLICE_SDC),$(SLICE_PLACE_SETTINGS),$(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.def $(SLICE_DIR)/placed.v)

cts-slice: place-slice
	@$(call slice_stage,cts,$(SLICE_DIR)/placed.odb $(SLICE_SDC) flow/common/corners.tcl,$(SLICE_CTS_SETTINGS),$(SLICE_DIR)/cts.odb)

groute-slice: cts-slice
	@$(call slice_stage,groute,$(SLICE_DIR)/cts.odb $(SLICE_SDC) flow/common/corners.tcl,$(SLICE_CTS_SETTINGS) $(SLICE_ROUTE_SETTINGS),$(SLICE_DIR)/groute.odb)

route-slice: groute-slice
	@$(call slice_stage,route,$(SLICE_DIR)/groute.odb $(SLICE_SDC) flow/common/corners.tcl,$(SLICE_ROUTE_SETTINGS),$(SLICE_DIR)/routed.odb)

final-slice: route-slice
	@$(call slice_stage,final,$(SLICE_DIR)/routed.odb $(SLICE_SDC) flow/common/corners.tcl,$(SLICE_ROUTE_SETTINGS),$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef)

# GDS from the final DEF and the cells' layouts
SLICE_GDS_INPUTS := $(SLICE_DIR)/final.def flow/common/gds.py $(KLAYOUT_TECH) $(CELL_GDS)

gds-slice: final-slice
	@$(STAGE) --name $@ --stamp $(SLICE_DIR)/gds.sha --log $(SLICE_DIR)/gds.log \
	  --inputs $(SLICE_GDS_INPUTS) --settings "$(SLICE_GDS_ALLOW_EMPTY)" --outputs $(SLICE_DIR)/final.gds -- \
	  $(PYTHON_EXE) flow/common/gds.py --def $(SLICE_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' \
	  --top $(SLICE) --out $(SLICE_DIR)/final.gds

# Picture of the routed slice, small, for the documents
doc/images/vlsq_slice_routed.png: final-slice
	@mkdir -p doc/images
	@env IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 2 flow/common/image.tcl > $(SLICE_DIR)/image_routed.log 2>&1 \
	  || { tail $(SLICE_DIR)/image_routed.log; exit 1; }
	@echo "wrote $@"

# Shift random patterns through every scan chain of the final netlist, and
# show that a broken chain fails
SCAN_FLUSH = scripts/scan_flush.py --netlist $(SLICE_DIR)/final.v --chains $(SLICE_DIR)/scan_chains.txt \
  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator $(GATESIM_RUN)

scan-flush-slice: final-slice
	@$(SCAN_FLUSH) --work $(SLICE_DIR)/scan_flush

check-scan-faults: final-slice
	@if $(SCAN_FLUSH) --work $(SLICE_DIR)/faults/scan_flush --break-chain 1; then \
	  echo "FAIL the flush passed a broken chain"; exit 1; fi
	@echo "PASS the flush fails on a broken chain"

# Whole sign-off of the slice, one at a time on this machine
signoff-slice: gds-slice
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-slice: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/$(SLICE).toml $(SIGNOFF_FLAGS)

# Equivalence of the placed netlist with the RTL
equiv-slice: place-slice
	@$(STAGE) --name $@ --stamp $(SLICE_DIR)/equiv.sha --log $(SLICE_DIR)/equiv.log \
	  --inputs $(SLICE_DIR)/placed.v $(SLICE_RTL) tools/equiv.sh tools/equiv_job.yaml.in \
	  --settings "$(EQUIV) $(EQUIV_WALL_S)" -- \
	  $(EQUIV_RUN) $(SLICE) $(SLICE_DIR)/placed.v $(SLICE_DIR)/synth_stages $(SLICE_DIR)/equiv clk $(SLICE_RTL)

# Timing by pipeline stage, at the slow corner
timing-slice: place-slice
	@env $(SLICE_LAYOUT_ENV) TIMING_DB=placed.odb $(call PNR_RUN,flow/slice/paths.tcl,$(SLICE_DIR)/paths.log) \
	  | grep -v '^read \|ODB-0227\|ODB-0394'

# Flow checks of the placed slice, and the check that each fault must fail
CHECK_FAULTS := unmatched:constraints_match_the_design unconstrained:every_endpoint_constrained \
  macro:macros_legal supply:supplies_connected

check-flow-slice: place-slice
	@env $(SLICE_LAYOUT_ENV) CHECK_DB=$(SLICE_DIR)/placed.odb \
	  $(call PNR_RUN,flow/common/checks.tcl,$(SLICE_DIR)/checks.log) | grep -v '^read \|ODB-0227\|ODB-0394'; \
	  exit $${PIPESTATUS[0]}

# Show that each flow check fails on a bad input
check-flow-faults: place-slice
	@mkdir -p $(SLICE_DIR)/faults
	@for pair in $(CHECK_FAULTS); do \
	  fault=$${pair%%:*}; check=$$(echo $${pair#*:} | tr _ ' '); \
	  echo "check-flow-faults: $$fault"; \
	  if env $(SLICE_LAYOUT_ENV) CHECK_DB=$(SLICE_DIR)/placed.odb CHECK_FAULT=$$fault \
	    $(call PNR_RUN,flow/common/checks.tcl,$(SLICE_DIR)/faults/$$fault.log) > $(SLICE_DIR)/faults/$$fault.out 2>&1; then \
	    echo "FAIL the checks passed with the fault $$fault"; exit 1; fi; \
	  if ! grep -qx "FAIL $$check" $(SLICE_DIR)/faults/$$fault.out; then \
	    echo "FAIL the fault $$fault did not fail '$$check'"; exit 1; fi; \
	  echo "PASS the fault $$fault fails '$$check'"; \
	done
	@echo "check-flow-faults: equivalence with one gate changed"
	@if env EQUIV_FAULT=1 $(EQUIV_RUN) $(SLICE) $(SLICE_DIR)/placed.v $(SLICE_DIR)/synth_stages \
	    $(SLICE_DIR)/faults/equiv clk $(SLICE_RTL) > $(SLICE_DIR)/faults/equiv.out 2>&1; then \
	  echo "FAIL equivalence passed with a changed gate"; exit 1; fi
	@echo "PASS equivalence fails with a changed gate"

# Own checks: SLVT share and the floorplan targets
FLOORPLAN_CHECK = scripts/check_floorplan.py --lef $(CELL_LEFS) $(MACRO_LEFS) --utilization $(SLICE_UTILIZATION) \
  --synth-def $(SLICE_DIR)/floorplan.def \
  --halo $(SLICE_MACRO_HALO) --slice-layers $(SLICE_ROUTING_LAYERS) --top-layers $(TOP_ROUTING_LAYERS)

check-slvt-slice: place-slice
	@scripts/check_slvt.py $(SLICE_DIR)/placed.def

check-slvt-top: synth-top
	@scripts/check_slvt.py $(if $(wildcard $(TOP_DIR)/placed.def),$(TOP_DIR)/placed.def,$(TOP_DIR)/synth.v)

check-slvt: check-slvt-slice check-slvt-top

check-floorplan: place-slice
	@$(FLOORPLAN_CHECK) --def $(SLICE_DIR)/placed.def

# Show that the own checks fail on a bad input
check-scripts-faults: place-slice
	@mkdir -p $(SLICE_DIR)/faults
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLICE_DIR)/placed.def > $(SLICE_DIR)/faults/slvt.def
	@if scripts/check_slvt.py $(SLICE_DIR)/faults/slvt.def; then echo "FAIL check_slvt passed an SLVT netlist"; exit 1; fi
	@sed -e '/fakeregfile_32x46/s/ N ;/ FS ;/' -e '0,/ SDFHx1_ASAP7_75t_R / s// DFFHQNx1_ASAP7_75t_R /' \
	  $(SLICE_DIR)/placed.def > $(SLICE_DIR)/faults/floorplan.def
	@if $(FLOORPLAN_CHECK) --def $(SLICE_DIR)/faults/floorplan.def; then \
	  echo "FAIL check_floorplan passed a turned SRAM and a plain flop"; exit 1; fi
	@echo "PASS both own checks fail on bad inputs"

# Picture of the placed slice
SLICE_IMAGE := $(SLICE_DIR)/vlsq_slice_placed.png
image-slice: place-slice
	@env IMAGE_DEF=$(SLICE_DIR)/placed.def IMAGE_FILE=$(SLICE_IMAGE) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 2 flow/common/image.tcl > $(SLICE_DIR)/image.log 2>&1 \
	  || { tail $(SLICE_DIR)/image.log; exit 1; }
	@echo "image-slice: wrote $(SLICE_IMAGE)"

# Copy the picture, small, for the documents
doc/images/vlsq_slice_placed.png: place-slice
	@mkdir -p doc/images
	@env IMAGE_DEF=$(SLICE_DIR)/placed.def IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 2 flow/common/image.tcl > $(SLICE_DIR)/image.log 2>&1 \
	  || { tail $(SLICE_DIR)/image.log; exit 1; }
	@echo "wrote $@"

# Early sign-off of the placed slice
early-slice: place-slice
	signoff run signoff/vlsq_slice.toml --early $(SLICE_DIR)/placed.def --out $(SLICE_DIR)/early

# CI: synthesis, floorplan and placement of the slice, the flow checks, each
# seen to fail on a bad input, and the equivalence of the placed netlist
ci-flow: check-flow-slice check-flow-faults check-floorplan check-slvt check-scripts-faults equiv-slice

# Ordering models and the testbench
model:
	$(MAKE) -f model/Makefile model

# Whole sign-off of both revisions, each level after the one it holds, and
# the own checks of each revision. Every step runs whatever the ones before
# gave, and the target fails if any of them failed. SIGNOFF_FLAGS=--release
# runs each configuration against the release bars (nothing may be open).
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-slice signoff-top own-checks signoff-slice-eco signoff-eco own-checks-eco

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# Continuous integration
CI_DIR := build/ci
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-signoff-slice ci-signoff-top ci-signoff-train ci-layout early-top

ci-signoff-slice:
	signoff run signoff/vlsq_slice.toml --only $(CI_CHECKS) --out $(CI_DIR)/vlsq_slice

ci-signoff-top:
	signoff run signoff/vlsq.toml --only $(CI_CHECKS) --out $(CI_DIR)/vlsq

# Release 1.1's RTL, patched from 1.0's, through the same checks
ci-signoff-train: rtl-train train-constraints
	signoff run signoff/vlsq_train.toml --only $(CI_CHECKS) --out $(CI_DIR)/vlsq_train

# The top's early run has no slice views in a clean checkout, so paths
# through the slices are left to the whole run.
early-top: synth-top
	signoff run signoff/vlsq.toml --early $(TOP_DIR)/synth.v -D slice_views=$(CI_DIR)/no_slice_views --out $(CI_DIR)/early_top

ci-layout: ci-flow early-slice early-top

test:
	$(MAKE) -j 3 --output-sync=target ci-signoff-top ci-signoff-slice ci-signoff-train ci-layout

clean-slice:
	rm -rf $(SLICE_DIR)

# Top level layout
-include flow/top/top.mk
-include flow/eco/eco.mk
-include flow/train/train.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include scripts/clock_frozen.mk
