#!/bin/bash
# Usage: tools/eco_cut.sh OLD.v NEW.v OUT_DIR LIBERTY..
# Rounds of the cut difference and the equivalence checker, register by register, with scan held
# off and the scan outputs left out. Each round first screens the candidate cuts: every net of
# the new logic that has an old net of the same simulated function is an output port on both
# netlists, and one sweep of the checker lists the ports and points that differ. The ECO netlist
# is then cut at the ports that held and proved against the new synthesis, with the cuts it
# uses as ports once more. Points and cuts that this proof finds different go into the next round.
# With ECO_SUBSTITUTE=1 round 2 first takes the refuted cuts as substitutions (eco/netlist_cut.py),
# and sweeps of the old netlist with them against the new synthesis drop those that change other
# points. The points of the last sweep then replace the named points.
set -u
old=$1
new=$2
out=$3
shift 3
libraries=("$@")
rounds=${ECO_ROUNDS:-12}
threads=${ECO_THREADS:-6}
substitute=${ECO_SUBSTITUTE:-0}
trials=${ECO_TRIALS:-8}
substitution_arguments=()

rm -rf "$out" && mkdir -p "$out/check/in"
: > "$out/points.txt"
status=1
liberty_arguments=()
quoted=()
for library in "${libraries[@]}"; do
  liberty_arguments+=(--liberty "$library")
  quoted+=("'$library'")
done
printf '%s\n' \
  "input_paths: ['in/eco.v', 'in/new.v']" \
  "verilog_design1_top: 'srio_trunk'" \
  "verilog_design2_top: 'srio_trunk'" \
  "liberty_files: [$(IFS=,; echo "${quoted[*]}")]" \
  "registers: paired" \
  "cloned_gates: allow" \
  "clock: ['clk', 'axi_clk']" \
  "constants: {scan_en: 0}" \
  "ignored_cells: ['sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_antennanp']" \
  "threads: $threads" \
  "budget_wall_s: 1800" \
  "max_reported_differences: 100000" \
  "report_json: 'report.json'" \
  > "$out/check/proof.yaml"
cp "$out/check/proof.yaml" "$out/check/sweep.yaml"
echo "search: points" >> "$out/check/sweep.yaml"

# The checker refuses inputs behind a symbolic link, so it runs in the resolved folder.
check() {
  python3 tools/drop_port.py scan_out "$2" "$out/check/in/eco.v"
  python3 tools/drop_port.py scan_out "$3" "$out/check/in/new.v"
  rm -f "$out/check/report.json"
  (cd "$(readlink -f "$out/check")" && eqcheck --config "$1.yaml" > eqcheck.log 2>&1)
  status=$?
  cp "$out/check/eqcheck.log" "$out/eqcheck_$4.log"
  cp "$out/check/report.json" "$out/report_$4.json" 2>/dev/null
  grep -h "Verdict" "$out/check/eqcheck.log" | cut -c 1-300 | sed "s/^/$4: /"
}

# Points and cuts of a report go into the list; a report that names none fails.
take_points() {
  before=$(wc -l < "$out/points.txt")
  python3 tools/eco2_points.py "$out/check/report.json" "$out/points.txt" || {
    echo "eco_cut: FAIL, $1: the checker's report names no differing point"; exit 1; }
  after=$(wc -l < "$out/points.txt")
  cuts=$(grep -c "^eco2_cut_" "$out/points.txt")
  echo "$1: $((after - before)) points and cuts more, $after in all ($cuts cuts refuted)"
}

for round in $(seq 1 "$rounds"); do
  # SUBSTITUTIONS
  if [ "$substitute" = 1 ] && [ "$round" -eq 2 ]; then
    start=$SECONDS
    python3 eco/netlist_cut.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
      --skip-port 'scan_out*' --propose-out "$out/substitutions.txt" > "$out/propose.log" 2>&1 || {
      tail -n 5 "$out/propose.log"; echo "eco_cut: FAIL in the substitutions"; exit 1; }
    sed "s/^/substitutions: /" "$out/propose.log"
    trial_arguments=()
    for trial in $(seq 1 "$trials"); do
      python3 eco/netlist_cut.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
        --skip-port 'scan_out*' --substitutions "$out/substitutions.txt" "${trial_arguments[@]}" \
        --trial-out "$out/trial.v" > "$out/trial$trial.log" 2>&1 || {
        tail -n 5 "$out/trial$trial.log"; echo "eco_cut: FAIL in trial $trial"; exit 1; }
      sed "s/^/trial $trial: /" "$out/trial$trial.log"
      if [ "$trial" -gt 1 ] && grep -q "'dropped': 0" "$out/trial$trial.log"; then
        break
      fi
      check sweep "$out/trial.v" "$new" "trial$trial"
      : > "$out/trial_points.txt"
      if [ $status -eq 2 ]; then
        python3 tools/eco2_points.py "$out/check/report.json" "$out/trial_points.txt" || {
          echo "eco_cut: FAIL, trial $trial: the checker's report names no differing point"; exit 1; }
      elif [ $status -ne 0 ]; then
        echo "eco_cut: FAIL, trial $trial: the checker gave no list of points (exit $status)"
        exit 1
      fi
      echo "trial $trial: $(wc -l < "$out/trial_points.txt") points differ"
      trial_arguments=(--trial-points "$out/trial_points.txt")
    done
    { grep "^eco2_cut_" "$out/points.txt"; cat "$out/trial_points.txt"; } | sort -u > "$out/points_trial.txt"
    mv "$out/points_trial.txt" "$out/points.txt"
    substitution_arguments=(--substitutions "$out/substitutions.txt")
    echo "substitutions: $(wc -l < "$out/substitutions.txt") taken, $((SECONDS - start)) s"
  fi

  # SCREEN
  start=$SECONDS
  python3 eco/netlist_cut.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
    --skip-port 'scan_out*' "${substitution_arguments[@]}" --screen-old "$out/screen_old.v" --screen-new "$out/screen_new.v" \
    > "$out/screen$round.log" 2>&1 || { tail -n 5 "$out/screen$round.log"; echo "eco_cut: FAIL in screen $round"; exit 1; }
  sed "s/^/screen $round: /" "$out/screen$round.log"
  check sweep "$out/screen_old.v" "$out/screen_new.v" "screen$round"
  echo "screen $round: $((SECONDS - start)) s"
  if [ $status -eq 2 ]; then
    take_points "screen $round"
  elif [ $status -ne 0 ]; then
    echo "eco_cut: FAIL, screen $round: the checker gave no list of points (exit $status)"
    exit 1
  fi

  # CUT AND PROOF
  start=$SECONDS
  python3 eco/netlist_cut.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
    --skip-port 'scan_out*' "${substitution_arguments[@]}" --out "$out/changes.json" --list-out "$out/changes.txt" \
    --netlist-out "$out/eco.v" \
    --proof-out "$out/proof.v" --reference-out "$out/reference.v" --plain-out "$out/plain.v" \
    > "$out/round$round.log" 2>&1 || { tail -n 5 "$out/round$round.log"; echo "eco_cut: FAIL in round $round"; exit 1; }
  sed "s/^/round $round: /" "$out/round$round.log"
  check proof "$out/proof.v" "$out/reference.v" "round$round"
  echo "round $round: $((SECONDS - start)) s"
  if [ $status -eq 0 ]; then
    echo "round $round: the ECO netlist and every cut are equivalent to the new synthesis"
    break
  fi
  if [ $status -ne 1 ]; then
    echo "eco_cut: FAIL, round $round: the equivalence checker gave no answer (exit $status)"
    exit 1
  fi
  check sweep "$out/proof.v" "$out/reference.v" "sweep$round"
  take_points "round $round"
  if [ "$after" -eq "$before" ]; then
    echo "eco_cut: FAIL, round $round: points that already take their new logic still differ"
    exit 1
  fi
done
if [ $status -ne 0 ]; then
  echo "eco_cut: FAIL, no proof after $rounds rounds"
  exit 1
fi

# CLOSING PROOF
# The ECO netlist once more, without the cut ports, against the new synthesis as it was written.
start=$SECONDS
check proof "$out/plain.v" "$new" closing
echo "closing: $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "eco_cut: FAIL, the ECO netlist without the cut ports is not proved (exit $status)"
  exit 1
fi
echo "eco_cut: PASS, round $round and the closing proof: the ECO netlist is equivalent to the new synthesis"
