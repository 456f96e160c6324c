// Simulation model of the 64 x 256 SRAM macro, whole-word writes
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  // An unknown write enable or address corrupts the array, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 64; row++) begin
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
