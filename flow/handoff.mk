# Hand-off views of both revisions

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# build folders of each revision, each with final.odb, final.v and final.gds
HANDOFF_BASE_SLICE ?= build/vlsq_slice
HANDOFF_BASE_TOP ?= build/vlsq
HANDOFF_ECO_SLICE ?= build/vlsq_slice_eco
HANDOFF_ECO_TOP ?= build/vlsq_eco

# constraints of each revision by mode
HANDOFF_BASE_SLICE_FUNC_SDC ?= constraints/$(SLICE)_func.sdc
HANDOFF_BASE_SLICE_SHIFT_SDC ?= constraints/$(SLICE)_shift.sdc
HANDOFF_BASE_TOP_FUNC_SDC ?= constraints/$(TOP)_func.sdc
HANDOFF_BASE_TOP_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
HANDOFF_ECO_SLICE_FUNC_SDC ?= $(HANDOFF_BASE_SLICE_FUNC_SDC)
HANDOFF_ECO_SLICE_SHIFT_SDC ?= $(HANDOFF_BASE_SLICE_SHIFT_SDC)
HANDOFF_ECO_TOP_FUNC_SDC ?= $(HANDOFF_BASE_TOP_FUNC_SDC)
HANDOFF_ECO_TOP_SHIFT_SDC ?= $(HANDOFF_BASE_TOP_SHIFT_SDC)

# release 1.1 tops of both revisions, each over its revision's slice
HANDOFF_TRAIN_TOP ?= build/vlsq_train
HANDOFF_ECO_TRAIN_TOP ?= build/vlsq_eco_train
HANDOFF_TRAIN_TOP_FUNC_SDC ?= $(HANDOFF_TRAIN_TOP)/constraints/$(TOP)_func.sdc
HANDOFF_TRAIN_TOP_SHIFT_SDC ?= $(HANDOFF_TRAIN_TOP)/constraints/$(TOP)_shift.sdc
HANDOFF_ECO_TRAIN_TOP_FUNC_SDC ?= $(HANDOFF_ECO_TRAIN_TOP)/constraints/$(TOP)_func.sdc
HANDOFF_ECO_TRAIN_TOP_SHIFT_SDC ?= $(HANDOFF_ECO_TRAIN_TOP)/constraints/$(TOP)_shift.sdc

# Stages that make each revision's build folders. Both are empty by
# default, so that the views never start a layout run of their own.
HANDOFF_BASE_DEPS ?=
HANDOFF_ECO_DEPS ?=
HANDOFF_TRAIN_DEPS ?=

HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/util.tcl $(PNR_HOOKS)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff handoff-base handoff-inputs-base handoff-inputs-eco check-handoff-faults
.PHONY: handoff-base-slice handoff-base-top handoff-eco-slice handoff-eco-top handoff-inputs-train
.PHONY: handoff-train-top handoff-eco_train-top

# Settings of each level's target: $(1) revision, $(2) level, $(3) design,
# $(4) variable of the build folder, $(5) functional and $(6) shift
# constraints, $(7) folder of the slice's models that the top reads
define handoff_level
handoff-$(1)-$(2): private HANDOFF_REVISION := $(1)
handoff-$(1)-$(2): private HANDOFF_LEVEL := $(3)
handoff-$(1)-$(2): private HANDOFF_FOLDER_VARIABLE := $(4)
handoff-$(1)-$(2): private HANDOFF_BUILD := $($(4))
handoff-$(1)-$(2): private HANDOFF_FUNC_SDC := $(5)
handoff-$(1)-$(2): private HANDOFF_SHIFT_SDC := $(6)
handoff-$(1)-$(2): private HANDOFF_SLICE_MODELS := $(7)
endef

$(eval $(call handoff_level,base,slice,$(SLICE),HANDOFF_BASE_SLICE,$(HANDOFF_BASE_SLICE_FUNC_SDC),$(HANDOFF_BASE_SLICE_SHIFT_SDC),))
$(eval $(call handoff_level,base,top,$(TOP),HANDOFF_BASE_TOP,$(HANDOFF_BASE_TOP_FUNC_SDC),$(HANDOFF_BASE_TOP_SHIFT_SDC),$(HANDOFF_DIR)/base/$(SLICE)))
$(eval $(call handoff_level,eco,slice,$(SLICE),HANDOFF_ECO_SLICE,$(HANDOFF_ECO_SLICE_FUNC_SDC),$(HANDOFF_ECO_SLICE_SHIFT_SDC),))
$(eval $(call handoff_level,eco,top,$(TOP),HANDOFF_ECO_TOP,$(HANDOFF_ECO_TOP_FUNC_SDC),$(HANDOFF_ECO_TOP_SHIFT_SDC),$(HANDOFF_DIR)/eco/$(SLICE)))
$(eval $(call handoff_level,train,top,$(TOP),HANDOFF_TRAIN_TOP,$(HANDOFF_TRAIN_TOP_FUNC_SDC),$(HANDOFF_TRAIN_TOP_SHIFT_SDC),$(HANDOFF_DIR)/base/$(SLICE)))
$(eval $(call handoff_level,eco_train,top,$(TOP),HANDOFF_ECO_TRAIN_TOP,$(HANDOFF_ECO_TRAIN_TOP_FUNC_SDC),$(HANDOFF_ECO_TRAIN_TOP_SHIFT_SDC),$(HANDOFF_DIR)/eco/$(SLICE)))

HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_ENV = HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
  HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_SLICE_MODELS=$(HANDOFF_SLICE_MODELS)
handoff_slice_models = $(if $(HANDOFF_SLICE_MODELS),$(foreach corner,$(1),$(HANDOFF_SLICE_MODELS)/$(SLICE)_$(corner).lib))

# Stop before any session when an input is missing, and name every one:
# $(1) what the inputs are of, $(2) variable=folder pairs, $(3) constraints
handoff_inputs = status=0; \
  for pair in $(2); do \
    name=$${pair%%=*}; folder=$${pair\#*=}; \
    for file in final.odb final.v final.gds; do \
      if [ ! -s "$$folder/$$file" ]; then \
        echo "handoff: the $(1) has no $$folder/$$file; build it, or point $$name at its build folder" >&2; \
        status=1; \
      fi; \
    done; \
  done; \
  for sdc in $(3); do \
    if [ ! -s "$$sdc" ]; then echo "handoff: the $(1) has no constraints file $$sdc" >&2; status=1; fi; \
  done; \
  if [ $$status -eq 0 ]; then echo "handoff: every input of the $(1) is there"; fi; \
  exit $$status

handoff-inputs-base: $(HANDOFF_BASE_DEPS)
	@$(call handoff_inputs,base revision,HANDOFF_BASE_SLICE=$(HANDOFF_BASE_SLICE) HANDOFF_BASE_TOP=$(HANDOFF_BASE_TOP), \
	  $(HANDOFF_BASE_SLICE_FUNC_SDC) $(HANDOFF_BASE_SLICE_SHIFT_SDC) $(HANDOFF_BASE_TOP_FUNC_SDC) $(HANDOFF_BASE_TOP_SHIFT_SDC))

handoff-inputs-eco: $(HANDOFF_ECO_DEPS)
	@$(call handoff_inputs,eco revision,HANDOFF_ECO_SLICE=$(HANDOFF_ECO_SLICE) HANDOFF_ECO_TOP=$(HANDOFF_ECO_TOP), \
	  $(HANDOFF_ECO_SLICE_FUNC_SDC) $(HANDOFF_ECO_SLICE_SHIFT_SDC) $(HANDOFF_ECO_TOP_FUNC_SDC) $(HANDOFF_ECO_TOP_SHIFT_SDC))

# A written SDC must stand alone: no line of it may source or read a file,
# or call the sign-off helper that the mode's own SDC sources
HANDOFF_SDC_READS := (^|[[;{])[[:space:]]*(source|read_[a-z_]+|open|exec|load|package|glob|file|at_mean_arrival|mean_clock_arrival)([[:space:]]|$$)
handoff_sdc_check = \
  if [ ! -s $(1) ] || ! grep -q '^create_clock' $(1); then \
    echo "handoff: FAIL $(1) is missing or has no clock" >&2; exit 1; \
  fi; \
  if grep -nE '$(HANDOFF_SDC_READS)' $(1) | grep -vE '^[0-9]+:[[:space:]]*\#'; then \
    echo "handoff: FAIL $(1) reads other files" >&2; exit 1; \
  fi; \
  echo "handoff: $(1) stands alone"

handoff-inputs-train: $(HANDOFF_TRAIN_DEPS)
	@$(call handoff_inputs,release 1.1 tops,HANDOFF_TRAIN_TOP=$(HANDOFF_TRAIN_TOP) HANDOFF_ECO_TRAIN_TOP=$(HANDOFF_ECO_TRAIN_TOP), \
	  $(HANDOFF_TRAIN_TOP_FUNC_SDC) $(HANDOFF_TRAIN_TOP_SHIFT_SDC) $(HANDOFF_ECO_TRAIN_TOP_FUNC_SDC) $(HANDOFF_ECO_TRAIN_TOP_SHIFT_SDC))

handoff-base-slice: $(HANDOFF_BASE_DEPS)
handoff-base-top: handoff-base-slice
handoff-eco-slice: $(HANDOFF_ECO_DEPS)
handoff-eco-top: handoff-eco-slice
handoff-train-top: handoff-base-slice $(HANDOFF_TRAIN_DEPS)
handoff-eco_train-top: handoff-eco-slice $(HANDOFF_TRAIN_DEPS)

handoff-base-slice handoff-base-top handoff-eco-slice handoff-eco-top handoff-train-top handoff-eco_train-top:
	@$(call handoff_inputs,$(HANDOFF_REVISION) $(HANDOFF_LEVEL),$(HANDOFF_FOLDER_VARIABLE)=$(HANDOFF_BUILD), \
	  $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC))
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)

	@$(STAGE) --name $@-gds --stamp $(HANDOFF_WORK)/gds.sha --inputs $(HANDOFF_BUILD)/final.gds \
	  --outputs $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds -- cp $(HANDOFF_BUILD)/final.gds $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds
	@$(STAGE) --name $@-netlist --stamp $(HANDOFF_WORK)/netlist.sha --inputs $(HANDOFF_BUILD)/final.v \
	  --outputs $(HANDOFF_OUT)/$(HANDOFF_LEVEL).v -- cp $(HANDOFF_BUILD)/final.v $(HANDOFF_OUT)/$(HANDOFF_LEVEL).v

	@$(STAGE) --name $@-parasitics --stamp $(HANDOFF_WORK)/parasitics.sha --log $(HANDOFF_WORK)/parasitics.log \
	  --inputs $(HANDOFF_BUILD)/final.odb $(call handoff_slice_models,ss) $(HANDOFF_SCRIPTS) \
	  --settings "$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(RC_SCRIPT) $(RCX_RULES) $(PNR) $(PNR_EFFORT)" \
	  --outputs $(HANDOFF_OUT)/$(HANDOFF_LEVEL).lef $(HANDOFF_OUT)/$(HANDOFF_LEVEL).spef -- \
	  env $(HANDOFF_ENV) HANDOFF_CORNER= HANDOFF_MODE= \
	  $(call PNR_RUN,flow/common/handoff.tcl,$(HANDOFF_WORK)/parasitics.pnr.log)

	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in ss) libs="$(SLOW_CELL_LIBS)";; tt) libs="$(TYPICAL_CELL_LIBS)";; ff) libs="$(FAST_CELL_LIBS)";; esac; \
	  $(STAGE) --name $@-$$corner --stamp $(HANDOFF_WORK)/model_$$corner.sha --log $(HANDOFF_WORK)/model_$$corner.log \
	    --inputs $(HANDOFF_BUILD)/final.odb $(HANDOFF_OUT)/$(HANDOFF_LEVEL).spef $(HANDOFF_FUNC_SDC) \
	    $(call handoff_slice_models,$$corner) $(HANDOFF_SCRIPTS) \
	    --settings "$$libs $(MACRO_LIBS) $(PNR) $(PNR_EFFORT)" \
	    --outputs $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$corner.lib -- \
	    env $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE= HANDOFF_SDC=$(HANDOFF_FUNC_SDC) \
	    $(call PNR_RUN,flow/common/handoff.tcl,$(HANDOFF_WORK)/model_$$corner.pnr.log) || exit 1; \
	done

	@for mode in $(HANDOFF_MODES); do \
	  case $$mode in func) sdc=$(HANDOFF_FUNC_SDC);; shift) sdc=$(HANDOFF_SHIFT_SDC);; esac; \
	  constraints=$(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$$mode.sdc; \
	  $(STAGE) --name $@-$$mode --stamp $(HANDOFF_WORK)/$$mode.sha --log $(HANDOFF_WORK)/$$mode.log \
	    --inputs $(HANDOFF_BUILD)/final.odb $(HANDOFF_OUT)/$(HANDOFF_LEVEL).spef $$sdc \
	    $(call handoff_slice_models,$(HANDOFF_CORNERS)) $(HANDOFF_SCRIPTS) \
	    --settings "$(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) $(PNR) $(PNR_EFFORT)" \
	    --outputs $$constraints -- \
	    env $(HANDOFF_ENV) HANDOFF_CORNER= HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc \
	    $(call PNR_RUN,flow/common/handoff.tcl,$(HANDOFF_WORK)/$$mode.pnr.log) || exit 1; \
	  ( $(call handoff_sdc_check,$$constraints) ) || exit 1; \
	done

# Manifest of the views, with the commit that they were built from
HANDOFF_MANIFEST_RUN = scripts/handoff_manifest.py --root $(HANDOFF_DIR) --levels $(SLICE) $(TOP) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --out $(HANDOFF_MANIFEST)

handoff-base: handoff-inputs-base handoff-base-top
	@$(HANDOFF_MANIFEST_RUN) --revisions base

handoff: handoff-inputs-base handoff-inputs-eco handoff-inputs-train handoff-base-top handoff-eco-top \
  handoff-train-top handoff-eco_train-top
	@$(HANDOFF_MANIFEST_RUN) --revisions base eco train:$(TOP) eco_train:$(TOP)

# Show that a missing build folder stops the views, and that the check of
# the written constraints fails on an SDC that sources a file
HANDOFF_FAULTS := $(HANDOFF_DIR)/work/faults

check-handoff-faults: handoff-base
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/empty
	@if $(MAKE) --no-print-directory handoff-inputs-base HANDOFF_BASE_DEPS= HANDOFF_BASE_TOP=$(HANDOFF_FAULTS)/empty \
	    > $(HANDOFF_FAULTS)/missing.out 2>&1; then \
	  echo "FAIL the views went on without $(HANDOFF_FAULTS)/empty/final.odb"; exit 1; fi
	@grep -q "no $(HANDOFF_FAULTS)/empty/final.odb" $(HANDOFF_FAULTS)/missing.out || \
	  { echo "FAIL the missing database was not named"; cat $(HANDOFF_FAULTS)/missing.out; exit 1; }
	@echo "PASS a missing build folder stops the views"
	@{ cat $(HANDOFF_DIR)/base/$(SLICE)/$(SLICE)_func.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_FAULTS)/sources.sdc
	@if ( $(call handoff_sdc_check,$(HANDOFF_FAULTS)/sources.sdc) ) > $(HANDOFF_FAULTS)/sources.out 2>&1; then \
	  echo "FAIL the constraints check passed an SDC that sources a file"; exit 1; fi
	@grep -q "sources.sdc reads other files" $(HANDOFF_FAULTS)/sources.out || \
	  { echo "FAIL the constraints check failed for another reason"; cat $(HANDOFF_FAULTS)/sources.out; exit 1; }
	@echo "PASS the constraints check fails on an SDC that sources a file"
