// Epoch sweep, one flush operation per host index after the current epoch advances.
// A flush takes every slot in which no update waits in the input buffer, and while indices are left it also
// takes one slot in 16 from a waiting update, so a sweep ends within about 16,400 cycles at full load. An
// advance during a sweep starts it over from index 0.
module hba_sweep
  import hba_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic                  slot,
  input  logic                  update_waiting,
  output logic                  take,
  output logic                  busy,
  output logic [INDEX_BITS-1:0] index
);

  logic [3:0] slot_count;
  logic forced;

  assign forced = slot_count == 4'd15;
  assign take = busy && (forced || !update_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      index <= '0;
      slot_count <= 4'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        index <= '0;
      end else if (slot && take) begin
        busy <= index != INDEX_BITS'(HOSTS - 1);
        index <= index + INDEX_BITS'(1);
      end
      if (slot && busy) begin
        slot_count <= slot_count + 4'd1;
      end
    end
  end

endmodule
