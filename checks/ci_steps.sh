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

# The flow to placement and the bench share no files, so the flow runs beside the bench steps on
# its own cores, and its output is printed once it ends.
flow_log=build/ci-flow.log
(
    status=0
    echo "=== flow: make ci-flow"
    make ci-flow FLOW_THREADS=6 || status=1
    echo "=== flow: exit $status"
    if [ "$status" -eq 0 ]; then
        echo "=== early: make ci-early"
        make ci-early || status=2
        echo "=== early: exit $status"
    fi
    exit "$status"
) > "$flow_log" 2>&1 &
flow_pid=$!

step model-tests make test-model
step vectors make check-cases
step bench make ci-bench
step x-check make check-x

wait "$flow_pid"
flow_status=$?
cat "$flow_log"
case "$flow_status" in
    0) passed=$((passed + 2)) ;;
    1) failed=$((failed + 2)); failures+=(flow early) ;;
    *) passed=$((passed + 1)); failed=$((failed + 1)); failures+=(early) ;;
esac

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
