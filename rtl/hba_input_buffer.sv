// Three-entry input buffer at the flow-update port.
// The entry at the write pointer samples the port in every cycle in which upd_ready is high, so upd_data
// reaches flop inputs with no logic on the way, and upd_valid only moves the pointer and the count. upd_ready
// is a flop whose next value comes from registers alone: it is high when the count plus the current upd_ready
// is at most two, which leaves room for the transfer that arrives while a hold keeps the head in place. Every
// entry is visible beside a one-hot head select, so the reader can work on each entry before selecting.
module hba_input_buffer #(
  parameter int WIDTH = 169
) (
  input  logic                  clk,
  input  logic                  core_reset_ready,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  accept_enable,

  // flow-update port
  input  logic                  upd_valid,
  input  logic [WIDTH-1:0]      upd_word,
  output logic                  upd_ready,

  // entries and head
  input  logic                  pop,
  output logic                  head_valid,
  output logic [2:0]            head_select,
  output logic [2:0][WIDTH-1:0] entry_word,
  output logic                  transfer
);

  logic [2:0] write_select;
  logic [1:0] count;
  logic room_next;

  assign transfer = upd_valid && upd_ready;
  assign head_valid = count != 2'd0;

  // entries
  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    hba_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_select[slot] && upd_ready),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= upd_word;
    end

    assign entry_word[slot] = word;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 3'b001;
      head_select <= 3'b001;
      count <= 2'd0;
    end else begin
      if (transfer) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      if (pop) begin
        head_select <= {head_select[1:0], head_select[2]};
      end
      if (transfer && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !transfer) begin
        count <= count - 2'd1;
      end
    end
  end

  // ready flop
  // The flop takes the reset one stage ahead of the buffer, so it is already low in the first cycle in which
  // the buffer is in reset. The unit reset term keeps it low in the cycle between the two releases.
  assign room_next = (count == 2'd0) || (count == 2'd1) || (count == 2'd2 && !upd_ready);

  always_ff @(posedge clk) begin
    if (core_reset_ready) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= room_next && accept_enable && !reset;
    end
  end

endmodule
