#!/usr/bin/env bash
# Usage: scripts/check_scan.sh NETLIST CHAINS   (NETLIST: Verilog from OpenROAD, or an .odb)
#
# Seen to fail on copies of the run2 placed netlist: the SI pin of the 1000th scan flop left open fails chain 9,
# whose output stays unknown, and the SI nets of the 1000th and 5000th scan flops swapped fail chains 9 and 14.
#   awk '/^ SDFHx/ {n++} n == 1000 && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()")} 1' NETLIST > build/scan-bad/cut_si.v
# A chain list that moves one flop from chain 3 to chain 4 fails both chains (measured 459 and 460).
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 NETLIST CHAINS"
netlist=$1
chains=$2
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain list $chains"

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
name=$(realpath -s --relative-to=. "$netlist" | sed 's|^build/||; s|\.[a-z]*$||; s|[^A-Za-z0-9_.-]|_|g')
out=build/scan/$name
mkdir -p "$out"

# NETLIST
if [[ $netlist == *.odb ]]; then
  echo "read_db $netlist
write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
  openroad -threads 4 -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -5 "$out/write_netlist.log"; fail "OpenROAD could not write the netlist of $netlist"; }
  netlist=$out/netlist.v
fi
grep -q '^module tmu *(' "$netlist" || fail "$netlist has no module tmu"

# CHAIN LIST
# Chains must be numbered 0 to 15, once each, with a whole number of flops.
mapfile -t lengths < <(awk '
  NF == 0 { next }
  $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $1 > 15 || seen[$1]++ { print "bad"; next }
  { length_of[$1] = $3 }
  END { for (chain = 0; chain < 16; chain++) print (chain in length_of) ? length_of[chain] : "missing" }' "$chains")
[ ${#lengths[@]} -eq 16 ] || fail "$chains is not a list of 16 chains"
for chain in "${!lengths[@]}"; do
  [[ ${lengths[$chain]} =~ ^[0-9]+$ ]] || fail "$chains: chain $chain is missing or malformed"
done

# Every scan flop but the spares must be on a chain.
listed=$(IFS=+; echo $((${lengths[*]})))
flops=$(awk '/^ *SDFHx[0-9]_ASAP7_75t_(L|R|SL) / && $2 !~ /^spare_/ { n++ } END { print n + 0 }' "$netlist")
[ "$flops" -eq "$listed" ] || fail "the netlist has $flops scan flops and the chains list $listed"

# CELL MODELS
# Yosys skips the statetable of the clock gates, so they get a latch model of their own here. Cells without
# logic (taps, fill, decap) are left empty.
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_${group/\%/$vt}")
  done
done
for file in "${liberty[@]}"; do
  [ -s "$file" ] || fail "no Liberty file $file"
done
yosys -q -l "$out/yosys.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}") write_verilog -noattr $out/asap7_cells.v" \
  > /dev/null || fail "Yosys could not read the kit's Liberty"

{
  for gate in $(zgrep -ohE 'cell *\(ICGx[0-9a-zA-Z]*_ASAP7_75t_(L|R|SL)\)' "${liberty[@]}" | sed 's/.*(\(.*\))/\1/' | sort -u); do
    cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
  for master in $(grep -ohE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$netlist" | sort -u); do
    echo "module $master; endmodule"
  done
} > "$out/own_cells.v"

# COMPILE
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
iverilog -g2012 -o "$out/tmu_scan.vvp" -s tmu_scan_tb "$out/asap7_cells.v" "$out/own_cells.v" \
  tb/models/fakeram7_128x64.v tb/models/fakeregfile_128x64.v "$netlist" tests/scan/tmu_scan_tb.sv \
  > "$out/compile.log" 2>&1 || { head -20 "$out/compile.log"; fail "the netlist does not compile in Icarus"; }

# SHIFT
vvp -n "$out/tmu_scan.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || true
grep -v '\$finish called' "$out/run.log" || true
if grep -q '^SCAN PASS' "$out/run.log" && ! grep -q 'SCAN FAIL' "$out/run.log"; then
  exit 0
fi
grep -q '^SCAN FAIL' "$out/run.log" || echo "SCAN FAIL: the simulation ended without a verdict"
exit 1
