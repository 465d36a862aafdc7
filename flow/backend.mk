# gypsum_qm after placement: clock trees, routing and the final layout, and the project's own measurements
# Included by the top-level Makefile, after tools/tools.mk and with tools/backend.mk.

BACKEND := build/backend
SHIFT_SDC := constraints/gypsum_qm_shift.sdc
PLACED_DB := $(BUILD)/place/3_place.odb
SCAN_CHAINS := $(BUILD)/place/scan_chains.txt
STAGE_MODES := FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

.PHONY: cts route eco final backend ir-estimate measure clock-report lane-report vt-share scan-shift xprop spare-report spare-picture backend-cases

# Clock trees: core_clk trunk and leaves, lane spines, forwarded clocks, repair
CTS_INPUTS := $(PLACED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/query.tcl flow/scan.tcl flow/cts.tcl
$(BACKEND)/cts.stamp: $(PLACED_DB) FORCE
	$(call stamp,$(CTS_INPUTS))

$(BACKEND)/cts/4_cts.odb: $(BACKEND)/cts.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D)/cts.log,FLOW_DB=$(PLACED_DB) $(STAGE_MODES) FLOW_OUT=$(@D))
	grep -E "^(cts:|tns|wns|worst slack)" $(@D)/cts.log

cts: $(BACKEND)/cts/4_cts.odb

# Routing: global routes and repair, antennas, fill, detailed routes
ROUTE_INPUTS := $(BACKEND)/cts/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/route.tcl
$(BACKEND)/route.stamp: $(BACKEND)/cts/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BACKEND)/route/5_2_route.odb: $(BACKEND)/route.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D)/route.log,FLOW_DB=$(BACKEND)/cts/4_cts.odb $(STAGE_MODES) FLOW_OUT=$(@D))
	grep -E "^(route:|tns|wns|worst slack)" $(@D)/route.log

route: $(BACKEND)/route/5_2_route.odb

# ECO on the routed database: the last setup, hold, slew and capacitance misses, by incremental placement and
# routing. It runs every time; with nothing to repair it keeps the routed database as it is.
ECO_INPUTS := $(BACKEND)/route/5_2_route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/eco.tcl
$(BACKEND)/eco.stamp: $(BACKEND)/route/5_2_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(BACKEND)/eco/5_3_eco.odb: $(BACKEND)/eco.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/eco.tcl,$(@D)/eco.log,FLOW_DB=$(BACKEND)/route/5_2_route.odb $(STAGE_MODES) FLOW_OUT=$(@D))
	grep -E "^(eco:|tns|wns|worst slack)" $(@D)/eco.log

eco: $(BACKEND)/eco/5_3_eco.odb

# Final database, DEF, netlist, GDS and picture
FINAL_INPUTS := $(BACKEND)/eco/5_3_eco.odb flow/settings.tcl flow/query.tcl flow/finish.tcl
$(BACKEND)/final.stamp: $(BACKEND)/eco/5_3_eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

$(BACKEND)/final/6_final.gds: $(BACKEND)/final.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/finish.tcl,$(@D)/finish.log,FLOW_DB=$(BACKEND)/eco/5_3_eco.odb FLOW_OUT=$(@D))
	grep "^finish:" $(@D)/finish.log

final: $(BACKEND)/final/6_final.gds
backend: final

# Measurements
# They judge the final layout unless MEASURE_DEF and MEASURE_NETLIST name another stage's, and they run on
# every call, so that an old report can never stand in for a failed run.
MEASURE_DEF ?= $(BACKEND)/final/6_final.def
MEASURE_NETLIST ?= $(BACKEND)/final/6_final.v
REPORTS := $(BACKEND)/reports

$(REPORTS)/clock_%.txt: FORCE
	@mkdir -p $(@D)
	$(call measure,scripts/clock_report.tcl,$(@:.txt=.log),REPORT_DEF=$(MEASURE_DEF) \
	  REPORT_SDC=$(MODE_SDC_$(word 1,$(subst _, ,$*))) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	  REPORT_CORNER=$(word 2,$(subst _, ,$*)) REPORT_OUT=$@) || { cat $@; tail -5 $(@:.txt=.log); exit 1; }
	cat $@

MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
clock-report: $(foreach mode,func shift,$(foreach corner,SS FF,$(REPORTS)/clock_$(mode)_$(corner).txt))

$(REPORTS)/lane_%.txt: FORCE
	@mkdir -p $(@D)
	$(call measure,scripts/lane_report.tcl,$(@:.txt=.log),REPORT_DEF=$(MEASURE_DEF) REPORT_SDC=$(FUNC_SDC) \
	  REPORT_CORNER=$* REPORT_OUT=$@) || { cat $@; tail -5 $(@:.txt=.log); exit 1; }
	cat $@

lane-report: $(REPORTS)/lane_SS.txt $(REPORTS)/lane_FF.txt

# Static IR drop estimate of the placed design, with the instances' power from an earlier sign-off run
IR_POWER ?= build/signoff/$(TOP)/power/instances.tsv
ir-estimate: $(PLACED_DB)
	@mkdir -p $(REPORTS)/ir
	$(call measure,scripts/ir_estimate.tcl,$(REPORTS)/ir/ir_estimate.log,FLOW_DB=$(PLACED_DB) FLOW_SDC=$(FUNC_SDC) \
	  IR_POWER=$(IR_POWER) IR_OUT=$(REPORTS)/ir) || { tail -5 $(REPORTS)/ir/ir_estimate.log; exit 1; }
	grep "^ir_estimate:" $(REPORTS)/ir/ir_estimate.log

vt-share:
	@mkdir -p $(REPORTS)
	python3 scripts/vt_share.py $(MEASURE_DEF) $(REPORTS)/vt_share.txt

# Gate-level simulations
# The kit ships behavioural models of its RVT cells only. The other flavours are the same functions under
# other names, so run-time copies are made with the names changed.
CELL_MODELS := $(BACKEND)/sim/cells
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MACRO_MODELS := $(wildcard rtl/macro_models/fake*.sv)

$(CELL_MODELS)/models.f: $(KIT_MODELS)
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $(KIT_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(@D)/*.v > $@

# Chain lengths come from the stitching report, one plusarg a chain
chain_lengths = $$(awk '/^chain /{ printf "+chain%d_length=%d ", $$2, $$4 }' $(1))

scan-shift: $(CELL_MODELS)/models.f FORCE
	@mkdir -p $(REPORTS)
	{ cat $<; printf '%s\n' $(MACRO_MODELS) $(MEASURE_NETLIST) scripts/scan_shift/scan_shift_tb.sv; } > $(REPORTS)/scan_shift.f
	$(call simulate_netlist,$(REPORTS)/scan_shift.f,scan_shift_tb,$(call chain_lengths,$(SCAN_CHAINS)) \
	  +report=$(REPORTS)/scan_shift.txt,$(REPORTS)/scan_shift.log) || { cat $(REPORTS)/scan_shift.txt; exit 1; }
	cat $(REPORTS)/scan_shift.txt

xprop: $(CELL_MODELS)/models.f FORCE
	@mkdir -p $(REPORTS)
	{ cat $<; printf '%s\n' $(MACRO_MODELS) $(MEASURE_NETLIST) scripts/xprop/xprop_tb.sv; } > $(REPORTS)/xprop.f
	$(call simulate_netlist,$(REPORTS)/xprop.f,xprop_tb,+report=$(REPORTS)/xprop.txt,$(REPORTS)/xprop.log) \
	  || { cat $(REPORTS)/xprop.txt; exit 1; }
	cat $(REPORTS)/xprop.txt

# Spare cells: by kind, cluster and clock domain, every register's distance to the nearest spare of each kind
# against the reach, and release 1.2's change mapped onto the spares (the spare plan's pass mark)
SPARE_PLAN = $(shell echo 'source flow/spares.tcl; set o {}; dict for {k v} $$spare_masters {lappend o $$k=$$v}; puts "$$spare_reach $$spare_flavour [join $$o { }]"' | tclsh)
SPARE_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
SPARE_CHANGE := eco/release_1.2_change.txt
spare_report = python3 scripts/spares/spare_report.py --def $(1) --lef $(SPARE_LEFS) --prefix spare_ \
  --reach $(word 1,$(SPARE_PLAN)) --flavour $(word 2,$(SPARE_PLAN)) --masters '$(wordlist 3,999,$(SPARE_PLAN))' \
  --domains '$(CLOCK_PORTS)' --change $(SPARE_CHANGE) --report $(2) $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN))

spare-report:
	@mkdir -p $(REPORTS)
	$(call spare_report,$(MEASURE_DEF),$(REPORTS)/spare_report.txt) > $(REPORTS)/spare_report.log || { cat $(REPORTS)/spare_report.txt; exit 1; }
	cat $(REPORTS)/spare_report.txt

# Picture of the final layout with the spares marked, by KLayout's Python module (PYTHON_EXE)
spare-picture:
	@mkdir -p $(REPORTS)
	@test -n "$(PYTHON_EXE)" || { echo "spare-picture: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(PYTHON_EXE) scripts/spares/picture.py --def $(MEASURE_DEF) --lef $(SPARE_LEFS) --prefix spare_ --png $(REPORTS)/spares.png

measure: clock-report lane-report vt-share scan-shift xprop spare-report

# Bad inputs
# Each case must make its script fail and say FAIL in its report; a case that passes stops the run.
CASES := $(BACKEND)/cases
expect_failure = if $(1); then echo "$(2) passed on a bad input"; exit 1; fi; grep -q FAIL $(3) || { echo "$(3) has no FAIL"; exit 1; }

backend-cases: $(CELL_MODELS)/models.f
	rm -rf $(CASES) && mkdir -p $(CASES)
	$(call expect_failure,$(call measure,scripts/clock_report.tcl,$(CASES)/clock_long_chain.log,REPORT_DEF=tests/cases/clock_report/long_chain.def REPORT_SDC=tests/cases/clock_report/long_chain.sdc REPORT_MODE=func REPORT_CORNER=SS REPORT_OUT=$(CASES)/clock_long_chain.txt),clock_report on long_chain,$(CASES)/clock_long_chain.txt)
	$(call expect_failure,$(call measure,scripts/clock_report.tcl,$(CASES)/clock_no_clock.log,REPORT_DEF=tests/cases/clock_report/no_clock.def REPORT_SDC=tests/cases/clock_report/long_chain.sdc REPORT_MODE=func REPORT_CORNER=SS REPORT_OUT=$(CASES)/clock_no_clock.txt),clock_report on no_clock,$(CASES)/clock_no_clock.txt)
	$(call expect_failure,$(call measure,scripts/clock_report.tcl,$(CASES)/clock_gated_spare.log,REPORT_DEF=tests/cases/clock_report/gated_spare.def REPORT_SDC=tests/cases/clock_report/long_chain.sdc REPORT_MODE=func REPORT_CORNER=SS REPORT_OUT=$(CASES)/clock_gated_spare.txt),clock_report on gated_spare,$(CASES)/clock_gated_spare.txt)
	grep -q "FAIL: spare_g00_SDFH_1: gated by gate" $(CASES)/clock_gated_spare.txt || { echo "clock_report did not fail on the gated spare"; exit 1; }
	$(call expect_failure,$(call measure,scripts/clock_report.tcl,$(CASES)/clock_ocv_skew.log,REPORT_DEF=tests/cases/clock_report/ocv_skew.def REPORT_SDC=tests/cases/clock_report/ocv_skew.sdc REPORT_MODE=func REPORT_CORNER=SS REPORT_OUT=$(CASES)/clock_ocv_skew.txt),clock_report on ocv_skew,$(CASES)/clock_ocv_skew.txt)
	awk '/^insertion:/ && $$2 > 350 {exit 1} /^skew:/ && $$2 > 80 {found = 1} END {exit !found}' $(CASES)/clock_ocv_skew.txt || { echo "clock_report did not fail on the OCV skew alone"; exit 1; }
	$(call expect_failure,$(call measure,scripts/lane_report.tcl,$(CASES)/lane_no_lanes.log,REPORT_DEF=tests/cases/lane_report/no_lanes.def REPORT_SDC=tests/cases/lane_report/no_lanes.sdc REPORT_CORNER=SS REPORT_OUT=$(CASES)/lane_no_lanes.txt),lane_report on no_lanes,$(CASES)/lane_no_lanes.txt)
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def $(CASES)/vt_slvt_heavy.txt,vt_share on slvt_heavy,$(CASES)/vt_slvt_heavy.txt)
	$(call expect_failure,python3 scripts/vt_share.py tests/cases/vt_share/truncated.def $(CASES)/vt_truncated.txt,vt_share on truncated,$(CASES)/vt_truncated.txt)
	{ cat $(CELL_MODELS)/models.f; printf '%s\n' tests/cases/scan_shift/short_chain.v scripts/scan_shift/scan_shift_tb.sv; } > $(CASES)/scan_shift.f
	$(call expect_failure,$(call simulate_netlist,$(CASES)/scan_shift.f,scan_shift_tb,$(call chain_lengths,tests/cases/scan_shift/short_chain_chains.txt) +report=$(CASES)/scan_short_chain.txt,$(CASES)/scan_short_chain.log),scan_shift on short_chain,$(CASES)/scan_short_chain.txt)
	printf '%s\n' tests/cases/xprop/unreset_ready.v scripts/xprop/xprop_tb.sv > $(CASES)/xprop.f
	$(call expect_failure,$(call simulate_netlist,$(CASES)/xprop.f,xprop_tb,+report=$(CASES)/xprop_unreset_ready.txt,$(CASES)/xprop_unreset_ready.log),xprop on unreset_ready,$(CASES)/xprop_unreset_ready.txt)
	@echo "backend-cases: every script failed on its bad inputs"
