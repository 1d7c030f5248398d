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

# Scan shift of one design. Arguments: top, netlists.
define scan_shift
	@rm -f $@
	python3 scripts/scan_shift.py --top $(1) $(addprefix --netlist ,$(2)) --build $(@D)
	@touch $@
endef

$(STAMPS)/scan-idwt_plane.sha: $(PARTITION)/final.v $(SCAN_SOURCES)
$(SCAN)/idwt_plane/scan_shift.pass: $(STAMPS)/scan-idwt_plane.sha
	$(call scan_shift,idwt_plane,$(PARTITION)/final.v)

$(STAMPS)/scan-largs_idwt.sha: $(TOP_PNR)/final.v $(PARTITION)/final.v $(SCAN_SOURCES)
$(SCAN)/largs_idwt/scan_shift.pass: $(STAMPS)/scan-largs_idwt.sha
	$(call scan_shift,largs_idwt,$(TOP_PNR)/final.v $(PARTITION)/final.v)

scan-shift-partition: $(SCAN)/idwt_plane/scan_shift.pass
scan-shift-top: $(SCAN)/largs_idwt/scan_shift.pass

# ============================================================================
# Flat timing and clock report across both levels
# ============================================================================

FLAT                   := $(BUILD)/flat
FLAT_TOP_NETLIST       ?= $(TOP_PNR)/final.v
FLAT_TOP_SPEF          ?= $(TOP_PNR)/final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION)/final.v
FLAT_PARTITION_SPEF    ?= $(PARTITION)/final.spef
FLAT_INPUTS            := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
                          scripts/flat_design.tcl constraints/largs_idwt.func.sdc constraints/largs_idwt.shift.sdc \
                          constraints/largs_idwt.ports.sdc /opt/signoff/sdc.tcl
FLAT_ENV               := FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                          FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
                          FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_DIR=$(FLAT)
FLAT_SESSIONS          := func_slow func_fast shift_slow shift_fast
CLOCK_SESSIONS         := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
FLAT_TIMING_PASSES     := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/timing_$(session).pass)
CLOCK_REPORT_PASSES    := $(foreach session,$(CLOCK_SESSIONS),$(FLAT)/clock_$(session).pass)
STA                    := sta -no_init -exit

.PHONY: flat-timing clock-report

# One OpenSTA session a mode and corner, about 3 minutes and 3 GB each;
# make -j2 runs two side by side.
$(FLAT_TIMING_PASSES): $(FLAT)/timing_%.pass: scripts/flat_timing.tcl $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "sta flat timing $*"
	@session=$*; env $(FLAT_ENV) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} \
	    $(TIME) -o $(FLAT)/timing_$*.time $(STA) scripts/flat_timing.tcl > $(FLAT)/timing_$*.log 2>&1 \
	    || { grep -E "^(flat timing|FAIL|Error)" $(FLAT)/timing_$*.log; exit 1; }
	@tail -n 2 $(FLAT)/timing_$*.log
	@touch $@

# The clock report holds every pin of the clock trees to the constraints'
# clock-path slew limit, in each mode and at each corner.
$(CLOCK_REPORT_PASSES): $(FLAT)/clock_%.pass: scripts/clock_report.tcl $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "sta clock report $*"
	@session=$*; env $(FLAT_ENV) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} \
	    $(TIME) -o $(FLAT)/clock_$*.time $(STA) scripts/clock_report.tcl > $(FLAT)/clock_$*.log 2>&1 \
	    || { grep -E "^(clock report|FAIL|Error)" $(FLAT)/clock_$*.log; exit 1; }
	@tail -n 2 $(FLAT)/clock_$*.log
	@touch $@

flat-timing: $(FLAT_TIMING_PASSES)
clock-report: $(CLOCK_REPORT_PASSES)

# ============================================================================
# Whole sign-off
# ============================================================================

# The top's levels check reads the partition's whole run, so the partition
# goes first. make -k carries on past a level that fails.
.PHONY: signoff signoff-partition signoff-top

signoff-partition: $(PARTITION)/final.gds $(PARTITION_VIEWS)
	signoff run signoff/idwt_plane.toml -j 8 --record

signoff-top: signoff-partition gds-top
	signoff run signoff/largs_idwt.toml -j 8 --record

# The four-state simulation and the floorplan checks (starting utilization,
# channel width, pins, chains) stand beside the command's checks.
.PHONY: fourstate
fourstate:
	bash scripts/fourstate.sh

# The late change follows the frozen design: its sign-off at both levels and
# flat timing across the four ECO partitions and scan shift (flow/eco_route.mk).
signoff: signoff-partition signoff-top scan-shift-partition scan-shift-top flat-timing clock-report \
         fourstate check-partition check-top-floorplan congestion-map-partition congestion-map-top \
         signoff-eco-top flat-timing-eco scan-shift-eco
