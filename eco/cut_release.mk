# release 1.1: the cut-frame fix of eco/cut_release.patch on revision A (A1) and on revision B (B1)
REVA1 = $(BUILD)/reva1
REVB1 = $(BUILD)/revb1

.PHONY: reva1 revb1

reva1:
	rm -rf $(REVA1)
	mkdir -p $(REVA1)/tests
	cp -r rtl tb $(REVA1)/
	cp -r tests/cases $(REVA1)/tests/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVA1) < eco/cut_release.patch
	python3 eco/revb_design.py design.json $(REVA1)

revb1: revb
	rm -rf $(REVB1)
	mkdir -p $(REVB1)
	cp -r $(REVB)/rtl $(REVB)/tb $(REVB)/tests $(REVB1)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVB1) < eco/cut_release.patch
	python3 eco/revb_design.py design.json $(REVB1)
