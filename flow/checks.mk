# Project checks beyond sign-off

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECK_THREADS ?= 4
export CHECK_THREADS
RUN_CHECK := scripts/run_check.sh
CHECK_OPENROAD := openroad -threads $(CHECK_THREADS) -no_init -exit
CHECK_STA := sta -threads $(CHECK_THREADS) -no_init -exit
CHECKS := scan xprop flat-timing latency macro-margin slvt outline bist ir-split

.PHONY: check-all $(addprefix check-,$(CHECKS))

# Run every check after both sign-off runs, then fail if any failed
check-all:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) -f $(CHECKS_MK) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-all:$$failed"; exit 1; fi; \
	echo "PASS check-all"

# Scan chain list and shift simulation of each level
check-scan:
	$(RUN_CHECK) scan 10800 python3 scripts/check_scan.py

# Four-state simulation of the RTL, or of the netlists with XPROP_SOURCE=netlist
check-xprop:
	$(RUN_CHECK) xprop 7200 python3 scripts/check_xprop.py

# Flat timing of both levels in every mode at SS and FF
check-flat-timing:
	$(RUN_CHECK) flat_timing 14400 python3 scripts/check_flat_timing.py

# Dequeue latency of every lane, from the bench and the netlists
check-latency:
	$(RUN_CHECK) latency 1800 python3 scripts/check_latency.py

# Setup margin on macro paths; a flow database needs openroad
check-macro-margin:
	$(RUN_CHECK) macro_margin 1800 $(if $(DATABASE),$(CHECK_OPENROAD),$(CHECK_STA)) scripts/check_macro_margin.tcl

# SLVT share of each level
check-slvt:
	$(RUN_CHECK) slvt 900 $(CHECK_OPENROAD) scripts/check_slvt.tcl

# Outline aspects and slice utilization
check-outline:
	$(RUN_CHECK) outline 900 $(CHECK_OPENROAD) scripts/check_outline.tcl

# BIST cycle count and per-macro results from the bench
check-bist:
	$(RUN_CHECK) bist 120 python3 scripts/check_bist.py

# IR drop of both levels together
check-ir-split:
	$(RUN_CHECK) ir_split 120 python3 scripts/check_ir_split.py
