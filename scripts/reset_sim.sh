#!/bin/bash
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
liberty=$flow_home/platforms/asap7/lib/NLDM
out=${RESET_SIM_DIR:-build/checks/reset_sim}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $bad -eq 1 ] && [ $# -gt 0 ]; then
  echo "reset_sim: --bad runs on RTL only"
  exit 1
fi
for tool in iverilog vvp yosys openroad; do
  command -v $tool >/dev/null || { echo "reset_sim: $tool not found"; exit 1; }
done

if [ $bad -eq 1 ]; then
  out=$out/bad
elif [ $# -gt 0 ]; then
  out=$out/gates
else
  out=$out/rtl
fi
mkdir -p "$out"
start=$SECONDS
design=()

if [ $# -eq 0 ]; then
  rtl_list=rtl/files.f
  if [ $bad -eq 1 ]; then
    # the lost flag of every link state holds its value when it is not reset
    mkdir -p "$out/bad_rtl"
    cp rtl/*.sv "$out/bad_rtl/"
    sed -i 's/if (!rst_n || cfg_relink) begin/if (cfg_relink) begin/' "$out/bad_rtl/dar_link_state.sv"
    if cmp -s rtl/dar_link_state.sv "$out/bad_rtl/dar_link_state.sv"; then
      echo "reset_sim: the fault could not be applied to dar_link_state.sv"
      exit 1
    fi
    sed "s,^rtl/,$out/bad_rtl/," rtl/files.f > "$out/bad_rtl/files.f"
    rtl_list=$out/bad_rtl/files.f
  fi
  sources=$(sed -e 's,//.*,,' -e 's,#.*,,' "$rtl_list" | tr '\n' ' ')

  # Icarus cannot index a packed array of two dimensions with a loop variable,
  # so Yosys elaborates the RTL first, without optimisation
  for top in dar_top dar_link_ns; do
    yosys -q -l "$out/elaborate_$top.log" -p "
      read_liberty -lib $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
      read_liberty -lib $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
      read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
      read_liberty -lib $liberty/fakeregfile_128x64.lib
      read_liberty -lib $liberty/fakeregfile_64x64.lib
      read_liberty -lib views/dar_pll_tt.lib
      read_slang --keep-hierarchy --top $top $sources
      hierarchy -top $top
      bwmuxmap
      write_verilog -noattr $out/rtl_$top.v" >/dev/null 2>&1 \
      || { echo "reset_sim: elaboration of $top failed"; tail -n 20 "$out/elaborate_$top.log"; exit 1; }
    design+=("$out/rtl_$top.v")
  done
else
  # netlists on the kit's RVT models, each flavour mapped to its RVT twin
  cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT)
EOF
  for input in "$@"; do
    [ -f "$input" ] || { echo "reset_sim: $input not found"; exit 1; }
    name=$(basename "$(dirname "$input")")_$(basename "$input" | sed 's/\.[a-z]*$//')
    netlist=$out/$name.v
    if [[ "$input" == *.odb ]]; then
      DB=$input OUT=$netlist.raw openroad -exit -no_init -no_splash -threads 4 "$out/write_netlist.tcl" \
        > "$out/$name.log" 2>&1 \
        || { echo "reset_sim: no netlist from $input"; tail -n 20 "$out/$name.log"; exit 1; }
    else
      cp "$input" "$netlist.raw"
    fi
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist.raw" > "$netlist"
    rm -f "$netlist.raw"
    design+=("$netlist")
  done
fi

models=(views/dar_pll.v views/fakeregfile_128x64.v views/fakeregfile_64x64.v)
for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  models+=("$cells/asap7sc7p5t_$group.v")
done

# specify blocks are left out, so every cell switches without delay
iverilog -g2012 -gno-specify -s reset_tb -o "$out/reset_tb.vvp" tb/reset_tb.sv "${design[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || { echo "reset_sim: compile failed"; exit 1; }

timeout 3600 vvp -n "$out/reset_tb.vvp" > "$out/run.log" 2>&1
grep -v '\$finish called' "$out/run.log" | tail -n 40
echo "reset_sim: $((SECONDS - start)) s, log in $out/run.log"
passed=0
grep -v '\$finish called' "$out/run.log" | tail -n 1 | grep -q '^RESET PASS$' && passed=1

if [ $bad -eq 1 ]; then
  if [ $passed -eq 1 ]; then
    echo "reset_sim: not caught, the copy without the reset passed"
    exit 1
  fi
  unknown=$(grep -c ' is [01xz]*[xz]$' "$out/run.log")
  [ "$unknown" -gt 0 ] || { echo "reset_sim: the copy failed, but not on an unknown output"; exit 1; }
  echo "reset_sim: caught, $unknown outputs unknown without the reset"
  exit 0
fi
[ $passed -eq 1 ]
