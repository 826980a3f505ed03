# Flow settings

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Vt flavours, the first of which gives the flops and clock buffers
VT_LIST := LVT RVT SLVT
VT_TAGS := $(patsubst %VT,%,$(VT_LIST))

# slow corner libraries, standard cells before macros
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_CELL_LIBS := $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_32x46.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# the kit's cell models, one flavour (RVT) only, and the SRAM models
MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MODEL_DIR)/empty.v
MACRO_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_32x46.sv

# cells kept out of synthesis: weak cells, flops without a scan twin and latches;
# scan flops come in by the swap after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# cells kept out of repair
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*

# synthesis
SYNTH_SETTINGS := VT_LIST DONT_USE

# slice floorplan
SLICE_UTILIZATION := 0.48
SLICE_ASPECT := 1.0
SLICE_CORE_MARGIN_X := 0.864
SLICE_CORE_MARGIN_Y := 1.08
SLICE_MACRO_HALO := 1.08
SLICE_HOLD_BUFFERS_PER_PIN := 5
SLICE_TAP_DISTANCE := 20
SLICE_PIN_LAYER_NS := M5
SLICE_PIN_LAYER_EW := M4
SLICE_ROUTING_LAYERS := M2-M5
SLICE_PDN_STRAP_WIDTH := 0.12
SLICE_PDN_STRAP_SPACING := 0.072
SLICE_PDN_STRAP_PITCH := 2.88
SLICE_FLOORPLAN_SETTINGS := SLICE_UTILIZATION SLICE_ASPECT SLICE_CORE_MARGIN_X SLICE_CORE_MARGIN_Y \
  SLICE_MACRO_HALO SLICE_HOLD_BUFFERS_PER_PIN SLICE_TAP_DISTANCE SLICE_PIN_LAYER_NS SLICE_PIN_LAYER_EW \
  SLICE_ROUTING_LAYERS SLICE_PDN_STRAP_WIDTH SLICE_PDN_STRAP_SPACING SLICE_PDN_STRAP_PITCH

# slice scan swap
SLICE_SCAN_SETTINGS :=

# slice global placement
SLICE_PLACE_DENSITY := 0.60
SLICE_PLACE_SEED := 1
SLICE_GLOBAL_SETTINGS := SLICE_PLACE_DENSITY SLICE_PLACE_SEED PNR_DONT_USE SLICE_ROUTING_LAYERS

# slice scan stitching: chains, and the height of the stripes that a chain
# runs along, east and back west
SLICE_SCAN_CHAINS := 4
SLICE_SCAN_STRIPE := 2.16
SLICE_STITCH_SETTINGS := SLICE_SCAN_CHAINS SLICE_SCAN_STRIPE

# slice placement repair: output slew limit in ps, L1 pin buffer
SLICE_OUTPUT_SLEW := 80
SLICE_L1_BUFFER := BUFx16f_ASAP7_75t_L
SLICE_PLACE_SETTINGS := SLICE_OUTPUT_SLEW SLICE_L1_BUFFER PNR_DONT_USE

# slice clock tree and repair at both corners, times in ps
SLICE_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
SLICE_CLOCK_WIRE_LAYER := M5
SLICE_CLOCK_MAX_SKEW := 25
SLICE_SETUP_MARGIN := 20
SLICE_HOLD_MARGIN := 10
SLICE_CTS_SETTINGS := SLICE_CLOCK_BUFFER SLICE_CLOCK_WIRE_LAYER SLICE_CLOCK_MAX_SKEW SLICE_SETUP_MARGIN \
  SLICE_HOLD_MARGIN SLICE_OUTPUT_SLEW SLICE_MACRO_HALO PNR_DONT_USE

# slice routing: global route adjustment, fillers
SLICE_ROUTE_ADJUSTMENT := 0.25
SLICE_FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SLICE_ROUTE_SETTINGS := SLICE_ROUTING_LAYERS SLICE_ROUTE_ADJUSTMENT SLICE_FILL_CELLS RCX_RULES

# slice GDS: the fakeregfiles have no layout
SLICE_GDS_ALLOW_EMPTY := fake.*

# top
TOP_ROUTING_LAYERS := M2-M7
