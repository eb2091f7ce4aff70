// ----------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the kit level register file
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Clock pins in phase
  // The block runs both ports on the rising edge of its core clock, so a
  // write clock that rises more than a quarter of the read clock's period
  // apart from it is an error. The check waits for the falling edge of
  // rclk, where both pins have settled, and leaves room for skew.
  realtime read_rise;
  realtime write_rise;
  realtime read_period;
  realtime apart;
  bit      read_seen;

  initial begin
    read_seen   = 1'b0;
    read_period = 0.0;
    write_rise  = 0.0;
  end

  always @(posedge rclk) begin
    if (read_seen)
      read_period = $realtime - read_rise;
    read_rise = $realtime;
    read_seen = 1'b1;
  end

  always @(posedge wclk) write_rise = $realtime;

  always @(negedge rclk) begin
    apart = write_rise - read_rise;
    if (apart < 0.0)
      apart = -apart;
    if (read_period > 0.0 && apart > read_period / 4.0)
      $error("wclk last rose at %0t, rclk at %0t", write_rise, read_rise);
  end

endmodule
