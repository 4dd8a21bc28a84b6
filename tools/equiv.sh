#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a level's netlist against its RTL
# ----------------------------------------------------------------------------
# Usage: tools/equiv.sh TOP NETLIST STAGES WORK_DIR WORD.. -- RTL_FILES..
# Words: clock=PORT (every clock), blackbox=MODULE, macro_lib=FILE.
set -euo pipefail

top=$1
for input in "$2" "$3"; do
    if [ ! -e "$input" ]; then
        echo "equiv.sh: $input is missing" >&2
        exit 2
    fi
done
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$4
shift 4

clocks=()
blackboxes=()
macro_libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case $1 in
        clock=*)     clocks+=("${1#*=}") ;;
        blackbox=*)  blackboxes+=("${1#*=}") ;;
        macro_lib=*) macro_libs+=("$(realpath -e "${1#*=}")") ;;
        *)           echo "equiv.sh: unknown argument $1" >&2; exit 2 ;;
    esac
    shift
done
if [ $# -eq 0 ]; then
    echo "equiv.sh: no RTL files after --" >&2
    exit 2
fi
shift
sources=()
for file in "$@"; do
    sources+=("$(realpath -e "$file")")
done
if [ ${#clocks[@]} -eq 0 ]; then
    echo "equiv.sh: no clock named" >&2
    exit 2
fi
if [ ! -f "$stages/hints.lec" ] || [ ! -f "$stages/ladder.txt" ]; then
    echo "equiv.sh: $stages holds no synthesis stages (hints.lec, ladder.txt)" >&2
    exit 2
fi

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with the inputs copied one folder below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
cd "$work"
rm -rf in job.yaml ref.log eqcheck.out eqcheck.log report.json verdict.txt
mkdir in

threads=4
budget_s=540

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L SL R; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("${macro_libs[@]}")

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# scan_out is tied to 0 in the RTL and carries the stitched chains in the
# netlist, so it leaves both designs.
ref_args=(--top "$top" --remove-port scan_out --threads $threads)
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for box in "${blackboxes[@]}"; do
    ref_args+=(--blackbox "$box")
done
if ! gatesyn ref "${ref_args[@]}" -o in/ref.v --findings in/findings.txt "${sources[@]}" > ref.log 2>&1; then
    grep -m 3 '^ERROR' ref.log >&2 || true
    echo "equiv.sh: no reference of $top, see $work/ref.log" >&2
    exit 1
fi
touch in/ref.v.boxes
echo "equiv.sh: reference findings by kind:" $(cut -d' ' -f1 in/findings.txt | sort | uniq -c | tr -s ' ')
if grep -q '^stop' in/findings.txt; then
    echo "equiv.sh: the reference was refused, see $work/in/findings.txt" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Netlist and hints
# ----------------------------------------------------------------------------
# Tap, fill and decap cells have no signal pins and no Liberty. They are
# deleted from the copy, so that no_guess can refuse any other unknown cell.
python3 - "$netlist" in/net.v scan_out <<'EOF'
import collections
import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

start = text.index('module ')
end = text.index(');', start)
head, body = text[:end], text[end:]
head, found = re.subn(r',\s*\b%s\b(?=\s*$)' % port, '', head)
if not found:
    head, found = re.subn(r'\b%s\b\s*,\s*' % port, '', head)
body, declared = re.subn(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)' % port, r'\1wire\2', body,
                         count=1, flags=re.M)
if found != 1 or declared != 1:
    sys.exit('equiv.sh: %s has no single output port %s' % (source, port))

physical = re.compile(r'^\s*((TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(\s*\)\s*;[ \t]*\n', re.M)
counts = collections.Counter(match.group(1) for match in physical.finditer(body))
body = physical.sub('', body)
open(target, 'w').write(head + body)
print('equiv.sh: %s without port %s;' % (target, port),
      ', '.join('%d %s' % (count, cell) for cell, count in sorted(counts.items())) or 'no',
      'physical cells deleted')
EOF
cp -r "$stages" in/stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Only the functional mode is proved, with scan_en and scan_mode held at 0.
# Several clocks need control_rule off, which leaves glitches and crossings
# to other checks.
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}

cat > job.yaml <<EOF
# generated by tools/equiv.sh
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: $(quoted "${clocks[@]}")
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget_s
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Only exit 0 passes. No answer (2) and a time-out fail as a difference does.
start=$(date +%s)
status=0
timeout $((budget_s + 45)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(($(date +%s) - start))

verdict=$(grep -h -o 'Verdict: .*' eqcheck.out | tail -1 || true)
echo "equiv.sh: $top ${verdict:-no verdict} (exit $status, ${seconds} s)" | tee verdict.txt
if [ $status -ne 0 ]; then
    echo "equiv.sh: $top fails, see $work/eqcheck.out" >&2
fi
exit $status
