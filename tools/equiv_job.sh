#!/bin/sh
stages=$(realpath "$1")
shift
echo "input_paths:"
echo "  - ['in/ref.v', 'in/rtl.v.boxes']"
echo "  - ['in/netlist.v', 'in/rtl.v.boxes']"
echo "verilog_design1_top: '${DESIGN_TOP}'"
echo "verilog_design2_top: '${DESIGN_TOP}'"
printf "liberty_files: ["
separator=""
for lib in "$@"; do
  printf "%s'%s'" "$separator" "$lib"
  separator=", "
done
echo "]"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: words"
echo "registers: paired"
echo "clock: ['core_clk', 'fab_clk']"
echo "control_rule: off"
echo "constants: {scan_en: 0}"
echo "hints: ['${stages}']"
echo "report_json: 'equiv.json'"
echo "threads: ${THREADS}"
echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
