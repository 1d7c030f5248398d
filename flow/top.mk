# ----------------------------------------------------------------------------
# top.mk  Top-level physical flow, floorplan to GDS
# ----------------------------------------------------------------------------

TOP_PNR            := $(BUILD)/top_pnr
TOP_FLOW           := flow/top
TOP_SETTINGS       := $(TOP_FLOW)/settings.tcl flow/common/routing.tcl

# Inputs
# The partition's abstract and timing views come from its views stage.
TOP_NETLIST        ?= $(SYNTH)/largs_idwt/largs_idwt.v
TOP_SDC            ?= constraints/largs_idwt.flow.sdc
TOP_SDC_FILES      := $(TOP_SDC) constraints/largs_idwt.ports.sdc /opt/signoff/sdc.tcl
PARTITION_LEF      := $(PARTITION)/idwt_plane.lef
PARTITION_LIB_SLOW := $(PARTITION)/idwt_plane_slow.lib
PARTITION_LIB_FAST := $(PARTITION)/idwt_plane_fast.lib
TOP_THREADS        ?= 8

TOP_ENV := TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_BUILD=$(TOP_PNR) THREADS=$(TOP_THREADS) \
           PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) \
           PARTITION_LIB_FAST=$(PARTITION_LIB_FAST)

.PHONY: floorplan-top macros-top pins-top power-top global-place-top place-top route-top \
        clock-tree-top route-guides-top detail-route-top route-repair-top final-top gds-top picture-top \
        check-top-floorplan clean-top

# One OpenROAD stage of the top: its log and run time go beside its database
define top_stage
	@echo "openroad top $(1)"
	@mkdir -p $(TOP_PNR)
	@env $(TOP_ENV) $(TIME) -o $(TOP_PNR)/$(1).time $(2) $(TOP_FLOW)/$(1).tcl > $(TOP_PNR)/$(1).log 2>&1 \
	    || { tail -n 20 $(TOP_PNR)/$(1).log; exit 1; }
endef

$(TOP_NETLIST): $(SYNTH)/largs_idwt/netlist.stamp

# ============================================================================
# Floorplan, macros, pins and power grid
# ============================================================================

# Every stage reads the timing views and constraints.
TOP_VIEWS  := $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
TOP_INPUTS := $(TOP_VIEWS) $(TOP_SDC_FILES) $(TOP_SETTINGS)

$(STAMPS)/top-floorplan.sha: $(TOP_NETLIST) $(TOP_FLOW)/floorplan.tcl $(TOP_INPUTS)
$(TOP_PNR)/1_floorplan.odb: $(STAMPS)/top-floorplan.sha
	$(call top_stage,floorplan,$(OPENROAD))

$(STAMPS)/top-macro_place.sha: $(TOP_PNR)/1_floorplan.odb $(TOP_FLOW)/macro_place.tcl $(TOP_INPUTS)
$(TOP_PNR)/2_macros.odb: $(STAMPS)/top-macro_place.sha
	$(call top_stage,macro_place,$(OPENROAD))

$(STAMPS)/top-pin_place.sha: $(TOP_PNR)/2_macros.odb $(TOP_FLOW)/pin_place.tcl $(TOP_INPUTS)
$(TOP_PNR)/3_pins.odb: $(STAMPS)/top-pin_place.sha
	$(call top_stage,pin_place,$(OPENROAD))

$(STAMPS)/top-power_grid.sha: $(TOP_PNR)/3_pins.odb $(TOP_FLOW)/power_grid.tcl $(TOP_INPUTS)
$(TOP_PNR)/4_power.odb: $(STAMPS)/top-power_grid.sha
	$(call top_stage,power_grid,$(OPENROAD))

floorplan-top: $(TOP_PNR)/1_floorplan.odb
macros-top: $(TOP_PNR)/2_macros.odb
pins-top: $(TOP_PNR)/3_pins.odb
power-top: $(TOP_PNR)/4_power.odb

# ============================================================================
# Placement and global route
# ============================================================================

$(STAMPS)/top-global_place.sha: $(TOP_PNR)/4_power.odb $(TOP_FLOW)/global_place.tcl $(TOP_INPUTS)
$(TOP_PNR)/5_global_place.odb: $(STAMPS)/top-global_place.sha
	$(call top_stage,global_place,$(OPENROAD))

$(STAMPS)/top-detail_place.sha: $(TOP_PNR)/5_global_place.odb $(TOP_FLOW)/detail_place.tcl $(TOP_INPUTS)
$(TOP_PNR)/6_detail_place.odb: $(STAMPS)/top-detail_place.sha
	$(call top_stage,detail_place,$(OPENROAD))

# The pictures need the layout viewer, which runs without a display.
$(STAMPS)/top-global_route.sha: $(TOP_PNR)/6_detail_place.odb $(TOP_FLOW)/global_route.tcl $(TOP_INPUTS)
$(TOP_PNR)/7_global_route.odb: $(STAMPS)/top-global_route.sha
	$(call top_stage,global_route,$(OPENROAD_GUI))

global-place-top: $(TOP_PNR)/5_global_place.odb
place-top: $(TOP_PNR)/6_detail_place.odb
route-top: $(TOP_PNR)/7_global_route.odb

# ============================================================================
# Clock tree and routing
# ============================================================================

# The tree and the later stages repair timing through the same procedures.
TOP_CLOSURE := $(TOP_FLOW)/closure.tcl

$(STAMPS)/top-clock_tree.sha: $(TOP_PNR)/6_detail_place.odb $(TOP_FLOW)/clock_tree.tcl $(TOP_CLOSURE) $(TOP_INPUTS)
$(TOP_PNR)/8_clock_tree.odb: $(STAMPS)/top-clock_tree.sha
	$(call top_stage,clock_tree,$(OPENROAD))

$(STAMPS)/top-route_guides.sha: $(TOP_PNR)/8_clock_tree.odb $(TOP_FLOW)/route_guides.tcl $(TOP_CLOSURE) $(TOP_INPUTS)
$(TOP_PNR)/9_route_guides.odb: $(STAMPS)/top-route_guides.sha
	$(call top_stage,route_guides,$(OPENROAD))

$(STAMPS)/top-detail_route.sha: $(TOP_PNR)/9_route_guides.odb $(TOP_FLOW)/detail_route.tcl $(TOP_INPUTS)
$(TOP_PNR)/10_detail_route.odb: $(STAMPS)/top-detail_route.sha
	$(call top_stage,detail_route,$(OPENROAD))

# Timing and electrical repair on extracted parasitics, with the changed
# nets routed again
$(STAMPS)/top-route_repair.sha: $(TOP_PNR)/10_detail_route.odb $(TOP_FLOW)/route_repair.tcl $(TOP_FLOW)/electrical.tcl \
        flow/common/reroute.tcl \
        $(TOP_CLOSURE) $(TOP_INPUTS)
$(TOP_PNR)/11_route_repair.odb: $(STAMPS)/top-route_repair.sha
	$(call top_stage,route_repair,$(OPENROAD))

clock-tree-top: $(TOP_PNR)/8_clock_tree.odb
route-guides-top: $(TOP_PNR)/9_route_guides.odb
detail-route-top: $(TOP_PNR)/10_detail_route.odb
route-repair-top: $(TOP_PNR)/11_route_repair.odb

# ============================================================================
# Final database, GDS and picture
# ============================================================================

# The final stage writes the database, DEF, netlist, SDC and parasitics
# together.
$(STAMPS)/top-final.sha: $(TOP_PNR)/11_route_repair.odb $(TOP_FLOW)/final.tcl $(TOP_CLOSURE) $(TOP_INPUTS)
$(TOP_PNR)/final.odb: $(STAMPS)/top-final.sha
	$(call top_stage,final,$(OPENROAD))

$(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef: $(TOP_PNR)/final.odb

# The GDS merges the partition's own GDS into its instances.
TOP_KIT           := $(PDK_ROOT)/ihp-sg13g2
PARTITION_GDS     := $(PARTITION)/final.gds

$(STAMPS)/top-stream.sha: $(TOP_PNR)/final.def $(TOP_FLOW)/stream.py $(PARTITION_GDS) $(PARTITION_LEF)
$(TOP_PNR)/final.gds: $(STAMPS)/top-stream.sha
	@echo "klayout top stream"
	@$(TIME) -o $(TOP_PNR)/stream.time klayout -b -r $(TOP_FLOW)/stream.py \
	    -rd design=largs_idwt -rd def_file=$(TOP_PNR)/final.def -rd gds_file=$@ \
	    -rd partition_lef=$(PARTITION_LEF) -rd partition_gds=$(PARTITION_GDS) -rd kit=$(TOP_KIT) \
	    > $(TOP_PNR)/stream.log 2>&1 || { tail -n 20 $(TOP_PNR)/stream.log; exit 1; }

final-top: $(TOP_PNR)/final.odb
gds-top: $(TOP_PNR)/final.gds

# Picture of the routed top, partitions included, drawn from the GDS
$(TOP_PNR)/largs_idwt_routed.png: $(TOP_PNR)/final.gds scripts/layout_picture.py
	@echo "klayout picture largs_idwt"
	@$(PYTHON_EXE) scripts/layout_picture.py $< $@ 800

picture-top: $(TOP_PNR)/largs_idwt_routed.png

# ============================================================================
# Checks
# ============================================================================

# The placed top against the floorplan and scan targets
check-top-floorplan: $(TOP_PNR)/6_detail_place.odb scripts/check_floorplan.tcl scripts/check_floorplan_top.tcl $(TOP_SETTINGS)
	@env $(TOP_ENV) CHECK_LEVEL=largs_idwt CHECK_DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(TOP_PNR)/check_floorplan.log 2>&1 || { grep -E "^FAIL|Error" $(TOP_PNR)/check_floorplan.log; exit 1; }
	@tail -n 1 $(TOP_PNR)/check_floorplan.log

clean-top:
	rm -rf $(TOP_PNR)/*.odb $(TOP_PNR)/*.log $(TOP_PNR)/*.time $(TOP_PNR)/*.png $(TOP_PNR)/reports \
	    $(TOP_PNR)/final.* $(STAMPS)/top-*
