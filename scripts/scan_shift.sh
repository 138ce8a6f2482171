#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/scan}
database=${SCAN_DB:-build/flow/scan.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
netlist=$out/$(basename "$database" .odb).v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$out"

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -f "$chains" ] || fail "no chain list $chains"

# netlist
# no taps, fill or decap, since the ef fill has no model
[ -f "$database" ] || fail "no database $database"
openroad -exit -no_init -no_splash > "$out/netlist.log" 2>&1 <<EOF || fail "write_verilog failed, see $out/netlist.log"
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!\$signals} { lappend physical [\$master getName] }
    }
}
write_verilog -remove_cells \$physical $netlist
EOF

# The chain list must name every flop of the netlist once, and nothing else,
# since the bench below counts each chain's length only.
awk '$1 ~ /^sky130_fd_sc_hd__(s?e?d|s)f[a-z]*_[0-9]+$/ { name = $2; gsub(/\\/, "", name); print name }' "$netlist" | sort > "$out/netlist_flops.txt"
grep -v "^#" "$chains" | awk '{ name = $3; gsub(/\\/, "", name); print name }' | sort > "$out/listed_flops.txt"
[ -s "$out/netlist_flops.txt" ] || fail "no flop found in $netlist"
if ! cmp -s "$out/netlist_flops.txt" "$out/listed_flops.txt"; then
  comm -23 "$out/netlist_flops.txt" "$out/listed_flops.txt" | sed -n '1,10s/^/not in the chain list: /p'
  comm -13 "$out/netlist_flops.txt" "$out/listed_flops.txt" | sed -n '1,10s/^/listed but not a flop of the netlist: /p'
  uniq -d "$out/listed_flops.txt" | sed -n '1,10s/^/listed twice: /p'
  fail "the chain list $chains and the flops of $netlist differ"
fi
echo "chain list: $(wc -l < "$out/listed_flops.txt") flops, every flop of the netlist once"

# The kit's macro model uses mem before declaring it, which Icarus rejects,
# so a run-time copy declares it first.
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" > "$out/sram_model.v"
grep -q "^reg \[DATA_WIDTH-1:0\] mem" "$out/sram_model.v" || fail "the macro model copy has no memory declaration"

iverilog -g2012 -o "$out/vtu_scan.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s vtu_scan_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" "$netlist" tb/vtu_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the netlist does not compile, see $out/build.log"; }
vvp -n "$out/vtu_scan.vvp" +chains="$chains" > "$out/run.log" 2>&1 || true

grep "^chain [0-9]*:" "$out/run.log" || true
verdict=$(grep "^SCAN SHIFT" "$out/run.log" | tail -1 || true)
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "see $out/run.log"
echo "$verdict"
