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

PHYSICAL_SCRIPTS := flow/stages.mk flow/common.tcl flow/config.mk flow/rc_fitted.tcl flow/lef_cuts.tcl
PHYSICAL_SETTINGS := PERIOD=$(PERIOD) THREADS=$(FLOW_THREADS) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

# Stages follow the contents of their inputs through stamps, not file dates
$(eval $(call stamp_rule,floorplan,$(SYNTH_NETLIST) $(PHYSICAL_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/floorplan.py,$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,pdn,$(BUILD)/2_floorplan.odb $(PHYSICAL_SCRIPTS) flow/pdn.tcl scripts/check_floorplan.py,$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,place,$(BUILD)/3_pdn.odb $(PHYSICAL_SCRIPTS) flow/place.tcl flow/spares.tcl flow/report_stages.tcl flow/scan_stitch.tcl flow/layout_image.py $(SDC_FILES),$(PHYSICAL_SETTINGS)))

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

# Clock tree, routing and finish
$(eval $(call stamp_rule,cts,$(BUILD)/4_place.odb $(PHYSICAL_SCRIPTS) flow/cts.tcl flow/clock_leaves.tcl flow/stage_procs.tcl $(SDC_FILES),$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,grt,$(BUILD)/5_cts.odb $(PHYSICAL_SCRIPTS) flow/route.tcl flow/stage_procs.tcl $(SDC_FILES),$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,route,$(BUILD)/6_grt.odb $(PHYSICAL_SCRIPTS) flow/detail_route.tcl $(SDC_FILES),$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,finish,$(BUILD)/7_route.odb $(PHYSICAL_SCRIPTS) flow/finish.tcl flow/clock_leaves.tcl flow/spares.tcl flow/stage_procs.tcl $(SDC_FILES),$(PHYSICAL_SETTINGS)))
$(eval $(call stamp_rule,gds,$(BUILD)/final.odb flow/gds.py flow/config.mk,))

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,5_cts,$(OPENROAD) flow/cts.tcl)
	$(call check_sdc,$(LOGS)/5_cts.log)

$(BUILD)/6_grt.odb: $(STAMPS)/grt
	$(call run_stage,grt,6_grt,$(OPENROAD) flow/route.tcl)
	$(call check_sdc,$(LOGS)/6_grt.log)

$(BUILD)/7_route.odb: $(STAMPS)/route
	$(call run_stage,route,7_route,$(OPENROAD) flow/detail_route.tcl)

# final.def is written with final.odb
$(BUILD)/final.odb: $(STAMPS)/finish
	$(call run_stage,finish,8_finish,$(OPENROAD) flow/finish.tcl)
	$(call check_sdc,$(LOGS)/8_finish.log)

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call run_stage,gds,9_gds,klayout -zz -r flow/gds.py)

.PHONY: cts grt route finish gds
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
