# Ordering models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(MODEL_DIR)/..)
BUILD := $(ROOT)/build/model
TRACES := $(MODEL_DIR)/counterexamples

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering \
  --pack-state off --set-capacity 1000000000

# A trace printed as differences takes gcc minutes on the pipeline model, so
# only the broken variants print one.
TRACE_STYLE = $(if $(filter $*,$(FAILING)),diff,full)

.PHONY: model counterexamples clean tools
.DEFAULT_GOAL := model

# variants: the model file, then the constants that differ from it
messages_SOURCE := messages.m
messages_SET :=
pipeline_SOURCE := pipeline.m
pipeline_SET :=
pipeline-flush_SOURCE := pipeline.m
pipeline-flush_SET := FLUSHES=1 FLUSH_PROGRAMS=true

BROKEN_MESSAGES := R1 R3 R6 R7
BROKEN_PIPELINE := R1 R2 R3 R6 R7 DRAIN
$(foreach r,$(BROKEN_MESSAGES),$(eval messages-$(r)_SOURCE := messages.m)$(eval messages-$(r)_SET := FIX_$(r)=false))
$(foreach r,$(BROKEN_PIPELINE),$(eval pipeline-$(r)_SOURCE := pipeline.m)$(eval pipeline-$(r)_SET := FIX_$(r)=false))

PASSING := messages pipeline pipeline-flush
FAILING := $(addprefix messages-,$(BROKEN_MESSAGES)) $(addprefix pipeline-,$(BROKEN_PIPELINE))

# legends of the shortened traces
export PIPELINE_LEGEND := Slot 0 is the store, 1 the load and 2 the younger store, \
  and program[s][e] is the address of element e of slot s (address a is in slice a mod 2). \
  Each cycle lists the core's inputs: wb is the slot whose last scalar writeback or index vector \
  arrives (3: none), commitIn commits the next op, flushIn is the slot flushed (3: none), \
  credit0 and credit1 return an L1 credit to slice 0 or 1, and predict lets the load-wait table \
  send a load ahead of a store with an unknown range. The indented lines are the registers \
  that changed at the end of the cycle. The last cycle is the one in which the check fails, \
  shown as far as it got.
export MESSAGES_LEGEND := Slot 0 is the store, 1 the load and 2 the younger store. \
  Each step is one message or action. In a range step, a0 and a1 are the addresses of the \
  op's two elements (address a is in slice a mod 2). The indented lines are the fields that \
  changed. The last step is the one in which the check fails, shown as far as it got.

# trace shortener: the inputs of every step and the fields that tell the story
define TRACE_AWK
/The following is the error trace for the error/ { on = 1; next }
!on { next }
/^End of the error trace/ { exit }
/^[ \t]*$$/ || /^-+$$/ || /Undefined/ { next }
!started && !/^(Startstate|Rule)/ { sub(/^[ \t]+/, ""); print "error: " $$0; print ""; next }
/^Startstate/ { started = 1; sub(/^Startstate [0-9]+(, )?/, "start "); sub(/ ?fired\.$$/, ""); print; next }
!step && !/^Rule/ && !/program/ { next }
/^Rule/ { step++; sub(/^Rule "cycle", /, "cycle " step ": "); sub(/^Rule /, "step " step ": "); sub(/ fired\.$$/, ""); print; next }
/program|op\[[0-9]\]\.(state|seq|sent|done|value)|agu|queue\[[0-9]\]\.(state|slot|seq)/ { print "    " $$0; next }
/\.kill\.|commitLevel|commitSeq|committed|entry\[[0-9]\]\.(valid|committed|killed)/ { print "    " $$0; next }
/track\[[0-9]\]\.(state|valid|waiting)|staged\.valid|e[3-6]\.(valid|item\.slot|item\.elem)/ { print "    " $$0; next }
/memory|done|value|live|flushes/ { print "    " $$0; next }
endef

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: installing Debian's rumur"; apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "FAIL: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "FAIL: $(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

# generate, compile and run one variant; the log is $(BUILD)/NAME.log and
# the verifier's exit code $(BUILD)/NAME.rc
$(BUILD)/%.rc: $(MODEL_DIR)/messages.m $(MODEL_DIR)/pipeline.m | tools
	@echo "model $*: generating"
	@cp $(MODEL_DIR)/$($*_SOURCE) $(BUILD)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$*.m || { echo "FAIL: $* has no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$*.m; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --counterexample-trace $(TRACE_STYLE) --output $(BUILD)/$*.c $(BUILD)/$*.m
	@echo "model $*: compiling"
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking (limit $(TIME_LIMIT) s)"
	@cd $(BUILD) && { timeout $(TIME_LIMIT) ./$* > $*.log 2>&1; echo $$? > $*.rc.new; }
	@mv $(BUILD)/$*.rc.new $@

model: $(addprefix $(BUILD)/,$(addsuffix .rc,$(PASSING)))
	@status=0; \
	for name in $(PASSING); do \
	  rc=$$(cat $(BUILD)/$$name.rc); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ "$$rc" = 0 ] && grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "PASS $$name: $$summary"; \
	  elif [ "$$rc" = 124 ]; then \
	    echo "FAIL $$name: time-out after $(TIME_LIMIT) s"; status=1; \
	  else \
	    echo "FAIL $$name: exit $$rc, see $(BUILD)/$$name.log"; \
	    sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$$name.log; status=1; \
	  fi; \
	done; \
	rm -f $(addprefix $(BUILD)/,$(addsuffix .rc,$(PASSING))); \
	exit $$status

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .rc,$(FAILING)))
	@mkdir -p $(TRACES)
	$(file >$(BUILD)/trace.awk,$(TRACE_AWK))
	@status=0; \
	for name in $(FAILING); do \
	  rc=$$(cat $(BUILD)/$$name.rc); \
	  if [ "$$rc" = 0 ] || [ "$$rc" = 124 ] || ! grep -q "error trace for the error" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name: no counterexample (exit $$rc)"; status=1; continue; \
	  fi; \
	  case $$name in \
	    messages-*) trace=$(TRACES)/$${name#messages-}-messages.txt ;; \
	    pipeline-DRAIN) trace=$(TRACES)/drain.txt ;; \
	    *) trace=$(TRACES)/$${name#pipeline-}.txt ;; \
	  esac; \
	  { echo "Generated by make -f model/Makefile counterexamples from model/$$(echo $$name | cut -d- -f1).m with FIX_$${name#*-} set to false. Do not edit."; \
	    echo; \
	    case $$name in messages-*) echo "$$MESSAGES_LEGEND" ;; *) echo "$$PIPELINE_LEGEND" ;; esac | fold -s -w 78 | sed 's/ *$$//'; \
	    echo; \
	    awk -f $(BUILD)/trace.awk $(BUILD)/$$name.log; \
	  } > $$trace; \
	  echo "FOUND $$name: $$(grep -m1 '^error:' $$trace) -> $${trace#$(ROOT)/}"; \
	done; \
	rm -f $(addprefix $(BUILD)/,$(addsuffix .rc,$(FAILING))); \
	exit $$status

clean:
	rm -rf $(BUILD)
