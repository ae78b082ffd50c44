#!/usr/bin/env bash
# Own checks on the final results of a level
set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
  node | top | eco) levels=("$1") ;;
  all) levels=(node top) ;;
  *) echo "usage: scripts/own_checks.sh node|top|eco|all" >&2; exit 2 ;;
esac

# Signoff output folders, flow results and logs
NODE_OUT="${NODE_OUT:-build/signoff/sic_node}"
TOP_OUT="${TOP_OUT:-build/signoff/sic_top}"
ECO_OUT="${ECO_OUT:-build/signoff/sic_top_eco}"
NODE_CHAINS="${NODE_CHAINS:-build/sic_node/scan_chains.txt}"
TOP_CHAINS="${TOP_CHAINS:-build/sic_top/reports/scan_chains.txt}"
LOGS="${LOGS:-build/checks/own}"
# The top's placement and floorplan checks read the node's views from NODE_DIR: the routed
# node's, as the top was built on them (the placed node's views lie in build/sic_node).
export NODE_DIR="${NODE_DIR:-build/sic_node/views}"
mkdir -p "$LOGS"

# The metal-only ECO of the top keeps the released top's chains and spare places. Its spares are
# compared with the released top's table, and an unused spare of each kind may lie farther away.
ECO_SPARE_BASE="${ECO_SPARE_BASE:-views/sic_top/spares.csv}"
ECO_SPARE_DISTANCE="${ECO_SPARE_DISTANCE:-50}"

# Each check runs in the background and leaves its summary row in a file of its own, named by
# its place in the order, so that the long simulations overlap the database and timing checks.
ROWS="$LOGS/rows.$$"
rm -rf "$ROWS"
mkdir -p "$ROWS"
order=0

# Run one check into its log and note its verdict
# The verdict is the script's last PASS or FAIL line; a check that ends without one did not run.
# ONLY, a list of check names, narrows the run while working.
check() {
  local level=$1 name=$2
  shift 2
  if [[ -n ${ONLY:-} && " $ONLY " != *" $name "* ]]; then
    return
  fi
  order=$((order + 1))
  local row_file
  row_file=$(printf '%s/%03d' "$ROWS" "$order")
  (
    log="$LOGS/${level}_$name.log"
    start=$SECONDS
    echo "own_checks: $level $name ($(date +%H:%M:%S)), log $log"
    "$@" > "$log" 2>&1
    status=$?
    line=$(grep -E '^[a-z_]+: (PASS|FAIL)\b' "$log" | tail -n 1)
    result=ERROR
    if [[ $line == *": PASS"* && $status -eq 0 ]]; then
      result=PASS
    elif [[ $line == *": FAIL"* ]]; then
      result=FAIL
    else
      line="no verdict, exit $status: $(tail -n 1 "$log")"
    fi
    echo "own_checks: $level $name $result in $((SECONDS - start)) s"
    printf '%s %-5s %-15s %-6s %6d  %s\n' "$result" "$level" "$name" "$result" $((SECONDS - start)) "${line:0:110}" \
      > "$row_file"
  ) &
}

run_level() {
  local level=$1 design=sic_$1 plan_level=$1 out netlists chains
  if [[ $level == node ]]; then
    out=$NODE_OUT
    netlists=(--netlist "$NODE_OUT/layout/final.v")
    chains=(--chains "$NODE_CHAINS")
  else
    out=$([[ $level == eco ]] && echo "$ECO_OUT" || echo "$TOP_OUT")
    design=sic_top
    plan_level=top
    netlists=(--netlist "$out/layout/final.v" --netlist "$NODE_OUT/layout/final.v")
    chains=(--chains "$TOP_CHAINS" --node-chains "$NODE_CHAINS")
  fi

  # Simulations on the final netlist
  check "$level" reset_xcheck python3 scripts/reset_xcheck.py --top "$design" "${netlists[@]}" \
    --work "$LOGS/${level}_reset_xcheck"
  check "$level" scan_shift python3 scripts/scan_shift.py --top "$design" "${netlists[@]}" "${chains[@]}" \
    --work "$LOGS/${level}_scan_shift"

  # Database checks
  local openroad=(openroad -no_init -no_splash -threads 4 -exit)
  check "$level" vt_share env ODB="$out/layout/final.odb" "${openroad[@]}" scripts/vt_share.tcl
  check "$level" hold_buffers env ODB="$out/layout/final.odb" "${openroad[@]}" scripts/hold_buffers.tcl
  check "$level" check_place python3 scripts/check_place.py --level "$plan_level" --db "$out/layout/final.odb" \
    --log "$LOGS/${level}_check_place"

  # Stage the final DEF beside the chain list, because check_floorplan looks for the list in the DEF's folder
  local staged="$LOGS/${level}_floorplan" list
  rm -rf "$staged"
  mkdir -p "$staged/reports"
  list=$([[ $level == node ]] && echo "$staged/scan_chains.txt" || echo "$staged/reports/scan_chains.txt")
  ln -s "$(realpath -m "$out/layout/final.def")" "$staged/final.def"
  ln -s "$(realpath -m "${chains[1]}")" "$list"
  check "$level" check_floorplan python3 scripts/check_floorplan.py --level "$plan_level" --def "$staged/final.def"

  # Spare-cell islands of the final layout
  if [[ $level == eco ]]; then
    check "$level" spares python3 scripts/spare_check.py --def "$out/layout/final.def" --level top \
      --mix flow/spare_mix.tsv --allow-used --max-distance "$ECO_SPARE_DISTANCE" --base "$ECO_SPARE_BASE" \
      --mark-used --table "$LOGS/spares_$level.csv"
  else
    check "$level" spares python3 scripts/spare_check.py --def "$out/layout/final.def" --level "$level" \
      --mix flow/spare_mix.tsv --max-distance 25 --table "$LOGS/spares_$level.csv"
  fi

  # Clock tree and flat timing across the levels
  if [[ $level == node ]]; then
    check "$level" clock_tree env NODE_OUT="$NODE_OUT" TOP_OUT= CORNER= \
      sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl
  else
    local reports=$LOGS/flat_timing
    [[ $level == eco ]] && reports=$LOGS/eco_flat_timing
    check "$level" clock_tree env NODE_OUT="$NODE_OUT" TOP_OUT="$out" CORNER= \
      sta -no_init -no_splash -threads 4 -exit scripts/clock_tree.tcl
    check "$level" flat_timing env NODE_OUT="$NODE_OUT" TOP_OUT="$out" MODE= CORNER= REPORTS="$reports" \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
  fi
}

for each in "${levels[@]}"; do
  run_level "$each"
done
wait

# Summary, in the order the checks were started
# A check whose row is missing ended without writing it, and counts as failed.
rows=()
bad=0
for ((index = 1; index <= order; index++)); do
  row_file=$(printf '%s/%03d' "$ROWS" "$index")
  if [[ -s $row_file ]]; then
    read -r result row < "$row_file"
  else
    result=ERROR
    row="check $index wrote no summary row"
  fi
  [[ $result == PASS ]] || bad=$((bad + 1))
  rows+=("$row")
done
rm -rf "$ROWS"
echo
printf 'own_checks: %-5s %-15s %-6s %6s  %s\n' level check result secs verdict
if (( ${#rows[@]} )); then
  printf 'own_checks: %s\n' "${rows[@]}"
fi
if (( ${#rows[@]} == 0 )); then
  echo "own_checks: FAIL no check ran"
  exit 1
fi
if (( bad )); then
  echo "own_checks: FAIL $bad of ${#rows[@]} checks failed or could not run"
  exit 1
fi
echo "own_checks: PASS all ${#rows[@]} checks"
