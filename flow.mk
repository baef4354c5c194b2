LEVEL ?= sb_slice
THREADS ?= 8

# The level's folders and files are set here rather than taken from the
# environment, so that a make for one level can call a make for another.
BUILD_DIR = build/$(LEVEL)

# LEVELS
# The top places the slice from its views, so they are inputs of its stages.
ifeq ($(LEVEL),gyrfalcon_sb)
DESIGN_JSON = design.json
BLOCK_VIEWS := $(addprefix build/sb_slice/views/,sb_slice.lef sb_slice_no_m6.lef sb_slice_SS.lib sb_slice_FF.lib sb_slice_TT.lib)
FLOORPLAN_SCRIPTS := flow/top_floorplan.py flow/top_pins.py
PDN_SCRIPT := flow/top_pdn.tcl
IMAGE_OPTIONS := -rd width_px=900 -rd height_px=310 -rd skip=strap
else
DESIGN_JSON = designs/$(LEVEL).json
BLOCK_VIEWS :=
FLOORPLAN_SCRIPTS := flow/floorplan.py
PDN_SCRIPT := flow/pdn.tcl
IMAGE_OPTIONS := -rd width_px=900 -rd height_px=460
endif
# SPEED GRADE
# The products are built at one grade: the 900 MHz grade unless GRADE=.1ghz
# is given. The flow reads the grade's functional mode and clock period
# (flow/settings), and its stage keys carry the grade, since the grade's
# constraint file sources the 900 MHz one. The own checks read the grade's
# limits and sign-off runs (GRADE_RUN, the suffix of the run's name).
GRADE ?=
GRADE_RUN := $(subst .,-,$(GRADE))
SDC = constraints/$(LEVEL)$(GRADE).func.sdc
FLOW_HOME ?= /opt/orfs/flow
export LEVEL THREADS BUILD_DIR DESIGN_JSON SDC FLOW_HOME GRADE GRADE_RUN
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENDB_PYTHON := openroad -python -no_splash -exit
LOGS := $(BUILD_DIR)/logs
KEYS := $(BUILD_DIR)/keys
SETTINGS := flow/settings/asap7.tcl flow/settings/$(LEVEL).tcl
# Settings of the clock tree and later stages are keyed only into those stages.
LATE_SETTINGS := flow/settings/asap7_late.tcl $(wildcard flow/settings/$(LEVEL)_late.tcl)
CONSTRAINTS := $(sort $(SDC) $(wildcard constraints/$(LEVEL).*sdc))
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
TOOLS := $(shell { yosys -V; openroad -version; klayout -v; } 2>&1 | sha256sum | cut -c1-16)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts grt route route-repair final views place-views check FORCE

all: final views check

# STAGE KEYS
# A stage reruns when the hash of its inputs changes, not when their dates do,
# because the build folder outlives checkouts. A key file is rewritten only when
# its content changes, and each stage output depends on its key alone.
define stage_key
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) $(LEVEL) $(THREADS) grade$(GRADE)"; cat $(filter %.key,$^) /dev/null; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Runs a tool with its log in LOGS, and shows the log's end when it fails.
define logged
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(KEYS)/synth.key: FORCE
	$(call stage_key,$(DESIGN_JSON) $(RTL) flow/synth.tcl $(SETTINGS))

$(BUILD_DIR)/1_synth.v: $(KEYS)/synth.key
	@test -n "$(RTL)" || { echo "FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call logged,1_synth,yosys -c flow/synth.tcl)

synth: $(BUILD_DIR)/1_synth.v

# FLOORPLAN
$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	$(call stage_key,$(CONSTRAINTS) flow/common.tcl flow/floorplan.tcl flow/scan.py $(FLOORPLAN_SCRIPTS) flow/level.py flow/taps.tcl $(SETTINGS) $(BLOCK_VIEWS))

$(BUILD_DIR)/2_floorplan.odb: $(KEYS)/floorplan.key | $(BUILD_DIR)/1_synth.v
	$(call logged,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	$(call logged,2_2_scan,$(OPENDB_PYTHON) flow/scan.py swap $(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/2_2_scan.odb)
	$(call logged,2_3_macros,$(OPENDB_PYTHON) $(firstword $(FLOORPLAN_SCRIPTS)) $(BUILD_DIR)/2_2_scan.odb $(BUILD_DIR)/2_3_macros.odb)
	$(call logged,2_4_taps,$(OPENROAD) flow/taps.tcl)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# POWER GRID
$(KEYS)/pdn.key: $(KEYS)/floorplan.key FORCE
	$(call stage_key,flow/common.tcl $(PDN_SCRIPT) $(SETTINGS))

$(BUILD_DIR)/2_pdn.odb: $(KEYS)/pdn.key | $(BUILD_DIR)/2_floorplan.odb
	$(call logged,2_5_pdn,$(OPENROAD) $(PDN_SCRIPT))

pdn: $(BUILD_DIR)/2_pdn.odb

# PLACEMENT
# The spare fabric is laid out after global placement and before the scan
# stitch, so that its flops join the chains. The slice then names the stage
# hold's nets, which its repairs hold to the setup reserve.
$(KEYS)/place.key: $(KEYS)/pdn.key FORCE
	$(call stage_key,$(CONSTRAINTS) flow/common.tcl flow/place.tcl flow/scan.py flow/spares.py flow/reserve_nets.py \
	  flow/finders.py flow/netsim.py flow/repair.tcl flow/image.py $(SETTINGS) $(BLOCK_VIEWS))

$(BUILD_DIR)/3_place.odb: $(KEYS)/place.key | $(BUILD_DIR)/2_pdn.odb
	$(call logged,3_1_global,$(OPENROAD) flow/place.tcl)
	$(call logged,3_2_spares,$(OPENDB_PYTHON) flow/spares.py $(BUILD_DIR)/3_1_global.odb $(BUILD_DIR)/3_2_spares.odb)
	$(call logged,3_3_scan,$(OPENDB_PYTHON) flow/scan.py stitch $(BUILD_DIR)/3_2_spares.odb $(BUILD_DIR)/3_3_scan.odb)
ifeq ($(LEVEL),sb_slice)
	$(call logged,3_4_reserve,$(OPENDB_PYTHON) flow/reserve_nets.py $(BUILD_DIR)/3_3_scan.odb $(BUILD_DIR)/reserve_stage_hold.txt)
endif
	$(call logged,3_5_repair,$(OPENROAD) flow/repair.tcl)
	$(call logged,3_6_image,klayout -zz -r flow/image.py -rd shapes=$(BUILD_DIR)/3_place.shapes \
	  -rd png=$(BUILD_DIR)/reports/place.png $(IMAGE_OPTIONS))

place: $(BUILD_DIR)/3_place.odb

# CLOCK TREE
$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	$(call stage_key,$(CONSTRAINTS) flow/common.tcl flow/cts.tcl flow/cts_repair.tcl $(SETTINGS) $(LATE_SETTINGS) $(BLOCK_VIEWS))

$(BUILD_DIR)/4_cts.odb: $(KEYS)/cts.key | $(BUILD_DIR)/3_place.odb
	$(call logged,4_1_cts,$(OPENROAD) flow/cts.tcl)
	$(call logged,4_2_cts_repair,$(OPENROAD) flow/cts_repair.tcl)

cts: $(BUILD_DIR)/4_cts.odb

# ROUTING
$(KEYS)/grt.key: $(KEYS)/cts.key FORCE
	$(call stage_key,$(CONSTRAINTS) flow/common.tcl flow/grt.tcl $(SETTINGS) $(LATE_SETTINGS))

$(BUILD_DIR)/5_1_grt.odb: $(KEYS)/grt.key | $(BUILD_DIR)/4_cts.odb
	$(call logged,5_1_grt,$(OPENROAD) flow/grt.tcl)

grt: $(BUILD_DIR)/5_1_grt.odb

$(KEYS)/route.key: $(KEYS)/grt.key FORCE
	$(call stage_key,flow/common.tcl flow/route.tcl $(SETTINGS) $(LATE_SETTINGS))

$(BUILD_DIR)/5_route.odb: $(KEYS)/route.key | $(BUILD_DIR)/5_1_grt.odb
	$(call logged,5_2_route,$(OPENROAD) flow/route.tcl)

route: $(BUILD_DIR)/5_route.odb

# The last timing misses are repaired on the routed database, with extracted
# parasitics, and only the nets of the cells that changed are routed again.
# The top balances its clock on the extracted wires first, in a session with
# the slow and the fast corner, and the repair starts from the balanced copy.
ifeq ($(LEVEL),gyrfalcon_sb)
CLOCK_BALANCE := flow/clock_balance.tcl
BALANCE_FILES := $(CLOCK_BALANCE) flow/spef_move_pin.py
REPAIR_SOURCE := $(BUILD_DIR)/5_3_balanced.odb
REPAIR_SPEF := $(BUILD_DIR)/5_3_balanced.spef
else
CLOCK_BALANCE :=
BALANCE_FILES :=
REPAIR_SOURCE :=
REPAIR_SPEF :=
endif

# The slice repairs twice. The first pass times the router's extraction, but
# the nets that it changes are timed on the placement estimate, and in run
# slice-25 a clone's input on a 106 um net read 130 ps more once extracted,
# which took the stage hold's reserve to -47.6 ps. The second pass starts from
# the first one's routed database and its own extraction.
#
# The top repairs twice too, and balances its clock again in between. In run
# top-31 the first pass's hold buffers were routed beside the west half's
# trunk, and the west blocks' pins came 14.4 to 16.5 ps later at SS on the
# final extraction, the east ones 3.5 to 4.5 ps later, which the balance on the
# router's extraction could not foresee. The second balance reads the repaired
# route's extraction, and the second pass repairs what its swaps move.
REPAIR_AGAIN := 1

# The top then mends the hold that the repair left, by a scripted ECO on the
# repaired route's own extraction (flow/hold_eco.tcl). In top-32 the second
# pass's hold repair tried a buffer on an input's net (net1912, from
# alloc_warp[8]) and took it out again, which left the net without its wire
# and timed on the wire load model: the repair read the slice_alloc_warp
# register's hold as met, and sign-off read -1.5 ps at SS once the net was
# routed and extracted. A third pass of the repair (top-33, stopped) did the
# same again. The top's stages after route are defined here, so its repair
# key reads this file.
ifeq ($(LEVEL),gyrfalcon_sb)
HOLD_ECO := flow/hold_eco.tcl
REPAIR_KEY_FILES := flow.mk $(HOLD_ECO)
else
HOLD_ECO :=
REPAIR_KEY_FILES :=
endif

$(KEYS)/route_repair.key: $(KEYS)/route.key FORCE
	$(call stage_key,$(CONSTRAINTS) flow/common.tcl flow/extract.tcl flow/route_repair.tcl flow/route_touched.tcl \
	  flow/route_again.tcl $(BALANCE_FILES) $(REPAIR_KEY_FILES) $(SETTINGS) $(LATE_SETTINGS))

# A pass of the repair, from database $(1) and extraction $(2), with the log
# suffix $(3). A stop on a pin without access point is routed again in a new
# session, up to three times (route_again, with the log suffix $(1)).
define route_again
for attempt in 1 2 3; do \
	  if [ $$status -ne 3 ] || ! grep -q '^ROUTE AGAIN' $$log; then break; fi; \
	  grep '^ROUTE AGAIN' $$log; log=$(LOGS)/5_3_route_again$(1)_$$attempt.log; \
	  $(OPENROAD) flow/route_again.tcl > $$log 2>&1; status=$$?; \
	done; \
	if [ $$status -ne 0 ]; then tail -30 $$log; exit 1; fi
endef

define route_repair_pass
	@echo "5_3_route_repair$(3): env REPAIR_SOURCE=$(1) REPAIR_SPEF=$(2) REPAIR_PASS=$(3) $(OPENROAD) flow/route_repair.tcl"
	@env REPAIR_SOURCE=$(1) REPAIR_SPEF=$(2) REPAIR_PASS=$(3) $(OPENROAD) flow/route_repair.tcl > $(LOGS)/5_3_route_repair$(3).log 2>&1; \
	status=$$?; log=$(LOGS)/5_3_route_repair$(3).log; \
	$(call route_again,$(3))
endef

# The top's hold ECO on database $(1) and extraction $(2), with the same
# retries.
define hold_eco
	@echo "5_3_hold_eco: env HOLD_ECO_SOURCE=$(1) HOLD_ECO_SPEF=$(2) $(OPENROAD) $(HOLD_ECO)"
	@env HOLD_ECO_SOURCE=$(1) HOLD_ECO_SPEF=$(2) $(OPENROAD) $(HOLD_ECO) > $(LOGS)/5_3_hold_eco.log 2>&1; \
	status=$$?; log=$(LOGS)/5_3_hold_eco.log; \
	$(call route_again,_eco)
endef

$(BUILD_DIR)/5_3_route_repair.odb: $(KEYS)/route_repair.key | $(BUILD_DIR)/5_route.odb
	$(call logged,5_3_extract,env EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_route.spef \
	  $(OPENROAD) flow/extract.tcl)
ifneq ($(CLOCK_BALANCE),)
	$(call logged,5_3_clock_balance,env BALANCE_DB=$(BUILD_DIR)/5_route.odb BALANCE_SPEF=$(BUILD_DIR)/5_route.spef \
	  BALANCE_DB_OUT=$(REPAIR_SOURCE) BALANCE_SPEF_OUT=$(REPAIR_SPEF) $(OPENROAD) $(CLOCK_BALANCE))
endif
	$(call route_repair_pass,$(REPAIR_SOURCE),$(REPAIR_SPEF),)
ifneq ($(REPAIR_AGAIN),)
	$(call logged,5_3_extract_2,env EXTRACT_DB=$(BUILD_DIR)/5_3_route_repair.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_route_repair.spef \
	  $(OPENROAD) flow/extract.tcl)
ifneq ($(CLOCK_BALANCE),)
	$(call logged,5_3_clock_balance_2,env BALANCE_DB=$(BUILD_DIR)/5_3_route_repair.odb BALANCE_SPEF=$(BUILD_DIR)/5_3_route_repair.spef \
	  BALANCE_DB_OUT=$(BUILD_DIR)/5_3_balanced_2.odb BALANCE_SPEF_OUT=$(BUILD_DIR)/5_3_balanced_2.spef BALANCE_PASS=_2 \
	  $(OPENROAD) $(CLOCK_BALANCE))
	$(call route_repair_pass,$(BUILD_DIR)/5_3_balanced_2.odb,$(BUILD_DIR)/5_3_balanced_2.spef,_2)
else
	$(call route_repair_pass,$(BUILD_DIR)/5_3_route_repair.odb,$(BUILD_DIR)/5_3_route_repair.spef,_2)
endif
endif
ifneq ($(HOLD_ECO),)
	cp $(BUILD_DIR)/5_3_route_repair.odb $(BUILD_DIR)/5_3_repaired.odb
	$(call logged,5_3_extract_3,env EXTRACT_DB=$(BUILD_DIR)/5_3_repaired.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_repaired.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call hold_eco,$(BUILD_DIR)/5_3_repaired.odb,$(BUILD_DIR)/5_3_repaired.spef)
endif

route-repair: $(BUILD_DIR)/5_3_route_repair.odb

# FINISH
# Fill, the final database, netlist, DEF and SPEF, and the GDS. The top's GDS
# takes the slice's own.
ifeq ($(LEVEL),gyrfalcon_sb)
GDS_LEFS := build/sb_slice/views/sb_slice.lef
GDS_INPUTS := build/sb_slice/final.gds
else
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
GDS_INPUTS :=
endif
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS += $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_INPUTS += $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KEYS)/final.key: $(KEYS)/route_repair.key FORCE
	$(call stage_key,flow/common.tcl flow/final.tcl flow/gds.py $(SETTINGS) $(LATE_SETTINGS) $(filter build/%,$(GDS_INPUTS)))

$(BUILD_DIR)/final.gds: $(KEYS)/final.key | $(BUILD_DIR)/5_3_route_repair.odb
	$(call logged,6_1_final,$(OPENROAD) flow/final.tcl)
	$(call logged,6_2_gds,klayout -zz -r flow/gds.py -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def_file=$(BUILD_DIR)/final.def -rd top=$(LEVEL) -rd out=$@ -rd empty='fakeregfile_64x64' \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_INPUTS)")

final: $(BUILD_DIR)/final.gds

# VIEWS FOR THE PARENT
# The views come from the final database with its extracted parasitics and the
# tree built. Placement views, with an ideal clock, let the parent's early
# checks run before the block is routed.
define view_rules
$$(KEYS)/$(1).key: $$(KEYS)/$(2).key FORCE
	$$(call stage_key,$$(CONSTRAINTS) flow/common.tcl flow/views.tcl flow/clock_tree_path.tcl $$(SETTINGS) $$(LATE_SETTINGS))

$$(BUILD_DIR)/$(1)/$$(LEVEL).lef: export VIEW_SOURCE = $$(BUILD_DIR)/$(3)
$$(BUILD_DIR)/$(1)/$$(LEVEL).lef: export VIEW_DIR = $$(BUILD_DIR)/$(1)
$$(BUILD_DIR)/$(1)/$$(LEVEL).lef: export VIEW_SPEF = $(4)
$$(BUILD_DIR)/$(1)/$$(LEVEL).lef: $$(KEYS)/$(1).key | $$(BUILD_DIR)/$(5)
	$$(call logged,$(1)_lef,$$(OPENROAD) flow/views.tcl)
	$$(call logged,$(1)_lib_ss,env VIEW_CORNER=SS $$(OPENROAD) flow/views.tcl)
	$$(call logged,$(1)_lib_ff,env VIEW_CORNER=FF $$(OPENROAD) flow/views.tcl)
	$$(call logged,$(1)_lib_tt,env VIEW_CORNER=TT $$(OPENROAD) flow/views.tcl)
endef

$(eval $(call view_rules,views,final,final.odb,$(BUILD_DIR)/final.spef,final.gds))
$(eval $(call view_rules,place_views,place,3_place.odb,,3_place.odb))

views: $(BUILD_DIR)/views/$(LEVEL).lef
place-views: $(BUILD_DIR)/place_views/$(LEVEL).lef

# FLOORPLAN CHECK
check: $(BUILD_DIR)/3_place.odb
	$(OPENDB_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/3_place.odb

FORCE:
