#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_back.sh  Unit tests of the partition synthesis path
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

build=build/back
mkdir -p $build
stdcells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

passed=0
failed=0
failures=""

# Subband and sample files from the reference transform
python3 tests/unit/back_cases.py > $build/cases.log || { echo "case generation failed"; exit 1; }

# Partition with the decoders replaced by coefficient sources
sources="tests/unit/back_plane_tb.v tests/unit/back_decoder_model.v
         rtl/partition/idwt_plane.v rtl/partition/band_fifo.v rtl/partition/hsynth.v
         rtl/partition/vsynth.v rtl/partition/plane_sched.v rtl/partition/pix_out.v
         rtl/partition/link_rx.v rtl/partition/plane_cfg.v rtl/partition/dequant.v
         rtl/common/clock_gate.v rtl/common/sram_512x64.v rtl/common/sram_256x64.v
         $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
         $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $stdcells/sg13g2_stdcell.v $stdcells/sg13g2_udp.v"

for decoders in 3 4 5 6; do
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
            -DFUNCTIONAL --top-module back_plane_tb -GN_DEC=$decoders \
            -Mdir $build/plane$decoders -o back_plane $sources > $build/plane$decoders.log 2>&1; then
        echo "build with $decoders decoders failed"
        tail -n 20 $build/plane$decoders.log
        exit 1
    fi
done

for depth in 8 16; do
    if ! iverilog -g2005 -Pback_fifo_tb.DEPTH=$depth -o $build/fifo$depth.vvp \
            tests/unit/back_fifo_tb.v rtl/partition/band_fifo.v rtl/common/clock_gate.v \
            $stdcells/sg13g2_stdcell.v $stdcells/sg13g2_udp.v > $build/fifo$depth.log 2>&1; then
        echo "FIFO bench build failed"
        exit 1
    fi
    if ! iverilog -g2005 -Pband_fifo_gate_tb.DEPTH=$depth -o $build/fifo_gate$depth.vvp \
            tests/unit/band_fifo_gate_tb.v rtl/partition/band_fifo.v rtl/common/clock_gate.v \
            $stdcells/sg13g2_stdcell.v $stdcells/sg13g2_udp.v > $build/fifo_gate$depth.log 2>&1; then
        echo "FIFO gate bench build failed"
        exit 1
    fi
done

if ! iverilog -g2005 -DFUNCTIONAL -s plane_gate_reset_tb -o $build/gate_reset.vvp tests/unit/plane_gate_reset_tb.v \
        rtl/common/*.v rtl/partition/*.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $stdcells/sg13g2_stdcell.v $stdcells/sg13g2_udp.v > $build/gate_reset.log 2>&1; then
    echo "gate reset bench build failed"
    exit 1
fi

# name, expected verdict, command
run() {
    local name=$1
    local verdict=$2
    shift 2
    local log=$build/$name.log
    timeout 10 "$@" > "$log" 2>&1
    if grep -q "^BACK $verdict" "$log"; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
        grep -v "^-" "$log" | tail -n 8
    fi
}

plane=$build/plane4/back_plane
cases=$build/cases

# Band FIFOs
run fifo_8        PASS vvp -n $build/fifo8.vvp
run fifo_16       PASS vvp -n $build/fifo16.vvp
run fifo_bad      FAIL vvp -n $build/fifo16.vvp +corrupt=100

# Entry gates: first push after a reset, writes and reads of one entry
run fifo_gate_8   PASS vvp -n $build/fifo_gate8.vvp
run fifo_gate_16  PASS vvp -n $build/fifo_gate16.vvp

# Every new clock gate and its reset bank known after a reset, in both modes
run gate_reset      PASS vvp -n $build/gate_reset.vvp
run gate_reset_scan PASS vvp -n $build/gate_reset.vvp +scan_mode

# Sizes and contents, free-running sample port
for name in tiny small sizes wrap wide; do
    run ${name}_free PASS $plane +case=$cases/$name +turnaround_limit=32
done

# Stop requests and decoder gaps
for name in tiny small sizes wrap wide; do
    run ${name}_stops   PASS $plane +case=$cases/$name +ready=1 +idle=10 +seed=3
    run ${name}_long    PASS $plane +case=$cases/$name +ready=2 +idle=30 +seed=5
    run ${name}_phases  PASS $plane +case=$cases/$name +ready=3
done

# Back-to-back full-width frames: rate and lead-in overlap
run rate          PASS $plane +case=$cases/rate +turnaround_limit=8 +rate_limit=0.96
run rate_idle     PASS $plane +case=$cases/rate +idle=12 +rate_limit=0.96

# Frame edges: a stream gap, a next frame whose data wait, a reset in mid-traffic
run gap           PASS $plane +case=$cases/small +gap_frame=1 +gap_cycles=500
run hold          PASS $plane +case=$cases/small +hold_frame=1 +hold_cycles=300 +ready=1
run hold_wide     PASS $plane +case=$cases/wide +hold_frame=1 +hold_cycles=1000
run reset         PASS $plane +case=$cases/small +reset_at=700 +ready=1 +idle=10
run reset_sizes   PASS $plane +case=$cases/sizes +reset_at=2500

# The other decoder counts of the specification
for decoders in 3 5 6; do
    run decoders_$decoders PASS $build/plane$decoders/back_plane +case=$cases/sizes +ready=1 +idle=10
done

# The sample check must catch one wrong sample
run plane_bad     FAIL $plane +case=$cases/small +corrupt=777

echo
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
