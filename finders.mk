# FINDER SELF-TEST
# The stage hold's finder (flow/reserve_nets.py on the stitched slice) and the
# ECO's finder of bank 0's write select (scripts/eco_objects.py on the placed
# slice) must each stop on a slice where their net has a twin, and on one
# where it is gone. The setup reserve's write_port_0 pattern must fail its
# count on a placed slice with a second write gate in bank 0. The databases
# are those that CI builds, and they are not prerequisites, so that the test
# never starts the flow.
FINDER_WORK := build/sb_slice/finder_selftest
FINDER_PYTHON := env LEVEL=sb_slice openroad -python -no_splash -exit -threads 1
FINDER_CASE = $(FINDER_PYTHON) tests/cases/finder_inputs.py $(1) $(2) $(FINDER_WORK)/$(1).odb > $(FINDER_WORK)/$(1)_case.log 2>&1 \
  || { tail -5 $(FINDER_WORK)/$(1)_case.log; echo "FAIL: the case $(1) was not made"; exit 1; }

.PHONY: finder-selftest

# Case, source database, finder, the stop it must give, and what passes.
define finder_case
	@test -f $(2) || { echo "FAIL: no $(2) for the case $(1)"; exit 1; }
	@$(call FINDER_CASE,$(1),$(2))
	@if $(FINDER_PYTHON) $(3) $(FINDER_WORK)/$(1).odb $(FINDER_WORK)/$(1).txt > $(FINDER_WORK)/$(1).log 2>&1; then \
	  grep "^$(1)" $(FINDER_WORK)/$(1)_case.log; tail -3 $(FINDER_WORK)/$(1).log; echo "FAIL: $(3) passed the case $(1)"; exit 1; \
	elif ! grep -qF "FAIL: $(strip $(4))" $(FINDER_WORK)/$(1).log; then \
	  tail -5 $(FINDER_WORK)/$(1).log; echo "FAIL: $(3) stopped on the case $(1) for another reason"; exit 1; \
	else grep "^FAIL" $(FINDER_WORK)/$(1).log; echo "PASS: $(strip $(5))"; fi
endef

finder-selftest:
	@rm -rf $(FINDER_WORK) && mkdir -p $(FINDER_WORK)
	$(call finder_case,stage_hold_twice,build/sb_slice/3_3_scan.odb,flow/reserve_nets.py,free_count == 0 matches 2 nets,\
	  the stage hold's finder stops on a twin of free_count == 0)
	$(call finder_case,stage_hold_gone,build/sb_slice/3_3_scan.odb,flow/reserve_nets.py,free_count == 0 matches 0 nets,\
	  the stage hold's finder stops without free_count == 0)
	$(call finder_case,write_select_twice,build/sb_slice/3_place.odb,scripts/eco_objects.py,\
	  g_bank[0].u_bank: write_valid & write_mask[0] matches 2 nets,the ECO's write select finder stops on a twin of bank 0's select)
	$(call finder_case,write_select_gone,build/sb_slice/3_place.odb,scripts/eco_objects.py,\
	  g_bank[0].u_bank: write_valid & write_mask[0] matches 0 nets,the ECO's write select finder stops without bank 0's select)
	@$(call FINDER_CASE,write_gate_twice,build/sb_slice/3_place.odb)
	@env LEVEL=sb_slice BUILD_DIR=$(FINDER_WORK) $(call check_reserve,$(FINDER_WORK)/write_gate_twice.odb,$(FINDER_WORK)/write_gate_twice.tsv) \
	  > $(FINDER_WORK)/write_gate_twice.log 2>&1 \
	  || { tail -5 $(FINDER_WORK)/write_gate_twice.log; echo "FAIL: scripts/reserve.tcl did not run on the case write_gate_twice"; exit 1; }
	@if grep -q "^slice_reserve_write_port_0.* matches 137 pins, not 136.*FAIL$$" $(FINDER_WORK)/write_gate_twice.tsv; then \
	  grep "^slice_reserve_write_port_0" $(FINDER_WORK)/write_gate_twice.tsv; echo "PASS: the reserve's write_port_0 pattern fails its count with two write gates"; \
	else tail -5 $(FINDER_WORK)/write_gate_twice.log; cat $(FINDER_WORK)/write_gate_twice.tsv; \
	  echo "FAIL: the reserve's write_port_0 pattern did not fail its count with two write gates"; exit 1; fi
