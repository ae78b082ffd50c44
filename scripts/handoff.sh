#!/usr/bin/env bash
# Hand-off of a level's views
set -uo pipefail
cd "$(dirname "$0")/.."

case "${1:-}" in
  node | top | eco) levels=("$1") ;;
  all) levels=(node top) ;;
  *) echo "usage: scripts/handoff.sh node|top|eco|all" >&2; exit 2 ;;
esac

NODE_OUT="${NODE_OUT:-build/signoff/sic_node}"
TOP_OUT="${TOP_OUT:-build/signoff/sic_top}"
NODE_BUILD="${NODE_BUILD:-build/sic_node}"
TOP_BUILD="${TOP_BUILD:-build/sic_top}"
NODE_VIEWS="${NODE_VIEWS:-$NODE_BUILD/views}"
ECO_DIR="${ECO_DIR:-build/eco}"
ECO_OUT="${ECO_OUT:-build/signoff/sic_top_eco}"
ECO_SPARE_DISTANCE="${ECO_SPARE_DISTANCE:-50}"
RELEASED_MANIFEST="${RELEASED_MANIFEST:-views/sic_top/manifest.txt}"
PYTHON="${PYTHON_EXE:-python3}"
HANDOFF="${HANDOFF:-build/handoff}"
CONSTRAINTS="${CONSTRAINTS:-constraints}"
WORK="${WORK:-build/checks/handoff}"
RUN="${RUN:-}"
failed=0

openroad_session=(openroad -no_init -no_splash -threads 4 -exit)
sta_session=(sta -no_init -no_splash -threads 4 -exit)

# Hold a level's sources to the sign-off run that read them
# Prints the verdict, then the slack figures as "mode corner kind ps" for the read-back. The GDS
# and both SDCs must be the files that the run read, by their checksums.
signoff_facts() {
  python3 - "$@" <<'EOF'
import hashlib, json, sys
report, gds, *sdcs = sys.argv[1:]
try:
    run = json.load(open(report))
except (OSError, ValueError) as error:
    sys.exit(f"cannot read {report}: {error}")
def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()
inputs = run.get("inputs", {})
if digest(gds) not in inputs.values():
    sys.exit(f"{gds} is not the GDS that the sign-off run in {report} read")
for sdc in sdcs:
    name = "constraints/" + sdc.rsplit("/", 1)[-1]
    if inputs.get(name) != digest(sdc):
        sys.exit(f"{sdc} differs from the {name} that the sign-off run in {report} read")
print(run.get("verdict", "unknown"))
figures = run.get("figures", {})
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key in figures:
                print(f"{mode} {corner} {kind} {figures[key] * 1000:.3f}")
EOF
}

# Drop a level's hand-off after a failure, with the reason
give_up() {
  rm -rf "$staging" "$target"
  echo "handoff: FAIL $level, $1"
  failed=1
}

# Hand off one level into a fresh folder, or nothing
handoff() {
  local level=$1 design=sic_$1 check_level=$1 out views gds base_gds spare_table
  case $level in
    node)
      out=$NODE_OUT
      views=$NODE_VIEWS
      gds=${NODE_GDS:-$NODE_BUILD/6_final.gds}
      ;;
    top)
      out=$TOP_OUT
      views=${TOP_VIEWS:-$TOP_BUILD/views}
      gds=${TOP_GDS:-$TOP_BUILD/6_eco.gds}
      ;;
    eco)
      design=sic_top
      check_level=top
      out=$ECO_OUT
      views=${ECO_VIEWS:-$ECO_DIR/abstract/views}
      gds=$ECO_DIR/sic_top/7_realign_eco.gds
      base_gds=${BASE_GDS:-${TOP_GDS:-$TOP_BUILD/6_eco.gds}}
      spare_table=$ECO_DIR/sic_top/spares.csv
      ;;
  esac
  echo "handoff: $level from $out ($(date +%H:%M:%S))"

  # List the copied sources and their names in the hand-off
  local sources=("$gds" "$views/$design.lef")
  local names=("$design.gds" "$design.lef")
  local corner mode
  for corner in SS TT FF; do
    sources+=("$views/${design}_$corner.lib" "$out/parasitics/$corner.spef")
    names+=("${design}_$corner.lib" "${design}_$corner.spef")
  done
  sources+=("$out/layout/final.v")
  names+=("$design.v")

  # Refuse a partial hand-off
  local needed=("${sources[@]}" "$out/layout/final.odb" "$out/layout/final.def" "$out/report.json"
    "$CONSTRAINTS/$design.func.sdc" "$CONSTRAINTS/$design.shift.sdc")
  [[ $check_level == top ]] && needed+=("$NODE_VIEWS/sic_node_SS.lib" "$NODE_VIEWS/sic_node_TT.lib" "$NODE_VIEWS/sic_node_FF.lib")
  [[ $level == eco ]] && needed+=("$base_gds" "$RELEASED_MANIFEST" "$spare_table")
  local missing=0 source
  for source in "${needed[@]}"; do
    if [[ ! -s $source ]]; then
      echo "handoff: $level missing $source"
      missing=$((missing + 1))
    fi
  done
  local target="$HANDOFF/$level" staging="$HANDOFF/.$level.$$" logs="$WORK/$level"
  if (( missing )); then
    give_up "$missing of ${#needed[@]} files missing, $target removed"
    return
  fi

  # Hold the GDS and the SDC to the sign-off run
  local facts
  if ! facts=$(signoff_facts "$out/report.json" "$gds" "$CONSTRAINTS/$design.func.sdc" "$CONSTRAINTS/$design.shift.sdc" 2>&1); then
    give_up "$facts"
    return
  fi
  local verdict expected
  verdict=$(head -n 1 <<< "$facts")
  expected=$(tail -n +2 <<< "$facts" | tr '\n' ' ')
  echo "handoff: $level sign-off verdict $verdict in $out/report.json"

  # Hold the ECO's base to the released 1.3 top's GDS
  if [[ $level == eco ]]; then
    local released
    released=$(awk '$1 == "gds" { print $2 }' "$RELEASED_MANIFEST")
    if [[ -z $released || $(sha256sum < "$base_gds" | cut -d ' ' -f 1) != "$released" ]]; then
      give_up "$base_gds is not the GDS that $RELEASED_MANIFEST lists"
      return
    fi
    echo "handoff: eco base $base_gds, the GDS of $RELEASED_MANIFEST"
  fi

  # Copy the views into a fresh folder
  rm -rf "$staging" "$logs"
  mkdir -p "$staging" "$logs"
  local index
  for index in "${!sources[@]}"; do
    cp "${sources[$index]}" "$staging/${names[$index]}"
  done

  # Write the table of the spare cells, which must pass their check
  # The ECO'd top's spares are measured to the unused ones and marked in use or not.
  echo "handoff: $level spare cells"
  local spare_options=(--max-distance 25)
  [[ $level == eco ]] && spare_options=(--max-distance "$ECO_SPARE_DISTANCE" --allow-used --mark-used)
  if ! python3 scripts/spare_check.py --def "$out/layout/final.def" --level "$check_level" --mix flow/spare_mix.tsv \
    "${spare_options[@]}" --table "$staging/spares.csv" > "$logs/spares.log" 2>&1; then
    grep -E '^(spare_check: )?FAIL' "$logs/spares.log" || tail -n 5 "$logs/spares.log"
    give_up "the spare cells fail their check (log $logs/spares.log)"
    return
  fi
  names+=("spares.csv")
  sources+=("scripts/spare_check.py on $out/layout/final.def")

  # Hand off the build's spare table of the ECO'd top, which must list the same spares
  # Its title names the ECO's DEF, where the check above names sign-off's copy, so it is left out.
  if [[ $level == eco ]]; then
    grep -m 1 -E '^spare_check: [0-9]+ spares used' "$logs/spares.log"
    if ! cmp -s <(tail -n +2 "$staging/spares.csv") <(tail -n +2 "$spare_table"); then
      give_up "$spare_table differs from the spare table of $out/layout/final.def"
      return
    fi
    if ! grep -q ',yes$' "$spare_table"; then
      give_up "$spare_table marks no spare in use"
      return
    fi
    cp "$spare_table" "$staging/spares.csv"
    sources[-1]="$spare_table, as scripts/spare_check.py gives it on $out/layout/final.def"
  fi

  # Write the table of the changed masks, where only the metal and vias up to M4 may differ
  if [[ $level == eco ]]; then
    echo "handoff: eco masks against $base_gds"
    # The GDS merge writes the DEF's fence regions on 31/0, a layer that the kit leaves unnamed
    if ! "$PYTHON" scripts/mask_diff.py "$base_gds" "$gds" --top sic_top --allowed M1 M2 M3 M4 V1 V2 V3 \
      --name 31/0=REGIONS \
      --table "$staging/sic_top_masks.csv" > "$logs/masks.log" 2>&1; then
      grep -E '(not allowed|unknown layer)$|^mask_diff: FAIL' "$logs/masks.log" || tail -n 5 "$logs/masks.log"
      give_up "the masks fail their comparison with the 1.3 top's (log $logs/masks.log)"
      return
    fi
    grep -E '^mask_diff: PASS' "$logs/masks.log"
    names+=("sic_top_masks.csv")
    sources+=("scripts/mask_diff.py on $base_gds and $gds")
  fi

  # Write both modes' SDC with the port references resolved
  for mode in func shift; do
    echo "handoff: $level $mode SDC from $CONSTRAINTS/$design.$mode.sdc"
    if ! STEP=sdc LEVEL=$check_level MODE=$mode ODB="$out/layout/final.odb" PARASITICS="$out/parasitics" NODE_VIEWS="$NODE_VIEWS" \
      CONSTRAINTS="$CONSTRAINTS" SIGNOFF_TIMING="$out/timing" OUTPUT="$staging/$design.$mode.sdc" WORK="$logs" \
      "${openroad_session[@]}" scripts/handoff_check.tcl > "$logs/sdc_$mode.log" 2>&1; then
      tail -n 5 "$logs/sdc_$mode.log"
      give_up "the $mode SDC was not written (log $logs/sdc_$mode.log)"
      return
    fi
    names+=("$design.$mode.sdc")
    sources+=("$CONSTRAINTS/$design.$mode.sdc, resolved on $out/layout/final.odb")
  done

  # Allow the read-back as much as the SDC's reference registers stand apart from sign-off's, and 1 ps
  local tolerance
  tolerance=$(grep -hoE 'references up to [0-9.]+ ps' "$logs"/sdc_func.log "$logs"/sdc_shift.log \
    | awk '{ if ($4 > most) most = $4 } END { printf "%.1f", most + 1.0 }')

  # Write the skew schedule of the node or the 1.3 top
  if [[ $level != eco ]]; then
    echo "handoff: $level skew schedule"
    if ! LEVEL=$level NODE_OUT="$NODE_OUT" TOP_OUT="$TOP_OUT" NODE_VIEWS="$NODE_VIEWS" CONSTRAINTS="$CONSTRAINTS" \
      OUTPUT="$staging/${design}_skew_schedule.rst" WORK="$logs/skew_schedule" RUN="$RUN" \
      "${sta_session[@]}" scripts/skew_schedule.tcl > "$logs/skew_schedule.log" 2>&1; then
      tail -n 5 "$logs/skew_schedule.log"
      give_up "no skew schedule (log $logs/skew_schedule.log)"
      return
    fi
    names+=("${design}_skew_schedule.rst")
    sources+=("scripts/skew_schedule.tcl on $out")
  fi

  # Read the views back in plain OpenSTA, against sign-off's figures
  echo "handoff: $level read back in plain OpenSTA"
  echo "handoff: $level figures held to sign-off's within $tolerance ps"
  STEP=check LEVEL=$check_level FOLDER="$staging" NODE_VIEWS="$NODE_VIEWS" EXPECTED="$expected" TOLERANCE="$tolerance" WORK="$logs" \
    "${sta_session[@]}" scripts/handoff_check.tcl > "$logs/check.log" 2>&1
  local check_status=$?
  grep -E '^handoff_check: (worst|PASS|FAIL)' "$logs/check.log"
  if (( check_status )) || ! grep -q "^handoff_check: PASS $design read back" "$logs/check.log"; then
    give_up "the views do not read back (log $logs/check.log)"
    return
  fi

  # Note what rests on the memories' typical-only Liberty
  local reach memory_note
  reach=$(grep -m 1 -oE 'memories: [0-9]+ instances, [0-9]+ ports reach them' "$logs/check.log")
  if [[ $reach =~ ' 0 ports' ]]; then
    memory_note="no port arc starts or ends at a memory"
  else
    memory_note="estimate, its arcs rest on the memories' typical-only Liberty ($reach)"
  fi

  # Write the manifest
  local revision changes
  revision=$(git rev-parse --short HEAD 2>/dev/null || echo "unknown")
  changes=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
  (( changes )) && revision="$revision with local changes ($changes files)"
  {
    if [[ $level == eco ]]; then
      echo "# $design hand-off after the metal-only ECO of the released 1.3 top, written by scripts/handoff.sh"
    else
      echo "# $design hand-off, written by scripts/handoff.sh"
    fi
    echo "# commit $revision, run ${RUN:-not named (set RUN)}"
    echo "# sign-off verdict $verdict ($out/report.json)"
    echo "# check with: sha256sum -c MANIFEST.sha256"
    echo "#"
    for index in "${!names[@]}"; do
      local note=""
      case ${names[$index]} in
        *.gds) note=", the memories are empty cells (the kit has no layout for them)" ;;
        *.lib) note=", $memory_note" ;;
        *.sdc)
          mode=${names[$index]%.sdc}
          mode=${mode##*.}
          note=", port delays referred to one register at every corner ($(grep -hoE 'up to [0-9.]+ ps' "$logs/sdc_$mode.log")"
          note+=" from sign-off's choice), with 10% derates on the memories' typical-only Liberty" ;;
        *_skew_schedule.rst) note=", a slack marked estimate rests on the memories' typical-only Liberty" ;;
        spares.csv) [[ $level == eco ]] && note=", spares in use marked" ;;
        *_masks.csv) note=", only M1 to M4 and V1 to V3 may differ from the released 1.3 top's" ;;
      esac
      echo "# ${names[$index]} from ${sources[$index]}$note"
    done
    echo "#"
    echo "# Read back in one plain OpenSTA session per mode (slack in ps, sign-off's figure beside it). As at"
    echo "# sign-off, the kit's clock gates were read without the \"(ENA) + (!ENA * SE)\" condition on CLK to GCLK,"
    echo "# which otherwise stops the clock at every gate in shift mode:"
    grep -E '^handoff_check: worst ' "$logs/check.log" | sed 's/^handoff_check: worst /#   /'
    (cd "$staging" && sha256sum "${names[@]}")
  } > "$staging/MANIFEST.sha256"
  if ! (cd "$staging" && sha256sum --quiet -c MANIFEST.sha256); then
    give_up "the copies do not match the manifest"
    return
  fi
  rm -rf "$target"
  mv "$staging" "$target"
  echo "handoff: PASS $level, ${#names[@]} files in $target with MANIFEST.sha256"
}

for each in "${levels[@]}"; do
  handoff "$each"
done
exit $failed
