# revision B in a copy: revision A's rtl and tb with eco/revb.patch, its bench cases and design file
REVB = $(BUILD)/revb

.PHONY: revb revb-equiv

revb:
	rm -rf $(REVB)
	mkdir -p $(REVB)/tests
	cp -r rtl tb $(REVB)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVB) < eco/revb.patch
	python3 eco/gen_vectors_revb.py --out $(REVB)/tests/cases
	python3 eco/revb_design.py design.json $(REVB)

# ubd_tracker of revision B with late_tolerance at 0 against revision A's, every output in every cycle
revb-equiv: revb
	mkdir -p $(REVB)/equiv
	sed 's/^module ubd_tracker$$/module ubd_revision_a_tracker/' rtl/ubd_tracker.sv > $(REVB)/equiv/revision_a_tracker.sv
	cp rtl/ubd_pkg.sv $(REVB)/rtl/ubd_tracker.sv eco/tracker_equiv.sv eco/tracker_equiv.sby $(REVB)/equiv/
	cd $(REVB)/equiv && sby -f tracker_equiv.sby
