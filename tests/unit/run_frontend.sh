#!/bin/sh
# ============================================================================
# run_frontend.sh  Unit benches for dfu_unpack and dfu_array
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/frontend/sim}
seed=${SEED:-1}

mkdir -p "$work"
python3 "$root/tests/unit/array_vectors.py" --seed "$seed" "$work/array_cases.hex"

for groups in 2 3 4; do
    verilator --binary --timing -Wno-fatal -j 4 \
        -GMUL_GROUPS="$groups" \
        --top-module array_bench \
        -Mdir "$work/array_g$groups" -o array_bench \
        "$root/tests/unit/array_bench.sv" \
        "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
        "$root/rtl/dfu_icg.sv" \
        "$root/rtl/dfu_unpack.sv" \
        "$root/rtl/dfu_array.sv" > "$work/array_g$groups.build.log" 2>&1 ||
        { cat "$work/array_g$groups.build.log"; exit 1; }
    "$work/array_g$groups/array_bench" +vectors="$work/array_cases.hex" +verilator+seed+"$seed"
done
