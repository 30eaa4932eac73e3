#!/bin/sh
# Usage: tools/equiv.sh FOLDER NETLIST SYNTH_NETLIST STAGES
# Proves a level's netlist equal to the RTL of $RTL_FILES in two links that eqcheck proves one after the other:
#   1. synthesis: SYNTH_NETLIST against the RTL, with synthesis's inner stages STAGES as hints (job equiv.yaml);
#   2. layout: NETLIST against SYNTH_NETLIST, gate netlist against gate netlist (job equiv_layout.yaml).
# Both are claims of mode replace (each power-up of the later design acts as one of the earlier one) under the
# same inputs held and the same reset, so together they claim NETLIST against the RTL. The script stops at the
# first link that does not pass and exits with eqcheck's code: only 0 passes.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each link runs in the
# real path of FOLDER/LINK with its inputs in FOLDER/LINK/in.
set -e
folder=$(realpath -m "$1")
netlist=$2
synth=$3
stages=$4
tools=$(cd "$(dirname "$0")" && pwd)
rm -rf "$folder"
mkdir -p "$folder/synthesis/in" "$folder/layout/in"

# Takes the port scan_out off a netlist: out of the port list (on a line of its own, or last on a line) and
# from output to wire, so that the chains' last nets stay as they are
take_off_scan_out() {
  sed -e '/^module kangri_mud/,/);/{s/,[[:space:]]*scan_out[[:space:]]*)/)/;s/\bscan_out\b,//;}' \
      -e 's/^\( *\)output \[11:0\] scan_out;/\1wire [11:0] scan_out;/' "$1" > "$2"
  if grep -q '^ *output .*\bscan_out\b' "$2" || ! grep -q 'wire \[11:0\] scan_out;' "$2"; then
    echo "equiv.sh: scan_out was not taken off $1" >&2
    exit 4
  fi
}

# Libraries: the standard cells and the SRAM macros, whose boxes are compared at their pins
for link in synthesis layout; do
  cp "$SLOW_LIB" "$folder/$link/in/cells.lib"
  cp $MACRO_SLOW_LIBS "$folder/$link/in/"
done

# The reason for golden_x: dont_care in equiv.yaml, checked on the RTL: the 2-bit slot numbers that index the
# slot manager's [0:2] arrays never hold 3 after the reset, whatever the inputs (k-induction with sby on a copy
# of the module, with its own checks of the schedule, which need the other units, taken out)
mkdir -p "$folder/x_index"
slot_manager=$(flow/sources.sh "$RTL_FILES" | grep '/kmud_slot_manager\.v$') \
  || { echo "equiv.sh: no kmud_slot_manager.v in $RTL_FILES" >&2; exit 4; }
sed -e '/^ *assert *(.*) *; *$/d' -e '/^endmodule/,$d' "$slot_manager" > "$folder/x_index/slot_manager.v"
cat "$tools/equiv_x_index.v" >> "$folder/x_index/slot_manager.v"
cp "$tools/equiv_x_index.sby" "$folder/x_index/x_index.sby"
if ! (cd "$folder/x_index" && sby -f x_index.sby > sby.log 2>&1); then
  tail -5 "$folder/x_index/sby.log"
  echo "equiv.sh: FAIL: a slot number of the slot manager may reach 3, so golden_x: dont_care has no reason"
  exit 1
fi
echo "equiv.sh: slot numbers of the slot manager stay in [0:2] (sby, $folder/x_index/sby.log)"

# Link 1. Reference: the RTL as word-level cells, the macros as library cells compared at their pins. The
# synthesized netlist keeps scan_out, tied low as in the RTL, so all ports are compared.
gatesyn ref --top kangri_mud --lib "$SLOW_LIB" $(for lib in $MACRO_SLOW_LIBS; do echo --lib "$lib"; done) \
  --findings "$folder/synthesis/findings.txt" -o "$folder/synthesis/in/ref.v" $(flow/sources.sh "$RTL_FILES") \
  > "$folder/synthesis/ref.log" 2>&1
cp "$synth" "$folder/synthesis/in/net.v"
cp -r "$stages" "$folder/synthesis/in/stages"
cp "$tools/equiv.yaml" "$folder/synthesis/job.yaml"

# Link 2. Both netlists without scan_out: the RTL ties it low, the chains drive it in layout
take_off_scan_out "$synth" "$folder/layout/in/synth.v"
take_off_scan_out "$netlist" "$folder/layout/in/net.v"
cp "$folder/synthesis/in/ref.v.boxes" "$folder/layout/in/boxes"
cp "$tools/equiv_layout.yaml" "$folder/layout/job.yaml"

summary=""
for link in synthesis layout; do
  echo "equiv.sh: link $link"
  cd "$folder/$link"
  start=$(date +%s)
  status=0
  eqcheck --config job.yaml || status=$?
  line="equiv.sh: link $link: exit $status after $(( $(date +%s) - start )) s, log $folder/$link/equiv.log"
  summary="$summary$line
"
  if [ $status -ne 0 ]; then
    printf '%s' "$summary"
    echo "equiv.sh: FAIL: link $link did not pass (exit $status: 1 not equivalent, 2 no answer, 3-5 refused or not run)"
    exit $status
  fi
done
printf '%s' "$summary"
echo "equiv.sh: PASS: the netlist equals the RTL (links synthesis and layout both exit 0)"
