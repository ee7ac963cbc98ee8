#!/usr/bin/env bash
# usage: [UNITS="1 2 3"] [SEED=1] scripts/run_unit_fft.sh
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/unit_fft
units=${UNITS:-1 2 3}
seed=${SEED:-1}
python=${PYTHON:-python3}
verilator=${VERILATOR:-verilator}
mkdir -p "$build"

"$python" "$root/tests/unit/fft_vectors.py" --folder "$build/vectors" --seed "$seed" > "$build/rounds.txt" || {
  echo "fft unit: no vectors from the reference model"
  exit 1
}
rounds=$(cat "$build/rounds.txt")

# the simulator and its options come from the simulate function of the tool include
simulate_command() {
  make --no-print-directory -s -f "$root/tools/tools.mk" --eval \
    'unit-simulate: ; @echo $(call simulate,$(LIST),$(TOP),$(SEED))' unit-simulate \
    LIST="$1" TOP=fft_tb SEED="$seed"
}

sources=(
  "$root/tests/unit/fft_fakeram.v"
  "$root/tests/unit/icg_model.v"
  "$root/rtl/tae_clock_gate.sv"
  "$root/rtl/tae_sram.sv"
  "$root/rtl/tae_buffers.sv"
  "$root/rtl/tae_twiddle_rom.sv"
  "$root/rtl/tae_butterfly.sv"
  "$root/rtl/tae_fft.sv"
  "$root/tests/unit/fft_tb.sv"
)
plusargs=("+vectors=$build/vectors" "+rounds=$rounds")

# a run passes on exit 0 with one result line, no failure and the pass line
judge() {
  local log=$1 status=$2
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
  if [ "$status" -eq 0 ] && [ "$(echo "$result" | wc -l)" -eq 1 ] && echo "$result" | grep -q ' 0 failed$' \
    && grep -q -x 'FFT UNIT PASS' "$log"; then
    return 0
  fi
  return 1
}

passed=0
failed=0
for count in $units; do
  folder=$build/units$count
  mkdir -p "$folder"
  list=$folder/sources.f
  { echo "+incdir+$root/rtl"; echo "+define+FFT_UNITS=$count"; printf '%s\n' "${sources[@]}"; } > "$folder/design.f"
  { cat "$folder/design.f"; printf '%s\n' "${plusargs[@]}"; } > "$list"

  command=$(simulate_command "$list")
  if [ -z "$command" ]; then
    echo "fft unit: no simulate command in tools/tools.mk"
    exit 1
  fi
  (cd "$folder" && $command) > "$folder/simulator.log" 2>&1
  status=$?
  if judge "$folder/simulator.log" $status; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "units $count simulator: $verdict (exit $status, log $folder/simulator.log)"
  grep -E '^CYCLES|^[0-9]+ passed' "$folder/simulator.log" | sort | uniq -c

  "$verilator" --binary --timing --assert -j 4 -Wno-fatal --top-module fft_tb -Mdir "$folder/verilator" \
    -o fft_tb -f "$folder/design.f" > "$folder/verilator_build.log" 2>&1 \
    && "$folder/verilator/fft_tb" "${plusargs[@]}" > "$folder/verilator.log" 2>&1
  status=$?
  if judge "$folder/verilator.log" $status; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "units $count verilator: $verdict (exit $status, log $folder/verilator.log)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
