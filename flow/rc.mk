# Wire RC fitted to the sign-off's extraction, and the estimates' correlation with it on a routed database
RC_ODB ?= $(BUILD)/final.odb
RC_SIGNOFF ?= build/signoff/demura
RC_SOURCE ?=
RC_OUTPUT ?= flow/rc_fitted.tcl
# A fit written elsewhere, read by rc-correlation beside the committed one
RC_CANDIDATE ?=
RC_WORK := $(BUILD)/rc
RC_THREADS := 4

.PHONY: rc-fit rc-correlation
rc-fit:
	python3 flow/rc_fit.py --odb $(RC_ODB) --signoff $(RC_SIGNOFF) \
	  --work $(RC_WORK)/fit --output $(RC_OUTPUT) --source "$(RC_SOURCE)" --threads $(RC_THREADS)

rc-correlation:
	python3 scripts/rc_correlation.py --odb $(RC_ODB) --signoff $(RC_SIGNOFF) --work $(RC_WORK)/correlation \
	  --output $(RC_WORK)/correlation.rst --threads $(RC_THREADS) $(if $(RC_CANDIDATE),--candidate $(RC_CANDIDATE))
