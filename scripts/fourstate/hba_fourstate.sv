// Four-state reset check of the slice top, for Icarus Verilog
`timescale 1ns/1ps

module hba_fourstate;

  localparam int WALK_CYCLES = 256;
  localparam int RESET_PIPELINE_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int APB_RESET_CYCLES = 3;
  localparam int APB_TIMEOUT_CYCLES = 40;
  localparam int UPDATE_TIMEOUT_CYCLES = 200;
  localparam int MAX_REPORTED = 20;
  localparam logic [2:0] SLICE = 3'd2;

  // Every register and input starts unknown, and the driver sets an input only where the interface needs it.
  logic clk;
  logic rst_n;
  logic upd_valid;
  logic [255:0] upd_data;
  logic upd_ready;
  logic rpt_valid;
  logic [255:0] rpt_data;
  logic rpt_ready;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  hba dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_ready  (upd_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  // The APB clock is offset by 3.3 ns so that its edges never meet those of the core clock.
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = !pclk;
  end

  // hashes
  function automatic logic [31:0] crc32(input logic [31:0] polynomial, input logic [31:0] value);
    logic [31:0] crc;
    crc = 32'd0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[i]) ? polynomial : 32'd0);
    end
    return crc;
  endfunction

  function automatic logic [2:0] slice_of(input logic [31:0] address);
    logic [31:0] hash;
    hash = crc32(32'h04C1_1DB7, address);
    return hash[31:29];
  endfunction

  // checker
  bit armed = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;
  int accepted = 0;
  int reports = 0;
  int apb_done = 0;
  int apb_errors = 0;
  int driver_faults = 0;
  longint core_cycle = 0;

  task automatic unknown_seen(input string name, input string value);
    unknown_count++;
    if (unknown_count <= MAX_REPORTED) begin
      $display("UNKNOWN %s = %s at core cycle %0d", name, value, core_cycle);
    end
  endtask

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
      accepted++;
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      reports++;
    end
  end

  // Outputs are sampled in the middle of every core cycle. The APB outputs change only on pclk, so this
  // also samples every APB cycle several times.
  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;
      if ($isunknown(upd_ready)) unknown_seen("upd_ready", $sformatf("%b", upd_ready));
      if ($isunknown(rpt_valid)) unknown_seen("rpt_valid", $sformatf("%b", rpt_valid));
      if ($isunknown(apb_pready)) unknown_seen("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown_seen("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(scan_out)) unknown_seen("scan_out", $sformatf("%b", scan_out));
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) unknown_seen("rpt_data", $sformatf("%h", rpt_data));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) unknown_seen("apb_prdata", $sformatf("%h", apb_prdata));
    end
  end

  // APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'bx;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    read_data = 32'bx;
    error = 1'bx;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_done++;
        if (apb_pslverr === 1'b1) begin
          apb_errors++;
        end
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT_CYCLES) begin
        $display("DRIVER APB access to 0x%h got no apb_pready in %0d pclk cycles", address, APB_TIMEOUT_CYCLES);
        driver_faults++;
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 12'bx;
    apb_pwdata = 32'bx;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b0, address, 32'bx, read_data, error);
    $display("APB read 0x%h = %h, error %b", address, read_data, error);
  endtask

  // update offer
  // Fields that the slice does not use stay unknown.
  task automatic send_update(input logic [31:0] source, input logic [31:0] destination,
                             input logic [15:0] port, input logic [7:0] flags, input logic [47:0] timestamp);
    int waited;
    @(posedge clk);
    #0.2;
    upd_valid = 1'b1;
    upd_data = 'x;
    upd_data[31:0] = source;
    upd_data[63:32] = destination;
    upd_data[95:80] = port;
    upd_data[127:96] = 32'd1500;
    upd_data[143:128] = 16'd1;
    upd_data[151:144] = flags;
    upd_data[207:160] = timestamp;
    waited = 0;
    forever begin
      @(posedge clk);
      if (upd_ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > UPDATE_TIMEOUT_CYCLES) begin
        $display("DRIVER update from %h not taken in %0d cycles", source, UPDATE_TIMEOUT_CYCLES);
        driver_faults++;
        break;
      end
    end
    #0.2;
    upd_valid = 1'b0;
    upd_data = 'x;
  endtask

  // report port back-pressure, low for 24 of every 64 cycles
  initial begin
    rpt_ready = 1'bx;
    wait (rst_n === 1'b0);
    forever begin
      @(posedge clk);
      #0.2;
      rpt_ready = (core_cycle % 64) >= 24;
    end
  end

  // sequence
  logic [31:0] hosts [8];
  logic [31:0] misrouted;
  longint release_cycle;

  initial begin
    int found;
    logic [31:0] candidate;

    rst_n = 1'bx;
    presetn = 1'bx;
    upd_valid = 1'bx;
    upd_data = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    found = 0;
    misrouted = 32'd0;
    candidate = 32'h0A00_0001;
    while (found < 8 || misrouted == 32'd0) begin
      if (slice_of(candidate) == SLICE) begin
        if (found < 8) begin
          hosts[found] = candidate;
          found++;
        end
      end else if (misrouted == 32'd0) begin
        misrouted = candidate;
      end
      candidate = candidate + 32'd1;
    end

    // both resets at their minimum lengths
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    upd_valid = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    release_cycle = core_cycle;

    @(posedge pclk);
    #1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;

    // The walk ends 256 cycles after rst_n rises, plus the reset synchronizer and the unit reset flops.
    while (core_cycle < release_cycle + WALK_CYCLES + RESET_PIPELINE_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    armed = 1'b1;
    $display("armed at core cycle %0d, %0d cycles after rst_n rose", core_cycle, core_cycle - release_cycle);

    // set-up
    apb_read(12'h000);
    apb_write(12'h00C, 32'h0000_000A);
    apb_write(12'h010, 32'h0000_001F);
    apb_write(12'h024, 32'h0000_0203);
    apb_write(12'h004, {21'd0, SLICE, 7'd0, 1'b1});
    apb_read(12'h008);

    // first epoch, eight hosts and a misrouted update
    for (int i = 0; i < 40; i++) begin
      send_update(hosts[i % 8], 32'hC0A8_0000 + 32'(i % 5), 16'(i * 700), 8'(i % 3 == 0 ? 8'h02 : 8'h10),
                  48'd1024 + 48'(i * 3));
    end
    send_update(misrouted, 32'hC0A8_0001, 16'd80, 8'h10, 48'd1100);

    // statistics and an unlisted offset during traffic
    fork
      begin
        apb_read(12'h100);
        apb_read(12'h104);
        apb_read(12'h030);
        apb_write(12'h000, 32'hFFFF_FFFF);
      end
      begin
        for (int i = 0; i < 16; i++) begin
          send_update(hosts[i % 4], 32'h0A0A_0A00 + 32'(i), 16'd443, 8'h14, 48'd1200 + 48'(i));
        end
      end
    join

    // next epoch, which starts a sweep
    send_update(hosts[0], 32'hC0A8_0009, 16'd22, 8'h10, 48'd2100);
    repeat (1500) @(posedge clk);

    apb_read(12'h008);
    apb_read(12'h02C);
    apb_read(12'h120);
    apb_read(12'h124);
    repeat (20) @(posedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    #200_000;
    $display("DRIVER watchdog at core cycle %0d", core_cycle);
    driver_faults++;
    finish_run();
  end

  task automatic finish_run();
    $display("checked %0d core cycles, %0d updates taken, %0d reports taken, %0d APB accesses (%0d errors)",
             checked_cycles, accepted, reports, apb_done, apb_errors);
    if (unknown_count > 0) begin
      $display("%0d unknown samples", unknown_count);
    end
    if (accepted == 0 || reports == 0 || apb_done == 0) begin
      $display("DRIVER the run took no update, report or APB access, so the outputs were not exercised");
      driver_faults++;
    end
    if (unknown_count == 0 && driver_faults == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

endmodule
