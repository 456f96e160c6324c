// Forwarding window of one stateful stage
//
// The window holds the writes of its stage that have not reached their bank yet. Each entry keeps the table index
// as its key, a nibble mask and a whole word. A returned read is merged nibble by nibble from the youngest entry
// whose key matches and whose mask covers the nibble, over the macro's data, as in the byte-mask store-to-load
// forwarding of "Superscalar and Out-of-Order Execution" (section "Load/store ordering and memory disambiguation").
// Every bank that is not read in a cycle drains its oldest entry, and the read always wins the bank.
//
// The window also tells its stage, a cycle ahead, whether the operation that will be at C2 finds its index's
// youngest entry here for certain, so that its read can be skipped and its bank drain instead (the skip on a
// window entry, made for the block's open throughput goal). In the cycle of that skip the entry is pinned: it
// does not drain, and the merge takes the whole word from it.
module hba_window
  import hba_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int WIDTH = WORD_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // write from the modify stage, entered at the end of the cycle
  input  logic                   write_valid,
  input  logic [INDEX_BITS-1:0]  write_key,
  input  logic [WIDTH/4-1:0]     write_mask,
  input  logic [WIDTH-1:0]       write_data,

  // read point of the stage
  input  logic                   read_wanted,
  input  logic [1:0]             read_bank,
  input  logic                   hold,
  output logic                   block,

  // skip on a window entry, for the operation that will be at C2 in the next cycle: the one that enters without a
  // hold, or the one that stays there when held
  input  logic                   ahead_valid,
  input  logic [INDEX_BITS-1:0]  ahead_key,
  input  logic                   ahead_held_valid,
  input  logic [INDEX_BITS-1:0]  ahead_held_key,
  output logic                   ahead_hit,
  output logic                   ahead_held_hit,

  // merge of the returned word, the key given a cycle ahead by the operation at the read point
  input  logic [INDEX_BITS-1:0]  lookup_key,
  input  logic [WIDTH-1:0]       read_data,
  output logic [WIDTH-1:0]       merged_data,

  // drain, one entry per bank
  output logic [BANKS-1:0]                drain,
  output logic [BANKS-1:0][ROW_BITS-1:0]  drain_row,
  output logic [BANKS-1:0][WIDTH-1:0]     drain_data
);

  localparam int NIBBLE_COUNT = WIDTH / 4;

  // entries
  logic [DEPTH-1:0]              valid;
  logic [INDEX_BITS-1:0]         entry_key [DEPTH];
  logic [NIBBLE_COUNT-1:0]       entry_mask [DEPTH];
  logic [WIDTH-1:0]              entry_data [DEPTH];

  // Age is kept for each pair i < j only: bit i * DEPTH + j is set when entry i was written before entry j.
  // It is one flat vector because Yosys took an array of rows for a memory and named its flops in another
  // order (earlier[0][4i+j-1]), so that an equivalence check by register name paired them with the wrong bits.
  logic [DEPTH*DEPTH-1:0]        earlier;

  logic [DEPTH-1:0]              older [DEPTH];
  logic [DEPTH-1:0]              in_bank [BANKS];
  logic [DEPTH-1:0]              oldest [BANKS];
  logic [ROW_BITS-1:0]           oldest_row [BANKS];
  logic [WIDTH-1:0]              oldest_data [BANKS];
  logic [BANKS-1:0]              occupied;
  logic [BANKS-1:0]              bank_read;
  logic [BANKS-1:0]              drains_anyway;
  logic [DEPTH-1:0]              leaving;
  logic [DEPTH-1:0]              free_slot;
  logic [DEPTH-1:0]              replace_slot;
  logic [DEPTH-1:0]              write_slot;
  logic                          full;
  logic [DEPTH-1:0]              same_bank;
  logic [DEPTH-1:0]              hit_next;
  logic [DEPTH-1:0]              key_hit;
  logic [DEPTH-1:0]              pin;
  logic [DEPTH-1:0]              may_leave;
  logic [DEPTH-1:0]              pin_next;
  logic [DEPTH-1:0]              pin_held_next;

  // pairwise age, older[i][j] when entry i is older than entry j
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      older[i] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = earlier[i*DEPTH+j];
        end else if (i > j) begin
          older[i][j] = !earlier[j*DEPTH+i];
        end
      end
    end
  end

  // oldest entry of each bank, a pinned entry left out
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        in_bank[b][i] = valid[i] && !pin[i] && (entry_key[i][1:0] == 2'(b));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        oldest[b][i] = in_bank[b][i];
        for (int j = 0; j < DEPTH; j++) begin
          if (j != i && in_bank[b][j] && older[j][i]) begin
            oldest[b][i] = 1'b0;
          end
        end
      end
      occupied[b] = |in_bank[b];
    end
  end

  // drains, the read wins its bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_wanted && !hold && (read_bank == 2'(b));
      drain[b] = occupied[b] && !bank_read[b];
      drains_anyway[b] = occupied[b] && !(read_wanted && (read_bank == 2'(b)));
    end
    leaving = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (drain[b]) begin
        leaving = leaving | oldest[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      oldest_row[b] = '0;
      oldest_data[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (oldest[b][i]) begin
          oldest_row[b] = oldest_row[b] | entry_key[i][INDEX_BITS-1:2];
          oldest_data[b] = oldest_data[b] | entry_data[i];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_drain
    assign drain_row[b] = oldest_row[b];
    assign drain_data[b] = oldest_data[b];
  end

  // Hold request: a full window, a write entering, and every entry waiting on the bank being read. It is kept
  // shallow, since the front end combines it with the other holds and returns it to every bank in one cycle.
  always_comb begin
    full = &valid;
    for (int i = 0; i < DEPTH; i++) begin
      same_bank[i] = (entry_key[i][1:0] == read_bank);
    end
    block = full && write_valid && read_wanted && (&same_bank);
  end

  // Choose the write slot from registers alone, so that the late hold does not reach the entry enables. A full
  // window takes the oldest entry of a bank that drains whatever the hold does, or, when every entry waits on the
  // bank being read, the oldest of that bank, which drains because the stage then raises block.
  always_comb begin
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
    replace_slot = oldest[read_bank];
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (drains_anyway[b]) begin
        replace_slot = oldest[b];
      end
    end
    write_slot = write_valid ? (full ? replace_slot : free_slot) : '0;
  end

  // valid and age
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      earlier <= '0;
    end else begin
      valid <= (valid & ~leaving) | write_slot;
      for (int k = 0; k < DEPTH; k++) begin
        if (write_slot[k]) begin
          for (int i = 0; i < DEPTH; i++) begin
            if (i < k) begin
              earlier[i*DEPTH+k] <= 1'b1;
            end else if (i > k) begin
              earlier[k*DEPTH+i] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // entry words
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [INDEX_BITS-1:0]    key;
    logic [NIBBLE_COUNT-1:0]  mask;
    logic [WIDTH-1:0]         word;

    hba_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_slot[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= write_key;
      mask <= write_mask;
      word <= write_data;
    end

    assign entry_key[i] = key;
    assign entry_mask[i] = mask;
    assign entry_data[i] = word;
  end

  // Skip on a window entry. An entry is certain to stand in the next cycle when the write takes it at the end of
  // this one, or when it is not the oldest of its bank now and so cannot drain whatever the hold does. Only the
  // youngest entry of the key counts, since the merge takes it; when the write has the key, that is the write. If
  // the youngest is the oldest of its bank, it is the key's only entry and may drain, and the macro is read.
  // The pin of the next cycle follows the hold like the operation at C2, from registers but for the last mux.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      may_leave[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        may_leave[i] = may_leave[i] | oldest[b][i];
      end
    end
  end

  always_comb begin
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] held_match;
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = valid[i] && !may_leave[i] && (entry_key[i] == ahead_key);
      held_match[i] = valid[i] && !may_leave[i] && (entry_key[i] == ahead_held_key);
    end
    for (int i = 0; i < DEPTH; i++) begin
      pin_next[i] = match[i];
      pin_held_next[i] = held_match[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && older[i][j]) begin
          if (match[j]) pin_next[i] = 1'b0;
          if (held_match[j]) pin_held_next[i] = 1'b0;
        end
      end
    end
    if (write_valid && (write_key == ahead_key)) begin
      pin_next = write_slot;
    end
    if (write_valid && (write_key == ahead_held_key)) begin
      pin_held_next = write_slot;
    end
    if (!ahead_valid) begin
      pin_next = '0;
    end
    if (!ahead_held_valid) begin
      pin_held_next = '0;
    end
  end

  assign ahead_hit = |pin_next;
  assign ahead_held_hit = |pin_held_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin <= '0;
    end else begin
      pin <= hold ? pin_held_next : pin_next;
    end
  end

  // Key compare for the next merge, against the entries as they will stand after this cycle's write. An entry
  // that drains now cannot match, because the read of this operation has won that bank; when the read is skipped
  // on a window entry, an older entry of the key may drain, and the merge then finds it invalid and takes the
  // pinned one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit_next[i] = write_slot[i] ? (write_key == lookup_key) : (valid[i] && (entry_key[i] == lookup_key));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_hit <= '0;
    end else begin
      key_hit <= hit_next;
    end
  end

  // merge, youngest matching entry per nibble

  always_comb begin
    logic [DEPTH-1:0] hit;
    logic [DEPTH-1:0] pick;
    logic [3:0] nibble;
    for (int n = 0; n < NIBBLE_COUNT; n++) begin
      for (int i = 0; i < DEPTH; i++) begin
        hit[i] = key_hit[i] && valid[i] && entry_mask[i][n];
      end
      for (int i = 0; i < DEPTH; i++) begin
        pick[i] = hit[i];
        for (int j = 0; j < DEPTH; j++) begin
          if (j != i && hit[j] && older[i][j]) begin
            pick[i] = 1'b0;
          end
        end
      end
      nibble = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (pick[i]) begin
          nibble = nibble | entry_data[i][4*n +: 4];
        end
      end
      merged_data[4*n +: 4] = (|hit) ? nibble : read_data[4*n +: 4];
    end
  end

endmodule
