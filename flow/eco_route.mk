# ----------------------------------------------------------------------------
# eco_route.mk  Plane partition late change on the frozen database
# ----------------------------------------------------------------------------

# The patched copy and its synthesis come from eco.mk. The stage reads the
# frozen partition's final database and both synthesized netlists, and
# writes the ECO's database, hand-off files and views beside each other.
ECO_PARTITION      := $(ECO)/partition
ECO_PARTITION_FLOW := flow/partition_eco
ECO_NETLIST        := $(ECO)/synth/idwt_plane/idwt_plane.v
ECO_ENVIRONMENT    := PARTITION_BUILD=$(ECO_PARTITION) ECO_FROZEN=$(PARTITION) \
                      ECO_FROZEN_NETLIST=$(SYNTH)/idwt_plane/idwt_plane.v ECO_NETLIST=$(ECO_NETLIST)

.PHONY: eco-synth-partition eco-partition eco-count

eco-synth-partition: $(ECO)/synth/idwt_plane/netlist.stamp

# ============================================================================
# ECO stage
# ============================================================================

# Cone copy, placement, scan, repair and routing of the changed nets. The
# routed database takes the route fix stage's name, so that the partition's
# own final stage writes the hand-off files from it.
$(STAMPS)/eco-partition.sha: $(PARTITION)/final.odb $(PARTITION)/final_slow.spef $(PARTITION)/final_fast.spef \
        $(SYNTH)/idwt_plane/idwt_plane.v $(ECO)/synth/idwt_plane/netlist.stamp $(ECO_PARTITION_FLOW)/eco.tcl \
        $(ECO_PARTITION_FLOW)/cones.tcl $(ECO_PARTITION_FLOW)/eco_fix.tcl flow/common/reroute.tcl $(PARTITION_CLOSURE) \
        $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/final_slow.spef $(PARTITION)/final_fast.spef: $(PARTITION)/final.odb

$(ECO_PARTITION)/11_route_fix.odb: $(STAMPS)/eco-partition.sha
	@mkdir -p $(@D)
	@echo "openroad eco"
	@$(ECO_ENVIRONMENT) $(TIME) -o $(@D)/eco.time $(OPENROAD) $(ECO_PARTITION_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -n 20 $(@D)/eco.log; exit 1; }
	@echo "openroad eco fix"
	@$(ECO_ENVIRONMENT) $(TIME) -o $(@D)/eco_fix.time $(OPENROAD) $(ECO_PARTITION_FLOW)/eco_fix.tcl > $(@D)/eco_fix.log 2>&1 \
	    || { tail -n 20 $(@D)/eco_fix.log; exit 1; }

$(STAMPS)/eco-final.sha: $(ECO_PARTITION)/11_route_fix.odb $(PARTITION_FLOW)/final.tcl $(PARTITION_CLOSURE) \
        $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(ECO_PARTITION)/final.odb: $(STAMPS)/eco-final.sha
	@echo "openroad eco final"
	@PARTITION_BUILD=$(ECO_PARTITION) $(TIME) -o $(@D)/final.time $(OPENROAD) $(PARTITION_FLOW)/final.tcl \
	    > $(@D)/final.log 2>&1 || { tail -n 20 $(@D)/final.log; exit 1; }

$(ECO_PARTITION)/final.def $(ECO_PARTITION)/final.v $(ECO_PARTITION)/final.spef: $(ECO_PARTITION)/final.odb

# ============================================================================
# GDS and views
# ============================================================================

$(STAMPS)/eco-stream.sha: $(ECO_PARTITION)/final.def $(PARTITION_FLOW)/stream.py
$(ECO_PARTITION)/final.gds: $(STAMPS)/eco-stream.sha
	@echo "klayout eco stream"
	@$(TIME) -o $(@D)/stream.time $(KLAYOUT) -r $(PARTITION_FLOW)/stream.py \
	    -rd design=idwt_plane -rd def_file=$(ECO_PARTITION)/final.def -rd gds_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PARTITION_KIT) \
	    > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; exit 1; }

# views.tcl reads build/partition from its working folder, so it runs in a
# folder where that path leads to the ECO's database.
ECO_VIEW_ROOT := $(ECO)/views_root
ECO_VIEWS     := $(ECO_PARTITION)/idwt_plane.lef \
                 $(foreach corner,$(PARTITION_VIEW_CORNERS),$(ECO_PARTITION)/idwt_plane_$(corner).lib)

$(STAMPS)/eco-views.sha: $(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.spef $(PARTITION_FLOW)/views.tcl
$(ECO_PARTITION)/views.stamp: $(STAMPS)/eco-views.sha
	@mkdir -p $(ECO_VIEW_ROOT)/build
	@ln -sfn $(abspath $(ECO_PARTITION)) $(ECO_VIEW_ROOT)/build/partition
	@for corner in $(PARTITION_VIEW_CORNERS); do \
	    echo "openroad eco views $$corner"; \
	    (cd $(ECO_VIEW_ROOT) && VIEW_CORNER=$$corner $(TIME) -o build/partition/views_$$corner.time \
	        $(OPENROAD) $(CURDIR)/$(PARTITION_FLOW)/views.tcl > build/partition/views_$$corner.log 2>&1) \
	        || { tail -n 20 $(ECO_PARTITION)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

$(ECO_VIEWS): $(ECO_PARTITION)/views.stamp

# Frozen cells that the ECO moved or removed, for the [frozen] except list of
# the ECO's sign-off configuration
$(ECO_PARTITION)/frozen_changes.txt: $(ECO_PARTITION)/final.odb $(ECO_PARTITION_FLOW)/frozen_changes.tcl
	@$(ECO_ENVIRONMENT) $(OPENROAD) $(ECO_PARTITION_FLOW)/frozen_changes.tcl > $(ECO_PARTITION)/frozen_changes.log 2>&1 \
	    || { tail -n 20 $(ECO_PARTITION)/frozen_changes.log; exit 1; }
	@tail -n 1 $(ECO_PARTITION)/frozen_changes.log

eco-partition: $(ECO_PARTITION)/final.gds $(ECO_VIEWS) $(ECO_PARTITION)/frozen_changes.txt

# ============================================================================
# Cell count
# ============================================================================

eco-count: $(ECO_PARTITION)/final.v $(PARTITION)/final.v scripts/eco_cells.py
	@$(PYTHON_EXE) scripts/eco_cells.py --list $(ECO_PARTITION)/eco_cells.txt $(PARTITION)/final.v $(ECO_PARTITION)/final.v

# ============================================================================
# Top after the ECO
# ============================================================================

# The change lies inside the partition, whose outline, pins and port timing
# the top sees through its views, so the top keeps the frozen placement and
# wiring. Its database is read again from the frozen DEF over the ECO
# partition's abstract, whose obstructions differ, its GDS merges the ECO
# partition's layout, and sign-off times it with the ECO partition's views.
ECO_TOP := $(ECO)/top_pnr

.PHONY: eco-top signoff-eco-partition signoff-eco-top flat-timing-eco

$(STAMPS)/eco-top.sha: $(TOP_PNR)/final.odb $(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef \
        $(ECO_PARTITION)/idwt_plane.lef $(TOP_FLOW)/eco_top.tcl
$(ECO_TOP)/final.odb: $(STAMPS)/eco-top.sha
	@mkdir -p $(@D)
	@for file in final.def final.v final.sdc final.spef final_slow.spef final_fast.spef; do \
	    cp $(TOP_PNR)/$$file $(@D)/$$file || exit 1; \
	done
	@echo "openroad eco top"
	@ECO_TOP_FROZEN=$(TOP_PNR) ECO_TOP_BUILD=$(ECO_TOP) PARTITION_LEF=$(ECO_PARTITION)/idwt_plane.lef \
	    $(OPENROAD) $(TOP_FLOW)/eco_top.tcl > $(ECO_TOP)/eco_top.log 2>&1 || { tail -n 20 $(ECO_TOP)/eco_top.log; exit 1; }

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb

$(STAMPS)/eco-top-stream.sha: $(ECO_TOP)/final.def $(TOP_FLOW)/stream.py $(ECO_PARTITION)/final.gds \
        $(ECO_PARTITION)/idwt_plane.lef
$(ECO_TOP)/final.gds: $(STAMPS)/eco-top-stream.sha
	@echo "klayout eco top stream"
	@$(TIME) -o $(ECO_TOP)/stream.time klayout -b -r $(TOP_FLOW)/stream.py \
	    -rd design=largs_idwt -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@ \
	    -rd partition_lef=$(ECO_PARTITION)/idwt_plane.lef -rd partition_gds=$(ECO_PARTITION)/final.gds \
	    -rd kit=$(TOP_KIT) > $(ECO_TOP)/stream.log 2>&1 || { tail -n 20 $(ECO_TOP)/stream.log; exit 1; }

eco-top: $(ECO_TOP)/final.gds

# ============================================================================
# Sign-off of the ECO
# ============================================================================

signoff-eco-partition: $(ECO_PARTITION)/final.gds $(ECO_VIEWS) $(ECO)/source.sha256
	signoff run signoff/idwt_plane_eco.toml -j 8 --record

signoff-eco-top: signoff-eco-partition $(ECO_TOP)/final.gds $(ECO)/synth/largs_idwt/largs_idwt.v
	signoff run signoff/largs_idwt_eco.toml -j 8 --record

# Flat timing and the clock report of the top with the four ECO partitions
flat-timing-eco: $(ECO_TOP)/final.odb $(ECO_PARTITION)/final.v
	$(MAKE) -k flat-timing clock-report FLAT=$(ECO)/flat FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
	    FLAT_PARTITION_NETLIST=$(ECO_PARTITION)/final.v FLAT_PARTITION_SPEF=$(ECO_PARTITION)/final.spef

# Scan shift through the ECO partition's chains, alone and under the top
$(STAMPS)/eco-scan-idwt_plane.sha: $(ECO_PARTITION)/final.v $(SCAN_SOURCES)
$(ECO)/scan/idwt_plane/scan_shift.pass: $(STAMPS)/eco-scan-idwt_plane.sha
	$(call scan_shift,idwt_plane,$(ECO_PARTITION)/final.v)

$(STAMPS)/eco-scan-largs_idwt.sha: $(ECO_TOP)/final.v $(ECO_PARTITION)/final.v $(SCAN_SOURCES)
$(ECO)/scan/largs_idwt/scan_shift.pass: $(STAMPS)/eco-scan-largs_idwt.sha
	$(call scan_shift,largs_idwt,$(ECO_TOP)/final.v $(ECO_PARTITION)/final.v)

.PHONY: scan-shift-eco
scan-shift-eco: $(ECO)/scan/idwt_plane/scan_shift.pass $(ECO)/scan/largs_idwt/scan_shift.pass
