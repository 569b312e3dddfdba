# Andijan-CT build

LEVEL ?= lookup_pipe
include flow/$(LEVEL).mk

# Routing capacity kept back from M5 and above, where the clock trunks run
UPPER_ROUTE_ADJUSTMENT ?= 0.1

# Delay chains ahead of early clock leaves, off unless a level asks for them
CLOCK_LEAF_BALANCE ?= 0

# Rounds of detailed routing
# The top's rounds take 5 to 13 minutes each at first. Four rounds left 7 violations after the first route of run
# T20 and 104 after its repair round, so the top now gets twelve; the router stops once none is left.
ifeq ($(LEVEL),connection_table)
DETAIL_ROUTE_ITERATIONS ?= 12
endif
DETAIL_ROUTE_ITERATIONS ?= 64

# A leaf buffer farther than this from its registers' centre is moved back to them on the routed database
ECO_LEAF_DISTANCE_UM ?= 30

# Hold left on the paths whose hold cells the repair round trims
HOLD_TRIM_MARGIN_PS ?= 20

# Bounds of the repair round's clocking of a level's partitions (flow/eco.tcl)
# The partitions' registers and the level's own stay within the skew budget at SS on the flow's extraction,
# 15 ps inside the specification's 100 ps across the hierarchy: in run T35 the round put them 91.1 ps apart
# and signoff's netlists and SPEF 103.2 ps. The transition at a partition's clock pin stays near the 42 ps
# that the level's own pin buffers give at SS, since the partition's views hold its insertion delay for one
# edge only.
CLOCK_SKEW_BUDGET_PS ?= 85
PARTITION_CLOCK_SLEW_PS ?= 50

# Stage scripts and outside inputs
# A level may replace a stage's script and name files from another level that its stages read.
PINS_SCRIPT ?= flow/pins.tcl
PDN_SCRIPT ?= flow/pdn.tcl
GLOBAL_PLACE_SCRIPT ?= flow/global_place.tcl
DETAIL_PLACE_SCRIPT ?= flow/detail_place.tcl
CTS_SCRIPT ?= flow/cts.tcl
GLOBAL_ROUTE_SCRIPT ?= flow/global_route.tcl
ECO_SCRIPT ?= flow/eco.tcl
CLOCK_SCRIPTS ?= flow/clock.tcl
RESIZE_SCRIPT ?= flow/resize.tcl
DETOUR_SCRIPTS ?=
PICTURE_SCRIPT ?= flow/picture.tcl
SYNTH_INPUTS ?=
STAGE_INPUTS ?=

SHELL := /bin/bash
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
LEVEL_DIR := build/$(LEVEL)
HASH_DIR := $(LEVEL_DIR)/hash
ABSTRACT_DIR := build/lookup_pipe/views
FLOW_DIR := flow
THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

export PLATFORM_DIR KIT_DIR LEVEL_DIR ABSTRACT_DIR FLOW_DIR THREADS DETAIL_ROUTE_ITERATIONS
.DELETE_ON_ERROR:
export TMPDIR := /tmp
export DESIGN RTL_FILES BLACK_BOXES SDC_FILE CLOCK_PERIOD_PS SYNTH_VT CORNERS PLACE_VT PLACE_DENSITY
export PLACED_UTILIZATION_MAX CORE_UTILIZATION BANK_MACRO VERSION_MACRO MACRO_HALO PIN_SIDE_HALO PIN_LAYER
export DIE_WIDTH DIE_HEIGHT PARTITION_CHANNEL NORTH_STRIP EAST_COLUMN FILTER_MACRO FILTER_CHANNEL QUEUE_MACRO
export MIN_ROUTING_LAYER TOP_ROUTING_LAYER CLOCK_TRUNK_LAYERS
export ROUTE_CORNERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS MACRO_CLOCK_PINS HOLD_MARGIN_PS ROUTE_ADJUSTMENT CLOCK_DELAY_STEP_PS MACRO_CLOCK_LEAD_PS FILL_CELLS BLOCK_GDS \
	PARTITION_MASTER PARTITION_CLOCK PARTITION_CLOCK_REPORT UPPER_ROUTE_ADJUSTMENT CLOCK_LEAF_BALANCE ECO_LEAF_DISTANCE_UM HOLD_TRIM_MARGIN_PS \
	CLOCK_SKEW_BUDGET_PS PARTITION_CLOCK_SLEW_PS

# Make for another level
# A level's settings reach its stages through the environment, so a make that calls the make of another level
# takes its own level's settings out first. Called from the partition's make, the top's make had inherited
# the partition's BANK_MACRO, CLOCK_LEAF_SINKS and UPPER_ROUTE_ADJUSTMENT of 0.0, among others.
LEVEL_VARIABLES := DESIGN RTL_FILES BLACK_BOXES SDC_FILE CLOCK_PERIOD_PS SYNTH_VT CORNERS PLACE_VT PLACE_DENSITY \
	PLACED_UTILIZATION_MAX CORE_UTILIZATION BANK_MACRO VERSION_MACRO MACRO_HALO PIN_SIDE_HALO PIN_LAYER DIE_WIDTH \
	DIE_HEIGHT PARTITION_CHANNEL NORTH_STRIP EAST_COLUMN FILTER_MACRO FILTER_CHANNEL QUEUE_MACRO MIN_ROUTING_LAYER \
	TOP_ROUTING_LAYER CLOCK_TRUNK_LAYERS ROUTE_CORNERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS MACRO_CLOCK_PINS HOLD_MARGIN_PS \
	ROUTE_ADJUSTMENT CLOCK_DELAY_STEP_PS MACRO_CLOCK_LEAD_PS FILL_CELLS BLOCK_GDS PARTITION_MASTER PARTITION_CLOCK \
	PARTITION_CLOCK_REPORT UPPER_ROUTE_ADJUSTMENT CLOCK_LEAF_BALANCE ECO_LEAF_DISTANCE_UM HOLD_TRIM_MARGIN_PS \
	DETAIL_ROUTE_ITERATIONS LEVEL_DIR CLOCK_LEAF_SINKS CLOCK_DELAY_CELL PORT_CLOCK_BAND_PS DATA_SLEW_LIMIT_PS \
	UNDER_TRUNK_ROUTE_ADJUSTMENT DETOUR_BUFFER DETOUR_CLOCK_BUFFER CLOCK_TARGET_QUANTILE TOP_PORT_BAND_PS \
	ECO_SETUP_REPAIR ECO_SETUP_MARGIN_PS CLOCK_GATE_CELL CLOCK_GATE_SPAN_UM CLOCK_TRIM_CELLS THREADS RESET_GATING_BUFFER TAP_DELAY_CELL \
	TAP_OFFSET_LIMIT_PS SCAN_CHAIN_LIMIT RESET_PIN_CLEARANCE EAST_RESET_INVERTER EAST_PORT_BUFFER CLOCK_SKEW_BUDGET_PS \
	PARTITION_CLOCK_SLEW_PS
SUBMAKE = env $(addprefix -u ,$(LEVEL_VARIABLES)) $(MAKE)

SETTINGS := $(foreach name,DESIGN RTL_FILES BLACK_BOXES SDC_FILE CLOCK_PERIOD_PS SYNTH_VT CORNERS PLACE_VT \
	PLACE_DENSITY CORE_UTILIZATION BANK_MACRO VERSION_MACRO MACRO_HALO PIN_SIDE_HALO PIN_LAYER DIE_WIDTH \
	DIE_HEIGHT PARTITION_CHANNEL NORTH_STRIP EAST_COLUMN MIN_ROUTING_LAYER TOP_ROUTING_LAYER \
	CLOCK_TRUNK_LAYERS,$(name)=$($(name)))
ROUTE_SETTINGS := $(foreach name,ROUTE_CORNERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS MACRO_CLOCK_PINS HOLD_MARGIN_PS \
	ROUTE_ADJUSTMENT CLOCK_DELAY_STEP_PS MACRO_CLOCK_LEAD_PS FILL_CELLS BLOCK_GDS PARTITION_MASTER PARTITION_CLOCK \
	UPPER_ROUTE_ADJUSTMENT CLOCK_LEAF_BALANCE,$(name)=$($(name)))
ECO_SETTINGS := ECO_LEAF_DISTANCE_UM=$(ECO_LEAF_DISTANCE_UM) HOLD_TRIM_MARGIN_PS=$(HOLD_TRIM_MARGIN_PS) \
	CLOCK_SKEW_BUDGET_PS=$(CLOCK_SKEW_BUDGET_PS) PARTITION_CLOCK_SLEW_PS=$(PARTITION_CLOCK_SLEW_PS)

.PHONY: all kit synth scan floorplan macros pins taps pdn global_place resize place stitch cts global_route \
	detail_route eco touchup touchup2 vt_swap trunk_reroute trunk_local finish gds abstract handoff handoff_check check_floorplan clean_level FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hash of its file changes, so a stage reruns on content, never on dates.
hash = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $* || { echo "missing input: $*"; exit 1; }
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(HASH_DIR)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS)' | sha256sum | cmp -s - $@ || { echo '$(SETTINGS)' | sha256sum > $@; }

$(HASH_DIR)/route_settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(ROUTE_SETTINGS)' | sha256sum | cmp -s - $@ || { echo '$(ROUTE_SETTINGS)' | sha256sum > $@; }

$(HASH_DIR)/eco_settings.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_SETTINGS)' | sha256sum | cmp -s - $@ || { echo '$(ECO_SETTINGS)' | sha256sum > $@; }

build/kit/hash/kit.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/kit.tcl | cmp -s - $@ || sha256sum flow/kit.tcl > $@

# Run one stage, with its log and run time
# $(1) stage, $(2) command
define run_stage
	@mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	@echo "$(LEVEL): $(1) started"
	@start=$$(date +%s); \
	if ! $(2) > $(LEVEL_DIR)/logs/$(1).log 2>&1; then \
		tail -n 30 $(LEVEL_DIR)/logs/$(1).log; echo "$(LEVEL): $(1) failed, see $(LEVEL_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i '/^$(1) /d' $(LEVEL_DIR)/reports/runtime.txt 2>/dev/null || true; \
	echo "$(1) $$seconds s" >> $(LEVEL_DIR)/reports/runtime.txt; \
	echo "$(LEVEL): $(1) done in $$seconds s"
	@touch $@
endef

# Kit
kit: build/kit/kit.done
build/kit/kit.done: build/kit/hash/kit.sha256
	@mkdir -p build/kit
	@echo "kit: set-up started"
	@$(OPENROAD) flow/kit.tcl > build/kit/kit.log 2>&1 || { tail build/kit/kit.log; exit 1; }
	@echo "kit: set-up done"
	@touch $@

# Synthesis
synth: $(LEVEL_DIR)/synth.done
$(LEVEL_DIR)/synth.done: build/kit/kit.done $(call hash,$(RTL_FILES) $(SYNTH_INPUTS) flow/synth.tcl flow/abc.script settings)
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan stages
# The stages read the level's flow constraints only; the views and the hand-off read the mode constraints and
# stamp them themselves, so that a change to a mode's constraints rebuilds no layout.
STAGE_COMMON := $(call hash,flow/common.tcl $(SDC_FILE) settings flow/$(LEVEL).mk $(STAGE_INPUTS))

scan: $(LEVEL_DIR)/scan.done
$(LEVEL_DIR)/scan.done: $(LEVEL_DIR)/synth.done $(STAGE_COMMON) $(call hash,flow/scan.tcl)
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

floorplan: $(LEVEL_DIR)/floorplan.done
$(LEVEL_DIR)/floorplan.done: $(LEVEL_DIR)/scan.done $(STAGE_COMMON) $(call hash,flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

macros: $(LEVEL_DIR)/macros.done
$(LEVEL_DIR)/macros.done: $(LEVEL_DIR)/floorplan.done $(STAGE_COMMON) $(call hash,flow/macros.tcl flow/$(LEVEL).macros.tcl)
	$(call run_stage,macros,$(OPENROAD) flow/macros.tcl)

pins: $(LEVEL_DIR)/pins.done
$(LEVEL_DIR)/pins.done: $(LEVEL_DIR)/macros.done $(STAGE_COMMON) $(call hash,$(PINS_SCRIPT) constraints/pin_order.tcl)
	$(call run_stage,pins,$(OPENROAD) $(PINS_SCRIPT))

taps: $(LEVEL_DIR)/taps.done
$(LEVEL_DIR)/taps.done: $(LEVEL_DIR)/pins.done $(STAGE_COMMON) $(call hash,flow/taps.tcl)
	$(call run_stage,taps,$(OPENROAD) flow/taps.tcl)

pdn: $(LEVEL_DIR)/pdn.done
$(LEVEL_DIR)/pdn.done: $(LEVEL_DIR)/taps.done $(STAGE_COMMON) $(call hash,$(PDN_SCRIPT) flow/bundles.tcl)
	$(call run_stage,pdn,$(OPENROAD) $(PDN_SCRIPT))

# Placement stages
global_place: $(LEVEL_DIR)/global_place.done
$(LEVEL_DIR)/global_place.done: $(LEVEL_DIR)/pdn.done $(STAGE_COMMON) $(call hash,$(GLOBAL_PLACE_SCRIPT))
	$(call run_stage,global_place,$(OPENROAD) $(GLOBAL_PLACE_SCRIPT))

resize: $(LEVEL_DIR)/resize.done
$(LEVEL_DIR)/resize.done: $(LEVEL_DIR)/global_place.done $(STAGE_COMMON) $(call hash,$(RESIZE_SCRIPT) $(DETOUR_SCRIPTS))
	$(call run_stage,resize,$(OPENROAD) $(RESIZE_SCRIPT))

place: $(LEVEL_DIR)/place.done
$(LEVEL_DIR)/place.done: $(LEVEL_DIR)/resize.done $(STAGE_COMMON) $(call hash,$(DETAIL_PLACE_SCRIPT) $(PICTURE_SCRIPT))
	$(call run_stage,place,$(OPENROAD) $(DETAIL_PLACE_SCRIPT))
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(PICTURE_SCRIPT) > $(LEVEL_DIR)/logs/picture.log 2>&1

# Scan stitching, clock tree and routing
stitch: $(LEVEL_DIR)/stitch.done
$(LEVEL_DIR)/stitch.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/place.done $(STAGE_COMMON) $(call hash,flow/stitch.tcl)
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

cts: $(LEVEL_DIR)/cts.done
# The top's tree reads the partition's clock report of each corner, which lies beside the slow one.
PARTITION_CLOCK_REPORTS := $(PARTITION_CLOCK_REPORT) $(PARTITION_CLOCK_REPORT:_SS_clock.txt=_FF_clock.txt)
$(LEVEL_DIR)/cts.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/stitch.done $(STAGE_COMMON) $(call hash,$(CTS_SCRIPT) $(CLOCK_SCRIPTS) $(PARTITION_CLOCK_REPORTS))
	$(call run_stage,cts,$(OPENROAD) $(CTS_SCRIPT))

global_route: $(LEVEL_DIR)/global_route.done
$(LEVEL_DIR)/global_route.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/cts.done $(STAGE_COMMON) $(call hash,$(GLOBAL_ROUTE_SCRIPT) $(DETOUR_SCRIPTS) flow/trunk.tcl)
	$(call run_stage,global_route,$(OPENROAD) $(GLOBAL_ROUTE_SCRIPT))

detail_route: $(LEVEL_DIR)/detail_route.done
$(LEVEL_DIR)/detail_route.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/global_route.done $(STAGE_COMMON) $(call hash,flow/detail_route.tcl)
	$(call run_stage,detail_route,$(OPENROAD) flow/detail_route.tcl)

eco: $(LEVEL_DIR)/eco.done
$(LEVEL_DIR)/eco.done: $(HASH_DIR)/route_settings.sha256 $(HASH_DIR)/eco_settings.sha256 $(LEVEL_DIR)/detail_route.done $(STAGE_COMMON) \
		$(call hash,$(ECO_SCRIPT) flow/extract.tcl flow/reroute.tcl flow/trunk.tcl $(CLOCK_SCRIPTS) $(DETOUR_SCRIPTS))
	$(call run_stage,eco,$(OPENROAD) $(ECO_SCRIPT))

# Touch-up round on the routed database
# The round repairs what the repair round's route leaves on its extracted parasitics (flow/touchup.tcl) and
# routes the changed nets again (flow/touchup_route.tcl), each route attempt in a session of its own. An attempt
# that stops on a pin without access (DRT-1231) exits with code 3 after listing the nets around that pin, whose
# wires the next attempt takes up; a fifth attempt is not made. The top's final stage starts from it (run
# T30t: setup and hold then passed signoff, where T30 without it missed hold by 9.5 ps); the partition's starts
# from the repair round, as in run P10. FINISH_SOURCE=eco, touchup, trunk_reroute or trunk_local on make's
# command line chooses, and TOUCHUP_SOURCE=eco or trunk_local the round's own source.
FINISH_SOURCE ?= $(if $(filter connection_table,$(LEVEL)),vt_swap,eco)
FINISH_DATABASES := touchup=5_4_touchup touchup2=5_5_touchup2 trunk_reroute=5_5_trunk_reroute \
	trunk_local=5_3_trunk_local vt_swap=5_5_vt_swap
FINISH_DATABASE := $(or $(patsubst $(FINISH_SOURCE)=%,%,$(filter $(FINISH_SOURCE)=%,$(FINISH_DATABASES))),5_3_eco)
TOUCHUP_SOURCE ?= eco
TOUCHUP_DATABASE := $(if $(filter trunk_local,$(TOUCHUP_SOURCE)),5_3_trunk_local,5_3_eco)
TOUCHUP_ATTEMPTS := 4

touchup: $(LEVEL_DIR)/touchup.done
$(LEVEL_DIR)/touchup_repair.done: $(HASH_DIR)/route_settings.sha256 $(HASH_DIR)/eco_settings.sha256 \
		$(LEVEL_DIR)/$(TOUCHUP_SOURCE).done $(STAGE_COMMON) \
		$(call hash,flow/touchup.tcl flow/reroute.tcl flow/trunk.tcl flow/extract.tcl $(CLOCK_SCRIPTS))
	$(call run_stage,touchup,env TOUCHUP_SOURCE=$(TOUCHUP_DATABASE) $(OPENROAD) flow/touchup.tcl)
$(LEVEL_DIR)/touchup.done: $(LEVEL_DIR)/touchup_repair.done $(STAGE_COMMON) $(call hash,flow/touchup_route.tcl flow/reroute.tcl flow/extract.tcl)
	@rm -f $(LEVEL_DIR)/touchup_taken_up.txt
	$(call run_stage,touchup_route,bash -c 'for attempt in $$(seq $(TOUCHUP_ATTEMPTS)); do \
		echo "touchup_route: attempt $$attempt"; $(OPENROAD) flow/touchup_route.tcl; status=$$?; \
		[ $$status -eq 3 ] || exit $$status; done; echo "touchup_route: $(TOUCHUP_ATTEMPTS) attempts stopped"; exit 1')

# Second touch-up round
# It repairs the first round's extracted route, which moves away from what that round repaired on when its
# route needed more than one attempt: on run T31 the first round ended at +19.9 ps of setup on its estimates,
# and after three attempts, which took up 369 more nets around two pins without access, at -45.7 ps extracted.
# The stage is not part of the default flow: FINISH_SOURCE=touchup2 on make's command line finishes from it.
TOUCHUP2 := TOUCHUP_SOURCE=5_4_touchup TOUCHUP_STAGE=5_5_touchup2 TOUCHUP_NAME=touchup2
touchup2: $(LEVEL_DIR)/touchup2.done
$(LEVEL_DIR)/touchup2_repair.done: $(LEVEL_DIR)/touchup.done $(STAGE_COMMON) \
		$(call hash,flow/touchup.tcl flow/reroute.tcl flow/trunk.tcl flow/extract.tcl $(CLOCK_SCRIPTS))
	$(call run_stage,touchup2,env $(TOUCHUP2) $(OPENROAD) flow/touchup.tcl)
$(LEVEL_DIR)/touchup2.done: $(LEVEL_DIR)/touchup2_repair.done $(STAGE_COMMON) \
		$(call hash,flow/touchup_route.tcl flow/reroute.tcl flow/extract.tcl)
	@rm -f $(LEVEL_DIR)/touchup2_taken_up.txt
	$(call run_stage,touchup2_route,env $(TOUCHUP2) bash -c 'for attempt in $$(seq $(TOUCHUP_ATTEMPTS)); do \
		echo "touchup2_route: attempt $$attempt"; $(OPENROAD) flow/touchup_route.tcl; status=$$?; \
		[ $$status -eq 3 ] || exit $$status; done; echo "touchup2_route: $(TOUCHUP_ATTEMPTS) attempts stopped"; exit 1')

# Threshold-voltage swap on the touch-up round's route
# Every data cell on a path under the setup margin takes its SLVT twin, which has the same footprint and pins,
# so the route and its extracted parasitics stand (flow/vt_swap.tcl). The top's final stage starts from it.
vt_swap: $(LEVEL_DIR)/vt_swap.done
$(LEVEL_DIR)/vt_swap.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/touchup.done $(STAGE_COMMON) \
		$(call hash,flow/vt_swap.tcl flow/reroute.tcl $(CLOCK_SCRIPTS))
	$(call run_stage,vt_swap,$(OPENROAD) flow/vt_swap.tcl)

# Clock trunk reroute on the touch-up round's database
# The trunk nets that still have wires off the trunk layers are taken up and routed again on guides of the trunk
# layers (flow/trunk_reroute.tcl), with the touch-up route's attempts on DRT-1231. The stage is not part of the
# default flow: FINISH_SOURCE=trunk_reroute on make's command line finishes from it. TRUNK_REROUTE_GUIDES=route
# guides each net along its old route, lifted onto the trunk layers, in place of the box of its pins (run P10L2).
TRUNK_REROUTE_GUIDES ?= span
trunk_reroute: $(LEVEL_DIR)/trunk_reroute.done
$(LEVEL_DIR)/trunk_reroute.done: $(LEVEL_DIR)/touchup.done $(STAGE_COMMON) $(call hash,flow/trunk_reroute.tcl flow/trunk.tcl flow/reroute.tcl flow/extract.tcl)
	@rm -f $(LEVEL_DIR)/trunk_reroute_taken_up.txt
	$(call run_stage,trunk_reroute,env TRUNK_REROUTE_GUIDES=$(TRUNK_REROUTE_GUIDES) bash -c 'for attempt in $$(seq $(TOUCHUP_ATTEMPTS)); do \
		echo "trunk_reroute: attempt $$attempt"; $(OPENROAD) flow/trunk_reroute.tcl; status=$$?; \
		[ $$status -eq 3 ] || exit $$status; done; echo "trunk_reroute: $(TOUCHUP_ATTEMPTS) attempts stopped"; exit 1')

# Local trunk pass between the repair and touch-up rounds
# On the repair round's database, the load cells of trunk connections within TRUNK_LOCAL_REACH_UM of their
# drivers are moved beside them, where the wire between the two lies within pin access (flow/trunk_local.tcl),
# and the trunk reroute follows. It comes ahead of the touch-up round, which then repairs on the trunk's final
# wires (run T30r lost 27.4 ps of setup when the reroute came after it). The stage is not part of the default
# flow: TOUCHUP_SOURCE=trunk_local starts the touch-up round from it, and FINISH_SOURCE=trunk_local finishes
# from it. TRUNK_REROUTE_GUIDES=route applies here too (run P10L2 on the partition).
TRUNK_LOCAL_REACH_UM ?= 4.0
TRUNK_LOCAL := TRUNK_REROUTE_SOURCE=5_3_eco TRUNK_REROUTE_STAGE=5_3_trunk_local TRUNK_REROUTE_NAME=trunk_local \
	TRUNK_LOCAL_REACH_UM=$(TRUNK_LOCAL_REACH_UM) TRUNK_REROUTE_GUIDES=$(TRUNK_REROUTE_GUIDES)
trunk_local: $(LEVEL_DIR)/trunk_local.done
$(LEVEL_DIR)/trunk_local.done: $(LEVEL_DIR)/eco.done $(STAGE_COMMON) \
		$(call hash,flow/trunk_reroute.tcl flow/trunk_local.tcl flow/trunk.tcl flow/reroute.tcl flow/extract.tcl)
	@rm -f $(LEVEL_DIR)/trunk_local_taken_up.txt
	$(call run_stage,trunk_local,env $(TRUNK_LOCAL) bash -c 'for attempt in $$(seq $(TOUCHUP_ATTEMPTS)); do \
		echo "trunk_local: attempt $$attempt"; $(OPENROAD) flow/trunk_reroute.tcl; status=$$?; \
		[ $$status -eq 3 ] || exit $$status; done; echo "trunk_local: $(TOUCHUP_ATTEMPTS) attempts stopped"; exit 1')

finish: $(LEVEL_DIR)/finish.done
$(LEVEL_DIR)/finish.done: $(HASH_DIR)/route_settings.sha256 $(LEVEL_DIR)/$(FINISH_SOURCE).done $(STAGE_COMMON) $(call hash,flow/finish.tcl flow/extract.tcl)
	$(call run_stage,finish,env FINISH_DATABASE=$(FINISH_DATABASE) $(OPENROAD) flow/finish.tcl)

gds: $(LEVEL_DIR)/gds.done
$(LEVEL_DIR)/gds.done: $(LEVEL_DIR)/finish.done $(STAGE_COMMON) $(call hash,flow/gds.py)
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py)

# Partition views for the top
# The LEF and the port stub come from one session, and each corner's timing model from a session of its own.
# VIEW_STAGE=finish writes them from the routed database, place from the placed one.
VIEW_CORNERS := SS TT FF
VIEW_STAGE ?= place
VIEW_SOURCE := $(if $(filter finish,$(VIEW_STAGE)),6_final,3_3_placed)

abstract: $(ABSTRACT_DIR)/abstract.done
$(ABSTRACT_DIR)/abstract.done: $(LEVEL_DIR)/$(VIEW_STAGE).done $(STAGE_COMMON) \
		$(call hash,flow/abstract.tcl flow/extract.tcl constraints/$(LEVEL).func.sdc $(LEVEL_DIR)/$(VIEW_SOURCE).odb)
	@mkdir -p $(@D)
	$(call run_stage,abstract,env VIEW_DIR=$(ABSTRACT_DIR) VIEW_SOURCE=$(VIEW_SOURCE) \
		VIEW_SDC=constraints/$(LEVEL).func.sdc bash -ec 'for part in lef $(VIEW_CORNERS); do \
		echo "abstract: $$part"; VIEW_PART=$$part $(OPENROAD) flow/abstract.tcl; done')

# Hand-off views of a level
# They are written from the level's routed database and GDS as they stand, so that no stage is rebuilt. The LEF
# and the port stub come from one session, each corner's timing model and SPEF from a session of its own, as
# for the partition views, then one session for each mode's SDC, the netlists and the pin order table.
HANDOFF_DIR := $(LEVEL_DIR)/handoff
HANDOFF_MODES := func shift

handoff: $(HANDOFF_DIR)/handoff.done
$(HANDOFF_DIR)/handoff.done: $(STAGE_COMMON) $(call hash,flow/abstract.tcl flow/extract.tcl flow/handoff.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL).$(mode).sdc) constraints/pin_order.tcl \
		scripts/rules_report.tcl $(LEVEL_DIR)/6_final.odb $(LEVEL_DIR)/6_final.gds)
	@mkdir -p $(@D)
	$(call run_stage,handoff,env VIEW_DIR=$(HANDOFF_DIR) VIEW_SOURCE=6_final VIEW_SDC=constraints/$(LEVEL).func.sdc \
		VIEW_STUB=$(HANDOFF_DIR)/$(DESIGN)_ports.v VIEW_REPORT=handoff HANDOFF_DIR=$(HANDOFF_DIR) bash -ec ' \
		cp $(LEVEL_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds; \
		for part in lef $(VIEW_CORNERS); do \
			echo "handoff: views $$part"; VIEW_PART=$$part $(OPENROAD) flow/abstract.tcl; done; \
		for mode in $(HANDOFF_MODES); do \
			echo "handoff: mode $$mode"; HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff.tcl; done; \
		echo "handoff: rules report"; \
		DATABASE=$(LEVEL_DIR)/6_final.odb $(OPENROAD) scripts/rules_report.tcl > $(HANDOFF_DIR)/$(DESIGN)_rules.txt || true; \
		grep "^RULES " $(HANDOFF_DIR)/$(DESIGN)_rules.txt')

# Checks of the hand-off views
# Every check runs and logs to build/checks, and the target fails at the end if any of them failed. The
# Liberty is compared with the level's own timing at SS and FF, the top's through the partition views that
# it was built with. Each mode's SDC must leave no endpoint unconstrained on the hand-off netlist, with the
# partition's views at the top.
BLOCK_VIEWS = $(foreach block,$(filter-out fake%,$(BLACK_BOXES)),$(ABSTRACT_DIR)/$(block)_$$corner.lib)
HANDOFF_VIEWS := $(foreach macro,$(BLACK_BOXES),$(wildcard $(ABSTRACT_DIR)/$(macro)_SS.lib))

handoff_check: $(HANDOFF_DIR)/handoff.done
	@mkdir -p build/checks
	@set -o pipefail; status=0; log=build/checks/handoff_$(LEVEL); \
	$(PYTHON_EXE) scripts/lef_gds.py $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds \
		2>&1 | tee $$log.lef.log || status=1; \
	for netlist in $(DESIGN).v $(DESIGN)_physical.v; do \
		scripts/netlist_database.sh $(DESIGN) $(HANDOFF_DIR)/$$netlist $(LEVEL_DIR)/6_final.odb \
			$$([ $$netlist = $(DESIGN).v ] || echo physical) 2>&1 | tee $$log.$$netlist.log || status=1; \
	done; \
	for corner in SS FF; do \
		DESIGN=$(DESIGN) CORNER=$$corner NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef \
			LIBERTY=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib BLOCK_LIBERTY="$(BLOCK_VIEWS)" \
			sta -no_splash -exit scripts/liberty_timing.tcl \
			2>&1 | grep -v "^Warning" | tee $$log.liberty_$$corner.log || status=1; \
		tail -n 1 $$log.liberty_$$corner.log | grep -q "^LIBERTY PASS" || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
		DESIGN=$(DESIGN) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SDC=$(HANDOFF_DIR)/$(DESIGN).$$mode.sdc \
			VIEWS="$(HANDOFF_VIEWS)" REPORT_DIR=build/checks sta -no_splash -exit scripts/constrained_endpoints.tcl \
			2>&1 | grep -v "^Warning" | tee $$log.constrained_$$mode.log || status=1; \
		tail -n 1 $$log.constrained_$$mode.log | grep -q "^CONSTRAINED PASS" || status=1; \
	done; \
	echo "HANDOFF $$([ $$status = 0 ] && echo PASS || echo FAIL) $(LEVEL)"; exit $$status

# North strip congestion of the placed top
.PHONY: strip
strip: $(LEVEL_DIR)/place.done
	$(OPENROAD) flow/$(LEVEL).strip.tcl 2>&1 | tee $(LEVEL_DIR)/logs/strip.log; exit $${PIPESTATUS[0]}

# Floorplan and scan check on the placed database
check_floorplan: $(LEVEL_DIR)/place.done
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LEVEL_DIR)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

clean_level:
	rm -rf $(LEVEL_DIR)/*.done $(LEVEL_DIR)/hash

# Continuous integration
# Sign-off on sources at both levels with coverage, the partition through placement with its
# floorplan check, and the early sign-off of each level.
CI_DIR := build/ci
.PHONY: ci ci_function ci_partition ci_top

ci: ci_function ci_partition ci_top
	@echo "ci: all steps passed"

ci_function:
	signoff lock
	signoff run signoff/lookup_pipe.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/lookup_pipe_function
	signoff run signoff/connection_table.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/connection_table_function

ci_partition:
	$(SUBMAKE) place LEVEL=lookup_pipe
	$(SUBMAKE) check_floorplan LEVEL=lookup_pipe
	signoff run signoff/lookup_pipe.toml --early build/lookup_pipe/3_3_placed.odb --out $(CI_DIR)/lookup_pipe_early

ci_top:
	$(SUBMAKE) abstract LEVEL=lookup_pipe
	$(SUBMAKE) synth LEVEL=connection_table
	signoff run signoff/connection_table.toml --early build/connection_table/1_synth.v --out $(CI_DIR)/connection_table_early

# Full sign-off from a clean checkout
# Each level is built to GDS and judged by signoff in full, the partition first because the top reads its
# views and its run. A failing run does not stop the rest, so that every check reports. The summary at the
# end gives each verdict and fails unless both levels pass signoff and every own check passes. The own
# checks end with each level's hand-off views and their checks.
SIGNOFF_DIR := build/signoff
CHECK_DIR := build/checks
PIPE_OUT := $(SIGNOFF_DIR)/lookup_pipe
TOP_OUT := $(SIGNOFF_DIR)/connection_table
.PHONY: signoff signoff_partition signoff_top own_checks signoff_summary

signoff: signoff_partition signoff_top own_checks
	@$(SUBMAKE) --no-print-directory signoff_summary

# Judge the logs of a full sign-off
# A level passes when its log ends in SIGNOFF PASS, since OPEN and PARTIAL exit 0 too. Every log in the
# check folder is read, so a check added to own_checks is judged without a change here. Its last line must be
# a PASS verdict (NAME PASS ...), and a log that ends in anything else, such as a crash or make's error line,
# fails.
signoff_summary:
	@status=0; \
	for level in lookup_pipe connection_table; do \
		log=$(SIGNOFF_DIR)/$$level.log; \
		last=$$(tail -n 1 $$log 2>/dev/null); \
		if [[ "$$last" =~ ^SIGNOFF\ PASS( |$$) ]]; then verdict=passed; else verdict=failed; status=1; fi; \
		echo "signoff_summary: $$level $$verdict: $${last:-no log $$log}"; \
	done; \
	logs=$$(ls $(CHECK_DIR)/*.log 2>/dev/null); \
	if [ -z "$$logs" ]; then echo "signoff_summary: no check logs in $(CHECK_DIR)"; status=1; fi; \
	for log in $$logs; do \
		last=$$(tail -n 1 $$log); \
		if [[ "$$last" =~ ^[A-Z_]+\ PASS( |$$) ]]; then verdict=passed; \
		elif [[ "$$last" =~ ^[A-Z_]+\ FAIL( |$$) ]]; then verdict=failed; status=1; \
		else verdict="failed, no verdict line"; status=1; fi; \
		echo "signoff_summary: $$(basename $$log .log) $$verdict: $$last"; \
	done; \
	echo "signoff_summary: $$([ $$status = 0 ] && echo "every level and check passed" || echo "not signed off")"; \
	exit $$status

signoff_partition:
	$(SUBMAKE) gds LEVEL=lookup_pipe
	$(SUBMAKE) abstract LEVEL=lookup_pipe VIEW_STAGE=finish
	@mkdir -p $(SIGNOFF_DIR)
	-signoff run signoff/lookup_pipe.toml --record --out $(PIPE_OUT) > $(PIPE_OUT).log 2>&1

signoff_top:
	$(SUBMAKE) gds LEVEL=connection_table
	@mkdir -p $(SIGNOFF_DIR)
	-signoff run signoff/connection_table.toml --record --out $(TOP_OUT) > $(TOP_OUT).log 2>&1

own_checks:
	@mkdir -p $(CHECK_DIR)
	-scripts/scan_shift.sh lookup_pipe build/lookup_pipe/6_final.v > $(CHECK_DIR)/scan_lookup_pipe.log 2>&1
	-scripts/scan_shift.sh connection_table build/connection_table/6_final.v build/lookup_pipe/6_final.v \
		> $(CHECK_DIR)/scan_connection_table.log 2>&1
	-scripts/fourstate_reset.sh lookup_pipe build/lookup_pipe/6_final.v > $(CHECK_DIR)/fourstate_lookup_pipe.log 2>&1
	-scripts/fourstate_reset.sh connection_table build/connection_table/6_final.v build/lookup_pipe/6_final.v \
		> $(CHECK_DIR)/fourstate_connection_table.log 2>&1
	-for level in lookup_pipe connection_table; do \
		DATABASE=build/$$level/6_final.odb openroad -no_init -exit scripts/rules_report.tcl \
			> $(CHECK_DIR)/rules_$$level.log 2>&1; \
		DATABASE=build/$$level/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl \
			> $(CHECK_DIR)/slvt_$$level.log 2>&1; \
	done
	-DATABASE=build/lookup_pipe/6_final.odb openroad -no_init -exit scripts/utilization.tcl \
		> $(CHECK_DIR)/utilization_lookup_pipe.log 2>&1
	-DATABASE=build/connection_table/5_1_grouted.odb openroad -no_init -exit scripts/partition_crossings.tcl \
		> $(CHECK_DIR)/partition_crossings.log 2>&1
	-for corner in SS FF; do for mode in func shift; do \
		TOP_NETLIST=$(TOP_OUT)/layout/final.v TOP_SPEF=$(TOP_OUT)/parasitics/$$corner.spef \
		PARTITION_NETLIST=$(PIPE_OUT)/layout/final.v PARTITION_SPEF=$(PIPE_OUT)/parasitics/$$corner.spef \
		FLAT_SDC=constraints/connection_table.$$mode.sdc REPORT_DIR=$(CHECK_DIR)/flat_timing_$${mode}_$$corner \
		CORNER=$$corner sta -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_$${mode}_$$corner.log 2>&1; \
	done; done
	-TOP_NETLIST=$(TOP_OUT)/layout/final.v TOP_SPEF=$(TOP_OUT)/parasitics/SS.spef \
		PARTITION_NETLIST=$(PIPE_OUT)/layout/final.v PARTITION_SPEF=$(PIPE_OUT)/parasitics/SS.spef \
		sta -exit scripts/clock_skew.tcl > $(CHECK_DIR)/clock_skew.log 2>&1
	-TOP_NETLIST=$(TOP_OUT)/layout/final.v TOP_SPEF=$(TOP_OUT)/parasitics/SS.spef \
		PARTITION_NETLIST=$(PIPE_OUT)/layout/final.v PARTITION_SPEF=$(PIPE_OUT)/parasitics/SS.spef \
		sta -exit scripts/reset_assert.tcl > $(CHECK_DIR)/reset_assert.log 2>&1
	-for level in lookup_pipe connection_table; do \
		$(SUBMAKE) --no-print-directory handoff_check LEVEL=$$level > $(CHECK_DIR)/handoff_check_$$level.log 2>&1; \
	done
