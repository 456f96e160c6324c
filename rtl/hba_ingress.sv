// Ingress: input buffer, hashes, slice check, current epoch, sweep and the C1 operation register.
// The head of the input buffer is hashed and checked against the slice number, and a correctly routed update
// is turned into one operation in the current epoch, advancing that epoch and starting a sweep when its own
// epoch is newer. Flush operations of the sweep share the C1 slot with updates. An advancing update waits while
// a sweep runs and its epoch lies 2^15 or more beyond the sweep base, the epoch that E held when the last
// complete sweep began, so that no valid entry holds an epoch that E has moved on from by 2^15 or more. The
// front-end hold stops C2 when a stage window is blocked or when the report queue could not take every report
// that the operations from C2 to C7 might still make.
module hba_ingress
  import hba_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset_ready,
  input  logic                 reset,
  input  logic                 scan_en,

  // flow-update port
  input  logic                 upd_valid,
  input  logic [WORD_BITS-1:0] upd_data,
  output logic                 upd_ready,

  // control
  // The ingress reads only the slice number and the two shifts of the settings.
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t            settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 slice_enable,
  input  logic                 walk_busy,
  output logic                 pipeline_idle,
  output logic                 sweep_busy,
  output logic                 epoch_valid,
  output logic [15:0]          current_epoch,

  // front-end hold
  input  logic [2:0]           window_block,
  input  logic [7:0]           report_free_slots,
  output logic                 hold,

  // C1 operation
  output logic                 op_valid,
  output op_t                  op,

  // statistics, one cycle after the event
  output logic                 count_accepted,
  output logic                 count_misrouted,
  output logic                 count_hold_window,
  output logic                 count_hold_report,
  output logic                 count_hold_sweep
);

  // Only the fields that the slice uses are buffered.
  typedef struct packed {
    logic [47:0] timestamp;
    logic        ack;
    logic        rst;
    logic        syn;
    logic [15:0] packet_delta;
    logic [31:0] byte_delta;
    logic [5:0]  dst_port_high;
    logic [31:0] dst_addr;
    logic [31:0] src_addr;
  } update_word_t;

  localparam int FLIGHT_STAGES = 6;

  // Both hashes are linear in the address, so each hash bit is the parity of the address bits that set it
  // alone. We take those masks from the package's hash functions at elaboration, so that synthesis sees a
  // balanced parity tree per bit rather than the 32 serial steps of the function.
  // The masks are kept flat, 32 bits per hash bit, since not every simulator takes packed array parameters.
  function automatic logic [1023:0] hash_masks(input logic destination);
    logic [1023:0] masks;
    logic [31:0] hash;
    for (int address_bit = 0; address_bit < 32; address_bit++) begin
      hash = destination ? destination_hash(32'd1 << address_bit) : source_hash(32'd1 << address_bit);
      for (int hash_bit = 0; hash_bit < 32; hash_bit++) begin
        masks[hash_bit * 32 + address_bit] = hash[hash_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] SOURCE_MASKS = hash_masks(1'b0);
  localparam logic [1023:0] DESTINATION_MASKS = hash_masks(1'b1);

  // Sketch rank as a leading-zero count in four halving steps. Only the top 14 hash bits can matter, since
  // the rank stops at 15. With a zero put above them and a one below, the count is the rank itself. The one
  // below is never looked at, so it is left out of the vectors.
  function automatic logic [3:0] rank_of(input logic [13:0] top_bits);
    logic [15:1] bits;
    logic [7:1] byte_part;
    logic [3:1] nibble_part;
    logic pair_high;
    logic [3:0] rank;
    bits = {1'b0, top_bits};
    rank[3] = bits[15:8] == 8'd0;
    byte_part = rank[3] ? bits[7:1] : bits[15:9];
    rank[2] = byte_part[7:4] == 4'd0;
    nibble_part = rank[2] ? byte_part[3:1] : byte_part[7:5];
    rank[1] = nibble_part[3:2] == 2'd0;
    pair_high = rank[1] ? nibble_part[1] : nibble_part[3];
    rank[0] = !pair_high;
    return rank;
  endfunction

  update_word_t port_word;
  update_word_t head;
  logic head_valid;
  logic [2:0] head_select;
  update_word_t [2:0] entry_word;
  logic [2:0][15:0] entry_epoch;
  logic [2:0] entry_newer;
  logic [2:0] entry_far;
  logic [2:0] entry_routed;
  logic transfer;
  logic pop;

  logic [INDEX_BITS-1:0] host_index;
  // Destination hash bits 17 to 6 cannot change the rank.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] destination_hash_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic routed;

  logic [15:0] update_epoch;
  logic newer;
  logic far;
  logic adopt;
  logic [15:0] sweep_base;
  logic epoch_wait;
  logic epoch_waited;

  logic load_slot;
  logic take_flush;
  logic take_update;
  logic load_update;
  logic advance;
  logic [INDEX_BITS-1:0] sweep_index;

  logic [FLIGHT_STAGES-1:0] flight;
  logic [2:0] reports_owed;
  logic report_hold;
  logic window_hold;
  logic idle_now;

  logic [2:0] slice;
  logic [47:0] epoch_select;
  logic [5:0] beacon_shift;

  op_t op_next;
  logic op_clk;

  // local settings
  // We keep a copy of the three settings used here next to the buffer, one cycle behind the datapath copy.
  // The datapath copy only changes while the slice is disabled and empty, and upd_ready rises a cycle after
  // the enable, so no update ever sees the lag. The epoch shift is kept one-hot, so that an epoch is an
  // AND-OR of timestamp bits rather than six levels of shifting ahead of the comparison with E. No bit is
  // set for a shift of 48 or more, which gives epoch 0.
  always_ff @(posedge clk) begin
    slice <= settings.slice;
    epoch_select <= 48'd1 << settings.epoch_shift;
    beacon_shift <= settings.beacon_shift;
  end

  // port fields
  assign port_word.src_addr = upd_data[UPD_SRC_ADDR +: 32];
  assign port_word.dst_addr = upd_data[UPD_DST_ADDR +: 32];
  assign port_word.dst_port_high = upd_data[UPD_DST_PORT + 10 +: 6];
  assign port_word.byte_delta = upd_data[UPD_BYTES +: 32];
  assign port_word.packet_delta = upd_data[UPD_PACKETS +: 16];
  assign port_word.syn = upd_data[UPD_TCP_FLAGS + TCP_SYN];
  assign port_word.rst = upd_data[UPD_TCP_FLAGS + TCP_RST];
  assign port_word.ack = upd_data[UPD_TCP_FLAGS + TCP_ACK];
  assign port_word.timestamp = upd_data[UPD_TIMESTAMP +: 48];

  // input buffer
  hba_input_buffer #(
    .WIDTH($bits(update_word_t))
  ) u_buffer (
    .clk             (clk),
    .core_reset_ready(core_reset_ready),
    .reset           (reset),
    .scan_en         (scan_en),
    .accept_enable   (slice_enable && !walk_busy),
    .upd_valid       (upd_valid),
    .upd_word        (port_word),
    .upd_ready       (upd_ready),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_select     (head_select),
    .entry_word      (entry_word),
    .transfer        (transfer)
  );

  // slice and epoch of every entry
  // The slice check and the epoch comparison are made on all three entries and selected afterwards,
  // because the head select fans out to every buffered bit and would otherwise lead the path to the
  // current epoch register.
  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    logic [2:0] slice_hash;
    logic lower_below;
    logic distance_sign;
    logic base_below;

    for (genvar hash_bit = 0; hash_bit < 3; hash_bit++) begin : g_slice
      assign slice_hash[hash_bit] = ^(entry_word[slot].src_addr & SOURCE_MASKS[(29 + hash_bit) * 32 +: 32]);
    end

    assign entry_routed[slot] = slice_hash == slice;

    for (genvar epoch_bit = 0; epoch_bit < 16; epoch_bit++) begin : g_epoch
      assign entry_epoch[slot][epoch_bit] = |(epoch_select & (entry_word[slot].timestamp >> epoch_bit));
    end
    // The distance from E is newer when it is not zero and its bit 15 is clear. Bit 15 of the difference
    // needs only the borrow out of the lower 15 bits, which is shorter than the whole subtraction.
    assign lower_below = entry_epoch[slot][14:0] < current_epoch[14:0];
    assign distance_sign = entry_epoch[slot][15] ^ current_epoch[15] ^ lower_below;
    assign entry_newer[slot] = (entry_epoch[slot] != current_epoch) && !distance_sign;
    // far from the sweep base: bit 15 of (epoch - base) mod 2^16, by the same borrow
    assign base_below = entry_epoch[slot][14:0] < sweep_base[14:0];
    assign entry_far[slot] = entry_epoch[slot][15] ^ sweep_base[15] ^ base_below;
  end

  // head
  always_comb begin
    head = '0;
    update_epoch = 16'd0;
    routed = 1'b0;
    newer = 1'b0;
    far = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (head_select[slot]) begin
        head = head | entry_word[slot];
        update_epoch = update_epoch | entry_epoch[slot];
        routed = routed | entry_routed[slot];
        newer = newer | (epoch_valid && entry_newer[slot]);
        far = far | entry_far[slot];
      end
    end
  end

  assign adopt = !epoch_valid || newer;

  // hashes of the head
  for (genvar hash_bit = 0; hash_bit < 32; hash_bit++) begin : g_hash
    assign destination_hash_value[hash_bit] = ^(head.dst_addr & DESTINATION_MASKS[hash_bit * 32 +: 32]);
  end

  for (genvar hash_bit = 0; hash_bit < INDEX_BITS; hash_bit++) begin : g_index
    assign host_index[hash_bit] = ^(head.src_addr & SOURCE_MASKS[hash_bit * 32 +: 32]);
  end

  // epoch bound
  // While no sweep runs, every valid entry holds E, so the base follows E. A sweep that completes has visited
  // every index in one epoch, since an advance starts it over, so afterwards no valid entry is older than the
  // E that it ran in, which the base then takes. While a sweep runs the base keeps its value, and an advancing
  // update whose epoch lies 2^15 or more beyond it waits for the sweep to end. An advance moves E by less than
  // 2^15 from a base equal to E otherwise, so E never moves 2^15 or more past the oldest valid entry, and the
  // equality compare of an entry's epoch with E is exact. The wait is registered for the sweep, which takes
  // every slot from the cycle after the wait begins; the first cycle of a wait carries no operation.
  always_ff @(posedge clk) begin
    if (!sweep_busy) begin
      sweep_base <= current_epoch;
    end
  end

  assign epoch_wait = head_valid && routed && newer && far && sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_waited <= 1'b0;
    end else begin
      epoch_waited <= epoch_wait;
    end
  end

  // slot choice
  assign load_slot = !op_valid || !hold;
  assign take_update = head_valid && !take_flush;
  assign pop = load_slot && take_update && !epoch_wait;
  assign load_update = pop && routed;
  assign advance = load_update && newer;

  hba_sweep u_sweep (
    .clk           (clk),
    .reset         (reset),
    .start         (advance),
    .slot          (load_slot),
    .update_waiting(head_valid && !epoch_waited),
    .take          (take_flush),
    .busy          (sweep_busy),
    .index         (sweep_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_valid <= 1'b0;
      current_epoch <= 16'd0;
    end else if (load_update && adopt) begin
      epoch_valid <= 1'b1;
      current_epoch <= update_epoch;
    end
  end

  // C1 operation
  always_comb begin
    op_next.flush = take_flush;
    op_next.index = take_flush ? sweep_index : host_index;
    op_next.epoch = (adopt && !take_flush) ? update_epoch : current_epoch;
    op_next.src_addr = head.src_addr;
    op_next.dst_addr = head.dst_addr;
    op_next.byte_delta = head.byte_delta;
    op_next.packet_delta = head.packet_delta;
    op_next.syn = head.syn && !head.ack;
    op_next.rst = head.rst;
    op_next.lowport = head.dst_port_high == 6'd0;
    op_next.sketch_register = destination_hash_value[5:0];
    op_next.sketch_rank = rank_of(destination_hash_value[31:18]);
    op_next.beacon_time = 24'(head.timestamp >> beacon_shift);
  end

  hba_clock_gate u_op_gate (
    .clk        (clk),
    .enable     (load_slot && (head_valid || take_flush)),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= op_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else if (load_slot) begin
      op_valid <= load_update || take_flush;
    end
  end

  // operations from C2 to C7
  // We follow the stages' valid bits here rather than reading them, since every stage takes the C1
  // operation into C2 unless hold is high and never stalls after C2.
  always_ff @(posedge clk) begin
    if (reset) begin
      flight <= '0;
    end else begin
      flight[0] <= hold ? flight[0] : op_valid;
      flight[1] <= flight[0] && !hold;
      flight[FLIGHT_STAGES-1:2] <= flight[FLIGHT_STAGES-2:1];
    end
  end

  // front-end hold
  // Each operation makes at most one report, so the queue must have room for one report per valid
  // operation from C2, the one about to enter C3, to C7, whose report is pushed at the end of this cycle.
  always_comb begin
    reports_owed = 3'd0;
    for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
      reports_owed = reports_owed + 3'(flight[stage]);
    end
  end

  assign report_hold = flight[0] && (report_free_slots < 8'(reports_owed));
  assign window_hold = |window_block;
  assign hold = window_hold || report_hold;

  // status
  assign idle_now = !head_valid && !op_valid && (flight == '0) && !sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipeline_idle <= 1'b1;
    end else begin
      pipeline_idle <= idle_now && !transfer;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (reset) begin
      count_accepted <= 1'b0;
      count_misrouted <= 1'b0;
      count_hold_window <= 1'b0;
      count_hold_report <= 1'b0;
      count_hold_sweep <= 1'b0;
    end else begin
      count_accepted <= transfer;
      count_misrouted <= pop && !routed;
      count_hold_window <= window_hold;
      count_hold_report <= report_hold;
      count_hold_sweep <= load_slot && head_valid && (take_flush || epoch_wait);
    end
  end

endmodule
