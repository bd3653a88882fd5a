SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 4
export THREADS
export TMPDIR := /tmp

include flow/common/platform.mk

export MACRO_LEF_FILES = $(LEF_DIR)/fakeregfile_128x64.lef
export MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib

.PHONY: all bank-place ci-bank model FORCE
all: bank-place

# bank partition

BANK_DIR ?= build/fqs_bank
BANK_UNITS = fqs_bank fqs_bank_input fqs_state_pipe fqs_ring_ctrl fqs_head_buffer fqs_bank_output fqs_sram fqs_clock_gate
BANK_RTL_FILES ?= $(addprefix rtl/,$(addsuffix .sv,$(BANK_UNITS)))
BANK_PARAMETERS ?=
BANK_PERIOD_PS = 1176

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = PYTHONPATH=flow/fqs_bank openroad -no_splash -exit -threads $(THREADS) -python
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

stamp = STAMP_TEXT='$(strip $(2)) $(TOOL_VERSIONS)' flow/common/stamp.sh $(BANK_DIR)/stamp/$(1) $(3)

$(BANK_DIR)/stamp/synth: FORCE
	@$(call stamp,synth,$(BANK_PARAMETERS) $(VT_FLAVOURS) $(DONT_USE_CELLS) $(BANK_PERIOD_PS),\
	  $(BANK_RTL_FILES) flow/common/synth.tcl flow/common/platform.mk)

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/stamp/synth
	DESIGN=fqs_bank RTL_FILES="$(BANK_RTL_FILES)" SYNTH_PARAMETERS="$(BANK_PARAMETERS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" CLOCK_PERIOD_PS=$(BANK_PERIOD_PS) SYNTH_NETLIST=$@ \
	  yosys -c flow/common/synth.tcl > $(BANK_DIR)/1_synth.log 2>&1

BANK_CONSTRAINTS ?= constraints/fqs_bank
BANK_SDC = $(BANK_CONSTRAINTS)/func.sdc
export BANK_SDC

$(BANK_DIR)/stamp/floorplan: FORCE
	@$(call stamp,floorplan,$(VT_FLAVOURS),flow/fqs_bank/floorplan.py flow/fqs_bank/scan.py flow/common/platform.tcl)

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/1_synth.v $(BANK_DIR)/stamp/floorplan
	NETLIST=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/fqs_bank/floorplan.py > $(BANK_DIR)/2_floorplan.log 2>&1

$(BANK_DIR)/stamp/pins: FORCE
	@$(call stamp,pins,,flow/fqs_bank/pins.py)

$(BANK_DIR)/3_pins.odb: $(BANK_DIR)/2_floorplan.odb $(BANK_DIR)/stamp/pins
	INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/fqs_bank/pins.py > $(BANK_DIR)/3_pins.log 2>&1

$(BANK_DIR)/stamp/pdn: FORCE
	@$(call stamp,pdn,,flow/fqs_bank/pdn.tcl)

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/3_pins.odb $(BANK_DIR)/stamp/pdn
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/pdn.tcl > $(BANK_DIR)/3_pdn.log 2>&1

$(BANK_DIR)/stamp/global_place: FORCE
	@$(call stamp,global_place,,flow/fqs_bank/global_place.tcl flow/common/platform.tcl $(BANK_SDC))

$(BANK_DIR)/4_1_global_place.odb: $(BANK_DIR)/3_pdn.odb $(BANK_DIR)/stamp/global_place
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/global_place.tcl > $(BANK_DIR)/4_1_global_place.log 2>&1

$(BANK_DIR)/4_2_scan.odb: $(BANK_DIR)/4_1_global_place.odb $(BANK_DIR)/stamp/floorplan
	INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/fqs_bank/scan.py stitch > $(BANK_DIR)/4_2_scan.log 2>&1

$(BANK_DIR)/stamp/place: FORCE
	@$(call stamp,place,,flow/fqs_bank/place.tcl flow/common/platform.tcl $(BANK_SDC))

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/4_2_scan.odb $(BANK_DIR)/stamp/place
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/place.tcl > $(BANK_DIR)/4_place.log 2>&1

$(BANK_DIR)/stamp/cts: FORCE
	@$(call stamp,cts,,flow/fqs_bank/cts.tcl $(BANK_SDC))

$(BANK_DIR)/5_1_cts.odb: $(BANK_DIR)/4_place.odb $(BANK_DIR)/stamp/cts
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/cts.tcl > $(BANK_DIR)/5_1_cts.log 2>&1

$(BANK_DIR)/stamp/grt: FORCE
	@$(call stamp,grt,,flow/fqs_bank/grt.tcl $(BANK_SDC))

# global route and the repair on its routes
$(BANK_DIR)/5_1_grt.odb: $(BANK_DIR)/5_1_cts.odb $(BANK_DIR)/stamp/grt
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/grt.tcl > $(BANK_DIR)/5_1_grt.log 2>&1

# The detailed router's result depends on its thread count, so the route and ECO stages run at a count of
# their own, whatever THREADS the rest of the flow uses.
BANK_ROUTE_THREADS ?= 12
BANK_ROUTE_OPENROAD = THREADS=$(BANK_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(BANK_ROUTE_THREADS)

$(BANK_DIR)/stamp/route: FORCE
	@$(call stamp,route,$(BANK_ROUTE_THREADS),flow/fqs_bank/route.tcl)

$(BANK_DIR)/5_2_route.odb: $(BANK_DIR)/5_1_grt.odb $(BANK_DIR)/stamp/route
	INPUT=$< OUTPUT=$@ $(BANK_ROUTE_OPENROAD) flow/fqs_bank/route.tcl > $(BANK_DIR)/5_2_route.log 2>&1

$(BANK_DIR)/stamp/eco: FORCE
	@$(call stamp,eco,$(BANK_ROUTE_THREADS),flow/fqs_bank/eco.tcl eco/far_loads.tcl flow/fqs_bank/extract.tcl flow/common/platform.tcl $(BANK_SDC))

# slew repair on the extracted wires, and the router's markers routed again; then a second pass on the
# extraction of the first pass's route, which writes its input unchanged when nothing is left to repair
$(BANK_DIR)/5_3_eco.odb: $(BANK_DIR)/5_2_route.odb $(BANK_DIR)/stamp/eco
	INPUT=$< OUTPUT=$(BANK_DIR)/5_2_route.spef $(OPENROAD) flow/fqs_bank/extract.tcl > $(BANK_DIR)/5_2_extract.log 2>&1
	ECO_PASS=1 ECO_NAME=5_3_eco INPUT=$< OUTPUT=$@ SPEF=$(BANK_DIR)/5_2_route.spef DRC_REPORT=$(BANK_DIR)/route_drc.rpt \
	  $(BANK_ROUTE_OPENROAD) flow/fqs_bank/eco.tcl > $(BANK_DIR)/5_3_eco.log 2>&1

$(BANK_DIR)/5_4_eco.odb: $(BANK_DIR)/5_3_eco.odb $(BANK_DIR)/stamp/eco
	INPUT=$< OUTPUT=$(BANK_DIR)/5_3_eco.spef $(OPENROAD) flow/fqs_bank/extract.tcl > $(BANK_DIR)/5_3_extract.log 2>&1
	ECO_PASS=2 ECO_NAME=5_4_eco INPUT=$< OUTPUT=$@ SPEF=$(BANK_DIR)/5_3_eco.spef DRC_REPORT=$(BANK_DIR)/5_3_eco_drc.rpt \
	  $(BANK_ROUTE_OPENROAD) flow/fqs_bank/eco.tcl > $(BANK_DIR)/5_4_eco.log 2>&1

$(BANK_DIR)/stamp/finish: FORCE
	@$(call stamp,finish,,flow/fqs_bank/finish.tcl $(BANK_SDC))

# fill and the hand-off netlist, DEF and parasitics beside the database
$(BANK_DIR)/6_final.odb: $(BANK_DIR)/5_4_eco.odb $(BANK_DIR)/stamp/finish
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/finish.tcl > $(BANK_DIR)/6_final.log 2>&1

BANK_GDS_FILES = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# the GDS merge writes its date into the file, so a GDS written again is a new GDS to sign-off: the script
# comes in through a content stamp, since a new checkout gives every file a new date
$(BANK_DIR)/stamp/gds: FORCE
	@$(call stamp,gds,,flow/fqs_bank/gds.py)

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb $(BANK_DIR)/stamp/gds
	CELL_GDS_FILES="$(BANK_GDS_FILES)" $(PYTHON_EXE) flow/fqs_bank/gds.py $(BANK_DIR)/6_final.def $@ \
	  > $(BANK_DIR)/6_final_gds.log 2>&1

$(BANK_DIR)/stamp/checks: FORCE
	@$(call stamp,checks,,flow/common/checks.tcl $(BANK_CONSTRAINTS)/func.sdc $(BANK_CONSTRAINTS)/shift.sdc)

# each mode's constraints on the globally placed database
# a constraint that matches nothing is only a warning of the timer, so its log is searched for one
$(BANK_DIR)/ci_checks.txt: $(BANK_DIR)/4_2_scan.odb $(BANK_DIR)/stamp/checks
	for mode in func shift; do \
	  log=$(BANK_DIR)/ci_$$mode.log; \
	  INPUT=$< SDC=$(BANK_CONSTRAINTS)/$$mode.sdc $(OPENROAD) -log $$log flow/common/checks.tcl > /dev/null \
	    || { grep '^check:' $$log; exit 1; }; \
	  if grep -E 'WARNING STA-[0-9]+\].* not found' $$log; then \
	    echo "check: FAIL a constraint of mode $$mode matches nothing"; exit 1; \
	  fi; \
	done
	grep -h '^check:' $(BANK_DIR)/ci_func.log $(BANK_DIR)/ci_shift.log > $@

# pictures of the placed and the routed partition, from their DEF
runs/fqs_bank_place.png: $(BANK_DIR)/4_place.odb flow/fqs_bank/picture.py
	$(PYTHON_EXE) flow/fqs_bank/picture.py $(BANK_DIR)/4_place.def $@

runs/fqs_bank_route.png: $(BANK_DIR)/6_final.odb flow/fqs_bank/picture.py
	$(PYTHON_EXE) flow/fqs_bank/picture.py $(BANK_DIR)/6_final.def $@

.PHONY: synth floorplan pins pdn place bank-picture bank-cts bank-grt bank-route bank-eco bank-final bank-route-picture
synth: $(BANK_DIR)/1_synth.v
floorplan: $(BANK_DIR)/2_floorplan.odb
pins: $(BANK_DIR)/3_pins.odb
pdn: $(BANK_DIR)/3_pdn.odb
place: $(BANK_DIR)/4_place.odb
bank-place: $(BANK_DIR)/4_place.odb
bank-picture: runs/fqs_bank_place.png
bank-cts: $(BANK_DIR)/5_1_cts.odb
bank-grt: $(BANK_DIR)/5_1_grt.odb
bank-route: $(BANK_DIR)/5_2_route.odb
bank-eco: $(BANK_DIR)/5_4_eco.odb
bank-final: $(BANK_DIR)/6_final.gds
bank-route-picture: runs/fqs_bank_route.png

ci-bank: $(BANK_DIR)/ci_checks.txt
	cat $<

# top level, written with the top's flow
-include flow/fqs.mk
-include flow/checks.mk
-include flow/rev2.mk flow/views.mk

model:
	if [ -f model/Makefile ]; then $(MAKE) -C model; fi

# proofs of the surviving mutants of both draws (runs/mutants.rst)
FORMAL_DIR ?= build/formal
.PHONY: formal-mutants
formal-mutants:
	for mutant in state_read s2_gate s1_gate; do python3 formal/mutant.py $$mutant $(FORMAL_DIR)/$$mutant; done
	FORMAL_BUILD=$(FORMAL_DIR) sby -f -j 3 --prefix $(FORMAL_DIR)/proof formal/mutants.sby
	yosys -q -l $(FORMAL_DIR)/ring_idle.log formal/ring_idle.ys

# sign-off of both levels from a clean checkout: each level to GDS, the command on each, then the
# project's own checks; every part runs, and the target fails at the end if any part failed
SIGNOFF_JOBS ?= 8
SIGNOFF_BANK ?= build/signoff/fqs_bank
SIGNOFF_TOP ?= build/signoff/fqs

signoff_verdict = signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(2).log; \
	tail -n 1 $(2).log | grep -q '^SIGNOFF PASS'

.PHONY: signoff signoff-run top-route-picture
top-route-picture: runs/fqs_route.png

signoff:
	$(MAKE) bank-final bank-route-picture
	$(MAKE) top-views
	$(MAKE) top-final top-route-picture
	$(MAKE) rev2
	$(MAKE) signoff-run
	$(MAKE) handoff-views

signoff-run:
	@mkdir -p build/signoff; failed=""; \
	{ $(call signoff_verdict,signoff/fqs_bank.toml,$(SIGNOFF_BANK)); } || failed="$$failed fqs_bank"; \
	{ $(call signoff_verdict,signoff/fqs.toml,$(SIGNOFF_TOP)); } || failed="$$failed fqs"; \
	$(MAKE) signoff-rev2 || failed="$$failed fqs_rev2"; \
	$(MAKE) own-checks SIGNOFF_BANK=$(SIGNOFF_BANK) SIGNOFF_TOP=$(SIGNOFF_TOP) || failed="$$failed own-checks"; \
	$(MAKE) rev2-checks || failed="$$failed rev2-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: fqs_bank, fqs and fqs_rev2 SIGNOFF PASS, own checks pass"

# the CI checks, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci.sh
