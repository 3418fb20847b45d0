#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Steps of continuous integration
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
JOBS=${CI_JOBS:-8}
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "    FAILED in $((SECONDS - start)) s, last lines of $CI_DIR/$name.log:"
    tail -25 "$CI_DIR/$name.log" | sed 's/^/    /'
  fi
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
# Sources, bench and mutants
# ----------------------------------------------------------------------------
step function-top signoff_step signoff/dem_top.toml $CI_DIR/function_top \
  --only lock,design,bench,mutants
step function-tile signoff_step signoff/dem_tile.toml $CI_DIR/function_tile \
  --only lock,design,bench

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
    --chains $TILE_RESULTS/dem_tile.chains
}
step_fails floorplan-bad-input bad_floorplan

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

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
