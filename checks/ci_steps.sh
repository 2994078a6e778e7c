#!/usr/bin/env bash
# the project's test command: model, vectors, bench, flow to global placement, early sign-off
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

for tool in signoff yosys openroad verilator iverilog python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        failed=$((failed + 1))
        failures+=("tool-$tool")
    fi
done

mkdir -p build

step model-tests make test-model
step vectors make check-cases
step bench make ci-bench
step x-check make check-x
step flow make ci-flow
step early make ci-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
