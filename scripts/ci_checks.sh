#!/usr/bin/env bash
# Sandhill-SIC checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."

# Checks of the sources at both levels
SOURCE_CHECKS="${SOURCE_CHECKS:-lock,design,bench,coverage,mutants}"

mkdir -p build/ci
failures=()
step() { echo; echo "== $* ($(date +%H:%M:%S))"; }
fail() { echo "CI: FAIL $1"; failures+=("$1"); }

# Place the node in the background while the quick checks run
step "start the node flow through global placement"
make node-place THREADS=4 > build/ci/node_place.log 2>&1 &
node_flow=$!

step "model tests"
set +e
python3 -m pytest tests/ -q -p no:cacheprovider
status=$?
set -e
[ $status -eq 0 ] || fail "pytest (exit $status)"

# Run both levels side by side, four cores each, beside the node flow
step "sign-off: $SOURCE_CHECKS at both levels"
for level in node top; do
  signoff run signoff/sic_$level.toml --only $SOURCE_CHECKS -j 4 --out build/ci/$level \
    > build/ci/sources_$level.log 2>&1 &
  eval "sources_$level=$!"
done

for level in node top; do
  pid_name="sources_$level"
  [ -n "${!pid_name}" ] || continue
  if wait "${!pid_name}"; then
    tail -n 12 build/ci/sources_$level.log
  else
    tail -n 40 build/ci/sources_$level.log
    fail "signoff $level sources"
  fi
done

step "wait for the node flow"
if wait $node_flow; then
  tail -n 20 build/ci/node_place.log
else
  tail -n 40 build/ci/node_place.log
  fail "make node-place"
fi

if [ -f build/sic_node/3_place.odb ]; then
  step "placed node: constraints, macros and supplies"
  python3 scripts/check_place.py --level node --log build/ci/check_place || fail "check_place node"

  step "placed node: floorplan and scan targets"
  python3 scripts/check_floorplan.py --level node || fail "check_floorplan node"

  step "node views and top synthesis"
  if make -j3 node-abstract THREADS=4 > build/ci/top_synth.log 2>&1 && make top-synth THREADS=4 >> build/ci/top_synth.log 2>&1; then
    tail -n 5 build/ci/top_synth.log
  else
    tail -n 40 build/ci/top_synth.log
    fail "make node-abstract top-synth"
  fi

  step "sign-off early: placed node"
  signoff run signoff/sic_node.toml --early build/sic_node/3_place.odb --out build/ci/node_early \
    || fail "signoff early node"
fi

if [ -f build/sic_top/synth.v ]; then
  step "sign-off early: synthesised top"
  signoff run signoff/sic_top.toml --early build/sic_top/synth.v --out build/ci/top_early \
    || fail "signoff early top"
fi

echo
if [ ${#failures[@]} -gt 0 ]; then
  printf 'CI: failed: %s\n' "${failures[@]}"
  exit 1
fi
echo "CI: all steps passed"
