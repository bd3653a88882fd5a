# top level

TOP_DIR ?= build/fqs
TOP_RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP_PERIOD_PS = 1176
TOP_SYNTH_SCRIPT ?= flow/fqs/synth.tcl
# registers that synthesis keeps as written, one flop a bit (the reset stage's copy for each unit)
TOP_KEEP_REGISTERS = u_reset_sync.unit_rst_n
TOP_SDC = constraints/fqs/func.sdc
export TOP_SDC

# the partition as the top sees it
BANK_VIEWS = $(BANK_DIR)/views
BANK_LEF = $(BANK_VIEWS)/fqs_bank.lef
BANK_LIB = $(BANK_VIEWS)/fqs_bank_ss.lib
BANK_LIB_FF = $(BANK_VIEWS)/fqs_bank_ff.lib
BANK_GDS ?= $(BANK_DIR)/6_final.gds

OPENROAD_TOP_PYTHON = PYTHONPATH=flow/fqs openroad -no_splash -exit -threads $(THREADS) -python

top_stamp = STAMP_TEXT='$(strip $(2)) $(TOOL_VERSIONS)' flow/common/stamp.sh $(TOP_DIR)/stamp/$(1) $(3)

.PHONY: top-synth top-views top-floorplan top-pins top-pdn top-place top-check

$(TOP_DIR)/stamp/synth: FORCE
	@$(call top_stamp,synth,$(VT_FLAVOURS) $(DONT_USE_CELLS) $(TOP_PERIOD_PS) $(TOP_KEEP_REGISTERS),\
	  $(TOP_RTL_FILES) $(TOP_SYNTH_SCRIPT) flow/common/platform.mk)

# the partition stays a black box, so the netlist holds the top's own cells and eight bank instances
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamp/synth
	DESIGN=fqs RTL_FILES="$(TOP_RTL_FILES)" BLACKBOXES=fqs_bank SYNTH_KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_NETLIST=$@ \
	  yosys -c $(TOP_SYNTH_SCRIPT) > $(TOP_DIR)/1_synth.log 2>&1

top-synth: $(TOP_DIR)/1_synth.v

TOP_ENV = MACRO_LEF_FILES="$(BANK_LEF)" MACRO_LIB_FILES="$(BANK_LIB)" MACRO_FAST_LIB_FILES="$(BANK_LIB_FF)"

$(TOP_DIR)/stamp/floorplan: FORCE | $(BANK_LEF)
	@$(call top_stamp,floorplan,$(VT_FLAVOURS),flow/fqs/floorplan.py flow/fqs/scan.py flow/common/platform.tcl $(BANK_LEF))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_DIR)/stamp/floorplan | $(BANK_LEF) $(BANK_LIB)
	$(TOP_ENV) NETLIST=$< OUTPUT=$@ $(OPENROAD_TOP_PYTHON) flow/fqs/floorplan.py > $(TOP_DIR)/2_floorplan.log 2>&1

top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/stamp/pins: FORCE
	@$(call top_stamp,pins,,flow/fqs/pins.py)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/stamp/pins
	INPUT=$< OUTPUT=$@ $(OPENROAD_TOP_PYTHON) flow/fqs/pins.py > $(TOP_DIR)/3_pins.log 2>&1

$(TOP_DIR)/stamp/pdn: FORCE
	@$(call top_stamp,pdn,,flow/fqs/pdn.tcl flow/common/platform.tcl)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pins.odb $(TOP_DIR)/stamp/pdn
	$(TOP_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs/pdn.tcl > $(TOP_DIR)/3_pdn.log 2>&1

top-pins: $(TOP_DIR)/3_pins.odb
top-pdn: $(TOP_DIR)/3_pdn.odb

# partition views from its newest database: the abstract and one timing model per corner
BANK_ABSTRACT_SOURCE ?= $(firstword $(wildcard $(BANK_DIR)/6_final.odb $(BANK_DIR)/5_1_cts.odb $(BANK_DIR)/4_place.odb $(BANK_DIR)/3_pdn.odb))
BANK_VIEW_LIBS = $(MACRO_LIB_FILES)

$(TOP_DIR)/stamp/views: FORCE
	@$(call top_stamp,views,$(VT_FLAVOURS),flow/fqs/bank_views.tcl flow/fqs/bank_views.sdc $(BANK_ABSTRACT_SOURCE))

$(BANK_VIEWS)/fqs_bank_ss.lib $(BANK_VIEWS)/fqs_bank.lef &: $(TOP_DIR)/stamp/views
	mkdir -p $(BANK_VIEWS)
	CORNER=ss CORNER_LIB_FILES="$(call corner_libs,SS) $(BANK_VIEW_LIBS)" INPUT=$(BANK_ABSTRACT_SOURCE) \
	LEF=$(BANK_VIEWS)/fqs_bank.lef OUTPUT=$(BANK_VIEWS)/fqs_bank_ss.lib \
	  $(OPENROAD) flow/fqs/bank_views.tcl > $(BANK_VIEWS)/ss.log 2>&1

$(BANK_VIEWS)/fqs_bank_tt.lib: $(TOP_DIR)/stamp/views
	CORNER=tt CORNER_LIB_FILES="$(call corner_libs,TT) $(BANK_VIEW_LIBS)" INPUT=$(BANK_ABSTRACT_SOURCE) \
	OUTPUT=$@ $(OPENROAD) flow/fqs/bank_views.tcl > $(BANK_VIEWS)/tt.log 2>&1

$(BANK_VIEWS)/fqs_bank_ff.lib: $(TOP_DIR)/stamp/views
	CORNER=ff CORNER_LIB_FILES="$(call corner_libs,FF) $(BANK_VIEW_LIBS)" INPUT=$(BANK_ABSTRACT_SOURCE) \
	OUTPUT=$@ $(OPENROAD) flow/fqs/bank_views.tcl > $(BANK_VIEWS)/ff.log 2>&1

top-views: $(BANK_VIEWS)/fqs_bank.lef $(BANK_VIEWS)/fqs_bank_ss.lib $(BANK_VIEWS)/fqs_bank_tt.lib $(BANK_VIEWS)/fqs_bank_ff.lib

# the global placer's target density
TOP_PLACE_DENSITY ?= 0.60
$(TOP_DIR)/stamp/global_place: FORCE | $(BANK_LIB)
	@$(call top_stamp,global_place,$(TOP_PLACE_DENSITY),flow/fqs/seed.py flow/fqs/global_place.tcl flow/common/platform.tcl $(TOP_SDC) $(BANK_LIB))

$(TOP_DIR)/4_1_global_place.odb: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/stamp/global_place
	INPUT=$< OUTPUT=$(TOP_DIR)/4_0_seed.odb $(OPENROAD_TOP_PYTHON) flow/fqs/seed.py > $(TOP_DIR)/4_0_seed.log 2>&1
	$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) INPUT=$(TOP_DIR)/4_0_seed.odb OUTPUT=$@ $(OPENROAD) flow/fqs/global_place.tcl > $(TOP_DIR)/4_1_global_place.log 2>&1

$(TOP_DIR)/4_2_scan.odb: $(TOP_DIR)/4_1_global_place.odb $(TOP_DIR)/stamp/floorplan
	$(TOP_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD_TOP_PYTHON) flow/fqs/scan.py stitch > $(TOP_DIR)/4_2_scan.log 2>&1

$(TOP_DIR)/stamp/place: FORCE | $(BANK_LIB)
	@$(call top_stamp,place,,flow/fqs/place.tcl flow/common/platform.tcl $(TOP_SDC) $(BANK_LIB))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_2_scan.odb $(TOP_DIR)/stamp/place
	$(TOP_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs/place.tcl > $(TOP_DIR)/4_place.log 2>&1

top-place: $(TOP_DIR)/4_place.odb

# clock tree, routing and fill at both corners, against the partition's slow and fast views
$(TOP_DIR)/stamp/cts: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,cts,,flow/fqs/cts.tcl flow/fqs/gate_delay.tcl flow/fqs/restitch.py flow/fqs/scan.py $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# the tree, the top's chains stitched again by clock leaf, then repair
$(TOP_DIR)/5_1_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_DIR)/stamp/cts
	$(TOP_ENV) CTS_STEP=tree INPUT=$< OUTPUT=$(TOP_DIR)/5_1_cts_tree.odb \
	  $(OPENROAD) flow/fqs/cts.tcl > $(TOP_DIR)/5_1_cts_tree.log 2>&1
	INPUT=$(TOP_DIR)/5_1_cts_tree.odb OUTPUT=$(TOP_DIR)/5_1_cts_scan.odb \
	  $(OPENROAD_TOP_PYTHON) flow/fqs/restitch.py > $(TOP_DIR)/5_1_cts_scan.log 2>&1
	$(TOP_ENV) CTS_STEP=repair INPUT=$(TOP_DIR)/5_1_cts_scan.odb OUTPUT=$@ \
	  $(OPENROAD) flow/fqs/cts.tcl > $(TOP_DIR)/5_1_cts.log 2>&1

# the global router's overflow iterations and the detailed router's last iteration
TOP_GRT_ITERATIONS ?= 10
TOP_ROUTE_ITERATIONS ?= 64
# The detailed router's result depends on its thread count, so the route and ECO stages run at a count of
# their own, whatever THREADS the rest of the flow uses.
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_OPENROAD = THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
# the route stage (flow/fqs/route.sh): route.tcl, and the removal of wires before a new attempt when the
# router stops on a pin without an access point
TOP_ROUTE = THREADS=$(TOP_ROUTE_THREADS) ROUTE_OPENROAD='openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)' \
  UNWIRE_PYTHON='openroad -no_splash -exit -threads $(TOP_ROUTE_THREADS) -python' flow/fqs/route.sh

$(TOP_DIR)/stamp/grt: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,grt,$(TOP_GRT_ITERATIONS),flow/fqs/grt.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# global route, clock nets first
$(TOP_DIR)/5_1_grt_route.odb: $(TOP_DIR)/5_1_cts.odb $(TOP_DIR)/stamp/grt
	$(TOP_ENV) GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) flow/fqs/grt.tcl > $(TOP_DIR)/5_1_grt_route.log 2>&1

$(TOP_DIR)/stamp/grt_repair: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,grt_repair,$(TOP_ECO2_WIRE_RC),flow/fqs/grt_repair.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# the repair on the global routes, in a session of its own
# A stop of the incremental global route inside the timing repair (GRT-0228 or GRT-0229, a fault of the
# installed release) runs the stage again with the timing repair on placement estimates at the kit's M3
# resistance and M2 capacitance (flow/fqs/grt_repair.tcl); the first log is kept.
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt_route.odb $(TOP_DIR)/stamp/grt_repair
	$(TOP_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs/grt_repair.tcl > $(TOP_DIR)/5_1_grt.log 2>&1 || \
	{ grep -q 'GRT-022[89]' $(TOP_DIR)/5_1_grt.log && mv $(TOP_DIR)/5_1_grt.log $(TOP_DIR)/5_1_grt_first.log && \
	  $(TOP_ENV) GRT_REPAIR_PARASITICS=placement GRT_REPAIR_WIRE_RC='$(TOP_ECO2_WIRE_RC)' INPUT=$< OUTPUT=$@ \
	    $(OPENROAD) flow/fqs/grt_repair.tcl > $(TOP_DIR)/5_1_grt.log 2>&1; }

$(TOP_DIR)/stamp/route: FORCE
	@$(call top_stamp,route,$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS),flow/fqs/route.tcl flow/fqs/route.sh eco/unwire.py)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/stamp/route
	ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(TOP_DIR)/5_2_route.log 2>&1

# the ECO stage: repair on the routed database's extracted wires, then the detailed route of the nets that
# it touched, with the route stage's own script
TOP_ECO_BUFFER_PERCENT ?= 5
# margins of the ECO's repair, in ps, and the clock pins that get a delay buffer: port registers that the
# tree clocks more than TOP_ECO_DELAY_CLOCK_AHEAD ps ahead of the registers' mean at SS, which the stage
# finds itself (eco/repair.tcl), and any pins named in TOP_ECO_DELAY_CLOCK_PINS. The budget is 58.8 ps;
# the fifth pass missed it on the dispatch live register (68.5 ps), the sixth pass named _24017_, the
# bar_next[0] register (72.3 ps), and the live register (50 ps) here (runs/fqs_signoff.rst).
TOP_ECO_SETUP_MARGIN ?= 25
TOP_ECO_PARTITION_HOLD_MARGIN ?= 40
TOP_ECO_DELAY_CLOCK_PINS ?=
TOP_ECO_DELAY_CLOCK_AHEAD ?= 50
TOP_ECO_ENV = ECO_BUFFER_PERCENT=$(TOP_ECO_BUFFER_PERCENT) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_PARTITION_HOLD_MARGIN=$(TOP_ECO_PARTITION_HOLD_MARGIN) ECO_DELAY_CLOCK_PINS='$(TOP_ECO_DELAY_CLOCK_PINS)' \
  ECO_DELAY_CLOCK_AHEAD=$(TOP_ECO_DELAY_CLOCK_AHEAD) ECO_CLOCK_REPAIR=1
$(TOP_DIR)/stamp/extract: FORCE
	@$(call top_stamp,extract,,flow/fqs_bank/extract.tcl flow/common/platform.tcl)

$(TOP_DIR)/5_2_route.spef: $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/stamp/extract
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/extract.tcl > $(TOP_DIR)/5_2_extract.log 2>&1

$(TOP_DIR)/stamp/eco: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,eco,$(TOP_ECO_BUFFER_PERCENT) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_PARTITION_HOLD_MARGIN) $(TOP_ECO_DELAY_CLOCK_PINS) $(TOP_ECO_DELAY_CLOCK_AHEAD),eco/repair.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_2_route.spef $(TOP_DIR)/stamp/eco
	$(TOP_ENV) $(TOP_ECO_ENV) INPUT=$< OUTPUT=$@ SPEF=$(TOP_DIR)/5_2_route.spef \
	  $(OPENROAD) eco/repair.tcl > $(TOP_DIR)/5_3_repair.log 2>&1

# nets whose wires are removed before the ECO stage's route: untouched nets on which that route stopped
# with DRT-1231 (a pin without access point), as eco/unwire.py describes
# (the sixth pass named _05454_ here; the route stage now takes such a net off itself, flow/fqs/route.sh)
# The seventh pass's ECO route stopped so in its second iteration on g_lane[0].u_ingress.entry_q[117]/D,
# the net of a hold buffer that the global-route repair added; route.sh
# would take it off after that stop, naming it here saves the stopped attempt (about 25 minutes).
TOP_ECO_UNWIRE_NETS ?= net15524
$(TOP_DIR)/stamp/unwire: FORCE
	@$(call top_stamp,unwire,$(TOP_ECO_UNWIRE_NETS),eco/unwire.py)

$(TOP_DIR)/5_3_unwire.odb: $(TOP_DIR)/5_3_repair.odb $(TOP_DIR)/stamp/unwire
	INPUT=$< OUTPUT=$@ NETS='$(TOP_ECO_UNWIRE_NETS)' $(OPENROAD_TOP_PYTHON) eco/unwire.py > $(TOP_DIR)/5_3_unwire.log 2>&1

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_unwire.odb $(TOP_DIR)/stamp/route
	ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(TOP_DIR)/5_3_eco.log 2>&1

# the threshold-swap stage: cells on the paths that still fail after the ECO route change threshold flavour
# (same outline and pins), timed on that route's extracted wires; no wire changes
TOP_SWAP_SETUP_MARGIN ?= 5
TOP_SWAP_HOLD_MARGIN ?= 5
# the super-low threshold flavour, which the flow does not map or place with: the post-route threshold swaps
# may take a cell of a failing path to it (eco/vt_swap.tcl), and the stages after them read its views and
# abstract. Defined here rather than in flow/common/platform.mk, which the synthesis stamps hash.
slvt_libs = \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
SLVT_LEF_FILE = $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS_FILE = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# 1: in the last swap stage, cells already at L may go to SL where a path still fails (eco/vt_swap.tcl);
# 0: R to L only. With the closing round on, the swaps before it stay at R to L, so that the round and its
# route see no SL cell, and the swaps after it take the SL step.
TOP_SWAP_SLVT ?= 1
TOP_SWAP1_SLVT = $(if $(filter 1,$(TOP_ECO_ROUND2)),0,$(TOP_SWAP_SLVT))
TOP_SWAP_ENV = ECO_SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) ECO_SWAP_HOLD_MARGIN=$(TOP_SWAP_HOLD_MARGIN) \
  SLVT_LEF=$(SLVT_LEF_FILE) SLVT_SLOW_LIB_FILES="$(call slvt_libs,SS)" SLVT_FAST_LIB_FILES="$(call slvt_libs,FF)"
# stages after the swaps read the SL views as well, and keep SL out of their own repairs
TOP_LATE_ENV = SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call slvt_libs,SS)" FAST_LIB_FILES="$(FAST_LIB_FILES) $(call slvt_libs,FF)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_SL"
TOP_CELL_GDS_FILES = $(BANK_GDS_FILES) $(SLVT_GDS_FILE)
# 1: the swaps follow the ECO stage; 0: they follow the detailed route directly, without the ECO stage.
# The sixth pass (partition views with their wires) was measured with 0: its route leaves 418 pins over the
# slew limit, which only the ECO stage's buffering clears, so the flow runs the ECO stage (runs/fqs_route.rst).
TOP_ECO_REPAIR ?= 1
ifeq ($(TOP_ECO_REPAIR),1)
TOP_SWAP_INPUT = $(TOP_DIR)/5_3_eco
else
TOP_SWAP_INPUT = $(TOP_DIR)/5_2_route
endif
$(TOP_DIR)/5_3_eco.spef: $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/stamp/extract
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/extract.tcl > $(TOP_DIR)/5_3_extract.log 2>&1

$(TOP_DIR)/stamp/swap: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,swap,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_ECO_REPAIR) $(TOP_SWAP1_SLVT),eco/vt_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(TOP_DIR)/stamp/swap2: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,swap2,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_SWAP_SLVT),eco/vt_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(TOP_DIR)/5_4_swap.odb: $(TOP_SWAP_INPUT).odb $(TOP_SWAP_INPUT).spef $(TOP_DIR)/stamp/swap
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(TOP_SWAP_INPUT).spef $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP1_SLVT) \
	  $(OPENROAD) eco/vt_swap.tcl > $(TOP_DIR)/5_4_swap.log 2>&1

# the closing ECO round (eco/repair2.tcl): small repairs at all three corners on the swapped layout's
# extracted wires, the route of the nets that it touched, extraction and the swaps again
# 1: the finish follows that round; 0: it follows the first swaps. Its first attempt (sixth pass,
# runs/fqs_route.rst) moved a clock buffer and read -20.4 ps of setup and 132.6 ps of clock slew on one
# register; the second (named edits of eco/closing_edits.tcl: the far register joins its entry's clock
# net, a repeater, two drivers resized) clears the clock slew (36.6 ps at TT on that entry) and the slew
# pin, and its route leaves -36.7 ps of setup at SS on 40 ends, which the SL step of the swaps after it
# takes to +10.8 ps with hold unchanged. So the round is on (1).
TOP_ECO_ROUND2 ?= 1
# The round's edits are found by query (eco/closing_rules.tcl), into a generated file: the rules stand for
# the sixth pass's edits, which were named from one build (eco/closing_edits.tcl), and select the same
# objects on that build (runs/fqs_route.rst); a top rebuilt on other partition views has other names.
TOP_ECO2_EDITS ?= $(TOP_DIR)/5_4_edits.tcl
# the rules' thresholds: distance (um) and data slack (ps) of a register that joins its clock net; distance
# (um) and slew (ps) of a path pin whose net gets a repeater; span (um) and output slew (ps) of a resized
# buffer; slew (ps) of a clock net's load pin at SS whose net gets a clock repeater: the cells' 320 ps limit
# less a fifth, since rerouted nets have come out longer than their routes before (eco/closing_rules.tcl)
TOP_ECO2_RULES ?= ECO2_JOIN_UM=60 ECO2_JOIN_SLACK=100 ECO2_REPEAT_UM=80 ECO2_REPEAT_SLEW=150 ECO2_RESIZE_UM=55 ECO2_RESIZE_SLEW=100 \
  ECO2_CLOCK_SLEW=250
# wire resistance (kohm/um) and capacitance (fF/um) at which the round estimates the nets it changes: the
# kit's M3 and M2 (eco/repair2.tcl)
TOP_ECO2_WIRE_RC ?= 3.63251E-02 1.84542E-01
TOP_ECO2_SLEW_MARGIN ?= 5
TOP_ECO2_SETUP_MARGIN ?= 10
TOP_ECO2_HOLD_MARGIN ?= 5
# how far (ps) ahead of the registers' mean at SS the registers below a clock repeater may stay before the
# round puts another delay buffer ahead of it (eco/repair2.tcl)
TOP_ECO2_CLOCK_BALANCE ?= 20
BANK_LIB_TT = $(BANK_VIEWS)/fqs_bank_tt.lib
$(TOP_DIR)/stamp/rules: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,rules,$(TOP_ECO2_RULES) $(TOP_ECO2_SETUP_MARGIN),eco/closing_rules.tcl eco/far_loads.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(TOP_DIR)/5_4_edits.tcl: $(TOP_DIR)/5_4_swap.odb $(TOP_SWAP_INPUT).spef $(TOP_DIR)/stamp/rules
	$(TOP_ENV) $(TOP_ECO2_RULES) ECO2_SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN) INPUT=$< SPEF=$(TOP_SWAP_INPUT).spef \
	  OUTPUT=$@ $(OPENROAD) eco/closing_rules.tcl > $(TOP_DIR)/5_4_edits.log 2>&1

$(TOP_DIR)/stamp/eco2: FORCE $(TOP_ECO2_EDITS) | $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT)
	@$(call top_stamp,eco2,$(TOP_ECO_BUFFER_PERCENT) $(TOP_ECO_PARTITION_HOLD_MARGIN) $(TOP_ECO2_WIRE_RC) $(TOP_ECO2_SLEW_MARGIN) $(TOP_ECO2_SETUP_MARGIN) $(TOP_ECO2_HOLD_MARGIN) $(TOP_ECO2_CLOCK_BALANCE) $(TOP_ECO_REPAIR),eco/repair2.tcl $(TOP_ECO2_EDITS) flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT))

$(TOP_DIR)/5_5_repair.odb: $(TOP_DIR)/5_4_swap.odb $(TOP_SWAP_INPUT).spef $(TOP_DIR)/stamp/eco2
	$(TOP_ENV) MACRO_TT_LIB_FILES="$(BANK_LIB_TT)" TT_LIB_FILES="$(call corner_libs,TT)" \
	  ECO_BUFFER_PERCENT=$(TOP_ECO_BUFFER_PERCENT) ECO_PARTITION_HOLD_MARGIN=$(TOP_ECO_PARTITION_HOLD_MARGIN) \
	  ECO2_EDITS=$(TOP_ECO2_EDITS) ECO2_WIRE_RC='$(TOP_ECO2_WIRE_RC)' ECO2_SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) \
	  ECO2_SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN) ECO2_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) ECO2_CLOCK_BALANCE=$(TOP_ECO2_CLOCK_BALANCE) \
	  INPUT=$< OUTPUT=$@ SPEF=$(TOP_SWAP_INPUT).spef $(OPENROAD) eco/repair2.tcl > $(TOP_DIR)/5_5_repair.log 2>&1

$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_5_repair.odb $(TOP_DIR)/stamp/route
	ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(TOP_DIR)/5_5_eco.log 2>&1

$(TOP_DIR)/5_5_eco.spef: $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/stamp/extract
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs_bank/extract.tcl > $(TOP_DIR)/5_5_extract.log 2>&1

$(TOP_DIR)/5_6_swap.odb: $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/5_5_eco.spef $(TOP_DIR)/stamp/swap2
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(TOP_DIR)/5_5_eco.spef $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP_SLVT) \
	  $(OPENROAD) eco/vt_swap.tcl > $(TOP_DIR)/5_6_swap.log 2>&1

ifeq ($(TOP_ECO_ROUND2),1)
TOP_PORT_INPUT = $(TOP_DIR)/5_6_swap
TOP_PORT_SPEF = $(TOP_DIR)/5_5_eco.spef
else
TOP_PORT_INPUT = $(TOP_DIR)/5_4_swap
TOP_PORT_SPEF = $(TOP_SWAP_INPUT).spef
endif

# threshold swaps on the paths from the input ports (eco/port_swap.tcl). Flat timing across both levels
# counts the port budgets from a reference register clocked 34.6 ps later than the top's at SS (the
# partitions' registers join the mean), and reads 42.4 ps less time into a partition than its view gives
# (scan_in[5] into u_bank2); these margins, 3 ps above those figures, come on top of the swaps' own.
TOP_PORT_SETUP_MARGIN ?= 38
TOP_PORT_PARTITION_MARGIN ?= 80
$(TOP_DIR)/stamp/ports: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,ports,$(TOP_SWAP_SETUP_MARGIN) $(TOP_SWAP_HOLD_MARGIN) $(TOP_SWAP_SLVT) $(TOP_PORT_SETUP_MARGIN) $(TOP_PORT_PARTITION_MARGIN),eco/port_swap.tcl eco/twins.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

$(TOP_DIR)/5_7_ports.odb: $(TOP_PORT_INPUT).odb $(TOP_PORT_SPEF) $(TOP_DIR)/stamp/ports
	$(TOP_ENV) INPUT=$< OUTPUT=$@ SPEF=$(TOP_PORT_SPEF) $(TOP_SWAP_ENV) ECO_SWAP_SLVT=$(TOP_SWAP_SLVT) \
	  ECO_PORT_SETUP_MARGIN=$(TOP_PORT_SETUP_MARGIN) ECO_PORT_PARTITION_MARGIN=$(TOP_PORT_PARTITION_MARGIN) \
	  $(OPENROAD) eco/port_swap.tcl > $(TOP_DIR)/5_7_ports.log 2>&1

# the clock closing stage (eco/clock_close.tcl): register clock-pin slew at TT and the port registers'
# clock offsets from the mean at every corner, measured on the closing round's extracted route, then the
# route of the nets that its edits touched. 1: the finish follows it; 0: the finish follows the port swaps.
# Bars: offsets (ps) a little inside sign-off's 58.8 ps, slew (ps at TT) a little under its 60 ps.
TOP_CLOCK_CLOSE ?= 1
TOP_CLOSE_SKEW_BAR ?= 45
TOP_CLOSE_SLEW_BAR ?= 56
TOP_CLOSE_SLEW_CELL ?= BUFx4f_ASAP7_75t_L
TOP_CLOSE_ENV = $(TOP_ENV) $(TOP_LATE_ENV) MACRO_TT_LIB_FILES="$(BANK_LIB_TT)" \
  TT_LIB_FILES="$(call corner_libs,TT) $(call slvt_libs,TT)" ECO_BUFFER_PERCENT=$(TOP_ECO_BUFFER_PERCENT) \
  ECO_PARTITION_HOLD_MARGIN=$(TOP_ECO_PARTITION_HOLD_MARGIN) ECO2_WIRE_RC='$(TOP_ECO2_WIRE_RC)' \
  CLOSE_SKEW_BAR=$(TOP_CLOSE_SKEW_BAR) CLOSE_SLEW_BAR=$(TOP_CLOSE_SLEW_BAR) CLOSE_SLEW_CELL=$(TOP_CLOSE_SLEW_CELL)
$(TOP_DIR)/stamp/close: FORCE | $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT)
	@$(call top_stamp,close,$(TOP_ECO_BUFFER_PERCENT) $(TOP_ECO_PARTITION_HOLD_MARGIN) $(TOP_ECO2_WIRE_RC) $(TOP_CLOSE_SKEW_BAR) $(TOP_CLOSE_SLEW_BAR) $(TOP_CLOSE_SLEW_CELL),eco/clock_close.tcl flow/fqs/grt_layers.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF) $(BANK_LIB_TT))

$(TOP_DIR)/5_8_close.odb: $(TOP_DIR)/5_7_ports.odb $(TOP_PORT_SPEF) $(TOP_DIR)/stamp/close
	$(TOP_CLOSE_ENV) INPUT=$< OUTPUT=$@ SPEF=$(TOP_PORT_SPEF) $(OPENROAD) eco/clock_close.tcl > $(TOP_DIR)/5_8_close.log 2>&1

$(TOP_DIR)/5_8_eco.odb: $(TOP_DIR)/5_8_close.odb $(TOP_DIR)/stamp/route
	ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) INPUT=$< OUTPUT=$@ \
	  $(TOP_ROUTE) > $(TOP_DIR)/5_8_eco.log 2>&1

# the clock measure alone, on the finished database's extraction (no edit, nothing written)
top-clock-measure: $(TOP_DIR)/6_final.odb
	$(TOP_CLOSE_ENV) CLOSE_MEASURE_ONLY=1 INPUT=$< SPEF=$(TOP_DIR)/6_final.spef $(OPENROAD) eco/clock_close.tcl \
	  > $(TOP_DIR)/clock_measure.log 2>&1
	grep '^close:' $(TOP_DIR)/clock_measure.log

ifeq ($(TOP_CLOCK_CLOSE),1)
TOP_FINISH_INPUT = $(TOP_DIR)/5_8_eco
else
TOP_FINISH_INPUT = $(TOP_DIR)/5_7_ports
endif

$(TOP_DIR)/stamp/finish: FORCE | $(BANK_LIB) $(BANK_LIB_FF)
	@$(call top_stamp,finish,$(TOP_ECO_ROUND2) $(TOP_CLOCK_CLOSE),flow/fqs/finish.tcl $(TOP_SDC) $(BANK_LIB) $(BANK_LIB_FF))

# fill and the hand-off netlist, DEF and parasitics beside the database
$(TOP_DIR)/6_final.odb: $(TOP_FINISH_INPUT).odb $(TOP_DIR)/stamp/finish
	$(TOP_ENV) $(TOP_LATE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) flow/fqs/finish.tcl > $(TOP_DIR)/6_final.log 2>&1

# the partition's cell takes its layout from the partition's own GDS; with BANK_GDS empty it stays an
# empty cell, which GDS_ALLOW_EMPTY must then name
# the merge script through a content stamp, as the partition's (Makefile)
$(TOP_DIR)/stamp/gds: FORCE
	@$(call top_stamp,gds,,flow/fqs/gds.py)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_DIR)/stamp/gds $(BANK_GDS)
	$(TOP_ENV) CELL_GDS_FILES="$(TOP_CELL_GDS_FILES)" CELL_LEF_FILES="$(CELL_LEF_FILES) $(SLVT_LEF_FILE)" PARTITION_GDS_FILES="$(BANK_GDS)" \
	  $(PYTHON_EXE) flow/fqs/gds.py $(TOP_DIR)/6_final.def $@ > $(TOP_DIR)/6_final_gds.log 2>&1

.PHONY: top-cts top-grt top-route top-eco top-swap top-final top-route-picture top-clock-measure
top-cts: $(TOP_DIR)/5_1_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-swap: $(TOP_DIR)/5_4_swap.odb
top-final: $(TOP_DIR)/6_final.gds

# picture of the placed top, from its DEF
runs/fqs_place.png: $(TOP_DIR)/4_place.odb flow/fqs/picture.py
	MACRO_LEF_FILES="$(BANK_LEF)" $(PYTHON_EXE) flow/fqs/picture.py $(TOP_DIR)/4_place.def $@

top-picture: runs/fqs_place.png

runs/fqs_route.png: $(TOP_DIR)/6_final.odb flow/fqs/picture.py
	MACRO_LEF_FILES="$(BANK_LEF)" CELL_LEF_FILES="$(CELL_LEF_FILES) $(SLVT_LEF_FILE)" $(PYTHON_EXE) flow/fqs/picture.py $(TOP_DIR)/6_final.def $@

top-route-picture: runs/fqs_route.png

# floorplan and scan targets on the placed top
top-check: $(TOP_DIR)/4_place.odb
	openroad -no_splash -exit -python scripts/check_floorplan.py $<
