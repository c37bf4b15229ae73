#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}/selftest
jobs=${UNIT_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
mkdir -p $out

# $1 fault name, $2 RTL file, $3 line to replace, $4 its replacement
fault() {
    rm -rf $out/$1
    mkdir -p $out/$1
    cp rtl/*.sv $out/$1/
    python3 - "$out/$1/$2" "$3" "$4" <<'EOF'
import sys

path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the line to replace is not found exactly once")
open(path, "w").write(text.replace(old, new))
EOF
}

# $1 test, $2 log, $3 expected error
expect_failure() {
    if ! grep -q "BENCH FAIL" $2 || grep -q "BENCH PASS" $2; then
        echo "$1: no failure with the fault in place"
        status=1
    elif ! grep -q -e "$3" $2; then
        echo "$1: failed, but not with: $3"
        status=1
    else
        echo "$1: fails as expected: $(grep -m 1 -e "$3" $2)"
    fi
}

top_bench() {
    files=$(sed "s#^rtl/#$out/$1/#" rtl/files.f)
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j $jobs --top-module tsync_tb -Mdir $out/$1/top $files \
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        tb/cells/sg13g2_slgcp_1.v tb/tsync_tb_decoder.sv tb/tsync_tb.sv > $out/$1/top_build.log 2>&1
    timeout 300 $out/$1/top/Vtsync_tb +test=limits +period_ns=8.333 > $out/$1/limits.log 2>&1 || true
}

# BOTH SLOTS ASKING AT ONCE
# A tie between the slots issues no pass.
fault tie_stall tsync_sched.sv "    assign issue = !pass_req_q && candidate != 2'b00;" \
    "    assign issue = !pass_req_q && (candidate == 2'b01 || candidate == 2'b10);"
d=$out/tie_stall
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_sched -Mdir $d/sched -j $jobs tests/unit/tb_sched.sv \
    $d/tsync_sched.sv $d/tsync_sync.sv $d/tsync_descq.sv $d/tsync_estq.sv $d/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v \
    > $d/sched_build.log 2>&1
timeout 300 $d/sched/Vtb_sched > $d/sched.log 2>&1 || true
expect_failure "unit scheduler" $d/sched.log "not issued within 200 cycles"
top_bench tie_stall
expect_failure "test=limits, tie issues no pass" $d/limits.log "watchdog"

# FINAL-PASS FLAG
# Each slot shows the other slot's flag.
fault flag_swap tsync_sched.sv "    assign final_pass = all_issued;" "    assign final_pass = {all_issued[0], all_issued[1]};"
d=$out/flag_swap
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_sched -Mdir $d/sched -j $jobs tests/unit/tb_sched.sv \
    $d/tsync_sched.sv $d/tsync_sync.sv $d/tsync_descq.sv $d/tsync_estq.sv $d/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v \
    > $d/sched_build.log 2>&1
timeout 300 $d/sched/Vtb_sched > $d/sched.log 2>&1 || true
expect_failure "unit scheduler, flags swapped" $d/sched.log "final_pass . during pass"
top_bench flag_swap
expect_failure "test=limits, flags swapped" $d/limits.log "final-pass bit differs"

# RESET BYPASS
# The reset bridges ignore test_mode.
fault no_bypass tsync_rst_sync.sv "    assign rst_out_n = test_mode ? rst_in_n : stage2;" "    assign rst_out_n = stage2;"
top_bench no_bypass
expect_failure "test=limits, no reset bypass" $out/no_bypass/limits.log "test mode, both resets released"

# HAND-OVER ORDER
# Every kept burst flips at once, not the head of the fill order alone.
fault all_flip tsync_writer.sv "            end else if (full_q[buffer] && !handed && order_head == 2'(buffer)) begin" \
    "            end else if (full_q[buffer] && !handed) begin"
d=$out/all_flip
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_writer -Mdir $d/writer -j $jobs tests/unit/tb_writer.sv \
    $d/tsync_writer.sv $d/tsync_rst_sync.sv $d/tsync_sync.sv $d/tsync_crc8.sv $d/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v \
    > $d/writer_build.log 2>&1
python3 tests/unit/writer_stream.py $d/writer_stream.hex
timeout 300 $d/writer/Vtb_writer +stream=$d/writer_stream.hex > $d/writer.log 2>&1 || true
expect_failure "unit writer, every kept burst flips at once" $d/writer.log "more than one flip"

exit $status
