# Top layout stages

TOP_BUILD ?= build/vlsq
SLICE_BUILD ?= build/vlsq_slice
SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC ?= constraints/vlsq_func.sdc
SLICE_SDC ?= constraints/vlsq_slice_func.sdc
TOP_IMAGE ?= doc/images/vlsq_placed.png
TOP_IMAGE_WIDTH ?= 1200
TOP_ROUTED_IMAGE ?= doc/images/vlsq_routed.png
TOP_ROUTED_IMAGE_WIDTH ?= 600
OPENROAD ?= openroad

# global placement
TOP_PLACE_DENSITY := 0.55
TOP_PLACE_SEED := 1
TOP_GLOBAL_SETTINGS := TOP_PLACE_DENSITY TOP_PLACE_SEED TOP_CLOCK_WIRE_LAYER PNR_DONT_USE TOP_ROUTING_LAYERS

# scan stitching: height of the stripes that a chain runs along
TOP_SCAN_STRIPE := 2.16
TOP_STITCH_SETTINGS := TOP_SCAN_STRIPE

# placement repair, times in ps
TOP_SETUP_MARGIN := 0
TOP_PLACE_SETTINGS := TOP_SETUP_MARGIN TOP_CLOCK_WIRE_LAYER PNR_DONT_USE TOP_ROUTING_LAYERS

# clock trees and repair at both corners, times in ps: the tree's cells,
# the cell that delays a slice's clock pin, clock routing layers
TOP_CLOCK_ROOT_BUFFER := BUFx24_ASAP7_75t_L
TOP_CLOCK_BUFFERS := BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
TOP_CLOCK_LAYERS := M4-M7
TOP_CLOCK_WIRE_LAYER := M5
TOP_CLOCK_MAX_SKEW := 30
TOP_CTS_SETUP_MARGIN := 10
# Detailed routing has taken up to 11.7 ps of hold slack at FF from a path
# that global routing timed at the margin (a port's input buffer into a hold
# chain), so the repair pads to 15 ps
TOP_HOLD_MARGIN := 15
TOP_CTS_SETTINGS := TOP_CLOCK_ROOT_BUFFER TOP_CLOCK_BUFFERS TOP_CLOCK_BUFFER TOP_CLOCK_LAYERS TOP_CLOCK_WIRE_LAYER TOP_CLOCK_MAX_SKEW TOP_CTS_SETUP_MARGIN \
  TOP_HOLD_MARGIN PNR_DONT_USE TOP_ROUTING_LAYERS

# routing: global route adjustment, the share of M6 tracks over a slice
# that the via stacks under the M8 straps leave free, fillers, extraction
# rules
TOP_ROUTE_ADJUSTMENT := 0.2
TOP_M6_FREE_SHARE := 0.88
TOP_FILL_CELLS := $(SLICE_FILL_CELLS)
TOP_ROUTE_SETTINGS := TOP_ROUTING_LAYERS TOP_ROUTE_ADJUSTMENT TOP_M6_FREE_SHARE TOP_FILL_CELLS RCX_RULES

export $(sort $(TOP_GLOBAL_SETTINGS) $(TOP_STITCH_SETTINGS) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS))

TOP_STEP_INPUTS := flow/common/util.tcl flow/common/platform.tcl $(PNR_HOOKS)
TOP_LAYOUT_ENV = STAGE_DIR=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS) TOP_NETLIST=$(TOP_NETLIST)
TOP_VIEWS := $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib
TOP_CORNER_VIEWS := $(TOP_VIEWS) $(SLICE_VIEWS)/vlsq_slice_fast.lib flow/common/corners.tcl flow/top/corners.tcl \
  flow/top/slice_clock.tcl $(SLICE_VIEWS)/vlsq_slice_slow.latency $(SLICE_VIEWS)/vlsq_slice_fast.latency

# The views come from the routed slice. Make routes the slice first when
# it is this checkout's own build; a slice built elsewhere must be routed.
SLICE_VIEW_DB := $(SLICE_BUILD)/final.odb
SLICE_VIEW_STAGE := $(if $(filter $(SLICE_DIR),$(SLICE_BUILD)),final-slice)
SLICE_VIEWS_ENV = SLICE_DB=$(SLICE_VIEW_DB) SLICE_SDC=$(SLICE_SDC) VIEWS_DIR=$(SLICE_VIEWS)
SLICE_VIEW_INPUTS = $(SLICE_VIEW_DB) $(SLICE_SDC) flow/top/slice_views.tcl flow/common/util.tcl $(PNR_HOOKS)

.PHONY: slice-views slice-gds floorplan-top pdn-top scan-top global-top stitch-top place-top
.PHONY: cts-top groute-top route-top final-top gds-top image-top image-placed-top signoff-top

# Slice views, one session a corner
slice-views: $(SLICE_VIEW_STAGE)
	@mkdir -p $(SLICE_VIEWS)
	@$(STAGE) --name $@-slow --stamp $(SLICE_VIEWS)/slow.sha --log $(SLICE_VIEWS)/slow.log \
	  --inputs $(SLICE_VIEW_INPUTS) --settings "$(call settings,PNR_EFFORT) $(PNR)" \
	  --outputs $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/vlsq_slice_slow.lib $(SLICE_VIEWS)/vlsq_slice.cells \
	  $(SLICE_VIEWS)/vlsq_slice_slow.latency -- \
	  env $(SLICE_VIEWS_ENV) VIEW_CORNER=slow $(call PNR_RUN,flow/top/slice_views.tcl,$(SLICE_VIEWS)/slow.pnr.log)
	@for corner in fast typical; do \
	  $(STAGE) --name $@-$$corner --stamp $(SLICE_VIEWS)/$$corner.sha --log $(SLICE_VIEWS)/$$corner.log \
	    --inputs $(SLICE_VIEW_INPUTS) --settings "$(call settings,PNR_EFFORT) $(PNR)" \
	    --outputs $(SLICE_VIEWS)/vlsq_slice_$$corner.lib $(SLICE_VIEWS)/vlsq_slice_$$corner.latency -- \
	    env $(SLICE_VIEWS_ENV) VIEW_CORNER=$$corner \
	    $(call PNR_RUN,flow/top/slice_views.tcl,$(SLICE_VIEWS)/$$corner.pnr.log) || exit 1; \
	done

# Slice layout beside its views, where the top's sign-off reads it
slice-gds: $(if $(filter $(SLICE_DIR),$(SLICE_BUILD)),gds-slice)
	@$(STAGE) --name $@ --stamp $(SLICE_VIEWS)/gds.sha --inputs $(SLICE_BUILD)/final.gds \
	  --outputs $(SLICE_VIEWS)/final.gds -- cp $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/final.gds

# Floorplan: outline, slices, blockages, taps and pins
floorplan-top: synth-top slice-views
	@mkdir -p $(TOP_BUILD)
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/floorplan.sha --log $(TOP_BUILD)/floorplan.log \
	  --inputs $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) \
	  flow/top/floorplan.tcl $(TOP_STEP_INPUTS) \
	  --settings "$(call settings,TOP_ROUTING_LAYERS PNR_DONT_USE PNR_EFFORT) $(PNR)" \
	  --outputs $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def -- \
	  env $(TOP_LAYOUT_ENV) $(call PNR_RUN,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.pnr.log)

# Each later stage starts from the database of the one before:
# $(1) stage, $(2) inputs, $(3) settings, $(4) outputs
top_stage = $(STAGE) --name $(1)-top --stamp $(TOP_BUILD)/$(1).sha --log $(TOP_BUILD)/$(1).log \
  --inputs $(2) flow/top/$(1).tcl $(TOP_STEP_INPUTS) \
  --settings "$(call settings,$(3)) $(PNR) $(PNR_EFFORT)" --outputs $(4) -- \
  env $(TOP_LAYOUT_ENV) $(call PNR_RUN,flow/top/$(1).tcl,$(TOP_BUILD)/$(1).pnr.log)

# Power grid
pdn-top: floorplan-top
	@$(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb $(SLICE_VIEWS)/vlsq_slice.lef,,$(TOP_BUILD)/pdn.odb)

# Scan flops in place of the plain ones
scan-top: pdn-top
	@$(call top_stage,scan,$(TOP_BUILD)/pdn.odb $(SLICE_VIEWS)/vlsq_slice.lef,,$(TOP_BUILD)/scan.odb)

# Global placement against the slices' timing views
global-top: scan-top
	@$(call top_stage,global_place,$(TOP_BUILD)/scan.odb $(TOP_SDC) $(TOP_VIEWS) flow/top/wires.tcl,$(TOP_GLOBAL_SETTINGS),$(TOP_BUILD)/global.odb)

# Scan chains by location, through the slices
stitch-top: global-top
	@$(call top_stage,stitch,$(TOP_BUILD)/global.odb $(SLICE_VIEWS)/vlsq_slice.lef,$(TOP_STITCH_SETTINGS),$(TOP_BUILD)/stitched.odb $(TOP_BUILD)/scan_chains.txt)

# Repair and legalization
place-top: stitch-top
	@$(call top_stage,place,$(TOP_BUILD)/stitched.odb $(TOP_SDC) $(TOP_VIEWS) $(SLICE_VIEWS)/vlsq_slice.cells flow/top/wires.tcl,$(TOP_PLACE_SETTINGS),$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v)

# Picture of the placement, drawn large so that cells show and scaled down.
# Only this target writes the committed picture, so that a build leaves the
# checkout clean; -strip leaves out the time stamps.
image-placed-top: place-top
	@$(STAGE) --name image-placed-top --stamp $(TOP_BUILD)/image.sha --log $(TOP_BUILD)/image.log \
	  --inputs $(TOP_BUILD)/placed.def $(SLICE_VIEWS)/vlsq_slice.lef flow/top/picture.tcl \
	  --settings "$(TOP_IMAGE_WIDTH)" \
	  --outputs $(TOP_IMAGE) -- \
	  bash -c 'mkdir -p $(dir $(TOP_IMAGE)) && \
	    QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(SLICE_VIEWS) IMAGE_DEF=$(TOP_BUILD)/placed.def \
	    IMAGE_FILE=$(TOP_BUILD)/placed.png IMAGE_WIDTH=3600 $(OPENROAD) -exit flow/top/picture.tcl && \
	    test -s $(TOP_BUILD)/placed.png && convert $(TOP_BUILD)/placed.png -strip -resize $(TOP_IMAGE_WIDTH)x $(TOP_IMAGE)'

# Clock trees, then repair at both corners
cts-top: place-top
	@$(call top_stage,cts,$(TOP_BUILD)/placed.odb $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/wires.tcl,$(TOP_CTS_SETTINGS),$(TOP_BUILD)/cts.odb)

# Global routing and repair on the routes
groute-top: cts-top
	@$(call top_stage,groute,$(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/wires.tcl,$(TOP_CTS_SETTINGS) $(TOP_ROUTE_SETTINGS),$(TOP_BUILD)/groute.odb)

# Detailed routing, antennas and fill
route-top: groute-top
	@$(call top_stage,route,$(TOP_BUILD)/groute.odb $(TOP_VIEWS),$(TOP_ROUTE_SETTINGS),$(TOP_BUILD)/routed.odb)

# Final database, netlist and timing on extracted wires
final-top: route-top
	@$(call top_stage,final,$(TOP_BUILD)/routed.odb $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/wires.tcl,$(TOP_ROUTE_SETTINGS),$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v)

# GDS: the top's cells from the final DEF, the slices from their own GDS
TOP_GDS_INPUTS := $(TOP_BUILD)/final.def $(SLICE_VIEWS)/vlsq_slice.lef $(SLICE_VIEWS)/final.gds \
  flow/common/gds.py flow/top/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS)

gds-top: final-top slice-gds
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/gds.sha --log $(TOP_BUILD)/gds.log \
	  --inputs $(TOP_GDS_INPUTS) --settings "$(SLICE_GDS_ALLOW_EMPTY)" --outputs $(TOP_BUILD)/final.gds -- \
	  bash -c '$(PYTHON_EXE) flow/common/gds.py --def $(TOP_BUILD)/final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_VIEWS)/vlsq_slice.lef --gds $(CELL_GDS) \
	    --allow-empty "vlsq_slice" --top $(TOP) --out $(TOP_BUILD)/top_cells.gds && \
	    $(PYTHON_EXE) flow/top/merge_gds.py --top-gds $(TOP_BUILD)/top_cells.gds \
	    --block-gds $(SLICE_VIEWS)/final.gds --block vlsq_slice --allow-empty "$(SLICE_GDS_ALLOW_EMPTY)" \
	    --out $(TOP_BUILD)/final.gds'

# Picture of the routed top, small, for the documents
image-top: final-top
	@$(STAGE) --name $@ --stamp $(TOP_BUILD)/image_routed.sha --log $(TOP_BUILD)/image_routed.log \
	  --inputs $(TOP_BUILD)/final.def $(SLICE_VIEWS)/vlsq_slice.lef flow/top/picture.tcl \
	  --settings "$(TOP_ROUTED_IMAGE_WIDTH)" --outputs $(TOP_ROUTED_IMAGE) -- \
	  bash -c 'mkdir -p $(dir $(TOP_ROUTED_IMAGE)) && \
	    QT_QPA_PLATFORM=offscreen SLICE_VIEWS=$(SLICE_VIEWS) IMAGE_DEF=$(TOP_BUILD)/final.def \
	    IMAGE_FILE=$(TOP_BUILD)/routed.png IMAGE_WIDTH=2400 $(OPENROAD) -exit flow/top/picture.tcl && \
	    test -s $(TOP_BUILD)/routed.png && convert $(TOP_BUILD)/routed.png -strip -resize $(TOP_ROUTED_IMAGE_WIDTH)x $(TOP_ROUTED_IMAGE)'

# Whole sign-off of the top, one whole run at a time on this machine
signoff-top: gds-top slice-gds
	@if pgrep -af "signoff run" | grep -v -e "--only" -e "--early" | grep -q .; then \
	  echo "signoff-top: another whole sign-off run is going"; exit 1; fi
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)
