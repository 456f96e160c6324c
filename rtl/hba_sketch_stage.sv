// Cardinality stage: HyperLogLog sketch table, its window, and the harmonic sum and zero count of the host entry
//
// An update reads its host's 64 four-bit registers at C2 and merges them with the window at C3. At C5 it raises
// its register to its rank, or starts from an empty sketch for a new host, and updates the harmonic sum and zero
// count that complete the host entry. The register value is found a cycle early at C4, from the word that the
// operation ahead is writing, and the new-host case is worked out at C4, so that only one subtract and one compare
// are left in C5.
module hba_sketch_stage
  import hba_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // Each stage takes only the settings and operation fields it uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t    settings,

  // operations from ingress
  input  logic         hold,
  input  logic         op_valid,
  input  op_t          op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         window_block,

  // C4, the cardinality part of the merged host entry
  input  logic [23:0]  merged_hsum,
  input  logic [7:0]   merged_zeros,
  input  logic         merged_sketch_reported,

  // C5, from the host stage
  input  logic         host_new,
  input  logic         displace_report,

  // C5, to the host window
  output logic [23:0]  result_hsum,
  output logic [7:0]   result_zeros,
  output logic         result_sketch_reported,

  // C6, to the report builder
  output logic         sketch_threshold,
  output logic         sketch_owed,
  output logic [23:0]  report_hsum,
  output logic [7:0]   report_zeros
);

  localparam int CARD_BITS = 33;

  typedef struct packed {
    logic                   flush;
    logic [INDEX_BITS-1:0]  index;
    logic [5:0]             register_index;
    logic [3:0]             rank;
  } sketch_op_t;

  sketch_op_t                 op_fields;

  logic                       c2_valid;
  sketch_op_t                 c2_op;
  logic                       c2_skip;
  logic                       skip_next;
  logic                       window_hit;
  logic                       window_held_hit;
  logic                       read_wanted;

  logic                       c3_valid;
  sketch_op_t                 c3_op;
  logic [BANKS-1:0]           c3_bank;

  logic                       c4_valid;
  sketch_op_t                 c4_op;
  logic [WORD_BITS-1:0]       c4_word;
  logic                       c4_ahead;
  logic                       c4_ahead_card;
  logic                       c4_fold;
  logic                       c4_fold_card;
  logic                       c4_same_register;
  logic [NIBBLES-1:0]         c4_select;

  logic                       c5_valid;
  logic                       c5_flush;
  logic [INDEX_BITS-1:0]      c5_index;
  logic [3:0]                 c5_rank;
  logic [WORD_BITS-1:0]       c5_word;
  logic [CARD_BITS-1:0]       c5_card;
  logic                       c5_ahead;
  logic                       c5_ahead_card;
  logic [NIBBLES-1:0]         c5_select;
  logic [3:0]                 c5_value;
  logic [15:0]                c5_low_weight;
  logic [15:0]                c5_high_weight;
  logic [23:0]                c5_hsum_new;
  logic                       c5_crossed_new;

  logic [WORD_BITS-1:0]       sketch_out;
  logic [CARD_BITS-1:0]       card_out;

  logic [BANKS-1:0]                  drain;
  logic [BANKS-1:0][ROW_BITS-1:0]    drain_row;
  logic [BANKS-1:0][WORD_BITS-1:0]   drain_data;
  logic [WORD_BITS-1:0]              bank_word [BANKS];
  logic [WORD_BITS-1:0]              read_word;
  logic [WORD_BITS-1:0]              merged_word;

  logic [WORD_BITS-1:0]       base;
  logic [3:0]                 raised;
  logic [WORD_BITS-1:0]       sketch_next;
  logic                       write_next;
  logic                       enable;

  assign op_fields.flush = op.flush;
  assign op_fields.index = op.index;
  assign op_fields.register_index = op.sketch_register;
  assign op_fields.rank = op.sketch_rank;
  assign enable = settings.report_enable[KIND_SKETCH];

  // C2 register
  logic c2_clk;

  hba_clock_gate u_c2_gate (
    .clk        (clk),
    .enable     (!hold && op_valid),
    .test_enable(scan_en),
    .gated_clk  (c2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
    end else if (!hold) begin
      c2_valid <= op_valid;
    end
  end

  always_ff @(posedge c2_clk) begin
    c2_op <= op_fields;
  end

  // skipped read, the same rule as the host stage
  assign skip_next = hold
                   ? ((c3_valid && !c3_op.flush && (c3_op.index == c2_op.index)) || window_held_hit)
                   : ((c2_valid && !c2_op.flush && (c2_op.index == op.index))
                     || (c3_valid && !c3_op.flush && (c3_op.index == op.index)) || window_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_skip <= 1'b0;
    end else begin
      c2_skip <= skip_next;
    end
  end

  // A sweep visit leaves the sketch alone and does not read it.
  assign read_wanted = c2_valid && !c2_op.flush && !c2_skip;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  read_issue;
    logic                  select;
    logic [ROW_BITS-1:0]   address;

    assign read_issue = read_wanted && !hold && (c2_op.index[1:0] == 2'(b));
    assign select = read_issue || drain[b];
    assign address = read_issue ? c2_op.index[INDEX_BITS-1:2] : drain_row[b];

    hba_sram_256x128 u_lo (
      .clk       (clk),
      .select    (select),
      .write     (drain[b]),
      .address   (address),
      .write_data(drain_data[b][127:0]),
      .read_data (bank_word[b][127:0])
    );

    hba_sram_256x128 u_hi (
      .clk       (clk),
      .select    (select),
      .write     (drain[b]),
      .address   (address),
      .write_data(drain_data[b][255:128]),
      .read_data (bank_word[b][255:128])
    );
  end

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (c3_bank[b]) begin
        read_word = read_word | bank_word[b];
      end
    end
  end

  // window
  assign write_next = c5_valid && !c5_flush;

  hba_window #(
    .DEPTH(WINDOW_DEPTH),
    .WIDTH(WORD_BITS)
  ) u_window (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .write_valid(write_next),
    .write_key  (c5_index),
    .write_mask ({NIBBLES{1'b1}}),
    .write_data (sketch_next),
    .read_wanted(read_wanted),
    .read_bank  (c2_op.index[1:0]),
    .hold       (hold),
    .block      (window_block),
    .ahead_valid     (op_valid && !op.flush),
    .ahead_key       (op.index),
    .ahead_held_valid(c2_valid && !c2_op.flush),
    .ahead_held_key  (c2_op.index),
    .ahead_hit       (window_hit),
    .ahead_held_hit  (window_held_hit),
    .lookup_key (c2_op.index),
    .read_data  (read_word),
    .merged_data(merged_word),
    .drain      (drain),
    .drain_row  (drain_row),
    .drain_data (drain_data)
  );

  // C3 register
  logic c3_clk;

  hba_clock_gate u_c3_gate (
    .clk        (clk),
    .enable     (c2_valid && !hold),
    .test_enable(scan_en),
    .gated_clk  (c3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid && !hold;
    end
  end

  always_ff @(posedge c3_clk) begin
    c3_op <= c2_op;
    for (int b = 0; b < BANKS; b++) begin
      c3_bank[b] <= (c2_op.index[1:0] == 2'(b));
    end
  end

  // C4 register, with the operations one and two ahead of the same index. The sketch word comes from updates
  // alone, while every operation, sweep visits too, passes the cardinality part on.
  logic c4_clk;
  logic same_one_ahead;
  logic same_two_ahead;

  assign same_one_ahead = c4_valid && (c4_op.index == c3_op.index);
  assign same_two_ahead = c5_valid && (c5_index == c3_op.index);

  hba_clock_gate u_c4_gate (
    .clk        (clk),
    .enable     (c3_valid),
    .test_enable(scan_en),
    .gated_clk  (c4_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge c4_clk) begin
    c4_op <= c3_op;
    c4_word <= merged_word;
    c4_ahead <= same_one_ahead && !c4_op.flush;
    c4_ahead_card <= same_one_ahead;
    c4_fold <= same_two_ahead && !c5_flush;
    c4_fold_card <= same_two_ahead;
    c4_same_register <= (c4_op.register_index == c3_op.register_index);
    for (int n = 0; n < NIBBLES; n++) begin
      c4_select[n] <= (c3_op.register_index == 6'(n));
    end
  end

  // C4 precompute: the register value this update will see at C5. When the operation now at C5 writes the same
  // word, only the register it raises differs from the word it started from.
  logic [3:0]   value_ahead;
  logic [3:0]   value_next;
  logic [3:0]   value_merged;
  logic [3:0]   value_folded;
  logic [3:0]   value_base;
  logic [15:0]  low_weight_next;
  logic [15:0]  high_weight_next;
  logic [23:0]  hsum_new_next;

  always_comb begin
    value_merged = '0;
    value_folded = '0;
    value_base = '0;
    for (int n = 0; n < NIBBLES; n++) begin
      if (c4_select[n]) begin
        value_merged = value_merged | c4_word[4*n +: 4];
        value_folded = value_folded | sketch_out[4*n +: 4];
        value_base = value_base | base[4*n +: 4];
      end
    end
  end

  always_comb begin
    if (c4_same_register) begin
      value_ahead = raised;
    end else if (host_new) begin
      value_ahead = 4'd0;
    end else begin
      value_ahead = value_base;
    end
  end

  assign value_next = c4_ahead ? value_ahead : (c4_fold ? value_folded : value_merged);

  // Raising a register from m to r takes 2^(15-m) - 2^(15-r) off the sum, a run of ones from bit 15-r up to
  // bit 14-m. The two ends are kept as masks, and their AND is the amount.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      low_weight_next[k] = (5'(k) + 5'(c4_op.rank)) >= 5'd15;
      high_weight_next[k] = (5'(k) + 5'(value_next)) < 5'd15;
    end
  end

  // A new host raises one register from zero in an empty sketch.
  assign hsum_new_next = HSUM_EMPTY - 24'(low_weight_next & 16'h7FFF);

  // C5 register
  logic c5_clk;

  hba_clock_gate u_c5_gate (
    .clk        (clk),
    .enable     (c4_valid),
    .test_enable(scan_en),
    .gated_clk  (c5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge c5_clk) begin
    c5_flush <= c4_op.flush;
    c5_index <= c4_op.index;
    c5_rank <= c4_op.rank;
    c5_word <= c4_fold ? sketch_out : c4_word;
    c5_card <= c4_fold_card ? card_out : {merged_sketch_reported, merged_zeros, merged_hsum};
    c5_ahead <= c4_ahead;
    c5_ahead_card <= c4_ahead_card;
    c5_select <= c4_select;
    c5_value <= value_next;
    c5_low_weight <= low_weight_next;
    c5_high_weight <= high_weight_next;
    c5_hsum_new <= hsum_new_next;
    c5_crossed_new <= (hsum_new_next < settings.sketch_threshold);
  end

  // C5 sketch word
  assign base = c5_ahead ? sketch_out : c5_word;
  assign raised = (host_new || (c5_rank > c5_value)) ? c5_rank : c5_value;

  always_comb begin
    for (int n = 0; n < NIBBLES; n++) begin
      if (c5_select[n]) begin
        sketch_next[4*n +: 4] = raised;
      end else if (host_new) begin
        sketch_next[4*n +: 4] = 4'd0;
      end else begin
        sketch_next[4*n +: 4] = base[4*n +: 4];
      end
    end
  end

  // C5 harmonic sum and zero count, worked out for both candidate entries and picked afterwards. The threshold
  // compare is against the threshold plus the amount, so it does not wait for the subtract.
  logic [CARD_BITS-1:0]       card_source [2];
  logic [CARD_BITS-1:0]       card_kept [2];
  logic [1:0]                 crossed_kept;
  logic [1:0]                 crossed_before;
  logic [15:0]                amount;
  logic [24:0]                threshold_plus;
  logic [CARD_BITS-1:0]       card_before;
  logic [CARD_BITS-1:0]       card_new;
  logic [CARD_BITS-1:0]       card_next;
  logic                       threshold_next;
  logic                       owed_next;

  assign card_source[0] = card_out;
  assign card_source[1] = c5_card;
  assign amount = c5_low_weight & c5_high_weight;
  assign threshold_plus = {1'b0, settings.sketch_threshold} + 25'(amount);

  // Every rank is at least one, so a register at zero is always raised.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      crossed_kept[k] = {1'b0, card_source[k][23:0]} < threshold_plus;
      crossed_before[k] = card_source[k][23:0] < settings.sketch_threshold;
      card_kept[k] = {card_source[k][32] || (enable && crossed_kept[k]),
                      card_source[k][31:24] - 8'(c5_high_weight[14]),
                      card_source[k][23:0] - 24'(amount)};
    end
  end

  assign card_before = c5_ahead_card ? card_source[0] : card_source[1];
  assign card_new = {!displace_report && enable && c5_crossed_new, ZEROS_EMPTY - 8'd1, c5_hsum_new};

  always_comb begin
    if (c5_flush) begin
      card_next = card_before;
    end else if (host_new) begin
      card_next = card_new;
    end else begin
      card_next = c5_ahead_card ? card_kept[0] : card_kept[1];
    end
  end

  always_comb begin
    if (c5_flush) begin
      threshold_next = 1'b0;
    end else if (host_new) begin
      threshold_next = enable && c5_crossed_new;
    end else if (c5_ahead_card) begin
      threshold_next = enable && crossed_kept[0] && !card_source[0][32];
    end else begin
      threshold_next = enable && crossed_kept[1] && !card_source[1][32];
    end
  end

  assign owed_next = enable && (c5_ahead_card ? crossed_before[0] : crossed_before[1]) && !card_before[32];

  assign result_hsum = card_next[23:0];
  assign result_zeros = card_next[31:24];
  assign result_sketch_reported = card_next[32];

  // bypass outputs and C6 report parts
  logic out_clk;
  logic c6_clk;

  hba_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (write_next),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  hba_clock_gate u_c6_gate (
    .clk        (clk),
    .enable     (c5_valid),
    .test_enable(scan_en),
    .gated_clk  (c6_clk)
  );

  always_ff @(posedge out_clk) begin
    sketch_out <= sketch_next;
  end

  always_ff @(posedge c6_clk) begin
    card_out <= card_next;
    sketch_threshold <= threshold_next;
    sketch_owed <= owed_next;
    report_hsum <= (displace_report || c5_flush) ? card_before[23:0] : card_next[23:0];
    report_zeros <= (displace_report || c5_flush) ? card_before[31:24] : card_next[31:24];
  end

endmodule
