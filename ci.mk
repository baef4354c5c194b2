# CONTINUOUS INTEGRATION
# Two streams run side by side: bench and mutants at both levels with the
# lock of every configuration and the bench on its listed RTL faults, and the slice through global placement with
# early sign-off at the built grade at both levels and the floorplan check. The flow takes 8 threads and sign-off 7 cores.
CI_OUT := build/ci
CI_JOBS ?= 7
THREADS ?= 8

.PHONY: ci ci-function ci-layout check-selftest spef-selftest bench-fault-selftest

ci:
	$(MAKE) -j2 ci-function ci-layout
	@echo "CI PASS"

# Every configuration of both grades is compared with the lock, with its
# design check, since a run that judges nothing fails where the lock is absent.
# The ECO configurations' design names the patched copy of the RTL.
LOCK_CONFIGS := sb_slice.1ghz sb_slice.1ghz.eco sb_slice.eco gyrfalcon_sb.1ghz gyrfalcon_sb.1ghz.eco gyrfalcon_sb.eco

ci-function:
	signoff run signoff/sb_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/sb_slice.function
	signoff run signoff/gyrfalcon_sb.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/gyrfalcon_sb.function
	$(MAKE) eco-rtl
	for config in $(LOCK_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design --out $(CI_OUT)/$$config.lock || exit 1; \
	done
	$(MAKE) bench-fault-selftest

# The top's bench must fail on each one-line fault of tests/cases/bench_faults.json,
# in a copy of the RTL, with the message that its case names.
bench-fault-selftest:
	python3 scripts/bench_fault.py --cases tests/cases/bench_faults.json --work $(CI_OUT)/bench_fault \
	  --report $(CI_OUT)/bench_fault/bench_fault.rpt --jobs 4

ci-layout:
	$(MAKE) spef-selftest
	$(MAKE) place place-views check check-selftest LEVEL=sb_slice
	$(MAKE) finder-selftest
	signoff run signoff/sb_slice$(GRADE).toml --early build/sb_slice/3_place.odb -j $(CI_JOBS) --out $(CI_OUT)/sb_slice.early
	$(MAKE) synth LEVEL=gyrfalcon_sb
	signoff run signoff/gyrfalcon_sb$(GRADE).toml --early build/gyrfalcon_sb/1_synth.v -D slice_views=build/sb_slice/place_views -j $(CI_JOBS) --out $(CI_OUT)/gyrfalcon_sb.early

# The floorplan check must fail on a placed slice whose first macro is turned
# away from its bank logic.
check-selftest: build/sb_slice/3_place.odb
	openroad -python -no_splash -exit tests/cases/turn_macro.py $< build/sb_slice/turned_macro.odb
	@if LEVEL=sb_slice openroad -python -no_splash -exit scripts/check_floorplan.py build/sb_slice/turned_macro.odb > build/sb_slice/reports/check_turned.rpt 2>&1; then \
	  cat build/sb_slice/reports/check_turned.rpt; echo "FAIL: the floorplan check passed a turned macro"; exit 1; \
	else grep FAIL build/sb_slice/reports/check_turned.rpt; echo "PASS: the floorplan check fails on a turned macro"; fi

# The clock balance's extraction edit must hand a tap's input node to the
# buffer in front of it, in its own net and in another net's coupling, and
# must stop on an instance that the extraction does not name.
spef-selftest:
	@mkdir -p build/ci
	python3 flow/spef_move_pin.py tests/cases/spef_move_pin.spef build/ci/spef_moved.spef trunk_net clktap_a A clkbal_delay_0 A
	@grep -q '^\*6 clkbal_delay_0$$' build/ci/spef_moved.spef && ! grep -q '\*3:A' build/ci/spef_moved.spef && \
	  test $$(grep -c '\*6:A' build/ci/spef_moved.spef) -eq 5 || { echo "FAIL: the pin was not handed over"; exit 1; }
	@if python3 flow/spef_move_pin.py tests/cases/spef_move_pin.spef build/ci/spef_bad.spef trunk_net clktap_c A clkbal_delay_0 A; then \
	  echo "FAIL: an instance missing from the extraction passed"; exit 1; \
	else echo "PASS: the extraction edit moves the pin, and fails on a missing instance"; fi
