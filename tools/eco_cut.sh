#!/bin/bash
# Usage: tools/eco_cut.sh OLD.v NEW.v OUT_DIR LIBERTY..
# Rounds of the cut difference and the equivalence checker. Each round's ECO netlist is proved
# against the new synthesis register by register, with scan held off and the scan outputs left
# out, and with every functional cut as an output port on both sides. Points that the checker
# finds different take their new logic in the next round, and cuts that it finds different are
# rebuilt behind them.
set -u
old=$1
new=$2
out=$3
shift 3
libraries=("$@")
rounds=${ECO_ROUNDS:-12}
threads=${ECO_THREADS:-6}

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
  > "$out/check/job.yaml"

for round in $(seq 1 "$rounds"); do
  start=$SECONDS
  python3 eco/netlist_cut.py --old "$old" --new "$new" "${liberty_arguments[@]}" --points "$out/points.txt" \
    --skip-port 'scan_out*' --out "$out/changes.json" --list-out "$out/changes.txt" --netlist-out "$out/eco.v" \
    --proof-out "$out/proof.v" --reference-out "$out/reference.v" --plain-out "$out/plain.v" > "$out/round$round.log" 2>&1 || {
    tail -n 5 "$out/round$round.log"; echo "eco_cut: FAIL in round $round"; exit 1; }
  sed "s/^/round $round: /" "$out/round$round.log"
  python3 tools/drop_port.py scan_out "$out/proof.v" "$out/check/in/eco.v"
  python3 tools/drop_port.py scan_out "$out/reference.v" "$out/check/in/new.v"

  # The checker refuses inputs behind a symbolic link, so it runs in the resolved folder.
  checked=$SECONDS
  (cd "$(readlink -f "$out/check")" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  status=$?
  cp "$out/check/eqcheck.log" "$out/eqcheck_round$round.log"
  cp "$out/check/report.json" "$out/report_round$round.json" 2>/dev/null
  grep -h "Verdict" "$out/check/eqcheck.log" | cut -c 1-300 | sed "s/^/round $round: /"
  echo "round $round: cut $((checked - start)) s, check $((SECONDS - checked)) s"
  if [ $status -eq 0 ]; then
    echo "round $round: the ECO netlist and every cut are equivalent to the new synthesis"
    break
  fi
  if [ $status -ne 1 ]; then
    echo "eco_cut: FAIL, round $round: the equivalence checker gave no answer (exit $status)"
    exit 1
  fi
  before=$(wc -l < "$out/points.txt")
  python3 tools/eco_points.py "$out/check/report.json" "$out/points.txt" || {
    echo "eco_cut: FAIL, round $round: the checker's report has no differing points"; exit 1; }
  after=$(wc -l < "$out/points.txt")
  cuts=$(grep -c "^eco2_cut_" "$out/points.txt")
  echo "round $round: not equivalent, $((after - before)) points and cuts more, $after in all ($cuts cuts)"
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
python3 tools/drop_port.py scan_out "$out/plain.v" "$out/check/in/eco.v"
python3 tools/drop_port.py scan_out "$new" "$out/check/in/new.v"
checked=$SECONDS
(cd "$(readlink -f "$out/check")" && eqcheck --config job.yaml > eqcheck.log 2>&1)
status=$?
cp "$out/check/eqcheck.log" "$out/eqcheck_closing.log"
grep -h "Verdict" "$out/check/eqcheck.log" | cut -c 1-300 | sed "s/^/closing: /"
echo "closing: check $((SECONDS - checked)) s"
if [ $status -ne 0 ]; then
  echo "eco_cut: FAIL, the ECO netlist without the cut ports is not proved (exit $status)"
  exit 1
fi
echo "eco_cut: PASS, round $round and the closing proof: the ECO netlist is equivalent to the new synthesis"
