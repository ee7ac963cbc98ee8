#!/usr/bin/env bash
# Runs each of the project's own checks once on an input with a planted fault, and passes only if
# every check fails on it for the planted reason. Reads the routed layout in FLOW (default
# build/flow) and writes below build/bad_inputs.
#
#   tests/bad_inputs.sh            all cases
#   tests/bad_inputs.sh NAME ...   the named cases
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
flow=${FLOW:-build/flow}
eco=${ECO:-build/whatif}
python=${PYTHON:-python3}
openroad=${OPENROAD:-openroad}
work=$(realpath -m build/bad_inputs)
cases=(vt_share floorplan floorplan_u2 spares grid chains route gray clock_groups scan clock_mux reset gray_binary gray_hold sram_gate
  dfe_request unit_count u2_cases pin_marks lef_pins pin_offsets eco_masks eco_gds)
if [ $# -gt 0 ]; then
  cases=("$@")
fi
mkdir -p "$work"

caught=0
missed=0
# expect_fail NAME PATTERN COMMAND...: the command must exit non-zero with PATTERN in its output
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "bad_inputs: $name: MISSED, the check passed on the bad input (log $log)"
    missed=$((missed + 1))
  elif grep -q -E -- "$pattern" "$log"; then
    echo "bad_inputs: $name: caught ($(grep -m 1 -E -- "$pattern" "$log" | cut -c 1-110))"
    caught=$((caught + 1))
  else
    echo "bad_inputs: $name: MISSED, the check failed without '$pattern' (log $log)"
    missed=$((missed + 1))
  fi
}

need() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "bad_inputs: no $file: run the flow first"
      exit 1
    fi
  done
}

# design_sources FILE: the design's files, with the file of FILE's name taken from FILE
design_sources() {
  local replaced=$1 file sources=""
  for file in $("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    if [ "$(basename "$file")" = "$(basename "$replaced")" ]; then
      sources="$sources $replaced"
    else
      sources="$sources $root/$file"
    fi
  done
  echo "$sources"
}

for case in "${cases[@]}"; do
  case $case in
    vt_share)
      # every RVT cell of the routed layout drawn as its SLVT twin
      need "$flow/final.def"
      sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' "$flow/final.def" > "$work/slvt.def"
      expect_fail vt_share 'limit 32%: fails' \
        "$python" scripts/vt_share.py "$work/slvt.def" --limit 32 --report "$work/vt_share.txt"
      ;;
    pin_marks)
      # the pin marks asked for on a picture that is not drawn over the die (800 x 600 pixels)
      need "$flow/final.def"
      ${CONVERT:-convert} -size 800x600 xc:black "$work/pin_marks.png"
      expect_fail pin_marks 'is not drawn over the die' \
        "$python" scripts/pin_overlay.py "$flow/final.def" "$work/pin_marks.png" --clock clk_hi
      ;;
    floorplan)
      # one SRAM of the south tier turned on its side
      need "$flow/4_place.def"
      sed -E -e '/u_buffers\.u_estimate_2\.u_macro fakeram_256x128/s/\) (N|S|FN|FS) ;/) W ;/' \
        "$flow/4_place.def" > "$work/floorplan.def"
      expect_fail floorplan 'u_estimate_2.u_macro is R90' \
        env FLOORPLAN_DEF="$work/floorplan.def" "$openroad" -no_init -exit scripts/check_floorplan.tcl
      ;;
    floorplan_u2)
      # the derivative alone: a north-tier SRAM moved down onto the south tier's row
      u2_flow=${U2_FLOW:-build/astoria_tae_u2/flow}
      need "$u2_flow/4_place.def"
      sed -E -e '/u_buffers\.u_estimate_0\.u_macro fakeram_256x128/s/\( ([0-9]+) [0-9]+ \) FS ;/( \1 2160 ) FS ;/' \
        "$u2_flow/4_place.def" > "$work/floorplan_u2.def"
      cp "$u2_flow/scan_chains.txt" "$work/scan_chains.txt"
      expect_fail floorplan_u2 'u_estimate_0.u_macro is MX, the south tier allows' \
        env FLOW_LEVEL=astoria_tae_u2 FLOORPLAN_DEF="$work/floorplan_u2.def" "$openroad" -no_init -exit scripts/check_floorplan.tcl
      ;;
    spares)
      # the channel clusters moved onto the band's first cluster
      need "$flow/4_place.def"
      "$python" - "$flow/4_place.def" "$work/spares.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
site = re.search(r"- spare_0_0 \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text)
def move(match):
    if int(match.group(2)) < 30:
        return match.group(0)
    return f"{match.group(1)}PLACED ( {site.group(1)} {site.group(2)} ) {site.group(3)}"
text = re.sub(r"(- spare_(\d+)_\d+ \S+ \+ )(?:PLACED|FIXED) \( \d+ \d+ \) \S+", move, text)
open(sys.argv[2], "w").write(text)
EOF
      expect_fail spares 'lies [0-9.]+ um from the nearest spare cluster, over 30 um' \
        env FLOORPLAN_DEF="$work/spares.def" "$openroad" -no_init -exit scripts/check_floorplan.tcl
      ;;
    grid)
      # the M6-to-M7 supply vias drawn with an M6 pad 1.4 um tall
      need "$flow/4_place.def"
      sed -E -e '/^ *- via6_7_/s/\+ ENCLOSURE [0-9]+ [0-9]+ /+ ENCLOSURE 0 700 /' \
        "$flow/4_place.def" > "$work/grid.def"
      expect_fail grid 'M6 shapes over 0.640 um wide: [0-9]+, such as via6_7' \
        env FLOORPLAN_DEF="$work/grid.def" "$openroad" -no_init -exit scripts/check_floorplan.tcl
      ;;
    chains)
      # chain 0 ends on a synchronizer's first stage in place of its own last flop
      need "$flow/4_place.def" "$flow/scan_chains.txt"
      "$python" - "$flow/scan_chains.txt" "$work/chains.txt" <<'EOF'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
first = next(i for i, line in enumerate(lines) if line.startswith("chain 0 "))
last = next((i for i in range(first + 1, len(lines)) if lines[i].startswith("chain ")), len(lines)) - 1
lines[last] = next(line for line in lines if re.search(r"stage1_reg", line))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
      expect_fail chains 'chain 0 ends on the synchronizer first stage' \
        env FLOORPLAN_DEF="$flow/4_place.def" SCAN_CHAINS="$work/chains.txt" "$openroad" -no_init -exit \
        scripts/check_floorplan.tcl
      ;;
    route)
      # a routed summary with router violations left
      need "$flow/reports/7_eco_timing.txt"
      printf 'global routing overflow 0\nrouter violations 3\n' > "$work/route_summary.txt"
      expect_fail route 'router violations 3' \
        "$python" scripts/check_route.py --summary "$work/route_summary.txt" \
        --timing "$flow/reports/7_eco_timing.txt" --pending tb/pending
      ;;
    gray)
      # mode A's constraints without the bound on the capture FIFO's Gray write pointer
      need "$flow/final.def" "$flow/final.spef"
      awk '/-to \$write_gray_stage/ { next } { print }' constraints/crossings_dfe.tcl > "$work/crossings_dfe.tcl"
      sed -e "s|^source constraints/crossings_dfe.tcl|source $work/crossings_dfe.tcl|" constraints/mode_a.sdc \
        > "$work/mode_a.sdc"
      expect_fail gray 'without a crossing bound' \
        env LAYOUT_DEF="$flow/final.def" LAYOUT_SPEF="$flow/final.spef" CLOCK_TREE_BUILT=1 CROSSING_MODE=mode_a \
        CROSSING_SDC="$work/mode_a.sdc" REPORT_DIR="$work" "$openroad" -no_init -exit scripts/gray_report.tcl
      ;;
    clock_groups)
      # mode A's constraints with the core and dfe clocks set apart as asynchronous
      need "$flow/final.def" "$flow/final.spef"
      { cat constraints/mode_a.sdc; echo 'set_clock_groups -asynchronous -group clk_hi -group dfe_clk'; } \
        > "$work/mode_a_groups.sdc"
      expect_fail clock_groups 'set_clock_groups .* sets .* apart' \
        env LAYOUT_DEF="$flow/final.def" LAYOUT_SPEF="$flow/final.spef" CLOCK_TREE_BUILT=1 CROSSING_MODE=mode_a \
        CROSSING_SDC="$work/mode_a_groups.sdc" REPORT_DIR="$work" "$openroad" -no_init -exit scripts/gray_report.tcl
      ;;
    scan)
      # the chain list claims that chain 0 does not invert
      need "$flow/final.v" "$flow/scan_chains.txt"
      sed -E -e 's/^(chain 0 domain [a-z_]+ length [0-9]+ inversion )1 /\10 /' "$flow/scan_chains.txt" \
        > "$work/scan_chains.txt"
      expect_fail scan 'chains, [1-9][0-9]* wrong' \
        make --no-print-directory -f tests/scan/Makefile FLOW="$root/$flow" SCAN_CHAINS="$work/scan_chains.txt" \
        BUILD="$work/scan"
      ;;
    clock_mux)
      # each source's enable no longer waits until the other source is off
      mkdir -p "$work/clock_mux_rtl"
      sed -e 's/!select_high \&\& !low_enable_high/!select_high/' rtl/tae_clock_mux.sv \
        > "$work/clock_mux_rtl/tae_clock_mux.sv"
      if cmp -s rtl/tae_clock_mux.sv "$work/clock_mux_rtl/tae_clock_mux.sv"; then
        echo "bad_inputs: clock_mux: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      sources="$root/rtl/tae_sync.sv $root/rtl/tae_clock_gate.sv $root/rtl/tae_test_clock_mux.sv"
      expect_fail clock_mux 'CLOCK MUX FAIL' \
        make --no-print-directory -f tests/Makefile clock_mux BUILD="$work/tests" \
        CLOCK_MUX_SOURCES="$sources $work/clock_mux_rtl/tae_clock_mux.sv"
      ;;
    reset)
      # the sequencer's reset leaves the held word's presence bit as it was, and with it timing_valid
      mkdir -p "$work/reset_rtl"
      awk '/^      word_present <= 1.b0;$/ && !done { done = 1; next } { print }' rtl/tae_sequencer.sv > "$work/reset_rtl/tae_sequencer.sv"
      if cmp -s rtl/tae_sequencer.sv "$work/reset_rtl/tae_sequencer.sv"; then
        echo "bad_inputs: reset: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      files=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
      sources=""
      for file in $files; do
        if [ "$(basename "$file")" = tae_sequencer.sv ]; then
          sources="$sources $work/reset_rtl/tae_sequencer.sv"
        else
          sources="$sources $root/$file"
        fi
      done
      expect_fail reset 'RESET FAIL' \
        make --no-print-directory -f tests/Makefile reset BUILD="$work/tests" \
        RESET_SOURCES="$sources $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
      # the make output shows only the end of the simulation's log, so its errors are read there
      if ! grep -q 'timing_valid unknown' "$work/tests/reset/run.log" 2>/dev/null; then
        echo "bad_inputs: reset: MISSED, the simulation names no unknown timing_valid"
        missed=$((missed + 1))
      fi
      ;;
    gray_binary)
      # the capture FIFO's write pointer crosses into the core in binary (the sign-off fault
      # binary_write_pointer); the testbench alone passes on it
      mkdir -p "$work/gray_binary_rtl"
      if ! patch -s -o "$work/gray_binary_rtl/tae_capture.sv" rtl/tae_capture.sv \
        < tests/faults/binary_write_pointer.patch > "$work/gray_binary_patch.log" 2>&1; then
        echo "bad_inputs: gray_binary: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail gray_binary 'sent 00010 after 00001, 2 bits in one cycle' \
        make --no-print-directory -f tests/Makefile gray BUILD="$work/tests" GRAY_RUNS=core_reset:1 \
        GRAY_SOURCES="$(design_sources "$work/gray_binary_rtl/tae_capture.sv")"
      ;;
    gray_hold)
      # the core side of the capture FIFO starts its hold one cycle after the restarted write pointer
      # can reach it; the testbench alone passes on it
      mkdir -p "$work/gray_hold_rtl"
      sed -e 's/assign hold = reset_local || core_restart_pending || core_request_reg || dfe_request_at_core;/assign hold = reset_local || core_restart_pending || core_request_reg || core_ack_reg;/' \
        rtl/tae_capture.sv > "$work/gray_hold_rtl/tae_capture.sv"
      if cmp -s rtl/tae_capture.sv "$work/gray_hold_rtl/tae_capture.sv"; then
        echo "bad_inputs: gray_hold: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail gray_hold 'write_pointer received 00000 after [01]+ outside the receiving side.s hold' \
        make --no-print-directory -f tests/Makefile gray BUILD="$work/tests" GRAY_RUNS=dfe_reset:1 \
        GRAY_SOURCES="$(design_sources "$work/gray_hold_rtl/tae_capture.sv")"
      ;;
    dfe_request)
      # a dfe reset no longer raises the dfe side's FIFO reset request (the sign-off fault
      # lost_dfe_request, a mutant that the testbench alone passes)
      mkdir -p "$work/dfe_request_rtl"
      if ! patch -s -o "$work/dfe_request_rtl/tae_capture.sv" rtl/tae_capture.sv \
        < tests/faults/lost_dfe_request.patch > "$work/dfe_request_patch.log" 2>&1; then
        echo "bad_inputs: dfe_request: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail dfe_request 'write_pointer received 00000 after [01]+ outside the receiving side.s hold' \
        make --no-print-directory -f tests/Makefile gray BUILD="$work/tests" GRAY_RUNS=dfe_reset:1 \
        GRAY_SOURCES="$(design_sources "$work/dfe_request_rtl/tae_capture.sv")"
      ;;
    sram_gate)
      # the clock gate of SRAM macro 0 passes every core edge (the sign-off fault
      # sram_gate_stuck_enable); the testbench alone passes on it
      mkdir -p "$work/sram_gate_rtl"
      if ! patch -s -o "$work/sram_gate_rtl/tae_buffers.sv" rtl/tae_buffers.sv \
        < tests/faults/sram_gate_stuck_enable.patch > "$work/sram_gate_patch.log" 2>&1; then
        echo "bad_inputs: sram_gate: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail sram_gate 'u_capture_p0_a0_b0 clock edge with ce_in 0' \
        make --no-print-directory -f tests/Makefile sram_clock BUILD="$work/tests" SRAM_CLOCK_RUNS=workload \
        SRAM_CLOCK_SOURCES="$(design_sources "$work/sram_gate_rtl/tae_buffers.sv")"
      ;;
    unit_count)
      # the derivative's design file without its define, so that a one-unit design meets the
      # two-unit cases, most of which give the same words at one unit
      if ! "$python" - designs/astoria_tae_u2.json "$work/u2_no_defines.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if not design.pop("defines", None):
    sys.exit(1)
json.dump(design, open(sys.argv[2], "w"), indent=2)
EOF
      then
        echo "bad_inputs: unit_count: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail unit_count 'unit count: design 1, case 2' \
        make --no-print-directory -f tests/Makefile burst BUILD="$work/tests" DESIGN_JSON="$work/u2_no_defines.json"
      ;;
    u2_cases)
      # a copy of the case folders with one digit changed in a two-unit case's expected word
      rm -rf "$work/u2_cases"
      cp -r tests/cases "$work/u2_cases"
      sed -i -e '1s/^0/1/' "$work/u2_cases/u2/burst_2unit/expected.hex"
      if cmp -s tests/cases/u2/burst_2unit/expected.hex "$work/u2_cases/u2/burst_2unit/expected.hex"; then
        echo "bad_inputs: u2_cases: the fault could not be planted"
        missed=$((missed + 1))
        continue
      fi
      expect_fail u2_cases 'u2/burst_2unit/expected.hex differs from a fresh generation' \
        "$python" -m model.selftest --cases "$work/u2_cases" cases regeneration
      ;;
    lef_pins)
      # the hand-off abstract against a copy of itself with clk_hi moved by 1 um
      need "build/handoff/astoria_tae.lef"
      sed -E '/^  PIN clk_hi$/,/^  END clk_hi$/s/RECT  ([0-9.]+) /RECT  1\1 /' build/handoff/astoria_tae.lef \
        > "$work/moved_pin.lef"
      expect_fail lef_pins 'pin clk_hi differs' \
        "$python" scripts/compare_lef_pins.py build/handoff/astoria_tae.lef "$work/moved_pin.lef"
      ;;
    pin_offsets)
      # the derivative's pins against astoria_tae's table with sample_data[0] and [1] swapped and
      # timing_valid moved to M6; both levels' hand-offs must have been written
      u2_handoff=${U2_HANDOFF:-build/astoria_tae_u2/handoff}
      need build/handoff/pin_order.csv "$u2_handoff/astoria_tae.def"
      "$python" - build/handoff/pin_order.csv "$work/bad_pin_order.csv" <<'SWAP'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1])))
names = [row["port"] for row in rows]
first, second = names.index("sample_data[0]"), names.index("sample_data[1]")
rows[first]["port"], rows[second]["port"] = rows[second]["port"], rows[first]["port"]
rows[names.index("timing_valid")]["layer"] = "M6"
with open(sys.argv[2], "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
SWAP
      expect_fail pin_offsets 'pin_table: fail, 3 differences' \
        "$python" scripts/pin_table.py "$u2_handoff/astoria_tae.def" "${u2_handoff}_work/mode_a_SS.sdc" \
        "${u2_handoff}_work/mode_b_SS.sdc" "${u2_handoff}_work/shift_SS.sdc" --csv "$work/pin_offsets.csv" \
        --reference "$work/bad_pin_order.csv"
      ;;
    eco_trim)
      # the ECO's trim of the nets that lost pins, told that a kept pin of the capture hold lies
      # 20 um away from where the wire reaches it; it needs an ECO that trims net6096, as release
      # 1.2's did, so it is left out of the default cases
      need "$eco/edited.def" "$eco/trimmed_nets.txt" "$eco/pins_lost.txt" "$eco/pins_kept.txt"
      awk '$1 == "net6096" && owner == "" { owner = $2 " " $3 }
        $1 == "net6096" && $2 " " $3 == owner { $5 += 20000; $7 += 20000 } { print }' "$eco/pins_kept.txt" \
        > "$work/pins_kept.txt"
      expect_fail eco_trim 'trimmed wire of net6096 no longer joins its pins' \
        "$python" eco/trim_def.py "$eco/edited.def" "$eco/trimmed_nets.txt" "$eco/pins_lost.txt" \
        "$work/pins_kept.txt" "$(echo 'source flow/settings.tcl; puts $tech_lef' | tclsh)" "$work/trimmed.def"
      ;;
    eco_masks)
      # the ECO's layout held to the routed layout's M5 and V4, which its new wiring uses
      need "$eco/final.def" "$eco/changed_nets.txt" "$flow/final.def"
      expect_fail eco_masks 'compare_wiring: FAIL' \
        "$python" eco/compare_wiring.py --before "$flow/final.def" --after "$eco/final.def" \
        --nets "$eco/changed_nets.txt" --lef "$(echo 'source flow/settings.tcl; puts $tech_lef' | tclsh)" \
        --held V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 --report "$work/masks.txt"
      ;;
    eco_gds)
      # the ECO's GDS held to the routed layout's M2, which its new wiring changes
      need "$flow/final.gds" "$eco/final.gds"
      expect_fail eco_gds 'gds_xor: FAIL M2 changed' \
        "${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}" scripts/gds_xor.py "$flow/final.gds" "$eco/final.gds" \
        "$PLATFORM_DIR/KLayout/asap7.lyp" --layers M2 --same M2
      ;;
    *)
      echo "bad_inputs: no case $case"
      missed=$((missed + 1))
      ;;
  esac
done

echo "bad_inputs: $caught caught, $missed missed"
test "$missed" -eq 0
