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
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
[ ${#models[@]} -eq 5 ] || fail "expected five cell model files in $cells, found ${#models[@]}"
for file in "${models[@]}" "$cells/empty.v"; do
    [ -f "$file" ] || fail "missing cell model $file"
done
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

    # Wrap the RVT models for the other flavors
    # The platform models only the RVT cells, so a wrapper of the same ports stands in for each LVT and SLVT
    # cell. Every flop and latch is also wrapped with a 10 ps output delay: in a zero-delay simulation a
    # buffered clock edge otherwise arrives after the data that the flops before it launched on that edge.
    awk '
        BEGIN { print "`timescale 1ns/1ps" }
        /^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
            name = $2; sub(/\(.*/, "", name); sub(/_ASAP7_75t_R$/, "", name)
            ports = $0; sub(/^[^(]*/, "", ports); sub(/;.*$/, "", ports)
            names = ports; gsub(/[() ]/, "", names)
            inside = 1; declarations = ""; outputs = ""
            next
        }
        inside && /^[ \t]*(input|output)/ {
            declarations = declarations $0 "\n"
            if ($1 == "output") { line = $0; sub(/^[ \t]*output/, "", line); gsub(/[ \t;]/, "", line); outputs = outputs "," line }
        }
        inside && /^endmodule/ {
            count = split(names, list, ",")
            plain = ""; delayed = ""; wires = ""; assigns = ""
            for (i = 1; i <= count; i++) {
                plain = plain (i > 1 ? ", " : "") "." list[i] "(" list[i] ")"
                if (index(outputs ",", "," list[i] ",")) {
                    delayed = delayed (i > 1 ? ", " : "") "." list[i] "(" list[i] "_base)"
                    wires = wires "    wire " list[i] "_base;\n"
                    assigns = assigns "    assign #0.01 " list[i] " = " list[i] "_base;\n"
                } else {
                    delayed = delayed (i > 1 ? ", " : "") "." list[i] "(" list[i] ")"
                }
            }
            for (f = 1; f <= 3; f++) {
                flavor = f == 1 ? "R" : (f == 2 ? "L" : "SL")
                if (flavor != "R") {
                    printf "module %s_ASAP7_75t_%s %s;\n%s    %s_ASAP7_75t_R base (%s);\nendmodule\n\n", \
                        name, flavor, ports, declarations, name, plain
                }
                if (name ~ /^(DFF|SDF|DHL|DLL)/) {
                    printf "module %s_ASAP7_75t_%s_delayed %s;\n%s%s    %s_ASAP7_75t_R base (%s);\n%sendmodule\n\n", \
                        name, flavor, ports, declarations, wires, name, delayed, assigns
                }
            }
            inside = 0
        }
    ' "${models[@]}" > "$work/cells.v" || fail "cannot write the cell wrappers"
    sed -n 's/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R;/module \1_ASAP7_75t_L;\nendmodule\nmodule \1_ASAP7_75t_SL;\nendmodule/p' \
        "$cells/empty.v" >> "$work/cells.v"
    echo "fourstate: $(grep -c '^module' "$work/cells.v") cell wrappers written"

    # Point every flop and latch of the netlists at its delayed wrapper
    copies=()
    for file in "${netlists[@]}"; do
        copy=$work/netlist_$(basename "$file")
        sed -E 's/\b((DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL))\b/\1_delayed/g' "$file" > "$copy" \
            || fail "cannot copy $file"
        copies+=("$copy")
    done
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
