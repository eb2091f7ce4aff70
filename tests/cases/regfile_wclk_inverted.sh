#!/usr/bin/env bash
# ----------------------------------------------------------------------
# regfile_wclk_inverted.sh : level file model with its write clock inverted
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=${IRT_WORK:-$root/build/tb/cases}/regfile_wclk_inverted
model=$root/models/fakeregfile_128x64.sv
mkdir -p "$work"

command -v verilator > /dev/null || { echo "case regfile_wclk_inverted: verilator not found"; exit 1; }
[ -f "$model" ] || { echo "case regfile_wclk_inverted: $model not found"; exit 1; }

# Writes on clk, with +invert the write clock is ~clk
cat > "$work/wclk_tb.sv" << 'EOF'
`timescale 1ns / 1ps
module wclk_tb;
  logic        clk = 1'b0;
  logic        invert;
  logic [6:0]  row = '0;
  logic [63:0] data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  (row),
    .rdata_out (data),
    .wclk      (clk ^ invert),
    .wen_in    (1'b1),
    .waddr_in  (row),
    .wdata_in  ({57'd0, row}),
    .wmask_in  ('1)
  );

  always #0.5 clk = ~clk;

  initial begin
    invert = $test$plusargs("invert");
    repeat (20) begin
      @(posedge clk);
      row <= row + 7'd1;
    end
    $display("WCLK TB DONE");
    $finish;
  end
endmodule
EOF

rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/obj" --top-module wclk_tb \
  -o wclk_tb "$work/wclk_tb.sv" "$model" > "$work/build.log" 2>&1
[ -x "$work/obj/wclk_tb" ] || { echo "case regfile_wclk_inverted: FAIL: the model did not build, see $work/build.log"; exit 1; }

# Write clock in phase
in_phase=$(timeout 60 "$work/obj/wclk_tb" 2>&1)
status=$?
if [ $status -ne 0 ] || ! grep -qx 'WCLK TB DONE' <<< "$in_phase" || grep -q 'wclk last rose' <<< "$in_phase"; then
  echo "$in_phase"
  echo "case regfile_wclk_inverted: FAIL: the model stopped with both clock pins on clk"
  exit 1
fi

# Write clock inverted
inverted=$(timeout 60 "$work/obj/wclk_tb" +invert 2>&1)
status=$?
echo "$inverted"
if [ $status -eq 0 ] && grep -qx 'WCLK TB DONE' <<< "$inverted"; then
  echo "case regfile_wclk_inverted: FAIL: the model ran on with wclk inverted"
  exit 1
fi
if ! grep -q 'wclk last rose at [0-9]*, rclk at [0-9]*' <<< "$inverted"; then
  echo "case regfile_wclk_inverted: FAIL: the model stopped for another reason"
  exit 1
fi
echo "case regfile_wclk_inverted: the model stopped as expected"
