# Own sign-off checks of both levels

CHECKS_DIR := build/checks
CHECK_LAYOUT ?= final-slice final-top
CHECK_TOP_NETLIST ?= $(TOP_DIR)/final.v
CHECK_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
CHECK_TOP_SPEF ?= $(TOP_DIR)/final.spef
CHECK_SLICE_SPEF ?= $(SLICE_DIR)/final.spef
CHECK_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
CHECK_SLICE_CHAINS ?= $(SLICE_DIR)/scan_chains.txt
CHECK_CORNERS := SS TT FF
CHECK_TIMING_CORNERS := SS FF
CHECK_MODES := func shift
CHECK_SDC_DIR ?= constraints
CHECK_TOP_SDC ?= $(TOP_SDC)
CHECK_TOP_RTL ?= $(TOP_RTL)

.PHONY: own-checks check-own-faults reset-check reset-check-rtl reset-check-netlist scan-flush-top
.PHONY: clock-check flat-timing coupling-timing

# Reset check: both resets held with every other input X, then the valid
# and credit inputs at 0 and the control outputs sampled for 64 cycles
# after the release
TOP_CONTROL_OUTPUTS := disp_ready idx_ready squash_valid squash_safe_valid reg_ack \
  $(foreach lane,0 1 2 3 4 5 6 7,l1_req$(lane)_valid)
TOP_IDLE_INPUTS := disp_valid wb0_valid wb1_valid commit_valid commit_flush idx_valid reg_req \
  $(foreach lane,0 1 2 3 4 5 6 7,l1_credit$(lane))
SLICE_CONTROL_OUTPUTS := elem_credit verdict_valid oldest_valid l1_req_valid
SLICE_IDLE_INPUTS := elem_valid kill_valid l1_credit

RESET_CHECK_TOP = scripts/reset_check.py --top $(TOP) --outputs $(TOP_CONTROL_OUTPUTS) --resets rst_n reg_rst_n \
  --clocks clk=clk reg_clk=reg_clk --idle $(TOP_IDLE_INPUTS) --tie "scan_en=1'b0" --simulator $(GATESIM_RUN)
RESET_CHECK_SLICE = scripts/reset_check.py --top $(SLICE) --outputs $(SLICE_CONTROL_OUTPUTS) --resets rst_n \
  --idle $(SLICE_IDLE_INPUTS) --tie "scan_en=1'b0" --simulator $(GATESIM_RUN)

reset-check-rtl:
	@echo "reset-check-rtl: $(TOP)"
	@$(RESET_CHECK_TOP) --files $(CHECK_TOP_RTL) $(CELL_MODELS) $(MACRO_MODELS) --work $(CHECKS_DIR)/reset_rtl_top
	@echo "reset-check-rtl: $(SLICE)"
	@$(RESET_CHECK_SLICE) --files $(SLICE_RTL) $(CELL_MODELS) $(MACRO_MODELS) --work $(CHECKS_DIR)/reset_rtl_slice

reset-check-netlist: $(CHECK_LAYOUT)
	@echo "reset-check-netlist: $(TOP) over the slice's netlist"
	@$(RESET_CHECK_TOP) --files $(CELL_MODELS) $(MACRO_MODELS) --netlists $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
	  --work $(CHECKS_DIR)/reset_netlist_top
	@echo "reset-check-netlist: $(SLICE)"
	@$(RESET_CHECK_SLICE) --files $(CELL_MODELS) $(MACRO_MODELS) --netlists $(CHECK_SLICE_NETLIST) \
	  --work $(CHECKS_DIR)/reset_netlist_slice

reset-check: reset-check-rtl reset-check-netlist

# Scan flush of the top's nine chains, eight of them through a slice
SCAN_FLUSH_TOP = scripts/scan_flush.py --top $(TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) \
  --chains $(CHECK_TOP_CHAINS) --slice-chains $(CHECK_SLICE_CHAINS) --clocks clk reg_clk \
  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator $(GATESIM_RUN)

scan-flush-top: $(CHECK_LAYOUT)
	@$(SCAN_FLUSH_TOP) --work $(CHECKS_DIR)/scan_flush_top

# Flat timing sessions, one corner each. A % in a SPEF's name stands for the
# corner, so that sign-off's own parasitics can be read in place of the
# flow's one set (for example build/signoff/vlsq_slice/parasitics/%.spef).
CHECK_PROGRESS := -e '^flat:' -e '^CLOCK' -e '^TIMING' -e '^PATH' -e '^PASS' -e '^FAIL' -e 'Error'
check_flat = { env CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_REPORT=$(3) CHECK_MODE=$(4) \
  TYPICAL_CELL_LIBS="$(TYPICAL_CELL_LIBS)" TOP_NETLIST=$(5) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  TOP_SPEF=$(subst %,$(1),$(CHECK_TOP_SPEF)) SLICE_SPEF=$(subst %,$(1),$(CHECK_SLICE_SPEF)) \
  $(call PNR_RUN,$(6),$(basename $(3)).log) 2>&1 | grep --line-buffered $(CHECK_PROGRESS); \
  test $${PIPESTATUS[0]} -eq 0; }

clock-check flat-timing check-own-faults: PNR_THREADS = 4

# Clock arrival at every flop of both levels, at each corner
clock-check: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  echo "clock-check: $$corner"; \
	  $(call check_flat,$$corner,$(CHECK_TOP_SDC),$(CHECKS_DIR)/clock_$$corner.rpt,func,$(CHECK_TOP_NETLIST),scripts/clock_check.tcl) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "clock-check: $$failed of $(words $(CHECK_CORNERS)) corners failed"; test $$failed -eq 0

# Setup and hold of the flat design in each mode, at the slow and fast corners
flat-timing: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_TIMING_CORNERS); do \
	    echo "flat-timing: $$mode $$corner"; \
	    $(call check_flat,$$corner,$(CHECK_SDC_DIR)/$(TOP)_$$mode.sdc,$(CHECKS_DIR)/flat_$${mode}_$$corner.rpt,$$mode,$(CHECK_TOP_NETLIST),scripts/flat_timing.tcl) \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "flat-timing: $$failed of $(words $(foreach mode,$(CHECK_MODES),$(CHECK_TIMING_CORNERS))) runs failed"; test $$failed -eq 0

# Bounds of crosstalk on delay, which sign-off's timing leaves out: flat
# setup at SS with every coupling capacitance of both levels doubled (each
# neighbour switching against the victim at the same time), and flat hold at
# FF with every coupling capacitance dropped (each switching with it), in
# both modes. These bounds ignore timing windows, so they overstate what
# crosstalk can do.
COUPLING_RUNS := SS:2:max FF:0:min

coupling-timing: PNR_THREADS = 4
coupling-timing: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for run in $(COUPLING_RUNS); do \
	    corner=$${run%%:*}; rest=$${run#*:}; export CHECK_COUPLING=$${rest%%:*} CHECK_DELAYS=$${rest#*:}; \
	    echo "coupling-timing: $$mode $$corner, coupling x$$CHECK_COUPLING, $$CHECK_DELAYS delays"; \
	    $(call check_flat,$$corner,$(CHECK_SDC_DIR)/$(TOP)_$$mode.sdc,$(CHECKS_DIR)/coupling_$${mode}_$$corner.rpt,$$mode,$(CHECK_TOP_NETLIST),scripts/flat_timing.tcl) \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "coupling-timing: $$failed of $(words $(foreach mode,$(CHECK_MODES),$(COUPLING_RUNS))) runs failed"; test $$failed -eq 0

# Every own check, each run whatever the others gave
OWN_CHECKS := reset-check-rtl reset-check-netlist scan-flush-slice scan-flush-top clock-check flat-timing

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Plant a fault in a copy of each check's input and expect the check to fail:
# a control flop without its reset, a broken top chain, and slice 3 clocked
# from a leaf of the top's tree in place of its early branch
FAULTS_DIR := $(CHECKS_DIR)/faults

check-own-faults: $(CHECK_LAYOUT)
	@mkdir -p $(FAULTS_DIR)/rtl
	@echo "check-own-faults: reset check, commit_seq without its reset"
	@cp -r rtl/. $(FAULTS_DIR)/rtl/
	@sed -i "/^      commit_seq <= '0;$$/d" $(FAULTS_DIR)/rtl/vlsq.sv
	@test $$(diff rtl/vlsq.sv $(FAULTS_DIR)/rtl/vlsq.sv | grep -c '^<') -eq 1 || { echo "FAIL the reset fault was not planted"; exit 1; }
	@if $(RESET_CHECK_TOP) --files $(patsubst rtl/%,$(FAULTS_DIR)/rtl/%,$(TOP_RTL)) $(CELL_MODELS) $(MACRO_MODELS) \
	    --work $(FAULTS_DIR)/reset_rtl_top > $(FAULTS_DIR)/reset.out 2>&1; then \
	  echo "FAIL the reset check passed a flop without reset"; exit 1; fi
	@grep '^FAIL' $(FAULTS_DIR)/reset.out
	@echo "PASS the reset check fails on a flop without reset"
	@echo "check-own-faults: scan flush, chain 3 broken"
	@if $(SCAN_FLUSH_TOP) --work $(FAULTS_DIR)/scan_flush_top --break-chain 3 > $(FAULTS_DIR)/scan.out 2>&1; then \
	  echo "FAIL the flush passed a broken top chain"; exit 1; fi
	@grep '^FAIL' $(FAULTS_DIR)/scan.out
	@echo "PASS the flush fails on a broken top chain"
	@echo "check-own-faults: u_slice3 clocked from a leaf of the top's tree"
	@leaf=$$(grep -o '\.CLK(clknet_leaf_[0-9]*_clk)' $(CHECK_TOP_NETLIST) | sort | uniq -c | sort -rn | awk 'NR == 1 {print $$2}'); \
	  test -n "$$leaf" || { echo "FAIL no leaf net of the top's tree"; exit 1; }; \
	  sed -E "/^ *$(SLICE) u_slice3 \(/ s/\.clk\([^)]*\)/.clk$${leaf#.CLK}/" $(CHECK_TOP_NETLIST) > $(FAULTS_DIR)/late_slice.v
	@test $$(diff $(CHECK_TOP_NETLIST) $(FAULTS_DIR)/late_slice.v | grep -c '^<') -eq 1 || { echo "FAIL the clock fault was not planted"; exit 1; }
	@if $(call check_flat,SS,$(CHECK_TOP_SDC),$(FAULTS_DIR)/clock_SS.rpt,func,$(FAULTS_DIR)/late_slice.v,scripts/clock_check.tcl) \
	    > $(FAULTS_DIR)/clock.out; then \
	  echo "FAIL the clock check passed a late slice"; exit 1; fi
	@grep '^FAIL' $(FAULTS_DIR)/clock.out
	@echo "PASS the clock check fails on a late slice"
	@echo "check-own-faults: flat hold at FF with the late slice"
	@if $(call check_flat,FF,$(CHECK_TOP_SDC),$(FAULTS_DIR)/flat_func_FF.rpt,func,$(FAULTS_DIR)/late_slice.v,scripts/flat_timing.tcl) \
	    > $(FAULTS_DIR)/flat.out; then \
	  echo "FAIL flat timing passed a late slice"; exit 1; fi
	@grep -q '^FAIL func FF hold' $(FAULTS_DIR)/flat.out || { echo "FAIL flat timing did not fail hold with a late slice"; exit 1; }
	@grep '^FAIL\|^PATH.*hold' $(FAULTS_DIR)/flat.out
	@echo "PASS flat timing fails hold with a late slice"

# The coupling bounds of every top level: the base, the ECO revision and
# both 1.1 tops. A measurement of what sign-off leaves out, not one of the
# own checks: it fails when a bound misses, and every top is run.
COUPLING_DIR := build/checks/coupling

.PHONY: coupling-bounds
coupling-bounds:
	@failed=""; \
	$(MAKE) --no-print-directory coupling-timing CHECK_LAYOUT=final-top CHECKS_DIR=$(COUPLING_DIR)/vlsq \
	  || failed="$$failed vlsq"; \
	$(MAKE) --no-print-directory coupling-timing CHECK_LAYOUT=final-eco CHECKS_DIR=$(COUPLING_DIR)/vlsq_eco \
	  CHECK_SDC_DIR=$(ECO_CONSTRAINTS) CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v CHECK_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v \
	  CHECK_TOP_SPEF=$(ECO_TOP_DIR)/final.spef CHECK_SLICE_SPEF=$(ECO_SLICE_DIR)/final.spef || failed="$$failed vlsq_eco"; \
	$(MAKE) --no-print-directory coupling-timing CHECK_LAYOUT=train-final-base CHECKS_DIR=$(COUPLING_DIR)/vlsq_train \
	  CHECK_SDC_DIR=$(TRAIN_DIR)/constraints CHECK_TOP_NETLIST=$(TRAIN_DIR)/final.v \
	  CHECK_TOP_SPEF=$(TRAIN_DIR)/final.spef || failed="$$failed vlsq_train"; \
	$(MAKE) --no-print-directory coupling-timing CHECK_LAYOUT=train-final-eco CHECKS_DIR=$(COUPLING_DIR)/vlsq_eco_train \
	  CHECK_SDC_DIR=$(ECO_TRAIN_DIR)/constraints CHECK_TOP_NETLIST=$(ECO_TRAIN_DIR)/final.v \
	  CHECK_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v CHECK_TOP_SPEF=$(ECO_TRAIN_DIR)/final.spef \
	  CHECK_SLICE_SPEF=$(ECO_SLICE_DIR)/final.spef || failed="$$failed vlsq_eco_train"; \
	if [ -n "$$failed" ]; then echo "coupling-bounds: a bound misses at$$failed"; exit 1; fi; \
	echo "coupling-bounds: every bound met"
