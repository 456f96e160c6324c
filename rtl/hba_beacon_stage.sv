// Beacon stage: beacon table, its window and the contact interval tracker
//
// Each update reads its host's beacon record at C2, merges it with the window at C3 and applies the beacon steps
// at C5. Every update leaves its own destination and time as the candidate and last contact, so the interval, the
// candidate compare and the short-gap test are found at C4 from the update ahead, which leaves the mean, deviation
// and streak arithmetic for C5. Sweep visits read the record for their report and write nothing.
module hba_beacon_stage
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

  // C5, from the host stage
  input  logic         host_new,
  input  logic         displace_report,

  // C6, to the report builder
  output logic         beacon_threshold,
  output logic         beacon_owed,
  output logic [31:0]  report_candidate,
  output logic [7:0]   report_streak
);

  localparam int ENTRY_BITS = BEACON_STREAK + 8;

  typedef struct packed {
    logic                   flush;
    logic [INDEX_BITS-1:0]  index;
    logic [31:0]            destination;
    logic [23:0]            time_now;
  } beacon_op_t;

  beacon_op_t                 op_fields;

  logic                       c2_valid;
  beacon_op_t                 c2_op;
  logic                       c2_skip;
  logic                       skip_next;
  logic                       window_hit;
  logic                       window_held_hit;
  logic                       read_wanted;

  logic                       c3_valid;
  beacon_op_t                 c3_op;
  logic [BANKS-1:0]           c3_bank;

  logic                       c4_valid;
  beacon_op_t                 c4_op;
  logic [ENTRY_BITS-1:0]      c4_word;
  logic                       c4_ahead;
  logic                       c4_fold;

  logic                       c5_valid;
  beacon_op_t                 c5_op;
  logic [ENTRY_BITS-1:0]      c5_word;
  logic                       c5_ahead;
  logic [23:0]                c5_interval;
  logic                       c5_same;
  logic                       c5_short;

  logic [ENTRY_BITS-1:0]      beacon_out;

  logic [BANKS-1:0]                  drain;
  logic [BANKS-1:0][ROW_BITS-1:0]    drain_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  drain_data;
  logic [BEACON_BITS-1:0]            bank_word [BANKS];
  logic [ENTRY_BITS-1:0]             read_word;
  logic [ENTRY_BITS-1:0]             merged_word;

  logic [ENTRY_BITS-1:0]      record_next;
  logic                       write_next;
  logic                       enable;

  assign op_fields.flush = op.flush;
  assign op_fields.index = op.index;
  assign op_fields.destination = op.dst_addr;
  assign op_fields.time_now = op.beacon_time;
  assign enable = settings.report_enable[KIND_BEACON];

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

  assign read_wanted = c2_valid && !c2_skip;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    read_issue;
    logic                    select;
    logic [ROW_BITS-1:0]     address;
    logic [BEACON_BITS-1:0]  write_word;

    assign read_issue = read_wanted && !hold && (c2_op.index[1:0] == 2'(b));
    assign select = read_issue || drain[b];
    assign address = read_issue ? c2_op.index[INDEX_BITS-1:2] : drain_row[b];
    assign write_word = {{(BEACON_BITS - ENTRY_BITS){1'b0}}, drain_data[b]};

    hba_sram_256x128 u_ram (
      .clk       (clk),
      .select    (select),
      .write     (drain[b]),
      .address   (address),
      .write_data(write_word),
      .read_data (bank_word[b])
    );
  end

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (c3_bank[b]) begin
        read_word = read_word | bank_word[b][ENTRY_BITS-1:0];
      end
    end
  end

  // window
  assign write_next = c5_valid && !c5_op.flush;

  hba_window #(
    .DEPTH(WINDOW_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_window (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .write_valid(write_next),
    .write_key  (c5_op.index),
    .write_mask ({(ENTRY_BITS/4){1'b1}}),
    .write_data (record_next),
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
  end

  // C4 register, with the updates one and two ahead of the same index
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
    c4_word <= merged_word;
    c4_ahead <= c4_valid && !c4_op.flush && (c4_op.index == c3_op.index);
    c4_fold <= c5_valid && !c5_op.flush && (c5_op.index == c3_op.index);
  end

  // C4 precompute: interval, candidate compare and short gap against each candidate youngest record. The update
  // ahead is still being modified, but it leaves its own destination and time.
  logic [2:0][23:0]  last_seen;
  logic [2:0][31:0]  candidate_seen;
  logic [2:0][23:0]  interval_seen;
  logic [2:0]        same_seen;
  logic [2:0]        short_seen;
  logic [1:0]        source;

  assign last_seen[0] = c5_op.time_now;
  assign candidate_seen[0] = c5_op.destination;
  assign last_seen[1] = beacon_out[BEACON_LAST +: 24];
  assign candidate_seen[1] = beacon_out[BEACON_CANDIDATE +: 32];
  assign last_seen[2] = c4_word[BEACON_LAST +: 24];
  assign candidate_seen[2] = c4_word[BEACON_CANDIDATE +: 32];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      interval_seen[k] = c4_op.time_now - last_seen[k];
      same_seen[k] = (c4_op.destination == candidate_seen[k]);
      short_seen[k] = (interval_seen[k] < settings.minimum_gap);
    end
  end

  assign source = c4_ahead ? 2'd0 : (c4_fold ? 2'd1 : 2'd2);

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
    c5_op <= c4_op;
    c5_word <= c4_fold ? beacon_out : c4_word;
    c5_ahead <= c4_ahead;
    c5_interval <= interval_seen[source];
    c5_same <= same_seen[source];
    c5_short <= short_seen[source];
  end

  // C5 beacon steps, once on the output of the update ahead and once on the merged record
  logic [ENTRY_BITS-1:0]  ahead_record;
  logic [7:0]             ahead_streak;
  logic                   ahead_threshold;
  logic [ENTRY_BITS-1:0]  merged_record;
  logic [7:0]             merged_streak;
  logic                   merged_threshold;
  logic [ENTRY_BITS-1:0]  record;
  logic [ENTRY_BITS-1:0]  record_new;
  logic                   crossed_new;

  hba_beacon_step u_step_ahead (
    .record          (beacon_out),
    .destination     (c5_op.destination),
    .time_now        (c5_op.time_now),
    .interval        (c5_interval),
    .same            (c5_same),
    .short           (c5_short),
    .tolerance_shift (settings.tolerance_shift),
    .streak_threshold(settings.streak_threshold),
    .enable          (enable),
    .record_next     (ahead_record),
    .streak_next     (ahead_streak),
    .threshold       (ahead_threshold)
  );

  hba_beacon_step u_step_merged (
    .record          (c5_word),
    .destination     (c5_op.destination),
    .time_now        (c5_op.time_now),
    .interval        (c5_interval),
    .same            (c5_same),
    .short           (c5_short),
    .tolerance_shift (settings.tolerance_shift),
    .streak_threshold(settings.streak_threshold),
    .enable          (enable),
    .record_next     (merged_record),
    .streak_next     (merged_streak),
    .threshold       (merged_threshold)
  );

  assign record = c5_ahead ? beacon_out : c5_word;

  // step 1, a new host
  assign crossed_new = (settings.streak_threshold == 8'd0);

  always_comb begin
    record_new = '0;
    record_new[BEACON_CROSSED] = crossed_new;
    record_new[BEACON_REPORTED] = !displace_report && enable && crossed_new;
    record_new[BEACON_CANDIDATE +: 32] = c5_op.destination;
    record_new[BEACON_LAST +: 24] = c5_op.time_now;
  end

  assign record_next = host_new ? record_new : (c5_ahead ? ahead_record : merged_record);

  // bypass output and C6 report parts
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
    beacon_out <= record_next;
  end

  always_ff @(posedge c6_clk) begin
    if (c5_op.flush) begin
      beacon_threshold <= 1'b0;
    end else if (host_new) begin
      beacon_threshold <= enable && crossed_new;
    end else begin
      beacon_threshold <= c5_ahead ? ahead_threshold : merged_threshold;
    end
    beacon_owed <= enable && record[BEACON_CROSSED] && !record[BEACON_REPORTED];
    if (displace_report || c5_op.flush) begin
      report_candidate <= record[BEACON_CANDIDATE +: 32];
      report_streak <= record[BEACON_STREAK +: 8];
    end else begin
      report_candidate <= c5_op.destination;
      report_streak <= host_new ? 8'd0 : (c5_ahead ? ahead_streak : merged_streak);
    end
  end

endmodule
