# ----------------------------------------------------------------------------
# partition_route.mk  Plane partition clock tree, routing and GDS
# ----------------------------------------------------------------------------

PARTITION_CLOSURE := $(PARTITION_FLOW)/closure.tcl
PARTITION_KIT     := $(PDK_ROOT)/ihp-sg13g2
KLAYOUT           := klayout -b

.PHONY: clock-tree-partition route-guides-partition detail-route-partition route-repair-partition route-fix-partition \
        final-partition gds-partition picture-partition

# ============================================================================
# Clock tree and repair
# ============================================================================

$(STAMPS)/partition-clock_tree.sha: $(PARTITION)/5_detail_place.odb $(PARTITION_FLOW)/clock_tree.tcl \
        $(PARTITION_CLOSURE) $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/7_clock_tree.odb: $(STAMPS)/partition-clock_tree.sha
	$(call openroad_stage,clock_tree,$(OPENROAD))

clock-tree-partition: $(PARTITION)/7_clock_tree.odb

# ============================================================================
# Routing
# ============================================================================

$(STAMPS)/partition-route_guides.sha: $(PARTITION)/7_clock_tree.odb $(PARTITION_FLOW)/route_guides.tcl \
        $(PARTITION_CLOSURE) $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/8_route_guides.odb: $(STAMPS)/partition-route_guides.sha
	$(call openroad_stage,route_guides,$(OPENROAD))

$(STAMPS)/partition-detail_route.sha: $(PARTITION)/8_route_guides.odb $(PARTITION_FLOW)/detail_route.tcl \
        $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/9_detail_route.odb: $(STAMPS)/partition-detail_route.sha
	$(call openroad_stage,detail_route,$(OPENROAD))

# Timing and electrical repair on extracted parasitics, with the changed
# nets routed again
$(STAMPS)/partition-route_repair.sha: $(PARTITION)/9_detail_route.odb $(PARTITION_FLOW)/route_repair.tcl \
        $(PARTITION_CLOSURE) $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/10_route_repair.odb: $(STAMPS)/partition-route_repair.sha
	$(call openroad_stage,route_repair,$(OPENROAD))

# Fixes on the routed database for what route repair left: sizing, delay
# buffers taken out, capacitance and antennas, with every net routed again
$(STAMPS)/partition-route_fix.sha: $(PARTITION)/10_route_repair.odb $(PARTITION_FLOW)/route_fix.tcl \
        flow/common/reroute.tcl $(PARTITION_CLOSURE) $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/11_route_fix.odb: $(STAMPS)/partition-route_fix.sha
	$(call openroad_stage,route_fix,$(OPENROAD))

route-guides-partition: $(PARTITION)/8_route_guides.odb
detail-route-partition: $(PARTITION)/9_detail_route.odb
route-repair-partition: $(PARTITION)/10_route_repair.odb
route-fix-partition: $(PARTITION)/11_route_fix.odb

# ============================================================================
# Final database and GDS
# ============================================================================

# The final stage writes the database, DEF, netlist and SDC together.
$(STAMPS)/partition-final.sha: $(PARTITION)/11_route_fix.odb $(PARTITION_FLOW)/final.tcl \
        $(PARTITION_CLOSURE) $(PARTITION_SETTINGS) $(PARTITION_SDC)
$(PARTITION)/final.odb: $(STAMPS)/partition-final.sha
	$(call openroad_stage,final,$(OPENROAD))

$(PARTITION)/final.def $(PARTITION)/final.v $(PARTITION)/final.spef: $(PARTITION)/final.odb

# The GDS is streamed from the final DEF with the kit's layer map and
# layouts.
$(STAMPS)/partition-stream.sha: $(PARTITION)/final.def $(PARTITION_FLOW)/stream.py
$(PARTITION)/final.gds: $(STAMPS)/partition-stream.sha
	@echo "klayout stream"
	@$(TIME) -o $(PARTITION)/stream.time $(KLAYOUT) -r $(PARTITION_FLOW)/stream.py \
	    -rd design=idwt_plane -rd def_file=$(PARTITION)/final.def -rd gds_file=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd kit=$(PARTITION_KIT) \
	    > $(PARTITION)/stream.log 2>&1 || { tail -n 20 $(PARTITION)/stream.log; exit 1; }

final-partition: $(PARTITION)/final.odb
gds-partition: $(PARTITION)/final.gds

# Picture of the routed layout, drawn from the GDS
$(PARTITION)/idwt_plane_routed.png: $(PARTITION)/final.gds scripts/layout_picture.py
	@echo "klayout picture idwt_plane"
	@$(PYTHON_EXE) scripts/layout_picture.py $< $@ 800

picture-partition: $(PARTITION)/idwt_plane_routed.png
