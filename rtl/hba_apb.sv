// APB slave on pclk, the APB half of the register crossing to clk.
// An access is launched by toggling request_toggle, with its address, write data and write flag held in
// flops until the core half toggles acknowledge_toggle back. The response is then taken from the core
// half's held read data and error into the APB output flops, and apb_pready is high for one cycle.
module hba_apb (
  input  logic        pclk,
  input  logic        apb_reset_pclk,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the core half
  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_write,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic pending;
  logic setup_start;
  logic late_start;
  logic start;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic complete;
  logic request_clk;
  logic response_clk;

  // launch
  // An access whose setup phase fell into the last cycles of the reset pipeline is launched from its
  // access phase instead, so the first access after presetn rises is still served.
  assign setup_start = apb_psel && !apb_penable && !pending;
  assign late_start = apb_psel && apb_penable && !pending && !apb_pready;
  assign start = setup_start || late_start;

  hba_clock_gate u_request_gate (
    .clk        (pclk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr;
    request_write_data <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // acknowledge
  hba_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (pclk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_sync)
  );

  assign complete = pending && (acknowledge_sync != acknowledge_seen);

  always_ff @(posedge pclk) begin
    if (apb_reset_pclk) begin
      pending <= 1'b0;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (complete) begin
        pending <= 1'b0;
      end
      acknowledge_seen <= acknowledge_sync;
      apb_pready <= complete;
      apb_pslverr <= complete && response_error;
    end
  end

  // response
  hba_clock_gate u_response_gate (
    .clk        (pclk),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= response_read_data;
  end

endmodule
