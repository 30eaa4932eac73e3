#!/bin/sh
# Usage: tools/equiv.sh FOLDER NETLIST STAGES
# Proves a level's netlist equal to the RTL of $RTL_FILES. eqcheck refuses a path through a symbolic
# link and inputs in its working folder, so it runs in FOLDER's real path with its inputs in FOLDER/in.
set -e
folder=$(realpath -m "$1")
netlist=$2
stages=$3
rm -rf "$folder"
mkdir -p "$folder/in"

# Reference: the RTL as word-level cells, the macros as library cells compared at their pins, without the
# scan outputs that the RTL ties low
gatesyn ref --top kangri_mud --lib "$SLOW_LIB" $(for lib in $MACRO_SLOW_LIBS; do echo --lib "$lib"; done) \
  --remove-port scan_out -o "$folder/in/ref.v" $(flow/sources.sh "$RTL_FILES") > "$folder/ref.log" 2>&1

# Netlist: the same port list, scan_out taken off as the chains' last net
sed -e '/^module kangri_mud/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output \[11:0\] scan_out;/\1wire [11:0] scan_out;/' \
  "$netlist" > "$folder/in/net.v"
grep -q 'wire \[11:0\] scan_out;' "$folder/in/net.v"

cp -r "$stages" "$folder/in/stages"
cp "$SLOW_LIB" "$folder/in/cells.lib"
cp $MACRO_SLOW_LIBS "$folder/in/"
cp tools/equiv.yaml "$folder/job.yaml"

# scan_en is held at 0, where the netlist's scan muxes pass the functional data; with two clocks the
# control rule is off, so glitches and crossings are left to the crossing check
cd "$folder"
eqcheck --config job.yaml
