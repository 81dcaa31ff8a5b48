# ----------------------------------------------------------------------
# activity.mk    Simulator recipe for switching activity files
# ----------------------------------------------------------------------

# The bench is compiled by the simulator's Verilator-compatible front end
# and written as SAIF. Names that start with an underscore (the netlist's
# own nets) are left out of the file without --trace-underscore. The
# spare cells leave outputs open, which is no fault here.
ACTIVITY_VERSION := $(shell $(SIM) --version 2>&1)

# Compiles the files listed in FILES.f with top TOP into DIR:
# $(call activity_build,DIR,FILES.f,TOP)
activity_build = $(SIM) verilate --binary --timing --trace-saif --trace-underscore \
  -j $(THREADS) -Wno-fatal -Wno-PINMISSING --top-module $(3) -Mdir $(1) -f $(2)

# Runs the compiled bench of DIR with PLUSARGS, writing the activity into
# SAIF: $(call activity_run,DIR,TOP,SAIF,PLUSARGS)
activity_run = $(1)/V$(2) $(4) +activity=$(3)
