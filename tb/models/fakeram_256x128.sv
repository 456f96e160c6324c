// Simulation model of the 256 x 128 SRAM macro, whole-word writes
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // An unknown write enable or address corrupts the array, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
