#!/usr/bin/env bash
# Builds and checks the Murphi models with rumur. Each model must pass as
# written, and each seeded fault must be caught.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="${MODEL_BUILD:-$here/../../build/models}"
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found (apt-get install rumur)" >&2
  exit 1
fi
cc="${CC:-cc}"

# check NAME SOURCE EXPECT: EXPECT is pass or fail
check() {
  local name="$1" source="$2" expect="$3" status=0
  rumur --quiet --deadlock-detection off --threads 4 --output "$out/$name.c" "$source"
  "$cc" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local start=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states="$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)"
  local reason
  reason="$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated' "$out/$name.log" | head -1 | sed 's/^[[:space:]]*//' || true)"

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: past five minutes"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL $name: no summary in $out/$name.log (exit $status)"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
      echo "FAIL $name: $reason ($states, ${seconds}s)"
      return 1
    fi
    echo "PASS $name: $states, ${seconds}s"
  else
    if [ "$status" -eq 0 ] || [ -z "$reason" ]; then
      echo "FAIL $name: seeded fault not caught ($states, ${seconds}s)"
      return 1
    fi
    echo "PASS $name caught: $reason ($states, ${seconds}s)"
  fi
}

# variant NAME SOURCE SED-EXPRESSION: writes the model with one constant changed
variant() {
  sed "$3" "$2" > "$out/$1.m"
  if cmp -s "$2" "$out/$1.m"; then
    echo "FAIL $1: '$3' changed nothing" >&2
    return 1
  fi
}

failed=0
passed=0
run() {
  if check "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

credit="$here/credit_link.m"
park="$here/park_pipeline.m"
rules="$here/park_rtl_rules.m"

run credit_link "$credit" pass
run park_pipeline "$park" pass
run park_rtl_rules "$rules" pass
variant park_rtl_rules_last_strip "$rules" 's/^  FIRST: 0;/  FIRST: 1;/'
run park_rtl_rules_last_strip "$out/park_rtl_rules_last_strip.m" pass
variant park_rtl_rules_no_wait "$rules" 's/^  WAIT: true;/  WAIT: false;/'
run park_rtl_rules_no_wait "$out/park_rtl_rules_no_wait.m" pass

variant credit_link_early_release "$credit" 's/^  FAULT: 0;/  FAULT: 1;/'
run credit_link_early_release "$out/credit_link_early_release.m" fail
variant credit_link_ports_before_tree "$credit" 's/^  FAULT: 0;/  FAULT: 2;/'
run credit_link_ports_before_tree "$out/credit_link_ports_before_tree.m" fail
variant credit_link_credit_in_reset "$credit" 's/^  FAULT: 0;/  FAULT: 3;/'
run credit_link_credit_in_reset "$out/credit_link_credit_in_reset.m" fail
variant park_pipeline_regions "$park" 's/^  FAULT: 0;/  FAULT: 1;/'
run park_pipeline_regions "$out/park_pipeline_regions.m" fail
variant park_pipeline_landing_bound "$park" 's/^  FAULT: 0;/  FAULT: 2;/'
run park_pipeline_landing_bound "$out/park_pipeline_landing_bound.m" fail
variant park_pipeline_short_priming "$park" 's/^  PRIME: 7;/  PRIME: 3;/'
run park_pipeline_short_priming "$out/park_pipeline_short_priming.m" fail

variant park_rtl_rules_unit_readers "$rules" 's/^  FAULT: 0;/  FAULT: 1;/'
run park_rtl_rules_unit_readers "$out/park_rtl_rules_unit_readers.m" fail
variant park_rtl_rules_busy_claim "$rules" 's/^  FAULT: 0;/  FAULT: 2;/'
run park_rtl_rules_busy_claim "$out/park_rtl_rules_busy_claim.m" fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
