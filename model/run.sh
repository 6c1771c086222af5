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
empty_free_list="allocation from an empty free list"
in_buffer="gap release skips a packet already in the buffer"
late="good packet dropped as late"
behind_refused="forced release skips a packet held behind a refused one"
on_its_way="forced release skips a packet on its way"
long_wait="head waits longer than the wait limit"

status=0
for model in "$@"; do
  name=$(basename "$model" .m)
  check "$name" "$model"

  if [ "$name" = release_loop ]; then
    # RULES OF EARLIER RELEASES
    derive "$model" "$build/release_loop_no_aside.m" SET_ASIDE=false
    check release_loop_no_aside "$build/release_loop_no_aside.m" "$empty_free_list"

    # The refused tags of release 1.4 also keep a stall from forcing, so this copy passes.
    derive "$model" "$build/release_loop_no_hold.m" GAP_HOLDS=false
    check release_loop_no_hold "$build/release_loop_no_hold.m"

    derive "$model" "$build/release_loop_no_flops.m" GAP_CHECKS_EARLIER=false
    check release_loop_no_flops "$build/release_loop_no_flops.m" "$in_buffer"

    derive "$model" "$build/release_loop_short_seq.m" SEQS=4
    check release_loop_short_seq "$build/release_loop_short_seq.m" "$late"

    # PACKETS ON THEIR WAY AT EXPIRY
    # Without the assumption that the window covers the skew between links: old heads alone are
    # forced, so nothing on its way is skipped, and one window for every head skips it.
    derive "$model" "$build/release_loop_skew.m" SKEW_IN_WINDOW=false
    check release_loop_skew "$build/release_loop_skew.m"

    derive "$model" "$build/release_loop_skew_one_window.m" SKEW_IN_WINDOW=false OLD_HEADS=false \
      AGE_WHILE_RELEASING=false
    check release_loop_skew_one_window "$build/release_loop_skew_one_window.m" "$on_its_way"

    # WAIT OF A LOST PACKET'S SUCCESSOR
    # The limit is the longest wait under the present rule at this size without pauses, four
    # windows and two cycles. With pauses both rules reach 29 cycles, so pauses are left out.
    derive "$model" "$build/release_loop_wait.m" PAUSES=false WAIT_LIMIT=26
    check release_loop_wait "$build/release_loop_wait.m"

    # Normal releases of other flows restart the window under the rule before.
    derive "$build/release_loop_wait.m" "$build/release_loop_wait_1_4.m" AGE_WHILE_RELEASING=false
    check release_loop_wait_1_4 "$build/release_loop_wait_1_4.m" "$long_wait"

    # THREE LINKS
    # The smallest size at which review case M1 arises, cut to stay inside five minutes: one
    # descriptor per link, one-block packets, one reserved block per link and one shared, a second
    # packet waiting only at the far ends of links 0 and 1, and safety only. Pauses, fabric_out
    # stalls and the liveness property are left to the two-link runs. With every packet two lines
    # long the flows are alike, so they become a scalarset once the flow-0 test is taken out.
    three=$build/release_loop_three.m
    derive "$model" "$three" LINKS=3 PACKETS=6 SEQS=16 QUEUE=1 HEADS=1 RESERVE=1 SHARED=1 \
      MAX_BLOCKS=1 LONG_LINES=2 DEEP_LINKS=2 PAUSES=false STALLS=false CHECK_LIVENESS=false \
      'flow_t=scalarset(FLOWS)'
    sed -i 's/^    if f = 0 then$/    if false then/' "$three"
    if ! grep -q '^    if false then$' "$three"; then
      echo "== release_loop_three: flow-0 test left in" >&2
      status=1
      continue
    fi
    check release_loop_three "$three"

    # Two refusing links that no candidate leads both
    derive "$three" "$build/release_loop_three_split.m" SPLIT_ALLOWED=false
    check release_loop_three_split "$build/release_loop_three_split.m" "$behind_refused"

    # Review case M1 under the rule of release 1.4 as signed off
    derive "$three" "$build/release_loop_three_1_4.m" DEEP_LINKS=1 LEADS_FIRST=false \
      LATER_DROPS_TAG=false LEAD_REQUIRED=false AGE_WITHOUT_FORCE=false AGE_WHILE_RELEASING=false
    check release_loop_three_1_4 "$build/release_loop_three_1_4.m" "$behind_refused"

    # STALE TAGS AND REFUSING LINKS WITHOUT A LEAD
    # The three-link size without the shared block. The blocks that the egress reader holds then
    # leave other links short of room, which the tag cases need.
    tight=$build/release_loop_tight.m
    derive "$three" "$tight" SHARED=0
    check release_loop_tight "$tight"

    derive "$tight" "$build/release_loop_tight_tag.m" LATER_DROPS_TAG=false
    check release_loop_tight_tag "$build/release_loop_tight_tag.m" "$behind_refused"

    derive "$tight" "$build/release_loop_tight_unled.m" LEAD_REQUIRED=false
    check release_loop_tight_unled "$build/release_loop_tight_unled.m" "$behind_refused"

    # The gap rule of release 1.4 with M1 mended
    derive "$tight" "$build/release_loop_tight_no_mends.m" LATER_DROPS_TAG=false \
      LEAD_REQUIRED=false AGE_WITHOUT_FORCE=false AGE_WHILE_RELEASING=false
    check release_loop_tight_no_mends "$build/release_loop_tight_no_mends.m" "$behind_refused"

    # PREDECESSORS BEYOND THE HEAD FLOPS
    # Two descriptors per link with one head slot, so that a descriptor waits in the table behind
    # its link's head. Five packets, a second waiting packet at link 0's far end only, and the
    # liveness property.
    table=$build/release_loop_table.m
    derive "$three" "$table" PACKETS=5 QUEUE=2 DEEP_LINKS=1 CHECK_LIVENESS=true
    check release_loop_table "$table"

    derive "$table" "$build/release_loop_table_1_4.m" TABLE_BLOCKS=false
    check release_loop_table_1_4 "$build/release_loop_table_1_4.m" "$in_buffer"

    # A second waiting packet at every far end, which lets a stale tag stand in front of an
    # unsafe head's predecessor
    derive "$table" "$build/release_loop_table_deep.m" DEEP_LINKS=3
    check release_loop_table_deep "$build/release_loop_table_deep.m"

    # Six packets fit in five minutes only with a second waiting packet at link 0 alone and
    # without the liveness property.
    derive "$table" "$build/release_loop_table_six.m" PACKETS=6 DEEP_LINKS=1 CHECK_LIVENESS=false
    check release_loop_table_six "$build/release_loop_table_six.m"

    # READING OF THE TABLE FOR A HEAD THAT IS NOT SAFE
    # Two links with one head slot each, so that descriptors wait in the table, a reading longer
    # than half a window, and every head whose flow has a descriptor in the table taken as not
    # safe, the most that a stale bound can hold back. The wait limit is that of the wait copy,
    # which no head exceeds when the reading starts in the first waiting cycle. A reading that
    # starts only once the timer has expired keeps heads waiting up to 32 cycles.
    read=$build/release_loop_read.m
    derive "$model" "$read" HEADS=1 READ_CYCLES=4 WORST_BOUND=true
    check release_loop_read "$read"

    derive "$read" "$build/release_loop_read_wait.m" PAUSES=false WAIT_LIMIT=26 CHECK_LIVENESS=false
    check release_loop_read_wait "$build/release_loop_read_wait.m"

    derive "$build/release_loop_read_wait.m" "$build/release_loop_read_wait_1_4.m" READ_AT_EXPIRY=true
    check release_loop_read_wait_1_4 "$build/release_loop_read_wait_1_4.m" "$long_wait"
    continue
  fi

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
