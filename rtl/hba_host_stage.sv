// Host stage: host table, its window, tag check, allocation and the six traffic counters
//
// An operation reads its bank at C2 and merges the returned entry with the window at C3, where the output of
// the operation two ahead is also taken in. At C4 it is modified against the output of the operation just ahead
// or the merged word, whichever is the youngest write of its index, and the cardinality stage completes the entry
// at C5, when the whole word enters the window. After a core reset the table is walked and every entry written
// invalid, four banks at once.
module hba_host_stage
  import hba_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  // Each stage takes only the settings and operation fields it uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t             settings,

  // operations from ingress
  input  logic                  hold,
  input  logic                  op_valid,
  input  op_t                   op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  window_block,
  output logic                  walk_busy,

  // C4, the cardinality part of the merged host entry
  output logic [23:0]           merged_hsum,
  output logic [7:0]            merged_zeros,
  output logic                  merged_sketch_reported,

  // C5, to the cardinality and beacon stages
  output logic                  host_new,
  output logic                  displace_report,

  // C5, from the cardinality stage
  input  logic [23:0]           result_hsum,
  input  logic [7:0]            result_zeros,
  input  logic                  result_sketch_reported,

  // C6, report parts of the cardinality and beacon stages
  input  logic                  sketch_threshold,
  input  logic                  sketch_owed,
  input  logic [23:0]           report_hsum,
  input  logic [7:0]            report_zeros,
  input  logic                  beacon_threshold,
  input  logic                  beacon_owed,
  input  logic [31:0]           report_candidate,
  input  logic [7:0]            report_streak,

  // report at the end of C6, statistics
  output logic                  report_valid,
  output logic [WORD_BITS-1:0]  report_data,
  output logic                  stat_eviction,
  output logic                  stat_skipped_read
);

  // The merge at C3 misses the writes of the two operations ahead, two cycles from merge to window entry. Both
  // come from the one output register c5_host_out, the older at C3 and the newer at C4.
  localparam int PART_BITS = HOST_HSUM;
  localparam int ENTRY_BITS = HOST_REPORTED_SKETCH + 4;
  localparam int FIELD_BITS = HOST_HSUM - HOST_ADDR;
  localparam logic [ENTRY_BITS/4-1:0] ENTRY_MASK = '1;

  typedef struct packed {
    logic                   flush;
    logic [INDEX_BITS-1:0]  index;
    logic [15:0]            epoch;
    logic [31:0]            src_addr;
    logic [31:0]            byte_delta;
    logic [15:0]            packet_delta;
    logic                   syn;
    logic                   rst;
    logic                   lowport;
  } host_op_t;

  host_op_t                     op_fields;

  logic                         c2_valid;
  host_op_t                     c2_op;
  logic                         c2_skip;
  logic                         skip_next;
  logic                         window_hit;
  logic                         window_held_hit;
  logic                         read_wanted;
  logic [40:0]                  bytes_rest_next;
  logic [16:0]                  syn_rest_next;

  logic                         c3_valid;
  host_op_t                     c3_op;
  logic [BANKS-1:0]             c3_bank;
  logic                         c3_fold;
  logic                         c3_bytes_low;
  logic [39:0]                  c3_bytes_rest;
  logic                         c3_syn_low;
  logic [15:0]                  c3_syn_rest;

  logic                         c4_valid;
  host_op_t                     c4_op;
  logic [ENTRY_BITS-1:0]        c4_word;
  logic                         c4_match;
  logic                         c4_bytes_low;
  logic [39:0]                  c4_bytes_rest;
  logic                         c4_syn_low;
  logic [15:0]                  c4_syn_rest;

  logic                         c5_valid;
  logic                         c5_flush;
  logic [INDEX_BITS-1:0]        c5_index;
  logic [PART_BITS-1:0]         c5_host_out;
  logic                         c5_write;
  logic                         c5_host_new;
  logic [1:0]                   c5_displace_kind;
  logic                         c5_found;
  logic                         c5_traffic_threshold;
  logic                         c5_traffic_owed;
  logic                         c5_eviction;
  logic [FIELD_BITS-1:0]        c5_found_fields;

  logic                         c6_valid;
  logic                         c6_flush;
  logic [1:0]                   c6_displace_kind;
  logic                         c6_traffic_threshold;
  logic                         c6_traffic_owed;
  logic [FIELD_BITS-1:0]        c6_fields;

  logic [ROW_BITS-1:0]          walk_row;

  logic [BANKS-1:0]                  drain;
  logic [BANKS-1:0][ROW_BITS-1:0]    drain_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  drain_data;
  logic [WORD_BITS-1:0]              bank_word [BANKS];
  logic [ENTRY_BITS-1:0]             read_word;
  logic [ENTRY_BITS-1:0]             merged_word;
  logic [ENTRY_BITS-1:0]             window_word;

  assign op_fields.flush = op.flush;
  assign op_fields.index = op.index;
  assign op_fields.epoch = op.epoch;
  assign op_fields.src_addr = op.src_addr;
  assign op_fields.byte_delta = op.byte_delta;
  assign op_fields.packet_delta = op.packet_delta;
  assign op_fields.syn = op.syn;
  assign op_fields.rst = op.rst;
  assign op_fields.lowport = op.lowport;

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

  // Skipped read: an operation at C3 or C4 of the same index will have its output in a bypass register by the
  // time this one is modified. Flushes do not count, since they leave the cardinality and beacon tables alone.
  // The read is also skipped when the window is certain to hold the index's youngest entry in the cycle at C2
  // (hba_window, the skip on a window entry for the open throughput goal); the merge then takes that whole word.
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

  assign read_wanted = c2_valid && !c2_skip;
  assign stat_skipped_read = c2_valid && !c2_op.flush && c2_skip && !hold;

  // C2 precompute: traffic threshold remainders
  assign bytes_rest_next = {1'b0, settings.bytes_threshold} - 41'(c2_op.byte_delta);
  assign syn_rest_next = {1'b0, settings.syn_threshold} - 17'(c2_op.syn);

  // table walk after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b1;
      walk_row <= '0;
    end else if (walk_busy) begin
      walk_row <= walk_row + 8'd1;
      if (&walk_row) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  read_issue;
    logic                  select;
    logic                  write;
    logic [ROW_BITS-1:0]   address;
    logic [WORD_BITS-1:0]  write_word;

    assign read_issue = read_wanted && !hold && (c2_op.index[1:0] == 2'(b));
    assign select = walk_busy || read_issue || drain[b];
    assign write = walk_busy || drain[b];
    assign address = walk_busy ? walk_row : (read_issue ? c2_op.index[INDEX_BITS-1:2] : drain_row[b]);

    // An empty window drains zeros, which is the invalid entry that the walk writes.
    assign write_word = {{(WORD_BITS - ENTRY_BITS){1'b0}}, drain_data[b]};

    hba_sram_256x128 u_lo (
      .clk       (clk),
      .select    (select),
      .write     (write),
      .address   (address),
      .write_data(write_word[127:0]),
      .read_data (bank_word[b][127:0])
    );

    hba_sram_256x128 u_hi (
      .clk       (clk),
      .select    (select),
      .write     (write),
      .address   (address),
      .write_data(write_word[255:128]),
      .read_data (bank_word[b][255:128])
    );
  end

  // returned entry of the bank read at C2
  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (c3_bank[b]) begin
        read_word = read_word | bank_word[b][ENTRY_BITS-1:0];
      end
    end
  end

  // window
  assign window_word = {3'd0, result_sketch_reported, result_zeros, result_hsum, c5_host_out};

  hba_window #(
    .DEPTH(WINDOW_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_window (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .write_valid(c5_valid && c5_write),
    .write_key  (c5_index),
    .write_mask (ENTRY_MASK),
    .write_data (window_word),
    .read_wanted(read_wanted),
    .read_bank  (c2_op.index[1:0]),
    .hold       (hold),
    .block      (window_block),
    .ahead_valid     (op_valid),
    .ahead_key       (op.index),
    .ahead_held_valid(c2_valid),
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
    c3_fold <= c4_valid && (c4_op.index == c2_op.index);
    c3_bytes_low <= bytes_rest_next[40] || (bytes_rest_next[39:0] == 40'd0);
    c3_bytes_rest <= bytes_rest_next[39:0];
    c3_syn_low <= syn_rest_next[16] || (syn_rest_next[15:0] == 16'd0);
    c3_syn_rest <= syn_rest_next[15:0];
  end

  // C4 register, with the output of the operation two ahead taken in over the merged host part
  logic c4_clk;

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
    c4_word[ENTRY_BITS-1:PART_BITS] <= merged_word[ENTRY_BITS-1:PART_BITS];
    c4_word[PART_BITS-1:0] <= c3_fold ? c5_host_out : merged_word[PART_BITS-1:0];
    c4_match <= c4_valid && (c4_op.index == c3_op.index);
    c4_bytes_low <= c3_bytes_low;
    c4_bytes_rest <= c3_bytes_rest;
    c4_syn_low <= c3_syn_low;
    c4_syn_rest <= c3_syn_rest;
  end

  assign merged_hsum = c4_word[HOST_HSUM +: 24];
  assign merged_zeros = c4_word[HOST_ZEROS +: 8];
  assign merged_sketch_reported = c4_word[HOST_REPORTED_SKETCH];

  // C4 host modify, once on the output of the operation ahead and once on the merged word
  logic [PART_BITS-1:0]   ahead_entry;
  logic                   ahead_write;
  logic                   ahead_new;
  logic [1:0]             ahead_displace;
  logic                   ahead_eviction;
  logic                   ahead_threshold;
  logic                   ahead_owed;
  logic [PART_BITS-1:0]   merged_entry;
  logic                   merged_write;
  logic                   merged_new;
  logic [1:0]             merged_displace;
  logic                   merged_eviction;
  logic                   merged_threshold;
  logic                   merged_owed;
  logic [FIELD_BITS-1:0]  found_fields;

  hba_host_modify u_modify_ahead (
    .entry            (c5_host_out),
    .flush            (c4_op.flush),
    .epoch            (c4_op.epoch),
    .src_addr         (c4_op.src_addr),
    .byte_delta       (c4_op.byte_delta),
    .packet_delta     (c4_op.packet_delta),
    .syn              (c4_op.syn),
    .rst              (c4_op.rst),
    .lowport          (c4_op.lowport),
    .bytes_low        (c4_bytes_low),
    .bytes_rest       (c4_bytes_rest),
    .syn_low          (c4_syn_low),
    .syn_rest         (c4_syn_rest),
    .bytes_threshold  (settings.bytes_threshold),
    .syn_threshold    (settings.syn_threshold),
    .report_enable    (settings.report_enable),
    .entry_next       (ahead_entry),
    .write            (ahead_write),
    .host_new         (ahead_new),
    .displace_kind    (ahead_displace),
    .eviction         (ahead_eviction),
    .traffic_threshold(ahead_threshold),
    .traffic_owed     (ahead_owed)
  );

  hba_host_modify u_modify_merged (
    .entry            (c4_word[PART_BITS-1:0]),
    .flush            (c4_op.flush),
    .epoch            (c4_op.epoch),
    .src_addr         (c4_op.src_addr),
    .byte_delta       (c4_op.byte_delta),
    .packet_delta     (c4_op.packet_delta),
    .syn              (c4_op.syn),
    .rst              (c4_op.rst),
    .lowport          (c4_op.lowport),
    .bytes_low        (c4_bytes_low),
    .bytes_rest       (c4_bytes_rest),
    .syn_low          (c4_syn_low),
    .syn_rest         (c4_syn_rest),
    .bytes_threshold  (settings.bytes_threshold),
    .syn_threshold    (settings.syn_threshold),
    .report_enable    (settings.report_enable),
    .entry_next       (merged_entry),
    .write            (merged_write),
    .host_new         (merged_new),
    .displace_kind    (merged_displace),
    .eviction         (merged_eviction),
    .traffic_threshold(merged_threshold),
    .traffic_owed     (merged_owed)
  );

  assign found_fields = c4_match ? c5_host_out[HOST_HSUM-1:HOST_ADDR] : c4_word[HOST_HSUM-1:HOST_ADDR];

  // C5 register and bypass output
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
      c6_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
    end
  end

  always_ff @(posedge c5_clk) begin
    c5_index <= c4_op.index;
    c5_flush <= c4_op.flush;
    c5_host_out <= c4_match ? ahead_entry : merged_entry;
    c5_write <= c4_match ? ahead_write : merged_write;
    c5_host_new <= c4_match ? ahead_new : merged_new;
    c5_displace_kind <= c4_match ? ahead_displace : merged_displace;
    c5_traffic_threshold <= c4_match ? ahead_threshold : merged_threshold;
    c5_traffic_owed <= c4_match ? ahead_owed : merged_owed;
    c5_eviction <= c4_match ? ahead_eviction : merged_eviction;
    c5_found_fields <= found_fields;
  end

  // A displacement report and every sweep visit carry the state found, a threshold report the state after.
  assign c5_found = c5_flush || (|c5_displace_kind);

  assign host_new = c5_host_new;
  assign displace_report = |c5_displace_kind;
  assign stat_eviction = c5_valid && c5_eviction;

  // C6 register
  logic c6_clk;

  hba_clock_gate u_c6_gate (
    .clk        (clk),
    .enable     (c5_valid),
    .test_enable(scan_en),
    .gated_clk  (c6_clk)
  );

  always_ff @(posedge c6_clk) begin
    c6_flush <= c5_flush;
    c6_displace_kind <= c5_displace_kind;
    c6_traffic_threshold <= c5_traffic_threshold;
    c6_traffic_owed <= c5_traffic_owed;
    c6_fields <= c5_found ? c5_found_fields : c5_host_out[HOST_HSUM-1:HOST_ADDR];
  end

  // C6 report decision and assembly
  hba_report_build u_build (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .slice           (settings.slice),
    .operation_valid (c6_valid),
    .flush           (c6_flush),
    .displace_kind   (c6_displace_kind),
    .threshold_kind  ({beacon_threshold, sketch_threshold, c6_traffic_threshold}),
    .owed_kind       ({beacon_owed, sketch_owed, c6_traffic_owed}),
    .host_fields     (c6_fields),
    .hsum            (report_hsum),
    .zeros           (report_zeros),
    .candidate       (report_candidate),
    .streak          (report_streak),
    .report_valid    (report_valid),
    .report_data     (report_data)
  );

endmodule
