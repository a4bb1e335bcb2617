#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -uo pipefail

usage="usage: equivalence.sh NETLIST WORK_DIR NUM_QUEUES THREADS BUDGET_S"
[ $# -eq 5 ] || { echo "$usage"; echo "equivalence: FAIL bad arguments"; exit 1; }
netlist=$1
work=$2
num_queues=$3
threads=$4
budget=$5

fail() {
    echo "equivalence: FAIL $*"
    exit 1
}

# Check tools and inputs
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
lib_dir=$PLATFORM_DIR/lib/NLDM
for tool in gatesyn eqcheck python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
design=${DESIGN:-design.json}
[ -s "$design" ] || fail "no design description $design"
[ -s tools/eqcheck/qarb.job ] || fail "no job template"
echo "equivalence: netlist $netlist, NUM_QUEUES=$num_queues, RTL of $design"

# Read the design files
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "cannot read the files of $design"
[ -n "$sources" ] || fail "$design lists no files"
mapfile -t sources <<< "$sources"
for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "design file $source is missing"
done

# Gather the slow libraries, macros last
libraries=()
for vt in LVT SLVT; do
    libraries+=("$lib_dir"/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
                "$lib_dir"/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
                "$lib_dir"/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
                "$lib_dir"/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
                "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
libraries+=("$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeregfile_128x64.lib)
for library in "${libraries[@]}"; do
    [ -s "$library" ] || fail "library $library is missing"
done

# Make a real working folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with every input one level below.
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Write the reference without scan_out
gatesyn ref --top qarb -D QARB_NUM_QUEUES="$num_queues" --remove-port scan_out \
    $(printf -- '--lib %s ' "${libraries[@]}") --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 ||
    { tail -20 "$work/reference.log"; fail "the reference could not be written"; }
[ -s "$work/in/reference.v" ] || fail "no reference written"
notable=$(grep -v "^\(wire\|module\|memory\|file\) \|^/\*" "$work/in/findings.txt" | awk '{print $1}' | sort | uniq -c | xargs)
echo "equivalence: reference written, findings beyond names: ${notable:-none}"

# Take a netlist as the reference where one is named
# GOLDEN_NETLIST replaces the RTL's reference by a functional copy of that netlist, for a proof of one netlist
# against another. The macro list of the RTL's reference stays.
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    [ -s "$GOLDEN_NETLIST" ] || fail "no reference netlist at $GOLDEN_NETLIST"
    python3 scripts/functional_copy.py "$GOLDEN_NETLIST" "$work/in/reference.v" --top qarb --drop scan_out --hold scan_en ||
        fail "the reference netlist could not be copied"
    echo "equivalence: reference is the netlist $GOLDEN_NETLIST"
fi

# Copy the netlist without scan
# scan_en is tied low inside the copy and its scan flops become plain flops of the same function. eqcheck found no
# register relation in 15 minutes with the scan flops in place, though the job holds scan_en, and proves the copy
# in seconds.
python3 scripts/functional_copy.py "$netlist" "$work/in/netlist.v" --top qarb --drop scan_out --hold scan_en ||
    fail "scan could not be taken off the netlist"

# Fill in the job
library_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${library_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck/qarb.job > "$work/job.yaml" || fail "cannot write the job"
grep -q "@" "$work/job.yaml" && fail "the job has unfilled fields"

# Prove
# The time-out stands a little past the job's own budget, so that a hung run still ends as a failure.
echo "equivalence: proving with $threads threads, budget $budget s"
start=$SECONDS
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -h "Verdict:" "$work/run.log" | tail -1 | sed 's/.*Verdict: //')
echo "equivalence: eqcheck exit $status after $((SECONDS - start)) s"
[ -n "$verdict" ] && echo "equivalence: $verdict" | cut -c1-400
grep -h "diagnosis:" "$work/run.log" | head -3 | sed 's/.*diagnosis: /equivalence: /' | cut -c1-300
case $status in
    0) [ -n "$verdict" ] || fail "exit 0 but no verdict in $work/run.log"
       echo "equivalence: PASS $netlist equals ${GOLDEN_NETLIST:-the RTL}" ;;
    1) fail "not equivalent, see $work/run.log" ;;
    2) fail "no answer, see $work/run.log" ;;
    124) fail "time-out after $((budget + 300)) s" ;;
    *) tail -20 "$work/run.log"; fail "eqcheck could not run (exit $status)" ;;
esac
