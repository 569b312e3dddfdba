# ASAP7 cell models for netlist simulation

# Find the platform's RVT models
# Sets cells and models, and stops through the calling script's fail.
find_cell_models() {
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
    [ ${#models[@]} -eq 5 ] || fail "expected five cell model files in $cells, found ${#models[@]}"
    for file in "${models[@]}" "$cells/empty.v"; do
        [ -f "$file" ] || fail "missing cell model $file"
    done
}

# Wrap the RVT models for the other flavors into the file given
# The platform models only the RVT cells, so a wrapper of the same ports stands in for each LVT and SLVT
# cell. Every flop and latch is also wrapped with a 10 ps output delay: in a zero-delay simulation a
# buffered clock edge otherwise arrives after the data that the flops before it launched on that edge.
write_cell_wrappers() {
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
    ' "${models[@]}" > "$1" || fail "cannot write the cell wrappers"
    sed -n 's/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R;/module \1_ASAP7_75t_L;\nendmodule\nmodule \1_ASAP7_75t_SL;\nendmodule/p' \
        "$cells/empty.v" >> "$1" || fail "cannot write the empty cell wrappers"
}

# Point every flop and latch of the netlists at its delayed wrapper
# Writes a numbered copy of each netlist into the folder given first, since two levels' netlists can share a
# name, and lists the copies in copies.
delay_flops() {
    local work=$1
    shift
    copies=()
    for file in "$@"; do
        copy=$work/netlist_${#copies[@]}_$(basename "$file")
        sed -E 's/\b((DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL))\b/\1_delayed/g' "$file" > "$copy" \
            || fail "cannot copy $file"
        copies+=("$copy")
    done
}
