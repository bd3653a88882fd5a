# the project's own checks, beside signoff

BANK_DIR ?= build/fqs_bank
TOP_DIR ?= build/fqs
CHECKS_DIR = build/checks

# the furthest stage of each level: 6_final before 5_* before 4_place
BANK_CHECK_DB ?= $(lastword $(sort $(wildcard $(BANK_DIR)/[4-6]_*.odb)))
TOP_CHECK_DB ?= $(lastword $(sort $(wildcard $(TOP_DIR)/[4-6]_*.odb)))
SIGNOFF_BANK ?= build/signoff/fqs_bank
SIGNOFF_TOP ?= build/signoff/fqs

OPENROAD_CHECK = openroad -no_splash -exit -threads 4 -python
STA_CHECK = sta -no_init -no_splash -exit -threads 4

.PHONY: own-checks own-checks-selftest flat-timing flat-timing-estimate twins-selftest route-selftest

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@mkdir -p $(CHECKS_DIR); failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run utilization_bank $(OPENROAD_CHECK) scripts/measure_utilization.py $(or $(BANK_CHECK_DB),$(BANK_DIR)/6_final.odb); \
	run utilization_top $(OPENROAD_CHECK) scripts/measure_utilization.py $(or $(TOP_CHECK_DB),$(TOP_DIR)/6_final.odb); \
	run slvt_bank $(OPENROAD_CHECK) scripts/measure_slvt.py $(or $(BANK_CHECK_DB),$(BANK_DIR)/6_final.odb); \
	run slvt_top $(OPENROAD_CHECK) scripts/measure_slvt.py $(or $(TOP_CHECK_DB),$(TOP_DIR)/6_final.odb); \
	run clock $(PYTHON_EXE) scripts/measure_clock.py --bank $(or $(BANK_CHECK_DB),$(BANK_DIR)/6_final.odb) \
	  --top $(or $(TOP_CHECK_DB),$(TOP_DIR)/6_final.odb); \
	run scan_shift $(PYTHON_EXE) scripts/scan_shift.py --bank $(or $(BANK_CHECK_DB),$(BANK_DIR)/6_final.odb) \
	  --top $(or $(TOP_CHECK_DB),$(TOP_DIR)/6_final.odb); \
	run four_state scripts/four_state.sh; \
	for mode in func shift; do for corner in SS FF; do \
	  run flat_$${mode}_$$corner env MODE=$$mode CORNER=$$corner SIGNOFF_TOP=$(SIGNOFF_TOP) SIGNOFF_BANK=$(SIGNOFF_BANK) \
	    $(STA_CHECK) scripts/flat_timing.tcl; \
	done; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

flat-timing:
	status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner SIGNOFF_TOP=$(SIGNOFF_TOP) SIGNOFF_BANK=$(SIGNOFF_BANK) \
	    $(STA_CHECK) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# flat timing on the newest databases without parasitics, as an estimate before a whole sign-off run
# The netlists are written afresh each time, so these targets never start the flow.
write_check_netlists = mkdir -p $(CHECKS_DIR)/flat && \
	INPUT=$(BANK_CHECK_DB) OUTPUT=$(CHECKS_DIR)/flat/fqs_bank.v openroad -no_init -no_splash -exit \
	  scripts/write_netlist.tcl > $(CHECKS_DIR)/flat/fqs_bank.log 2>&1 && \
	INPUT=$(TOP_CHECK_DB) OUTPUT=$(CHECKS_DIR)/flat/fqs.v openroad -no_init -no_splash -exit \
	  scripts/write_netlist.tcl > $(CHECKS_DIR)/flat/fqs.log 2>&1

flat-timing-estimate:
	$(write_check_netlists)
	status=0; for mode in func shift; do for corner in SS FF; do \
	  ESTIMATE=1 MODE=$$mode CORNER=$$corner TOP_NETLIST=$(CHECKS_DIR)/flat/fqs.v BANK_NETLIST=$(CHECKS_DIR)/flat/fqs_bank.v \
	    $(STA_CHECK) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# the threshold-swap stage's comparison of a cell with its other flavour, on good and bad pairs
twins-selftest:
	openroad -no_init -no_splash -exit scripts/twins_selftest.tcl

# the top's route stage on two bad cases, with the router replaced by a stand-in, on the top's routed database
route-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/route_selftest.sh $(TOP_DIR)/5_2_route.odb $(CHECKS_DIR)/route_selftest

# each check on a deliberately bad input must fail
own-checks-selftest: twins-selftest
	$(write_check_netlists)
	$(OPENROAD_CHECK) scripts/measure_utilization.py --selftest $(BANK_CHECK_DB)
	$(OPENROAD_CHECK) scripts/measure_utilization.py --selftest $(TOP_CHECK_DB)
	$(OPENROAD_CHECK) scripts/measure_slvt.py --selftest $(BANK_CHECK_DB)
	$(OPENROAD_CHECK) scripts/measure_slvt.py --selftest $(TOP_CHECK_DB)
	$(PYTHON_EXE) scripts/measure_clock.py --selftest --bank $(BANK_CHECK_DB) --top $(TOP_CHECK_DB)
	$(PYTHON_EXE) scripts/scan_shift.py --selftest --bank $(BANK_CHECK_DB)
	scripts/four_state.sh --selftest
	! ESTIMATE=1 SELFTEST=1 MODE=func CORNER=SS TOP_NETLIST=$(CHECKS_DIR)/flat/fqs.v \
	  BANK_NETLIST=$(CHECKS_DIR)/flat/fqs_bank.v $(STA_CHECK) scripts/flat_timing.tcl
	! SIGNOFF_TOP=$(CHECKS_DIR)/missing MODE=func CORNER=SS $(STA_CHECK) scripts/flat_timing.tcl
