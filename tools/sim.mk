# Testbench runs in the simulator (Poppy)

SIM := poppy
SIM_DESIGN ?= design.json
SIM_DIR ?= build/sim
SIM_THREADS := 4
SIM_PERIOD := +period_ns=1.176
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACRO_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_32x46.sv
SIM_OPTIONS := --top vlsq_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)
SIM_RUN ?=
SIM_PLUSARGS ?=

.PHONY: sim sim-workload sim-files sim-train

# file list from the design's JSON: RTL, macro and cell models, then the bench
$(SIM_DIR)/vlsq_tb.f: $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); \
	  print("+incdir+tb\n+incdir+tests/cases"); \
	  print("\n".join(d["files"] + sys.argv[1:] + d["bench"]["files"]))' \
	  $(SIM_MACRO_MODELS) $(SIM_KIT_MODELS) > $@

sim-files: $(SIM_DIR)/vlsq_tb.f

# every run of the design's JSON, or only those matching SIM_RUN, or the one run that SIM_PLUSARGS gives;
# fails when any run fails
sim: $(SIM_DIR)/vlsq_tb.f
	@test -f $(SIM_KIT_MODELS) || { echo "sim: missing $(SIM_KIT_MODELS)"; exit 1; }
	@for name in $$(cat $(SIM_DIR)/vlsq_tb.f); do \
	  case $$name in +*) ;; *) test -f $$name || { echo "sim: missing $$name"; exit 1; } ;; esac; \
	done
	@if [ -n "$(SIM_PLUSARGS)" ]; then echo "$(SIM_PLUSARGS)"; \
	else python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))'; fi \
	  | grep -e "$(SIM_RUN)" > $(SIM_DIR)/runs.txt || { echo "sim: no run matches '$(SIM_RUN)'"; exit 1; }
	@failed=0; total=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo "$$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_DIR)/$$name.log; \
	  echo "sim: $$name"; \
	  start=$$(date +%s.%N); \
	  $(SIM) sim -f $(SIM_DIR)/vlsq_tb.f $(SIM_OPTIONS) --seed $${seed:-1} $$run $(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; total=$$((total + 1)); \
	  awk -v name=$$name -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "sim: %s took %.1f s\n", name, end - start }'; \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    grep "^FIGURE" $$log; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "sim: $$name failed (exit $$code), see $$log"; \
	    grep -m 5 -e "BENCH FAIL" -e "ERROR" -e "Error" $$log; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

sim-workload:
	@$(MAKE) --no-print-directory sim SIM_RUN=workload

# release 1.1: the patched RTL and its extra run
sim-train: rtl-train
	@$(MAKE) --no-print-directory sim SIM_DESIGN=designs/vlsq_train.json SIM_DIR=build/sim/train
