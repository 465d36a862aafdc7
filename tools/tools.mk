# Commands of the team's tools, included by the top-level Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 4

# Layout tool settings read by the model stage after its constraints
MODEL_SETTINGS := tools/timing_model.tcl

# Synthesis, with the reference and job file for the equivalence check:
# $(call synthesize,OUT_DIR,FILE_LIST,SDC[,CELL_LIST]), where CELL_LIST names the only logic cells to use
define synthesize
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
	@$(SYNTH) ref --top $(TOP) $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/ref.v $$(cat $(2)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	tclsh tools/equiv_job.tcl $(TOP) "$(KIT_LIBS)" "$(CLOCK_PORTS)" > $(1)/equiv_job.yaml
endef

# Layout stage: $(call layout,SCRIPT,LOG,FLOW_* settings of the stage)
# An SDC name that matches nothing is only a warning to the tool (STA-0363 to STA-0366, STA-0471), so the log is read for it.
define layout
	env $(3) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	! grep -E "STA-036[3-6]|STA-0471" $(2)
endef

# Simulation of a file list: $(call simulate,FILE_LIST,TOP)
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1

# Equivalence of the placed netlist with the RTL: $(call equivalence,WORK_DIR,NETLIST,SYNTH_DIR)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down. Scan outputs are taken off both sides, and scan_en is held low.
define equivalence
	@echo "equivalence: $(2) against the RTL in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(3)/ref.v $(3)/ref.v.boxes $(1)/in/
	@cp -r $(3)/stages $(1)/in/stages
	@cp $(3)/equiv_job.yaml $(1)/job.yaml
	@tclsh tools/drop_port.tcl $(2) scan_out > $(1)/in/net.v
	@cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
endef
