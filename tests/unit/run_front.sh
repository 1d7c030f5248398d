#!/bin/bash
# ----------------------------------------------------------------------------
# run_front.sh  Unit testbenches of the partition front end
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/front/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"
mkdir -p "$build"

passed=0
failed=0

# Runs one simulation and counts it as passed only when it prints the line.
run() {
    local name=$1
    local expect=$2
    shift 2
    local log=$build/$name.log
    # A hung simulation fails on the time-out. Each decoder run takes about
    # 95 s of processor time on this machine, over the earlier 60 s, and a
    # run cut off still prints its end-of-run counts as errors.
    timeout 400 "$@" > "$log" 2>&1
    if grep -q "^$expect\$" "$log"; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (log: $log)"
        grep -m 5 "ERROR\|error" "$log"
        failed=$((failed + 1))
    fi
}

# tools and kit
for tool in python3 iverilog vvp verilator; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL  $tool not found"
        exit 1
    fi
done
if [ ! -f "$cells/sg13g2_stdcell.v" ]; then
    echo "FAIL  cell models not found under $cells"
    exit 1
fi

# The clock gate cell is simulated from the kit's model, taken out of the
# library with its timing checks removed, since Icarus rejects the rest.
{
    sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
    sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" |
        sed '/specify/,/endspecify/d; /wire delayed_/d; s/delayed_//g'
} > "$build/clock_gate_cell.v"
if ! grep -q "module sg13g2_slgcp_1" "$build/clock_gate_cell.v"; then
    echo "FAIL  clock gate cell model not extracted"
    exit 1
fi

# decoder vectors from the reference model
if ! python3 tests/unit/decoder_vectors.py "$build/vectors" > "$build/vectors.log" 2>&1; then
    echo "FAIL  decoder vectors"
    cat "$build/vectors.log"
    exit 1
fi

# decoder, every set size
for decoders in 3 4 5 6; do
    iverilog -g2012 -P gr_decoder_tb.N_DEC=$decoders -s gr_decoder_tb -o "$build/gr_decoder_$decoders.vvp" \
        tests/unit/gr_decoder_tb.sv tests/unit/gr_decoder_harness.sv \
        rtl/partition/gr_decoder.v rtl/common/clock_gate.v "$build/clock_gate_cell.v" \
        > "$build/gr_decoder_$decoders.compile.log" 2>&1
    run gr_decoder_$decoders "PASS gr_decoder_tb N_DEC $decoders" \
        vvp -n "$build/gr_decoder_$decoders.vvp" +vectors="$build/vectors"
done

# dequantizer
iverilog -g2012 -s dequant_tb -o "$build/dequant.vvp" tests/unit/dequant_tb.sv rtl/partition/dequant.v \
    > "$build/dequant.compile.log" 2>&1
run dequant "PASS dequant_tb" vvp -n "$build/dequant.vvp"

# link receiver and configuration registers
for unit in link_rx plane_cfg; do
    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module ${unit}_tb \
        -Mdir "$build/$unit" tests/unit/${unit}_tb.sv rtl/partition/$unit.v \
        rtl/common/clock_gate.v "$build/clock_gate_cell.v" > "$build/$unit.compile.log" 2>&1
    run $unit "PASS ${unit}_tb" "$build/$unit/V${unit}_tb"
done

# entry gates of both units, with the reset released as in the partition
for unit in link_rx plane_cfg; do
    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module ${unit}_gate_tb \
        -Mdir "$build/${unit}_gate" tests/unit/${unit}_gate_tb.sv rtl/partition/$unit.v \
        rtl/common/clock_gate.v "$build/clock_gate_cell.v" > "$build/${unit}_gate.compile.log" 2>&1
    run ${unit}_gate "PASS ${unit}_gate_tb" "$build/${unit}_gate/V${unit}_gate_tb"
done

echo "front units: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 9 ]
