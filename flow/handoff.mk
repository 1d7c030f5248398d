# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of the frozen design and the ECO
# ----------------------------------------------------------------------------

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_LOGS   := $(HANDOFF)/logs
HANDOFF_SCRIPT := flow/top/views.tcl
HANDOFF_RUN    ?= unnumbered
HANDOFF_COMMIT  = $(shell git describe --always --abbrev=7 --dirty=+modified 2>/dev/null || echo unknown)

# Inputs of the frozen design and of the ECO
HANDOFF_PARTITION_DIR     ?= $(PARTITION)
HANDOFF_TOP_DIR           ?= $(TOP_PNR)
HANDOFF_FLAT_DIR          ?= $(FLAT)
HANDOFF_ECO_PARTITION_DIR ?= $(BUILD)/eco/partition
HANDOFF_ECO_TOP_DIR       ?= $(BUILD)/eco/top_pnr
HANDOFF_ECO_FLAT_DIR      ?= $(BUILD)/eco/flat

# The flat reports are named by the sessions of signoff.mk, which must be
# read first, or the hand-off would take no report at all.
ifeq ($(FLAT_SESSIONS),)
$(error flow/handoff.mk is included ahead of flow/signoff.mk)
endif

HANDOFF_CORNERS      := slow typ fast
HANDOFF_MODES        := func shift
HANDOFF_FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),timing_$(session).rpt) \
                        $(foreach session,$(CLOCK_SESSIONS),clock_$(session).rpt)

.PHONY: handoff handoff-frozen handoff-eco

# ============================================================================
# Inputs
# ============================================================================

# The final stage of either level writes the corner copies of its
# extraction with the database.
$(foreach folder,$(HANDOFF_PARTITION_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_ECO_PARTITION_DIR) $(HANDOFF_ECO_TOP_DIR), \
    $(eval $(folder)/final_slow.spef $(folder)/final_fast.spef: $(folder)/final.odb))

# Database, layout, netlist and parasitics of a level's final stage
handoff_final = $(addprefix $(1)/,final.odb final.def final.gds final.v final.spef final_slow.spef final_fast.spef)

$(STAMPS)/handoff-frozen-partition.sha $(STAMPS)/handoff-eco-partition.sha: \
        $(HANDOFF_SCRIPT) constraints/idwt_plane.func.sdc constraints/idwt_plane.shift.sdc \
        constraints/idwt_plane.ports.sdc /opt/signoff/sdc.tcl
$(STAMPS)/handoff-frozen-partition.sha: $(call handoff_final,$(HANDOFF_PARTITION_DIR)) \
        $(HANDOFF_PARTITION_DIR)/idwt_plane.lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_DIR)/idwt_plane_$(corner).lib)
$(STAMPS)/handoff-eco-partition.sha: $(call handoff_final,$(HANDOFF_ECO_PARTITION_DIR)) \
        $(HANDOFF_ECO_PARTITION_DIR)/idwt_plane.lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_PARTITION_DIR)/idwt_plane_$(corner).lib)

# The top's timing views take the partition's view at the same corner.
$(STAMPS)/handoff-frozen-top.sha $(STAMPS)/handoff-eco-top.sha: \
        $(HANDOFF_SCRIPT) constraints/largs_idwt.func.sdc constraints/largs_idwt.shift.sdc \
        constraints/largs_idwt.ports.sdc /opt/signoff/sdc.tcl
$(STAMPS)/handoff-frozen-top.sha: $(call handoff_final,$(HANDOFF_TOP_DIR)) $(STAMPS)/handoff-frozen-partition.sha
$(STAMPS)/handoff-eco-top.sha: $(call handoff_final,$(HANDOFF_ECO_TOP_DIR)) $(STAMPS)/handoff-eco-partition.sha

# ============================================================================
# Levels
# ============================================================================

# Files of a level's final stage under the level's design name, with the
# typical SPEF being the extraction itself and the corner copies scaled as
# sign-off scales them. Arguments: design, input folder, output folder.
define handoff_copy
	@rm -rf $(3) && mkdir -p $(3) $(HANDOFF_LOGS)
	@for suffix in odb def gds v; do cp $(2)/final.$$suffix $(3)/$(1).$$suffix || exit 1; done
	@cp $(2)/final_slow.spef $(3)/$(1)_slow.spef
	@cp $(2)/final.spef      $(3)/$(1)_typ.spef
	@cp $(2)/final_fast.spef $(3)/$(1)_fast.spef
endef

# One OpenROAD session a mode, writing that mode's constraints with the
# port budgets' reference register named. Arguments: half, level, input
# folder, partition folder, output folder.
define handoff_constraints
	@for mode in $(HANDOFF_MODES); do \
	    echo "openroad hand-off $(1) $(2) $$mode constraints"; \
	    VIEW_MODE=$$mode VIEW_BUILD=$(3) VIEW_PARTITION=$(4) VIEW_OUTPUT=$(5) \
	        $(OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1)_$(2)_$$mode.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$(2)_$$mode.log; exit 1; }; \
	done
endef

# The partition's abstract and Liberty come from its own views stage.
# Arguments: half, partition folder.
define handoff_partition
	$(call handoff_copy,idwt_plane,$(2),$(HANDOFF)/$(1)/partition)
	@cp $(2)/idwt_plane.lef $(HANDOFF)/$(1)/partition/
	@for corner in $(HANDOFF_CORNERS); do cp $(2)/idwt_plane_$$corner.lib $(HANDOFF)/$(1)/partition/ || exit 1; done
	$(call handoff_constraints,$(1),partition,$(2),$(2),$(HANDOFF)/$(1)/partition)
	@echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT)" > $@
endef

# The top's Liberty is written one corner a session, since a view written
# with several corners loaded takes the slow corner's clock-to-output. The
# slow session writes the abstract too. Arguments: half, top folder,
# partition folder.
define handoff_top
	$(call handoff_copy,largs_idwt,$(2),$(HANDOFF)/$(1)/top)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "openroad hand-off $(1) top $$corner views"; \
	    VIEW_CORNER=$$corner VIEW_BUILD=$(2) VIEW_PARTITION=$(3) VIEW_OUTPUT=$(HANDOFF)/$(1)/top \
	        $(OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1)_top_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_LOGS)/$(1)_top_$$corner.log; exit 1; }; \
	done
	$(call handoff_constraints,$(1),top,$(2),$(3),$(HANDOFF)/$(1)/top)
	@echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT)" > $@
endef

$(HANDOFF_LOGS)/frozen_partition.stamp: $(STAMPS)/handoff-frozen-partition.sha
	$(call handoff_partition,frozen,$(HANDOFF_PARTITION_DIR))

$(HANDOFF_LOGS)/eco_partition.stamp: $(STAMPS)/handoff-eco-partition.sha
	$(call handoff_partition,eco,$(HANDOFF_ECO_PARTITION_DIR))

$(HANDOFF_LOGS)/frozen_top.stamp: $(STAMPS)/handoff-frozen-top.sha
	$(call handoff_top,frozen,$(HANDOFF_TOP_DIR),$(HANDOFF_PARTITION_DIR))

$(HANDOFF_LOGS)/eco_top.stamp: $(STAMPS)/handoff-eco-top.sha
	$(call handoff_top,eco,$(HANDOFF_ECO_TOP_DIR),$(HANDOFF_ECO_PARTITION_DIR))

# ============================================================================
# Flat timing and clock reports
# ============================================================================

# A flat session leaves its report whether timing passes or not, so the
# reports are taken as they stand, and make flat-timing clock-report (with
# -k while flat timing fails) runs first. Each report must name the half's
# own netlists and parasitics in its header and be newer than them.
# Arguments: half, flat folder, partition folder, top folder.
define handoff_flat
	@rm -rf $(HANDOFF)/$(1)/flat && mkdir -p $(HANDOFF)/$(1)/flat $(HANDOFF_LOGS)
	@for report in $(HANDOFF_FLAT_REPORTS); do \
	    source=$(2)/$$report; \
	    sed -n 2p $$source | grep -qx "top  *$(4)/final.v  *$(4)/final.spef" \
	        && sed -n 3p $$source | grep -qx "partition  *$(3)/final.v  *$(3)/final.spef" \
	        || { echo "hand-off: $$source times other netlists than $(4) and $(3)"; exit 1; }; \
	    for input in $(4)/final.v $(4)/final.spef $(3)/final.v $(3)/final.spef; do \
	        [ $$source -nt $$input ] || { echo "hand-off: $$source is older than $$input"; exit 1; }; \
	    done; \
	    cp $$source $(HANDOFF)/$(1)/flat/ || exit 1; \
	done
	@echo "$(HANDOFF_RUN) $(HANDOFF_COMMIT)" > $@
endef

$(HANDOFF_LOGS)/frozen_flat.stamp: $(addprefix $(HANDOFF_FLAT_DIR)/,$(HANDOFF_FLAT_REPORTS)) \
        $(call handoff_final,$(HANDOFF_PARTITION_DIR)) $(call handoff_final,$(HANDOFF_TOP_DIR))
	$(call handoff_flat,frozen,$(HANDOFF_FLAT_DIR),$(HANDOFF_PARTITION_DIR),$(HANDOFF_TOP_DIR))

$(HANDOFF_LOGS)/eco_flat.stamp: $(addprefix $(HANDOFF_ECO_FLAT_DIR)/,$(HANDOFF_FLAT_REPORTS)) \
        $(call handoff_final,$(HANDOFF_ECO_PARTITION_DIR)) $(call handoff_final,$(HANDOFF_ECO_TOP_DIR))
	$(call handoff_flat,eco,$(HANDOFF_ECO_FLAT_DIR),$(HANDOFF_ECO_PARTITION_DIR),$(HANDOFF_ECO_TOP_DIR))

# ============================================================================
# Manifests
# ============================================================================

# One line a handed file: name, bytes, SHA-256, and the run and commit of
# the make that wrote its folder, as that folder's stamp holds them.
# HANDOFF_RUN names the run on the command line.
$(HANDOFF)/%/manifest.txt: $(HANDOFF_LOGS)/%_partition.stamp $(HANDOFF_LOGS)/%_top.stamp \
        $(HANDOFF_LOGS)/%_flat.stamp
	@echo "hand-off $* manifest"
	@cd $(@D) && find partition top flat -type f | sort | while read -r name; do \
	    origin=$$(cat $(abspath $(HANDOFF_LOGS))/$*_$${name%%/*}.stamp); \
	    [ -n "$$origin" ] || { echo "hand-off: no run recorded for $$name" >&2; exit 1; }; \
	    printf "%-34s %10s  %s  %s  %s\n" $$name $$(stat -c %s $$name) \
	        $$(sha256sum $$name | cut -d ' ' -f 1) $$origin; \
	done > manifest.new && mv -f manifest.new manifest.txt || { rm -f manifest.new; exit 1; }
	@wc -l < $@ | xargs echo "hand-off $* files:"

handoff-frozen: $(HANDOFF)/frozen/manifest.txt

# The ECO half has no fallback: a missing ECO input stops it with make's
# own "No rule to make target" for that file.
handoff-eco: $(HANDOFF)/eco/manifest.txt

handoff: handoff-frozen handoff-eco
