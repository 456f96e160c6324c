// Slice stand-in whose apb_pslverr flop has no reset and is written only when an access completes
module hba (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [255:0] upd_data,
  output logic         upd_ready,
  output logic         rpt_valid,
  output logic [255:0] rpt_data,
  input  logic         rpt_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic complete;

  assign scan_out = 9'd0;

  // one report per update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      upd_ready <= !rpt_valid;
      if (upd_valid && upd_ready) begin
        rpt_valid <= 1'b1;
      end else if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid && upd_ready) begin
      rpt_data <= {224'd0, upd_data[31:0]};
    end
  end

  // APB with one wait state
  assign complete = apb_psel && apb_penable && !apb_pready;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= complete;
      apb_prdata <= 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (complete) begin
      apb_pslverr <= apb_paddr >= 12'h030;
    end
  end

endmodule
