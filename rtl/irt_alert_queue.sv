// ----------------------------------------------------------------------
// irt_alert_queue.sv : eight-entry alert queue and event credit
// ----------------------------------------------------------------------

module irt_alert_queue (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        event_accept,
  input  logic        formed_valid,
  input  logic        formed_alert,
  input  logic [63:0] formed_data,
  output logic        credit_available,

  output logic        alert_valid,
  input  logic        alert_ready,
  output logic [63:0] alert_data,
  output logic        count_alert
);

  localparam int Depth = 8;

  // ----------------------------------------------------------------------
  // Queue input (cycle 6)
  // ----------------------------------------------------------------------

  logic        entry_valid;
  logic        entry_alert;
  logic [63:0] entry_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
      entry_alert <= 1'b0;
    end else begin
      entry_valid <= formed_valid;
      entry_alert <= formed_alert;
    end
  end

  always_ff @(posedge clk) begin
    if (formed_alert) begin
      entry_data <= formed_data;
    end
  end

  // ----------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------

  // Entry 0 is the head and drives the alert port straight from its flops.
  // A pop shifts every entry down by one.
  logic             push;
  logic             pop;
  logic [Depth-1:0] valid;
  logic [63:0]      data [Depth];
  logic [Depth-1:0] shifted_valid;
  logic [Depth-1:0] write_here;

  assign push = entry_valid && entry_alert;
  assign pop  = valid[0] && alert_ready;

  always_comb begin
    for (int index = 0; index < Depth; index++) begin
      if (index == Depth - 1) begin
        shifted_valid[index] = pop ? 1'b0 : valid[index];
      end else begin
        shifted_valid[index] = pop ? valid[index + 1] : valid[index];
      end
    end
    for (int index = 0; index < Depth; index++) begin
      if (index == 0) begin
        write_here[index] = push && !shifted_valid[index];
      end else begin
        write_here[index] = push && !shifted_valid[index] && shifted_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_here;
    end
  end

  // One register per entry in its own generate scope, because synthesis
  // folds a register array into two 256-bit words whose flop names no
  // longer match the RTL.
  for (genvar index = 0; index < Depth; index++) begin : g_entry
    logic [63:0] word;

    if (index < Depth - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_here[index]) begin
          word <= entry_data;
        end else if (pop) begin
          word <= data[index + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (write_here[index]) begin
          word <= entry_data;
        end
      end
    end

    assign data[index] = word;
  end

  assign alert_valid = valid[0];
  assign alert_data  = data[0];
  assign count_alert = pop;

  // ----------------------------------------------------------------------
  // Event credit
  // ----------------------------------------------------------------------

  // Every accepted event holds one credit until its alert leaves the queue,
  // or until the edge where it would have entered the queue when it raises
  // no alert.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       leave;

  assign leave         = entry_valid && !entry_alert;
  assign reserved_next = reserved + {3'd0, event_accept} - {3'd0, leave} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  assign credit_available = reserved_next < 4'd8;

endmodule
