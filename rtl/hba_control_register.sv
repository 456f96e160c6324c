// Read-write configuration register behind its own clock gate
module hba_control_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic register_enable;
  logic register_clk;

  assign register_enable = write || reset;

  hba_clock_gate u_gate (
    .clk        (clk),
    .enable     (register_enable),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      value <= write_data;
    end
  end

endmodule
