// Beacon steps of one candidate record for a host that is not new
//
// The beacon stage runs these steps on each record that can be the youngest write of an update's index, the
// output of the update ahead and the merged word, and picks the result afterwards. The interval, the candidate
// compare and the short-gap test arrive ready from C4.
module hba_beacon_step
  import hba_pkg::*;
(
  input  logic [BEACON_STREAK+7:0]  record,
  input  logic [31:0]               destination,
  input  logic [23:0]               time_now,
  input  logic [23:0]               interval,
  input  logic                      same,
  input  logic                      short,
  input  logic [3:0]                tolerance_shift,
  input  logic [7:0]                streak_threshold,
  input  logic                      enable,

  output logic [BEACON_STREAK+7:0]  record_next,
  output logic [7:0]                streak_next,
  output logic                      threshold
);

  // a + b + c + d + ones, compressed to two terms before the one carry-propagate adder. The carry words have
  // a free bit 0 each, which takes the ones of two's complement negation.
  function automatic logic [26:0] sum_of_four(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c,
                                              input logic [26:0] d, input logic [1:0] ones);
    logic [26:0] first_sum;
    logic [26:0] first_carry;
    logic [26:0] second_sum;
    logic [26:0] second_carry;
    first_sum = a ^ b ^ c;
    first_carry = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), ones[0] || ones[1]};
    second_sum = first_sum ^ first_carry ^ d;
    second_carry = {(first_sum[25:0] & first_carry[25:0]) | (first_sum[25:0] & d[25:0])
                    | (first_carry[25:0] & d[25:0]), ones[1]};
    return second_sum + second_carry;
  endfunction

  logic         crossed;
  logic         reported;
  logic [23:0]  mean;
  logic [23:0]  deviation;
  logic [7:0]   streak;
  logic [23:0]  tolerance_part;
  logic         shorter;
  // only the sign of these two sums is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]  above_sum;
  logic [26:0]  below_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         regular;
  logic [26:0]  mean_sum;
  logic [26:0]  longer_sum;
  logic [26:0]  shorter_sum;
  logic [23:0]  mean_average;
  logic [23:0]  deviation_average;
  logic [7:0]   streak_up;
  logic [23:0]  mean_next;
  logic [23:0]  deviation_next;
  logic         reached;
  logic         crossed_next;

  assign crossed = record[BEACON_CROSSED];
  assign reported = record[BEACON_REPORTED];
  assign mean = record[BEACON_MEAN +: 24];
  assign deviation = record[BEACON_DEVIATION +: 24];
  assign streak = record[BEACON_STREAK +: 8];

  // A contact is regular when |interval - mean| is at most (mean >> shift) + dev. We test both signs of the
  // difference at once as two sums that must not go negative, so the absolute value is never formed. Each sum
  // is kept in carry-save form until its sign, and the shifted mean joins last, while the shifter settles.
  assign tolerance_part = mean >> tolerance_shift;
  assign shorter = interval < mean;
  assign above_sum = sum_of_four({3'b000, deviation}, {3'b000, mean}, ~{3'b000, interval},
                                 {3'b000, tolerance_part}, 2'd1);
  assign below_sum = sum_of_four({3'b000, deviation}, {3'b000, interval}, ~{3'b000, mean},
                                 {3'b000, tolerance_part}, 2'd1);
  assign regular = !above_sum[26] && !below_sum[26];

  // A regular contact moves mean and deviation an eighth of the way, computed as (7 x + y) / 8 of two values
  // that are never negative, which equals x + floor((y - x) / 8). The deviation sum is formed for both signs of
  // the difference and picked by its sign.
  assign mean_sum = sum_of_four({mean, 3'b000}, ~{3'b000, mean}, {3'b000, interval}, 27'd0, 2'd1);
  assign longer_sum = sum_of_four({deviation, 3'b000}, ~{3'b000, deviation}, {3'b000, interval},
                                  ~{3'b000, mean}, 2'd2);
  assign shorter_sum = sum_of_four({deviation, 3'b000}, ~{3'b000, deviation}, {3'b000, mean},
                                   ~{3'b000, interval}, 2'd2);
  assign mean_average = 24'(mean_sum >> 3);
  assign deviation_average = shorter ? 24'(shorter_sum >> 3) : 24'(longer_sum >> 3);
  assign streak_up = (&streak) ? streak : streak + 8'd1;

  // steps 2 to 5, in order
  always_comb begin
    if (!same) begin
      mean_next = 24'd0;
      deviation_next = 24'd0;
      streak_next = 8'd0;
      reached = (streak_threshold == 8'd0);
    end else if (short) begin
      mean_next = mean;
      deviation_next = deviation;
      streak_next = streak;
      reached = (streak >= streak_threshold);
    end else if ((streak != 8'd0) && regular) begin
      mean_next = mean_average;
      deviation_next = deviation_average;
      streak_next = streak_up;
      reached = (streak_up >= streak_threshold);
    end else begin
      mean_next = interval;
      deviation_next = 24'd0;
      streak_next = 8'd1;
      reached = (streak_threshold <= 8'd1);
    end
  end

  assign crossed_next = crossed || reached;
  assign threshold = enable && crossed_next && !reported;

  always_comb begin
    record_next = '0;
    record_next[BEACON_CROSSED] = crossed_next;
    record_next[BEACON_REPORTED] = reported || (enable && crossed_next);
    record_next[BEACON_CANDIDATE +: 32] = destination;
    record_next[BEACON_LAST +: 24] = time_now;
    record_next[BEACON_MEAN +: 24] = mean_next;
    record_next[BEACON_DEVIATION +: 24] = deviation_next;
    record_next[BEACON_STREAK +: 8] = streak_next;
  end

endmodule
