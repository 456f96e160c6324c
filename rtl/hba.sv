// Martos-HBA slice top level. WINDOW_DEPTH is legal from 3 to 6.
module hba
  import hba_pkg::*;
#(
  parameter int WINDOW_DEPTH = 5
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // flow-update port
  input  logic         upd_valid,
  input  logic [255:0] upd_data,
  output logic         upd_ready,

  // report port
  output logic         rpt_valid,
  output logic [255:0] rpt_data,
  input  logic         rpt_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched by the flow
  input  logic         scan_en,
  // The scan inputs have no load until the flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset_ready;
  logic [5:0] core_reset_unit;
  logic apb_reset_clk;
  logic apb_reset_pclk;

  // register crossing
  logic request_toggle;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic request_write;
  logic acknowledge_toggle;
  logic [31:0] response_read_data;
  logic response_error;

  // control
  settings_t settings;
  logic slice_enable;
  logic walk_busy;
  logic pipeline_idle;
  logic sweep_busy;
  logic epoch_valid;
  logic [15:0] current_epoch;
  logic [STAT_COUNT-1:0] stat_increment;

  // front end
  logic [2:0] window_block;
  logic [7:0] report_free_slots;
  logic hold;
  logic op_valid;
  op_t op;

  // between the stages at C5 and C6
  logic host_new;
  logic displace_report;
  logic [23:0] merged_hsum;
  logic [7:0] merged_zeros;
  logic merged_sketch_reported;
  logic [23:0] result_hsum;
  logic [7:0] result_zeros;
  logic result_sketch_reported;
  logic sketch_threshold;
  logic sketch_owed;
  logic [23:0] report_hsum;
  logic [7:0] report_zeros;
  logic beacon_threshold;
  logic beacon_owed;
  logic [31:0] report_candidate;
  logic [7:0] report_streak;

  // C7 push
  logic report_valid;
  logic [WORD_BITS-1:0] report_data;
  logic [4:0] report_kinds;

  // statistics
  logic count_accepted;
  logic count_misrouted;
  logic count_hold_window;
  logic count_hold_report;
  logic count_hold_sweep;
  logic stat_eviction;
  logic stat_skipped_read;

  assign scan_out = 9'd0;

  hba_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .core_reset_ready(core_reset_ready),
    .core_reset_unit (core_reset_unit),
    .apb_reset_clk   (apb_reset_clk),
    .apb_reset_pclk  (apb_reset_pclk)
  );

  hba_apb u_apb (
    .pclk              (pclk),
    .apb_reset_pclk    (apb_reset_pclk),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_write     (request_write),
    .acknowledge_toggle(acknowledge_toggle),
    .response_read_data(response_read_data),
    .response_error    (response_error)
  );

  // statistics increments
  assign stat_increment[STAT_ACCEPTED] = count_accepted;
  assign stat_increment[STAT_MISROUTED] = count_misrouted;
  assign stat_increment[STAT_EVICTIONS] = stat_eviction;
  assign stat_increment[STAT_RPT_EVICT] = report_kinds[KIND_EVICT];
  assign stat_increment[STAT_RPT_EPOCH] = report_kinds[KIND_EPOCH];
  assign stat_increment[STAT_RPT_TRAFFIC] = report_kinds[KIND_TRAFFIC];
  assign stat_increment[STAT_RPT_SKETCH] = report_kinds[KIND_SKETCH];
  assign stat_increment[STAT_RPT_BEACON] = report_kinds[KIND_BEACON];
  assign stat_increment[STAT_HOLD_WINDOW] = count_hold_window;
  assign stat_increment[STAT_HOLD_REPORT] = count_hold_report;
  assign stat_increment[STAT_HOLD_SWEEP] = count_hold_sweep;
  assign stat_increment[STAT_SKIPPED_READS] = stat_skipped_read;

  hba_control u_control (
    .clk               (clk),
    .apb_reset_clk     (apb_reset_clk),
    .core_reset        (core_reset_unit[5]),
    .scan_en           (scan_en),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_write     (request_write),
    .acknowledge_toggle(acknowledge_toggle),
    .response_read_data(response_read_data),
    .response_error    (response_error),
    .walk_busy         (walk_busy),
    .pipeline_idle     (pipeline_idle),
    .sweep_busy        (sweep_busy),
    .epoch_valid       (epoch_valid),
    .current_epoch     (current_epoch),
    .stat_increment    (stat_increment),
    .settings          (settings),
    .slice_enable      (slice_enable)
  );

  hba_ingress u_ingress (
    .clk              (clk),
    .core_reset_ready (core_reset_ready),
    .reset            (core_reset_unit[0]),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_data         (upd_data),
    .upd_ready        (upd_ready),
    .settings         (settings),
    .slice_enable     (slice_enable),
    .walk_busy        (walk_busy),
    .pipeline_idle    (pipeline_idle),
    .sweep_busy       (sweep_busy),
    .epoch_valid      (epoch_valid),
    .current_epoch    (current_epoch),
    .window_block     (window_block),
    .report_free_slots(report_free_slots),
    .hold             (hold),
    .op_valid         (op_valid),
    .op               (op),
    .count_accepted   (count_accepted),
    .count_misrouted  (count_misrouted),
    .count_hold_window(count_hold_window),
    .count_hold_report(count_hold_report),
    .count_hold_sweep (count_hold_sweep)
  );

  hba_host_stage #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_host (
    .clk                   (clk),
    .reset                 (core_reset_unit[1]),
    .scan_en               (scan_en),
    .settings              (settings),
    .hold                  (hold),
    .op_valid              (op_valid),
    .op                    (op),
    .window_block          (window_block[0]),
    .walk_busy             (walk_busy),
    .host_new              (host_new),
    .displace_report       (displace_report),
    .merged_hsum           (merged_hsum),
    .merged_zeros          (merged_zeros),
    .merged_sketch_reported(merged_sketch_reported),
    .result_hsum           (result_hsum),
    .result_zeros          (result_zeros),
    .result_sketch_reported(result_sketch_reported),
    .sketch_threshold      (sketch_threshold),
    .sketch_owed           (sketch_owed),
    .report_hsum           (report_hsum),
    .report_zeros          (report_zeros),
    .beacon_threshold      (beacon_threshold),
    .beacon_owed           (beacon_owed),
    .report_candidate      (report_candidate),
    .report_streak         (report_streak),
    .report_valid          (report_valid),
    .report_data           (report_data),
    .stat_eviction         (stat_eviction),
    .stat_skipped_read     (stat_skipped_read)
  );

  hba_sketch_stage #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_sketch (
    .clk                   (clk),
    .reset                 (core_reset_unit[2]),
    .scan_en               (scan_en),
    .settings              (settings),
    .hold                  (hold),
    .op_valid              (op_valid),
    .op                    (op),
    .window_block          (window_block[1]),
    .host_new              (host_new),
    .displace_report       (displace_report),
    .merged_hsum           (merged_hsum),
    .merged_zeros          (merged_zeros),
    .merged_sketch_reported(merged_sketch_reported),
    .result_hsum           (result_hsum),
    .result_zeros          (result_zeros),
    .result_sketch_reported(result_sketch_reported),
    .sketch_threshold      (sketch_threshold),
    .sketch_owed           (sketch_owed),
    .report_hsum           (report_hsum),
    .report_zeros          (report_zeros)
  );

  hba_beacon_stage #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_beacon (
    .clk             (clk),
    .reset           (core_reset_unit[3]),
    .scan_en         (scan_en),
    .settings        (settings),
    .hold            (hold),
    .op_valid        (op_valid),
    .op              (op),
    .window_block    (window_block[2]),
    .host_new        (host_new),
    .displace_report (displace_report),
    .beacon_threshold(beacon_threshold),
    .beacon_owed     (beacon_owed),
    .report_candidate(report_candidate),
    .report_streak   (report_streak)
  );

  hba_report_queue u_report (
    .clk         (clk),
    .reset       (core_reset_unit[4]),
    .scan_en     (scan_en),
    .push_valid  (report_valid),
    .push_data   (report_data),
    .free_slots  (report_free_slots),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .report_kinds(report_kinds)
  );

endmodule
