#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --mode NAME          func or shift (repeat for several; default both)
  --corner NAME        SS, TT or FF (repeat for several; default SS TT FF)
  --level NAME         dar_top, dar_link_ns or dar_link_ew (repeat; default all three)
  --strict             negative slack fails, with status 3
  --netlist LEVEL=FILE netlist of a level (default build/LEVEL/6_final.v)
  --spef NAME=FILE     parasitics of a level or of one partition instance (default build/LEVEL/6_final.spef)
  --out DIR            results (default build/flat)
  --jobs N             sessions at once, sharing 4 threads (default 1)
  --no-spef            development only: time without parasitics; never passes
  --placed             development only: netlists written from build/LEVEL/4_dpl.odb
  --bad [CASE]         run on a damaged input, which must fail: missing-spef, wrong-spef, cut-net, port-load,
                       gate-held (default all)
exit status: 0 complete, 1 not run completely, 2 usage, 3 negative slack with --strict,
4 complete without parasitics (--no-spef)
EOF
  exit 2
}

build=${BUILD:-build}
out=$build/flat
modes=()
corners=()
levels=()
strict=0
no_spef=0
placed=0
bad=""
flat_sdc=""
jobs=1
declare -A netlist spef
for level in dar_top dar_link_ns dar_link_ew; do
  netlist[$level]=$build/$level/6_final.v
  spef[$level]=$build/$level/6_final.spef
done

while [ $# -gt 0 ]; do
  case "$1" in
    --mode) modes+=("$2"); shift ;;
    --corner) corners+=("$2"); shift ;;
    --level) levels+=("$2"); shift ;;
    --strict) strict=1 ;;
    --netlist) netlist[${2%%=*}]=${2#*=}; shift ;;
    --spef) spef[${2%%=*}]=${2#*=}; shift ;;
    --out) out=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --no-spef) no_spef=1 ;;
    --placed) placed=1 ;;
    --bad)
      bad=all
      case "${2:-}" in missing-spef|wrong-spef|cut-net|port-load|gate-held) bad=$2; shift ;; esac ;;
    *) usage ;;
  esac
  shift
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(SS TT FF)
[ ${#levels[@]} -gt 0 ] || levels=(dar_top dar_link_ns dar_link_ew)
threads=$((4 / jobs))
[ $threads -ge 1 ] || threads=1
mkdir -p "$out"

# development netlists from the placed databases
if [ $placed -eq 1 ]; then
  mkdir -p "$out/placed"
  for level in dar_top dar_link_ns dar_link_ew; do
    script=$out/placed/write_$level.tcl
    cat > "$script" <<EOF
read_db $build/$level/4_dpl.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/placed/$level.v
EOF
    openroad -exit -no_init -no_splash -threads 1 "$script" > "$out/placed/write_$level.log" 2>&1 \
      || { echo "flat timing: cannot write the netlist of $level from 4_dpl.odb"; exit 1; }
    netlist[$level]=$out/placed/$level.v
  done
fi

# one session of sta for each level, mode and corner
run_session() {
  local level=$1 mode=$2 corner=$3 dir=$4
  shift 4
  local spefs="$*"
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_NO_SPEF=$no_spef FLAT_SDC=$flat_sdc \
  FLAT_NETLISTS="dar_top ${netlist[dar_top]} dar_link_ns ${netlist[dar_link_ns]} dar_link_ew ${netlist[dar_link_ew]}" \
  FLAT_SPEFS="$spefs" \
    /usr/bin/time -f "%e %M" -o "$dir/time.txt" \
    timeout 3600 sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > "$dir/session.log" 2>&1
  local status=$?
  echo $status > "$dir/status"
  if [ ! -s "$dir/row.txt" ]; then
    printf '%s\t%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\t-\tfault: session ended with status %s, see %s\n' \
      "$level" "$mode" "$corner" "$status" "$dir/session.log" > "$dir/row.txt"
  fi
}

spefs_of() {
  local level=$1
  local list=". ${spef[$level]}"
  if [ "$level" = dar_top ]; then
    local instance
    for instance in u_link_n u_link_s u_link_e u_link_w; do
      case $instance in
        u_link_n|u_link_s) list="$list $instance ${spef[$instance]:-${spef[dar_link_ns]}}" ;;
        *) list="$list $instance ${spef[$instance]:-${spef[dar_link_ew]}}" ;;
      esac
    done
  fi
  echo "$list"
}

# damaged inputs, each of which the check must refuse for its own cause
if [ -n "$bad" ]; then
  status=0
  for case in missing-spef wrong-spef cut-net port-load gate-held; do
    [ "$bad" = all ] || [ "$bad" = "$case" ] || continue
    dir=$out/bad/$case
    mkdir -p "$dir"
    saved_top=${netlist[dar_top]}
    bad_mode=func
    case $case in
      missing-spef)
        spef[u_link_e]=$dir/absent.spef
        expect="missing input $dir/absent.spef" ;;
      wrong-spef)
        spef[u_link_e]=${spef[dar_link_ns]}
        expect="read_spef -path u_link_e: Warning" ;;
      cut-net)
        awk -v instance=u_link_e -v pin=sw_tx_valid -f tests/cases/flat/cut_net.awk \
          "${netlist[dar_top]}" > "$dir/dar_top.v" || { echo "flat timing bad $case: pin not found"; exit 1; }
        netlist[dar_top]=$dir/dar_top.v
        expect="unconstrained endpoint u_link_e/|u_link_e not connected to net" ;;
      port-load)
        # a top cell joins a port that otherwise meets only its partition's pin, so the net is no
        # longer an abutment and needs parasitics of its own
        load=$(awk '$1 ~ /^BUFx/ { print $2; exit }' "${netlist[dar_top]}")
        awk -v instance="$load" -v pin=A -v net=lnk_e_rx_valid -f tests/cases/flat/cut_net.awk \
          "${netlist[dar_top]}" > "$dir/dar_top.v" || { echo "flat timing bad $case: pin not found"; exit 1; }
        netlist[dar_top]=$dir/dar_top.v
        expect="loaded nets without parasitics" ;;
      gate-held)
        # test_mode held at every clock gate's SE, where the timer then passes no clock edge
        { cat constraints/dar_top_shift.sdc; echo 'set_case_analysis 1 [get_ports test_mode]'; } > "$dir/dar_top_shift.sdc"
        flat_sdc=$dir/dar_top_shift.sdc
        bad_mode=shift
        expect="registers without a clock" ;;
    esac
    run_session dar_top $bad_mode SS "$dir/run" $(spefs_of dar_top)
    unset "spef[u_link_e]"
    netlist[dar_top]=$saved_top
    flat_sdc=""
    run_status=$(cat "$dir/run/status")
    if [ "$run_status" = 1 ] && grep -Eq "FAULT .*($expect)" "$dir/run/checks.rpt" 2>/dev/null; then
      echo "flat timing bad $case: refused as it must be"
    else
      echo "flat timing bad $case: NOT refused for its cause (status $run_status)"
      status=1
    fi
    grep FAULT "$dir/run/checks.rpt" 2>/dev/null | head -n 5 | sed 's/^/  /'
  done
  exit $status
fi

start=$SECONDS
running=0
sessions=()
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      dir=$out/$level/${mode}_$corner
      sessions+=("$dir")
      run_session $level $mode $corner "$dir" $(spefs_of $level) &
      running=$((running + 1))
      if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# summary
summary=$out/summary.txt
{
  echo "Flat timing, OpenSTA, clocks propagated after 'set clock_tree_built 1'"
  for level in "${levels[@]}"; do
    if [ $no_spef -eq 1 ]; then
      echo "$level: ${netlist[$level]}, no parasitics (development run, not a result)"
    else
      echo "$level: ${netlist[$level]}, parasitics $(spefs_of $level)"
    fi
  done
  echo
  echo "Slack in ps; crossing is the worst path through a partition pin; failing counts endpoints."
  {
    printf 'level\tmode\tcorner\tsetup_wns\tsetup_tns\tfailing\thold_wns\thold_tns\tfailing\tcross_setup\tcross_hold\tunannotated\tstatus\n'
    for dir in "${sessions[@]}"; do cat "$dir/row.txt"; done
  } | column -t -s $'\t'
  echo
  echo "Clock arrival in ps at the clock pins (late, rising), by level or partition instance; entry is the"
  echo "arrival at the partition's first clock loads, inside is the mean less the entry."
  {
    printf 'level\tmode\tcorner\tclock\tgroup\tkind\tpins\tmin\tmean\tmax\tskew\tentry\tinside\n'
    for dir in "${sessions[@]}"; do cat "$dir/clock.txt" 2>/dev/null; done
  } | column -t -s $'\t'
  echo
  echo "dbg_clk_out against the mean of all registers and of the top's own registers, ps."
  {
    printf 'level\tmode\tcorner\tclock\tarrival\tall_mean\toffset\ttop_mean\toffset\n'
    for dir in "${sessions[@]}"; do cat "$dir/forwarded.txt" 2>/dev/null; done
  } | column -t -s $'\t'
  echo
  echo "Insertion delay inside each partition, at the top against the partition alone (latest runs in $out), ps."
  {
    printf 'mode\tcorner\tclock\tinstance\tentry\tinside_at_top\tinside_alone\tdifference\n'
    cat "$out"/dar_*/*/clock.txt 2>/dev/null | awk -F'\t' '
      $6 == "registers" && $1 == "dar_top" && $5 ~ /^u_link_/ { top[$2 FS $3 FS $4 FS $5] = $12 FS $13 }
      $6 == "registers" && $1 != "dar_top" { alone[$2 FS $3 FS $4 FS $1] = $13 }
      END {
        for (key in top) {
          split(key, part, FS)
          level = (part[4] ~ /_[ns]$/) ? "dar_link_ns" : "dar_link_ew"
          split(top[key], value, FS)
          other = alone[part[1] FS part[2] FS part[3] FS level]
          difference = (other == "" || other == "-" || value[2] == "-") ? "-" : sprintf("%.1f", value[2] - other)
          print key FS value[1] FS value[2] FS (other == "" ? "-" : other) FS difference
        }
      }' | sort
  } | column -t -s $'\t'
  echo
  echo "Sessions: seconds and peak memory."
  for dir in "${sessions[@]}"; do
    read -r seconds kilobytes < <(tail -n 1 "$dir/time.txt" 2>/dev/null) || { seconds=-; kilobytes=0; }
    printf '%s\t%s s\t%d MB\tstatus %s\n' "$dir" "$seconds" $((kilobytes / 1024)) "$(cat "$dir/status")"
  done | column -t -s $'\t'
} > "$summary"
cat "$summary"

faults=0
violated=0
for dir in "${sessions[@]}"; do
  case $(cat "$dir/status") in
    0) ;;
    3) violated=1 ;;
    *) faults=1 ;;
  esac
done
echo "flat timing: $((SECONDS - start)) s, summary in $summary"
if [ $faults -eq 1 ]; then
  echo "flat timing: FAIL, not run completely"
  exit 1
fi
if [ $no_spef -eq 1 ]; then
  echo "flat timing: development run without parasitics, not a result"
  exit 4
fi
if [ $violated -eq 1 ]; then
  echo "flat timing: negative slack"
  [ $strict -eq 1 ] && exit 3
  exit 0
fi
echo "flat timing: PASS"
