# Commands of the team's tools for the back end, included by the top-level Makefile with flow/backend.mk

# Measurement script in the layout tool, one session: $(call measure,SCRIPT,LOG,REPORT_* settings)
measure = env $(3) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Zero-delay four-state simulation of a netlist from X: $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG)
# -nospecify leaves out the cell models' timing checks, whose notifiers would turn every late edge into X.
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify $(3) > $(4) 2>&1
