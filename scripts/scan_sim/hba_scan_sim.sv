// Scan shift through every chain of the block netlist

`timescale 1ns/1ps

module hba_scan_sim;

  parameter int CLK_SHIFTS = 1;
  parameter int PCLK_SHIFTS = 1;
  parameter int SNAPSHOTS = 1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic [8:0] pattern [0:CLK_SHIFTS];

  // functional ports held still, resets inactive
  hba dut (
    .clk(clk),
    .rst_n(1'b1),
    .upd_valid(1'b0),
    .upd_data('0),
    .upd_ready(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(1'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each chain samples its bit of scan_in on the rising edge of its own clock. The pclk chains are
  // shorter and stop early, so a flop on the wrong clock leaves the pattern out of place.
  initial begin
    $readmemb("pattern.mem", pattern);
    for (int shift = 0; shift <= CLK_SHIFTS; shift++) begin
      $display("shift %0d %b", shift, scan_out);
      if (shift > CLK_SHIFTS - SNAPSHOTS)
        report_clk_flops(shift);
      if (shift > PCLK_SHIFTS - SNAPSHOTS && shift <= PCLK_SHIFTS)
        report_pclk_flops(shift);
      scan_in = pattern[shift];
      if (shift == CLK_SHIFTS)
        break;
      #2.5;
      clk = 1'b1;
      if (shift < PCLK_SHIFTS)
        pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      #2.5;
    end
    $display("shift done");
    $finish;
  end

  // report_clk_flops and report_pclk_flops, one display of QN per chain flop
`include "flops.svh"

endmodule
