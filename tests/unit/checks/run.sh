#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/checks
here=$root/tests/unit/checks
python=${PYTHON:-python3}
openroad_python="openroad -python -no_splash -exit -threads 1"
work=$(mktemp -d "${TMPDIR:-/tmp}/unit_checks.XXXXXX")
trap 'rm -rf "$work"' EXIT
cd "$root"

# Each case runs one script and writes its verdict to NAME.result. A good case needs exit 0 and a PASS line.
# A bad case needs a non-zero exit and a FAIL line that contains the reason given.
names=()
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^[A-Z][A-Z ]* (PASS|FAIL)\b' "$log" | tail -n 1)
  if [ "$want" = pass ] && [ $status -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
    echo "ok   $name: $verdict" > "$work/$name.result"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && [[ "$verdict" == *" FAIL"* && "$verdict" == *"$reason"* ]]; then
    echo "ok   $name: $verdict" > "$work/$name.result"
  else
    {
      echo "MISS $name: wanted $want${reason:+ with '$reason'}, got status $status and '${verdict:-no verdict}'"
      tail -n 8 "$log" | sed 's/^/       /'
    } > "$work/$name.result"
  fi
}

run() {
  names+=("$1")
  expect "$@"
}

# Flat sessions read the kit's Liberty for each corner, so they run beside the rest.
background() {
  names+=("$1")
  expect "$@" &
}

# FLAT TIMING
flat=$cases/flat
flat_inputs=(--sdc "$flat/matane_lane.sdc")
for level in coder_part rate_part matane_lane; do
  flat_inputs+=(--netlist "$level=$flat/$level.v")
done
background flat_good pass "" \
  "$python" scripts/flat_timing.py "${flat_inputs[@]}" --out "$work/flat_good" \
  --spef "coder_part=$flat/coder_part.spef" --spef "rate_part=$flat/rate_part.spef" \
  --spef "matane_lane=$flat/matane_lane.spef"
background flat_late_rate_clock fail "inter_partition_hold_wns_SS_ps -" \
  "$python" scripts/flat_timing.py "${flat_inputs[@]}" --out "$work/flat_late_rate_clock" \
  --spef "coder_part=$flat/coder_part.spef" --spef "rate_part=$flat/rate_part_late_clock.spef" \
  --spef "matane_lane=$flat/matane_lane.spef"
background flat_unannotated_net fail "1 loaded drivers have no parasitics" \
  "$python" scripts/flat_timing.py "${flat_inputs[@]}" --out "$work/flat_unannotated_net" \
  --spef "coder_part=$flat/coder_part.spef" --spef "rate_part=$flat/rate_part.spef" \
  --spef "matane_lane=$flat/matane_lane_no_din.spef"
background flat_missing_spef fail "rate_part: no spef at $work/missing/rate_part.spef" \
  "$python" scripts/flat_timing.py "${flat_inputs[@]}" --out "$work/flat_missing_spef" \
  --spef "coder_part=$flat/coder_part.spef" --spef "rate_part=$work/missing/rate_part.spef" \
  --spef "matane_lane=$flat/matane_lane.spef"

# CLOCK TARGETS
clocks=$cases/clocks
run clocks_good pass "" "$python" scripts/clock_targets.py --reports "$clocks/good"
run clocks_insertion_600 fail "insertion 600.0 ps at SS" \
  "$python" scripts/clock_targets.py --reports "$clocks/insertion_600"
run clocks_skew_120 fail "skew 120.0 ps at FF" "$python" scripts/clock_targets.py --reports "$clocks/skew_120"
run clocks_tap_spread_20 fail "tap spread 20.0 ps at FF" \
  "$python" scripts/clock_targets.py --reports "$clocks/tap_spread_20"
run clocks_window_55 fail "tap-to-leaf window 283.0 to 338.0 ps at SS" \
  "$python" scripts/clock_targets.py --reports "$clocks/window_55"

# CELL TARGETS
# The databases are built from the case files with the kit's LEF.
for name in lane lane_slvt_over lane_hold_over rate rate_utilization_over; do
  if ! $openroad_python "$here/cell_database.py" "$cases/cells/$name.txt" "$work/$name.odb" > "$work/$name.odb.log" 2>&1; then
    names+=("cells_database_$name")
    { echo "MISS cells_database_$name: cannot build $name.odb"; tail -n 8 "$work/$name.odb.log"; } \
      > "$work/cells_database_$name.result"
  fi
done
run cells_good pass "" $openroad_python scripts/cell_targets.py "matane_lane=$work/lane.odb" "rate_part=$work/rate.odb"
run cells_slvt_over fail "SLVT 40.00% of cells against at most 35" \
  $openroad_python scripts/cell_targets.py "matane_lane=$work/lane_slvt_over.odb"
run cells_hold_over fail "hold buffers 11.72% of cell area against under 10" \
  $openroad_python scripts/cell_targets.py "matane_lane=$work/lane_hold_over.odb"
run cells_utilization_over fail "rate_part utilization 59.59% against 52 +/- 1" \
  $openroad_python scripts/cell_targets.py "rate_part=$work/rate_utilization_over.odb"
run cells_missing_database fail "matane_lane: no database at $work/missing.odb" \
  $openroad_python scripts/cell_targets.py "matane_lane=$work/missing.odb"

# IR DROP
# The small lane is made from its DEF with the kit's LEF, and the top's analysis runs on it in full. The
# judging cases read made-up results of that analysis.
ir=$cases/ir
for name in lane lane_open_vss; do
  if ! IR_CASE_DEF=$ir/lane/$name.def IR_CASE_DB=$work/$name.odb \
      openroad -no_splash -exit -threads 1 "$here/ir_database.tcl" > "$work/$name.odb.log" 2>&1; then
    names+=("ir_database_$name")
    { echo "MISS ir_database_$name: cannot build $name.odb"; tail -n 8 "$work/$name.odb.log"; } \
      > "$work/ir_database_$name.result"
  fi
done
ir_partitions=(--report "coder_part=$ir/coder_part.json" --report "rate_part=$ir/rate_part.json")
ir_lane=(--power-table "$ir/lane/instances.tsv" --threads 1)
run ir_good pass "" "$python" scripts/ir_sum.py "${ir_partitions[@]}" "${ir_lane[@]}" \
  --database "$work/lane.odb" --out "$work/ir_good"
run ir_psm_error fail "[ERROR PSM-0069] Check connectivity failed on VSS" \
  "$python" scripts/ir_sum.py "${ir_partitions[@]}" "${ir_lane[@]}" --database "$work/lane_open_vss.odb" \
  --out "$work/ir_psm_error"
run ir_missing_database fail "no database at $work/missing.odb" \
  "$python" scripts/ir_sum.py "${ir_partitions[@]}" "${ir_lane[@]}" --database "$work/missing.odb" \
  --out "$work/ir_missing_database"
run ir_top_over fail "top VDD 2.557% against at most 2.5% at the top" \
  "$python" scripts/ir_sum.py "${ir_partitions[@]}" --top-result "$ir/top_over.ir"
run ir_sum_over fail "VSS 3.050% against at most 3% over both levels" \
  "$python" scripts/ir_sum.py --report "coder_part=$ir/coder_part_over.json" --report "rate_part=$ir/rate_part.json" \
  --top-result "$ir/sum_over.ir"
run ir_unread_result fail "top_unread.ir line 6: cannot read" \
  "$python" scripts/ir_sum.py "${ir_partitions[@]}" --top-result "$ir/top_unread.ir"
run ir_missing_check fail "$ir/rate_part_no_ir.json has no ir check" \
  "$python" scripts/ir_sum.py --report "coder_part=$ir/coder_part.json" --report "rate_part=$ir/rate_part_no_ir.json" \
  --top-result "$ir/top_over.ir"

# PARTITION GAPS
# A synthetic lane holds only its partitions, so the floorplan check fails there on its scan ports either way;
# a case is judged by its gap lines alone: none at 12 um, the rate partition's west gap at 13 um.
floorplan=$cases/floorplan
for gap in 12 13; do
  names+=("floorplan_gap_$gap")
  log=$work/floorplan_gap_$gap.log
  if ! $openroad_python "$here/floorplan_database.py" "$floorplan/gap_$gap.txt" "$work/gap_$gap.odb" > "$log" 2>&1; then
    echo "MISS floorplan_gap_$gap: cannot build gap_$gap.odb" > "$work/floorplan_gap_$gap.result"
    continue
  fi
  "$python" scripts/check_floorplan.py matane_lane "$work/gap_$gap.odb" >> "$log" 2>&1
  found=$(grep -E '^FAIL [0-9.]+ um between' "$log" | head -n 1)
  if [ $gap = 12 ] && ! grep -q 'aspect\|^die ' "$log"; then
    echo "MISS floorplan_gap_12: the check did not reach the partitions" > "$work/floorplan_gap_12.result"
  elif [ $gap = 12 ] && [ -z "$found" ]; then
    echo "ok   floorplan_gap_12: no gap over 12 um" > "$work/floorplan_gap_12.result"
  elif [ $gap = 13 ] && [[ "$found" == "FAIL 13.00 um between u_coder_sw and u_rate" ]]; then
    echo "ok   floorplan_gap_13: $found" > "$work/floorplan_gap_13.result"
  else
    echo "MISS floorplan_gap_$gap: got '${found:-no gap line}'" > "$work/floorplan_gap_$gap.result"
  fi
done

# CHAIN ENDS
# A chain that ends on a synchroniser's first stage fails, one with that stage inside it does not.
for end in meta_last meta_inside; do
  names+=("scan_end_$end")
  log=$work/scan_end_$end.log
  if ! $openroad_python "$here/floorplan_database.py" "$cases/scan_end/$end.txt" "$work/$end.odb" > "$log" 2>&1; then
    echo "MISS scan_end_$end: cannot build $end.odb" > "$work/scan_end_$end.result"
    continue
  fi
  "$python" scripts/check_floorplan.py matane_lane "$work/$end.odb" >> "$log" 2>&1
  found=$(grep -E '^FAIL chain from scan_in\[45\] ends on' "$log" | head -n 1)
  if ! grep -q '^chain scan_in\[45\]: 2 flops' "$log"; then
    echo "MISS scan_end_$end: the check did not walk the chain" > "$work/scan_end_$end.result"
  elif [ $end = meta_last ] && [[ "$found" == *"ends on u_reset.u_core.meta, a synchroniser's first stage" ]]; then
    echo "ok   scan_end_$end: $found" > "$work/scan_end_$end.result"
  elif [ $end = meta_inside ] && [ -z "$found" ]; then
    echo "ok   scan_end_$end: a first stage inside the chain passes" > "$work/scan_end_$end.result"
  else
    echo "MISS scan_end_$end: got '${found:-no chain-end line}'" > "$work/scan_end_$end.result"
  fi
done

# UNKNOWN OUTPUTS
run xprop_good pass "" "$python" scripts/xprop_sim.py "$cases/xprop/lane.json" --out "$work/xprop_good"
run xprop_tlast_unreset fail "unknown samples on the control outputs after reset" \
  "$python" scripts/xprop_sim.py "$cases/xprop/lane_tlast_unreset.json" --out "$work/xprop_tlast_unreset"
run xprop_no_packet fail "the lane took the block but sent no packet" \
  "$python" scripts/xprop_sim.py "$cases/xprop/lane_no_packet.json" --out "$work/xprop_no_packet"

# SCAN SHIFT
scan=$cases/scan
run scan_good pass "" "$python" scripts/scan_shift_sim.py rate_part --out "$work/scan_good" \
  --netlist "rate_part=$scan/rate_part.v" --chains "rate_part=$scan/rate_part_chains.txt"
run scan_cut_link fail "rate_part chain 0 (length 3, cycle 2 gave x)" \
  "$python" scripts/scan_shift_sim.py rate_part --out "$work/scan_cut_link" \
  --netlist "rate_part=$scan/rate_part_cut.v" --chains "rate_part=$scan/rate_part_chains.txt"

# HAND-OFF
# Each case is a hand-off folder of a small rate partition, checked against a database built from
# rate_part.txt. Its GDS is written here as a bare HEADER record, since the cases keep no layout.
handoff_cases=$root/tests/cases/handoff
handoff_database=$work/handoff_rate_part.odb
if ! $openroad_python "$here/handoff_database.py" "$handoff_cases/rate_part.txt" "$handoff_database" \
    > "$work/handoff_database.log" 2>&1; then
  names+=("handoff_database")
  { echo "MISS handoff_database: cannot build the database"; tail -n 8 "$work/handoff_database.log"; } \
    > "$work/handoff_database.result"
fi
for name in good missing_lib lef_pin lef_size lib_direction spef_design empty_netlist; do
  mkdir -p "$work/handoff_$name"
  cp -rL "$handoff_cases/$name/rate_part" "$work/handoff_$name/"
  printf '\000\006\000\002\002\130' > "$work/handoff_$name/rate_part/rate_part.gds"
done
handoff_check() {
  $openroad_python scripts/check_handoff.py rate_part --handoff "$work/handoff_$1" \
    --database "rate_part=${2:-$handoff_database}"
}
run handoff_good pass "" handoff_check good
run handoff_missing_lib fail "rate_part: no rate_part_typical.lib in $work/handoff_missing_lib/rate_part" \
  handoff_check missing_lib
run handoff_lef_pin fail "rate_part.lef: no pin est_data[1], a block terminal of the database" handoff_check lef_pin
run handoff_lef_size fail "rate_part.lef: SIZE 40.176 BY 30.456, the database's die is 40.176 x 30.240 um" \
  handoff_check lef_size
run handoff_lib_direction fail "rate_part_fast.lib: pin tp_valid is input, in the netlist output" \
  handoff_check lib_direction
run handoff_spef_design fail "rate_part_typical.spef: *DESIGN coder_part, not rate_part" handoff_check spef_design
run handoff_empty_netlist fail "rate_part: rate_part.v is empty" handoff_check empty_netlist
run handoff_missing_database fail "rate_part: no database at $work/missing.odb" \
  handoff_check good "$work/missing.odb"

# FIXED WIRES
# The reference signatures come from tree.def, in a session of their own.
fixed_check() {
  FIXED_CASE_MODE=reference FIXED_CASE_DEF=$cases/fixed_wires/tree.def FIXED_CASE_SIGNATURES=$work/fixed.signatures \
    openroad -no_splash -exit -threads 1 "$here/fixed_wires.tcl" > "$work/fixed_reference.log" 2>&1 || return 1
  FIXED_CASE_MODE=case FIXED_CASE_DEF=$cases/fixed_wires/$1.def FIXED_CASE_SIGNATURES=$work/fixed.signatures \
    openroad -no_splash -exit -threads 1 "$here/fixed_wires.tcl"
}
run fixed_wires_kept pass "" fixed_check tree
run fixed_wires_moved fail "case: FIXED wires changed: clk_tap" fixed_check moved
run fixed_wires_routed fail "case: FIXED wires changed: clk_tap" fixed_check routed

# VERDICT
wait
misses=0
for name in "${names[@]}"; do
  if [ -f "$work/$name.result" ]; then
    cat "$work/$name.result"
  else
    echo "MISS $name: no result"
  fi
  grep -q "^ok " "$work/$name.result" 2>/dev/null || misses=$((misses + 1))
done
if [ $misses -gt 0 ]; then
  echo "$misses of ${#names[@]} check cases missed"
  exit 1
fi
echo "all ${#names[@]} check cases gave the expected verdict"
