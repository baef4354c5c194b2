# FLAT TIMING
# The whole tracker is timed flat in OpenSTA from each level's final netlist
# and SPEF, one session a corner and mode.
FLAT_TOP_NETLIST ?= build/gyrfalcon_sb/final.v
FLAT_SLICE_NETLIST ?= build/sb_slice/final.v
FLAT_TOP_SPEF ?= build/gyrfalcon_sb/final.spef
FLAT_SLICE_SPEF ?= build/sb_slice/final.spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_CLOCKS ?= propagated
FLAT_PATHS ?= 10
FLAT_JOBS ?= 3
FLAT_REPORTS := build/gyrfalcon_sb/reports

# A development run reads netlists and estimated SPEF written from the placed
# databases, and may leave out the SPEF or keep the clocks ideal. Its reports
# and summary lines say so.
FLAT_DEVELOPMENT ?= 0
FLAT_WORK := build/flat_work
FLAT_SLICE_PLACED ?= build/sb_slice/3_place.odb
FLAT_TOP_PLACED ?= build/gyrfalcon_sb/3_place.odb
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP_NETLIST := $(FLAT_WORK)/gyrfalcon_sb.v
FLAT_SLICE_NETLIST := $(FLAT_WORK)/sb_slice.v
FLAT_TOP_SPEF := $(FLAT_WORK)/gyrfalcon_sb.spef
FLAT_SLICE_SPEF := $(FLAT_WORK)/sb_slice.spef
FLAT_CLOCKS := ideal
endif

FLAT_OPTIONS = --top-netlist "$(FLAT_TOP_NETLIST)" --slice-netlist "$(FLAT_SLICE_NETLIST)" \
  --top-spef "$(FLAT_TOP_SPEF)" --slice-spef "$(FLAT_SLICE_SPEF)" \
  --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" --clocks $(FLAT_CLOCKS) \
  --paths $(FLAT_PATHS) --jobs $(FLAT_JOBS) $(if $(filter 1,$(FLAT_DEVELOPMENT)),--development)

.PHONY: flat-timing flat-inputs flat-timing-selftest check-top-selftest

flat-timing:
	python3 scripts/flat_timing.py $(FLAT_OPTIONS) --reports $(FLAT_REPORTS) --logs build/gyrfalcon_sb/logs

# Netlists and estimated SPEF of the placed levels, for development runs.
# The databases are not prerequisites, so that this never starts a level's flow.
flat-inputs:
	@mkdir -p $(FLAT_WORK)
	env LEVEL=sb_slice FLAT_SOURCE=$(FLAT_SLICE_PLACED) FLAT_OUT=$(FLAT_WORK)/sb_slice \
	  openroad -no_init -no_splash -exit -threads 3 scripts/flat_inputs.tcl > $(FLAT_WORK)/sb_slice_inputs.log 2>&1 \
	  || { tail -20 $(FLAT_WORK)/sb_slice_inputs.log; exit 1; }
	env LEVEL=gyrfalcon_sb FLAT_SOURCE=$(FLAT_TOP_PLACED) FLAT_OUT=$(FLAT_WORK)/gyrfalcon_sb \
	  openroad -no_init -no_splash -exit -threads 3 scripts/flat_inputs.tcl > $(FLAT_WORK)/gyrfalcon_sb_inputs.log 2>&1 \
	  || { tail -20 $(FLAT_WORK)/gyrfalcon_sb_inputs.log; exit 1; }

# Flat timing must fail without the slice's SPEF, and on a top netlist that
# lost a slice copy. Both run one corner and mode.
FLAT_SELFTEST := $(FLAT_WORK)/selftest
flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@if python3 scripts/flat_timing.py $(FLAT_OPTIONS) --slice-spef $(FLAT_SELFTEST)/missing.spef \
	  --corners SS --modes func --reports $(FLAT_SELFTEST) --logs $(FLAT_SELFTEST) > $(FLAT_SELFTEST)/no_spef.txt 2>&1; then \
	  cat $(FLAT_SELFTEST)/no_spef.txt; echo "FAIL: flat timing passed without the slice SPEF"; exit 1; \
	elif ! grep -q "slice SPEF $(FLAT_SELFTEST)/missing.spef is missing" $(FLAT_SELFTEST)/no_spef.txt; then \
	  cat $(FLAT_SELFTEST)/no_spef.txt; echo "FAIL: flat timing failed for another reason"; exit 1; \
	else grep FAIL $(FLAT_SELFTEST)/no_spef.txt; echo "PASS: flat timing fails without the slice SPEF"; fi
	python3 tests/cases/drop_slice.py $(FLAT_TOP_NETLIST) 5 $(FLAT_SELFTEST)/dropped_slice.v
	@if python3 scripts/flat_timing.py $(FLAT_OPTIONS) --top-netlist $(FLAT_SELFTEST)/dropped_slice.v \
	  --corners SS --modes func --reports $(FLAT_SELFTEST) --logs $(FLAT_SELFTEST) > $(FLAT_SELFTEST)/dropped.txt 2>&1; then \
	  cat $(FLAT_SELFTEST)/dropped.txt; echo "FAIL: flat timing passed a top netlist without slice 5"; exit 1; \
	elif ! grep -q "slice copies 0 1 2 3 4 6 7" $(FLAT_SELFTEST)/dropped.txt; then \
	  cat $(FLAT_SELFTEST)/dropped.txt; echo "FAIL: flat timing failed for another reason"; exit 1; \
	else grep FAIL $(FLAT_SELFTEST)/dropped.txt; echo "PASS: flat timing fails on a top netlist without slice 5"; fi

# TOP FLOORPLAN CHECK
# The top's floorplan check must fail once slice 1 stands 3 um further east,
# which widens its west channel to 11.1 um.
CHECK_TOP_DB ?= build/gyrfalcon_sb/3_place.odb
check-top-selftest: $(CHECK_TOP_DB)
	@mkdir -p build/gyrfalcon_sb/reports
	openroad -python -no_splash -exit tests/cases/move_slice.py $< 1 3.0 build/gyrfalcon_sb/moved_slice.odb
	@if LEVEL=gyrfalcon_sb openroad -python -no_splash -exit scripts/check_floorplan.py build/gyrfalcon_sb/moved_slice.odb \
	  > build/gyrfalcon_sb/reports/check_moved.rpt 2>&1; then \
	  cat build/gyrfalcon_sb/reports/check_moved.rpt; echo "FAIL: the top's floorplan check passed a moved slice"; exit 1; \
	elif ! grep -q "^FAIL slice rows: .*channel west of slice 1 is 11.100 um" build/gyrfalcon_sb/reports/check_moved.rpt; then \
	  cat build/gyrfalcon_sb/reports/check_moved.rpt; echo "FAIL: the top's floorplan check failed for another reason"; exit 1; \
	else grep FAIL build/gyrfalcon_sb/reports/check_moved.rpt; echo "PASS: the top's floorplan check fails on a moved slice"; fi
