#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=4
limit=300

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$work"

# FAULTS: model, FAULT value, message the checker must stop on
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
EOF
)

# Build and run one variant, leaving status and result
check() {
  local model=$1 fault=$2
  local name=$model
  if [ "$fault" != 0 ]; then
    name=${model}_fault$fault
  fi
  sed "s/^  FAULT: 0; /  FAULT: $fault; /" "$here/$model.m" > "$work/$name.m"
  if ! grep -q "^  FAULT: $fault; " "$work/$name.m"; then
    echo "FAIL $name: no FAULT constant to set"
    exit 1
  fi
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
  while read -r model fault message; do
    check "$model" "$fault"
    if [ "$status" = 1 ] && grep -qF "$message" "$work/$model"_fault"$fault.log"; then
      steps=$(grep -cE '^Rule .* fired' "$work/$model"_fault"$fault.log" || true)
      echo "caught $model fault $fault after $steps steps: $message ($result)"
      passed=$((passed + 1))
    else
      echo "FAIL $model fault $fault not caught as expected (exit $status), see $work/$model"_fault"$fault.log"
      failed=$((failed + 1))
    fi
  done <<< "$faults"
else
  for model in replay claim; do
    check "$model" 0
    if [ "$status" = 0 ] && grep -q 'No error found' "$work/$model.log"; then
      echo "pass $model: $result"
      passed=$((passed + 1))
    elif [ "$status" = 124 ]; then
      echo "FAIL $model: ran past $limit s"
      failed=$((failed + 1))
    else
      echo "FAIL $model (exit $status), see $work/$model.log"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
