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

.PHONY: all synth breakdown place early bench scan handoff model fourstate formal gate-proofs reset-test reset-test-control signoff-formal signoff signoff-signoff signoff-eco-signoff \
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

# Wire RC fitted to the sign-off's extraction
include flow/rc.mk

# Sign-off
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff_early

# Scan shift through every chain
SCAN_DATABASE ?= $(BUILD)/4_place.odb
scan: $(SCAN_DATABASE)
	tests/scan/run.sh $(SCAN_DATABASE)

# Hand-off views of one revision, from its routed database and GDS, each view read back in a session of its own.
# The base revision is the default; handoff-both also writes the ECO revision's at 8.0 ns from $(ECO_BUILD).
HANDOFF_ODB ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_PERIOD ?= 8.2815
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export HANDOFF_ODB HANDOFF_PERIOD HANDOFF_DIR
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_VIEWS := demura.gds demura.lef demura.v demura_pwr.v demura.cdl demura_scan.json \
  $(foreach corner,$(HANDOFF_CORNERS),demura_$(corner).spef demura_$(corner).lib demura_func_$(corner).sdc demura_shift_$(corner).sdc)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
export HANDOFF_CDLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  $(foreach macro,$(SRAMS),$(SRAM_DIR)/cdl/$(macro).cdl)
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA := sta -no_init -exit

# command, log name
handoff_run = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
# Unmatched objects are only warnings, in OpenSTA's words as well as OpenROAD's
HANDOFF_UNMATCHED := (WARNING STA-[0-9]+\]|Warning [0-9]+:) .*(not found|no valid objects)

handoff: $(HANDOFF_ODB) $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR)/work $(HANDOFF_DIR)/checks $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/checks
	cp -p $(HANDOFF_GDS) $(HANDOFF_DIR)/demura.gds
	$(call handoff_run,$(HANDOFF_OPENROAD) flow/handoff.tcl,views)
	test -f $(HANDOFF_LOGS)/views.log && ! grep -H 'ODB-0286' $(HANDOFF_LOGS)/views.log
	$(call handoff_run,python3 flow/handoff_antenna.py $(HANDOFF_ODB) $(HANDOFF_DIR)/work/antenna_block.txt \
	  $(HANDOFF_DIR)/work/antenna.json $(HANDOFF_DIR)/checks/antenna.rst,antenna)
	python3 flow/handoff_lef.py $(HANDOFF_DIR)/work/demura_abstract.lef $(HANDOFF_DIR)/demura.lef $(HANDOFF_DIR)/work/antenna.json
	for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
	  export HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode; \
	  $(call handoff_run,$(HANDOFF_OPENROAD) flow/handoff_timing.tcl,timing_$${mode}_$$corner); \
	done; \
	$(call handoff_run,python3 flow/handoff_ocv.py $(HANDOFF_DIR)/work/demura_$${corner}_nominal.lib \
	  $(HANDOFF_DIR)/work/port_checks_$$corner.tsv $(HANDOFF_DIR)/demura_$$corner.lib,ocv_$$corner); \
	done
	$(call handoff_run,python3 flow/handoff_scan.py $(HANDOFF_ODB) $(HANDOFF_DIR)/demura_func_$(firstword $(HANDOFF_CORNERS)).sdc \
	  $(HANDOFF_DIR)/demura_shift_$(firstword $(HANDOFF_CORNERS)).sdc $(HANDOFF_DIR)/demura_scan.json,scan)
	$(call handoff_run,$(HANDOFF_OPENROAD) scripts/handoff_check_lef.tcl,check_lef)
	$(call handoff_run,$(HANDOFF_OPENROAD) scripts/handoff_check_antenna.tcl,check_antenna)
	$(call handoff_run,python3 scripts/handoff_check_cdl.py $(HANDOFF_DIR)/demura.cdl $(HANDOFF_DIR)/demura_pwr.v \
	  $(HANDOFF_CDLS),check_cdl)
	$(call handoff_run,klayout -b -r scripts/handoff_check_gds.py -rd view_dir=$(HANDOFF_DIR),check_gds)
	for corner in $(HANDOFF_CORNERS); do \
	  export CHECK_CORNER=$$corner; \
	  for mode in func shift; do \
	    export CHECK_MODE=$$mode; \
	    $(call handoff_run,$(HANDOFF_STA) scripts/handoff_check_lib.tcl,check_lib_$${mode}_$$corner); \
	  done; \
	  $(call handoff_run,$(HANDOFF_STA) scripts/handoff_check_netlist.tcl,check_netlist_$$corner); \
	done
	! grep -E -H '$(HANDOFF_UNMATCHED)' $(HANDOFF_LOGS)/*.log
	python3 flow/handoff_compare.py $(HANDOFF_DIR) $(HANDOFF_CORNERS) --table $(HANDOFF_DIR)/checks/comparison.rst
	@# The model as OpenSTA writes it, without derates on its checks, must fail the same comparison
	$(call handoff_run,python3 flow/handoff_compare.py $(HANDOFF_DIR) $(HANDOFF_CORNERS) --expect-failure \
	  --library 'work/demura_{corner}_nominal.lib' --table $(HANDOFF_DIR)/checks/comparison_nominal.rst,compare_nominal)
	@tail -n 1 $(HANDOFF_LOGS)/compare_nominal.log
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "missing or empty view: $$view"; exit 1; }; \
	done
	@for log in $(HANDOFF_LOGS)/check_*.log; do echo "$$(basename $$log .log): $$(tail -n 1 $$log)"; done
	@echo "hand-off views of $(HANDOFF_ODB) at $(HANDOFF_PERIOD) ns in $(HANDOFF_DIR)"

# Both revisions, each in its own build folder
.PHONY: handoff-both handoff-all handoff-base handoff-eco
handoff-both: handoff-base
	$(MAKE) --no-print-directory handoff-eco

handoff-all: handoff-base handoff-eco

handoff-base: $(BUILD)/final.gds
	$(MAKE) --no-print-directory handoff

handoff-eco: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO_BUILD)/final.odb HANDOFF_GDS=$(ECO_BUILD)/final.gds \
	  HANDOFF_PERIOD=8.0 HANDOFF_DIR=$(ECO_BUILD)/handoff

# Project checks beside the sign-off command
model:
	python3 -m unittest discover -s tests -p 'test_*.py'

fourstate:
	tests/fourstate/run.sh

# A reset of clk alone during a bank read, compared cycle by cycle with the ungated RTL of commit 12b363d, and
# the two planted faults that the comparison must catch. The mask fault shows only after a reset.
reset-test:
	tests/reset/run.sh

reset-test-control:
	@mkdir -p build/tb/reset
	@for fault in mask gate; do \
	  if tests/reset/run.sh --control $$fault > build/tb/reset/control_$$fault.txt 2>&1; then \
	    echo "control $$fault: not caught"; exit 1; \
	  fi; \
	  grep -E '^[1-9][0-9]* output mismatches' build/tb/reset/control_$$fault.txt \
	    || { echo "control $$fault: failed without a mismatch"; exit 1; }; \
	  grep '^first output mismatch' build/tb/reset/control_$$fault.txt; \
	  if [ $$fault = mask ] && ! grep -q '^first output mismatch .* after [1-9]' build/tb/reset/control_$$fault.txt; then \
	    echo "control mask: caught before the first reset"; exit 1; \
	  fi; \
	done

# Configuration changes at frame restarts one to three clocks after a frame's last pair or with the next HSYNC,
# every pair against the model. The control takes the gray stage of commit 68e89b0 and must fail on the output.
restart-test:
	tests/restart/run.sh

restart-test-control:
	@mkdir -p build/tb/restart
	@if tests/restart/run.sh --control > build/tb/restart/control.txt 2>&1; then \
	  echo "control: not caught"; exit 1; \
	fi; \
	grep -E '^[1-9][0-9]* output mismatches' build/tb/restart/control.txt \
	  || { echo "control: failed without a mismatch"; exit 1; }; \
	grep '^first output mismatch' build/tb/restart/control.txt

# Proofs that the logic under the surviving mutants changes nothing at the ports
formal:
	tests/formal/run.sh

# Each part changed by the clock gates against its ungated version of commit 12b363d, and the planted faults
gate-proofs:
	tests/formal/gates.sh
	tests/formal/gates.sh --control

# Whole sign-off of both revisions: the base to GDS, then its sign-off beside the ECO rounds, the sign-off
# command on the 125 MHz revision, the project's own checks on both final layouts, and the hand-off views once
# everything has passed. Each step runs even when an earlier one failed, its result is a line of signoff.txt,
# and any failure fails the target.
SIGNOFF_JOBS := 5
OWN_STEPS := scan eco-scan fourstate formal floorplan eco-floorplan endpoints parasitics premise \
  macro-power eco-macro-power macro-power-bad-inputs reset-test reset-test-control restart-test restart-test-control \
  gate-proofs \
  clock-leaves-bad-inputs gating-checks eco-gating-checks gating-checks-bad-inputs
$(BUILD)/reports/power_sources.toml: $(BUILD)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $< $@

signoff: $(BUILD)/final.gds $(BUILD)/reports/power_sources.toml
	@mkdir -p $(BUILD); : > $(BUILD)/signoff.txt
	@$(MAKE) --no-print-directory -j2 signoff-step-signoff signoff-eco-side
	@$(MAKE) --no-print-directory -j4 $(addprefix signoff-step-,$(OWN_STEPS))
	@if grep -q failed $(BUILD)/signoff.txt; then echo "hand-off views not written"; exit 1; fi
	@$(MAKE) --no-print-directory -j4 handoff-all

signoff-step-%:
	@if $(MAKE) --no-print-directory signoff-$*; then result=passed; else result=failed; fi; \
	  echo "$* $$result" | tee -a $(BUILD)/signoff.txt

# The ECO rounds, built while the base's sign-off runs, and then the 125 MHz revision's sign-off beside it
.PHONY: signoff-layouts signoff-eco-side
signoff-layouts: eco

signoff-eco-side:
	@$(MAKE) --no-print-directory signoff-step-layouts
	@$(MAKE) --no-print-directory signoff-step-eco-signoff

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
	SCAN_BUILD=build/scan_eco tests/scan/run.sh $(ECO_BUILD)/final.odb

signoff-fourstate: fourstate

signoff-reset-test: reset-test

signoff-gate-proofs: gate-proofs

signoff-reset-test-control: reset-test-control

signoff-restart-test: restart-test

signoff-restart-test-control: restart-test-control

signoff-formal: formal

signoff-floorplan:
	python3 scripts/check_floorplan.py --odb $(BUILD)/final.odb

signoff-eco-floorplan:
	python3 scripts/check_floorplan.py --odb $(ECO_BUILD)/final.odb

# The finish stage's clock leaf check passes on the final layout and fails on damaged copies of it
signoff-clock-leaves-bad-inputs:
	tests/clock/leaf_bad.sh $(BUILD)/final.odb $(BUILD)/final.spef

# Gating checks of every clock gate at 8.0 ns at both corners: the base on its own extraction (the ECO's round
# 0, which the parasitics step holds equal to the sign-off's), the 125 MHz revision on its last round's, and the
# base at 3.0 ns, where the check must fail
GATING_CHECKS = GATING_ODB=$(1) GATING_SPEF_SLOW=$(2)/eco_slow.spef GATING_SPEF_FAST=$(2)/eco_fast.spef \
  GATING_REPORT=$(3) PERIOD=$(4) $(OPENROAD) scripts/gating_checks.tcl
signoff-gating-checks: eco
	$(call GATING_CHECKS,$(BUILD)/final.odb,$(ECO_BUILD)/round0,$(BUILD)/reports/gating_checks_8.0.txt,8.0) \
	  > $(BUILD)/logs/gating_checks.log 2>&1 || { tail -20 $(BUILD)/logs/gating_checks.log; exit 1; }
	@tail -1 $(BUILD)/logs/gating_checks.log

signoff-eco-gating-checks: eco
	$(call GATING_CHECKS,$(ECO_BUILD)/final.odb,$(ECO_LAST),$(ECO_BUILD)/reports/gating_checks_8.0.txt,8.0) \
	  > $(ECO_BUILD)/logs/gating_checks.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gating_checks.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gating_checks.log

signoff-gating-checks-bad-inputs: eco
	@if $(call GATING_CHECKS,$(BUILD)/final.odb,$(ECO_BUILD)/round0,$(BUILD)/reports/gating_checks_3.0.txt,3.0) \
	  > $(BUILD)/logs/gating_checks_3.0.log 2>&1; then echo "FAIL gating checks passed at 3.0 ns"; exit 1; fi
	@grep -q "gating checks missed" $(BUILD)/logs/gating_checks_3.0.log || { tail -5 $(BUILD)/logs/gating_checks_3.0.log; exit 1; }
	@echo "PASS gating checks fail at 3.0 ns: $$(grep -c 'setup_slow slack' $(BUILD)/logs/gating_checks_3.0.log) gates miss setup at the slow corner"

# The ECO's work list, from the parasitics that the sign-off run extracted
signoff-endpoints:
	BUILD=$(BUILD) SIGNOFF_DIR=build/signoff/demura $(OPENROAD) scripts/eco_endpoints.tcl

# The ECO judged its rounds with its own extraction: it must equal sign-off's on both final layouts
signoff-parasitics:
	scripts/same_spef.sh $(ECO_BUILD)/round0/eco.spef build/signoff/demura/parasitics/typ_1p20V_25C.spef
	scripts/same_spef.sh $(ECO_BUILD)/final.spef build/signoff/demura_eco/parasitics/typ_1p20V_25C.spef

# The workload's premise checks fail on a short stream, in the benches that the sign-off built
signoff-premise:
	tests/bench/premise.sh build/signoff/demura/bench/obj/bench

# SRAM access power from the workload's counts, and the total corrected with it, held to each power goal
MACRO_POWER := python3 scripts/macro_power.py --pending signoff/pending
signoff-macro-power:
	$(MACRO_POWER) build/signoff/demura --config signoff/demura.toml

signoff-eco-macro-power:
	$(MACRO_POWER) build/signoff/demura_eco --config signoff/demura_eco.toml

# The macro power check on damaged copies of the base's sign-off output must fail
signoff-macro-power-bad-inputs:
	tests/power/bad_inputs.sh build/signoff/demura signoff/demura.toml

# Power with the knot stream held off, a sign-off power run of its own per revision (not part of make signoff)
HELD_REVISIONS := demura demura_eco
HELD_JOBS ?= 3
.PHONY: power-held
power-held: $(addprefix power-held-,$(HELD_REVISIONS))

power-held-%:
	python3 scripts/held_config.py signoff/$*.toml build/power_held
	signoff run build/power_held/$*_held.toml --only power -j $(HELD_JOBS) --out build/power_held/$*
	$(MACRO_POWER) build/power_held/$* --config build/power_held/$*_held.toml --report | tee build/power_held/$*/macro_power.txt

# CI: each step runs even when an earlier one failed, and its result is a line of ci.txt
CI_STEPS := model fourstate reset-test restart-test restart-test-control gate-proofs bench premise macro-power-bad-inputs eco-config place early floorplan
ci:
	@mkdir -p $(BUILD); : > $(BUILD)/ci.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then result=passed; else result=failed; fi; \
	  echo "$$step $$result" | tee -a $(BUILD)/ci.txt; \
	done
	@! grep -q failed $(BUILD)/ci.txt

ci-model: model

ci-reset-test: reset-test

ci-restart-test: restart-test

ci-restart-test-control: restart-test-control

ci-gate-proofs: gate-proofs

# The premise checks on the bench that ci-bench built, and the macro power check on its own test case
ci-premise:
	tests/bench/premise.sh build/signoff_bench/bench/obj/bench

ci-macro-power-bad-inputs:
	tests/power/bad_inputs.sh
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

# Estimate of the workload power of one stage's database at the typical corner, for ranking clock trees
# before routing: POWER_STAGE names the database (5_cts with placement parasitics, 6_grt with the global
# route's), POWER_ACTIVITY the activity of a sign-off run's workload simulation
POWER_STAGE ?= 6_grt
POWER_ACTIVITY ?= build/signoff/demura/activity/activity.tcl
.PHONY: clock-power
clock-power:
	PERIOD=8.2815 POWER_ODB=$(BUILD)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_PARASITICS=$(if $(filter 5_cts,$(POWER_STAGE)),placement,global_routing) \
	  POWER_REPORT=$(BUILD)/reports/$(POWER_STAGE)_power.txt $(OPENROAD) flow/clock_power.tcl \
	  > $(BUILD)/logs/$(POWER_STAGE)_power.log 2>&1 || { tail -20 $(BUILD)/logs/$(POWER_STAGE)_power.log; exit 1; }
	@cat $(BUILD)/reports/$(POWER_STAGE)_power.txt

# Estimate of the port registers' clock spread on one stage's database before routing, for ranking clock
# trees beside the power estimate (POWER_STAGE and POWER_ODB pick the database; placement parasitics)
.PHONY: port-skew-estimate
port-skew-estimate:
	PERIOD=8.2815 PORT_SKEW_ODB=$(POWER_ODB) PORT_SKEW_REPORT=$(BUILD)/reports/$(POWER_STAGE)_port_skew.txt \
	  $(OPENROAD) flow/port_skew_estimate.tcl > $(LOGS)/$(POWER_STAGE)_port_skew.log 2>&1 \
	  || { tail -20 $(LOGS)/$(POWER_STAGE)_port_skew.log; exit 1; }
	@cat $(BUILD)/reports/$(POWER_STAGE)_port_skew.txt

# Workload power estimate of one stage's database before routing, with the activity of a gate-level run of the
# synthesized netlist on the testbench's workload window. POWER_STAGE picks the database and its parasitics
# (5_cts placement, 6_grt global route; 4_place has no clock tree and reads far high); POWER_SPEF reads an
# extraction instead. POWER_NETLIST, POWER_ODB and POWER_ESTIMATE (the output folder) may name another build;
# POWER_PERIOD is 8.2815 or 8.0.
POWER_PERIOD ?= 8.2815
POWER_NETLIST ?= $(BUILD)/1_synth.v
POWER_ODB ?= $(BUILD)/$(POWER_STAGE).odb
POWER_SPEF ?=
POWER_CONFIG ?= $(if $(filter 8.0 8,$(POWER_PERIOD)),signoff/demura_eco.toml,signoff/demura.toml)
POWER_ESTIMATE ?= $(BUILD)/power_estimate
POWER_THREADS ?= 4
POWER_WORKLOAD := $(POWER_ESTIMATE)/activity_$(POWER_PERIOD)
POWER_RESULT := $(POWER_ESTIMATE)/$(POWER_STAGE)_$(POWER_PERIOD)
.PHONY: power-activity power-estimate power-estimate-bad
power-activity: $(POWER_WORKLOAD)/activity.tcl

$(POWER_WORKLOAD)/activity.tcl: $(POWER_NETLIST) tb/demura_tb.sv flow/workload_main.cpp flow/workload_activity.sh \
  scripts/saif_activity.py
	THREADS=$(POWER_THREADS) flow/workload_activity.sh $(POWER_NETLIST) $(POWER_PERIOD) $(POWER_WORKLOAD) $(POWER_ESTIMATE)/sim

power-estimate: $(POWER_WORKLOAD)/activity.tcl
	rm -rf $(POWER_RESULT)
	mkdir -p $(POWER_RESULT)/power
	PERIOD=$(POWER_PERIOD) POWER_ODB=$(POWER_ODB) POWER_ACTIVITY=$(POWER_WORKLOAD)/activity.tcl POWER_OUT=$(POWER_RESULT) \
	  POWER_PARASITICS=$(or $(POWER_SPEF),$(if $(filter 4_place 5_cts,$(POWER_STAGE)),placement,global_routing)) \
	  openroad -exit -no_init -threads $(POWER_THREADS) flow/power_estimate.tcl > $(POWER_RESULT)/estimate.log 2>&1 \
	  || { tail -25 $(POWER_RESULT)/estimate.log; exit 1; }
	ln -sfn $(abspath $(POWER_WORKLOAD)) $(POWER_RESULT)/activity
	ln -sfn $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(POWER_RESULT)/power/macro0.lib
	ln -sfn $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib $(POWER_RESULT)/power/macro1.lib
	$(MACRO_POWER) $(POWER_RESULT) --config $(POWER_CONFIG) --report > $(POWER_RESULT)/macro_power.txt \
	  || { cat $(POWER_RESULT)/macro_power.txt; exit 1; }
	@cat $(POWER_RESULT)/estimate.txt
	@grep -E '^(FIGURE (computed_macro|corrected)_power_mw|REPORT)' $(POWER_RESULT)/macro_power.txt

# The estimate on bad inputs, with the database and activity of the settings above at 8.2815 ns
power-estimate-bad:
	$(MAKE) power-activity POWER_PERIOD=8.2815
	tests/power/estimate_bad.sh $(POWER_ODB) $(POWER_NETLIST) $(POWER_ESTIMATE) $(POWER_ESTIMATE)/bad
