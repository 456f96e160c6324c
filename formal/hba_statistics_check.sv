// Statistics holding register against the count of the last low-word read
//
// The counts start anywhere, so the monitor learns the watched count from its first low-word read made
// with no increment, taking the upper bits from the holding register in the next cycle. From then on, and
// from any reset, it follows the count by its increments. Every low-word read must match the followed
// count, and in every cycle up to the next capture the holding register must complete the 48-bit value
// that the count had at the last low-word read, whatever increments come in between.
module hba_statistics_check
  import hba_pkg::STAT_COUNT;
(
  input logic                  clk,
  input logic                  reset,
  input logic [STAT_COUNT-1:0] increment,
  input logic [3:0]            read_index,
  input logic                  capture_high
);

  logic [31:0] low_word;
  logic [15:0] high_word;

  // Scan shift opens every clock gate and so moves every count, which is outside functional operation.
  hba_statistics u_statistics (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .increment   (increment),
    .read_index  (read_index),
    .capture_high(capture_high),
    .low_word    (low_word),
    .high_word   (high_word)
  );

  // watched statistic, any one, fixed from the start
  logic [3:0] watched;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  always_comb begin
    assume (watched < 4'(STAT_COUNT));
  end

  // monitor
  logic [47:0] count;
  logic        count_known = 1'b0;
  logic        learning = 1'b0;
  logic [31:0] learned_low;
  logic [31:0] held_low;
  logic        held = 1'b0;
  logic [47:0] snapshot;
  logic        snapshot_known = 1'b0;

  logic        low_read;
  logic        step;
  logic        known;
  logic [47:0] current;

  assign low_read = capture_high && (read_index == watched) && !reset;
  assign step = increment[watched];
  assign known = count_known || learning;
  assign current = count_known ? count : {high_word, learned_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      count_known <= 1'b1;
      learning <= 1'b0;
      held <= 1'b0;
      snapshot_known <= 1'b0;
    end else begin
      count <= current + 48'(step);
      count_known <= known;
      learning <= low_read && !known && !step;
      learned_low <= low_word;
      if (low_read) begin
        held <= 1'b1;
        held_low <= low_word;
        snapshot <= current;
        snapshot_known <= known;
      end else if (capture_high) begin
        held <= 1'b0;
      end
    end
  end

  // properties
  always_comb begin
    if (low_read && known) begin
      assert (low_word == current[31:0]);
    end
    if (held && snapshot_known) begin
      assert ({high_word, held_low} == snapshot);
    end
  end

  // A check with no reset yet, nonzero upper bits and a carry out of the low word since the read.
  logic reset_seen = 1'b0;
  logic carried = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (low_read) begin
      carried <= 1'b0;
    end else if (step && count_known && (&count[31:0])) begin
      carried <= 1'b1;
    end
  end

  always_comb begin
    cover (held && snapshot_known && !reset_seen && carried && (snapshot[47:32] != 16'd0));
  end

endmodule
