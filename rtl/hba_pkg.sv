// Martos-HBA formats and sizes
package hba_pkg;

  // sizes
  localparam int HOSTS = 1024;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int INDEX_BITS = 10;
  localparam int ROW_BITS = 8;
  localparam int WORD_BITS = 256;
  localparam int NIBBLES = WORD_BITS / 4;
  localparam int BEACON_BITS = 128;
  localparam int QUEUE_DEPTH = 64;
  localparam int STAT_COUNT = 12;

  // update fields
  localparam int UPD_SRC_ADDR = 0;
  localparam int UPD_DST_ADDR = 32;
  localparam int UPD_SRC_PORT = 64;
  localparam int UPD_DST_PORT = 80;
  localparam int UPD_BYTES = 96;
  localparam int UPD_PACKETS = 128;
  localparam int UPD_TCP_FLAGS = 144;
  localparam int UPD_TIMESTAMP = 160;

  // TCP flag bits
  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_ACK = 4;

  // host entry, host stage part
  localparam int HOST_VALID = 0;
  localparam int HOST_REPORTED_TRAFFIC = 1;
  localparam int HOST_ADDR = 4;
  localparam int HOST_EPOCH = 36;
  localparam int HOST_BYTES = 52;
  localparam int HOST_PACKETS = 92;
  localparam int HOST_UPDATES = 116;
  localparam int HOST_SYN = 132;
  localparam int HOST_RST = 148;
  localparam int HOST_LOWPORT = 164;

  // host entry, cardinality stage part
  localparam int HOST_HSUM = 180;
  localparam int HOST_ZEROS = 204;
  localparam int HOST_REPORTED_SKETCH = 212;

  // nibbles 0 to 44 belong to the host stage, 45 to 53 to the cardinality stage, 54 to 63 stay zero
  localparam logic [NIBBLES-1:0] HOST_PART_MASK = {{19{1'b0}}, {45{1'b1}}};
  localparam logic [NIBBLES-1:0] SKETCH_PART_MASK = {{10{1'b0}}, {9{1'b1}}, {45{1'b0}}};

  // beacon entry
  localparam int BEACON_CROSSED = 0;
  localparam int BEACON_REPORTED = 1;
  localparam int BEACON_CANDIDATE = 4;
  localparam int BEACON_LAST = 36;
  localparam int BEACON_MEAN = 60;
  localparam int BEACON_DEVIATION = 84;
  localparam int BEACON_STREAK = 108;

  // report fields
  localparam int RPT_KIND = 0;
  localparam int RPT_SLICE = 5;
  localparam int RPT_ADDR = 8;
  localparam int RPT_EPOCH = 40;
  localparam int RPT_BYTES = 56;
  localparam int RPT_PACKETS = 96;
  localparam int RPT_UPDATES = 120;
  localparam int RPT_SYN = 136;
  localparam int RPT_RST = 152;
  localparam int RPT_LOWPORT = 168;
  localparam int RPT_HSUM = 184;
  localparam int RPT_ZEROS = 208;
  localparam int RPT_CANDIDATE = 216;
  localparam int RPT_STREAK = 248;

  // report kind bits
  localparam int KIND_EVICT = 0;
  localparam int KIND_EPOCH = 1;
  localparam int KIND_TRAFFIC = 2;
  localparam int KIND_SKETCH = 3;
  localparam int KIND_BEACON = 4;

  // empty sketch
  localparam logic [23:0] HSUM_EMPTY = 24'h20_0000;
  localparam logic [7:0] ZEROS_EMPTY = 8'd64;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EPOCH_CFG = 12'h00C;
  localparam logic [11:0] REG_REPORT_EN = 12'h010;
  localparam logic [11:0] REG_BYTES_THR_LO = 12'h014;
  localparam logic [11:0] REG_BYTES_THR_HI = 12'h018;
  localparam logic [11:0] REG_SYN_THR = 12'h01C;
  localparam logic [11:0] REG_SKETCH_THR = 12'h020;
  localparam logic [11:0] REG_BEACON_CFG = 12'h024;
  localparam logic [11:0] REG_BEACON_GAP = 12'h028;
  localparam logic [11:0] REG_EPOCH = 12'h02C;
  localparam logic [11:0] REG_STAT_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4842_4101;

  // statistics
  localparam int STAT_ACCEPTED = 0;
  localparam int STAT_MISROUTED = 1;
  localparam int STAT_EVICTIONS = 2;
  localparam int STAT_RPT_EVICT = 3;
  localparam int STAT_RPT_EPOCH = 4;
  localparam int STAT_RPT_TRAFFIC = 5;
  localparam int STAT_RPT_SKETCH = 6;
  localparam int STAT_RPT_BEACON = 7;
  localparam int STAT_HOLD_WINDOW = 8;
  localparam int STAT_HOLD_REPORT = 9;
  localparam int STAT_HOLD_SWEEP = 10;
  localparam int STAT_SKIPPED_READS = 11;

  // settings the datapath runs with
  typedef struct packed {
    logic [2:0] slice;
    logic [5:0] epoch_shift;
    logic [5:0] beacon_shift;
    logic [4:0] report_enable;
    logic [39:0] bytes_threshold;
    logic [15:0] syn_threshold;
    logic [23:0] sketch_threshold;
    logic [7:0] streak_threshold;
    logic [3:0] tolerance_shift;
    logic [23:0] minimum_gap;
  } settings_t;


  // one operation from ingress to the stages, a sweep visit when flush is set
  typedef struct packed {
    logic flush;
    logic [INDEX_BITS-1:0] index;
    logic [15:0] epoch;
    logic [31:0] src_addr;
    logic [31:0] dst_addr;
    logic [31:0] byte_delta;
    logic [15:0] packet_delta;
    logic syn;
    logic rst;
    logic lowport;
    logic [5:0] sketch_register;
    logic [3:0] sketch_rank;
    logic [23:0] beacon_time;
  } op_t;

  // source hash, CRC-32 over the address, most significant bit first, no inversion
  function automatic logic [31:0] source_hash(input logic [31:0] address);
    logic [31:0] crc;
    crc = 32'h0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ address[bit_index]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  // destination hash, CRC-32C over the address, same conventions
  function automatic logic [31:0] destination_hash(input logic [31:0] address);
    logic [31:0] crc;
    crc = 32'h0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ address[bit_index]) ? 32'h1EDC_6F41 : 32'h0);
    end
    return crc;
  endfunction

  // sketch rank from the upper 26 hash bits
  function automatic logic [3:0] sketch_rank(input logic [25:0] bits);
    logic [4:0] zeros;
    logic found;
    zeros = 5'd0;
    found = 1'b0;
    for (int bit_index = 25; bit_index >= 0; bit_index--) begin
      if (!found && !bits[bit_index]) begin
        zeros = zeros + 5'd1;
      end
      if (bits[bit_index]) begin
        found = 1'b1;
      end
    end
    return (zeros >= 5'd14) ? 4'd15 : 4'(zeros + 5'd1);
  endfunction

endpackage
