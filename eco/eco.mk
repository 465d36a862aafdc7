# The ECO stage: a functional change as an all-layer ECO on the routed layout that flow/backend.mk builds
# Included by the top-level Makefile after flow/backend.mk. The released RTL and testbench stay as they are;
# the patches named by ECO_PATCHES are applied to a copy. Release 1.2 made ECC_ADDRESS this way (its patches
# and configurations are in the history at release 1.2); release 1.3 has that change in its RTL, and no patch
# is named, so that the stage's run on the released layout changes nothing but what the resynthesis moves.

ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES ?=
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)
ECO_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
ECO_FINAL := $(ECO)/final/6_final

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-final eco-equiv eco-splice-cases eco-port-change

# Patched copy of the RTL and testbench
$(ECO)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv) $(ECO_PATCHES))

$(ECO_SOURCES)/patched: $(ECO)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Synthesis of the patched RTL, as the released RTL is synthesized
$(ECO)/synth.stamp: $(ECO_SOURCES)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/equiv_job.tcl flow/settings.tcl)

$(ECO)/synth/synth.v: $(ECO)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D),$(@D)/files.txt,$(FUNC_SDC))

eco-synth: $(ECO)/synth/synth.v

# Netlist patch: the changed ends and the cones to copy into the routed database
# Nets of the lanes and the forwarded clocks are never taken for new logic, so the lanes stay as released.
ECO_KEEP_OUT := u_lane_(tx|rx)|tx[0-2]_fclk
$(ECO)/patch.stamp: $(ECO)/synth/synth.v $(BACKEND)/final/6_final.gds FORCE
	$(call stamp,$(ECO)/synth/synth.v $(BACKEND)/final/6_final.v flow/eco_netlist.py)

$(ECO)/patch/patch.tcl: $(ECO)/patch.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/eco_netlist.py --lef $(ECO_LEFS) --liberty $(ECO_LIBS) --layout $(BACKEND)/final/6_final.v \
	  --new $(ECO)/synth/synth.v --keep-out '$(ECO_KEEP_OUT)' --spares spare_ --tcl $@ --report $(@D)/patch_report.txt \
	  --frozen $(@D)/frozen.toml --mapping $(@D)/mapping.txt

eco-patch: $(ECO)/patch/patch.tcl

# The ECO on the routed database
# The chain report is the released layout's, named here and not by SCAN_CHAINS, which make signoff sets to the
# ECO's own report for the scan shift simulation of the ECO's netlist. The detailed route holds the wires of the
# ports' paths, the clock trees and the lanes (cells named by ECO_KEEP_OUT); the DEFs before and after it are
# joined and timed in a session of their own.
ECO_CHAINS_BASE := $(BUILD)/place/scan_chains.txt
ECO_LAYOUT_INPUTS := $(ECO)/patch/patch.tcl $(BACKEND)/final/6_final.odb $(ECO_CHAINS_BASE) $(FUNC_SDC) $(SHIFT_SDC) \
  flow/settings.tcl flow/scan.tcl flow/eco_hold.tcl flow/eco_function.tcl flow/eco_splice.py flow/eco_routed.tcl
$(ECO)/layout.stamp: $(ECO)/patch/patch.tcl FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO)/layout/7_eco.odb: $(ECO)/layout.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/eco_function.tcl,$(@D)/eco.log,FLOW_DB=$(BACKEND)/final/6_final.odb ECO_PATCH=$(ECO)/patch/patch.tcl \
	  ECO_CHAINS_IN=$(ECO_CHAINS_BASE) FLOW_HOLD_CELLS='$(ECO_KEEP_OUT)' $(STAGE_MODES) FLOW_OUT=$(@D))
	grep "^eco_function:\|^eco_hold:" $(@D)/eco.log
	python3 flow/eco_splice.py --placed $(@D)/7_placed.def --routed $(@D)/7_routed.def --held $(@D)/held_nets.txt \
	  --out $(@D)/7_joined.def
	$(call layout,flow/eco_routed.tcl,$(@D)/routed.log,FLOW_DEF=$(@D)/7_joined.def $(STAGE_MODES) FLOW_OUT=$(@D))
	grep "^eco_routed:" $(@D)/routed.log

eco-layout: $(ECO)/layout/7_eco.odb

# Final database, DEF, netlist, GDS and picture of the ECO
$(ECO)/final.stamp: $(ECO)/layout/7_eco.odb FORCE
	$(call stamp,$(ECO)/layout/7_eco.odb flow/settings.tcl flow/query.tcl flow/finish.tcl)

$(ECO_FINAL).gds: $(ECO)/final.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/finish.tcl,$(@D)/finish.log,FLOW_DB=$(ECO)/layout/7_eco.odb FLOW_OUT=$(@D))
	grep "^finish:" $(@D)/finish.log

eco-final: $(ECO_FINAL).gds

# The ECO's final netlist against the patched RTL
eco-equiv: eco-final
	$(call equivalence,$(realpath build)/eco/equiv,$(ECO_FINAL).v,$(ECO)/synth)

# The joining of the DEFs before and after the ECO's detailed route must stop on each bad routed DEF of
# tests/cases/eco_splice, with the message that the sed script's first line names.
SPLICE_CASES := tests/cases/eco_splice
eco-splice-cases:
	@mkdir -p $(ECO)/splice_cases
	python3 flow/eco_splice.py --placed $(SPLICE_CASES)/placed.def --routed $(SPLICE_CASES)/routed.def \
	  --held $(SPLICE_CASES)/held.txt --out $(ECO)/splice_cases/good.def
	for edit in $(SPLICE_CASES)/*.sed; do \
	  name=$$(basename $$edit .sed); expect=$$(sed -n '1s/^# fails with: //p' $$edit); \
	  sed -f $$edit $(SPLICE_CASES)/routed.def > $(ECO)/splice_cases/$$name.def; \
	  if cmp -s $(ECO)/splice_cases/$$name.def $(SPLICE_CASES)/routed.def; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if python3 flow/eco_splice.py --placed $(SPLICE_CASES)/placed.def --routed $(ECO)/splice_cases/$$name.def \
	    --held $(SPLICE_CASES)/held.txt --out $(ECO)/splice_cases/$$name.out.def 2> $(ECO)/splice_cases/$$name.txt; then \
	    echo "the join passed on $$name"; exit 1; fi; \
	  grep -F "FAIL: $$expect" $(ECO)/splice_cases/$$name.txt || { echo "$$name: no FAIL with '$$expect'"; exit 1; }; \
	done
	@echo "eco-splice-cases: the join stopped on every bad routed DEF"

# Ports' slacks of the ECO's layout against release 1.1.1's
# Both final DEFs are extracted as the views are, and each port's worst setup and hold slack is taken with the
# clock trees propagated at SS and FF; the report gives the largest change in each port group.
PORT_CHANGE := $(ECO)/port_change
$(PORT_CHANGE)/%/extracted.spef: FORCE
	@mkdir -p $(@D)
	FLOW_DEF=$(if $(filter base,$*),$(BACKEND)/final/6_final.def,$(ECO_FINAL).def) FLOW_OUT=$(@D) \
	  openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

eco-port-change: final eco-final
	rm -rf $(PORT_CHANGE)
	$(MAKE) -j 2 $(PORT_CHANGE)/base/extracted.spef $(PORT_CHANGE)/eco/extracted.spef
	for side in base eco; do \
	  if [ $$side = base ]; then def=$(BACKEND)/final/6_final.def; else def=$(ECO_FINAL).def; fi; \
	  for corner in SS FF; do \
	    TIMING_SIDE=flat TIMING_CLOCKS=tree TIMING_CORNER=$$corner TIMING_SDC=$(FUNC_SDC) TIMING_DEF=$$def \
	      TIMING_SPEF=$(PORT_CHANGE)/$$side/extracted.spef TIMING_OUT=$(PORT_CHANGE)/$${side}_$$corner.csv \
	      openroad -threads $(THREADS) -no_splash -exit scripts/views/port_timing.tcl > $(PORT_CHANGE)/$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(PORT_CHANGE)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/views/port_change.py --base $(PORT_CHANGE)/base_SS.csv,$(PORT_CHANGE)/base_FF.csv \
	  --eco $(PORT_CHANGE)/eco_SS.csv,$(PORT_CHANGE)/eco_FF.csv --report $(PORT_CHANGE)/port_change.txt
