#!/bin/sh
# ============================================================================
# run.sh : equivalence of a level's last netlist with its RTL
# ============================================================================
set -e
level=$1 netlist=$2 stages=$3 workdir=$4 clocks=$5 libs=$6 boxes=$7 removed=$8
shift 8

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one folder below.
rm -rf "$workdir"
mkdir -p "$workdir/in"
workdir=$(realpath "$workdir")

box_options=""
for box in $boxes; do box_options="$box_options --blackbox $box"; done
port_options=""
for port in $removed; do port_options="$port_options --remove-port $port"; done
lib_options=""
for lib in $libs; do lib_options="$lib_options --lib $lib"; done

gatesyn ref --top "$level" $lib_options $box_options $port_options \
  -o "$workdir/in/ref.v" --findings "$workdir/in/findings.txt" "$@" > "$workdir/ref.log" 2>&1
python3 scripts/strip_ports.py "$netlist" "$workdir/in/net.v" $removed
cp -r "$stages" "$workdir/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$level|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clock_list|" \
  -e "s|@BUDGET@|${EQUIV_BUDGET:-900}|" tools/eqcheck/job.yaml > "$workdir/job.yaml"

# Only exit 0 passes: 1 is a difference and 2 no answer.
cd "$workdir"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
