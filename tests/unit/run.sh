#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_OUT:-build/unit}
jobs=${UNIT_JOBS:-4}
rtl=${UNIT_RTL:-rtl}
sources="$rtl/tsync_reader.sv $rtl/tsync_interp.sv $rtl/tsync_derot.sv $rtl/tsync_symq.sv $rtl/tsync_softmap.sv $rtl/tsync_em.sv $rtl/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v"
sched_sources="$rtl/tsync_sched.sv $rtl/tsync_sync.sv $rtl/tsync_descq.sv $rtl/tsync_estq.sv $rtl/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v"
writer_sources="$rtl/tsync_writer.sv $rtl/tsync_rst_sync.sv $rtl/tsync_sync.sv $rtl/tsync_crc8.sv $rtl/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v"
failed=0
mkdir -p $out

check() {
    echo "$1: ${2:-BENCH FAIL no result}"
    case "$2" in
        "BENCH PASS") ;;
        *) failed=1 ;;
    esac
}

# SYMBOL PATH AND ESTIMATOR
for order in 2 3 4; do
    verilator --binary --timing -Wno-fatal -Wno-WIDTH -GFARROW_ORDER=$order --top-module tb_chain \
        -Mdir $out/order$order -j $jobs tests/unit/tb_chain.sv $sources > $out/build$order.log 2>&1
    for seed in 1 2 3 4 5 6 7 8; do
        python3 tests/unit/chain_vectors.py $out/vectors$order-$seed $order $seed
        result=$(timeout 300 $out/order$order/Vtb_chain +vectors=$out/vectors$order-$seed +verilator+seed+$seed | grep BENCH || true)
        check "order $order seed $seed" "$result"
    done
done

# LARGEST DERIVATIVE
# Every order keeps y' within 12 bits about the nearest sample, so the case
# checks the Horner widths and that nothing reaches the derotator's limits.
for order in 2 3 4; do
    for quadrant in 0 1 2 3; do
        python3 tests/unit/chain_vectors.py $out/saturate$order-$quadrant $order 1 $quadrant
        result=$(timeout 300 $out/order$order/Vtb_chain +vectors=$out/saturate$order-$quadrant | grep BENCH || true)
        check "order $order largest derivative quadrant $quadrant" "$result"
    done
done

# PASS SCHEDULER
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_sched -Mdir $out/sched -j $jobs \
    tests/unit/tb_sched.sv $sched_sources > $out/build_sched.log 2>&1
result=$(timeout 300 $out/sched/Vtb_sched | tee $out/sched.log | grep BENCH || true)
check "scheduler, both slots asking at once" "$result"

# BURST WRITER
# Kept bursts handed over between two core resets
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_writer -Mdir $out/writer -j $jobs \
    tests/unit/tb_writer.sv $writer_sources > $out/build_writer.log 2>&1
python3 tests/unit/writer_stream.py $out/writer_stream.hex
result=$(timeout 300 $out/writer/Vtb_writer +stream=$out/writer_stream.hex | tee $out/writer.log | grep BENCH || true)
check "writer, second core reset during the hand-over" "$result"

exit $failed
