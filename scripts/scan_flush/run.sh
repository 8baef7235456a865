#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a placed or final netlist
# ============================================================================
# Usage: scripts/scan_flush/run.sh fia_plane NETLIST
#        scripts/scan_flush/run.sh fia NETLIST [PLANE_NETLIST]
# At the top every partition copy is simulated from PLANE_NETLIST, by
# default build/fia_plane/9_final.v.
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
netlist=${2:-}
plane_netlist=${3:-build/fia_plane/9_final.v}
case $level in
    fia)       define=-DLEVEL_FIA
               netlists=("$netlist" "$plane_netlist" tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv) ;;
    fia_plane) define=
               plane_netlist=-
               netlists=("$netlist") ;;
    *)         echo "usage: $0 fia_plane|fia NETLIST [PLANE_NETLIST]"
               exit 2 ;;
esac

build=build/scanflush/$level
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p $build
rm -rf $build/obj $build/chains.vh $build/cells.v $build/simulation.log

for file in "${netlists[@]}"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FLUSH FAIL: missing $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Logic and flops come from the typical Liberty of each Vt, the clock gate
# from a hand model, and the fill and tap cells from the kit's empty modules.
libs=$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2[0-9]*.lib* | grep -v _250407)
if ! yosys -q -l $build/cells.log -p "$(for lib in $libs; do echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib;"; done)
        write_verilog -noattr $build/cells.v" > /dev/null; then
    echo "SCAN FLUSH FAIL: cell models, see $build/cells.log"
    exit 1
fi
for tag in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/" $kit/verilog/stdcell/empty.v >> $build/cells.v
done

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
tclsh scripts/scan_flush/chains.tcl $level "$netlist" "$plane_netlist" $build/chains.vh

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
echo "simulating $level in Verilator (two-state): ${netlists[*]}"
echo "  cells from the typical Liberty of each Vt, clock gate model by hand"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $define -I$build \
        --top-module scan_flush_tb -Mdir $build/obj -o scan_flush \
        scripts/scan_flush/scan_flush_tb.sv "${netlists[@]}" $build/cells.v \
        scripts/scan_flush/clock_gate_models.v > $build/build.log 2>&1; then
    grep -m 20 '%Error' $build/build.log || tail -n 20 $build/build.log
    echo "SCAN FLUSH FAIL: simulator build"
    exit 1
fi
timeout 600 $build/obj/scan_flush | tee $build/simulation.log
grep -qx 'SCAN FLUSH PASS' $build/simulation.log
