# SCAN FLUSH
# Shifts a random stream through every chain of a level's database in
# Verilator, and compares each chain's length and inversions with a trace of
# the netlist. The top also reads the slice database of the same stage.
SCAN_DB ?= build/$(LEVEL)/final.odb
SCAN_SLICE_DB ?= build/sb_slice/$(notdir $(SCAN_DB))
SCAN_SIM ?= verilator
SCAN_WORK := build/scan_work

.PHONY: scan-flush scan-selftest four-state four-state-selftest

scan-flush:
	python3 scripts/scan_flush.py --level $(LEVEL) --db $(SCAN_DB) --slice-db $(SCAN_SLICE_DB) \
	  --simulator $(SCAN_SIM) --work $(SCAN_WORK) --report build/$(LEVEL)/reports/scan_flush.rpt

# The flush must fail on a slice with one chain link cut, in the trace and in
# the simulation alike.
scan-selftest:
	@mkdir -p $(SCAN_WORK)/selftest
	openroad -python -no_splash -exit tests/cases/cut_chain.py $(SCAN_SLICE_DB) $(SCAN_WORK)/selftest/cut_chain.odb
	@if python3 scripts/scan_flush.py --level sb_slice --db $(SCAN_WORK)/selftest/cut_chain.odb \
	  --stitch-report build/sb_slice/reports/scan_stitch.rpt --simulator $(SCAN_SIM) \
	  --work $(SCAN_WORK)/selftest --report $(SCAN_WORK)/selftest/cut_chain.rpt > /dev/null; then \
	  cat $(SCAN_WORK)/selftest/cut_chain.rpt; echo "FAIL: the scan flush passed a cut chain"; exit 1; \
	elif grep -q "^FAIL flush chain" $(SCAN_WORK)/selftest/cut_chain.rpt && grep -q "^FAIL sb_slice chain . trace" $(SCAN_WORK)/selftest/cut_chain.rpt; then \
	  grep "^FAIL" $(SCAN_WORK)/selftest/cut_chain.rpt; echo "PASS: the scan flush fails on a cut chain"; \
	else cat $(SCAN_WORK)/selftest/cut_chain.rpt; echo "FAIL: the scan flush failed, but not in both the trace and the flush"; exit 1; fi

# FOUR-STATE RESET
# Icarus runs the top RTL from both resets and fails on any unknown control
# output. Icarus 13 rejects some selects of the RTL, so by default it runs the
# RTL as Yosys elaborates it (FOUR_STATE_FRONT=icarus reads the files).
FOUR_STATE_FRONT ?= yosys

four-state:
	python3 scripts/four_state.py --front $(FOUR_STATE_FRONT) --work $(SCAN_WORK)/four_state \
	  --report build/gyrfalcon_sb/reports/four_state.rpt

four-state-selftest:
	@if python3 scripts/four_state.py --front $(FOUR_STATE_FRONT) --case tests/cases/four_state_no_core_reset.sv \
	  --work $(SCAN_WORK)/four_state_selftest --report $(SCAN_WORK)/four_state_selftest/no_core_reset.rpt > /dev/null; then \
	  cat $(SCAN_WORK)/four_state_selftest/no_core_reset.rpt; echo "FAIL: the four-state check passed without a core reset"; exit 1; \
	elif grep -q "unknown intake_ready" $(SCAN_WORK)/four_state_selftest/no_core_reset.rpt; then \
	  tail -1 $(SCAN_WORK)/four_state_selftest/no_core_reset.rpt; echo "PASS: the four-state check fails without a core reset"; \
	else cat $(SCAN_WORK)/four_state_selftest/no_core_reset.rpt; echo "FAIL: the four-state check failed, but not on an unknown output"; exit 1; fi
