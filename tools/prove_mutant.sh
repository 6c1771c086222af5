#!/bin/bash
set -u

if [ $# -lt 6 ]; then
  echo "usage: $0 WORK MODULE FILE LINE OLD NEW [PARAM=VALUE ...]" >&2
  echo "  environment: PROVE_WRAPPER (masked_line, free_list, ingress_line), PROVE_CLOCKS, PROVE_RESETS," >&2
  echo "  PROVE_RESET_CYCLES, PROVE_CONSTANTS, PROVE_UNSET, PROVE_THREADS, PROVE_WALL, PROVE_DESIGN" >&2
  echo "  exit 0 only for a proof of equivalence" >&2
  exit 2
fi
work=$1
module=$2
file=$3
line=$4
old=$5
new=$6
shift 6

root=${PROVE_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  sram_libs="$sram_libs --lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
params=""
for setting in "$@"; do
  params="$params -G $setting"
done

# SOURCES
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/in"
work=$(readlink -f "$work")
# PROVE_DESIGN names another design description, such as that of a patched copy, whose file
# names count from the project's root.
design=${PROVE_DESIGN:-design.json}
sources=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 2
for source in $sources; do
  cp "$root/$source" "$work/golden/"
  cp "$root/$source" "$work/mutant/"
done

# OBSERVATION WRAPPERS
# masked_line: the assembler with cand_data seen only while cand_write is high, as the bank
# write takes it. free_list: the buffer manager with its free-list memory, modelled with both
# ports writing, so that only what the memory holds and returns is compared. ingress_line: one
# link's ingress cross-die registers of the top in front of an assembler, whose outputs are
# compared as in masked_line; the mutation is then given on the wrapper's own lines.
top=$module
held="constants: {${PROVE_CONSTANTS:-scan_en: 0}}"
case ${PROVE_WRAPPER:-none} in
  none) ;;
  masked_line)
    top=prove_masked_line
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_masked_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_first,
  input  logic         in_end,
  input  logic         in_good,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
  output logic [8:0]   cand_addr,
  output logic         cand_write,
  output logic         cand_link,
  output logic [7:0]   cand_link_block,
  output logic         cand_desc,
  output logic [31:0]  cand_desc_data,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);
  logic [127:0] cand_data;
  logic         grant;

  trk_line_assembler u_assembler (.*);

  // The line writer grants only a valid candidate.
  assign grant = grant_request & cand_valid;

  assign cand_written_data = cand_write ? cand_data : 128'd0;
endmodule
EOF
    ;;
  free_list)
    top=prove_free_list
    held=""
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_free_list (
  input  logic             clk,
  input  logic             rst_n,
  output logic [3:0]       spare_valid,
  output logic [3:0][7:0]  spare_block,
  input  logic [3:0]       spare_take,
  input  logic [3:0][1:0]  open_packets,
  input  logic [3:0][3:0]  open_blocks,
  input  logic [3:0][6:0]  queued,
  output logic [3:0]       room,
  input  logic             link_we,
  input  logic [7:0]       link_addr,
  input  logic [7:0]       link_data,
  input  logic [3:0]       link_grant,
  input  logic [3:0]       link_cand,
  input  logic [3:0][7:0]  link_cand_block,
  input  logic             reader_link_read,
  input  logic [7:0]       reader_link_addr,
  output logic [7:0]       link_rdata,
  input  logic             reader_free,
  input  logic [7:0]       reader_free_block,
  input  logic [1:0]       reader_free_link,
  output logic             push_full,
  input  logic             drop_valid,
  input  logic [7:0]       drop_block,
  input  logic [7:0]       drop_length,
  input  logic [1:0]       drop_link,
  output logic             walker_ready
);
  logic        free_a_en;
  logic [7:0]  free_a_addr;
  logic [15:0] free_a_wdata;
  logic [15:0] free_a_mask;
  logic        free_b_en;
  logic        free_b_we;
  logic [7:0]  free_b_addr;
  logic [15:0] free_b_wdata;
  logic [15:0] free_b_mask;
  logic [15:0] free_b_rdata;
  logic [15:0] memory [256];

  trk_buffer_manager u_buffers (.*);

  // Port A always writes. Port B reads or writes, and its output holds over a write.
  always_ff @(posedge clk) begin
    if (free_a_en)
      memory[free_a_addr] <= (memory[free_a_addr] & ~free_a_mask) | (free_a_wdata & free_a_mask);
    if (free_b_en && free_b_we)
      memory[free_b_addr] <= (memory[free_b_addr] & ~free_b_mask) | (free_b_wdata & free_b_mask);
    if (free_b_en && !free_b_we)
      free_b_rdata <= memory[free_b_addr];
  end
endmodule
EOF
    ;;
  ingress_line)
    top=prove_ingress_line
    cat > "$work/golden/wrapper.sv" <<'EOF'
module prove_ingress_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic         rx_first,
  input  logic         rx_end,
  input  logic         rx_good,
  input  logic         discard,
  input  logic         spare_valid,
  input  logic [7:0]   spare_block,
  input  logic         grant_request,
  output logic         cand_valid,
  output logic         cand_end,
  output logic         cand_urgent,
  output logic [6:0]   cand_flow,
  output logic [8:0]   cand_seq,
  output logic [127:0] cand_written_data,
  output logic [8:0]   cand_addr,
  output logic         cand_write,
  output logic         cand_link,
  output logic [7:0]   cand_link_block,
  output logic         cand_desc,
  output logic [31:0]  cand_desc_data,
  output logic         spare_take,
  output logic [1:0]   open_packets,
  output logic [3:0]   open_blocks,
  output logic         ev_flush
);
  logic         rxw_valid_q, rxw_first_q, rxw_end_q, rxw_good_q;
  logic [31:0]  rxw_data_q;
  logic [127:0] cand_data;
  logic         grant;

  // The top's ingress register statement for one link, with the data register's clock gate
  // written as its load enable.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rxw_valid_q  <= '0;
      rxw_first_q  <= '0;
      rxw_end_q    <= '0;
      rxw_good_q   <= '0;
    end else begin
      rxw_valid_q  <= rx_valid;
      rxw_first_q  <= rx_first;
      rxw_end_q    <= rx_end;
      rxw_good_q   <= rx_good;
    end

  always_ff @(posedge clk)
    if (rx_valid)
      rxw_data_q <= rx_data;

  trk_line_assembler u_assembler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (rxw_valid_q),
    .in_data         (rxw_data_q),
    .in_first        (rxw_first_q),
    .in_end          (rxw_end_q),
    .in_good         (rxw_good_q),
    .discard         (discard),
    .spare_valid     (spare_valid),
    .spare_block     (spare_block),
    .grant           (grant),
    .cand_valid      (cand_valid),
    .cand_end        (cand_end),
    .cand_urgent     (cand_urgent),
    .cand_flow       (cand_flow),
    .cand_seq        (cand_seq),
    .cand_data       (cand_data),
    .cand_addr       (cand_addr),
    .cand_write      (cand_write),
    .cand_link       (cand_link),
    .cand_link_block (cand_link_block),
    .cand_desc       (cand_desc),
    .cand_desc_data  (cand_desc_data),
    .spare_take      (spare_take),
    .open_packets    (open_packets),
    .open_blocks     (open_blocks),
    .ev_flush        (ev_flush)
  );

  assign grant = grant_request & cand_valid;

  assign cand_written_data = cand_write ? cand_data : 128'd0;
endmodule
EOF
    ;;
  *)
    echo "prove_mutant: FAIL, unknown wrapper ${PROVE_WRAPPER}" >&2
    exit 2
    ;;
esac
if [ "$top" != "$module" ]; then
  cp "$work/golden/wrapper.sv" "$work/mutant/wrapper.sv"
  sources="$sources wrapper.sv"
fi

# MUTATION
# The change must match exactly once on the given line, or the proof would be of something else.
target=$work/mutant/$(basename "$file")
original=$work/golden/$(basename "$file")
if [ ! -f "$original" ]; then
  echo "prove_mutant: FAIL, $file is not among the sources" >&2
  exit 2
fi
count=$(sed -n "${line}p" "$target" | grep -oF -- "$old" | wc -l)
if [ "$count" -ne 1 ]; then
  echo "prove_mutant: FAIL, '$old' found $count times on line $line of $file" >&2
  exit 2
fi
OLD=$old NEW=$new LINE=$line perl -i -pe 'if ($. == $ENV{LINE}) { s/\Q$ENV{OLD}\E/$ENV{NEW}/ }' "$target"
if diff "$original" "$target" > "$work/mutation.diff"; then
  echo "prove_mutant: FAIL, the mutation changed nothing" >&2
  exit 2
fi
cat "$work/mutation.diff"

# REFERENCE AND MUTATED NETLIST
golden_files=""
mutant_files=""
for source in $sources; do
  golden_files="$golden_files $work/golden/$(basename "$source")"
  mutant_files="$mutant_files $work/mutant/$(basename "$source")"
done
gatesyn ref --top "$top" --lib "$cell_lib" $sram_libs $params \
  -o "$work/in/golden.v" $golden_files > "$work/golden.log" 2>&1 || {
  tail -20 "$work/golden.log"
  echo "prove_mutant: FAIL, no reference of the original" >&2
  exit 2
}
gatesyn --top "$top" --lib "$cell_lib" $sram_libs $params --same-polarity --threads "${PROVE_THREADS:-4}" \
  --stages "$work/in/stages" -o "$work/in/mutant.v" $mutant_files > "$work/mutant.log" 2>&1 || {
  tail -20 "$work/mutant.log"
  echo "prove_mutant: FAIL, the mutated module did not synthesize" >&2
  exit 2
}

# JOB
# Registers are free and compared after reset, so a register that only lost its reset is seen
# from the first clock after the reset on. The control rule is off because an extra clock-gate
# pulse that loads an unchanged value is the whole of some mutants, and only outputs count.
# Races are held because every module's reset is released by the synchronizer just after a
# clock edge, never on one. Registers that no reset sets power up as the checker's strict
# setting (fixed) has them, since a pass under chosen_after_reset says less.
quoted_libs="'$cell_lib'"
clocks=${PROVE_CLOCKS:-clk}
resets=${PROVE_RESETS:-rst_n}
quoted_clocks=$(printf "'%s', " $clocks)
reset_map=$(printf "%s: 0, " $resets)
for lib in $sram_libs; do
  [ "$lib" = "--lib" ] || quoted_libs="$quoted_libs, '$lib'"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: reset
reset: {${reset_map%, }}
reset_cycles: ${PROVE_RESET_CYCLES:-2}
golden_x: free
unset_registers: ${PROVE_UNSET:-fixed}
coarse_cells: true
hints: ['in/stages']
clock: [${quoted_clocks%, }]
control_rule: off
race: hold
$held
threads: ${PROVE_THREADS:-4}
budget_wall_s: ${PROVE_WALL:-900}
report_json: 'report.json'
EOF

# PROOF
cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -n 5 eqcheck.log
case $status in
  0) echo "prove_mutant: PASS, $module with the mutation is equivalent" ;;
  1) echo "prove_mutant: FAIL, $module with the mutation differs" ;;
  *) echo "prove_mutant: FAIL, no proof (eqcheck exit $status)" ;;
esac
exit $status
