# ECO REVISION
# The ECO's RTL and bench are the frozen ones with the patches of eco/ applied
# to a copy, so that the base sources stay as they were signed off. A patch
# that does not apply exactly stops the build.
ECO_DIR := build/eco
ECO_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco-rtl

eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	$(ECO_PATCH) -d $(ECO_DIR) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then $(ECO_PATCH) -d $(ECO_DIR) < eco/tb.patch; fi

# ECO SLICE
# The ECO script edits the routed base slice before fill, and routes again
# only the nets whose pins it changed. Everything it writes goes to
# build/eco/sb_slice; the base build is only read.
ECO_BUILD := $(ECO_DIR)/sb_slice
# The base database is named by its absolute path, which no rule of the flow
# matches, so that an ECO target never starts a base stage.
ECO_BASE := $(CURDIR)/build/sb_slice/5_3_route_repair.odb
ECO_ENV := env LEVEL=sb_slice BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=designs/sb_slice.eco.json \
  SDC=constraints/sb_slice.func.sdc
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco-synth eco-script eco-finish eco-views eco-slice

# The ECO revision is synthesized by the flow's own script into the ECO folder.
eco-synth: eco-rtl
	$(MAKE) synth LEVEL=sb_slice BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=designs/sb_slice.eco.json

$(ECO_BUILD)/5_4_eco.odb: flow/eco.py flow/eco_route.tcl $(ECO_BASE) $(dir $(ECO_BASE))reports/scan_stitch.rpt
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	@echo "eco: openroad -python flow/eco.py"
	@$(ECO_ENV) ECO_BASE=$(ECO_BASE) openroad -python -no_splash -exit -threads $(THREADS) flow/eco.py \
	  > $(ECO_LOGS)/5_4_eco.log 2>&1 || { tail -30 $(ECO_LOGS)/5_4_eco.log; exit 1; }

eco-script: $(ECO_BUILD)/5_4_eco.odb

# The finish reads the routed database under the route-repair stage's name.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/5_4_eco.odb flow/final.tcl flow/gds.py
	ln -sf 5_4_eco.odb $(ECO_BUILD)/5_3_route_repair.odb
	@echo "eco finish: flow/final.tcl"
	@$(ECO_ENV) $(OPENROAD) flow/final.tcl > $(ECO_LOGS)/6_1_final.log 2>&1 || { tail -30 $(ECO_LOGS)/6_1_final.log; exit 1; }
	@echo "eco stream: flow/gds.py"
	@klayout -zz -r flow/gds.py -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_BUILD)/final.def -rd top=sb_slice -rd out=$@ -rd empty='fakeregfile_64x64' \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_INPUTS)" > $(ECO_LOGS)/6_2_gds.log 2>&1 || { tail -30 $(ECO_LOGS)/6_2_gds.log; exit 1; }

eco-finish: $(ECO_BUILD)/final.gds

# One corner a session, as for the base views.
ECO_VIEW_ENV := $(ECO_ENV) VIEW_SOURCE=$(ECO_BUILD)/final.odb VIEW_DIR=$(ECO_BUILD)/views VIEW_SPEF=$(ECO_BUILD)/final.spef

$(ECO_BUILD)/views/sb_slice.lef: $(ECO_BUILD)/final.gds flow/views.tcl
	@echo "eco views: flow/views.tcl"
	@$(ECO_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_lef.log 2>&1 || { tail -30 $(ECO_LOGS)/views_lef.log; exit 1; }
	@for corner in SS FF TT; do \
	  $(ECO_VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_lib_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/views_lib_$$corner.log; exit 1; }; \
	done

eco-views: $(ECO_BUILD)/views/sb_slice.lef

eco-slice: eco-views

# CHECKS OF THE ECO SLICE
# Each sign-off group runs with its own output folder. The scan flush reads
# the ECO's own chain counts and writes nothing into the base build.
.PHONY: eco-scan-flush eco-equiv eco-frozen eco-signoff

eco-scan-flush:
	python3 scripts/scan_flush.py --level sb_slice --db $(ECO_BUILD)/final.odb \
	  --stitch-report $(ECO_BUILD)/reports/scan_stitch.rpt --simulator $(SCAN_SIM) \
	  --work $(ECO_DIR)/scan_work --report $(ECO_BUILD)/reports/scan_flush.rpt

eco-equiv:
	signoff run signoff/sb_slice.eco.toml --only equiv --out $(ECO_DIR)/signoff_equiv

eco-frozen:
	signoff run signoff/sb_slice.eco.toml --only frozen --out $(ECO_DIR)/signoff_frozen

eco-signoff:
	signoff run signoff/sb_slice.eco.toml -j $(THREADS) --out $(ECO_DIR)/signoff
