#!/bin/sh
# Usage: model/run.sh [model ...]   (default: every .m file in model/)
set -e

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$build"

if [ $# -eq 0 ]; then
  set -- "$here"/*.m
fi

# A run given an expected assertion passes only when it stops on that assertion. No error, a
# different error or a time-out fails it.
check() {
  name=$1
  source=$2
  expect=$3

  # Deadlock shows as a failed liveness property, so the stuck-state check is off: a finished
  # run has no rule left to fire.
  rumur --deadlock-detection off --threads "$threads" --output "$build/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "== $name"
  start=$(date +%s)
  result=0
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || result=$?
  end=$(date +%s)
  grep -E "states,|error|Error|failed|passed|violated" "$build/$name.log" | grep -v "explored" | tail -n 12
  echo "time: $((end - start)) s"

  if [ -z "$expect" ]; then
    if [ "$result" -ne 0 ]; then
      echo "== $name: failed (exit $result)" >&2
      status=1
    fi
  elif [ "$result" -ne 1 ] || ! grep -q "Assertion failed: .*$expect" "$build/$name.log"; then
    echo "== $name: counterexample \"$expect\" not found (exit $result)" >&2
    status=1
  fi
}

# Copy of a model with some constants set. A constant that the model does not declare stops the
# script, so that a renamed setting cannot leave a different model to check.
derive() {
  source=$1
  target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    constant=${setting%%=*}
    if ! grep -q "^ *$constant *: *[^;]*;" "$target"; then
      echo "== $(basename "$target" .m): no constant $constant" >&2
      exit 1
    fi
    sed -i "s/^\( *$constant *: *\)[^;]*;/\1${setting#*=};/" "$target"
  done
}

late_request="request of a restart that this end has already ended"
early_release="store frees a packet whose end has not left"
wrong_data="packet taken in with data other than what was sent"

status=0
for model in "$@"; do
  name=$(basename "$model" .m)
  check "$name" "$model"
  if [ "$name" != link_reseq ]; then
    continue
  fi

  # EARLY ACCEPTANCE IN PLACE OF THE LINK FAULTS
  derive "$model" "$build/link_reseq_early.m" LINK_FAULTS=false EARLY_ACCEPT=true
  check link_reseq_early "$build/link_reseq_early.m"

  derive "$model" "$build/link_reseq_early_faults.m" EARLY_ACCEPT=true FAULTS=2 LINK_RESET_B=false \
    FLOWS=1
  check link_reseq_early_faults "$build/link_reseq_early_faults.m"

  derive "$model" "$build/link_reseq_early_1_3.m" LINK_FAULTS=false EARLY_ACCEPT=true \
    EARLY_RECOVERY=false
  check link_reseq_early_1_3 "$build/link_reseq_early_1_3.m" "$early_release"

  derive "$model" "$build/link_reseq_early_1_3_data.m" LINK_FAULTS=false EARLY_ACCEPT=true \
    EARLY_RECOVERY=false CHECK_RELEASE=false
  check link_reseq_early_1_3_data "$build/link_reseq_early_1_3_data.m" "$wrong_data"

  # The core resets of link_reseq.m take the place of its link faults in further runs, cut to
  # stay inside five minutes. The link-fault rules name link 0, so they are deleted before the
  # links become a scalarset.
  cut=$build/link_reseq_cut.m
  derive "$model" "$cut" LINK_FAULTS=false CORE_RESETS=true RESET_BOTH=false RESET_WINDOW=true \
    LINKS_UP=true FLOWS=1 ACKIDS=3 PACKETS=2 HELD=1 CHANNEL=1 'link_t=scalarset(LINKS)'
  sed -i '/^-- LINK FAULTS$/,/^-- LINK ENABLE/{/^-- LINK ENABLE/!d;}' "$cut"
  if grep -q 'ruleset l : 0\.\.0' "$cut" || ! grep -q '^-- LINK ENABLE' "$cut"; then
    echo "== link_reseq_cut: link-fault rules left in, or too much deleted" >&2
    status=1
    continue
  fi

  # RESETS AT EITHER END
  derive "$cut" "$build/link_reseq_resets_a.m" RESET_B=false
  check link_reseq_resets_a "$build/link_reseq_resets_a.m"

  derive "$cut" "$build/link_reseq_resets_b.m" RESET_A=false
  check link_reseq_resets_b "$build/link_reseq_resets_b.m"

  derive "$cut" "$build/link_reseq_any_request.m" REQUEST_GUARD=false
  check link_reseq_any_request "$build/link_reseq_any_request.m" "$late_request"

  # LINK ENABLED LATE AT ONE END
  derive "$cut" "$build/link_reseq_late_1_1.m" FINISH_COMMAND=false LATE_LINK=true
  check link_reseq_late_1_1 "$build/link_reseq_late_1_1.m" "$late_request"

  derive "$cut" "$build/link_reseq_late_a.m" LATE_LINK=true RESET_B=false
  check link_reseq_late_a "$build/link_reseq_late_a.m"

  derive "$cut" "$build/link_reseq_late_b.m" LATE_LINK=true RESET_A=false PACKETS=1
  check link_reseq_late_b "$build/link_reseq_late_b.m"

  # SECOND RESET OF THE INITIATOR
  derive "$cut" "$build/link_reseq_second_1_1.m" FINISH_COMMAND=false SECOND_RESET=true PACKETS=1
  check link_reseq_second_1_1 "$build/link_reseq_second_1_1.m" "$late_request"

  derive "$cut" "$build/link_reseq_second.m" SECOND_RESET=true RESET_B=false PACKETS=1 \
    CHECK_LIVENESS=false
  check link_reseq_second "$build/link_reseq_second.m"

  # RESET OF BOTH ENDS
  derive "$cut" "$build/link_reseq_both.m" RESET_BOTH=true LINKS=1 CHANNEL=2 FINISH_FAULTS=true
  check link_reseq_both "$build/link_reseq_both.m"

  # REVIEW CASE E12
  # Three links with fixed roles, so the links are no scalarset and the copy starts from the
  # whole model. No packet is stamped.
  e12=$build/link_reseq_e12_links.m
  derive "$model" "$e12" LINK_FAULTS=false CORE_RESETS=true RESET_A=false RESET_B=false \
    RESET_BOTH=true LINKS_UP=true FLOWS=1 ACKIDS=3 PACKETS=1 HELD=1 CHANNEL=1 LINKS=3 \
    TRAFFIC=false E12_LINKS=true

  derive "$e12" "$build/link_reseq_e12.m"
  check link_reseq_e12 "$build/link_reseq_e12.m"

  derive "$e12" "$build/link_reseq_e12_1_3.m" REQUEST_AGAIN=false
  check link_reseq_e12_1_3 "$build/link_reseq_e12_1_3.m" "$late_request"
done

exit $status
