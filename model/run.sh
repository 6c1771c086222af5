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

check() {
  name=$1
  source=$2

  # Deadlock shows as a failed liveness property, so the stuck-state check is off: a finished
  # run has no rule left to fire.
  rumur --deadlock-detection off --threads "$threads" --output "$build/$name.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  echo "== $name"
  start=$(date +%s)
  if ! timeout 300 "$build/$name" > "$build/$name.log" 2>&1; then
    status=1
  fi
  end=$(date +%s)
  grep -E "states|rules fired|error|Error|failed|passed|violated" "$build/$name.log" | tail -n 12
  echo "time: $((end - start)) s"
}

status=0
for model in "$@"; do
  name=$(basename "$model" .m)
  check "$name" "$model"

  # The core resets of link_reseq.m take the place of its link faults in a second run, cut to
  # stay inside five minutes. The link-fault rules name link 0, so they are deleted before the
  # links become a scalarset.
  if [ "$name" = link_reseq ]; then
    sed -e 's/^\( *LINK_FAULTS *: *\)true;/\1false;/' \
        -e 's/^\( *CORE_RESETS *: *\)false;/\1true;/' \
        -e 's/^\( *RESET_BOTH *: *\)true;/\1false;/' \
        -e 's/^\( *RESET_WINDOW *: *\)false;/\1true;/' \
        -e 's/^\( *LINKS_UP *: *\)false;/\1true;/' \
        -e 's/^\( *FLOWS *: *\)2;/\11;/' \
        -e 's/^\( *ACKIDS *: *\)4;/\13;/' \
        -e 's/^\( *PACKETS *: *\)3;/\12;/' \
        -e 's/^\( *HELD *: *\)2;/\11;/' \
        -e 's/^\( *CHANNEL *: *\)2;/\11;/' \
        -e 's/^\( *link_t *: *\)0\.\.LINKS-1;/\1scalarset(LINKS);/' \
        -e '/^-- LINK FAULTS$/,/^-- LINK ENABLE/{/^-- LINK ENABLE/!d;}' \
        "$model" > "$build/link_reseq_resets.m"

    # A setting that the edits miss would leave a different model to check.
    edits=$(diff "$model" "$build/link_reseq_resets.m" | grep -c '^>' || true)
    if [ "$edits" -ne 11 ] || grep -q 'ruleset l : 0\.\.0' "$build/link_reseq_resets.m"; then
      echo "== link_reseq_resets: $edits of 11 lines changed, or link-fault rules left in" >&2
      status=1
      continue
    fi

    check link_reseq_resets "$build/link_reseq_resets.m"
  fi
done

exit $status
