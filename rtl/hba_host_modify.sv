// Host modify step of one candidate entry
//
// The host stage runs this step on each entry that can be the youngest write of an operation's index, the output
// of the operation ahead and the merged word, and picks the result afterwards, so that the bypass select does
// not come before the tag compare and the counter adders.
module hba_host_modify
  import hba_pkg::*;
(
  // entry found, host part
  input  logic [HOST_HSUM-1:0]  entry,

  // operation
  input  logic                  flush,
  input  logic [15:0]           epoch,
  input  logic [31:0]           src_addr,
  input  logic [31:0]           byte_delta,
  input  logic [15:0]           packet_delta,
  input  logic                  syn,
  input  logic                  rst,
  input  logic                  lowport,

  // traffic threshold remainders of this operation, and settings
  input  logic                  bytes_low,
  input  logic [39:0]           bytes_rest,
  input  logic                  syn_low,
  input  logic [15:0]           syn_rest,
  input  logic [39:0]           bytes_threshold,
  input  logic [15:0]           syn_threshold,
  input  logic [4:0]            report_enable,

  // result
  output logic [HOST_HSUM-1:0]  entry_next,
  output logic                  write,
  output logic                  host_new,
  output logic [1:0]            displace_kind,
  output logic                  eviction,
  output logic                  traffic_threshold,
  output logic                  traffic_owed
);

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic increment);
    return (&value) ? value : value + 16'(increment);
  endfunction

  logic         found_valid;
  logic         found_reported;
  logic [31:0]  found_addr;
  logic [15:0]  found_epoch;
  logic [39:0]  found_bytes;
  logic [23:0]  found_packets;
  logic [15:0]  found_updates;
  logic [15:0]  found_syn;
  logic [15:0]  found_rst;
  logic [15:0]  found_lowport;
  logic         update;
  logic         same_epoch;
  logic         same_addr;
  logic         keep;
  logic         displace_epoch;
  logic         displace_evict;
  logic         displace;
  logic [40:0]  bytes_sum;
  logic [24:0]  packets_sum;
  logic         crossed_after;
  logic         crossed_before;
  logic         reported_after;
  logic         enable;

  assign found_valid = entry[HOST_VALID];
  assign found_reported = entry[HOST_REPORTED_TRAFFIC];
  assign found_addr = entry[HOST_ADDR +: 32];
  assign found_epoch = entry[HOST_EPOCH +: 16];
  assign found_bytes = entry[HOST_BYTES +: 40];
  assign found_packets = entry[HOST_PACKETS +: 24];
  assign found_updates = entry[HOST_UPDATES +: 16];
  assign found_syn = entry[HOST_SYN +: 16];
  assign found_rst = entry[HOST_RST +: 16];
  assign found_lowport = entry[HOST_LOWPORT +: 16];
  assign enable = report_enable[KIND_TRAFFIC];

  // tag check
  assign update = !flush;
  assign same_epoch = (found_epoch == epoch);
  assign same_addr = (found_addr == src_addr);
  assign keep = update && found_valid && same_addr && same_epoch;
  assign displace_epoch = found_valid && !same_epoch;
  assign displace_evict = update && found_valid && same_epoch && !same_addr;
  assign displace_kind[0] = displace_evict && report_enable[KIND_EVICT];
  assign displace_kind[1] = displace_epoch && report_enable[KIND_EPOCH];
  assign displace = |displace_kind;
  assign write = update || displace_epoch;
  assign host_new = update && !keep;
  assign eviction = displace_evict;

  // counters
  assign bytes_sum = {1'b0, found_bytes} + 41'(byte_delta);
  assign packets_sum = {1'b0, found_packets} + 25'(packet_delta);

  // The traffic threshold after the update is compared against the remainders, so no compare follows an adder.
  assign crossed_after = bytes_low || syn_low || (keep && ((found_bytes >= bytes_rest) || (found_syn >= syn_rest)));
  assign crossed_before = (found_bytes >= bytes_threshold) || (found_syn >= syn_threshold);
  assign reported_after = keep ? (found_reported || (enable && crossed_after)) : (!displace && enable && crossed_after);
  assign traffic_threshold = update && enable && crossed_after && !(keep && found_reported);
  assign traffic_owed = enable && crossed_before && !found_reported;

  always_comb begin
    if (update) begin
      entry_next = '0;
      entry_next[HOST_VALID] = 1'b1;
      entry_next[HOST_REPORTED_TRAFFIC] = reported_after;
      entry_next[HOST_ADDR +: 32] = src_addr;
      entry_next[HOST_EPOCH +: 16] = epoch;
      if (keep) begin
        entry_next[HOST_BYTES +: 40] = bytes_sum[40] ? '1 : bytes_sum[39:0];
        entry_next[HOST_PACKETS +: 24] = packets_sum[24] ? '1 : packets_sum[23:0];
        entry_next[HOST_UPDATES +: 16] = count_up(found_updates, 1'b1);
        entry_next[HOST_SYN +: 16] = count_up(found_syn, syn);
        entry_next[HOST_RST +: 16] = count_up(found_rst, rst);
        entry_next[HOST_LOWPORT +: 16] = count_up(found_lowport, lowport);
      end else begin
        entry_next[HOST_BYTES +: 40] = 40'(byte_delta);
        entry_next[HOST_PACKETS +: 24] = 24'(packet_delta);
        entry_next[HOST_UPDATES +: 16] = 16'd1;
        entry_next[HOST_SYN +: 16] = 16'(syn);
        entry_next[HOST_RST +: 16] = 16'(rst);
        entry_next[HOST_LOWPORT +: 16] = 16'(lowport);
      end
    end else begin
      entry_next = entry;
      entry_next[HOST_VALID] = found_valid && same_epoch;
    end
  end

endmodule
