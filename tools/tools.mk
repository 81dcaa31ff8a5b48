# ----------------------------------------------------------------------
# tools.mk    Tool names and command lines
# ----------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Synthesis runs a Tcl script, which reads its inputs from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Layout steps in the router's own commands, which the stage scripts call
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# The router runs one stage script a session: PNR_RUN LOG SCRIPT
PNR_RUN       = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log

# Pictures are drawn by OpenROAD, from DEF
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# Simulation and equivalence
SIM_RUN       = $(SIM) sim
EQUIV_RUN     = $(EQUIV) --config

# Versions go into the stage stamps, so that a new tool redoes its stages
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)
PNR_VERSION   := $(shell $(PNR) -version 2>&1)

# A small module mapped onto the cells of the libraries that no --dont-use
# names: $(call synth_map,TOP,LIBS,DONT_USE,OUT,FILES)
synth_map = $(SYNTH) --top $(1) $(addprefix --lib ,$(2)) $(addprefix --dont-use ,$(3)) --same-polarity -o $(4) $(5)
