# Tools of the flow and their common options

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS) -log $(2) $(1)
PNR_HOOKS := $(CURDIR)/tools/hooks
PNR_EFFORT := normal

# gate-level simulation
GATESIM_RUN := tools/gatesim.sh

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_RUN := tools/equiv.sh

export SYNTH SYNTH_THREADS PNR PNR_THREADS PNR_HOOKS PNR_EFFORT EQUIV EQUIV_THREADS EQUIV_WALL_S
