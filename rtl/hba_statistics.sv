// Statistics counters and the high-word holding register.
// Each of the twelve 48-bit counts adds one in every cycle in which its increment is high. A read of a
// low word also copies the high 16 bits of the same count into the holding register, which every
// high-word read returns, so both halves of a statistic come from one count.
module hba_statistics
  import hba_pkg::STAT_COUNT;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [STAT_COUNT-1:0] increment,
  input  logic [3:0]            read_index,
  input  logic                  capture_high,
  output logic [31:0]           low_word,
  output logic [15:0]           high_word
);

  logic [47:0] count [STAT_COUNT];
  logic [47:0] selected;
  logic holding_enable;
  logic holding_clk;

  // counters
  for (genvar k = 0; k < STAT_COUNT; k++) begin : g_count
    logic count_enable;
    logic count_clk;
    logic [47:0] value;

    assign count_enable = increment[k] || reset;

    hba_clock_gate u_gate (
      .clk        (clk),
      .enable     (count_enable),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 48'd1;
      end
    end

    assign count[k] = value;
  end

  // read select
  always_comb begin
    selected = '0;
    for (int k = 0; k < STAT_COUNT; k++) begin
      if (read_index == 4'(k)) begin
        selected = count[k];
      end
    end
  end

  assign low_word = selected[31:0];

  // holding register
  assign holding_enable = capture_high || reset;

  hba_clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (holding_enable),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (reset) begin
      high_word <= '0;
    end else begin
      high_word <= selected[47:32];
    end
  end

endmodule
