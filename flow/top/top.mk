# Top layout stages

TOP_BUILD ?= build/vlsq
SLICE_BUILD ?= build/vlsq_slice
SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC ?= constraints/vlsq_func.sdc
SLICE_SDC ?= constraints/vlsq_slice_func.sdc
TOP_IMAGE ?= doc/images/vlsq_placed.png
TOP_IMAGE_WIDTH ?= 1200
OPENROAD ?= openroad

TOP_STEP_INPUTS := flow/common/util.tcl flow/common/platform.tcl $(PNR_HOOKS)
TOP_LAYOUT_ENV = STAGE_DIR=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)
SLICE_VIEWS_ENV = SLICE_DB=$(SLICE_BUILD)/placed.odb SLICE_SDC=$(SLICE_SDC) VIEWS_DIR=$(SLICE_VIEWS)
SLICE_VIEW_INPUTS = $(SLICE_BUILD)/placed.odb $(SLICE_SDC) flow/top/slice_views.tcl flow/common/util.tcl $(PNR_HOOKS)

.PHONY: slice-views floorplan-top pdn-top place-top

# Slice views, one session a corner
slice-views: place-slice
	@mkdir -p $(SLICE_VIEWS)
	@$(STAGE) --name $@-slow --stamp $(SLICE_VIEWS)/slow.sha --log $(SLICE_VIEWS)/slow.log \
	  --inputs $(SLICE_VIEW_INPUTS) --settings "$(call settings,PNR_EFFORT) $(PNR)" \
	  --outputs $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib $(SLICE_VIEWS)/vlsq_slice.cells -- \
	  env $(SLICE_VIEWS_ENV) VIEW_CORNER=slow $(call PNR_RUN,flow/top/slice_views.tcl,$(SLICE_VIEWS)/slow.pnr.log)
	@for corner in fast typical; do \
	  $(STAGE) --name $@-$$corner --stamp $(SLICE_VIEWS)/$$corner.sha --log $(SLICE_VIEWS)/$$corner.log \
	    --inputs $(SLICE_VIEW_INPUTS) --settings "$(call settings,PNR_EFFORT) $(PNR)" \
	    --outputs $(SLICE_VIEWS)/vlsq_slice_$$corner.lib -- \
	    env $(SLICE_VIEWS_ENV) VIEW_CORNER=$$corner \
	    $(call PNR_RUN,flow/top/slice_views.tcl,$(SLICE_VIEWS)/$$corner.pnr.log) || exit 1; \
	done

# Floorplan: outline, slices, blockages, taps and pins
floorplan-top: synth-top slice-views
	@mkdir -p $(TOP_BUILD)
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/floorplan.sha --log $(TOP_BUILD)/floorplan.log \
	  --inputs $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib \
	  flow/top/floorplan.tcl $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,TOP_ROUTING_LAYERS PNR_DONT_USE PNR_EFFORT) $(PNR)" \
	  --outputs $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def -- \
	  env $(TOP_LAYOUT_ENV) $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.pnr.log)

# Power grid
pdn-top: floorplan-top
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/pdn.sha --log $(TOP_BUILD)/pdn.log \
	  --inputs $(TOP_BUILD)/floorplan.odb $(SLICE_VIEWS)/vlsq_slice.lef flow/top/pdn.tcl $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,PNR_EFFORT) $(PNR)" \
	  --outputs $(TOP_BUILD)/pdn.odb -- \
	  env $(TOP_LAYOUT_ENV) $(call PNR_RUN,flow/top/pdn.tcl,$(TOP_BUILD)/pdn.pnr.log)

# Placement against the slices' timing views, then a picture of it, drawn
# large so that cells show and scaled down
place-top: pdn-top
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/place.sha --log $(TOP_BUILD)/place.log \
	  --inputs $(TOP_BUILD)/pdn.odb $(TOP_SDC) $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib \
	  $(SLICE_VIEWS)/vlsq_slice.cells flow/top/place.tcl $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,TOP_ROUTING_LAYERS PNR_DONT_USE PNR_EFFORT) $(PNR)" \
	  --outputs $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v -- \
	  env $(TOP_LAYOUT_ENV) $(call PNR_RUN,flow/top/place.tcl,$(TOP_BUILD)/place.pnr.log)
	@$(STAGE) --name image-top --stamp $(TOP_BUILD)/image.sha --log $(TOP_BUILD)/image.log \
	  --inputs $(TOP_BUILD)/placed.def $(SLICE_VIEWS)/vlsq_slice.lef flow/top/picture.tcl \
	  --settings "$(TOP_IMAGE_WIDTH)" \
	  --outputs $(TOP_IMAGE) -- \
	  bash -c 'mkdir -p $(dir $(TOP_IMAGE)) && \
	    QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(SLICE_VIEWS) IMAGE_DEF=$(TOP_BUILD)/placed.def \
	    IMAGE_FILE=$(TOP_BUILD)/placed.png IMAGE_WIDTH=3600 $(OPENROAD) -exit flow/top/picture.tcl && \
	    test -s $(TOP_BUILD)/placed.png && convert $(TOP_BUILD)/placed.png -resize $(TOP_IMAGE_WIDTH)x $(TOP_IMAGE)'
