#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=4
mkdir -p "$build"
build=$(cd "$build" && pwd)

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install rumur)" >&2
  exit 1
fi

# check NAME SOURCE [SED-EXPRESSION]
check() {
  local name=$1 source=$2 edit=${3:-}
  local model=$build/$name.m
  if [ -n "$edit" ]; then
    sed -e "$edit" "$source" > "$model"
    if cmp -s "$source" "$model"; then
      echo "$name: configuration edit matched nothing" >&2
      return 1
    fi
  else
    cp "$source" "$model"
  fi

  rumur --threads "$threads" --pack-state off -o "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start end status=0
  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  end=$(date +%s)

  local explored
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$build/$name.log" | tail -1 || true)
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL (exit $status, ${explored:-no summary}), see $build/$name.log"
    return 1
  fi
  echo "$name: pass, $explored, $((end - start)) s wall"
}

failed=0
check arbiter "$here/arbiter.m" || failed=1
check arbiter_deep "$here/arbiter.m" \
  's/^  HALF: 3; /  HALF: 8; /; s/^  WORD_CLASSES: 4; /  WORD_CLASSES: 2; /; s/^  DEEPEST_FILL: 2; /  DEEPEST_FILL: 3; /
   /^cover "finished half waits/,/;$/d' || failed=1
check token_order "$here/token_order.m" || failed=1
exit $failed
