# second revision of the top: a scripted ECO on the routed first revision, which cedes the reserved
# east strip; the first revision's RTL and scripts are used as they are

REV1_DIR ?= $(TOP_DIR)
REV2_DIR ?= build/fqs_rev2
REV2_BASE ?= $(REV1_DIR)/6_final.odb
REV2_BASE_SPEF ?= $(REV1_DIR)/6_final.spef
# buffers that each repair may add, in percent of the top's cells
ECO_BUFFER_PERCENT ?= 5
REV2_ROUTE_ITERATIONS ?= $(TOP_ROUTE_ITERATIONS)
SIGNOFF_REV2 ?= build/signoff/fqs_rev2

OPENROAD_REV2_PYTHON = openroad -no_splash -exit -threads $(THREADS) -python

rev2_stamp = STAMP_TEXT='$(strip $(2)) $(TOOL_VERSIONS)' flow/common/stamp.sh $(REV2_DIR)/stamp/$(1) $(3)

.PHONY: rev2 rev2-checks rev2-checks-selftest signoff-rev2

# the finish of the first revision writes its parasitics beside its database
$(REV2_BASE_SPEF): $(REV2_BASE)
	test -f $@

$(REV2_DIR)/stamp/cede: FORCE
	@$(call rev2_stamp,cede,,eco/cede_strip.py)

# outline, grid, rows and tracks cut at the new edge, east pins moved, wires past the edge removed
$(REV2_DIR)/5_1_cede.odb: $(REV2_BASE) $(REV2_DIR)/stamp/cede
	INPUT=$< OUTPUT=$@ $(OPENROAD_REV2_PYTHON) eco/cede_strip.py > $(REV2_DIR)/5_1_cede.log 2>&1

$(REV2_DIR)/stamp/repair: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,repair,$(ECO_BUFFER_PERCENT) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_PARTITION_HOLD_MARGIN),eco/repair.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# buffering and sizing on the first revision's parasitics, then the global routes of the changed nets
$(REV2_DIR)/5_2_repair.odb: $(REV2_DIR)/5_1_cede.odb $(REV2_BASE_SPEF) $(REV2_DIR)/stamp/repair
	$(TOP_ENV) $(TOP_LATE_ENV) INPUT=$< OUTPUT=$@ SPEF=$(REV2_BASE_SPEF) ECO_BUFFER_PERCENT=$(ECO_BUFFER_PERCENT) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_PARTITION_HOLD_MARGIN=$(TOP_ECO_PARTITION_HOLD_MARGIN) ECO_DELAY_CLOCK_PINS= ECO_CLOCK_REPAIR=0 \
	  $(OPENROAD) eco/repair.tcl > $(REV2_DIR)/5_2_repair.log 2>&1

$(REV2_DIR)/stamp/route: FORCE
	@$(call rev2_stamp,route,$(REV2_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS),flow/fqs/route.tcl flow/fqs/route.sh eco/unwire.py)

# detailed route of the nets without wires, with the flow's own script at the top route's pinned thread count
$(REV2_DIR)/5_3_route.odb: $(REV2_DIR)/5_2_repair.odb $(REV2_DIR)/stamp/route
	ROUTE_ITERATIONS=$(REV2_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(REV2_DIR)/5_3_route.log 2>&1

# threshold swaps on the route's extracted wires, with the first revision's script and margins; the
# clock tree is not on any data path, so it stays as the first revision left it
$(REV2_DIR)/5_3_route.spef: $(REV2_DIR)/5_3_route.odb $(TOP_DIR)/stamp/extract
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/extract.tcl > $(REV2_DIR)/5_3_extract.log 2>&1

$(REV2_DIR)/stamp/swap: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,swap,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(REV2_SWAP1_SLVT),eco/vt_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))
$(REV2_DIR)/stamp/swap2: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,swap2,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_SWAP_SLVT),eco/vt_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(REV2_DIR)/5_4_swap.odb: $(REV2_DIR)/5_3_route.odb $(REV2_DIR)/5_3_route.spef $(REV2_DIR)/stamp/swap
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(REV2_DIR)/5_3_route.spef $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(REV2_SWAP1_SLVT) \
	  $(OPENROAD) eco/vt_swap.tcl > $(REV2_DIR)/5_4_swap.log 2>&1

$(REV2_DIR)/stamp/finish: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,finish,$(REV2_ROUND2),flow/fqs/finish.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# the closing ECO round of the first revision (eco/repair2.tcl, without named edits) on the second
# revision's swapped layout and its own extraction: nets near the new east edge route longer after the cut
# than the repair's estimates (on the sixth pass, _11670_ from 53 to 138 um, -68.8 ps at SS; runs/fqs_rev2.rst),
# so sizing, buffering and hold repair are judged once more on the extracted wires, and the touched nets are
# routed again. 1: the finish follows that round; 0: it follows the first swaps. Built on the first
# revision's port swaps, the second revision without the round leaves one pin over its slew limit at SS
# (wire18154/A, 324.7 ps against 320 ps), on the 112 um of wire from the input port bar_bucket[4] to its
# first buffer, which no threshold swap cures, and sign-off's electrical check fails on it; so the round is on.
REV2_ROUND2 ?= 1
# the SL step of the swaps (TOP_SWAP_SLVT) goes to the last swap stage, as in the first revision
REV2_SWAP1_SLVT = $(if $(filter 1,$(REV2_ROUND2)),0,$(TOP_SWAP_SLVT))
$(REV2_DIR)/stamp/eco2: FORCE | $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT)
	@$(call rev2_stamp,eco2,$(ECO_BUFFER_PERCENT) $(TOP_ECO_PARTITION_HOLD_MARGIN) $(TOP_ECO2_WIRE_RC) $(TOP_ECO2_SLEW_MARGIN) $(TOP_ECO2_SETUP_MARGIN) $(TOP_ECO2_HOLD_MARGIN),eco/repair2.tcl eco/rev2_closing_edits.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT))

$(REV2_DIR)/5_5_repair.odb: $(REV2_DIR)/5_4_swap.odb $(REV2_DIR)/5_3_route.spef $(REV2_DIR)/stamp/eco2
	$(TOP_ENV) $(TOP_LATE_ENV) MACRO_TT_LIB_FILES="$(BANK_LIB_TT)" TT_LIB_FILES="$(call corner_libs,TT) $(call slvt_libs,TT)" \
	  ECO_BUFFER_PERCENT=$(ECO_BUFFER_PERCENT) ECO_PARTITION_HOLD_MARGIN=$(TOP_ECO_PARTITION_HOLD_MARGIN) \
	  ECO2_EDITS=eco/rev2_closing_edits.tcl ECO2_WIRE_RC='$(TOP_ECO2_WIRE_RC)' ECO2_SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) \
	  ECO2_SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN) ECO2_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) ECO2_CLOCK_BALANCE=$(TOP_ECO2_CLOCK_BALANCE) \
	  INPUT=$< OUTPUT=$@ SPEF=$(REV2_DIR)/5_3_route.spef $(OPENROAD) eco/repair2.tcl > $(REV2_DIR)/5_5_repair.log 2>&1

$(REV2_DIR)/5_5_eco.odb: $(REV2_DIR)/5_5_repair.odb $(REV2_DIR)/stamp/route
	ROUTE_ITERATIONS=$(REV2_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(REV2_DIR)/5_5_eco.log 2>&1

$(REV2_DIR)/5_5_eco.spef: $(REV2_DIR)/5_5_eco.odb $(TOP_DIR)/stamp/extract
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/extract.tcl > $(REV2_DIR)/5_5_extract.log 2>&1

$(REV2_DIR)/5_6_swap.odb: $(REV2_DIR)/5_5_eco.odb $(REV2_DIR)/5_5_eco.spef $(REV2_DIR)/stamp/swap2
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(REV2_DIR)/5_5_eco.spef $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP_SLVT) \
	  $(OPENROAD) eco/vt_swap.tcl > $(REV2_DIR)/5_6_swap.log 2>&1

ifeq ($(REV2_ROUND2),1)
REV2_PORT_INPUT = $(REV2_DIR)/5_6_swap
REV2_PORT_SPEF = $(REV2_DIR)/5_5_eco.spef
else
REV2_PORT_INPUT = $(REV2_DIR)/5_4_swap
REV2_PORT_SPEF = $(REV2_DIR)/5_3_route.spef
endif

# the first revision's threshold swaps on the paths from the input ports, with its margins (flow/fqs.mk)
$(REV2_DIR)/stamp/ports: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,ports,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_SWAP_SLVT) $(TOP_PORT_SETUP_MARGIN) $(TOP_PORT_PARTITION_MARGIN),eco/port_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(REV2_DIR)/5_7_ports.odb: $(REV2_PORT_INPUT).odb $(REV2_PORT_SPEF) $(REV2_DIR)/stamp/ports
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(REV2_PORT_SPEF) $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP_SLVT) \
	  ECO_PORT_SETUP_MARGIN=$(TOP_PORT_SETUP_MARGIN) ECO_PORT_PARTITION_MARGIN=$(TOP_PORT_PARTITION_MARGIN) \
	  $(OPENROAD) eco/port_swap.tcl > $(REV2_DIR)/5_7_ports.log 2>&1

# the drivers of pins still over their slew limit, one more threshold step at a time (eco/slew_swap.tcl);
# it names a pin that it cannot cure, such as one on a net driven by an input port (runs/fqs_rev2.rst)
$(REV2_DIR)/stamp/slew: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call rev2_stamp,slew,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_SWAP_SLVT),eco/slew_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(REV2_DIR)/5_8_slew.odb: $(REV2_DIR)/5_7_ports.odb $(REV2_PORT_SPEF) $(REV2_DIR)/stamp/slew
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(REV2_PORT_SPEF) $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP_SLVT) \
	  $(OPENROAD) eco/slew_swap.tcl > $(REV2_DIR)/5_8_slew.log 2>&1

REV2_FINISH_INPUT = $(REV2_DIR)/5_8_slew

# fill, netlist, DEF, extraction and timing, with the flow's own script
$(REV2_DIR)/6_final.odb: $(REV2_FINISH_INPUT).odb $(REV2_DIR)/stamp/finish
	$(TOP_ENV) $(TOP_LATE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs/finish.tcl > $(REV2_DIR)/6_final.log 2>&1

$(REV2_DIR)/stamp/gds: FORCE
	@$(call rev2_stamp,gds,,flow/fqs/gds.py)

$(REV2_DIR)/6_final.gds: $(REV2_DIR)/6_final.odb $(REV2_DIR)/stamp/gds $(BANK_GDS)
	$(TOP_ENV) CELL_GDS_FILES="$(TOP_CELL_GDS_FILES)" CELL_LEF_FILES="$(CELL_LEF_FILES) $(SLVT_LEF_FILE)" PARTITION_GDS_FILES="$(BANK_GDS)" \
	  $(PYTHON_EXE) flow/fqs/gds.py $(REV2_DIR)/6_final.def $@ > $(REV2_DIR)/6_final_gds.log 2>&1

# west and south pins unchanged, east pins in order and spacing, moved by the ceded width
$(REV2_DIR)/pins.txt: $(REV2_DIR)/6_final.odb $(REV2_BASE) scripts/compare_pins.py
	$(OPENROAD_REV2_PYTHON) scripts/compare_pins.py $(REV2_BASE) $(REV2_DIR)/6_final.odb 2>&1 | tee $@

# added, removed, moved and resized cells of the top against the first revision
$(REV2_DIR)/changes.txt: $(REV2_DIR)/6_final.odb $(REV2_BASE) scripts/count_changes.py
	$(OPENROAD_REV2_PYTHON) scripts/count_changes.py $(REV2_BASE) $(REV2_DIR)/6_final.odb 2>&1 | tee $@

rev2: $(REV2_DIR)/6_final.gds $(REV2_DIR)/pins.txt $(REV2_DIR)/changes.txt

# the second revision's own measurements; every one runs, and the target fails at the end if one failed
rev2-checks: $(REV2_DIR)/6_final.odb
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	run pins $(OPENROAD_REV2_PYTHON) scripts/compare_pins.py $(REV2_BASE) $(REV2_DIR)/6_final.odb; \
	run changes $(OPENROAD_REV2_PYTHON) scripts/count_changes.py $(REV2_BASE) $(REV2_DIR)/6_final.odb; \
	run utilization $(OPENROAD_REV2_PYTHON) scripts/measure_utilization.py $(REV2_DIR)/6_final.odb; \
	run slvt $(OPENROAD_REV2_PYTHON) scripts/measure_slvt.py $(REV2_DIR)/6_final.odb; \
	if [ -n "$$failed" ]; then echo "rev2-checks: FAIL$$failed"; exit 1; fi; \
	echo "rev2-checks: PASS"

# each comparison on a deliberately bad copy must fail
rev2-checks-selftest: $(REV2_DIR)/6_final.odb
	$(OPENROAD_REV2_PYTHON) scripts/compare_pins.py --selftest $(REV2_BASE) $(REV2_DIR)/6_final.odb
	$(OPENROAD_REV2_PYTHON) scripts/count_changes.py --selftest $(REV2_BASE) $(REV2_DIR)/6_final.odb

signoff-rev2:
	@mkdir -p $(dir $(SIGNOFF_REV2))
	signoff run signoff/fqs_rev2.toml -D base=$(REV1_DIR) -D revision=$(REV2_DIR) --out $(SIGNOFF_REV2) \
	  -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(SIGNOFF_REV2).log
	tail -n 1 $(SIGNOFF_REV2).log | grep -q '^SIGNOFF PASS'
