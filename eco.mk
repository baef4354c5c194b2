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
