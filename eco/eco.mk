# Timing ECO to 8.0 ns on the routed base database
# Each round reads the previous round's database and parasitics, writes its own
# folder, and is redone when its inputs' contents change. The base's folder is
# only read.
ECO_BUILD := $(BUILD)_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ROUNDS := 1
ECO_LAST := $(ECO_BUILD)/round$(lastword $(ECO_ROUNDS))
ECO_SCRIPTS := eco/eco.mk eco/round.tcl eco/extract.tcl eco/timing.tcl eco/count.py flow/common.tcl flow/config.mk flow/rc_fitted.tcl flow/lef_cuts.tcl flow/spares.tcl $(SDC_FILES)

define eco_stamp_rule
$(ECO_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@$$(STAMP) $$@ $(2) -- THREADS=$(FLOW_THREADS)
endef

# Extraction, timing and count of one round's folder: folder, previous folder
define eco_measure
	EXTRACT_ODB=$(1)/eco.odb EXTRACT_SPEF=$(1)/eco.spef $(OPENROAD) eco/extract.tcl > $(1)/extract.log 2>&1 \
	  || { tail -20 $(1)/extract.log; exit 1; }
	ECO_ODB=$(1)/eco.odb ECO_SPEF_SLOW=$(1)/eco_slow.spef ECO_SPEF_FAST=$(1)/eco_fast.spef ECO_REPORT_DIR=$(1) \
	  $(OPENROAD) eco/timing.tcl > $(1)/timing.log 2>&1 || { tail -20 $(1)/timing.log; exit 1; }
	$(OPENROAD_PYTHON) eco/count.py --base $(BUILD)/final.odb --previous $(2)/eco.odb --round $(1)/eco.odb \
	  --json $(1)/count.json > $(1)/count.txt 2>&1 || { cat $(1)/count.txt; exit 1; }
	@cat $(1)/timing.txt $(1)/count.txt
endef

# The base, extracted as sign-off extracts it
$(eval $(call eco_stamp_rule,round0,$(BUILD)/final.odb $(ECO_SCRIPTS)))
$(ECO_BUILD)/round0/eco.odb: $(ECO_STAMPS)/round0
	@mkdir -p $(@D)
	cp $(BUILD)/final.odb $@
	$(call eco_measure,$(@D),$(@D))

# Rounds: the previous round's database and parasitics, and the round's own changes
define eco_round
$(eval $(call eco_stamp_rule,round$(1),$(ECO_BUILD)/round$(2)/eco.odb eco/round$(1).tcl $(ECO_SCRIPTS)))
$(ECO_BUILD)/round$(1)/eco.odb: $(ECO_STAMPS)/round$(1)
	@mkdir -p $$(@D)
	ECO_INPUT=$(ECO_BUILD)/round$(2)/eco.odb ECO_SPEF_SLOW=$(ECO_BUILD)/round$(2)/eco_slow.spef \
	  ECO_SPEF_FAST=$(ECO_BUILD)/round$(2)/eco_fast.spef ECO_FIXES=eco/round$(1).tcl ECO_ROUND=$(1) \
	  ECO_ROUND_DIR=$$(@D) $(OPENROAD) eco/round.tcl > $$(@D)/round.log 2>&1 || { tail -30 $$(@D)/round.log; exit 1; }
	@cat $$(@D)/round.txt
	$(call eco_measure,$$(@D),$(ECO_BUILD)/round$(2))
	signoff run signoff/demura_eco.toml --only frozen,equiv -j $(THREADS) -D base=$(BUILD) -D eco=$(ECO_BUILD) \
	  -D odb=$$(@D)/eco.odb --out $$(@D)/signoff > $$(@D)/equiv.log 2>&1 || { cat $$(@D)/equiv.log; exit 1; }
	@tail -1 $$(@D)/equiv.log
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

# The last round is the ECO's final database
$(eval $(call eco_stamp_rule,final,$(ECO_LAST)/eco.odb flow/gds.py))
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/final
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	cp $(ECO_LAST)/eco.def $(ECO_BUILD)/final.def
	cp $(ECO_LAST)/eco.spef $(ECO_BUILD)/final.spef
	BUILD=$(ECO_BUILD) klayout -zz -r flow/gds.py > $(ECO_BUILD)/logs/9_gds.log 2>&1
	cp $(ECO_LAST)/eco.odb $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/reports/power_sources.toml: $(ECO_BUILD)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $< $@

# Table of the rounds
$(ECO_BUILD)/rounds.txt: $(ECO_BUILD)/final.odb eco/table.py
	python3 eco/table.py $(ECO_BUILD) $(ECO_ROUNDS) > $@
	@cat $@

.PHONY: eco
eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/power_sources.toml $(ECO_BUILD)/rounds.txt
