# The metal-only ECO of release 1.4 (FREE_LOST on release 1.3's spare cells), on the routed layout that
# flow/backend.mk builds. The top-level Makefile no longer includes this file, because the layout is now built
# anew from the mended RTL; the stage runs as it stood at commit d96528c (git checkout d96528c; make eco-spares).
# The patches named by ECO_PATCHES are applied to a copy of the RTL and testbench. The change's logic is
# synthesized from the spare kinds, covered again by single spare cells (flow/eco_remap.py) and mapped onto the
# spares near its pins (flow/eco_spares.py).

ECO := build/eco

# The change's logic is synthesized from the kinds that stand in the dense clusters near the slices and the
# register block, and then covered again by single spare cells: a kind costs more where the clusters hold fewer
# of it, and the kinds that only the grid clusters hold cost most.
ECO_SYNTH_CELLS := $(addsuffix _ASAP7_75t_R,INVx1 BUFx2 NOR2x1 OAI22x1 OA332x1 OA331x1 OA211x2 OA22x2 AO32x1 AO221x1 \
  AO332x1 AND2x2 AND3x1)
ECO_SPARE_COSTS := INVx1=1 AND2x2=1 OR2x2=1 NOR2x1=1 AND3x1=1.02 OA21x2=1.02 AO21x1=1.02 AND4x1=1.04 OA22x2=1.04 \
  OA211x2=1.04 OAI22x1=2.2 AND5x1=1.06 AO221x1=1.5 AO32x1=1.5 OA331x1=1.08 AO332x1=3 OA332x1=1.05 AO22x1=2.5 \
  AOI21x1=2.5 AOI22x1=2.5 NAND2x1=2.5 OA33x2=2.5 OAI21x1=2.5 OR3x1=1 OR5x1=2.5 XNOR2x1=2.5 XOR2x1=2.5
ECO_SOURCES := $(ECO)/src
ECO_PATCHES ?= eco/free_lost_rtl.patch eco/free_lost_tb.patch
ECO_RTL_FILES := $(shell echo 'package require json; puts [dict get [json::json2dict [read [open design_eco.json]]] files]' | tclsh)
ECO_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)
ECO_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
ECO_FINAL := $(ECO)/final/6_final

.PHONY: eco-sources eco-synth eco-patch eco-remap eco-spares eco-estimate eco-spares-cases eco-layout eco-final eco-equiv \
  eco-splice-cases eco-port-change eco-picture

# Patched copy of the RTL and testbench
$(ECO)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv) $(ECO_PATCHES))

$(ECO_SOURCES)/patched: $(ECO)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Synthesis of the patched RTL, as the released RTL is synthesized but from the spare kinds' logic cells
$(ECO)/synth_cells.txt: FORCE
	@mkdir -p $(@D) && echo $(ECO_SYNTH_CELLS) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(ECO)/synth.stamp: $(ECO)/synth_cells.txt $(ECO_SOURCES)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/equiv_job.tcl flow/settings.tcl design_eco.json $(ECO)/synth_cells.txt)

$(ECO)/synth/synth.v: $(ECO)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D),$(@D)/files.txt,$(FUNC_SDC),$(ECO)/synth_cells.txt)

eco-synth: $(ECO)/synth/synth.v

# Netlist patch: the changed ends and the cones to copy into the routed database
# Nets of the lanes and the forwarded clocks are never taken for new logic, so the lanes stay as released.
ECO_KEEP_OUT := u_lane_(tx|rx)|tx[0-2]_fclk
# Nets that the patched RTL keeps as release 1.3's logic, taken for the layout's nets of equal values
ECO_KEPT := _released|spill_go
$(ECO)/patch.stamp: $(ECO)/synth/synth.v $(BACKEND)/final/6_final.gds FORCE
	$(call stamp,$(ECO)/synth/synth.v $(BACKEND)/final/6_final.v flow/eco_netlist.py)

$(ECO)/patch/patch.tcl: $(ECO)/patch.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/eco_netlist.py --lef $(ECO_LEFS) --liberty $(ECO_LIBS) --layout $(BACKEND)/final/6_final.v \
	  --new $(ECO)/synth/synth.v --keep-out '$(ECO_KEEP_OUT)' --spares spare_ --kept '$(ECO_KEPT)' --tcl $@ \
	  --report $(@D)/patch_report.txt --frozen $(@D)/frozen.toml --mapping $(@D)/mapping.txt

eco-patch: $(ECO)/patch/patch.tcl

# The patch's gates covered again by single cells of the spare kinds
$(ECO)/spare_costs.txt: FORCE
	@mkdir -p $(@D) && echo $(ECO_SPARE_COSTS) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Nets that the RTL names (its kept nets and the nets that synthesis leaves under their RTL names) end the
# cuts, so that each is one cell's output and the cover keeps the depth that the RTL's shape gives; nets that
# synthesis names itself (_123_) are covered through.
ECO_BOUNDS := ^\\?[A-Za-z]
# A net drives at most this many input pins of the patch, so that the single-drive spares keep their slews.
ECO_MAX_FANOUT := 8
# Kinds that the clusters hold many of: a gate of these is copied to share a large fanout, another gets inverters.
ECO_PLENTIFUL := OA332x1 OA331x1 OA211x2 OA22x2 OA21x2 OR2x2 AND2x2 AND3x1 INVx1
$(ECO)/patch/remapped.tcl: $(ECO)/patch/patch.tcl flow/eco_remap.py $(ECO)/spare_costs.txt eco/eco.mk
	python3 flow/eco_remap.py --patch $< --liberty $(ECO_LIBS) --lef $(ECO_LEFS) \
	  --kinds "$$(cat $(ECO)/spare_costs.txt)" --bound '$(ECO_BOUNDS)' --max-fanout $(ECO_MAX_FANOUT) \
	  --late $(ECO)/patch/mapping.txt --plentiful "$(ECO_PLENTIFUL)" \
	  --out $@ --report $(@D)/remap_report.txt
	cat $(@D)/remap_report.txt

eco-remap: $(ECO)/patch/remapped.tcl

# The patch mapped onto the spare cells of the released layout, with the supply near the slices' free lists and
# the register block counted first. The report fails when a cell finds no spare within the reach.
ECO_TECH_LEF := $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)
ECO_SUPPLY := $(foreach slice,0 1 2 3,slice$(slice)=u_slice$(slice)\.free_count) registers=^u_ring\.u_registers\.
eco_spares = python3 flow/eco_spares.py --def $(1) --lef $(ECO_TECH_LEF) $(ECO_LEFS) --liberty $(ECO_LIBS) \
  --patch $(2) --prefix spare_ --reach $(word 1,$(SPARE_PLAN)) --supply '$(or $(5),$(ECO_SUPPLY))' --tcl $(3) --report $(4) \
  $(if $(6),--avoid $(6))

# Spares whose pins the metal-only route could not reach are passed over, as eco/spares_avoid.txt gives them.
ECO_AVOID := eco/spares_avoid.txt
$(ECO)/spares/spares.tcl: $(ECO)/patch/remapped.tcl $(BACKEND)/final/6_final.def flow/eco_spares.py $(ECO_AVOID)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_spares,$(BACKEND)/final/6_final.def,$<,$@,$(@D)/mapping.txt,,$(ECO_AVOID)) --names $(@D)/registers.txt || { head -12 $(@D)/mapping.txt; exit 1; }
	head -12 $(@D)/mapping.txt

eco-spares: $(ECO)/spares/spares.tcl

# Setup of the mapping at SS, with wires estimated from the placement, before the metal-only route
eco-estimate: $(ECO)/spares/spares.tcl
	rm -rf $(ECO)/estimate && mkdir -p $(ECO)/estimate
	$(call layout,flow/eco_estimate.tcl,$(ECO)/estimate/estimate.log,FLOW_DB=$(BACKEND)/final/6_final.odb \
	  ECO_SPARES=$(ECO)/spares/spares.tcl FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(ECO)/estimate)
	grep -A3 "^eco_estimate:" $(ECO)/estimate/estimate.log

# The mapping must fail where the clusters that it uses near the register block are taken away: on a small
# layout of tests/cases/eco_spares it maps, and without those clusters a cell finds no spare.
SPARES_CASES := tests/cases/eco_spares
SPARES_SUPPLY := registers=^u_ring\.u_registers\.
eco-spares-cases:
	@rm -rf $(ECO)/spares_cases && mkdir -p $(ECO)/spares_cases
	$(call eco_spares,$(SPARES_CASES)/layout.def,$(SPARES_CASES)/patch.tcl,$(ECO)/spares_cases/good.tcl,$(ECO)/spares_cases/good.txt,$(SPARES_SUPPLY)) \
	  || { cat $(ECO)/spares_cases/good.txt; echo "eco-spares-cases: the good case failed"; exit 1; }
	sed -f $(SPARES_CASES)/no_clusters.sed $(SPARES_CASES)/layout.def > $(ECO)/spares_cases/no_clusters.def
	if $(call eco_spares,$(ECO)/spares_cases/no_clusters.def,$(SPARES_CASES)/patch.tcl,$(ECO)/spares_cases/bad.tcl,$(ECO)/spares_cases/bad.txt,$(SPARES_SUPPLY)); then \
	  echo "eco-spares-cases: the mapping passed without the clusters"; exit 1; fi
	grep -m 3 "^FAIL" $(ECO)/spares_cases/bad.txt
	@echo "eco-spares-cases: the mapping fails without the clusters it used"

# The ECO on the routed database, in metal only
# The spares are rewired as the mapping gives, and the nets whose pins changed are routed again with every other
# wire held; the DEFs before and after that route are joined and timed in a session of their own. The scan
# chains are the released layout's, since no spare flop leaves its chain.
ECO_CHAINS_BASE := $(BUILD)/place/scan_chains.txt
ECO_LAYOUT_INPUTS := $(ECO)/spares/spares.tcl $(BACKEND)/final/6_final.odb $(ECO_CHAINS_BASE) $(FUNC_SDC) $(SHIFT_SDC) \
  flow/settings.tcl flow/eco_hold.tcl flow/eco_metal.tcl flow/eco_splice.py flow/eco_routed.tcl
$(ECO)/layout.stamp: $(ECO)/spares/spares.tcl FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO)/layout/7_eco.odb: $(ECO)/layout.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/eco_metal.tcl,$(@D)/eco.log,FLOW_DB=$(BACKEND)/final/6_final.odb \
	  ECO_SPARES=$(ECO)/spares/spares.tcl FLOW_OUT=$(@D))
	grep "^eco_metal:" $(@D)/eco.log
	python3 flow/eco_splice.py --placed $(@D)/7_placed.def --routed $(@D)/7_routed.def --held $(@D)/held_nets.txt \
	  --out $(@D)/7_joined.def
	cp $(ECO_CHAINS_BASE) $(@D)/scan_chains.txt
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
# The spare flops that the ECO takes keep their names in the layout; for the proof a copy of the netlist gives
# them their registers' names, so that the checker pairs them with the RTL's registers.
eco-equiv: eco-final
	python3 flow/eco_rename.py --netlist $(ECO_FINAL).v --names $(ECO)/spares/registers.txt --out $(ECO)/final/equiv_net.v
	$(call equivalence,$(realpath build)/eco/equiv,$(ECO)/final/equiv_net.v,$(ECO)/synth)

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

# Ports' slacks of the ECO's layout against release 1.3's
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

# Picture of the ECO's layout with the spares that it took marked
eco-picture: eco-final
	@mkdir -p $(ECO)/reports
	@test -n "$(PYTHON_EXE)" || { echo "eco-picture: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(PYTHON_EXE) scripts/spares/picture.py --def $(ECO_FINAL).def --lef $(SPARE_LEFS) --prefix spare_ \
	  --taken $(ECO)/spares/spares.tcl --png $(ECO)/reports/eco_spares.png
