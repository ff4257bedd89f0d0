# Demura block: synthesis, physical stages, sign-off and CI
include flow/config.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

STAMP := python3 scripts/stamp.py
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
SIGNOFF := signoff run signoff/demura.toml -j $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# OpenSTA only warns about a constraint that matches nothing, so such a line in a log stops make
SDC_UNMATCHED := WARNING STA-[0-9]+\] .*(not found|no valid objects)
check_sdc = ! grep -E -H '$(SDC_UNMATCHED)' $(1)

# A stage's stamp is rewritten only when the contents of its input files or its settings change, and the stage
# depends on the stamp alone: $(eval $(call stamp_rule,STAGE,FILES,SETTINGS)) gives the rule for $(STAMPS)/STAGE
define stamp_rule
$(STAMPS)/$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) -- $(3)
endef

.PHONY: all synth breakdown place early bench scan handoff model fourstate signoff signoff-signoff signoff-eco-signoff \
  signoff-scan signoff-eco-scan signoff-fourstate signoff-floorplan signoff-eco-floorplan signoff-endpoints signoff-parasitics \
  ci ci-model ci-fourstate ci-bench ci-eco-config ci-place ci-early ci-floorplan clean FORCE
all: place

# Synthesis
SYNTH_SETTINGS := PERIOD=$(PERIOD) PLANES=$(PLANES) STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" \
  SYNTH_ARGS="$(SYNTH_ARGS)" ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
  BUFFER_CELLS="$(BUFFER_CELLS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)"
$(eval $(call stamp_rule,synth,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(ABC_SCRIPT),$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h -E 'cells|Chip area' $(SYNTH_REPORTS)/synth_count.txt

synth: $(SYNTH_NETLIST)

# Cells by module, from a separate hierarchical run
$(SYNTH_REPORTS)/breakdown.txt: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_BREAKDOWN=$@ $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_breakdown.log 2>&1

breakdown: $(SYNTH_REPORTS)/breakdown.txt

# Floorplan, power grid and placement
include flow/stages.mk

place: $(BUILD)/4_place.odb
	$(call check_sdc,/dev/null $(wildcard $(LOGS)/*.log))

# Timing ECO to 8.0 ns on the base's final database
include eco/eco.mk

# Sign-off
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff_early

# Scan shift through every chain
SCAN_DATABASE ?= $(BUILD)/4_place.odb
scan: $(SCAN_DATABASE)
	tests/scan/run.sh $(SCAN_DATABASE)

# Hand-off views: GDS, abstract LEF, netlist, SPEF, SDC and Liberty at the slow and fast corners
HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/final.gds $(BUILD)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_CORNER=slow $(OPENROAD) flow/handoff.tcl > $(LOGS)/10_handoff_slow.log 2>&1
	HANDOFF_CORNER=fast $(OPENROAD) flow/handoff.tcl > $(LOGS)/10_handoff_fast.log 2>&1
	cp $(BUILD)/final.gds $(HANDOFF)/demura.gds
	cp $(BUILD)/final.spef $(HANDOFF)/demura.spef
	@ls $(HANDOFF)

# Project checks beside the sign-off command
model:
	python3 -m unittest discover -s tests -p 'test_*.py'

fourstate:
	tests/fourstate/run.sh

# Whole sign-off of both revisions: the base to GDS, the ECO rounds on its final database, the sign-off
# command on each (side by side, the base's while the ECO rounds run), then the project's own checks on both
# final layouts, and the hand-off views once everything has passed. Each step runs even when an earlier one
# failed, its result is a line of signoff.txt, and any failure fails the target.
SIGNOFF_JOBS := 7
OWN_STEPS := scan eco-scan fourstate floorplan eco-floorplan endpoints parasitics
$(BUILD)/reports/power_sources.toml: $(BUILD)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $< $@

signoff: $(BUILD)/final.gds $(BUILD)/reports/power_sources.toml
	@mkdir -p $(BUILD); : > $(BUILD)/signoff.txt
	@$(MAKE) --no-print-directory -j2 signoff-step-signoff signoff-step-eco-signoff
	@for step in $(OWN_STEPS); do $(MAKE) --no-print-directory signoff-step-$$step; done
	@if grep -q failed $(BUILD)/signoff.txt; then echo "hand-off views not written"; exit 1; fi
	@$(MAKE) --no-print-directory handoff-both

signoff-step-%:
	@if $(MAKE) --no-print-directory signoff-$*; then result=passed; else result=failed; fi; \
	  echo "$* $$result" | tee -a $(BUILD)/signoff.txt

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
signoff-signoff:
	signoff run signoff/demura.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

signoff-eco-signoff: eco
	signoff run signoff/demura_eco.toml -j $(SIGNOFF_JOBS) -D base=$(BUILD) -D eco=$(ECO_BUILD) \
	  -D odb=$(ECO_BUILD)/final.odb $(SIGNOFF_FLAGS)

signoff-scan:
	tests/scan/run.sh $(BUILD)/final.odb

signoff-eco-scan:
	tests/scan/run.sh $(ECO_BUILD)/final.odb

signoff-fourstate: fourstate

signoff-floorplan:
	python3 scripts/check_floorplan.py --odb $(BUILD)/final.odb

signoff-eco-floorplan:
	python3 scripts/check_floorplan.py --odb $(ECO_BUILD)/final.odb

# The ECO's work list, from the parasitics that the sign-off run extracted
signoff-endpoints:
	BUILD=$(BUILD) SIGNOFF_DIR=build/signoff/demura $(OPENROAD) scripts/eco_endpoints.tcl

# The ECO judged its rounds with its own extraction: it must equal sign-off's on both final layouts
signoff-parasitics:
	scripts/same_spef.sh $(ECO_BUILD)/round0/eco.spef build/signoff/demura/parasitics/typ_1p20V_25C.spef
	scripts/same_spef.sh $(ECO_BUILD)/final.spef build/signoff/demura_eco/parasitics/typ_1p20V_25C.spef

# CI: each step runs even when an earlier one failed, and its result is a line of ci.txt
CI_STEPS := model fourstate bench eco-config place early floorplan
ci:
	@mkdir -p $(BUILD); : > $(BUILD)/ci.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then result=passed; else result=failed; fi; \
	  echo "$$step $$result" | tee -a $(BUILD)/ci.txt; \
	done
	@! grep -q failed $(BUILD)/ci.txt

ci-model: model
ci-fourstate: fourstate
ci-bench: bench
ci-place: place
ci-eco-config:
	signoff validate signoff/demura_eco.toml

# These judge what ci-place left and build nothing themselves
ci-early:
	test -f $(BUILD)/4_place.odb
	$(SIGNOFF) --early $(BUILD)/4_place.odb --out build/signoff_early

ci-floorplan:
	test -f $(BUILD)/4_place.odb
	python3 scripts/check_floorplan.py

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/signoff_bench build/signoff_early

FORCE:
