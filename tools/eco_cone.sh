#!/bin/bash
# Usage: tools/eco_cone.sh OLD.v NEW.v OUT_DIR LIBERTY..
# Rounds of the cone difference and the equivalence checker: each round's ECO netlist (the
# release's final netlist with the change) is proved against the patched synthesis register by
# register, with scan held off and the scan outputs left out, and the points that the checker
# finds different take their new cones in the next round.
set -u
old=$1
new=$2
out=$3
shift 3
libraries=("$@")
rounds=${ECO_ROUNDS:-12}
threads=${ECO_THREADS:-8}

rm -rf "$out" && mkdir -p "$out/check/in"
: > "$out/points.txt"
liberty_arguments=()
quoted=()
for library in "${libraries[@]}"; do
  liberty_arguments+=(--liberty "$library")
  quoted+=("'$library'")
done
python3 tools/drop_port.py scan_out "$new" "$out/check/in/new.v"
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
  > "$out/check/job.yaml"

for round in $(seq 1 "$rounds"); do
  python3 eco/netlist_cone.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
    --skip-port 'scan_out*' --out "$out/changes.json" --netlist-out "$out/eco.v" --proof-out "$out/proof.v" > "$out/round$round.log" 2>&1 || {
    tail -n 5 "$out/round$round.log"; echo "eco_cone: FAIL in round $round"; exit 1; }
  sed "s/^/round $round: /" "$out/round$round.log"
  python3 tools/drop_port.py scan_out "$out/proof.v" "$out/check/in/eco.v"

  # The checker refuses inputs behind a symbolic link, so it runs in the resolved folder.
  (cd "$(readlink -f "$out/check")" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  status=$?
  cp "$out/check/eqcheck.log" "$out/eqcheck_round$round.log"
  if [ $status -eq 0 ]; then
    echo "eco_cone: PASS, round $round: the ECO netlist is equivalent to the patched synthesis"
    exit 0
  fi
  if [ $status -ne 1 ]; then
    grep -h "Verdict" "$out/check/eqcheck.log"
    echo "eco_cone: FAIL, round $round: the equivalence checker gave no answer (exit $status)"
    exit 1
  fi
  before=$(wc -l < "$out/points.txt")
  python3 tools/eco_points.py "$out/check/report.json" "$out/points.txt" || {
    echo "eco_cone: FAIL, round $round: the checker's report has no differing points"; exit 1; }
  after=$(wc -l < "$out/points.txt")
  echo "round $round: not equivalent, $((after - before)) points more, $after in all"
  if [ "$after" -eq "$before" ]; then
    echo "eco_cone: FAIL, round $round: points that already take their new cones still differ"
    exit 1
  fi
done
echo "eco_cone: FAIL, no proof after $rounds rounds"
exit 1
