# Frozen clock check of the ECO revision against the base

CLOCK_BASE_TOP ?= build/vlsq/final.odb
CLOCK_ECO_TOP ?= build/vlsq_eco/final.odb
CLOCK_BASE_SLICE ?= build/vlsq_slice/final.odb
CLOCK_ECO_SLICE ?= build/vlsq_slice_eco/final.odb
CLOCK_BASE_VIEWS ?= build/vlsq_slice/views
CLOCK_ECO_VIEWS ?= build/vlsq_slice_eco/views
CLOCK_BASE_SPEF ?=
CLOCK_ECO_SPEF ?=
CLOCK_SDC ?= constraints/vlsq_func.sdc
CLOCK_FROZEN_DIR ?= build/checks/clock_frozen

.PHONY: check-clock-frozen check-clock-frozen-faults

check-clock-frozen check-clock-frozen-faults: PNR_THREADS = 4

# Each database in a session of its own: the base writes its record, and
# the ECO session compares itself with it.
# $(1) level, $(2) label, $(3) settings, $(4) record
clock_session = { env CLOCK_LEVEL=$(1) CLOCK_LABEL=$(2) CLOCK_RECORD=$(4) $(3) \
  $(call PNR_RUN,flow/common/clock_frozen.tcl,$(basename $(4)).log) 2>&1 \
  | grep --line-buffered -e '^Clock frozen:' -e '^Fault:' -e '^PASS' -e '^FAIL' -e 'Error'; \
  test $${PIPESTATUS[0]} -eq 0; }

clock_slice_base = CLOCK_DB=$(CLOCK_BASE_SLICE)
clock_slice_eco = CLOCK_DB=$(CLOCK_ECO_SLICE)
clock_top_base = CLOCK_DB=$(CLOCK_BASE_TOP) SLICE_VIEWS=$(CLOCK_BASE_VIEWS) CLOCK_SPEF=$(CLOCK_BASE_SPEF) CLOCK_SDC=$(CLOCK_SDC)
clock_top_eco = CLOCK_DB=$(CLOCK_ECO_TOP) SLICE_VIEWS=$(CLOCK_ECO_VIEWS) CLOCK_SPEF=$(CLOCK_ECO_SPEF) CLOCK_SDC=$(CLOCK_SDC)

# $(1) level, $(2) folder, $(3) fault planted into the ECO database
clock_compare = rm -f $(2)/$(1)_base.clock $(2)/$(1)_eco.clock && \
  $(call clock_session,$(1),base,$(clock_$(1)_base),$(2)/$(1)_base.clock) && \
  $(call clock_session,$(1),ECO,$(clock_$(1)_eco) CLOCK_BASE_RECORD=$(2)/$(1)_base.clock CLOCK_FAULT=$(3),$(2)/$(1)_eco.clock)

# Clock wiring at both levels, and the slice pins' arrivals at the top
check-clock-frozen:
	@mkdir -p $(CLOCK_FROZEN_DIR)
	@failed=""; \
	echo "check-clock-frozen: slice, $(CLOCK_ECO_SLICE) against $(CLOCK_BASE_SLICE)"; \
	$(call clock_compare,slice,$(CLOCK_FROZEN_DIR),) || failed="$$failed slice"; \
	echo "check-clock-frozen: top, $(CLOCK_ECO_TOP) against $(CLOCK_BASE_TOP)"; \
	$(call clock_compare,top,$(CLOCK_FROZEN_DIR),) || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "check-clock-frozen: FAIL at the$$failed"; exit 1; fi; \
	echo "check-clock-frozen: PASS"

# Plant a fault into the ECO database in memory and expect its part of the
# check to fail: $(1) level, $(2) fault, $(3) part
define clock_fault
	@echo "check-clock-frozen-faults: $(1), fault $(2)"
	@if $(call clock_compare,$(1),$(CLOCK_FROZEN_DIR)/faults,$(2)) > $(CLOCK_FROZEN_DIR)/faults/$(1)_$(2).out 2>&1; then \
	  echo "FAIL the check passed the $(1) with the fault $(2)"; exit 1; fi
	@grep -e '^Fault:' -e '^FAIL' $(CLOCK_FROZEN_DIR)/faults/$(1)_$(2).out
	@grep -q '^FAIL clock $(3):' $(CLOCK_FROZEN_DIR)/faults/$(1)_$(2).out || \
	  { echo "FAIL the fault $(2) did not fail the $(1)'s clock $(3)"; exit 1; }
	@echo "PASS the fault $(2) fails the $(1)'s clock $(3)"
endef

# A clock segment moved one track at each level, and a tree buffer above
# u_slice3/clk weakened at the top
check-clock-frozen-faults:
	@mkdir -p $(CLOCK_FROZEN_DIR)/faults
	$(call clock_fault,slice,wire,wiring)
	$(call clock_fault,top,wire,wiring)
	$(call clock_fault,top,arrival,arrival)

# Release 1.1: each revision's released top against its 1.1 top. The two
# clock nets that the functional ECO names in its report may keep every
# base shape and gain one branch to one new sink; every other clock net
# stays exactly as released.
CLOCK_TRAIN_DIR ?= build/checks_train/clock_frozen
train_branches = $$(awk '/^clock:/ {print $$NF}' $(1)/eco/train_eco.rpt | tr '\n' ' ')

# $(1) label, $(2) released top, $(3) 1.1 top, $(4) slice views, $(5) SDC,
# $(6) folder, $(7) fault planted into the 1.1 database
clock_compare_train = rm -f $(6)/$(1)_base.clock $(6)/$(1)_train.clock && \
  $(call clock_session,top,$(1)-1.0,CLOCK_DB=$(2)/final.odb SLICE_VIEWS=$(4) CLOCK_SPEF=$(2)/final.spef \
    CLOCK_SDC=$(5),$(6)/$(1)_base.clock) && \
  $(call clock_session,top,$(1)-1.1,CLOCK_DB=$(3)/final.odb SLICE_VIEWS=$(4) CLOCK_SPEF=$(3)/final.spef \
    CLOCK_SDC=$(5) CLOCK_BASE_RECORD=$(6)/$(1)_base.clock CLOCK_BRANCHES="$(call train_branches,$(3))" \
    CLOCK_FAULT=$(7),$(6)/$(1)_train.clock)

clock_train_base = $(call clock_compare_train,base,build/vlsq,build/vlsq_train,build/vlsq_slice/views,constraints/vlsq_func.sdc,$(1),$(2))
clock_train_eco = $(call clock_compare_train,eco,build/vlsq_eco,build/vlsq_eco_train,build/vlsq_slice_eco/views,build/vlsq_eco/constraints/vlsq_func.sdc,$(1),$(2))

.PHONY: check-clock-frozen-train check-clock-frozen-train-faults
check-clock-frozen-train check-clock-frozen-train-faults: PNR_THREADS = 4

check-clock-frozen-train:
	@mkdir -p $(CLOCK_TRAIN_DIR)
	@failed=""; \
	echo "check-clock-frozen-train: base revision, build/vlsq_train against build/vlsq"; \
	$(call clock_train_base,$(CLOCK_TRAIN_DIR),) || failed="$$failed base"; \
	echo "check-clock-frozen-train: ECO revision, build/vlsq_eco_train against build/vlsq_eco"; \
	$(call clock_train_eco,$(CLOCK_TRAIN_DIR),) || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "check-clock-frozen-train: FAIL at the$$failed"; exit 1; fi; \
	echo "check-clock-frozen-train: PASS"

# Plant a fault into the base revision's 1.1 database and expect the wiring
# comparison to fail: a segment of a third clock net moved (wire), or one
# base shape of a net that gains a branch moved away (branch)
define clock_fault_train
	@echo "check-clock-frozen-train-faults: fault $(1)"
	@if $(call clock_train_base,$(CLOCK_TRAIN_DIR)/faults,$(1)) > $(CLOCK_TRAIN_DIR)/faults/$(1).out 2>&1; then \
	  echo "FAIL the check passed the 1.1 top with the fault $(1)"; exit 1; fi
	@grep -e '^Fault:' -e '^FAIL' $(CLOCK_TRAIN_DIR)/faults/$(1).out
	@grep -q '^FAIL clock wiring:' $(CLOCK_TRAIN_DIR)/faults/$(1).out || \
	  { echo "FAIL the fault $(1) did not fail the clock wiring"; exit 1; }
	@echo "PASS the fault $(1) fails the clock wiring"
endef

check-clock-frozen-train-faults:
	@mkdir -p $(CLOCK_TRAIN_DIR)/faults
	$(call clock_fault_train,wire)
	$(call clock_fault_train,branch)
