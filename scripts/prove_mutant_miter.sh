#!/bin/bash
# Exit 0 only for a finished proof that the mutated unit matches the original at every output.
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 CASE [WORK]" >&2
  echo "  CASE names tests/formal/CASE.edits and the run that takes it: mutant_103, control_103," >&2
  echo "  reads_16, sent_16, mutant_16, control_16, mutant_16_r13 (release 1.3 line numbers)," >&2
  echo "  and the bounded runs mutant_16_bmc and sent_16_bmc" >&2
  echo "  SOURCES selects the RTL folder (release 1.3 unless given, build/srio_trunk_release14/src/rtl for 1.4)" >&2
  exit 2
fi
case_name=$1
root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/tests/formal
sources=${SOURCES:-$root/build/srio_trunk_lp/src/rtl}
work=${2:-$root/build/formal/$case_name}

# CASES
case $case_name in
  mutant_103|control_103) miter=mutant_103.sby; target=trk_line_assembler.sv ;;
  reads_16)               miter=reads_16.sby;   target=srio_trunk.sv ;;
  sent_16)                miter=sent_16.sby;    target=srio_trunk.sv ;;
  mutant_16|control_16|mutant_16_r13) miter=mutant_16.sby; target=srio_trunk.sv ;;
  mutant_16_bmc)          miter=mutant_16_bmc.sby; target=srio_trunk.sv ;;
  sent_16_bmc)            miter=sent_16_bmc.sby;   target=srio_trunk.sv ;;
  *)
    echo "prove_mutant_miter: FAIL, unknown case $case_name" >&2
    exit 2
    ;;
esac
edits=$formal/${case_name%_bmc}.edits
for needed in "$edits" "$formal/$miter" "$sources/$target"; do
  if [ ! -f "$needed" ]; then
    echo "prove_mutant_miter: FAIL, $needed is missing" >&2
    exit 2
  fi
done

# SOURCES
rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"
cp "$sources"/*.sv "$work/gold/"
cp "$sources"/*.sv "$work/mutant/"
cp "$formal"/*.sv "$formal"/*.py "$formal/$miter" "$work/"
(cd "$sources" && sha256sum *.sv) > "$work/sources.sha256"
echo "$sources" > "$work/sources.path"

# Release 1.4 adds ports to the distributor and the transmitter.
if grep -q "ev_drop" "$sources/trk_distributor.sv"; then
  echo '`define RELEASE_14' > "$work/release.svh"
else
  : > "$work/release.svh"
fi

# MUTATION
# Each line of the edits file is LINE, OLD and NEW separated by tabs, where \n in NEW starts a
# new line. Every OLD must match exactly once on its line of the original, and the edits are made
# from the bottom up so that the line numbers stay valid.
original=$work/gold/$target
mutated=$work/mutant/$target
while IFS=$'\t' read -r line old new; do
  count=$(sed -n "${line}p" "$original" | grep -oF -- "$old" | wc -l)
  if [ "$count" -ne 1 ]; then
    echo "prove_mutant_miter: FAIL, '$old' found $count times on line $line of $target" >&2
    exit 2
  fi
done < "$edits"
sort -t$'\t' -k1,1nr "$edits" | while IFS=$'\t' read -r line old new; do
  OLD=$old NEW=${new//\\n/$'\n'} LINE=$line perl -i -pe 'if ($. == $ENV{LINE}) { s/\Q$ENV{OLD}\E/$ENV{NEW}/ }' "$mutated"
done
# reads_16 and sent_16 are properties of the original design and take no edit.
if diff "$original" "$mutated" > "$work/mutation.diff" && [ -s "$edits" ]; then
  echo "prove_mutant_miter: FAIL, the edits changed nothing" >&2
  exit 2
fi
cat "$work/mutation.diff"

# The units that hold the egress register include the top's own statements for it.
for design in gold mutant; do
  sed -n '/EGRESS CROSS-DIE REGISTER/,/RETRANSMIT STORE/p' "$work/$design/srio_trunk.sv" | sed '$d' \
    > "$work/$design/egress_register.svh"
  if ! grep -q "egress_valid *<=" "$work/$design/egress_register.svh"; then
    echo "prove_mutant_miter: FAIL, no egress register in $design/srio_trunk.sv" >&2
    exit 2
  fi
done

# PROOF
# One solver thread. TMPDIR is kept short because the abc step can hang on a long one.
export TMPDIR=/tmp
start=$(date +%s)
(cd "$work" && sby -f -d proof "$miter" > proof.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(cut -d' ' -f1 "$work/proof/status" 2>/dev/null)
grep -E "summary|DONE|Assert failed|failed assertion|asserted in frame|Property proved" "$work/proof.log" | tail -n 8
# A bounded run that finds no difference proves nothing beyond its depth.
if grep -q "^mode bmc" "$work/$miter" && [ "$verdict" = "PASS" ]; then
  echo "prove_mutant_miter: FAIL, no proof for $case_name, no difference up to the bounded depth (${seconds} s)"
  exit 2
elif [ $status -eq 0 ] && [ "$verdict" = "PASS" ]; then
  echo "prove_mutant_miter: PASS, $case_name proved (${seconds} s)"
  exit 0
elif [ "$verdict" = "FAIL" ]; then
  echo "prove_mutant_miter: FAIL, $case_name differs, see $work/proof (${seconds} s)"
  exit 1
fi
echo "prove_mutant_miter: FAIL, no proof for $case_name (sby exit $status, status '${verdict:-none}', ${seconds} s)"
exit 2
