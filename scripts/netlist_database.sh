#!/usr/bin/env bash
# Netlist against routed database

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=${1:-}
netlist=${2:-}
database=${3:-}
physical=0
[ "${4:-}" = physical ] && physical=1

fail() {
    echo "netlist: $*"
    echo "NETLIST FAIL ${design:-no design} $(basename "${netlist:-no netlist}")"
    exit 1
}

# Check the arguments and tools
[ -n "$database" ] || fail "usage: scripts/netlist_database.sh DESIGN NETLIST DATABASE [physical]"
command -v openroad > /dev/null || fail "openroad not found"
for file in "$netlist" "$database"; do
    [ -s "$file" ] || fail "missing or empty $file"
done
for name in KIT_DIR FLOW_DIR LEVEL_DIR BLACK_BOXES ABSTRACT_DIR; do
    [ -n "${!name:-}" ] || fail "$name is not set, run it from make handoff_check"
done
work=${NETLIST_WORK_DIR:-$root/build/checks/netlist_$(basename "$netlist" .v)}
mkdir -p "$work" || fail "cannot make $work"

# Write the connections of the database and of the linked netlist
for source in DATABASE NETLIST; do
    echo "netlist: reading the $(echo $source | tr A-Z a-z)"
    DESIGN=$design NETLIST=$netlist DATABASE=$database PHYSICAL=$physical CONNECTIONS_FROM=$source \
        CONNECTIONS=$work/$source.txt THREADS=${THREADS:-4} \
        openroad -no_init -no_splash -exit "$root/scripts/netlist_database.tcl" > "$work/$source.log" 2>&1 \
        || { tail -n 5 "$work/$source.log"; fail "openroad failed on the $source, see $work/$source.log"; }
    grep "^netlist:" "$work/$source.log"
    sort "$work/$source.txt" > "$work/$source.sorted" || fail "cannot sort $work/$source.txt"
    [ -s "$work/$source.sorted" ] || fail "no connections written from the $source"
done

# Compare the instance counts by master
join -a 1 -a 2 -e 0 -o 0,1.2,2.2 \
    <(awk '$1 == "instance" { print $3 }' "$work/DATABASE.sorted" | sort | uniq -c | awk '{ print $2, $1 }' | sort) \
    <(awk '$1 == "instance" { print $3 }' "$work/NETLIST.sorted" | sort | uniq -c | awk '{ print $2, $1 }' | sort) \
    > "$work/masters.txt" || fail "cannot count the masters"
masters=$(wc -l < "$work/masters.txt")
echo "netlist: $masters masters, $(awk '$2 != $3' "$work/masters.txt" | wc -l) with other counts (master, database, netlist):"
awk '$2 != $3 { print "netlist:   " $0 }' "$work/masters.txt" | head -n 10

# Compare every instance and net
comm -3 "$work/DATABASE.sorted" "$work/NETLIST.sorted" > "$work/differences.txt" || fail "cannot compare"
only_database=$(grep -c -v $'^\t' "$work/differences.txt")
only_netlist=$(grep -c $'^\t' "$work/differences.txt")
total=$(wc -l < "$work/DATABASE.sorted")
echo "netlist: $total instance and net lines in the database, $only_database of them not in the netlist," \
    "$only_netlist netlist lines not in the database"
cut -c 1-200 "$work/differences.txt" | sed 's/^\t/netlist: netlist only: /; t; s/^/netlist: database only: /' | head -n 10

[ "$only_database" -eq 0 ] && [ "$only_netlist" -eq 0 ] && [ "$masters" -gt 0 ] \
    || fail "the netlist differs from the database"
echo "NETLIST PASS $design $(basename "$netlist")"
