# OWN TARGETS
# The targets that sign-off does not measure, for one level. Each check writes
# its rows into TARGET_RESULTS, and the table goes to reports/targets.rpt. A
# database or report that is missing fails its check.
TARGET_DB ?= $(BUILD_DIR)/final.odb
TARGET_START_DB ?= $(BUILD_DIR)/2_pdn.odb
TARGET_SIGNOFF ?= build/signoff/$(LEVEL)$(GRADE_RUN)/report.json
TARGET_LIMITS ?= signoff/$(LEVEL)$(GRADE).limits.toml
# The top's checks read the slice's abstract and timing views from here.
TARGET_SLICE_VIEWS ?= build/sb_slice/views
TARGET_RESULTS ?= $(BUILD_DIR)/targets
TARGET_SELFTEST ?= $(BUILD_DIR)/targets_selftest
# The spare check compares the database with the place stage's list of groups.
# An ECO revision names the spares it took, which must then be connected.
TARGET_SPARES_REPORT ?= $(BUILD_DIR)/reports/spares.rpt
TARGET_SPARES_TAKEN ?=
# The revision whose own pending rows (eco/NAME) the table reads besides the
# common ones.
TARGET_REVISION ?= base

TARGETS_PY := openroad -python -no_splash -exit -threads 1 scripts/targets.py
CLOCK_TARGETS := openroad -no_init -no_splash -exit -threads 1 scripts/clock_targets.tcl
MACRO_M4 := klayout -zz -r scripts/macro_m4.py -rd level=$(LEVEL) -rd macro=fakeregfile_64x64 \
  -rd lef=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

ifeq ($(LEVEL),sb_slice)
TARGET_CHECKS := utilization slvt clock_SS clock_FF m6 ir spares reserve macro_m4
else
TARGET_CHECKS := slvt clock_SS clock_FF m6 ir spares macro_m4
endif

# CHECKS
# Each takes its input and its result file.
check_utilization = $(TARGETS_PY) utilization $(LEVEL) $(1) $(2)
check_slvt = $(TARGETS_PY) slvt $(LEVEL) $(1) $(2)
check_m6 = env SLICE_VIEWS=$(TARGET_SLICE_VIEWS) $(TARGETS_PY) m6 $(LEVEL) $(1) $(2)
spares_options = --report $(TARGET_SPARES_REPORT)$(if $(1), --taken $(1))
check_spares = $(TARGETS_PY) spares $(LEVEL) $(1) $(2) $(call spares_options,$(TARGET_SPARES_TAKEN))
check_spares_taken = $(TARGETS_PY) spares $(LEVEL) $(1) $(2) $(call spares_options,$(TARGET_SELFTEST)/still_tied.rpt)
check_reserve = env TARGET_DATABASE=$(1) TARGET_RESULT=$(2) openroad -no_init -no_splash -exit -threads 1 scripts/reserve.tcl
check_ir = $(TARGETS_PY) ir $(LEVEL) $(TARGET_LIMITS) $(1) $(BUILD_DIR)/reports $(2)
check_clock_SS = env TARGET_CORNER=SS SLICE_VIEWS=$(TARGET_SLICE_VIEWS) TARGET_DATABASE=$(1) TARGET_RESULT=$(2) $(CLOCK_TARGETS)
check_clock_FF = env TARGET_CORNER=FF SLICE_VIEWS=$(TARGET_SLICE_VIEWS) TARGET_DATABASE=$(1) TARGET_RESULT=$(2) $(CLOCK_TARGETS)
check_macro_m4 = $(MACRO_M4) -rd gds=$(1) -rd out=$(2)
# An ECO's latest clock arrival at FF, from its view against the base view.
TARGET_BASE_FF_VIEW ?= build/$(LEVEL)/views/$(LEVEL)_FF.lib
check_clock_budget = $(TARGETS_PY) clock_budget $(LEVEL) $(1) $(TARGET_BASE_FF_VIEW) $(2)
input_clock_budget = $(BUILD_DIR)/views/$(LEVEL)_FF.lib
input_utilization = $(TARGET_START_DB)
input_ir = $(TARGET_SIGNOFF)
input_macro_m4 = $(BUILD_DIR)/final.gds

.PHONY: targets targets-selftest

targets: $(addprefix $(TARGET_RESULTS)/,$(addsuffix .tsv,$(TARGET_CHECKS)))
	@mkdir -p $(BUILD_DIR)/reports
	@$(TARGETS_PY) report $(LEVEL) $(TARGET_RESULTS) $(BUILD_DIR)/reports/targets.rpt --revision $(TARGET_REVISION) $(TARGET_CHECKS)

# A check that crashes leaves no result, which the table shows as a miss.
$(TARGET_RESULTS)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "target check $*"
	-@$(call check_$*,$(or $(input_$*),$(TARGET_DB)),$@) > $(basename $@).log 2>&1

# SELF-TEST
# Every check must report a miss on a bad input, most made from the placed database:
# cells grown by 5 points, SLVT on half the cells, no clock tree, a wire and a
# strap in the M6 reservation, forty buffers on a reserved path, an IR figure
# over the level's share, a spare
# group deleted where it leaves the most cells out of reach, a taken spare that
# is still tied, and a grid pad off the register file's pins in a small GDS of
# its own. Where a case names rows, each of them must miss.
define expect_miss
	@rm -f $(TARGET_SELFTEST)/$(1).tsv
	-@$(call check_$(2),$(3),$(TARGET_SELFTEST)/$(1).tsv) > $(TARGET_SELFTEST)/$(1).log 2>&1
	@missed=$$(grep 'FAIL$$' $(TARGET_SELFTEST)/$(1).tsv 2>/dev/null | head -1); passed=""; \
	for row in $(4); do \
	  line=$$(grep -P "^\w+_$$row\t.*\tFAIL$$" $(TARGET_SELFTEST)/$(1).tsv 2>/dev/null | head -1); \
	  if [ -z "$$line" ]; then passed="$$passed $$row"; elif [ "$$row" = "$(firstword $(4))" ]; then missed="$$line"; fi; \
	done; \
	if [ -n "$$missed" ] && [ -z "$$passed" ]; then \
	  echo "PASS: $(2) misses on $(1): $$(echo "$$missed" | cut -f 1,2)"; \
	else echo "FAIL: $(2) reported no miss on $(1)$${passed:+ in$$passed}, see $(TARGET_SELFTEST)/$(1).log"; exit 1; fi
endef

SELFTEST_SOURCE = $(BUILD_DIR)/3_place.odb
CASE := openroad -python -no_splash -exit -threads 1 tests/cases

targets-selftest:
	@test -f $(SELFTEST_SOURCE) || { echo "FAIL: no $(SELFTEST_SOURCE) to make the bad inputs from"; exit 1; }
	@rm -rf $(TARGET_SELFTEST) && mkdir -p $(TARGET_SELFTEST)
ifeq ($(LEVEL),sb_slice)
	@test -f $(TARGET_START_DB) || { echo "FAIL: no $(TARGET_START_DB) to make the bad inputs from"; exit 1; }
	@$(CASE)/grow_cells.py $(TARGET_START_DB) $(TARGET_SELFTEST)/grown_cells.odb > $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,grown_cells,utilization,$(TARGET_SELFTEST)/grown_cells.odb)
	@$(CASE)/slow_reserve.py $(SELFTEST_SOURCE) $(TARGET_SELFTEST)/slow_reserve.odb >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,slow_reserve,reserve,$(TARGET_SELFTEST)/slow_reserve.odb,reserve_alloc_ready reserve_stage_hold reserve_stage_gate)
endif
	@$(CASE)/delete_spare.py $(SELFTEST_SOURCE) $(TARGET_SELFTEST)/deleted_group.odb >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,deleted_group,spares,$(TARGET_SELFTEST)/deleted_group.odb,spare_count spare_reach)
	@printf 'taken spare_g00_INVx1_R_0 for the self-test\nspares taken 1\n' > $(TARGET_SELFTEST)/still_tied.rpt
	$(call expect_miss,still_tied,spares_taken,$(SELFTEST_SOURCE),spare_taken)
	@$(CASE)/force_slvt.py $(SELFTEST_SOURCE) $(TARGET_SELFTEST)/half_slvt.odb >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,half_slvt,slvt,$(TARGET_SELFTEST)/half_slvt.odb)
	$(call expect_miss,no_clock_tree,clock_SS,$(SELFTEST_SOURCE))
	@$(CASE)/m6_intrusion.py $(SELFTEST_SOURCE) $(TARGET_SELFTEST)/m6_wire.odb wire >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,m6_wire,m6,$(TARGET_SELFTEST)/m6_wire.odb)
	@$(CASE)/m6_intrusion.py $(SELFTEST_SOURCE) $(TARGET_SELFTEST)/m6_strap.odb strap >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,m6_strap,m6,$(TARGET_SELFTEST)/m6_strap.odb)
	@python3 tests/cases/ir_over_share.py $(LEVEL) $(TARGET_SELFTEST)/ir_over_share.json >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,ir_over_share,ir,$(TARGET_SELFTEST)/ir_over_share.json)
	@klayout -zz -r tests/cases/pad_off_pin.py -rd top=$(LEVEL) -rd out=$(TARGET_SELFTEST)/pad_off_pin.gds >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,pad_off_pin,macro_m4,$(TARGET_SELFTEST)/pad_off_pin.gds)
ifeq ($(LEVEL),sb_slice)
	@python3 tests/cases/clock_tree_path.py $(TARGET_BASE_FF_VIEW) $(TARGET_SELFTEST)/late_leaf.lib core_clk shift=1.0 \
	  >> $(TARGET_SELFTEST)/cases.log 2>&1
	$(call expect_miss,late_leaf,clock_budget,$(TARGET_SELFTEST)/late_leaf.lib)
endif
	@echo "PASS: every target check reports a miss on its bad input"
