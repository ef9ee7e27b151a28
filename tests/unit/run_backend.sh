#!/bin/bash
# ============================================================================
# run_backend.sh  Normalize, round and pack unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
revision=${REVISION:-base}
mkdir -p "$build"

# vectors: random families, then the project vector files
if [ "$revision" = eco ]; then
  cases=("$root"/tests/cases/eco/mul_*.hex)
else
  cases=("$root"/tests/cases/mul_*.hex)
fi
if [ ! -e "${cases[0]}" ]; then
  echo "run_backend: no vector files in tests/cases" >&2
  exit 1
fi

python3 "$root/tests/unit/backend_vectors.py" "$build/backend_$revision.hex" \
  --count 30000 --seed 7 --revision "$revision" --cases "${cases[@]}"

# build
verilator --binary --timing -Wno-fatal -j 4 --top-module backend_tb \
  -Mdir "$build/backend_obj" \
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/dfu_icg.sv" \
  "$root/rtl/dfu_norm.sv" \
  "$root/rtl/dfu_round.sv" \
  "$root/rtl/dfu_pack.sv" \
  "$root/tests/unit/backend_tb.sv" > "$build/backend_build.log"

# run, back to back and with bubbles
"$build/backend_obj/Vbackend_tb" +vectors="$build/backend_$revision.hex" +busy=100
"$build/backend_obj/Vbackend_tb" +vectors="$build/backend_$revision.hex" +busy=60 +reset_at=5000
