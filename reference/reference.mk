# release 1.1's RTL of A1 and B1 with the four function mends of release 2.0, the frozen design
# that make signoff traces each level's netlist against
FROZEN = $(BUILD)/frozen

.PHONY: reference-frozen

# The mends are ported by hand, because release 1.1's RTL lacks the clock gates of release 2.0.
# A1 and B1 take the same patch. Each copy's design file keeps the bench of the revision it
# stands for (design.json for A, revision B's copy for B), so the traces run the current cases.
reference-frozen: reference-1.1 revb
	rm -rf $(FROZEN)
	mkdir -p $(FROZEN)/a1 $(FROZEN)/b1
	cp -r $(BUILD)/ref11/reva1/rtl $(FROZEN)/a1/
	cp -r $(BUILD)/ref11/revb1/rtl $(FROZEN)/b1/
	patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(FROZEN)/a1 < reference/mends_1_1.patch
	patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(FROZEN)/b1 < reference/mends_1_1.patch
	python3 reference/frozen_design.py design.json $(FROZEN)/a1
	python3 reference/frozen_design.py $(REVB)/design.json $(FROZEN)/b1
