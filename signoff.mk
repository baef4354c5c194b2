# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command at each
# level and the project's own checks. A failing step does not stop the others,
# and the target fails at the end if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_LEVELS := sb_slice gyrfalcon_sb

.PHONY: signoff signoff-build signoff-checks handoff

signoff-build:
	$(MAKE) final views LEVEL=sb_slice
	$(MAKE) final views LEVEL=gyrfalcon_sb

signoff: signoff-build
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-checks:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) scan-flush targets LEVEL=$$level || status=1; \
	done; \
	$(MAKE) four-state flat-timing || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, Liberty per corner, netlist, SPEF and the constraints of
# each mode, for each level.
HANDOFF := build/handoff

handoff: signoff-build
	@for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/final.gds build/$$level/final.v build/$$level/final.spef $(HANDOFF)/$$level/ && \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_SS.lib build/$$level/views/$${level}_FF.lib \
	    build/$$level/views/$${level}_TT.lib $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.common.sdc constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	@ls -l $(HANDOFF)/*
