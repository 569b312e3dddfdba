#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
level=${1:-}
shift || true
netlists=("$@")

fail() {
    echo "fourstate: $*"
    echo "FOURSTATE FAIL ${level:-no level}"
    exit 1
}

# Check the arguments and tools
case $level in
    connection_table | lookup_pipe) ;;
    *) fail "usage: scripts/fourstate_reset.sh connection_table|lookup_pipe [NETLIST...]" ;;
esac
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
source "$root/scripts/cell_models.sh" || fail "cannot read scripts/cell_models.sh"
find_cell_models
harness=$root/scripts/fourstate_$level.sv
[ -f "$harness" ] || fail "missing harness $harness"

work=$root/build/checks/fourstate_$level
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*

# Collect the design files
sources=()
if [ ${#netlists[@]} -eq 0 ]; then
    echo "fourstate: $level from RTL"
    sources+=("$root"/rtl/*.v "$root"/macros/*.v)
else
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "missing netlist $file"
    done
    echo "fourstate: $level from ${netlists[*]}"

    # Take every module that the netlists lack from the RTL
    # A top netlist names lookup_pipe as a macro, so without the partition's netlist its RTL stands in.
    for file in "$root"/rtl/*.v; do
        module=$(sed -n 's/^\s*module\s\+\([A-Za-z0-9_]*\).*/\1/p' "$file" | head -n 1)
        [ -n "$module" ] || fail "no module found in $file"
        [ $module = $level ] && continue
        if ! grep -qE "^\s*module\s+$module\b" "${netlists[@]}"; then
            sources+=("$file")
            [ $module = lookup_pipe ] && echo "fourstate: no lookup_pipe netlist given, its RTL stands in"
        fi
    done
    sources+=("$root"/macros/*.v "$cells/empty.v")

    # Wrap the cell models and delay the flops
    write_cell_wrappers "$work/cells.v"
    echo "fourstate: $(grep -c '^module' "$work/cells.v") cell wrappers written"
    delay_flops "$work" "${netlists[@]}"
    sources+=("${copies[@]}" "$work/cells.v")
fi
sources+=("${models[@]}")

# Compile
echo "fourstate: compiling $harness and ${#sources[@]} files"
iverilog -g2012 -o "$work/sim.vvp" -s fourstate_$level "$harness" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 40
[ $status -eq 0 ] || fail "iverilog failed with status $status, see $work/compile.log"

# Simulate
echo "fourstate: simulating"
timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "vvp failed with status $status, see $work/sim.log"

# Judge the summary line
summary=$(grep '^FOURSTATE SUMMARY' "$work/sim.log")
[ -n "$summary" ] || fail "no summary line in $work/sim.log"
samples=$(sed -n 's/.*samples=\([0-9]*\).*/\1/p' <<< "$summary")
failures=$(sed -n 's/.*failures=\([0-9]*\).*/\1/p' <<< "$summary")
[ "$samples" = 300 ] || fail "expected 300 sampled cycles, got '$samples'"
[ -n "$failures" ] || fail "cannot read the failure count from '$summary'"
if grep -qiE '(^|[^a-z])(error|fatal)' "$work/sim.log"; then
    fail "the simulation log reports an error"
fi
if [ "$failures" -ne 0 ]; then
    fail "$failures unknown control values in $samples cycles after reset"
fi
echo "fourstate: every control output known in $samples cycles after reset"
echo "FOURSTATE PASS $level"
