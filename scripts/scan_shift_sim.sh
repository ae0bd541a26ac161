#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/7_eco.v}
chains=${2:-$root/build/flow/scan_chains.txt}
out=${3:-$root/build/scripts/scan}
mkdir -p "$out"

fail() {
    echo "scan_shift_sim: FAIL: $*" >&2
    exit 1
}

for tool in yosys iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" "$root/tb/models/ICGx1_ASAP7_75t_R.v"; do
    [ -f "$file" ] || fail "no $file"
done

# chain description, one line a chain: chain=N clock=clk_core|clk_reg length=FLOPS inverting=0|1
# Chains 0 to 14 shift on clk_core and chain 15 on clk_reg.
awk '
    /^[ \t]*(#|$)/ { next }
    {
        delete field
        for (i = 1; i <= NF; i++) {
            if (split($i, pair, "=") != 2) { print "bad line: " $0 > "/dev/stderr"; exit 1 }
            field[pair[1]] = pair[2]
        }
        if (NF != 4 || field["chain"] !~ /^[0-9]+$/ || field["chain"] > 15 || field["length"] !~ /^[1-9][0-9]*$/ ||
            field["inverting"] !~ /^[01]$/ || field["clock"] != (field["chain"] == 15 ? "clk_reg" : "clk_core") ||
            seen[field["chain"]]++) {
            print "bad line: " $0 > "/dev/stderr"; exit 1
        }
        printf "+length%d=%d +inverting%d=%d +on_reg%d=%d\n", field["chain"], field["length"],
            field["chain"], field["inverting"], field["chain"], field["clock"] == "clk_reg"
    }
' "$chains" >"$out/plusargs.txt" || fail "chain file $chains"
[ "$(wc -l <"$out/plusargs.txt")" -eq 16 ] || fail "$chains does not describe 16 chains"

# cell models from the typical Liberty of every flavour
cat >"$out/cells.tcl" <<EOF
yosys -import
source $root/flow/kit.tcl
foreach flavour {LVT RVT SLVT} {
    foreach lib [cell_libs TT \$flavour] {
        read_liberty -overwrite -ignore_miss_func -ignore_miss_dir \$lib
    }
}
write_verilog -noattr $out/cells.v
EOF
yosys -q -l "$out/cells.log" -c "$out/cells.tcl" >/dev/null || fail "cell models, see $out/cells.log"

# Taps, fill and decap have no Liberty view, so they get empty modules.
grep -o -E '^\s*(TAPCELL|FILLER|DECAP)\w*' "$netlist" | sort -u |
    awk '{ print "module " $1 " ();\nendmodule" }' >"$out/physical.v"

# Liberty gives the clock gates no function, and the layout may use other sizes and flavours than the RTL's
# ICGx1, so each one used gets a copy of that model under its own name.
grep -o -E '^\s*ICG\w*' "$netlist" | sort -u | sed 's/^ *//' | while read -r gate; do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" "$root/tb/models/ICGx1_ASAP7_75t_R.v"
done >"$out/gates.v"
[ -s "$out/gates.v" ] || fail "no clock gate in $netlist"

iverilog -g2012 -o "$out/fde_scan.vvp" -s fde_scan_tb \
    "$root/tests/scan/fde_scan_tb.sv" "$netlist" "$out/cells.v" "$out/physical.v" \
    "$out/gates.v" "$root"/rtl/models/*.v \
    >"$out/compile.log" 2>&1 || fail "iverilog, see $out/compile.log"

timeout 1800 vvp -n "$out/fde_scan.vvp" $(cat "$out/plusargs.txt") >"$out/sim.log" 2>&1
status=$?
grep "^SCAN" "$out/sim.log"
[ $status -eq 0 ] || fail "vvp exit status $status, see $out/sim.log"
! grep -q "SCAN FAIL" "$out/sim.log" || fail "see $out/sim.log"
grep "^SCAN" "$out/sim.log" | tail -n 1 | grep -q "^SCAN PASS" || fail "no pass line, see $out/sim.log"
