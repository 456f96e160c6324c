// C6 report decision and assembly
//
// An operation reports the entry it displaces when that report kind is enabled, together with the enabled
// threshold kinds that the displaced host still owed. Otherwise an update reports the threshold kinds that its
// host crossed and has not reported in this epoch. The report is registered here and pushed into the queue at C7.
module hba_report_build
  import hba_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [2:0]                  slice,

  // operation at C6
  input  logic                        operation_valid,
  input  logic                        flush,
  input  logic [1:0]                  displace_kind,
  input  logic [2:0]                  threshold_kind,
  input  logic [2:0]                  owed_kind,

  // report fields, the found state for a displacement, else the state after the update
  input  logic [RPT_HSUM-RPT_ADDR-1:0] host_fields,
  input  logic [23:0]                 hsum,
  input  logic [7:0]                  zeros,
  input  logic [31:0]                 candidate,
  input  logic [7:0]                  streak,

  output logic                        report_valid,
  output logic [WORD_BITS-1:0]        report_data
);

  logic [4:0]            kind;
  logic                  report_next;
  logic [WORD_BITS-1:0]  report_word;
  logic                  report_clk;

  // kind
  always_comb begin
    if (|displace_kind) begin
      kind = {owed_kind, displace_kind};
    end else if (flush) begin
      kind = 5'd0;
    end else begin
      kind = {threshold_kind, 2'b00};
    end
  end

  assign report_next = operation_valid && (|kind);

  // report word
  always_comb begin
    report_word = '0;
    report_word[RPT_KIND +: 5] = kind;
    report_word[RPT_SLICE +: 3] = slice;
    report_word[RPT_HSUM-1:RPT_ADDR] = host_fields;
    report_word[RPT_HSUM +: 24] = hsum;
    report_word[RPT_ZEROS +: 8] = zeros;
    report_word[RPT_CANDIDATE +: 32] = candidate;
    report_word[RPT_STREAK +: 8] = streak;
  end

  // report register
  hba_clock_gate u_gate (
    .clk        (clk),
    .enable     (report_next),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_next;
    end
  end

  always_ff @(posedge report_clk) begin
    report_data <= report_word;
  end

endmodule
