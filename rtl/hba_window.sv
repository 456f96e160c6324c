// Forwarding window of one stateful stage
//
// The window holds the writes of its stage that have not reached their bank yet. Each entry keeps the table index
// as its key, a nibble mask and a whole word. A returned read is merged nibble by nibble from the youngest entry
// whose key matches and whose mask covers the nibble, over the macro's data, as in the byte-mask store-to-load
// forwarding of "Superscalar and Out-of-Order Execution" (section "Load/store ordering and memory disambiguation").
// Every bank that is not read in a cycle drains its oldest entry, and the read always wins the bank.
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

  // oldest entry of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        in_bank[b][i] = valid[i] && (entry_key[i][1:0] == 2'(b));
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

  // Key compare for the next merge, against the entries as they will stand after this cycle's write. An entry
  // that drains now cannot match, because the read of this operation has won that bank.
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
