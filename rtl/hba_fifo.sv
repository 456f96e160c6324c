// Register FIFO with one clock-gated entry per word
module hba_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 256
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] free,
  output logic [WIDTH-1:0]           head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] selected_word [DEPTH];

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    hba_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_select[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign selected_word[slot] = read_select[slot] ? word : '0;
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | selected_word[slot];
    end
  end

  // pointers and free count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      free <= COUNT_BITS'(DEPTH);
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        free <= free - COUNT_BITS'(1);
        empty <= 1'b0;
      end else if (pop && !push) begin
        free <= free + COUNT_BITS'(1);
        empty <= free == COUNT_BITS'(DEPTH - 1);
      end
    end
  end

endmodule
