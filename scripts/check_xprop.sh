#!/usr/bin/env bash
# Usage: scripts/check_xprop.sh [RTL_DIR]   (default: the files of design.json)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"

# SOURCES
if [ $# -ge 1 ]; then
  rtl_dir=$1
  mapfile -t rtl < <(python3 -c 'import json, os, sys; d = json.load(open("design.json")); print("\n".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in d["files"]))' "$rtl_dir")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
models=(tb/models/fakeram7_128x64.v tb/models/fakeregfile_128x64.v tb/models/icg.v)

# COMPILE
if ! iverilog -g2012 -o "$out/tmu_xprop.vvp" -s tmu_xprop_tb "${models[@]}" "${rtl[@]}" \
     tests/xprop/tmu_xprop_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XPROP FAIL: the RTL does not compile in Icarus"
  exit 1
fi

# RUN
vvp -n "$out/tmu_xprop.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if grep -q "^XPROP PASS" "$out/run.log"; then
  exit 0
fi
grep -q "^XPROP FAIL" "$out/run.log" || echo "XPROP FAIL: the simulation ended without a verdict"
exit 1
