#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate_reset.sh : control outputs known after reset, RTL and netlist
# ----------------------------------------------------------------------------
# Usage: scripts/fourstate_reset.sh [--bench FILE] [TOP_NETLIST RP_NETLIST]
#
# SIM4 holds the four-state simulator command, to which the top module and
# "-f FILE_LIST" are appended; SIM4_NETLIST_OPTIONS is added for netlist runs.
# A bench given by --bench is compiled after tb/fourstate_tb.sv and its file
# name without suffix is the top module.
set -uo pipefail

# arguments are taken from the caller's folder
arguments=()
for argument in "$@"; do
  if [[ -e $argument ]]; then
    arguments+=("$(realpath "$argument")")
  else
    arguments+=("$argument")
  fi
done
set -- "${arguments[@]}"
cd "$(dirname "$0")/.."

root=$PWD
out=${FOURSTATE_BUILD:-build/scripts/fourstate}
limit=${FOURSTATE_TIMEOUT:-3600}
bench_top=fourstate_tb
bench_extra=

fail() {
  echo "$*"
  echo "FAIL"
  exit 1
}

# ============================================================================
# Arguments
# ============================================================================
if [[ ${1:-} == --bench ]]; then
  [[ -f ${2:-} ]] || fail "bench file '${2:-}' not found"
  bench_extra=$(realpath "$2")
  bench_top=$(basename "$2")
  bench_top=${bench_top%.*}
  shift 2
fi

netlists=("$@")
if (( ${#netlists[@]} != 0 && ${#netlists[@]} != 2 )); then
  fail "give both netlists (comb_top, then comb_rp) or none"
fi
for file in "${netlists[@]}"; do
  [[ -f $file ]] || fail "netlist $file not found"
done

[[ -n ${SIM4:-} ]] || fail "SIM4 is not set, so the four-state simulator cannot run"

# ============================================================================
# File lists
# ============================================================================
mkdir -p "$out"

rtl_files=(rtl/comb_pkg.sv rtl/common/*.sv rtl/comb_rp/*.sv rtl/comb_top/*.sv
           tb/fourstate_icg.sv tb/fourstate_sram.sv tb/fourstate_tb.sv)
for file in "${rtl_files[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done

# The reset synchronizers instantiate kit cells, so the RTL run reads their
# models too.
source scripts/cell_models.sh
cell_models "$out/cells" || { echo FAIL; exit 1; }
printf '%s\n' "${rtl_files[@]/#/$root/}" "$out/cells/AO_R.v" "$out/cells/INVBUF_R.v" $bench_extra > "$out/rtl.f"

runs=(rtl)

if (( ${#netlists[@]} == 2 )); then
  printf '%s\n' "$root/rtl/comb_pkg.sv" "${models[@]}" \
      "$(realpath "${netlists[0]}")" "$(realpath "${netlists[1]}")" \
      "$root/tb/fourstate_tb.sv" $bench_extra > "$out/netlist.f"
  runs+=(netlist)
fi

# ============================================================================
# Runs
# ============================================================================
expected=(dec_valid dec_sop dec_eop dec_link_up s_axi_awready s_axi_wready s_axi_bvalid
          s_axi_arready s_axi_rvalid)
for rp in 0 1 2 3; do
  for signal in hdr_req op_valid op_last op_abort evt_overflow evt_realign evt_hdr_bad evt_abort; do
    expected+=("u_rp$rp.$signal")
  done
done

verdict=PASS
details=()
printf '%-8s %8s %8s %8s  %s\n' run signals unknown status result

for run in "${runs[@]}"; do
  log=$out/$run.log
  options=
  [[ $run == netlist ]] && options=${SIM4_NETLIST_OPTIONS:-}
  # shellcheck disable=SC2086
  timeout "$limit" $SIM4 "$bench_top" $options -f "$out/$run.f" > "$log" 2>&1
  status=$?

  # report lines of the bench
  declare -A unknown=()
  declare -A last=()
  declare -A final=()
  done_line=
  bad_lines=0
  while read -r line; do
    if [[ $line =~ ^FOURSTATE\ signal\ ([A-Za-z0-9_.]+)\ ([0-9]+)\ (-?[0-9]+)\ ([01xzXZ])$ ]]; then
      name=${BASH_REMATCH[1]}
      [[ -n ${unknown[$name]+x} ]] && bad_lines=$((bad_lines + 1))
      unknown[$name]=${BASH_REMATCH[2]}
      last[$name]=${BASH_REMATCH[3]}
      final[$name]=${BASH_REMATCH[4]}
    elif [[ $line =~ ^FOURSTATE\ done\ ([0-9]+)\ ([0-9]+)$ ]]; then
      done_line=$line
    elif [[ $line =~ ^FOURSTATE\ reset_cycles\ [0-9]+\ check_cycles\ [0-9]+\ unknown_at_release\ [0-9]+$ ]]; then
      details+=("  $run: ${line#FOURSTATE }")
    elif [[ $line =~ ^FOURSTATE ]]; then
      bad_lines=$((bad_lines + 1))
    fi
  done < <(grep -a '^FOURSTATE' "$log")

  found=0
  failed=0
  for name in "${expected[@]}"; do
    if [[ -z ${unknown[$name]+x} ]]; then
      (( ${#unknown[@]} != 0 )) && details+=("  $run: $name not reported")
      failed=$((failed + 1))
      continue
    fi
    found=$((found + 1))
    if (( unknown[$name] != 0 )); then
      details+=("  $run: $name X or Z in ${unknown[$name]} cycles after release, last in cycle ${last[$name]}")
      failed=$((failed + 1))
    fi
  done

  result=PASS
  if (( status == 124 )); then
    result=FAIL; details+=("  $run: simulator stopped after ${limit} s")
  elif [[ -z $done_line ]]; then
    result=FAIL; details+=("  $run: bench did not finish (exit $status); last lines of $log:")
    while read -r line; do details+=("    $line"); done < <(tail -5 "$log")
  fi
  (( bad_lines != 0 )) && { result=FAIL; details+=("  $run: $bad_lines report lines not understood"); }
  (( ${#unknown[@]} != ${#expected[@]} )) && (( ${#unknown[@]} != 0 )) && {
    result=FAIL; details+=("  $run: ${#unknown[@]} signals reported, ${#expected[@]} expected"); }
  (( failed != 0 )) && result=FAIL
  # the bench's own verdict must agree
  (( status != 0 )) && result=FAIL
  [[ $result == FAIL ]] && verdict=FAIL

  printf '%-8s %8d %8d %8d  %s\n' "$run" "$found" "$failed" "$status" "$result"
  high=()
  for name in "${expected[@]}"; do
    [[ ${final[$name]:-} == 1 ]] && high+=("$name")
  done
  (( ${#final[@]} != 0 )) && details+=("  $run: high at the end: ${high[*]:-none}")
  unset unknown last final
done

for line in "${details[@]}"; do echo "$line"; done
echo "$verdict"
[[ $verdict == PASS ]]
