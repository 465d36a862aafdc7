# gypsum_qm: synthesis, floorplan and placement, and the checks that CI runs on them

TOP := gypsum_qm
BUILD := build/flow
# The layout is built for the 900 MHz grade and signed off at 900 and at 800 MHz.
FUNC_SDC := constraints/gypsum_qm_900_func.sdc
CLOCK_PORTS := core_clk rx_clk0 rx_clk1 rx_clk2 tx_clk ring_clk
RTL_FILES := $(shell echo 'package require json; puts [dict get [json::json2dict [read [open design.json]]] files]' | tclsh)
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place model equiv equiv-final early check-floorplan check-floorplan-cases spare-cases picture signoff ci ci-signoff ci-flow FORCE
all: place

# A stage's stamp holds the hashes of its inputs and is rewritten only when their content changes,
# so a stage is redone after an edit and never after a mere touch or a fresh checkout.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/equiv_job.tcl flow/settings.tcl
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD)/synth/synth.v: $(BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D),$(@D)/files.txt,$(FUNC_SDC))

synth: $(BUILD)/synth/synth.v

# Floorplan: outline, macros, regions, pins, taps, scan flops and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth/synth.v $(FUNC_SDC) flow/settings.tcl flow/setup.tcl flow/query.tcl \
  flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
$(BUILD)/floorplan.stamp: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log,FLOW_NETLIST=$(BUILD)/synth/synth.v FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D))

floorplan: $(BUILD)/floorplan/2_floorplan.odb

# Placement: first placement, scan stitching, timing-driven placement and design repair
PLACE_INPUTS := $(BUILD)/floorplan.stamp $(FUNC_SDC) flow/settings.tcl flow/setup.tcl flow/query.tcl \
  flow/scan.tcl flow/spares.tcl flow/place.tcl
$(BUILD)/place.stamp: $(BUILD)/floorplan/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/place/3_place.odb: $(BUILD)/place.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D)/place.log,FLOW_DB=$(BUILD)/floorplan/2_floorplan.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(@D))
	grep -E "^(tns|wns|worst slack)" $(@D)/place.log

place: $(BUILD)/place/3_place.odb

# Checks of the placed design
equiv: place
	$(call equivalence,$(realpath build)/flow/equiv,$(BUILD)/place/3_place.v,$(BUILD)/synth)

# The final netlist, after the tree, repair and the ECO stage, against the RTL
equiv-final: final
	$(call equivalence,$(realpath build)/backend/equiv,$(BACKEND)/final/6_final.v,$(BUILD)/synth)

early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/3_place.def --out $(BUILD)/early -j $(THREADS)
	signoff run signoff/$(TOP)_900.toml --early $(BUILD)/place/3_place.def --out $(BUILD)/early_900 -j $(THREADS)

check-floorplan: place
	CHECK_DEF=$(BUILD)/place/3_place.def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_LIMITS=signoff/$(TOP).limits.toml openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on each bad input kept in tests/cases/floorplan
check-floorplan-cases: place
	CHECK_DEF=$(BUILD)/place/3_place.def CHECK_CHAINS=tests/cases/floorplan/chains_unparsed.txt CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_LIMITS=signoff/$(TOP).limits.toml openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/case_chains.txt; test $$? -eq 1
	grep "^FAIL  chain_report" $(BUILD)/case_chains.txt
	CHECK_DEF=$(BUILD)/place/3_place.def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt CHECK_SETTINGS=tests/cases/floorplan/settings_top_m8.tcl \
	  CHECK_LIMITS=signoff/$(TOP).limits.toml openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/case_layers.txt; test $$? -eq 1
	grep "^FAIL  routing_layers" $(BUILD)/case_layers.txt
	CHECK_DEF=$(BUILD)/place/3_place.def CHECK_CHAINS=$(BUILD)/place/scan_chains.txt CHECK_SETTINGS=tests/cases/floorplan/settings_bottom_m1.tcl \
	  CHECK_LIMITS=signoff/$(TOP).limits.toml openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/case_bottom.txt; test $$? -eq 1
	grep "^FAIL  routing_layers" $(BUILD)/case_bottom.txt

# The spare report on the placed layout may fail only on the misses that signoff/pending lists (release 1.2's
# change list, which no longer names this netlist's gates, and one register of slice 1 beyond the reach); with
# the spare cluster nearest to the slices' registers removed it must fail on the engine's registers too.
SPARE_CASES := $(BUILD)/spare_cases
SPARE_LISTED_MISSES := 26 register-kind pairs beyond the reach|the change list does not describe this layout
SPARE_LISTED_REGISTERS := u_link2\.u_rx_fifo\.g_word\[[35678]\]\.word_data\[[0-9]+\][^:]*: SDFH on rx_clk2 at
spare-cases: place
	@mkdir -p $(SPARE_CASES)
	$(call spare_report,$(BUILD)/place/3_place.def,$(SPARE_CASES)/placed.txt) > $(SPARE_CASES)/placed.log \
	  || { sed -n '/^spare_report: FAIL/,$$p' $(SPARE_CASES)/placed.txt | tail -n +2 | grep -v -E '$(SPARE_LISTED_MISSES)' \
	         && { echo "spare-cases: the placed layout fails beyond the listed misses"; exit 1; }; \
	       sed -n '/^beyond the reach/,/^$$/p' $(SPARE_CASES)/placed.txt | tail -n +2 | grep -v -E '^$$|$(SPARE_LISTED_REGISTERS)' \
	         && { echo "spare-cases: registers beyond the reach besides the listed ones"; exit 1; }; \
	       echo "spare-cases: the placed layout fails only on the misses that signoff/pending lists"; }
	python3 tests/cases/spares/drop_cluster.py --def $(BUILD)/place/3_place.def --prefix spare_ --near u_engine.u_slice \
	  --out $(SPARE_CASES)/no_slice_cluster.def
	if $(call spare_report,$(SPARE_CASES)/no_slice_cluster.def,$(SPARE_CASES)/no_slice_cluster.txt) > $(SPARE_CASES)/no_slice_cluster.log; then \
	  echo "the spare report passed with a cluster near the slices removed"; exit 1; fi
	grep "^spare_report: FAIL" $(SPARE_CASES)/no_slice_cluster.txt
	sed -n '/^beyond the reach/,/^$$/p' $(SPARE_CASES)/no_slice_cluster.txt | grep -m 3 "u_engine\." \
	  || { echo "the spare report found no engine register beyond the reach with the cluster removed"; exit 1; }
	@echo "spare-cases: the report failed on the engine's registers without a cluster near the slices"

picture: place
	PICTURE_DEF=$(BUILD)/place/3_place.def PICTURE_PNG=runs/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl

# Murphi models of the link and ledger protocols, outside CI
model:
	$(MAKE) -C model

# Clock trees, routing, the final layout and the project's own measurements
include tools/backend.mk
include flow/backend.mk
include flow/views.mk

# The testbench's runs, in Verilator as sign-off builds them and in the simulator
include tb/bench.mk

# Sign-off: the level rebuilt from the RTL to GDS, the sign-off command at 800 and at 900 MHz, then the project's
# own measurements (the spare report among them), the equivalence of the final netlist with the RTL, the
# pictures, the bad-input cases, and the hand-off views with the checks of their models, constraints and
# abstract. A failure of any part fails the target, after all have run. The sign-off command may take more
# cores than the layout, whose results depend on its thread count.
VIEW_CHECKS := views-check views-cases sdc-check sdc-cases abstract-check abstract-cases
SIGNOFF_JOBS := $(THREADS)
signoff: final
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/$(TOP)_900.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k measure equiv-final spare-picture backend-cases spare-cases || status=1; \
	$(MAKE) -k views $(VIEW_CHECKS) || status=1; \
	exit $$status

# Continuous integration
ci-signoff: bench-ring-die-id bench-misses
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(THREADS)
	signoff run signoff/$(TOP)_900.toml --only lock,design,bench --out $(BUILD)/signoff_ci_900 -j $(THREADS)

ci-flow: place equiv early check-floorplan check-floorplan-cases spare-cases

ci: ci-signoff ci-flow
