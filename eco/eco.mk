# Release 1.2: the ECC_ADDRESS register as a functional ECO on the routed layout of release 1.1.1
# Included by the top-level Makefile after flow/backend.mk. The released RTL and testbench stay as they are;
# the patches below are applied to a copy.

ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := eco/ecc_address_rtl.patch eco/ecc_address_tb.patch
ECO_RTL_FILES := $(shell echo 'package require json; puts [dict get [json::json2dict [read [open design_eco.json]]] files]' | tclsh)
ECO_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)
ECO_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
ECO_FINAL := $(ECO)/final/6_final

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-final eco-equiv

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
	  --new $(ECO)/synth/synth.v --keep-out '$(ECO_KEEP_OUT)' --tcl $@ --report $(@D)/patch_report.txt \
	  --frozen $(@D)/frozen.toml --mapping $(@D)/mapping.txt

eco-patch: $(ECO)/patch/patch.tcl

# The ECO on the routed database
# The chain report is the released layout's, named here and not by SCAN_CHAINS, which make signoff sets to the
# ECO's own report for the scan shift simulation of the ECO's netlist.
ECO_CHAINS_BASE := $(BUILD)/place/scan_chains.txt
ECO_LAYOUT_INPUTS := $(ECO)/patch/patch.tcl $(BACKEND)/final/6_final.odb $(ECO_CHAINS_BASE) $(FUNC_SDC) $(SHIFT_SDC) \
  flow/settings.tcl flow/scan.tcl flow/eco_function.tcl
$(ECO)/layout.stamp: $(ECO)/patch/patch.tcl FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS))

$(ECO)/layout/7_eco.odb: $(ECO)/layout.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout,flow/eco_function.tcl,$(@D)/eco.log,FLOW_DB=$(BACKEND)/final/6_final.odb ECO_PATCH=$(ECO)/patch/patch.tcl \
	  ECO_CHAINS_IN=$(ECO_CHAINS_BASE) $(STAGE_MODES) FLOW_OUT=$(@D))
	grep "^eco_function:" $(@D)/eco.log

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
