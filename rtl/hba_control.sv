// Control unit: the core half of the APB crossing, the registers, the settings copy and the statistics.
// An access arrives as a change of the synchronized request toggle. We capture its held address, write
// data and write flag in that cycle, execute it in the next, and toggle the acknowledge with the read data
// and error held until the following access. While the core is in reset or walks its host table, every
// access gets an error, reads 0 and changes nothing.
module hba_control
  import hba_pkg::*;
(
  input  logic                  clk,
  input  logic                  apb_reset_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // crossing from the APB half
  input  logic                  request_toggle,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_write_data,
  input  logic                  request_write,
  output logic                  acknowledge_toggle,
  output logic [31:0]           response_read_data,
  output logic                  response_error,

  // datapath state
  input  logic                  walk_busy,
  input  logic                  pipeline_idle,
  input  logic                  sweep_busy,
  input  logic                  epoch_valid,
  input  logic [15:0]           current_epoch,
  input  logic [STAT_COUNT-1:0] stat_increment,

  output settings_t             settings,
  output logic                  slice_enable
);

  logic request_sync;
  logic request_seen;
  logic request_new;
  logic execute;
  logic capture_clk;
  logic response_clk;
  logic settings_clk;
  logic [11:0] address;
  logic [31:0] write_data;
  logic write;

  logic busy;
  logic active;
  logic copy;

  logic register_select;
  logic stat_select;
  logic known;
  logic error;
  logic [31:0] read_value;
  logic write_strobe;
  logic [31:0] stat_low_word;
  logic [15:0] stat_high_word;
  logic [31:0] stat_read_value;
  logic stat_capture;
  logic [3:0] stat_index;

  logic ctrl_enable;
  logic [2:0] ctrl_slice;
  logic [5:0] epoch_shift;
  logic [5:0] beacon_shift;
  logic [4:0] report_enable;
  logic [31:0] bytes_threshold_low;
  logic [7:0] bytes_threshold_high;
  logic [15:0] syn_threshold;
  logic [23:0] sketch_threshold;
  logic [7:0] streak_threshold;
  logic [3:0] tolerance_shift;
  logic [23:0] minimum_gap;
  settings_t register_settings;

  logic ctrl_write;
  logic epoch_cfg_write;
  logic report_en_write;
  logic bytes_thr_lo_write;
  logic bytes_thr_hi_write;
  logic syn_thr_write;
  logic sketch_thr_write;
  logic beacon_cfg_write;
  logic beacon_gap_write;

  logic [3:0] ctrl_data;
  logic [11:0] epoch_cfg_data;
  logic [3:0] ctrl_value;
  logic [11:0] epoch_cfg_value;
  logic [11:0] beacon_cfg_value;

  // request
  hba_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  assign request_new = request_sync != request_seen;

  hba_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (request_new),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= request_address;
    write_data <= request_write_data;
    write <= request_write;
  end

  always_ff @(posedge clk) begin
    if (apb_reset_clk) begin
      request_seen <= 1'b0;
      execute <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      execute <= request_new;
      if (execute) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // decode
  assign busy = core_reset || walk_busy;
  assign register_select = (address[11:6] == 6'd0) && (address[5:2] < 4'd12) && (address[1:0] == 2'd0);
  assign stat_select = (address[11:7] == 5'b00010) && (address[6:3] < 4'(STAT_COUNT)) && (address[1:0] == 2'd0);
  assign known = register_select || stat_select;
  assign error = busy || !known;
  assign write_strobe = execute && write && !error;

  assign stat_read_value = address[2] ? {16'd0, stat_high_word} : stat_low_word;

  always_comb begin
    read_value = '0;
    if (stat_select) begin
      read_value = stat_read_value;
    end else begin
      case (address)
        REG_ID: read_value = ID_VALUE;
        REG_CTRL: read_value = {21'd0, ctrl_slice, 7'd0, ctrl_enable};
        REG_STATUS: read_value = {27'd0, epoch_valid, active, pipeline_idle, sweep_busy, busy};
        REG_EPOCH_CFG: read_value = {18'd0, beacon_shift, 2'd0, epoch_shift};
        REG_REPORT_EN: read_value = {27'd0, report_enable};
        REG_BYTES_THR_LO: read_value = bytes_threshold_low;
        REG_BYTES_THR_HI: read_value = {24'd0, bytes_threshold_high};
        REG_SYN_THR: read_value = {16'd0, syn_threshold};
        REG_SKETCH_THR: read_value = {8'd0, sketch_threshold};
        REG_BEACON_CFG: read_value = {20'd0, tolerance_shift, streak_threshold};
        REG_BEACON_GAP: read_value = {8'd0, minimum_gap};
        REG_EPOCH: read_value = {16'd0, current_epoch};
        default: read_value = '0;
      endcase
    end
  end

  // response
  hba_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (execute),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_read_data <= (error || write) ? 32'd0 : read_value;
    response_error <= error;
  end

  // read-write registers
  assign ctrl_write = write_strobe && (address == REG_CTRL);
  assign epoch_cfg_write = write_strobe && (address == REG_EPOCH_CFG);
  assign report_en_write = write_strobe && (address == REG_REPORT_EN);
  assign bytes_thr_lo_write = write_strobe && (address == REG_BYTES_THR_LO);
  assign bytes_thr_hi_write = write_strobe && (address == REG_BYTES_THR_HI);
  assign syn_thr_write = write_strobe && (address == REG_SYN_THR);
  assign sketch_thr_write = write_strobe && (address == REG_SKETCH_THR);
  assign beacon_cfg_write = write_strobe && (address == REG_BEACON_CFG);
  assign beacon_gap_write = write_strobe && (address == REG_BEACON_GAP);

  assign ctrl_data = {write_data[10:8], write_data[0]};
  assign epoch_cfg_data = {write_data[13:8], write_data[5:0]};

  hba_control_register #(.WIDTH(4)) u_ctrl (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (ctrl_write),
    .write_data(ctrl_data),
    .value     (ctrl_value)
  );

  hba_control_register #(.WIDTH(12)) u_epoch_cfg (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (epoch_cfg_write),
    .write_data(epoch_cfg_data),
    .value     (epoch_cfg_value)
  );

  hba_control_register #(.WIDTH(5)) u_report_en (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (report_en_write),
    .write_data(write_data[4:0]),
    .value     (report_enable)
  );

  hba_control_register #(.WIDTH(32)) u_bytes_thr_lo (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (bytes_thr_lo_write),
    .write_data(write_data),
    .value     (bytes_threshold_low)
  );

  hba_control_register #(.WIDTH(8)) u_bytes_thr_hi (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (bytes_thr_hi_write),
    .write_data(write_data[7:0]),
    .value     (bytes_threshold_high)
  );

  hba_control_register #(.WIDTH(16)) u_syn_thr (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (syn_thr_write),
    .write_data(write_data[15:0]),
    .value     (syn_threshold)
  );

  hba_control_register #(.WIDTH(24)) u_sketch_thr (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (sketch_thr_write),
    .write_data(write_data[23:0]),
    .value     (sketch_threshold)
  );

  hba_control_register #(.WIDTH(12)) u_beacon_cfg (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (beacon_cfg_write),
    .write_data(write_data[11:0]),
    .value     (beacon_cfg_value)
  );

  hba_control_register #(.WIDTH(24)) u_beacon_gap (
    .clk       (clk),
    .reset     (apb_reset_clk),
    .scan_en   (scan_en),
    .write     (beacon_gap_write),
    .write_data(write_data[23:0]),
    .value     (minimum_gap)
  );

  assign ctrl_enable = ctrl_value[0];
  assign ctrl_slice = ctrl_value[3:1];
  assign epoch_shift = epoch_cfg_value[5:0];
  assign beacon_shift = epoch_cfg_value[11:6];
  assign streak_threshold = beacon_cfg_value[7:0];
  assign tolerance_shift = beacon_cfg_value[11:8];
  assign slice_enable = ctrl_enable;

  // settings copy
  // ACTIVE follows ENABLE one cycle late and has no reset of its own. The copy therefore stays closed in the
  // first cycle with ENABLE low, in which upd_ready can still take an update, also when an APB reset clears
  // ENABLE. In the first cycle with ENABLE high the copy still takes the settings written with it.
  always_ff @(posedge clk) begin
    active <= ctrl_enable && !busy;
  end

  assign copy = !active && pipeline_idle;

  always_comb begin
    register_settings.slice = ctrl_slice;
    register_settings.epoch_shift = epoch_shift;
    register_settings.beacon_shift = beacon_shift;
    register_settings.report_enable = report_enable;
    register_settings.bytes_threshold = {bytes_threshold_high, bytes_threshold_low};
    register_settings.syn_threshold = syn_threshold;
    register_settings.sketch_threshold = sketch_threshold;
    register_settings.streak_threshold = streak_threshold;
    register_settings.tolerance_shift = tolerance_shift;
    register_settings.minimum_gap = minimum_gap;
  end

  hba_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings <= register_settings;
  end

  // statistics
  assign stat_capture = execute && !write && !error && stat_select && !address[2];
  assign stat_index = address[6:3];

  hba_statistics u_statistics (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .increment   (stat_increment),
    .read_index  (stat_index),
    .capture_high(stat_capture),
    .low_word    (stat_low_word),
    .high_word   (stat_high_word)
  );

endmodule
