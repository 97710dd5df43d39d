#!/bin/bash
# usage: scripts/scan_shift.sh LEVEL NETLIST...
set -uo pipefail

level=${1:-}
shift
netlists=("$@")
build=${BUILD:-build}
simulator=${SIMULATOR:-icarus}
seed=${SEED:-1}
limit=${SCAN_SHIFT_LIMIT:-3600}
work=$build/$level/scan_shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

[ ${#netlists[@]} -gt 0 ] || fail "usage: scripts/scan_shift.sh LEVEL NETLIST..."
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done

# chain lengths and parities from the chain reports
case $level in
  dar_link_ns | dar_link_ew)
    defines=(SCAN_LEVEL=$level)
    reports=("0:$build/$level/reports/scan_chains.txt")
    ;;
  dar_top)
    # the top's report numbers its own chains from 16, and chains 0 to 15 run through the
    # north, east, south and west partitions in turn
    defines=(SCAN_TOP)
    reports=("0:$build/dar_top/reports/scan_chains.txt")
    for part in 0:dar_link_ns 4:dar_link_ew 8:dar_link_ns 12:dar_link_ew; do
      reports+=("${part%%:*}:$build/${part#*:}/reports/scan_chains.txt")
    done
    ;;
  *)
    fail "unknown level '$level'"
    ;;
esac
table=""
for entry in "${reports[@]}"; do
  report=${entry#*:}
  [ -s "$report" ] || fail "no chain report $report"
  table+=$(awk -v base="${entry%%:*}" '!/^#/ && NF >= 6 { print "+length" (base + $1) "=" $2; print "+parity" (base + $1) "=" $5 }' "$report")
  table+=$'\n'
done

# the kit's combinational models, and the sequential cells of tb/scan_cells.v, in all three flavours
rm -rf "$work"
mkdir -p "$work/cells"
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells/empty.v" tb/scan_cells.v; do
    [ -s "$file" ] || fail "no cell model $file"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/\baltos_/altos_${flavour}_/g" "$file" \
      > "$work/cells/${flavour}_$(basename "$file")"
  done
done
sources=(tb/scan_shift_tb.sv "$work"/cells/*.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v "${netlists[@]}")
if [ "$level" = dar_top ]; then
  sources+=(views/dar_pll.v)
fi

start=$SECONDS
case $simulator in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
      --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$work/obj" \
      "${defines[@]/#/+define+}" "${sources[@]}" > "$work/build.log" 2>&1 \
      || { tail -n 20 "$work/build.log"; fail "verilator could not build the netlist"; }
    run=("$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "+verilator+seed+$seed")
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "${defines[@]/#/-D}" "${sources[@]}" \
      > "$work/build.log" 2>&1 \
      || { tail -n 20 "$work/build.log"; fail "iverilog could not build the netlist"; }
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    fail "unknown simulator '$simulator'"
    ;;
esac
built=$((SECONDS - start))

mapfile -t plusargs < <(grep . <<< "$table")
timeout "$limit" "${run[@]}" "${plusargs[@]}" "+seed=$seed" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(chain|scan shift)' "$work/scan_shift.log"
echo "$simulator: built in $built s, ran in $((SECONDS - start - built)) s"

# a pass needs the simulator's own pass line, a clean exit and a pass for every chain
chains=$(grep -c '^+length' <<< "$table")
passed=$(grep -c '^chain .*: PASS' "$work/scan_shift.log")
if [ $status -eq 124 ]; then
  fail "no result after $limit s"
elif [ $status -ne 0 ] || ! grep -q '^scan shift: PASS' "$work/scan_shift.log" || [ "$passed" -ne "$chains" ]; then
  grep -q '^scan shift:' "$work/scan_shift.log" || tail -n 5 "$work/scan_shift.log"
  fail "$passed of $chains chains pass, see $work/scan_shift.log"
fi
