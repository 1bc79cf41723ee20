#!/usr/bin/env bash
# =============================================================================
# own_checks.sh : the project's own target checks on one run
# =============================================================================
#
# own_checks.sh RESULTS_DIR [REPORT]

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:?usage: own_checks.sh RESULTS_DIR [REPORT]}
results=$(cd "$results" 2> /dev/null && pwd) || { echo "no results folder $1"; exit 1; }
variant=$(basename "$results")
design_dir=${results#*/results/}
work=${results%/results/*}
logs=$work/logs/$design_dir
reports=$work/reports/$design_dir
report=${2:-$reports/own_checks.txt}
details=${report%.txt}.log
threads=${OWN_CHECKS_THREADS:-4}

mkdir -p "$(dirname "$report")" "$reports" || exit 1
: > "$report"
: > "$details"

# =============================================================================
# Verdicts
# =============================================================================
# Every key gets exactly one line. A key that its script did not print, or
# printed as a pass while the script failed, is written as a failure.
run_check() {
  local keys=$1
  shift
  local output status key line
  echo "=== $*" >> "$details"
  output=$("$@" 2>&1)
  status=$?
  echo "$output" >> "$details"
  for key in $keys; do
    line=$(grep -E "^CHECK $key (PASS|FAIL) " <<< "$output" | tail -1)
    if [[ -z $line ]]; then
      line="CHECK $key FAIL cannot run (exit $status, no verdict)"
    elif [[ $status -ne 0 && $line == "CHECK $key PASS "* ]]; then
      line="CHECK $key FAIL script exit $status after a pass"
    fi
    echo "$line" | tee -a "$report"
  done
}

latest() {
  local name
  for name in "$@"; do
    if [[ -f $results/$name ]]; then
      echo "$results/$name"
      return
    fi
  done
  echo "$results/$1"
}

openroad_py() {
  (cd "$root/scripts" && openroad -python -no_splash -exit "$@")
}

orfs_run() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$threads" \
    SDC_FILE="$root/constraints/sumbing_mc_func.sdc" "$@"
}

# =============================================================================
# Cells and outline, on the latest database
# =============================================================================
database=$(latest 6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb 2_floorplan.odb)

run_check slvt_share openroad_py check_slvt.py "$database"

run_check "utilization aspect" openroad_py check_floorplan.py "$database" --only outline \
  --synth "$results/1_synth.odb" --netlist "$results/1_2_yosys.v" --config "$root/flow/config.mk"

# Spare cells, less those that a metal-only ECO rewired
used=()
if [[ -f $reports/meco_spares.txt ]]; then
  used=(--used "$reports/meco_spares.txt")
fi
run_check "spare_cells spare_reach" openroad_py check_spares.py "$database" "${used[@]}"

# =============================================================================
# Routing
# =============================================================================
# The ECO revision is routed by one incremental stage, whose log holds both
# its global route and its detailed route.
grt_log=$logs/5_1_grt.log
route_log=$logs/5_2_route.log
if [[ -f $logs/5_2_eco_route.log ]]; then
  grt_log=$logs/5_2_eco_route.log
  route_log=$logs/5_2_eco_route.log
fi
if [[ -f $logs/5_2_meco_route.log ]]; then
  grt_log=$logs/5_2_meco_route.log
  route_log=$logs/5_2_meco_route.log
fi
run_check gr_overflow python3 "$root/scripts/check_global_route.py" "$grt_log"

# The repair stage routes again and writes the markers that remain.
markers=$reports/5_route_drc.rpt
if [[ -f $reports/5_route_eco_drc.rpt ]]; then
  markers=$reports/5_route_eco_drc.rpt
fi
if [[ -f $reports/5_route_meco_drc.rpt ]]; then
  markers=$reports/5_route_meco_drc.rpt
fi
run_check macro_pin_access openroad_py check_macro_access.py "$(latest 5_route.odb 6_final.odb)" \
  --drc "$markers" --log "$route_log"

run_check clock_layers openroad_py check_clock_layers.py "$(latest 6_final.odb 5_route.odb)"

# =============================================================================
# Clock tree, one session a corner
# =============================================================================
clock_database=$(latest 6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb)
spef=
if [[ $clock_database == */6_final.odb && -f $results/6_final.spef ]]; then
  spef=$results/6_final.spef
fi

clock_tree() {
  local pair name libs file
  local corners=()
  for pair in SS:WC FF:BC; do
    name=${pair%:*}
    libs=${pair#*:}
    file=$reports/own_clock_arrivals_$name.tsv
    rm -f "$file"
    ARRIVALS_ODB=$clock_database ARRIVALS_OUT=$file ARRIVALS_SPEF=$spef \
      ARRIVALS_SDC=$root/constraints/sumbing_mc_func.sdc \
      orfs_run CORNERS= CORNER="$libs" run RUN_SCRIPT="$root/scripts/clock_arrivals.tcl" \
      RUN_LOG_NAME_STEM="own_clock_arrivals_$name" > /dev/null 2>&1 \
      || echo "clock_arrivals.tcl failed at $name, see $logs/own_clock_arrivals_$name.log"
    corners+=(--corner "$name=$file")
  done
  python3 "$root/scripts/check_clock_tree.py" "${corners[@]}" --report "$reports/own_clock_tree.txt"
}

run_check "insertion skew" clock_tree

# =============================================================================
# Summary
# =============================================================================
failed=$(grep -c " FAIL " "$report")
echo "own checks: $failed failed, verdicts in $report, details in $details"
[[ $failed -eq 0 ]]
