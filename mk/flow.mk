FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_CORES = 8

PLATFORM_OUT = $(FLOW_ROOT)/build/platform/asap7_m7
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/taiyi_rpc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/taiyi_rpc/base
FLOW_CONFIG = $(FLOW_ROOT)/flow/taiyi_rpc/config.mk
FLOW_TCL = $(FLOW_ROOT)/flow/taiyi_rpc

export TMPDIR = /tmp

# DFFHQx4 has no scan twin. the platform sets DONT_USE_CELLS itself, so the whole
# list goes on the command line. synthesis maps to LVT alone and to no scan flop.
# after the scan swap the scan flops may be resized, since a 24-stream fanout hangs
# on single snoop registers.
DONT_USE_FLOW = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH = $(DONT_USE_FLOW) SDF* *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	RTL_FILES='$(FLOW_RTL)' $(FLOW_OVERRIDES)
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)'
ORFS_STAGE = $(ORFS) DONT_USE_CELLS='$(DONT_USE_FLOW)'

# inputs
# the sources are design.json's list, or every file under rtl/ (packages first)
# while that list is empty.
FLOW_RTL_LISTED = $(if $(wildcard $(FLOW_ROOT)/design.json),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
FLOW_RTL_FOUND = $(sort $(shell find $(FLOW_ROOT)/rtl -name '*.sv'))
FLOW_RTL = $(if $(strip $(FLOW_RTL_LISTED)),$(addprefix $(FLOW_ROOT)/,$(FLOW_RTL_LISTED)),$(filter %_pkg.sv,$(FLOW_RTL_FOUND)) $(filter-out %_pkg.sv,$(FLOW_RTL_FOUND)))
FLOW_SDC = $(FLOW_ROOT)/constraints/taiyi_rpc_func.sdc

PLATFORM_INPUTS = $(FLOW_ROOT)/scripts/derive_platform.tcl \
	$(addprefix $(KIT_PLATFORM)/,config.mk lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl KLayout/asap7.lyt KLayout/asap7.lyp)
SYNTH_INPUTS = $(FLOW_SDC) $(FLOW_RTL)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_TCL)/,setup.tcl scan_swap.tcl scan_netlist.tcl macros.tcl pdn.tcl bumps.tcl straps.tcl pins.tcl post_pdn.tcl bump_sources.tcl)
PLACE_INPUTS = $(addprefix $(FLOW_TCL)/,place.tcl scan_stitch.tcl scan_netlist.tcl check_place.tcl)
CTS_INPUTS = $(addprefix $(FLOW_TCL)/,pre_cts.tcl post_cts.tcl clock_split.tcl)
GRT_INPUTS = $(FLOW_TCL)/pre_global_route.tcl $(FLOW_TCL)/clock_split.tcl $(FLOW_TCL)/routing_layers.tcl
ROUTE_INPUTS =
ECO_INPUTS = $(addprefix $(FLOW_TCL)/,eco_extract.tcl eco.tcl eco_route.tcl detours.tcl routing_layers.tcl)
ECO2_INPUTS = $(ECO_INPUTS)
TREE_INPUTS = $(addprefix $(FLOW_TCL)/,eco_extract.tcl tree_repair.tcl eco_route.tcl detours.tcl routing_layers.tcl)
FIX_INPUTS = $(addprefix $(FLOW_TCL)/,eco_extract.tcl eco_fix.tcl detours.tcl)
FINAL_INPUTS = $(FLOW_CONFIG)

# stages are keyed on the content of their inputs, not on dates, because the checkout
# can be cloned afresh while build/ survives. each stage has a stamp file that
# holds a hash of its inputs and of the stage before it, and is rewritten only when
# that changes. A missing input is an error, never an empty hash.
content_hash = $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing flow input $(file)))) \
	$(shell { echo '$(2)'; cat $(1) </dev/null; } | sha256sum | cut -c1-32))

define stamp_rule
$(FLOW_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

# config.mk is arranged by stage, and each stage hashes it only from the top down to
# the heading of the stage after it. a new clock tree setting, for example, leaves
# synthesis, floorplan and placement standing. comment lines are left out.
config_until = $(if $(shell grep -qx '\# $(1)' $(FLOW_CONFIG) && echo found),,$(error no heading "$(1)" in $(FLOW_CONFIG))) \
	$(shell sed '/^\# $(1)$$/q' $(FLOW_CONFIG) | grep -v '^\#' | sha256sum | cut -c1-32)

PLATFORM_HASH = $(call content_hash,$(PLATFORM_INPUTS),$(KIT_PLATFORM))
SYNTH_HASH = $(call content_hash,$(SYNTH_INPUTS),$(PLATFORM_HASH) $(call config_until,outline) $(DONT_USE_SYNTH) $(FLOW_OVERRIDES))
FLOORPLAN_HASH = $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH) $(call config_until,placement) $(DONT_USE_FLOW))
PLACE_HASH = $(call content_hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH) $(call config_until,clock tree))
CTS_HASH = $(call content_hash,$(CTS_INPUTS),$(PLACE_HASH) $(call config_until,global route))
GRT_HASH = $(call content_hash,$(GRT_INPUTS),$(CTS_HASH) $(call config_until,detailed route))
ROUTE_HASH = $(call content_hash,$(ROUTE_INPUTS),$(GRT_HASH) $(call config_until,finishing))
ECO_HASH = $(call content_hash,$(ECO_INPUTS),$(ROUTE_HASH) $(ECO_ROUND))
ECO2_HASH = $(call content_hash,$(ECO2_INPUTS),$(ECO_HASH) $(ECO2_ROUND))
TREE_HASH = $(call content_hash,$(TREE_INPUTS),$(ECO_HASH) $(TREE_ROUND))
FIX_HASH = $(call content_hash,$(FIX_INPUTS),$(TREE_HASH) $(ECO_FIX))
FINAL_HASH = $(call content_hash,$(FINAL_INPUTS),$(FIX_HASH))

$(eval $(call stamp_rule,platform,$$(PLATFORM_HASH)))
$(eval $(call stamp_rule,synth,$$(SYNTH_HASH)))
$(eval $(call stamp_rule,floorplan,$$(FLOORPLAN_HASH)))
$(eval $(call stamp_rule,place,$$(PLACE_HASH)))
$(eval $(call stamp_rule,cts,$$(CTS_HASH)))
$(eval $(call stamp_rule,grt,$$(GRT_HASH)))
$(eval $(call stamp_rule,route,$$(ROUTE_HASH)))
$(eval $(call stamp_rule,eco,$$(ECO_HASH)))
$(eval $(call stamp_rule,eco2,$$(ECO2_HASH)))
$(eval $(call stamp_rule,tree,$$(TREE_HASH)))
$(eval $(call stamp_rule,fix,$$(FIX_HASH)))
$(eval $(call stamp_rule,final,$$(FINAL_HASH)))

.PHONY: FORCE platform synth outline floorplan place place-report place-repair place-image \
	place-finish cts grt route eco eco2 tree fix final layout-image elapsed cts-report grt-report route-report final-report

SOURCES_TOML = $(FLOW_ROOT)/signoff/taiyi_rpc.sources.toml

platform: $(PLATFORM_OUT)/config.mk
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb $(SOURCES_TOML)
place: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_REPORTS)/3_place_checks.rpt $(SOURCES_TOML)

$(PLATFORM_OUT)/config.mk: $(FLOW_STAMPS)/platform.hash
	tclsh $(FLOW_ROOT)/scripts/derive_platform.tcl $(KIT_PLATFORM) $(PLATFORM_OUT)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash $(PLATFORM_OUT)/config.mk
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

# the outline that the synthesized netlist asks for, to be typed into config.mk
outline: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/outline.tcl RUN_LOG_NAME_STEM=1_outline

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_RESULTS)/1_synth.odb
	rm -f $(FLOW_RESULTS)/2_*
	$(ORFS_STAGE) do-floorplan

# the bump sources of the sign-off configuration follow the floorplan. the file is
# committed, so a fresh checkout keeps it until the floorplan is built again.
$(SOURCES_TOML): $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/bump_sources.tcl RUN_LOG_NAME_STEM=2_bump_sources SOURCES_FILE=$@

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_REPORTS)/3_place_checks.rpt
	$(ORFS_STAGE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_REPORTS)/3_place_checks.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/check_place.tcl RUN_LOG_NAME_STEM=3_place_checks

# size, threshold voltages and slack by clock after global placement
place-report: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/report_place.tcl RUN_LOG_NAME_STEM=3_place_report \
		REPORT_ODB=3_3_place_gp.odb REPORT_NAME=3_place_timing.rpt

# outside CI: one setup repair on the detailed placement (ORFS's 3_6 step), to read
# the timing that placement reaches before the clock tree. the tree stage starts from
# 3_place.odb, since a hold repair against ideal clocks only adds buffers that the
# tree makes wrong.
place-repair: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/report_place.tcl RUN_LOG_NAME_STEM=3_6_place_report \
		REPORT_ODB=3_6_place_repair_timing.odb REPORT_NAME=3_6_place_timing.rpt

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(ORFS_STAGE) do-3_6_place_repair_timing

# later stages
# every stage below writes its own database, so a run restarts at the first stage
# whose inputs changed. stages without inputs of their own follow the database
# before them by date, which is safe inside build/.
place-finish: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
eco2: $(FLOW_RESULTS)/5_4_eco2.odb
tree: $(FLOW_RESULTS)/5_4_tree.odb
fix: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_6_* $(FLOW_RESULTS)/3_place.*
	$(ORFS_STAGE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS_STAGE) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.hash $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/route.guide
	$(ORFS_STAGE) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.hash $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_route.*
	$(ORFS_STAGE) do-5_2_route do-5_3_fillcell

# the eco repairs on the extracted parasitics of the routed database, and its detailed
# route writes 5_4_eco.odb. the route is run again, up to three times, when it stops on
# a pin without access point. a net whose fresh global route misses a pin (RSZ-0074)
# is left as routed and the repair starts again (eco.tcl). the split of slow tree nets
# (ECO_SPLIT_SLEW) is off here: with three nets split on full_19, the repair after the
# global route stopped on 220 nets in turn without a complete global route (RSZ-0074)
# and did not finish.
ECO_ROUND = ECO_INPUT=5_3_fillcell ECO_INPUT_SDC=5_1_grt.sdc ECO_NAME=5_4_eco ECO_DETOURS=0 SLEW_MARGIN=10 \
	ECO_BUFFERING=0 ECO_SPLIT_SLEW=0

# outside the chain and outside CI: a second round on the first round's routed
# database, in the same way, with buffering and gate cloning in the setup repair, the
# tree nets still over 55 ps split (5 ps under the limit, for the route of the changed
# nets), and the nets that the router took the long way round routed again. its
# global route misses pins of tens of nets, and its first slew repair stops on such
# nets one at a time (RSZ-0074), so it has not yet run to its end.
ECO2_ROUND = ECO_INPUT=5_4_eco ECO_INPUT_SDC=5_4_eco.sdc ECO_NAME=5_4_eco2 ECO_DETOURS=1 SLEW_MARGIN=10 \
	ECO_BUFFERING=1 ECO_SPLIT_SLEW=55

# eco_route: stage name, round settings. the detailed route of a round's unrouted
# database, run again up to three times when it stops on a pin without access point
define eco_route
	for attempt in 1 2 3 4; do \
	    $(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$attempt $(2) && break; \
	    test $$attempt -lt 4 && test -f $(FLOW_RESULTS)/$(1)_retry || exit 1; \
	done
endef

# eco_round: stage name, round settings
define eco_round
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract $(2)
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco.tcl RUN_LOG_NAME_STEM=$(1) $(2)
	$(call eco_route,$(1),$(2))
endef

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.hash $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_route.*
	$(call eco_round,5_4_eco,$(ECO_ROUND))

$(FLOW_RESULTS)/5_4_eco2.odb: $(FLOW_STAMPS)/eco2.hash $(FLOW_RESULTS)/5_4_eco.odb
	rm -f $(FLOW_RESULTS)/5_4_eco2*
	$(call eco_round,5_4_eco2,$(ECO2_ROUND))

# the tree repair reads the clock tree on the extracted parasitics of the eco's routed
# database, which is the last route of the tree's wires, splits every tree net with a
# pin over TREE_REPAIR_SLEW by a clone of its driver (tree_repair.tcl), and routes
# only the nets that it changed. the fix stage after it moves no cell and no wire.
TREE_ROUND = ECO_INPUT=5_4_eco ECO_INPUT_SDC=5_4_eco.sdc ECO_NAME=5_4_tree TREE_REPAIR_SLEW=52

$(FLOW_RESULTS)/5_4_tree.odb: $(FLOW_STAMPS)/tree.hash $(FLOW_RESULTS)/5_4_eco.odb
	rm -f $(FLOW_RESULTS)/5_4_tree* $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_route.*
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_tree_extract $(TREE_ROUND)
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/tree_repair.tcl RUN_LOG_NAME_STEM=5_4_tree $(TREE_ROUND)
	$(call eco_route,5_4_tree,$(TREE_ROUND))

# the fix stage times the tree repair's routed database on its extracted parasitics and swaps
# cells for their twins of another threshold voltage, which moves no cell and no wire:
# tree drivers with a slow pin to the super-low one, clock buffers over early port
# registers to the regular one and over late ones to the super-low one, cells on the
# paths below the setup target to faster ones, and cells on the paths below the hold
# target to slower ones.
ECO_FIX = ECO_INPUT=5_4_tree ECO_INPUT_SDC=5_4_tree.sdc ECO_NAME=5_5_fix \
	ECO_FIX_CLOCK_SLEW=58 ECO_FIX_PORT_MARGIN=8 ECO_FIX_SETUP_TARGET=10 ECO_FIX_HOLD_FLOOR=0 ECO_FIX_HOLD_TARGET=6 \
	ECO_FIX_STEPS=60

$(FLOW_RESULTS)/5_5_fix.odb: $(FLOW_STAMPS)/fix.hash $(FLOW_RESULTS)/5_4_tree.odb
	rm -f $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_route.*
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_fix_extract $(ECO_FIX)
	$(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix $(ECO_FIX)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_fix.odb
	cp $(FLOW_RESULTS)/5_5_fix.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.hash $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS_STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_STAGE) do-gds

# run time and peak memory of every step
elapsed:
	$(ORFS_STAGE) elapsed

# timing, clock tree and size of a stage's database, read beside the next stage
stage_report = $(ORFS_STAGE) run RUN_SCRIPT=$(FLOW_TCL)/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report \
	REPORT_ODB=$(2) REPORT_PARASITICS=$(3) REPORT_NAME=$(1)

cts-report: $(FLOW_RESULTS)/4_cts.odb
	$(call stage_report,4_cts,4_cts.odb,placement)

grt-report: $(FLOW_RESULTS)/5_1_grt.odb
	$(call stage_report,5_1_grt,5_1_grt.odb,global_routing)

route-report: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(call stage_report,5_3_route,5_3_fillcell.odb,extracted)

final-report: $(FLOW_RESULTS)/6_final.odb
	$(call stage_report,6_final,6_final.odb,extracted)

place-image: $(FLOW_WORK)/taiyi_rpc_placed.png

$(FLOW_WORK)/taiyi_rpc_placed.png: $(FLOW_RESULTS)/3_3_place_gp.odb
	IMAGE_ODB=$< IMAGE_BOXES=$(@:.png=.boxes) openroad -exit -no_splash -threads $(FLOW_CORES) $(FLOW_TCL)/image.tcl
	IMAGE_BOXES=$(@:.png=.boxes) IMAGE_FILE=$@ klayout -zz -r $(FLOW_TCL)/image.py

layout-image: $(FLOW_WORK)/taiyi_rpc_routed.png

$(FLOW_WORK)/taiyi_rpc_routed.png: $(FLOW_RESULTS)/6_final.odb
	IMAGE_ODB=$< IMAGE_BOXES=$(@:.png=.boxes) openroad -exit -no_splash -threads $(FLOW_CORES) $(FLOW_TCL)/image.tcl
	IMAGE_BOXES=$(@:.png=.boxes) IMAGE_FILE=$@ klayout -zz -r $(FLOW_TCL)/image.py
