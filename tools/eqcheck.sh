#!/bin/bash
# Proves a netlist of the router equal to its RTL: tools/eqcheck.sh NETLIST STAGES FOLDER
set -euo pipefail
netlist=$1
stages=$2
folder=$3

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"
cp "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "$work/in/cells.lib"
cp "$SRAM_LIB" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"
cp tools/eqcheck.yaml "$work/job.yaml"

# REFERENCE
defines=()
for define in $EQUIV_DEFINES; do
    defines+=(-D "$define")
done
gatesyn ref --threads 8 --top router --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${defines[@]}" $EQUIV_RTL

# NETLIST
# Scan outputs differ once the chains are stitched, so they become plain wires in the copy, as in the reference.
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+router\b", text).start()
end = text.index("endmodule", start)
module = text[start:end]
module, ports = re.subn(r"(\(\s*(?:[^;]*?,\s*)?)scan_out\s*,\s*|,\s*scan_out(\s*\))", lambda m: m[1] or m[2], module, count=1)
module, outputs = re.subn(r"\boutput(\s*\[\s*\d+\s*:\s*0\s*\]\s*scan_out\s*;)", r"wire\1", module, count=1)
if ports != 1 or outputs != 1:
    sys.exit(f"scan_out not found as a port of router in {sys.argv[1]}")
open(sys.argv[2], "w").write(text[:start] + module + text[end:])
PYTHON

# PROOF
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
exit $status
