# ----------------------------------------------------------------------------
# eco.mk  Late change copy, cases, benches and synthesis
# ----------------------------------------------------------------------------

ECO            := $(BUILD)/eco
ECO_SOURCE     := $(ECO)/source
ECO_BENCH      := $(ECO)/bench
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_COPIED     := rtl model tests tb
ECO_ORIGINALS  := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc'))
ECO_DESIGNS    := $(ECO)/idwt_plane.json $(ECO)/largs_idwt.json
ECO_PERIOD_NS  := 8.417
ECO_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: eco-source eco-bench eco-frozen-cases eco-selftest eco-test eco-synth

# ============================================================================
# Patched copy and its cases
# ============================================================================

# The frozen folders are copied and every patch is applied without fuzz, so a
# patch that no longer fits its file stops here. The patched model then writes
# the cases of the copy again, and the design files point at the copy.
$(STAMPS)/eco-source.sha: $(ECO_ORIGINALS) $(ECO_PATCHES) eco/design_file.py design.json designs/idwt_plane.json
$(ECO)/source.sha256: $(STAMPS)/eco-source.sha
	@echo "eco source"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE) && python3 model/make_cases.py > $(CURDIR)/$(ECO)/make_cases.log 2>&1 \
	    || { tail -n 20 $(ECO)/make_cases.log; exit 1; }
	@python3 eco/design_file.py designs/idwt_plane.json $(ECO_SOURCE) $(ECO)/idwt_plane.json
	@python3 eco/design_file.py design.json $(ECO_SOURCE) $(ECO)/largs_idwt.json
	@cd $(ECO_SOURCE) && find . -type f -not -name '*.pyc' | sort | xargs sha256sum > $(CURDIR)/$@.new
	@mv -f $@.new $@
	@diff -rq tests/cases $(ECO_SOURCE)/tests/cases | sed 's/^/eco cases: /' || true

$(ECO_DESIGNS): $(ECO)/source.sha256

eco-source: $(ECO)/source.sha256

# ============================================================================
# Benches on the patched copy
# ============================================================================

ECO_MODELS := $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
ECO_TOP_BENCH := $(ECO_BENCH)/top/largs_idwt_tb

# Sources and runs of the top bench as the design file gives them
ECO_BENCH_FILES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                  print(" ".join(design["files"] + design["bench"]["files"]))'
ECO_BENCH_RUNS  = python3 -c 'import json, sys; \
                  print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# The dequantizer's unit bench and every run of the top bench, on the patched
# RTL against the regenerated cases. The top bench runs from the repository
# root with the plusargs of the design file, as the sign-off runs do.
$(STAMPS)/eco-bench.sha: $(ECO)/source.sha256 $(ECO)/largs_idwt.json flow/eco.mk
$(ECO_BENCH)/bench.pass: $(STAMPS)/eco-bench.sha
	@rm -f $@
	@mkdir -p $(ECO_BENCH)
	@echo "eco bench dequant"
	@iverilog -g2012 -s dequant_tb -o $(ECO_BENCH)/dequant.vvp \
	    $(ECO_SOURCE)/tests/unit/dequant_tb.sv $(ECO_SOURCE)/rtl/partition/dequant.v > $(ECO_BENCH)/dequant.compile.log 2>&1 \
	    || { cat $(ECO_BENCH)/dequant.compile.log; exit 1; }
	@timeout 120 vvp -n $(ECO_BENCH)/dequant.vvp > $(ECO_BENCH)/dequant.log 2>&1; \
	    grep -q "^PASS dequant_tb$$" $(ECO_BENCH)/dequant.log || { tail -n 5 $(ECO_BENCH)/dequant.log; exit 1; }
	@grep -m 1 "results checked" $(ECO_BENCH)/dequant.log
	@echo "eco bench largs_idwt_tb build"
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
	    --timescale 1ns/1ps -DFUNCTIONAL --top-module largs_idwt_tb -Mdir $(ECO_BENCH)/top -o largs_idwt_tb \
	    $$($(ECO_BENCH_FILES) $(ECO)/largs_idwt.json) $(ECO_MODELS) > $(ECO_BENCH)/top.compile.log 2>&1 \
	    || { tail -n 20 $(ECO_BENCH)/top.compile.log; exit 1; }
	@$(ECO_BENCH_RUNS) $(ECO)/largs_idwt.json > $(ECO_BENCH)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	    timeout 600 $(ECO_TOP_BENCH) $$plusargs +period_ns=$(ECO_PERIOD_NS) > $(ECO_BENCH)/run.$$name.log 2>&1; \
	    if grep -q "^BENCH PASS$$" $(ECO_BENCH)/run.$$name.log && ! grep -q "BENCH FAIL" $(ECO_BENCH)/run.$$name.log; then \
	        figure=$$(grep -m 1 '^FIGURE msps' $(ECO_BENCH)/run.$$name.log); \
	        echo "eco bench $$name: pass$${figure:+, $$figure}"; \
	    else \
	        echo "eco bench $$name: FAIL (log: $(ECO_BENCH)/run.$$name.log)"; \
	        grep -m 3 "ERROR" $(ECO_BENCH)/run.$$name.log; \
	        failed=1; \
	    fi; \
	done < $(ECO_BENCH)/runs.txt; \
	[ $$failed -eq 0 ] && [ -s $(ECO_BENCH)/runs.txt ]
	@touch $@

eco-bench: $(ECO_BENCH)/bench.pass

# The frozen expectations must fail on the patched RTL, which shows that the
# benches see the change: the frozen unit bench of the dequantizer, and the
# top bench's change run with the frozen cases.
ECO_FROZEN_CASES := $(sort $(wildcard tests/cases/change/*.hex tests/cases/saturate/*.hex))

$(STAMPS)/eco-frozen-cases.sha: $(ECO)/source.sha256 $(ECO_FROZEN_CASES) tests/unit/dequant_tb.sv flow/eco.mk
$(ECO_BENCH)/frozen_cases.fail: $(STAMPS)/eco-frozen-cases.sha $(ECO_BENCH)/bench.pass
	@rm -f $@
	@echo "eco frozen cases on the patched RTL"
	@iverilog -g2012 -s dequant_tb -o $(ECO_BENCH)/dequant_frozen.vvp \
	    tests/unit/dequant_tb.sv $(ECO_SOURCE)/rtl/partition/dequant.v > $(ECO_BENCH)/dequant_frozen.compile.log 2>&1 \
	    || { cat $(ECO_BENCH)/dequant_frozen.compile.log; exit 1; }
	@timeout 120 vvp -n $(ECO_BENCH)/dequant_frozen.vvp > $(ECO_BENCH)/dequant_frozen.log 2>&1; \
	    if grep -q "^FAIL dequant_tb$$" $(ECO_BENCH)/dequant_frozen.log; then \
	        echo "eco frozen dequant_tb: fails as expected, $$(grep -m 1 'results checked' $(ECO_BENCH)/dequant_frozen.log)"; \
	    else \
	        echo "eco frozen dequant_tb: did not fail (log: $(ECO_BENCH)/dequant_frozen.log)"; exit 1; \
	    fi
	@timeout 600 $(ECO_TOP_BENCH) +test=change +cases=tests/cases +period_ns=$(ECO_PERIOD_NS) \
	    > $(ECO_BENCH)/frozen.test=change.log 2>&1; \
	    if grep -q "^BENCH FAIL$$" $(ECO_BENCH)/frozen.test=change.log; then \
	        echo "eco frozen change run: fails as expected, $$(grep -m 1 ' ERROR ' $(ECO_BENCH)/frozen.test=change.log)"; \
	    else \
	        echo "eco frozen change run: did not fail (log: $(ECO_BENCH)/frozen.test=change.log)"; exit 1; \
	    fi
	@touch $@

eco-frozen-cases: $(ECO_BENCH)/frozen_cases.fail

# The patched model's own checks, its cases included
$(STAMPS)/eco-selftest.sha: $(ECO)/source.sha256
$(ECO)/selftest.pass: $(STAMPS)/eco-selftest.sha
	@rm -f $@
	@echo "eco model selftest"
	@cd $(ECO_SOURCE) && python3 model/selftest.py > $(CURDIR)/$(ECO)/selftest.log 2>&1 \
	    || { grep "^FAIL" $(ECO)/selftest.log; tail -n 1 $(ECO)/selftest.log; exit 1; }
	@tail -n 1 $(ECO)/selftest.log
	@touch $@

eco-selftest: $(ECO)/selftest.pass

eco-test: eco-bench eco-frozen-cases eco-selftest

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# flow/synth.tcl runs inside the copy, so it reads the patched RTL. The top
# reads only the partition's ports, which the change keeps.
# The partition's carries map to a parallel-prefix tree, and ABC maps for
# least delay, with a target that it cannot reach. The patched dequantizer's
# stage 2 missed setup by 0.597 ns in the ECO with the stock ripple carry and
# ABC script, whose &nf mapping meets its own target with ripple chains; the
# dequantizer alone at the slow corner read 5.94 ns so, 5.13 ns with the
# Sklansky map and 4.22 ns with both (frozen: 5.02 ns). With both, one sum
# after the carry-save row reads 4.05 ns and takes 119 cells fewer than a
# sum split at bit 20 and selected by its carry (4.36 ns, read the same way
# with a 10 fF load on each output). ABC's buffer command
# stops on a dangling node of the plane scheduler, so the script ends with
# the mapping. The two settings are in this file, so it is an input of the
# partition's stamp.
ECO_ADDER_MAP := +/choices/sklansky.v
ECO_ABC_SCRIPT := +strash;dch;map,-D,3000

$(STAMPS)/eco-synth-idwt_plane.sha: flow/synth.tcl $(ECO)/source.sha256 flow/eco.mk
$(STAMPS)/eco-synth-largs_idwt.sha: flow/synth.tcl $(ECO)/source.sha256

$(ECO)/synth/%/netlist.stamp: $(STAMPS)/eco-synth-%.sha
	@echo "yosys $* (eco)"
	@mkdir -p $(@D)
	@cd $(ECO_SOURCE) && DESIGN=$* SYNTH_DIR=$(CURDIR)/$(@D) \
	    SYNTH_EXTRA_MAP=$(if $(filter idwt_plane,$*),$(ECO_ADDER_MAP)) \
	    SYNTH_ABC_SCRIPT='$(if $(filter idwt_plane,$*),$(ECO_ABC_SCRIPT))' $(TIME) -o $(CURDIR)/$(@D)/synth.time \
	    $(YOSYS) -l $(CURDIR)/$(@D)/synth.log -c $(CURDIR)/flow/synth.tcl \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
	@touch $@

$(ECO)/synth/idwt_plane/idwt_plane.v: $(ECO)/synth/idwt_plane/netlist.stamp
$(ECO)/synth/largs_idwt/largs_idwt.v: $(ECO)/synth/largs_idwt/netlist.stamp

eco-synth: $(ECO)/synth/idwt_plane/netlist.stamp $(ECO)/synth/largs_idwt/netlist.stamp
