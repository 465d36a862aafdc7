# Hand-off views of the routed gypsum_qm and their check against flat timing
# Included by the top-level Makefile, after flow/backend.mk.

VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
CHECK_CORNERS := SS TT FF
# The delivered layout is the one that flow/backend.mk builds.
FINAL := $(BACKEND)/final/6_final
# Largest difference in worst setup or hold slack at a port, model against flat, in ps
VIEW_TOLERANCE := 10
# Timing sessions of the checks run side by side, a few at a time.
VIEW_JOBS := 4

.PHONY: views views-check views-cases delivered-sdc sdc-check sdc-cases abstract-check abstract-cases

# GDS as sign-off checks it
$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# OpenROAD extracts from the DEF, as sign-off does, so that the views see sign-off's wires.
$(VIEW_WORK)/extracted.spef: $(FINAL).def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	FLOW_DEF=$< FLOW_OUT=$(@D) openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

$(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/extracted.spef
	cp $< $@

# Abstract, pin table and netlists
ABSTRACT := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_pins.csv $(VIEWS)/$(TOP)_pins.rst $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v
$(ABSTRACT) &: $(FINAL).odb flow/abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEW_WORK)
	$(call layout,flow/abstract.tcl,$(VIEW_WORK)/abstract.log,FLOW_DB=$(FINAL).odb FLOW_OUT=$(VIEWS))
	grep "^abstract:" $(VIEW_WORK)/abstract.log

# Liberty models, one session a corner, from the functional SDC without its driving cells
$(VIEW_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	! grep -q "set_driving_cell" $@

# MODEL_SETTINGS, from tools/, holds the layout tool's own settings for the models, if it needs any.
$(VIEWS)/$(TOP)_%.lib: $(FINAL).odb $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/func_model.sdc flow/timing_model.tcl flow/settings.tcl \
  $(MODEL_SETTINGS)
	$(call layout,flow/timing_model.tcl,$(VIEW_WORK)/model_$*.log,FLOW_CORNER=$* FLOW_DB=$(FINAL).odb \
	  FLOW_SPEF=$(VIEWS)/$(TOP)_$*.spef FLOW_SDC=$(VIEW_WORK)/func_model.sdc FLOW_SETTINGS=$(MODEL_SETTINGS) FLOW_OUT=$(VIEWS))

# Delivered constraints, one file a mode and corner, with every port budget resolved to a plain number
SDC_MODES := func shift
SDC_func := $(FUNC_SDC)
SDC_shift := $(SHIFT_SDC)
DELIVERED_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))

# They are written in OpenROAD's timer, which resolves the budgets' reference registers as sign-off's does,
# a few sessions at a time.
$(DELIVERED_SDC): $(VIEWS)/$(TOP)_%.sdc: $(FINAL).def $(VIEW_WORK)/extracted.spef $(SDC_func) $(SDC_shift) \
  flow/constraints_view.tcl flow/settings.tcl
	@mkdir -p $(VIEW_WORK)
	FLOW_MODE=$(call sdc_mode,$*) FLOW_CORNER=$(call sdc_corner,$*) FLOW_SDC=$(SDC_$(call sdc_mode,$*)) \
	  FLOW_DEF=$(FINAL).def FLOW_SPEF=$(VIEW_WORK)/extracted.spef FLOW_OUT=$@ \
	  openroad -threads $(THREADS) -no_splash -exit flow/constraints_view.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	! grep -E "STA-036[3-6]|STA-0471" $(VIEW_WORK)/sdc_$*.log

delivered-sdc: $(VIEW_WORK)/extracted.spef
	$(MAKE) -j $(VIEW_JOBS) $(DELIVERED_SDC)

views: $(VIEWS)/$(TOP).gds $(ABSTRACT) delivered-sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)

# Check of the models
# Each port's worst setup and hold slack with the block as a black box from its abstract and model, against
# the routed block timed flat with its parasitics, at SS, TT and FF.
CHECK := $(VIEWS)/check
TIMING_SCRIPT := scripts/views/port_timing.tcl

$(CHECK)/wrapper.v: $(VIEWS)/$(TOP)_SS.lib scripts/views/wrapper.py
	@mkdir -p $(@D)
	python3 scripts/views/wrapper.py $< $(TOP) $(TOP)_wrapper $@

$(CHECK)/flat_%.csv: $(FINAL).def $(VIEWS)/$(TOP)_%.spef $(FUNC_SDC) $(TIMING_SCRIPT)
	@mkdir -p $(@D)
	TIMING_SIDE=flat TIMING_CORNER=$* TIMING_SDC=$(FUNC_SDC) TIMING_DEF=$(FINAL).def TIMING_SPEF=$(VIEWS)/$(TOP)_$*.spef \
	  TIMING_OUT=$@ openroad -threads $(THREADS) -no_splash -exit $(TIMING_SCRIPT) > $(@:.csv=.log) 2>&1 \
	  || { tail -20 $(@:.csv=.log); exit 1; }

# model_timing: $(call model_timing,CORNER,LIBERTY,OUT)
model_timing = TIMING_SIDE=model TIMING_CORNER=$(1) TIMING_SDC=$(FUNC_SDC) TIMING_LEF=$(VIEWS)/$(TOP).lef TIMING_LIB=$(2) \
  TIMING_WRAPPER=$(CHECK)/wrapper.v TIMING_OUT=$(3) openroad -threads $(THREADS) -no_splash -exit $(TIMING_SCRIPT) \
  > $(basename $(3)).log 2>&1

$(CHECK)/model_%.csv: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).lef $(CHECK)/wrapper.v $(FUNC_SDC) $(TIMING_SCRIPT)
	$(call model_timing,$*,$<,$@) || { tail -20 $(@:.csv=.log); exit 1; }

compare_models = python3 scripts/views/compare.py --tolerance $(VIEW_TOLERANCE) --report $(1) $(2)

views-check: views
	$(MAKE) -j $(VIEW_JOBS) $(foreach corner,$(CHECK_CORNERS),$(CHECK)/flat_$(corner).csv $(CHECK)/model_$(corner).csv)
	$(call compare_models,$(VIEWS)/model_check.txt,$(foreach corner,$(CHECK_CORNERS),$(corner):$(VIEWS)/$(TOP)_$(corner).lib:$(CHECK)/flat_$(corner).csv:$(CHECK)/model_$(corner).csv))

# Bad models
# Each edit of tests/cases/views must make the check fail at the port that it names.
VIEW_CASES := $(VIEWS)/cases
views-cases: $(VIEWS)/$(TOP)_SS.lib $(CHECK)/flat_SS.csv $(CHECK)/wrapper.v
	rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	for edit in tests/cases/views/*.edit; do \
	  name=$$(basename $$edit .edit); port=$$(awk '{ print $$2; exit }' $$edit); \
	  python3 tests/cases/views/edit_model.py $(VIEWS)/$(TOP)_SS.lib $$edit $(VIEW_CASES)/$$name.lib || exit 1; \
	  $(call model_timing,SS,$(VIEW_CASES)/$$name.lib,$(VIEW_CASES)/$$name.csv) || { echo "$$name: model timing failed"; exit 1; }; \
	  if $(call compare_models,$(VIEW_CASES)/$$name.txt,SS:$(VIEW_CASES)/$$name.lib:$(CHECK)/flat_SS.csv:$(VIEW_CASES)/$$name.csv) \
	    > /dev/null; then echo "the check passed on $$name"; exit 1; fi; \
	  grep -F "$$port" $(VIEW_CASES)/$$name.txt | grep "^FAIL" || { echo "$$name: no FAIL at $$port"; exit 1; }; \
	done
	@echo "views-cases: the check failed on every bad model"

# Check of the delivered constraints
# The final layout is timed at each checked corner and mode twice, with the flow's constraints as sign-off
# reads them and with the delivered file in a session that can source nothing, and every port's slack must agree.
SDC_TOLERANCE := 0.05
SDC_CHECKS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
# flat_timing: $(call flat_timing,MODE_CORNER,SDC,OUT,more TIMING_* settings)
flat_timing = TIMING_SIDE=flat TIMING_CLOCKS=tree TIMING_CORNER=$(call sdc_corner,$(1)) TIMING_SDC=$(2) \
  TIMING_DEF=$(FINAL).def TIMING_SPEF=$(VIEW_WORK)/extracted.spef TIMING_OUT=$(3) $(4) \
  openroad -threads $(THREADS) -no_splash -exit $(TIMING_SCRIPT) > $(basename $(3)).log 2>&1

$(CHECK)/sdc_flow_%.csv: $(FINAL).def $(VIEW_WORK)/extracted.spef $(SDC_func) $(SDC_shift) $(TIMING_SCRIPT)
	@mkdir -p $(@D)
	$(call flat_timing,$*,$(SDC_$(call sdc_mode,$*)),$@) || { tail -20 $(@:.csv=.log); exit 1; }

$(CHECK)/sdc_delivered_%.csv: $(VIEWS)/$(TOP)_%.sdc $(FINAL).def $(VIEW_WORK)/extracted.spef $(TIMING_SCRIPT)
	@mkdir -p $(@D)
	$(call flat_timing,$*,$<,$@,TIMING_SEALED=1) || { tail -20 $(@:.csv=.log); exit 1; }

SDC_TABLES := $(foreach check,$(SDC_CHECKS),$(CHECK)/sdc_flow_$(check).csv $(CHECK)/sdc_delivered_$(check).csv)
compare_sdc = python3 scripts/views/compare_sdc.py --tolerance $(SDC_TOLERANCE) --report $(1) $(2)

sdc-check: views
	$(MAKE) -j $(VIEW_JOBS) $(SDC_TABLES)
	$(call compare_sdc,$(VIEWS)/sdc_check.txt,$(foreach check,$(SDC_CHECKS),$(check):$(CHECK)/sdc_flow_$(check).csv:$(CHECK)/sdc_delivered_$(check).csv))

# Bad constraints
# Each sed script of tests/cases/sdc spoils the delivered functional SDC at SS, and the check must fail: at the
# port that the script's first line names, or in the sealed session for a helper left in.
SDC_CASES := $(VIEWS)/sdc_cases
sdc-cases: $(VIEWS)/$(TOP)_func_SS.sdc $(CHECK)/sdc_flow_func_SS.csv
	rm -rf $(SDC_CASES) && mkdir -p $(SDC_CASES)
	for edit in tests/cases/sdc/*.sed; do \
	  name=$$(basename $$edit .sed); expect=$$(sed -n '1s/^# fails at //p' $$edit); \
	  sed -f $$edit $(VIEWS)/$(TOP)_func_SS.sdc > $(SDC_CASES)/$$name.sdc; \
	  if cmp -s $(SDC_CASES)/$$name.sdc $(VIEWS)/$(TOP)_func_SS.sdc; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(call flat_timing,func_SS,$(SDC_CASES)/$$name.sdc,$(SDC_CASES)/$$name.csv,TIMING_SEALED=1); then \
	    if $(call compare_sdc,$(SDC_CASES)/$$name.txt,$$name:$(CHECK)/sdc_flow_func_SS.csv:$(SDC_CASES)/$$name.csv) > /dev/null; then \
	      echo "the check passed on $$name"; exit 1; fi; \
	    grep "^FAIL  $$name $$expect" $(SDC_CASES)/$$name.txt | head -1 || { echo "$$name: no FAIL at $$expect"; exit 1; }; \
	  else \
	    grep "port_timing: FAIL: .*$$expect" $(SDC_CASES)/$$name.log || { echo "$$name: timing failed otherwise"; exit 1; }; \
	  fi; \
	done
	@echo "sdc-cases: the check failed on every bad constraints file"

# Check of the abstract against the final DEF
abstract-check: $(VIEWS)/$(TOP).lef $(FINAL).def scripts/views/check_abstract.py
	python3 scripts/views/check_abstract.py --def $(FINAL).def --lef $< --report $(VIEWS)/abstract_check.txt

# Bad abstracts: each edit of tests/cases/abstract must fail the check at what its name says.
ABSTRACT_CASES := $(VIEWS)/abstract_cases
abstract-cases: $(VIEWS)/$(TOP).lef $(FINAL).def scripts/views/check_abstract.py
	rm -rf $(ABSTRACT_CASES) && mkdir -p $(ABSTRACT_CASES)
	python3 tests/cases/abstract/edit_lef.py tests/cases/abstract/moved_pin.edit $< $(ABSTRACT_CASES)/moved_pin.lef
	python3 tests/cases/abstract/edit_lef.py tests/cases/abstract/notch_obstruction.edit $< $(ABSTRACT_CASES)/notch_obstruction.lef
	python3 scripts/views/check_abstract.py --def $(FINAL).def --lef $(ABSTRACT_CASES)/moved_pin.lef \
	  --report $(ABSTRACT_CASES)/moved_pin.txt > /dev/null; test $$? -eq 1
	grep "^FAIL  pin core_clk:" $(ABSTRACT_CASES)/moved_pin.txt
	python3 scripts/views/check_abstract.py --def $(FINAL).def --lef $(ABSTRACT_CASES)/notch_obstruction.lef \
	  --report $(ABSTRACT_CASES)/notch_obstruction.txt > /dev/null; test $$? -eq 1
	grep "^FAIL  obstruction M4: .* in the notch" $(ABSTRACT_CASES)/notch_obstruction.txt
	@echo "abstract-cases: the check failed on both bad abstracts"
