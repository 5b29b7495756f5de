#!/bin/sh
# Equivalence of the stitched netlist with the RTL
set -eu

build=$1
rtl_files=$2
acs_units=$3
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
std_lib=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_libs="$libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$build/equiv/in"
work=$(realpath "$build/equiv")

# hold the scan enable at 0 behind its pad, which eqcheck reads as a black box, and give the scan-out
# muxes back the constant that the RTL has in place of the chain ends
echo "equiv: netlist of the scan stitch"
FLOW_BUILD=$(realpath "$build") EQUIV_NETLIST=$work/in/stitched.v laypnr -exit -no_init tools/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1
python3 scripts/drop_ports.py "$work/in/stitched.v" "$work/in/net.v" --tie-low scan_en_core \
    --tie-low-pin u_core.u_scan_out_mux.u_scan_out_mux_0/A1 --tie-low-pin u_core.u_scan_out_mux.u_scan_out_mux_1/A1 \
    --tie-low-pin u_core.u_scan_out_mux.u_scan_out_mux_2/A1 --tie-low-pin u_core.u_scan_out_mux.u_scan_out_mux_3/A1

echo "equiv: reference from the RTL, ACS_UNITS=$acs_units"
lib_flags="--lib $std_lib --lib $io_lib"
for lib in $sram_libs; do lib_flags="$lib_flags --lib $lib"; done
# shellcheck disable=SC2086
gatesyn ref --top srx_chip $lib_flags -G ACS_UNITS=$acs_units \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'srx_chip'
verilog_design2_top: 'srx_chip'
liberty_files: ['$std_lib', '$io_lib', '$(echo $sram_libs | sed "s/ /', '/")']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'adc_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['$(realpath "$build/synth/stages")']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

echo "equiv: eqcheck"
cd "$work"
eqcheck --config job.yaml
