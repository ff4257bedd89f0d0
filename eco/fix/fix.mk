# Metal-only fix on the spare cells, for both released revisions
# The released folders are only read. The changed RTL and bench are copies under
# $(FIX_SRC), patched by eco/fix/*.patch, so no input of a released stage changes.
FIX_SRC := build/fix_src
FIX_BUILD := $(BUILD)_fix
ECO_FIX_BUILD := $(ECO_BUILD)_fix
FIX_CHANGE := eco/fix/change.json
FIX_SCRIPTS := eco/fix/fix.mk eco/fix/fix.py eco/fix/gds_sha256.py eco/fix/gds_layers.py eco/fix/timing.tcl \
  eco/fix/released.sha256 $(FIX_CHANGE) eco/extract.tcl flow/gds.py flow/spares.tcl flow/common.tcl flow/config.mk \
  flow/rc_fitted.tcl flow/lef_cuts.tcl flow/power_sources.py $(SDC_FILES)
FIX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/fix/design_fix.json"))["files"]))')

define fix_stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(2) -- $(3)
endef

# Patched copies of the RTL and the bench
$(eval $(call fix_stamp_rule,$(FIX_SRC)/stamps/rtl,rtl/dm_timing.sv eco/fix/dm_timing.patch,))
$(FIX_SRC)/rtl/dm_timing.sv: $(FIX_SRC)/stamps/rtl
	@mkdir -p $(@D)
	cp rtl/dm_timing.sv $@
	patch -s -p1 -d $(FIX_SRC) < eco/fix/dm_timing.patch

$(eval $(call fix_stamp_rule,$(FIX_SRC)/stamps/tb,tb/demura_tb.sv eco/fix/demura_tb.patch,))
$(FIX_SRC)/tb/demura_tb.sv: $(FIX_SRC)/stamps/tb
	@mkdir -p $(@D)
	cp tb/demura_tb.sv $@
	patch -s -p1 -d $(FIX_SRC) < eco/fix/demura_tb.patch

.PHONY: fix-src
fix-src: $(FIX_SRC)/rtl/dm_timing.sv $(FIX_SRC)/tb/demura_tb.sv

# The changed RTL synthesised afresh, only to compare with the released synthesis
$(eval $(call fix_stamp_rule,$(FIX_SRC)/stamps/synth,eco/fix/design_fix.json $(FIX_RTL) flow/synth.tcl $(ABC_SCRIPT) eco/fix/compare_synth.py,$(SYNTH_SETTINGS)))
$(FIX_SRC)/synth/1_synth.v: $(FIX_SRC)/stamps/synth $(FIX_SRC)/rtl/dm_timing.sv
	@mkdir -p $(@D)
	DESIGN_JSON=eco/fix/design_fix.json SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 eco/fix/compare_synth.py $(SYNTH_NETLIST) $@ $(FIX_CHANGE) > $(@D)/compare.txt
	@cat $(@D)/compare.txt

# The released synthesis with the change, the netlist that equiv compares with
$(FIX_SRC)/1_synth_fixed.v: $(SYNTH_NETLIST) $(FIX_CHANGE) eco/fix/patch_synth.py
	python3 eco/fix/patch_synth.py $(SYNTH_NETLIST) $(FIX_CHANGE) $@

# One fixed revision: name, released folder, fixed folder, spare parasitics before the change
define fix_revision
$(eval $(call fix_stamp_rule,$(3)/stamps/fix,$(2)/final.odb $(2)/final.gds $(4) $(FIX_SCRIPTS),THREADS=$(FLOW_THREADS)))
$(3)/final.odb: $(3)/stamps/fix
	@mkdir -p $(3)/work $(3)/reports $(3)/logs
	python3 eco/fix/gds_sha256.py --check eco/fix/released.sha256 $(2)/final.odb $(2)/final.gds \
	  | tee $(3)/reports/released_sha256.txt
	$(OPENROAD_PYTHON) eco/fix/fix.py edit --start $(2)/final.odb --change $(FIX_CHANGE) --out $(3)/work \
	  > $(3)/logs/edit.log 2>&1 || { tail -20 $(3)/logs/edit.log; exit 1; }
	$(OPENROAD_PYTHON) eco/fix/fix.py route --def $(3)/work/edit.def --edit $(3)/work/edit.odb \
	  --touched $(3)/work/touched.json --out $(3)/work > $(3)/logs/route.log 2>&1 || { tail -20 $(3)/logs/route.log; exit 1; }
	$(OPENROAD_PYTHON) eco/fix/fix.py check --released $(2)/final.odb --odb $(3)/work/route.odb --change $(FIX_CHANGE) \
	  --touched $(3)/work/touched.json --out $(3)/reports > $(3)/logs/check.log 2>&1 || { tail -30 $(3)/logs/check.log; exit 1; }
	@tail -1 $(3)/reports/fix_check.txt
	$(OPENROAD_PYTHON) eco/fix/fix.py finish --odb $(3)/work/route.odb --def $(3)/final.def > $(3)/logs/finish.log 2>&1 \
	  || { tail -20 $(3)/logs/finish.log; exit 1; }
	EXTRACT_ODB=$(3)/work/route.odb EXTRACT_SPEF=$(3)/final.spef $(OPENROAD) eco/extract.tcl > $(3)/logs/extract.log 2>&1 \
	  || { tail -20 $(3)/logs/extract.log; exit 1; }
	BUILD=$(3) klayout -zz -r flow/gds.py > $(3)/logs/gds.log 2>&1 || { tail -20 $(3)/logs/gds.log; exit 1; }
	klayout -b -r eco/fix/gds_layers.py -rd released=$(2)/final.gds -rd fixed=$(3)/final.gds \
	  -rd report=$(3)/reports/gds_layers.txt > $(3)/logs/gds_layers.log 2>&1 || { cat $(3)/logs/gds_layers.log; exit 1; }
	@tail -1 $(3)/reports/gds_layers.txt
	FIX_ODB=$(2)/final.odb FIX_SPEF_SLOW=$(basename $(4))_slow.spef FIX_SPEF_FAST=$(basename $(4))_fast.spef \
	  FIX_NETS="$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))))' $(3)/work/touched.json)" \
	  FIX_REPORT=$(3)/reports/timing_released.txt $(OPENROAD) eco/fix/timing.tcl > $(3)/logs/timing_released.log 2>&1 \
	  || { tail -20 $(3)/logs/timing_released.log; exit 1; }
	FIX_ODB=$(3)/work/route.odb FIX_SPEF_SLOW=$(3)/final_slow.spef FIX_SPEF_FAST=$(3)/final_fast.spef \
	  FIX_NETS="$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))))' $(3)/work/touched.json)" \
	  FIX_REPORT=$(3)/reports/timing_fixed.txt $(OPENROAD) eco/fix/timing.tcl > $(3)/logs/timing_fixed.log 2>&1 \
	  || { tail -20 $(3)/logs/timing_fixed.log; exit 1; }
	python3 flow/power_sources.py $(3)/work/route.odb $(3)/reports/power_sources.toml
	cp $(3)/work/route.odb $$@

$(3)/final.gds: $(3)/final.odb
endef
$(eval $(call fix_revision,base,$(BUILD),$(FIX_BUILD),$(ECO_BUILD)/round0/eco.spef))
$(eval $(call fix_revision,eco,$(ECO_BUILD),$(ECO_FIX_BUILD),$(ECO_LAST)/eco.spef))

# The ECO's spare parasitics come with its rounds
$(ECO_BUILD)/round0/eco.spef: $(ECO_BUILD)/round0/eco.odb
$(ECO_LAST)/eco.spef: $(ECO_LAST)/eco.odb

.PHONY: fix
fix: fix-src $(FIX_SRC)/1_synth_fixed.v $(FIX_SRC)/synth/1_synth.v $(FIX_BUILD)/final.gds $(ECO_FIX_BUILD)/final.gds
