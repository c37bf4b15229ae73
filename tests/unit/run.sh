#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit
sources="rtl/tsync_reader.sv rtl/tsync_interp.sv rtl/tsync_derot.sv rtl/tsync_symq.sv rtl/tsync_softmap.sv rtl/tsync_em.sv rtl/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v"
failed=0

for order in 2 3 4; do
    verilator --binary --timing -Wno-fatal -Wno-WIDTH -GFARROW_ORDER=$order --top-module tb_chain \
        -Mdir $out/order$order -j 4 tests/unit/tb_chain.sv $sources > $out.build$order.log 2>&1
    for seed in 1 2 3 4 5 6 7 8; do
        python3 tests/unit/chain_vectors.py $out/vectors$order-$seed $order $seed
        result=$($out/order$order/Vtb_chain +vectors=$out/vectors$order-$seed +verilator+seed+$seed | grep BENCH || true)
        echo "order $order seed $seed: ${result:-BENCH FAIL no result}"
        case "$result" in
            "BENCH PASS") ;;
            *) failed=1 ;;
        esac
    done
done

exit $failed
