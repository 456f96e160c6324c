// Truth tables of the scan flop and clock gate models that the shift simulation relies on

module cell_check;

  logic clk = 1'b0;
  logic d;
  logic scan_enable;
  logic scan_input;
  logic gate_enable;
  wire qn;
  wire gated_clock;
  int errors = 0;

  SDFHx1_ASAP7_75t_L flop (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_input), .QN(qn));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(gate_enable), .SE(scan_enable), .GCLK(gated_clock));

  task automatic expect_bit(input string what, input logic seen, input logic wanted);
    if (seen !== wanted) begin
      $display("cell check: %s gives %b, expected %b", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic capture(input logic new_d, input logic new_enable, input logic new_input);
    d = new_d;
    scan_enable = new_enable;
    scan_input = new_input;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    gate_enable = 1'b0;

    // scan mux and inverting output
    for (int code = 0; code < 8; code++) begin
      capture(code[0], code[1], code[2]);
      expect_bit($sformatf("SDFHx1 D=%b SE=%b SI=%b", code[0], code[1], code[2]), qn,
                 ~(code[1] ? code[2] : code[0]));
    end

    // An unknown D must not reach QN while shifting, and an unknown or open SI must.
    capture(1'bx, 1'b1, 1'b0);
    expect_bit("SDFHx1 D=x SE=1 SI=0", qn, 1'b1);
    capture(1'bx, 1'b1, 1'b1);
    expect_bit("SDFHx1 D=x SE=1 SI=1", qn, 1'b0);
    capture(1'b0, 1'b1, 1'bx);
    expect_bit("SDFHx1 D=0 SE=1 SI=x", qn, 1'bx);
    capture(1'b0, 1'b1, 1'bz);
    expect_bit("SDFHx1 D=0 SE=1 SI=z", qn, 1'bx);

    // clock gate: closed, opened by SE alone, by ENA alone, and no change while CLK is high
    scan_enable = 1'b0;
    gate_enable = 1'b0;
    #1 clk = 1'b1;
    #1 expect_bit("ICGx1 ENA=0 SE=0", gated_clock, 1'b0);
    clk = 1'b0;
    scan_enable = 1'b1;
    gate_enable = 1'bx;
    #1 clk = 1'b1;
    #1 expect_bit("ICGx1 ENA=x SE=1", gated_clock, 1'b1);
    clk = 1'b0;
    scan_enable = 1'b0;
    gate_enable = 1'b1;
    #1 clk = 1'b1;
    #1 expect_bit("ICGx1 ENA=1 SE=0", gated_clock, 1'b1);
    gate_enable = 1'b0;
    #1 expect_bit("ICGx1 ENA falling while CLK is high", gated_clock, 1'b1);
    clk = 1'b0;
    #1 clk = 1'b1;
    #1 expect_bit("ICGx1 after ENA fell", gated_clock, 1'b0);
    clk = 1'b0;

    $display("cell check: %0d errors", errors);
    $finish;
  end

endmodule
