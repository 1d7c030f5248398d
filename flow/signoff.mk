# ----------------------------------------------------------------------------
# signoff.mk  Sign-off runs and the project's own checks
# ----------------------------------------------------------------------------

# ============================================================================
# Scan shift simulation
# ============================================================================

# Every chain of a level's final netlist is shifted and captured once.
SCAN         := $(BUILD)/scan
SCAN_SOURCES := scripts/scan_shift.py tb/scan/scan_shift_tb.v tb/scan/sg13g2_slgcp_1.v

.PHONY: scan-shift-partition scan-shift-top

$(STAMPS)/scan-idwt_plane.sha: $(PARTITION)/final.v $(SCAN_SOURCES)
$(SCAN)/idwt_plane/scan_shift.pass: $(STAMPS)/scan-idwt_plane.sha
	@rm -f $@
	python3 scripts/scan_shift.py --top idwt_plane --netlist $(PARTITION)/final.v --build $(@D)
	@touch $@

$(STAMPS)/scan-largs_idwt.sha: $(TOP_PNR)/final.v $(PARTITION)/final.v $(SCAN_SOURCES)
$(SCAN)/largs_idwt/scan_shift.pass: $(STAMPS)/scan-largs_idwt.sha
	@rm -f $@
	python3 scripts/scan_shift.py --top largs_idwt --netlist $(TOP_PNR)/final.v --netlist $(PARTITION)/final.v \
	    --build $(@D)
	@touch $@

scan-shift-partition: $(SCAN)/idwt_plane/scan_shift.pass
scan-shift-top: $(SCAN)/largs_idwt/scan_shift.pass
