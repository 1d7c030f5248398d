#!/bin/sh
# ----------------------------------------------------------------------------
# run_top.sh  Unit testbenches of the top level
# ----------------------------------------------------------------------------
# Each testbench must print TEST PASS. Each run with an injected fault must
# print TEST FAIL, which shows that its check can fail. A fault is injected
# by a plusarg of the bench or by a copy of one RTL file with one edit.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/top/unit"
mkdir -p "$work"

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_top: PDK_ROOT is not set"
    exit 1
fi
for tool in iverilog vvp verilator python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_top: $tool not found"
        exit 1
    fi
done

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
rtl="$root/rtl"
tests="$root/tests/unit"

# Sources of each testbench
parser_sources="$rtl/top/stream_parser.v $rtl/common/clock_gate.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
buffer_sources="$rtl/top/substream_buffer.v $rtl/top/link_sender.v $rtl/common/clock_gate.v
    $rtl/common/sram_512x64.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
merger_sources="$rtl/top/quad_merger.v $rtl/top/pipeline_register.v $rtl/common/clock_gate.v
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
register_sources="$rtl/top/reg_port.v $rtl/top/reg_block.v $rtl/top/cfg_fanout.v
    $rtl/top/pipeline_register.v $rtl/common/sync_2ff.v $rtl/common/reset_sync.v"
kit_sources="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
top_sources="$rtl/common/*.v $rtl/partition/*.v $(ls "$rtl"/top/*.v | grep -v /largs_idwt.v)"

failed=0

# compile NAME TESTBENCH DEFINES SOURCES
compile() {
    if ! iverilog -g2012 -Wno-timescale $3 -o "$work/$1.vvp" "$tests/$2" $4 > "$work/$1.compile.log" 2>&1; then
        echo "FAIL $1: compile (see $work/$1.compile.log)"
        failed=1
        return 1
    fi
    return 0
}

# broken NAME FILE EDIT writes a copy of an RTL file with one fault
broken() {
    copy="$work/broken/$1/$(basename "$2")"
    mkdir -p "$(dirname "$copy")"
    sed "$3" "$rtl/$2" > "$copy"
    if cmp -s "$rtl/$2" "$copy"; then
        echo "FAIL $1: the fault did not change $2"
        failed=1
        return 1
    fi
    return 0
}

# run NAME EXPECTED PLUSARGS
run() {
    log="$work/$1$3.log"
    log=$(echo "$log" | tr -d '+')
    # A hung bench fails on the time-out. It was 10 s, which the longer runs
    # passed by a few seconds on the earlier machine and miss on this one,
    # which runs the benches about half as fast.
    timeout 60 vvp -n "$work/$1.vvp" $3 > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)
    if [ $status -eq 124 ]; then
        echo "FAIL $1 $3: time-out after 60 s"
        failed=1
    elif [ "$verdict" = "$2" ]; then
        echo "ok   $1 $3: TEST $verdict as expected"
    else
        echo "FAIL $1 $3: expected TEST $2, got '${verdict:-nothing}' (see $log)"
        failed=1
    fi
}

compile parser_n4 top_parser_tb.v "-DN_DEC=4" "$parser_sources" && {
    run parser_n4 PASS ""
    run parser_n4 FAIL "+false_return"
}
compile parser_n6 top_parser_tb.v "-DN_DEC=6" "$parser_sources" && run parser_n6 PASS ""

compile buffer_n4 top_buffer_tb.v "-DN_DEC=4" "$buffer_sources" && {
    run buffer_n4 PASS ""
    run buffer_n4 FAIL "+extra_credit"
}
compile buffer_n5 top_buffer_tb.v "-DN_DEC=5" "$buffer_sources" && run buffer_n5 PASS ""

compile merger top_merger_tb.v "" "$merger_sources" && {
    run merger PASS ""
    run merger FAIL "+overrun"
}

compile register top_register_tb.v "" "$register_sources" && {
    run register PASS ""
    run register FAIL "+slow_partition"
}

# Register accesses met by core resets, at the top's pins with its partitions.
# The fault leaves the port's acknowledge synchronizer out of the core reset.
compile register_reset top_register_reset_tb.v "-s top_register_reset_tb" \
    "$top_sources $rtl/top/largs_idwt.v $kit_sources" && {
    run register_reset PASS "+access=write"
    run register_reset PASS "+access=read"
}
broken register_reset_ack top/largs_idwt.v "/reg_port u_reg_port (/,/);/s/(port_core_rst_n)/(1'b1)/" &&
compile register_reset_ack top_register_reset_tb.v "-s top_register_reset_tb" \
    "$top_sources $work/broken/register_reset_ack/largs_idwt.v $kit_sources" &&
    run register_reset_ack FAIL "+access=write"

# Bank gates: each bench also runs on a copy of the RTL with one fault
compile merger_places top_merger_places_tb.v "" "$merger_sources" && run merger_places PASS ""
broken merger_places_strobe top/quad_merger.v 's/(arrive_valid & (write_index == place))/(write_index == place)/' &&
compile merger_places_strobe top_merger_places_tb.v "" \
    "$work/broken/merger_places_strobe/quad_merger.v $rtl/top/pipeline_register.v $rtl/common/clock_gate.v
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v" && run merger_places_strobe FAIL ""

compile parser_queue top_parser_queue_tb.v "" "$parser_sources" && run parser_queue PASS ""
broken parser_queue_claim top/stream_parser.v "s/(queue_claimed <= 4'd3)/(queue_claimed <= 4'd4)/" &&
compile parser_queue_claim top_parser_queue_tb.v "" \
    "$work/broken/parser_queue_claim/stream_parser.v $rtl/common/clock_gate.v $cells/sg13g2_stdcell.v
    $cells/sg13g2_udp.v" && run parser_queue_claim FAIL ""

compile bank_gates top_bank_gates_tb.v "-s top_bank_gates_tb" "$top_sources $rtl/top/largs_idwt.v $kit_sources" &&
    run bank_gates PASS ""
broken bank_gates_scan top/largs_idwt.v '/quad_merger u_quad_merger (/,/);/s/(scan_en)/(scan_mode)/' &&
compile bank_gates_scan top_bank_gates_tb.v "-s top_bank_gates_tb" \
    "$top_sources $work/broken/bank_gates_scan/largs_idwt.v $kit_sources" && run bank_gates_scan FAIL ""

# Whole top with its four partitions, on Verilator, which runs it about a
# hundred times as fast as Icarus. The case files are written at each run.
# verilate NAME TESTBENCH SOURCES
verilate() {
    if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-INITIALDLY -DFUNCTIONAL --top-module "$(basename "$2" .sv)" -Mdir "$work/$1" -o "$1" \
            "$tests/$2" $3 > "$work/$1.compile.log" 2>&1; then
        echo "FAIL $1: compile (see $work/$1.compile.log)"
        failed=1
        return 1
    fi
    return 0
}

# run_verilated NAME EXPECTED PLUSARGS [ERROR], where a run expected to
# fail must also print ERROR
run_verilated() {
    log="$work/$1_$(echo "$3" | tr -d '+' | tr ' =' '__').log"
    timeout 120 "$work/$1/$1" +cases="$work/restart" $3 > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)
    if [ $status -eq 124 ]; then
        echo "FAIL $1 $3: time-out after 120 s"
        failed=1
    elif [ "$verdict" != "$2" ]; then
        echo "FAIL $1 $3: expected TEST $2, got '${verdict:-nothing}' (see $log)"
        failed=1
    elif [ -n "${4:-}" ] && ! grep -q "ERROR.*$4" "$log"; then
        echo "FAIL $1 $3: TEST $verdict without the error '$4' (see $log)"
        failed=1
    else
        echo "ok   $1 $3: TEST $verdict as expected"
    fi
}

if ! python3 "$tests/restart_cases.py" > "$work/restart_cases.log" 2>&1; then
    echo "FAIL quad_restart: case generation (see $work/restart_cases.log)"
    failed=1
else
    verilate quad_restart top_quad_restart_tb.sv "$top_sources $rtl/top/largs_idwt.v $kit_sources" && {
        run_verilated quad_restart PASS "+test=stops"
        run_verilated quad_restart PASS "+test=stops +seed=2"
        run_verilated quad_restart PASS "+test=pause"
        run_verilated quad_restart PASS "+test=reset"
        run_verilated quad_restart PASS "+test=starve"
        run_verilated quad_restart FAIL "+test=reset +corrupt" "mismatch"
    }

    # Partition 0 stopped whenever partition 1 sends, beyond what the merger asks
    broken quad_restart_stopped top/largs_idwt.v 's/\.pix_ready  (pix_ready\[0\]),/.pix_ready  (pix_ready[0] \& ~pix_valid[1]),/' &&
    verilate quad_restart_stopped top_quad_restart_tb.sv \
        "$top_sources $work/broken/quad_restart_stopped/largs_idwt.v $kit_sources" &&
        run_verilated quad_restart_stopped FAIL "+test=pause" "restart holes"
fi

if [ $failed -ne 0 ]; then
    echo "run_top: FAIL"
    exit 1
fi
echo "run_top: PASS"
