# Floorplan, power grid and placement
# Each stage logs to $(LOGS) and appends its run time to $(STAGE_TIMES).

STAGE_TIMES := $(BUILD)/reports/stage_times.txt
# CPU list for taskset, such as 0-5; empty runs unpinned
FLOW_CPUS ?=
PINNED := $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
OPENROAD_PYTHON := openroad -python -exit

# stage name, log name, command
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	if ! $(PINNED) $(3) > $(LOGS)/$(2).log 2>&1; then tail -20 $(LOGS)/$(2).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_TIMES)
endef

PHYSICAL_SCRIPTS := flow/stages.mk flow/common.tcl flow/config.mk
PHYSICAL_SETTINGS := PERIOD=$(PERIOD) THREADS=$(THREADS) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

# Stages follow the contents of their inputs through stamps, not file dates
$(eval $(call stamp_rule,floorplan,$(SYNTH_NETLIST) $(PHYSICAL_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/floorplan.py,$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,pdn,$(BUILD)/2_floorplan.odb $(PHYSICAL_SCRIPTS) flow/pdn.tcl scripts/check_floorplan.py,$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,place,$(BUILD)/3_pdn.odb $(PHYSICAL_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/layout_image.py $(SDC_FILES),$(PHYSICAL_SETTINGS)))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@rm -f $(STAGE_TIMES)
	$(call run_stage,floorplan,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call run_stage,macros_pins,2_2_floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,3_pdn,$(OPENROAD) flow/pdn.tcl)
	$(call run_stage,pdn_check,3_check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py --stage pdn --odb $@)

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call run_stage,place,4_place,$(OPENROAD) flow/place.tcl)
	$(call check_sdc,$(LOGS)/4_place.log)
	$(call run_stage,picture,4_picture,klayout -zz -r flow/layout_image.py)

.PHONY: floorplan pdn
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
