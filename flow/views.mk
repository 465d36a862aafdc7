# Hand-off views of the routed gypsum_qm and their check against flat timing
# Included by the top-level Makefile, after flow/backend.mk.

VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
CHECK_CORNERS := SS FF
FINAL := $(BACKEND)/final/6_final
# Largest difference in worst setup or hold slack at a port, model against flat, in ps
VIEW_TOLERANCE := 10

.PHONY: views views-check views-cases

# GDS as sign-off checks it, and the delivered constraints
$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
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

views: $(VIEWS)/$(TOP).gds $(ABSTRACT) $(foreach mode,func shift,$(VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib)

# Check of the models
# Each port's worst setup and hold slack with the block as a black box from its abstract and model, against
# the routed block timed flat with its parasitics, at SS and FF.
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

views-check: views $(foreach corner,$(CHECK_CORNERS),$(CHECK)/flat_$(corner).csv $(CHECK)/model_$(corner).csv)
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
