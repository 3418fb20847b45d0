#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Steps of continuous integration
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
# The function steps of both levels run in the background, the tile's on
# four cores. The top's keeps all cores but four: its mutant runs are the
# longest part of CI and come last.
CORES=$(nproc)
TOP_JOBS=${CI_TOP_JOBS:-$(( CORES > 8 ? CORES - 4 : 4 ))}
TILE_JOBS=${CI_TILE_JOBS:-4}
JOBS=${CI_JOBS:-4}
# The layout steps keep four threads beside the function steps.
export NUM_CORES=${CI_NUM_CORES:-4}
passed=0
failed=0
missed=()

# A step runs quietly, keeps its log and writes its outcome to a status
# file; report then prints and counts it. A step in the background is
# reported once it has ended.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    echo "passed in $((SECONDS - start)) s" > "$CI_DIR/$name.status"
  else
    echo "FAILED in $((SECONDS - start)) s" > "$CI_DIR/$name.status"
  fi
}

report() {
  local name=$1
  echo "=== $name"
  if [ -f "$CI_DIR/$name.status" ] && grep -q '^passed' "$CI_DIR/$name.status"; then
    passed=$((passed + 1))
    echo "    $(cat "$CI_DIR/$name.status")"
  else
    failed=$((failed + 1))
    missed+=("$name")
    if [ -f "$CI_DIR/$name.status" ]; then
      echo "    $(cat "$CI_DIR/$name.status"), last lines of $CI_DIR/$name.log:"
    else
      echo "    FAILED: the step ended without an outcome, last lines of $CI_DIR/$name.log:"
    fi
    tail -25 "$CI_DIR/$name.log" | sed 's/^/    /'
  fi
}

step() {
  rm -f "$CI_DIR/$1.status"
  run_step "$@"
  report "$1"
}

# A step that must fail, for a check written here
step_fails() {
  local name=$1
  shift
  echo "=== $name (must fail)"
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    failed=$((failed + 1))
    missed+=("$name")
    echo "    FAILED: the check passed a bad input"
  else
    passed=$((passed + 1))
    echo "    passed: the check refused the bad input"
  fi
}

signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$JOBS" --out "$out" "$@"
}

# ----------------------------------------------------------------------------
# Sources, bench, coverage and mutants
# ----------------------------------------------------------------------------
rm -f "$CI_DIR/function-top.status" "$CI_DIR/function-tile.status"
JOBS=$TOP_JOBS run_step function-top signoff_step signoff/dem_top.toml $CI_DIR/function_top \
  --only lock,design,bench,coverage,mutants &
function_top=$!

JOBS=$TILE_JOBS run_step function-tile signoff_step signoff/dem_tile.toml $CI_DIR/function_tile \
  --only lock,design,bench,coverage,mutants &
function_tile=$!

# ----------------------------------------------------------------------------
# Name of a hand-off run
# ----------------------------------------------------------------------------
# make signoff, handoff and pin-order-docs need no name on the command line
# in a git checkout: the run takes the commit's. An empty name is refused.
run_name_default() {
  local name
  name=$(make --no-print-directory -s run-name) || return 1
  echo "run name: $name"
  [ -n "$name" ] && [ "$name" = "$(git describe --always --dirty --abbrev=7)" ]
}
step run-name run_name_default
step_fails run-name-empty make --no-print-directory -s run-name HANDOFF_RUN=

# ----------------------------------------------------------------------------
# AHB crossing against hresetn, and the slaves that it must refuse
# ----------------------------------------------------------------------------
step xing make --no-print-directory check-xing
step xing-bad-inputs make --no-print-directory check-xing-negative

# ----------------------------------------------------------------------------
# Tile through global placement
# ----------------------------------------------------------------------------
TILE_RESULTS=build/dem_tile/results/asap7/dem_tile/base
step layout-tile make --no-print-directory LEVEL=dem_tile global-place check
step equiv-tile make --no-print-directory LEVEL=dem_tile equiv EQUIV_STAGE=3_3_place_gp

# The floorplan check is shown a tile whose first sample pin sits on the
# east edge, and must refuse it.
bad_floorplan() {
  python3 tests/cases/move_pin.py $TILE_RESULTS/3_3_place_gp.def \
    $CI_DIR/bad_pins.def sample_code[0] east &&
  python3 tests/check_floorplan.py tile $CI_DIR/bad_pins.def flow/dem_tile/config.mk \
    /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    --chains $TILE_RESULTS/dem_tile.chains --spares $TILE_RESULTS/spares.csv
}
step_fails floorplan-bad-input bad_floorplan

# The outline is fixed at RTL freeze: a tile whose die is ten sites wider
# must be refused too.
bad_outline() {
  python3 tests/cases/move_die.py $TILE_RESULTS/3_3_place_gp.def $CI_DIR/bad_outline.def 0.54 &&
  python3 tests/check_floorplan.py tile $CI_DIR/bad_outline.def flow/dem_tile/config.mk \
    /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
    --chains $TILE_RESULTS/dem_tile.chains --spares $TILE_RESULTS/spares.csv
}
step_fails outline-bad-input bad_outline

# The layout check is shown the tile's spare list without one spare flop,
# which is then no longer exempt. It must refuse that flop by name as left
# out of the chains: a refusal for another reason alone does not count.
bad_spare_list() {
  python3 tests/cases/drop_spare_row.py $TILE_RESULTS/spares.csv \
    $CI_DIR/bad_spares.csv spare_g00_sdfh || return 0
  make --no-print-directory LEVEL=dem_tile check CHECK_SPARES=$CI_DIR/bad_spares.csv \
    CHECK_LOG=$CI_DIR/bad_spares_check.log
  local status=$?
  grep -A1 '^FAIL  scan cells left out' $CI_DIR/bad_spares_check.log | grep -qx ' *spare_g00_sdfh' || return 0
  return $status
}
step_fails spare-list-bad-input bad_spare_list

# The spare check passes the placed tile, and must refuse it with one group
# of spares removed. Only a miss (exit 1) counts, not a check that cannot run.
step spares-tile python3 tests/check_spares.py $TILE_RESULTS/3_3_place_gp.def \
  $TILE_RESULTS/spares.csv /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef

bad_spares() {
  python3 tests/cases/drop_spare_group.py $TILE_RESULTS/3_3_place_gp.def \
    $CI_DIR/bad_spares.def g12 || return 0
  python3 tests/check_spares.py $CI_DIR/bad_spares.def $TILE_RESULTS/spares.csv \
    /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef
  [ $? -ne 1 ]
}
step_fails spares-bad-input bad_spares

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------
step early-tile signoff_step signoff/dem_tile.toml $CI_DIR/early_tile \
  --early $TILE_RESULTS/3_3_place_gp.def

# The top is synthesized against the tile's views from its placement.
step views-tile make --no-print-directory LEVEL=dem_tile views VIEWS_STAGE=3_place \
  VIEWS_DIR=build/dem_tile/views
step synth-top make --no-print-directory LEVEL=dem_top synth
step early-top signoff_step signoff/dem_top.toml $CI_DIR/early_top \
  --early build/dem_top/results/asap7/dem_top/base/1_synth.v

wait $function_tile
report function-tile
wait $function_top
report function-top

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
