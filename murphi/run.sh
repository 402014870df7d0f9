#!/bin/sh
# Model check of the alignment buffer, or of the model files given
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/murphi
threads=4
limit=${MODEL_TIME_LIMIT:-300}

if [ $# -eq 0 ]; then
  set -- "$root/murphi/align_messages.m" "$root/murphi/align_pipeline.m"
fi

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "murphi: $tool not found" >&2
    exit 2
  fi
done

mkdir -p "$work" || exit 2
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$work/$name.log

  if [ ! -r "$model" ]; then
    echo "$name: FAIL, no such model"
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --output "$work/$name.c" "$model" > "$log" 2>&1; then
    echo "$name: FAIL, rumur could not translate the model (see $log)"
    status=1
    continue
  fi

  # -march=native is never used: gcc 12.2 miscompiles under it
  if ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL, the verifier did not compile (see $log)"
    status=1
    continue
  fi

  timeout "$limit" "$work/$name" >> "$log" 2>&1
  result=$?
  explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in \([0-9]*\)s\.$/\1 in \2 s/p' "$log" | tail -n 1)

  if [ "$result" -eq 124 ]; then
    echo "$name: FAIL, time-out after $limit s (see $log)"
    status=1
  elif [ "$result" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
    echo "$name: PASS, $explored"
  else
    reason=$(grep -A 2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')
    if [ -z "$reason" ]; then
      reason=$(sed -n 's/^[[:space:]]*\(liveness property .* violated\):$/\1/p' "$log" | head -n 1)
    fi
    echo "$name: FAIL, ${reason:-verifier exit $result}, $explored (see $log)"
    status=1
  fi
done

exit "$status"
