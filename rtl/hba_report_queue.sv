// Report queue between C7 and the report port.
// Reports pass in order through a register FIFO, the 64 x 256 macro and a three-entry output FIFO whose
// head drives rpt_valid and rpt_data. The macro has one port and is read whenever it holds reports and the
// output FIFO has room, and it is written from the register FIFO only in the other cycles. A report skips the
// macro, or both the macro and the register FIFO, whenever everything ahead of it has already left them.
module hba_report_queue
  import hba_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // C7 push
  input  logic                 push_valid,
  input  logic [WORD_BITS-1:0] push_data,
  output logic [7:0]           free_slots,

  // report port
  output logic                 rpt_valid,
  input  logic                 rpt_ready,
  output logic [WORD_BITS-1:0] rpt_data,

  // kind bits of the report pushed in the previous cycle, for the statistics
  output logic [4:0]           report_kinds
);

  localparam int FIFO_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 3;
  localparam int MACRO_BITS = $clog2(QUEUE_DEPTH);

  logic fifo_push;
  logic fifo_pop;
  logic fifo_empty;
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_free;
  logic [WORD_BITS-1:0] fifo_head;

  logic [MACRO_BITS:0] macro_count;
  logic [MACRO_BITS-1:0] read_pointer;
  logic [MACRO_BITS-1:0] write_pointer;
  logic macro_empty;
  logic macro_full;
  logic reading;
  logic read_issue;
  logic through_macro;
  logic write_issue;
  logic [WORD_BITS-1:0] read_data;

  logic direct;
  logic fifo_to_output;
  logic push_to_output;
  logic input_valid;
  logic [WORD_BITS-1:0] input_word;

  logic [OUTPUT_DEPTH-1:0] output_valid;
  logic [OUTPUT_DEPTH-1:0] valid_behind;
  logic [OUTPUT_DEPTH-1:0] shifted_valid;
  logic [OUTPUT_DEPTH-1:0] insert;
  logic [WORD_BITS-1:0] output_word [OUTPUT_DEPTH];
  logic take;

  // register FIFO
  hba_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(WORD_BITS)
  ) u_fifo (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (fifo_push),
    .push_data(push_data),
    .pop      (fifo_pop),
    .empty    (fifo_empty),
    .free     (fifo_free),
    .head_data(fifo_head)
  );

  // The macro takes no write while it is being read at full rate, so only the register FIFO is certain to
  // take further reports, and its free entries are what the front end may count on.
  assign free_slots = 8'(fifo_free);

  // macro access, reads first
  // A read is issued only when the output FIFO can take its data in the next cycle even if the port takes
  // nothing, because the macro's output is not held. The register FIFO head goes through the macro when
  // older reports are there, or when the output FIFO is full and no read is landing.
  assign macro_empty = macro_count == '0;
  assign macro_full = macro_count[MACRO_BITS];
  assign read_issue = !macro_empty && !output_valid[OUTPUT_DEPTH-1] && !(output_valid[OUTPUT_DEPTH-2] && reading);
  assign through_macro = !macro_empty || (!reading && output_valid[OUTPUT_DEPTH-1]);
  assign write_issue = !fifo_empty && !read_issue && !macro_full && through_macro;

  hba_sram_64x256 u_queue (
    .clk       (clk),
    .select    (read_issue || write_issue),
    .write     (write_issue),
    .address   (write_issue ? write_pointer : read_pointer),
    .write_data(fifo_head),
    .read_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      macro_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      reading <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + MACRO_BITS'(1);
        macro_count <= macro_count - (MACRO_BITS + 1)'(1);
      end else if (write_issue) begin
        write_pointer <= write_pointer + MACRO_BITS'(1);
        macro_count <= macro_count + (MACRO_BITS + 1)'(1);
      end
    end
  end

  // bypasses
  // The register FIFO head, or failing that the pushed report, goes straight to the output FIFO when the
  // macro is empty and no read is landing, since nothing older is then left behind it.
  assign direct = macro_empty && !reading && !output_valid[OUTPUT_DEPTH-1];
  assign fifo_to_output = !fifo_empty && direct;
  assign push_to_output = push_valid && fifo_empty && direct;
  assign fifo_push = push_valid && !push_to_output;
  assign fifo_pop = fifo_to_output || write_issue;

  assign input_valid = reading || fifo_to_output || push_to_output;

  always_comb begin
    if (reading) begin
      input_word = read_data;
    end else if (fifo_empty) begin
      input_word = push_data;
    end else begin
      input_word = fifo_head;
    end
  end

  // output FIFO, entry 0 at the port
  assign valid_behind = {1'b0, output_valid[OUTPUT_DEPTH-1:1]};
  assign take = output_valid[0] && rpt_ready;
  assign shifted_valid = take ? valid_behind : output_valid;

  for (genvar slot = 0; slot < OUTPUT_DEPTH; slot++) begin : g_output
    logic entry_clk;
    logic [WORD_BITS-1:0] entry_next;
    logic [WORD_BITS-1:0] word;

    if (slot == 0) begin : g_first
      assign insert[slot] = input_valid && !shifted_valid[slot];
    end else begin : g_later
      assign insert[slot] = input_valid && !shifted_valid[slot] && shifted_valid[slot-1];
    end

    if (slot == OUTPUT_DEPTH - 1) begin : g_last
      assign entry_next = input_word;
    end else begin : g_shift
      assign entry_next = valid_behind[slot] ? output_word[slot+1] : input_word;
    end

    hba_clock_gate u_gate (
      .clk        (clk),
      .enable     ((take && valid_behind[slot]) || insert[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_next;
    end

    assign output_word[slot] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else begin
      output_valid <= shifted_valid | insert;
    end
  end

  assign rpt_valid = output_valid[0];
  assign rpt_data = output_word[0];

  // report kinds at push
  always_ff @(posedge clk) begin
    if (reset) begin
      report_kinds <= 5'd0;
    end else begin
      report_kinds <= push_valid ? push_data[RPT_KIND +: 5] : 5'd0;
    end
  end

endmodule
