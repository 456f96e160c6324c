// Reset synchronizers and per-unit reset pipeline for the core and APB domains
module hba_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       core_reset_ready,
  output logic [5:0] core_reset_unit,
  output logic       apb_reset_clk,
  output logic       apb_reset_pclk
);

  logic core_reset_n_sync;
  logic apb_reset_n_sync;

  // core reset
  hba_sync #(.WIDTH(1)) u_core_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(core_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_ready <= !core_reset_n_sync;
  end

  // We keep one flop for each unit, so that synthesis does not merge them into one net of high fan-out.
  for (genvar unit = 0; unit < 6; unit++) begin : g_unit
    logic unit_reset;

    (* keep *) always_ff @(posedge clk) begin
      unit_reset <= core_reset_ready;
    end

    assign core_reset_unit[unit] = unit_reset;
  end

  // APB reset in pclk
  hba_sync #(.WIDTH(1)) u_apb_sync (
    .clk     (pclk),
    .async_in(presetn),
    .sync_out(apb_reset_n_sync)
  );

  always_ff @(posedge pclk) begin
    apb_reset_pclk <= !apb_reset_n_sync;
  end

  // The clk copy starts from the pclk pipeline flop rather than the port, so that the core half of the
  // APB crossing enters reset no earlier and leaves it no earlier than the request toggle is cleared.
  hba_sync #(.WIDTH(1)) u_apb_clk_sync (
    .clk     (clk),
    .async_in(apb_reset_pclk),
    .sync_out(apb_reset_clk)
  );

endmodule
