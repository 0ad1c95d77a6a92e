#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=300

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$work"

# VARIANTS: name, model, constants it sets. claim leaves out the sync events
# and claim_near ctx_init, to stay within the limit; claim_step has one
# source in one bin and every event. claim_retry has one source in two bins
# and only releases and retries from the demodulator, with no tick in a
# detection's S2 cycle.
variants=$(cat <<'EOF'
replay replay
claim claim SYNCS=0
claim_near claim SENDERS=1 BIN_SPREAD=2 INITS=0
claim_step claim SENDERS=1
claim_retry claim SENDERS=1 BIN_SPREAD=2 INITS=0 SYNCS=0 ENDS=0 PAUSES=0 STEP_IN_S2=0
EOF
)

# COVERS that a variant cannot reach, each under its reason. rumur counts
# each cover never hit as an error, so such a variant passes with exactly
# these unhit.
unreached=$(cat <<'EOF'
# one bin a source and no sync events
claim near match chosen over a lower-numbered synced one
claim synced context joins a detection outside the near span
claim detection of a held frame claims a context of its own
claim synced context holds its score at a tick
# one source in one bin
claim_step near match chosen over a lower-numbered synced one
claim_step synced context joins a detection outside the near span
claim_step detection of a held frame claims a context of its own
claim_step detection lost with every context busy
EOF
)

# FAULTS: variant, FAULT value, message the checker must stop on
faults=$(cat <<'EOF'
replay 1 ring word read before it was written since reset
replay 2 ring word read before it was written since reset
replay 3 overrun flag differs from the margin rule
replay 4 ring word read before it was written since reset
replay 5 overrun flag differs from the margin rule
claim 1 S3 decides otherwise than the whole detection would
claim 2 S3 decides otherwise than the whole detection would
claim 3 S3 decides otherwise than the whole detection would
claim 4 ready only once the replay start is final and copied
claim 5 S3 decides otherwise than the whole detection would
claim 6 S3 decides otherwise than the whole detection would
claim_near 7 S3 decides otherwise than the whole detection would
claim_near 8 S3 decides otherwise than the whole detection would
claim 9 S3 decides otherwise than the whole detection would
claim_near 10 tags differ from taking every detection whole
claim_step 11 S3 decides otherwise than the whole detection would
claim_retry 20 S3 decides otherwise than the whole detection would
claim_retry 21 S3 decides otherwise than the whole detection would
EOF
)

# Build and run one variant, leaving status and result
check() {
  local variant=$1 fault=$2
  local name=$variant model constant value
  if [ "$fault" != 0 ]; then
    name=${variant}_fault$fault
  fi
  set -- $(grep "^$variant " <<< "$variants")
  model=$2
  shift 2
  sed "s/^  FAULT: 0; /  FAULT: $fault; /" "$here/$model.m" > "$work/$name.m"
  if ! grep -q "^  FAULT: $fault; " "$work/$name.m"; then
    echo "FAIL $name: no FAULT constant to set"
    exit 1
  fi
  for setting in "$@"; do
    constant=${setting%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [0-9]*; /  $constant: $value; /" "$work/$name.m"
    if ! grep -q "^  $constant: $value; " "$work/$name.m"; then
      echo "FAIL $name: no $constant constant to set"
      exit 1
    fi
  done
  rumur --quiet --threads "$threads" --output "$work/$name.c" "$work/$name.m"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  result=$(grep -E 'states, [0-9]+ rules fired' "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
}

passed=0
failed=0

if [ "${1:-}" = faults ]; then
  # one thread gives the same shortest trace on every run
  threads=1
  while read -r variant fault message; do
    check "$variant" "$fault"
    if [ "$status" = 1 ] && grep -qF "$message" "$work/$variant"_fault"$fault.log"; then
      steps=$(grep -cE '^Rule .* fired' "$work/$variant"_fault"$fault.log" || true)
      echo "caught $variant fault $fault after $steps steps: $message ($result)"
      passed=$((passed + 1))
    else
      echo "FAIL $variant fault $fault not caught as expected (exit $status), see $work/$variant"_fault"$fault.log"
      failed=$((failed + 1))
    fi
  done <<< "$faults"
else
  while read -r variant _; do
    check "$variant" 0
    expected=$(grep "^$variant " <<< "$unreached" | cut -d' ' -f2- | sort || true)
    unhit=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$work/$variant.log" | sort)
    errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$work/$variant.log")
    if [ "$status" = 0 ] && [ -z "$expected" ] && grep -q 'No error found' "$work/$variant.log"; then
      echo "pass $variant: $result"
      passed=$((passed + 1))
    elif [ "$status" = 1 ] && [ -n "$expected" ] && [ "$unhit" = "$expected" ] \
         && [ "$errors" = "$(wc -l <<< "$expected")" ]; then
      echo "pass $variant: $result, $errors cover(s) unreachable in this run"
      passed=$((passed + 1))
    elif [ "$status" = 124 ]; then
      echo "FAIL $variant: ran past $limit s"
      failed=$((failed + 1))
    else
      message=$(sed -n -e 's/^[[:space:]]*Assertion failed: .*: \(.*\)$/\1/p' \
                       -e 's/^[[:space:]]*invariant "\(.*\)" failed$/\1/p' "$work/$variant.log" | head -n 1)
      steps=$(grep -cE '^Rule .* fired' "$work/$variant.log" || true)
      echo "FAIL $variant (exit $status): ${message:-unhit covers differ from the list} after $steps steps ($result), see $work/$variant.log"
      failed=$((failed + 1))
    fi
  done <<< "$variants"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
