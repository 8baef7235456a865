#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of fia in Icarus
# ============================================================================
# Usage: scripts/xcheck/run.sh [RTL_DIR]    (default rtl)
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=build/xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p $build
rm -f $build/fia_elaborated.v $build/fia_xcheck.vvp $build/simulation.log

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources=(
    $rtl/common/fia_pkg.sv $rtl/plane/fia_link_pkg.sv $rtl/common/fia_[!p]*.sv
    $rtl/sram/*.sv $rtl/plane/fia_[!l]*.sv $rtl/plane/fia_link_[!p]*.sv $rtl/top/*.sv
    tb/models/*.sv
)
cell_libs=(
    $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    $kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
)
cell_models=(
    $kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    $kit/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
)
for file in "${sources[@]}" "${cell_libs[@]}" "${cell_models[@]}" scripts/xcheck/fia_xcheck_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: missing $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Icarus cannot parse the RTL's concurrent assertions, so Yosys elaborates
# the design into plain Verilog. No register is given an initial value.
# Yosys fills branches that the RTL never takes with x constants, so those
# are removed to keep the muxes as the RTL wrote them. The RTL holds no x.
cat > $build/elaborate.ys <<EOF
$(for lib in "${cell_libs[@]}"; do echo "read_liberty -lib $lib"; done)
read_slang --ignore-assertions --top fia ${sources[*]}
hierarchy -top fia
proc
opt_expr -mux_undef
opt_clean
write_verilog -noattr $build/fia_elaborated.v
EOF
echo "elaborating $rtl with Yosys ($(yosys -V | cut -d' ' -f2))"
if ! yosys -q -l $build/elaborate.log $build/elaborate.ys > /dev/null; then
    tail -n 20 $build/elaborate.log
    echo "XCHECK FAIL: elaboration"
    exit 1
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit models report their edge-sensitive ifnone paths as unsupported,
# which only drops timing.
echo "compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s fia_xcheck_tb -o $build/fia_xcheck.vvp scripts/xcheck/fia_xcheck_tb.sv \
        $build/fia_elaborated.v "${cell_models[@]}" > $build/compile.log 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' $build/compile.log | tail -n 20
    echo "XCHECK FAIL: compilation"
    exit 1
fi

cat <<EOF
simulated: fia from $rtl with its four fia_plane partitions as RTL, flattened,
  SRAM models from tb/models, kit RVT cell models for the clock gates and
  clock muxes, every register unknown at time zero
EOF
timeout 900 vvp -n $build/fia_xcheck.vvp | tee $build/simulation.log
grep -qx 'XCHECK PASS' $build/simulation.log
