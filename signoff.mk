# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command at each
# level and the project's own checks. A failing step does not stop the others,
# and the target fails at the end if any did.
# Cores for each of the four runs, and --record or --release for all four.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := sb_slice gyrfalcon_sb

.PHONY: signoff signoff-build signoff-checks handoff handoff-selftest

# Both revisions at both levels: the ECO revision's slice is the ECO script's
# edit of the routed base slice, and its top is the base top around it.
SIGNOFF_CONFIGS := $(SIGNOFF_LEVELS) $(addsuffix .eco,$(SIGNOFF_LEVELS))

signoff-build:
	$(MAKE) final views LEVEL=sb_slice
	$(MAKE) final views LEVEL=gyrfalcon_sb
	$(MAKE) eco-synth
	$(MAKE) eco-slice
	$(MAKE) eco-top

# The two slices' runs go side by side, then the two tops', each with its
# console in build/signoff_CONFIG.log. A top's run reads its slice's finished
# run (check levels, and the slices' power), so it starts only after it.
# The sign-off commands stand on recipe lines of their own, without $(MAKE),
# so that make -n prints them and starts nothing; a failure is kept in
# build/signoff.failed until the last line.
signoff: signoff-build
	@rm -f build/signoff.failed
	@for configs in "sb_slice sb_slice.eco" "gyrfalcon_sb gyrfalcon_sb.eco"; do \
	  pids=""; \
	  for config in $$configs; do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || echo "sign-off run $$pid failed" >> build/signoff.failed; done; \
	done
	@for config in $(SIGNOFF_CONFIGS); do echo "$$config: $$(tail -n 1 build/signoff_$$config.log)"; done
	$(MAKE) signoff-checks || echo "own checks failed" >> build/signoff.failed
	@if test -e build/signoff.failed; then cat build/signoff.failed; exit 1; fi

signoff-checks:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) scan-flush targets LEVEL=$$level || status=1; \
	done; \
	$(MAKE) eco-scan-flush four-state flat-timing || status=1; \
	for check in eco-top-scan-flush eco-four-state eco-flat-timing eco-targets; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, Liberty per corner, netlist, SPEF, resolved SDC per mode and
# corner and the routed database of each level and revision, in build/handoff.
# handoff.mk runs in a make of its own, without the flow's stage rules, so
# that a stage key that has moved never starts a rebuild from here. Run
# signoff-build first on a fresh checkout.
handoff:
	@$(MAKE) --no-print-directory -f handoff.mk handoff

handoff-selftest:
	@$(MAKE) --no-print-directory -f handoff.mk handoff-selftest
