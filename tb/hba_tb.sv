// Martos-HBA top-level testbench
module hba_tb;
  import hba_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [255:0] upd_data = '0;
  logic upd_ready;
  logic rpt_valid;
  logic [255:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  hba dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  bit trace = 1'b0;
  real watchdog_us = 400.0;

  // The APB clock is offset by an odd amount so that its edges never meet the core clock's.
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.3;

  // A run may name several tests, separated by commas, which run in turn with a core reset between them.
  string test_list[$];

  function automatic void split_tests(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // random numbers, one generator per process so that runs repeat on any netlist
  longint unsigned stimulus_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned edge_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(next_random(stimulus_state) % longint'(limit));
  endfunction

  function automatic bit [31:0] random32();
    return next_random(stimulus_state) >> 16;
  endfunction

  // the model and the hash inverses
  hba_model model = new();
  hash_inverse source_inverse = new(32'h04C1_1DB7);
  hash_inverse destination_inverse = new(32'h1EDC_6F41);

  // failures
  longint cycle = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s [test %s, cycle %0d, time %0t ps]", reason, test_name, cycle, $time);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s", text);
  endfunction

  function automatic void trace_line(input string text);
    if (trace) $display("TRACE %s", text);
  endfunction

  initial begin
    #1;
    watchdog_us = 0.0;
    foreach (test_list[t]) watchdog_us += (test_list[t] == "workload" || test_list[t] == "epoch") ? 600.0 : 400.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.1f us", watchdog_us));
  end

  // core reset sequence as the ports see it
  bit checking = 1'b0;
  bit in_core_sequence = 1'b0;
  longint core_start = 0;
  longint core_rise = -1;
  bit core_cleared = 1'b0;
  bit core_rise_traced = 1'b0;
  longint walk_seen = -1;
  localparam int WALK_CYCLES = 256;
  localparam int WALK_SLACK = 16;

  // ENABLE as the bench knows it from its own writes
  bit enable_clear_known = 1'b1;
  bit enable_set_known = 1'b0;

  // update driver
  typedef struct {
    bit [255:0] data;
    int gap;
    int withdraw;
  } stimulus_t;
  stimulus_t stimulus[$];
  stimulus_t current;
  bit have_current = 1'b0;
  int gap_left = 0;
  int offered_cycles = 0;

  // report-ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_HIGH;
  int ready_low_percent = 0;
  int burst_period = 50;
  int burst_min = 1;
  int burst_max = 8;
  int burst_timer = 0;
  int burst_left = 0;
  longint ready_low_cycles = 0;
  longint stalls = 0;

  // measurement window
  bit measuring = 1'b0;
  longint measure_first_offer = -1;
  longint measure_first_accept = -1;
  longint measure_last_accept = -1;
  longint measure_accepted = 0;
  longint measure_ready_low = 0;

  // monitor state
  longint accepted_total = 0;
  longint discarded_total = 0;
  longint reports_total = 0;
  longint last_accept_cycle = -100;
  longint last_ready_low_cycle = -100;
  longint ready_low_before_offer = -100;
  longint offer_start = 0;
  bit prev_rpt_valid = 1'b0;
  bit prev_rpt_ready = 1'b0;
  logic [255:0] prev_rpt_data = '0;
  longint last_take_cycle = -100;
  int latency_worst = -1;
  int latency_threshold_worst = -1;
  longint latency_samples = 0;
  bit no_wait_watch = 1'b0;
  string no_wait_reason = "";
  longint index_report_cycle[HOSTS];
  longint index_report_accepted[HOSTS];
  longint sweeps_seen = 0;
  longint sweep_start_accepted = 0;
  longint last_statistics[12];
  longint waits_seen = 0;
  longint oldest_wait = 0;

  // reports of one host, and acceptance cycles, kept for a test to judge
  bit [31:0] watched_host = 32'h0;
  bit watching = 1'b0;
  logic [255:0] watched_reports[$];
  bit logging_accepts = 1'b0;
  longint accept_log[$];

  // Report timing bounds. Without contention an update's report is offered 9 cycles after acceptance, and
  // each hold cycle of the front end while the update waits adds one. The bench cannot see holds, so it
  // bounds them. An update accepted behind a hold backlog has at most two buffer entries ahead of it, and at
  // most four operations ahead of it before C3 (two buffer entries, C1 and C2). The window models bound the
  // front end's own hold to three cycles in a row, so the update leaves C2 within five departures of at most
  // four cycles each. A report hold needs three reports in the register FIFO, all ahead of the waiting
  // report, so it cannot happen once the last report before it has been taken. While a sweep runs it may take
  // one slot in 16 ahead of the update, three at most within the bound, each with its own holds.
  localparam int LATENCY_LIMIT = 9;
  localparam int BUFFER_AHEAD = 2;
  localparam int FRONT_AHEAD = 4;
  localparam int HOLD_RUN = 3;
  localparam int WINDOW_MAX = 6;
  localparam int WAIT_BOUND = LATENCY_LIMIT + BUFFER_AHEAD + HOLD_RUN * (FRONT_AHEAD + 1);
  localparam int SWEEP_EXTRA = 3 * (1 + HOLD_RUN);

  // An update meets no contention when every earlier operation has left C2, written its windows at the end
  // of C5 and drained from them, and no report is queued. The last earlier update leaves C2 at most
  // WAIT_BOUND - 7 cycles after its acceptance or after the last report hold, that is the last report taken.
  localparam int QUIET_CYCLES = WAIT_BOUND - 7 + 3 + WINDOW_MAX;

  // A sweep may run from the advancing update until a STATUS read that began after it shows IDLE.
  bit sweep_may_run = 1'b0;
  longint sweep_advance_cycle = -1;

  function automatic void follow_sweeps();
    if (model.sweeps_started != sweeps_seen) begin
      sweeps_seen = model.sweeps_started;
      sweep_start_accepted = accepted_total;
      sweep_may_run = 1'b1;
      sweep_advance_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin : port_edge
    bit upd_taken;
    bit rpt_taken;
    bit next_ready;
    longint edge_number;
    int owed_before;
    int latency;
    string problem;

    cycle++;
    upd_taken = upd_valid && upd_ready;
    rpt_taken = rpt_valid && rpt_ready;

    // core reset: edge 0 is the first rising edge with rst_n low
    if (!rst_n && (!in_core_sequence || core_rise >= 0)) begin
      in_core_sequence = 1'b1;
      core_start = cycle;
      core_rise = -1;
      core_cleared = 1'b0;
      core_rise_traced = 1'b0;
    end
    if (in_core_sequence && rst_n && core_rise < 0) core_rise = cycle;
    edge_number = in_core_sequence ? cycle - core_start : -1;

    // The upd_ready flop is cleared at edge 3, so a transfer may still take place at edge 3.
    if (in_core_sequence && checking) begin
      if (edge_number >= 4 && upd_ready) begin
        if (core_rise >= 0 && cycle >= core_rise + WALK_CYCLES) begin
          walk_seen = cycle - core_rise;
          if (!enable_set_known && enable_clear_known)
            fail("upd_ready rose after the walk although ENABLE is clear (Settings)");
          if (walk_seen > WALK_CYCLES + WALK_SLACK)
            fail($sformatf("upd_ready rose %0d cycles after rst_n rose, later than the 256-cycle walk allows (Core reset)", walk_seen));
          note($sformatf("walk over: upd_ready rose %0d cycles after rst_n rose", walk_seen));
          in_core_sequence = 1'b0;
        end
        else if (core_rise < 0) begin
          fail($sformatf("upd_ready high at edge %0d of a core reset, expected low after edge 3 (Core reset)", edge_number));
        end
        else begin
          fail($sformatf("upd_ready high %0d cycles after rst_n rose, during the 256-cycle table walk (Core reset)", cycle - core_rise));
        end
      end
      if (in_core_sequence && edge_number >= 5 && rpt_valid)
        fail($sformatf("rpt_valid high at edge %0d of a core reset or during the walk, expected low after edge 4 (Core reset)", edge_number));
      if (in_core_sequence && core_rise >= 0 && cycle > core_rise + WALK_CYCLES + WALK_SLACK) begin
        if (enable_set_known)
          fail($sformatf("upd_ready still low %0d cycles after rst_n rose with ENABLE set (Core reset)", cycle - core_rise));
        in_core_sequence = 1'b0;
      end
    end

    // offers seen at the report port
    if (rpt_valid && !(prev_rpt_valid && !prev_rpt_ready)) begin
      offer_start = cycle;
      ready_low_before_offer = last_ready_low_cycle;
    end

    // stable while valid and not ready
    if (checking && prev_rpt_valid && !prev_rpt_ready && !in_core_sequence) begin
      if (!rpt_valid)
        fail("rpt_valid fell before the report was taken (Ports: valid and data hold until taken)");
      if (rpt_data !== prev_rpt_data)
        fail($sformatf("rpt_data changed while rpt_valid was high and rpt_ready low (Ports)\n  was %s\n  now %s",
                       describe_report(prev_rpt_data), describe_report(rpt_data)));
    end

    // reports taken, up to and including edge 4 of a core reset
    if (checking && rpt_taken) begin
      reports_total++;
      last_take_cycle = cycle;
      trace_line($sformatf("RPT %0d %064h", cycle, rpt_data));
      if (!model.take_report(rpt_data))
        fail($sformatf("report not owed at this point (Thresholds and reports, Report format, Epochs)\n  taken    %s%s",
                       describe_report(rpt_data), model.explain_mismatch(rpt_data)));
      if (watching && rpt_data[39:8] == watched_host) watched_reports.push_back(rpt_data);
      problem = model.release_held();
      if (problem != "") fail({"bench stimulus: ", problem});
      follow_sweeps();
      if (model.last_from_sweep && model.last_index >= 0) begin
        index_report_cycle[model.last_index] = cycle;
        index_report_accepted[model.last_index] = accepted_total;
      end
      if (!model.last_from_sweep && model.last_taken.qualified && ready_low_before_offer < model.last_taken.accept_cycle) begin
        latency = int'(offer_start - model.last_taken.accept_cycle);
        latency_samples++;
        if (latency > latency_worst) latency_worst = latency;
        if (rpt_data[1:0] == 2'b00 && latency > latency_threshold_worst) latency_threshold_worst = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("report offered %0d cycles after its update was accepted without contention, at most 9 allowed (Report format)", latency));
      end
    end

    // the core state is gone from edge 4 on; the configuration stays
    if (in_core_sequence && edge_number == 4 && !core_cleared) begin
      model.core_reset();
      model.copy = settings_from_registers();
      core_cleared = 1'b1;
      sweep_may_run = 1'b0;
      sweeps_seen = 0;
      trace_line("RESET core 0");
    end
    if (core_cleared && core_rise >= 0 && !core_rise_traced) begin
      trace_line("RESET core 1");
      core_rise_traced = 1'b1;
    end

    // no idle port while a report waits
    // A report raced by the sweep may come at the sweep's place instead, so the first one bound to its
    // update's place is judged.
    if (checking && !in_core_sequence && rpt_ready && !rpt_valid) begin
      int first;
      longint since;
      first = -1;
      for (int q = 0; q < model.expected.size() && first < 0; q++) begin
        if (model.expected[q].floating_index < 0) first = q;
      end
      if (first >= 0) begin
        since = (model.expected[first].accept_cycle > last_take_cycle) ? model.expected[first].accept_cycle : last_take_cycle;
        if (model.expected[first].ready_after > since) since = model.expected[first].ready_after;
        if (cycle - since > oldest_wait) oldest_wait = cycle - since;
        if (cycle - since >= longint'(WAIT_BOUND + (sweep_may_run ? SWEEP_EXTRA : 0)))
          fail($sformatf("rpt_valid low with rpt_ready high %0d cycles after the update accepted at cycle %0d, with the last report taken at cycle %0d; no hold explains a report that late (Report format)\n  owed %s",
                         cycle - since, model.expected[first].accept_cycle, last_take_cycle, describe_report(model.expected[first].data)));
      end
    end

    // updates taken; the ones taken up to edge 3 of a core reset are discarded
    if (checking && upd_taken) begin
      if (in_core_sequence && edge_number >= 0 && edge_number <= 3) begin
        discarded_total++;
        trace_line($sformatf("UPD %0d %064h", cycle, upd_data));
      end
      else begin
        accepted_total++;
        trace_line($sformatf("UPD %0d %064h", cycle, upd_data));
        owed_before = model.expected.size();
        problem = model.process_update(upd_data, cycle);
        if (problem != "") fail({"bench stimulus: ", problem});
        follow_sweeps();
        if (logging_accepts) accept_log.push_back(cycle);
        if (owed_before == 0 && model.expected.size() > 0 && !sweep_may_run && cycle - last_accept_cycle >= QUIET_CYCLES &&
            cycle - last_take_cycle >= QUIET_CYCLES)
          model.expected[model.expected.size() - 1].qualified = 1'b1;
        last_accept_cycle = cycle;
        if (measuring) begin
          if (measure_accepted == 0) measure_first_accept = cycle;
          measure_accepted++;
          measure_last_accept = cycle;
        end
      end
    end

    // waits seen by the tracker
    if (checking && upd_valid && !upd_ready) begin
      waits_seen++;
      if (no_wait_watch) fail(no_wait_reason);
    end

    // ENABLE clear keeps the port closed
    if (checking && enable_clear_known && upd_ready && !in_core_sequence)
      fail("upd_ready high while ENABLE is clear (Settings)");

    // report-ready pattern
    case (ready_mode)
      READY_RANDOM: next_ready = (next_random(edge_state) % 100) >= longint'(ready_low_percent);
      READY_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
          next_ready = 1'b0;
        end
        else begin
          burst_timer++;
          next_ready = 1'b1;
          if (burst_timer >= burst_period) begin
            burst_timer = 0;
            burst_left = burst_min + int'(next_random(edge_state) % longint'(burst_max - burst_min + 1)) - 1;
            next_ready = 1'b0;
            stalls++;
          end
        end
      end
      READY_LOW: next_ready = 1'b0;
      default: next_ready = 1'b1;
    endcase
    rpt_ready <= next_ready;
    if (!next_ready) ready_low_cycles++;
    if (!next_ready && measuring) measure_ready_low++;

    // update offer
    if (upd_taken) begin
      have_current = 1'b0;
    end
    else if (have_current && gap_left == 0 && current.withdraw > 0 && offered_cycles >= current.withdraw) begin
      have_current = 1'b0;
    end
    if (!have_current && stimulus.size() > 0) begin
      current = stimulus.pop_front();
      have_current = 1'b1;
      gap_left = current.gap;
      offered_cycles = 0;
    end
    if (have_current && gap_left == 0) begin
      upd_valid <= 1'b1;
      upd_data <= current.data;
      offered_cycles++;
      if (measuring && measure_first_offer < 0) measure_first_offer = cycle;
    end
    else begin
      upd_valid <= 1'b0;
      upd_data <= {next_random(edge_state), next_random(edge_state), next_random(edge_state), next_random(edge_state)};
      if (have_current) gap_left--;
    end

    prev_rpt_valid = rpt_valid;
    prev_rpt_ready = rpt_ready;
    prev_rpt_data = rpt_data;
    if (!rpt_ready) last_ready_low_cycle = cycle;
  end

  // APB side checks
  // Edge 0 is the first rising edge of pclk with presetn low. The outputs are cleared at edge 3, so every
  // sample from edge 4 on is low while presetn is low, and in the first two samples after it rises as well,
  // since the reset has not yet passed the synchronizer then.
  bit apb_checking = 1'b0;
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  int apb_last_reset_edges = 0;
  longint pclk_edges = 0;
  longint apb_release_edge = -100;
  longint apb_accesses = 0;
  longint apb_errors_at_clear = 0;
  longint apb_wait_total = 0;
  int apb_wait_worst = 0;

  always @(posedge pclk) begin : apb_edge
    pclk_edges++;
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      if (apb_checking && apb_reset_edges >= 5 && (apb_pready || apb_pslverr))
        fail($sformatf("apb_pready or apb_pslverr high at edge %0d of an APB reset, expected low after edge 3 (APB reset)", apb_reset_edges - 1));
    end
    else begin
      if (apb_reset_edges > 0) begin
        apb_last_reset_edges = apb_reset_edges;
        apb_release_edge = pclk_edges;
      end
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges++;
      if (apb_checking && apb_last_reset_edges > 0 && apb_release_edges <= 2 && apb_last_reset_edges + apb_release_edges >= 5 &&
          (apb_pready || apb_pslverr))
        fail($sformatf("apb_pready or apb_pslverr high at edge %0d of an APB reset, %0d after presetn rose, before the reset has passed its synchronizer (APB reset)",
                       apb_last_reset_edges + apb_release_edges - 1, apb_release_edges));
      if (apb_psel && apb_penable && apb_pready) apb_accesses++;
    end
  end

  // An error response that edge 3 of an APB reset has to clear: apb_pslverr high between edges 2 and 3. It is
  // sampled at the falling edge, clear of the edges at which the flops change.
  always @(negedge pclk) begin
    if (!presetn && apb_reset_edges == 3 && apb_pslverr) apb_errors_at_clear++;
  end

  // APB master
  bit apb_busy = 1'b0;

  // Inputs change 1 ns after a pclk edge and outputs are sampled at the falling edge, so that neither meets the
  // edge at which the slave's flops take them.
  // An access takes 5 pclk cycles from the edge that starts its setup phase to the edge that ends it, and 8, 7
  // or 6 when its setup phase is sampled at the first, second or third edge with presetn high.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit abandoned);
    int waits;
    longint setup_edge;
    longint cycles;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    if (apb_busy) fail("bench: two APB accesses at once");
    apb_busy = 1'b1;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      abandoned = 1'b1;
      apb_busy = 1'b0;
      return;
    end
    setup_edge = pclk_edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    @(posedge pclk);
    #1;
    if (!presetn) begin
      abandoned = 1'b1;
    end
    else begin
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          #1;
          break;
        end
        waits++;
        if (waits > 400) fail($sformatf("APB access to 0x%03x not answered within 400 pclk cycles (APB)", address));
      end
      apb_wait_total += waits;
      if (waits > apb_wait_worst) apb_wait_worst = waits;
    end
    if (!abandoned) begin
      cycles = pclk_edges - setup_edge;
      if (setup_edge <= apb_release_edge) begin
        if (cycles != 7)
          fail($sformatf("access to 0x%03x set up at the first edge after presetn rose took %0d pclk cycles, expected 7 (APB)", address, cycles));
      end
      else if (setup_edge >= apb_release_edge + 3) begin
        if (cycles != 5)
          fail($sformatf("access to 0x%03x took %0d pclk cycles, expected 5 (APB)", address, cycles));
      end
      else if (cycles < 5 || cycles > 7) begin
        fail($sformatf("access to 0x%03x set up just after an APB reset took %0d pclk cycles, expected 5 to 7 (APB)", address, cycles));
      end
      if (write && rdata != 0)
        fail($sformatf("write of 0x%08x to 0x%03x returned read data 0x%08x, expected 0 (APB)", wdata, address, rdata));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    apb_busy = 1'b0;
  endtask

  // register shadow of the read-write registers, by word offset
  bit [31:0] shadow[12];

  function automatic bit [31:0] register_mask(input bit [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0701;
      REG_EPOCH_CFG: return 32'h0000_3F3F;
      REG_REPORT_EN: return 32'h0000_001F;
      REG_BYTES_THR_LO: return 32'hFFFF_FFFF;
      REG_BYTES_THR_HI: return 32'h0000_00FF;
      REG_SYN_THR: return 32'h0000_FFFF;
      REG_SKETCH_THR: return 32'h00FF_FFFF;
      REG_BEACON_CFG: return 32'h0000_0FFF;
      REG_BEACON_GAP: return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic settings_t settings_from_registers();
    settings_t settings;
    settings.slice = shadow[REG_CTRL >> 2][10:8];
    settings.epoch_shift = shadow[REG_EPOCH_CFG >> 2][5:0];
    settings.beacon_shift = shadow[REG_EPOCH_CFG >> 2][13:8];
    settings.report_enable = shadow[REG_REPORT_EN >> 2][4:0];
    settings.bytes_threshold = {shadow[REG_BYTES_THR_HI >> 2][7:0], shadow[REG_BYTES_THR_LO >> 2]};
    settings.syn_threshold = shadow[REG_SYN_THR >> 2][15:0];
    settings.sketch_threshold = shadow[REG_SKETCH_THR >> 2][23:0];
    settings.streak_threshold = shadow[REG_BEACON_CFG >> 2][7:0];
    settings.tolerance_shift = shadow[REG_BEACON_CFG >> 2][11:8];
    settings.beacon_gap = shadow[REG_BEACON_GAP >> 2][23:0];
    return settings;
  endfunction

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    bit clear_before;
    bit [31:0] previous;
    clear_before = enable_clear_known;
    previous = shadow[REG_CTRL >> 2];
    // The datapath copy follows the registers only while the slice is disabled and idle, so only the write
    // that sets ENABLE from clear brings new settings, and the model takes them before the first update.
    if (address == REG_CTRL && data[0]) begin
      if (!previous[0] && data[10:8] != previous[10:8])
        fail("bench: a write that sets ENABLE must not also change SLICE");
      if (!expect_error && !previous[0]) begin
        shadow[REG_CTRL >> 2] = data & register_mask(REG_CTRL);
        model.copy = settings_from_registers();
        shadow[REG_CTRL >> 2] = previous;
      end
      enable_clear_known = 1'b0;
    end
    apb_access(1'b1, address, data, rdata, error, abandoned);
    if (abandoned) return;
    if (error != expect_error)
      fail($sformatf("write of 0x%08x to 0x%03x answered with apb_pslverr = %0d, expected %0d (Registers, Resets)",
                     data, address, error, expect_error));
    if (!error) begin
      if (register_mask(address) != 0 && address < 12'h030) shadow[address >> 2] = data & register_mask(address);
      trace_line($sformatf("CFG 0x%03x 0x%08x", address, data));
      if (address == REG_CTRL) begin
        enable_set_known = data[0];
        enable_clear_known = !data[0];
      end
    end
    else begin
      enable_clear_known = clear_before;
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
    if (abandoned) fail("bench: a read was abandoned by an APB reset that the test did not plan");
    if (error != expect_error)
      fail($sformatf("read of 0x%03x answered with apb_pslverr = %0d, expected %0d (Registers, Resets)", address, error, expect_error));
    if (error && data != 0)
      fail($sformatf("read of 0x%03x with apb_pslverr = 1 returned 0x%08x, expected 0 (Registers, Core reset)", address, data));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x (Registers)", what, address, data, expected));
  endtask

  // STATUS has no bit 0 and nothing above EPOCH_VALID. A read that began after the advancing update and
  // finds the slice idle shows that the sweep has ended.
  task automatic read_status(output bit [31:0] status);
    longint started;
    started = cycle;
    apb_read(REG_STATUS, status);
    if (status[0] || status[31:5] != 0)
      fail($sformatf("STATUS reads 0x%08x, with bits that are not listed set (Registers)", status));
    if (started > sweep_advance_cycle && status[STATUS_IDLE] && !status[STATUS_SWEEP]) begin
      sweep_may_run = 1'b0;
      model.sweep_seen_ended = 1'b1;
    end
  endtask

  task automatic wait_idle(input int polls = 400);
    bit [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (status[STATUS_IDLE]) return;
    end
    fail("STATUS.IDLE never set after the slice was disabled (Registers, Settings)");
  endtask

  // clock helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(input int limit = 200000);
    int waited;
    waited = 0;
    while (have_current || stimulus.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("updates still not taken after %0d cycles (Throughput and ordering)", limit));
    end
  endtask

  task automatic wait_reports(input int limit = 40000);
    int waited;
    waited = 0;
    while (model.expected.size() > 0 || model.pending_count > 0 || model.held_update.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        if (model.expected.size() > 0)
          fail($sformatf("%0d owed reports never arrived; the first is %s (Thresholds and reports)", model.expected.size(),
                         describe_report(model.expected[0].data)));
        fail($sformatf("%0d hosts of an older epoch were never reported; the first is at index %0d (Epochs)",
                       model.pending_count, model.first_pending()));
      end
    end
  endtask

  task automatic settle();
    wait_sent();
    wait_cycles(24);
    wait_reports();
  endtask

  // stimulus helpers
  bit [47:0] timestamp = 48'h0;

  function automatic bit [47:0] tick(input int step);
    timestamp += 48'(step);
    return timestamp;
  endfunction

  function automatic bit [31:0] host_at(input bit [2:0] slice, input int index, input bit [18:0] tag);
    return source_inverse.address_of({slice, tag, 10'(index)});
  endfunction

  function automatic bit [31:0] random_host(input bit [2:0] slice);
    return source_inverse.address_of({slice, 29'(random32())});
  endfunction

  function automatic bit [31:0] host_in_bank(input bit [2:0] slice, input int bank);
    bit [31:0] hash;
    hash = {slice, 29'(random32())};
    hash[1:0] = 2'(bank);
    return source_inverse.address_of(hash);
  endfunction

  function automatic bit [31:0] destination_for(input int register_index, input int rank);
    bit [31:0] hash;
    bit [25:0] upper;
    bit [25:0] noise;
    noise = 26'(random32());
    if (rank >= 15) upper = noise >> 14;
    else upper = (26'h1 << (26 - rank)) | (noise & ((26'h1 << (26 - rank)) - 26'h1));
    hash = {upper, 6'(register_index)};
    return destination_inverse.address_of(hash);
  endfunction

  function automatic bit [255:0] make_update(input bit [31:0] source, input bit [31:0] destination,
                                             input bit [31:0] byte_delta, input bit [15:0] packet_delta,
                                             input bit [7:0] flags, input bit [15:0] port, input bit [47:0] time_value);
    return pack_update(source, destination, port, byte_delta, packet_delta, flags, time_value,
                       {random32(), random32()});
  endfunction

  function automatic bit [255:0] traffic(input bit [31:0] source, input bit [31:0] destination, input bit [47:0] time_value);
    bit [7:0] flags;
    bit [15:0] port;
    flags = 8'(random32()) & 8'h17;
    port = (below(4) == 0) ? 16'(below(1024)) : 16'(1024 + below(64000));
    return make_update(source, destination, 32'(40 + below(1460)), 16'(1 + below(4)), flags, port, time_value);
  endfunction

  task automatic send(input bit [255:0] data, input int gap = 0, input int withdraw = 0);
    stimulus_t item;
    item.data = data;
    item.gap = gap;
    item.withdraw = withdraw;
    stimulus.push_back(item);
  endtask

  // settings
  function automatic settings_t base_settings(input bit [2:0] slice);
    settings_t settings;
    settings = '0;
    settings.slice = slice;
    settings.epoch_shift = 6'd40;
    settings.beacon_shift = 6'd0;
    settings.report_enable = 5'b11111;
    settings.bytes_threshold = 40'd100_000;
    settings.syn_threshold = 16'd20;
    settings.sketch_threshold = 24'h1C_0000;
    settings.streak_threshold = 8'd4;
    settings.tolerance_shift = 4'd2;
    settings.beacon_gap = 24'd2;
    return settings;
  endfunction

  task automatic enable_slice();
    bit [31:0] status;
    read_status(status);
    if (!status[STATUS_IDLE] || status[STATUS_ACTIVE])
      fail($sformatf("STATUS 0x%08x before enabling, expected IDLE set and ACTIVE clear (Registers)", status));
    apb_write(REG_CTRL, shadow[REG_CTRL >> 2] | 32'h1);
  endtask

  task automatic disable_slice();
    apb_write(REG_CTRL, shadow[REG_CTRL >> 2] & ~32'h1);
    wait_idle();
  endtask

  task automatic configure(input settings_t settings);
    if (shadow[REG_CTRL >> 2][0]) disable_slice();
    apb_write(REG_EPOCH_CFG, {18'h0, settings.beacon_shift, 2'b00, settings.epoch_shift});
    apb_write(REG_REPORT_EN, {27'h0, settings.report_enable});
    apb_write(REG_BYTES_THR_LO, settings.bytes_threshold[31:0]);
    apb_write(REG_BYTES_THR_HI, {24'h0, settings.bytes_threshold[39:32]});
    apb_write(REG_SYN_THR, {16'h0, settings.syn_threshold});
    apb_write(REG_SKETCH_THR, {8'h0, settings.sketch_threshold});
    apb_write(REG_BEACON_CFG, {20'h0, settings.tolerance_shift, settings.streak_threshold});
    apb_write(REG_BEACON_GAP, {8'h0, settings.beacon_gap});
    apb_write(REG_CTRL, {21'h0, settings.slice, 8'h00});
    enable_slice();
  endtask

  // statistics against the model
  task automatic check_statistics(input string label);
    bit [31:0] low;
    bit [31:0] high;
    longint value[12];
    for (int k = 0; k < 12; k++) begin
      apb_read(REG_STAT + 12'(8 * k), low);
      apb_read(REG_STAT + 12'(8 * k + 4), high);
      if (high != 0) fail($sformatf("%s: STAT_HI %0d reads 0x%08x, expected 0 (Statistics)", label, k, high));
      value[k] = longint'(low);
    end
    // A misrouted update is taken at the port, so it counts as accepted as well as misrouted. A host of an
    // older epoch that another host displaces ends with an epoch report, as it would by the sweep, and is not
    // counted as evicted.
    if (value[STAT_ACCEPTED] != model.accepted_all)
      fail($sformatf("%s: STAT 0 (updates accepted) is %0d, expected %0d, of which %0d misrouted (Statistics)",
                     label, value[STAT_ACCEPTED], model.accepted_all, model.stat[STAT_MISROUTED]));
    if (value[STAT_MISROUTED] != model.stat[STAT_MISROUTED])
      fail($sformatf("%s: STAT 1 (misrouted) is %0d, expected %0d (Statistics)", label, value[STAT_MISROUTED], model.stat[STAT_MISROUTED]));
    if (value[STAT_EVICTIONS] != model.stat[STAT_EVICTIONS])
      fail($sformatf("%s: STAT 2 (evictions) is %0d, expected %0d, not counting %0d hosts of older epochs displaced by another host (Statistics)",
                     label, value[STAT_EVICTIONS], model.stat[STAT_EVICTIONS], model.evictions_other_epoch));
    for (int k = STAT_EVICT_REPORTS; k <= STAT_BEACON; k++) begin
      if (value[k] != model.stat[k])
        fail($sformatf("%s: STAT %0d (reports by kind) is %0d, expected %0d (Statistics)", label, k, value[k], model.stat[k]));
    end
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) begin
      if (value[k] > cycle) fail($sformatf("%s: STAT %0d is %0d, more than the cycles run (Statistics)", label, k, value[k]));
    end
    if (value[STAT_SKIPPED] > model.accepted_all)
      fail($sformatf("%s: STAT 11 (skipped reads) is %0d, more than the %0d updates accepted (Statistics)", label,
                     value[STAT_SKIPPED], model.accepted_all));
    // Each wait for the sweep adds its first slot, which carries no operation.
    if (value[STAT_HOLD_SWEEP] > 1024 * model.sweeps_started + model.waits_most)
      fail($sformatf("%s: STAT 10 (sweep slots) is %0d, more than one per index of %0d sweeps and one for each of at most %0d waits (Statistics)",
                     label, value[STAT_HOLD_SWEEP], model.sweeps_started, model.waits_most));
    note($sformatf("%s statistics: accepted %0d misrouted %0d evictions %0d reports evict %0d epoch %0d traffic %0d sketch %0d beacon %0d, holds window %0d report %0d sweep %0d, skipped reads %0d",
                   label, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                   value[8], value[9], value[10], value[11]));
    last_statistics = value;
  endtask

  task automatic read_statistic(input int k, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(REG_STAT + 12'(8 * k), low);
    apb_read(REG_STAT + 12'(8 * k + 4), high);
    value = {high[15:0], low};
  endtask

  // a timestamp at least as late as every one so far whose epoch is the given one
  function automatic bit [47:0] timestamp_for_epoch(input bit [15:0] epoch, input int shift);
    bit [47:0] base;
    bit [15:0] step;
    base = timestamp >> shift;
    step = epoch - base[15:0];
    if (step == 0) return timestamp;
    timestamp = (base + 48'(step)) << shift;
    return timestamp;
  endfunction

  // the end of every run: a new epoch sweeps every host out, so each update's effect is seen once more
  task automatic drain_and_check(input string label);
    bit [31:0] status;
    bit [31:0] value;
    bit [15:0] target;
    bit [31:0] source;
    longint advance_cycle;
    int polls;
    settings_t settings;
    ready_mode = READY_HIGH;
    settle();
    settings = settings_from_registers();
    if (!settings.report_enable[KIND_EPOCH] || !enable_set_known) begin
      settings.report_enable[KIND_EPOCH] = 1'b1;
      configure(settings);
    end
    if (model.epoch_valid) begin
      target = model.epoch_now + 16'd7;
      source = random_host(model.copy.slice);
      send(make_update(source, random32(), 32'd100, 16'd1, 8'h10, 16'd2000, timestamp_for_epoch(target, model.copy.epoch_shift)));
      wait_sent();
      advance_cycle = last_accept_cycle;
      read_status(status);
      if (!status[STATUS_SWEEP] || status[STATUS_IDLE])
        fail($sformatf("%s: STATUS 0x%08x read %0d cycles after the epoch advanced, expected SWEEP set and IDLE clear (Epochs, Registers)",
                       label, status, cycle - advance_cycle));
      polls = 0;
      while (status[STATUS_SWEEP] || !status[STATUS_IDLE]) begin
        read_status(status);
        polls++;
        if (polls > 2000) fail($sformatf("%s: the sweep never ended (Epochs)", label));
      end
      if (cycle - advance_cycle < 1024)
        fail($sformatf("%s: the sweep ended %0d cycles after the advancing update, faster than one index a cycle (Epochs)",
                       label, cycle - advance_cycle));
      wait_reports();
      apb_expect(REG_EPOCH, {16'h0, model.epoch_now}, {label, " EPOCH"});
    end
    read_status(status);
    if (status[STATUS_EPOCH_VALID] != model.epoch_valid || !status[STATUS_IDLE] || status[STATUS_SWEEP])
      fail($sformatf("%s: STATUS 0x%08x at rest, expected IDLE set, SWEEP clear, EPOCH_VALID %0d (Registers)",
                     label, status, model.epoch_valid));
    check_statistics(label);
  endtask

  // power-on: both resets, then the table walk
  task automatic power_on();
    bit [31:0] data;
    bit error;
    bit abandoned;
    int polls;
    rst_n = 1'b0;
    presetn = 1'b0;
    trace_line("RESET core 0");
    trace_line("RESET apb 0");
    repeat (6) @(posedge pclk);
    apb_checking = 1'b1;
    #(2.1);
    presetn = 1'b1;
    trace_line("RESET apb 1");
    enable_clear_known = 1'b1;
    enable_set_known = 1'b0;
    for (int k = 0; k < 12; k++) shadow[k] = 32'h0;
    model.copy = settings_from_registers();
    wait (cycle >= 16);
    checking = 1'b1;
    wait (cycle >= 64);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, REG_ID, 32'h0, data, error, abandoned);
      if (error && data != 0) fail("read during the walk with apb_pslverr = 1 returned data (Core reset)");
      polls++;
      if (polls > 100) fail("the table walk after power-on never ended (Core reset)");
    end while (error);
    if (data != ID_VALUE) fail($sformatf("ID reads 0x%08x after power-on, expected 0x%08x (Registers)", data, ID_VALUE));
    apb_expect(REG_STATUS, 32'h0000_0004, "STATUS after power-on");
  endtask

  // resets during a run
  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * real'(below(100)) / 100.0));
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * (0.15 + 0.7 * real'(below(100)) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int low_pclk_cycles);
    #(0.7 + real'(below(80)) / 10.0);
    presetn = 1'b0;
    trace_line("RESET apb 0");
    enable_set_known = 1'b0;
    enable_clear_known = 1'b0;
    for (int k = 0; k < 12; k++) shadow[k] = 32'h0;
    repeat (low_pclk_cycles) @(posedge pclk);
    #(0.4 + real'(below(80)) / 10.0);
    presetn = 1'b1;
    trace_line("RESET apb 1");
    enable_clear_known = 1'b1;
    apb_accesses = 0;
  endtask

  // every read-write register is back at 0 after an APB reset
  task automatic expect_registers_cleared(input string label);
    bit [11:0] offsets[9] = '{REG_CTRL, REG_EPOCH_CFG, REG_REPORT_EN, REG_BYTES_THR_LO, REG_BYTES_THR_HI,
                              REG_SYN_THR, REG_SKETCH_THR, REG_BEACON_CFG, REG_BEACON_GAP};
    foreach (offsets[i]) apb_expect(offsets[i], 32'h0, label);
  endtask

  task automatic finish_run();
    wait_cycles(4);
    if (model.expected.size() != 0 || model.pending_count != 0 || model.held_update.size() != 0)
      fail($sformatf("%0d reports still owed at the end, %0d updates held for the sweep (Thresholds and reports)",
                     model.expected.size() + model.pending_count, model.held_update.size()));
    note($sformatf("%0d updates accepted (%0d discarded by resets), %0d reports taken, %0d APB wait cycles worst",
                   accepted_total, discarded_total, reports_total, apb_wait_worst));
    note($sformatf("longest idle report port while a report was owed: %0d cycles after its update or the last report taken, bound %0d (%0d while a sweep runs); %0d reports timed without contention, worst %0d cycles",
                   oldest_wait, WAIT_BOUND, WAIT_BOUND + SWEEP_EXTRA, latency_samples, latency_worst));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // hashes against the worked example of the specification
  task automatic check_hashes();
    bit [31:0] hash;
    bit [31:0] value;
    hash = source_hash(32'h0A00_0001);
    if (hash != 32'h4131_AD64 || hash[31:29] != 3'd2 || hash[9:0] != 10'h164)
      fail($sformatf("bench: source hash of 0x0A000001 is 0x%08x, the worked example gives 0x4131AD64", hash));
    hash = destination_hash(32'hC0A8_0001);
    if (hash != 32'hF59F_97D5 || hash[5:0] != 6'd21 || sketch_rank(hash) != 4'd1)
      fail($sformatf("bench: destination hash of 0xC0A80001 is 0x%08x, the worked example gives 0xF59F97D5", hash));
    for (int i = 0; i < 64; i++) begin
      value = random32();
      if (source_hash(source_inverse.address_of(value)) != value) fail("bench: source hash inverse");
      if (destination_hash(destination_inverse.address_of(value)) != value) fail("bench: destination hash inverse");
    end
    for (int rank = 1; rank <= 15; rank++) begin
      if (sketch_rank(destination_hash(destination_for(5, rank))) != 4'(rank)) fail("bench: sketch rank generator");
    end
  endtask

  // a stream whose rate is measured from its first offer to its last acceptance
  longint stream_cycles = 0;
  longint stream_accepted = 0;
  longint stream_ready_low = 0;

  task automatic start_measure();
    measure_first_offer = -1;
    measure_first_accept = -1;
    measure_last_accept = -1;
    measure_accepted = 0;
    measure_ready_low = 0;
    measuring = 1'b1;
  endtask

  task automatic stop_measure();
    wait_sent();
    measuring = 1'b0;
    stream_accepted = measure_accepted;
    stream_cycles = (measure_first_offer < 0) ? 0 : measure_last_accept - measure_first_offer;
    stream_ready_low = measure_ready_low;
  endtask

  task automatic expect_half_rate(input string label);
    stop_measure();
    if (stream_cycles > 2 * stream_accepted + 8)
      fail($sformatf("%s: %0d updates took %0d cycles, slower than one every two cycles (Throughput and ordering)",
                     label, stream_accepted, stream_cycles));
    note($sformatf("%s: %0d updates in %0d cycles", label, stream_accepted, stream_cycles));
  endtask

  // the sustained workload: hot, warm and cold hosts, one update offered per cycle, one epoch
  task automatic test_workload();
    settings_t settings;
    bit [31:0] hot[48];
    bit [31:0] hot_destination[48][2];
    bit [31:0] warm[600];
    bit [31:0] cold[2000];
    bit [31:0] source;
    bit [31:0] destination;
    int pick;
    int which;
    real microseconds;
    real rate;
    longint at_start[12];
    longint at_end[12];
    longint lost;
    longint held;
    localparam int COUNT = 20000;

    settings = base_settings(3'd3);
    settings.beacon_shift = 6'd4;
    settings.bytes_threshold = 40'd100_000;
    settings.syn_threshold = 16'd30;
    settings.streak_threshold = 8'd5;
    settings.tolerance_shift = 4'd1;
    settings.beacon_gap = 24'd1;
    configure(settings);
    timestamp = 48'h10_0000;
    foreach (hot[i]) begin
      hot[i] = random_host(3'd3);
      hot_destination[i][0] = random32();
      hot_destination[i][1] = random32();
    end
    foreach (warm[i]) warm[i] = random_host(3'd3);
    foreach (cold[i]) cold[i] = random_host(3'd3);
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_start[k]);

    start_measure();
    for (int n = 0; n < COUNT; n++) begin
      pick = below(100);
      if (pick < 40) begin
        which = below(48);
        source = hot[which];
        destination = (below(4) != 0) ? hot_destination[which][below(2)] : random32();
      end
      else if (pick < 80) begin
        source = warm[below(600)];
        destination = random32();
      end
      else begin
        source = cold[below(2000)];
        destination = random32();
      end
      send(traffic(source, destination, tick(below(3))));
    end
    stop_measure();
    microseconds = real'(stream_cycles) * period_ns / 1000.0;
    rate = real'(stream_accepted) / microseconds;
    note($sformatf("workload: %0d updates accepted in %0d cycles of %0.3f ns, %0d waits seen", stream_accepted,
                   stream_cycles, period_ns, waits_seen));
    $display("FIGURE updates_per_us %0.1f", rate);
    $display("FIGURE workload_start_ns %0.1f", real'(measure_first_offer) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(measure_last_accept) * period_ns);

    // The same count as the uniform test's: the intervals from the first acceptance to the last, and the
    // slots lost at the port against the hold cycles counted in statistics 8 to 10 over the stream.
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_end[k]);
    lost = (measure_last_accept - measure_first_accept + 1) - stream_accepted;
    held = (at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW]) + (at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT]) +
           (at_end[STAT_HOLD_SWEEP] - at_start[STAT_HOLD_SWEEP]);
    note($sformatf("workload: %0d slots lost; STAT 8 rose by %0d, STAT 9 by %0d, STAT 10 by %0d, STAT 11 by %0d", lost,
                   at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW], at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT],
                   at_end[STAT_HOLD_SWEEP] - at_start[STAT_HOLD_SWEEP], at_end[STAT_SKIPPED] - at_start[STAT_SKIPPED]));
    $display("FIGURE workload_updates_per_us %0.2f",
             real'(stream_accepted - 1) / (real'(measure_last_accept - measure_first_accept) * period_ns / 1000.0));
    $display("FIGURE workload_window_holds %0d", at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW]);
    $display("FIGURE workload_report_holds %0d", at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT]);
    if (lost > held)
      fail($sformatf("%0d update slots were lost at the port with only %0d hold cycles counted in statistics 8 to 10 (Statistics, Throughput and ordering)",
                     lost, held));
    if (rate < 0.95 * 1000.0 / period_ns)
      fail($sformatf("workload ran at %0.1f updates per us, far below one per cycle (Throughput and ordering)", rate));
    drain_and_check("workload");
  endtask

  // Throughput with hosts spread uniformly: one host at each of the slice's 1,024 indices, each update to an
  // index drawn uniformly, one update offered per cycle in one epoch, settings as in the workload. The rate
  // counts the cycles from the first acceptance to the last, and every report is judged by the model.
  task automatic test_uniform();
    settings_t settings;
    bit [31:0] hosts_by_index[HOSTS];
    longint first_accept;
    longint at_start[12];
    longint at_end[12];
    longint lost;
    longint held;
    real rate;
    localparam int COUNT = 30000;

    settings = base_settings(3'd3);
    settings.beacon_shift = 6'd4;
    settings.bytes_threshold = 40'd100_000;
    settings.syn_threshold = 16'd30;
    settings.streak_threshold = 8'd5;
    settings.tolerance_shift = 4'd1;
    settings.beacon_gap = 24'd1;
    configure(settings);
    timestamp = 48'h10_0000;
    foreach (hosts_by_index[i]) hosts_by_index[i] = host_at(3'd3, i, 19'(random32()));
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_start[k]);

    accept_log.delete();
    logging_accepts = 1'b1;
    for (int n = 0; n < COUNT; n++) send(traffic(hosts_by_index[below(HOSTS)], random32(), tick(below(3))));
    wait_sent();
    logging_accepts = 1'b0;
    settle();
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_end[k]);

    first_accept = accept_log[0];
    lost = (last_accept_cycle - first_accept + 1) - COUNT;
    held = (at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW]) + (at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT]) +
           (at_end[STAT_HOLD_SWEEP] - at_start[STAT_HOLD_SWEEP]);
    rate = real'(COUNT - 1) / (real'(last_accept_cycle - first_accept) * period_ns / 1000.0);
    note($sformatf("uniform: %0d updates accepted from cycle %0d to %0d, %0d slots lost; STAT 8 rose by %0d, STAT 9 by %0d, STAT 10 by %0d, STAT 11 by %0d",
                   accept_log.size(), first_accept, last_accept_cycle, lost, at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW],
                   at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT], at_end[STAT_HOLD_SWEEP] - at_start[STAT_HOLD_SWEEP],
                   at_end[STAT_SKIPPED] - at_start[STAT_SKIPPED]));
    $display("FIGURE uniform_updates_per_us %0.2f", rate);
    $display("FIGURE uniform_window_holds %0d", at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW]);
    if (accept_log.size() != COUNT) fail($sformatf("bench: %0d of %0d uniform updates were logged", accept_log.size(), COUNT));

    // The front end stops taking updates only for a counted hold, so every slot lost at the port has one.
    if (lost > held)
      fail($sformatf("%0d update slots were lost at the port with only %0d hold cycles counted in statistics 8 to 10 (Statistics, Throughput and ordering)",
                     lost, held));
    if (rate < 0.95 * 1000.0 / period_ns)
      fail($sformatf("uniform hosts ran at %0.1f updates per us, far below one per cycle (Throughput and ordering)", rate));
    drain_and_check("uniform");
  endtask

  // One trace of the window models' counterexamples, entered from a quiet pipeline so that it reaches C2
  // cycle for cycle. Capitals are hosts of one bank, A and B as in the traces, lower case letters are hosts of
  // the other banks and a dash is a cycle without an update. Every update of a host changes its counters and
  // its sketch and names a new destination, and each host is evicted afterwards, so its report shows whether
  // every update was applied, and the last one last.
  task automatic window_case(input string pattern);
    bit [31:0] host_of[26];
    bit [31:0] other_of[26];
    bit used[26];
    bit [31:0] hash;
    int bank;
    int letter;
    int gap;
    int count;

    settle();
    bank = below(4);
    for (int k = 0; k < 26; k++) begin
      used[k] = 1'b0;
      hash = {3'd1, 29'(random32())};
      hash[1:0] = 2'(bank);
      hash[9:2] = 8'(k * 9 + below(9));
      host_of[k] = source_inverse.address_of(hash);
      hash[1:0] = 2'((bank + 1 + k % 3) % 4);
      other_of[k] = source_inverse.address_of(hash);
    end
    gap = 0;
    count = 0;
    foreach (pattern[i]) begin
      if (pattern[i] == "-") begin
        gap++;
        continue;
      end
      if (pattern[i] >= "A" && pattern[i] <= "Z") begin
        letter = pattern[i] - "A";
        used[letter] = 1'b1;
        send(make_update(host_of[letter], destination_for(below(64), 1 + count % 15), 32'(100 * (count + 1)), 16'(count + 1),
                         (count % 2) ? 8'h02 : 8'h14, 16'(80 + 1000 * (count % 2)), tick(1)), gap);
      end
      else begin
        letter = pattern[i] - "a";
        send(traffic(other_of[letter], random32(), tick(1)), gap);
      end
      gap = 0;
      count++;
    end
    wait_sent();
    repeat (gap) @(posedge clk);
    settle();
    for (int k = 0; k < 26; k++) begin
      if (used[k]) send(traffic(host_at(3'd1, model.index_of(host_of[k]), 19'(random32())), random32(), tick(1)), 4);
    end
    settle();
  endtask

  // The pipeline model's trace for the skip on a window entry without the pin. The second A waits at C2 behind a
  // report-space hold while the first A's write enters the window, then skips its read on that entry, the only
  // one of its bank. The report queue is first filled with rpt_ready low until its register FIFO has two free
  // entries: the output FIFO and the macro take 67 reports before it. The hold then lasts exactly while the
  // first A and an update two slots ahead of it are both between C3 and C7, three cycles.
  localparam int QUEUE_BEFORE_FIFO = 3 + 64;
  localparam int QUEUE_FIFO_ENTRIES = 8;
  localparam int FIFO_FREE_LEFT = 2;

  task automatic window_entry_held();
    bit [31:0] hash;
    bit [31:0] host;
    bit [31:0] pair[2];
    int turn;
    longint at_start[12];
    longint at_end[12];

    settle();
    hash = {3'd1, 29'(random32())};
    host = source_inverse.address_of(hash);
    hash[1:0] = hash[1:0] + 2'(1 + below(3));
    pair[0] = source_inverse.address_of(hash);
    hash[28:10] = ~hash[28:10];
    pair[1] = source_inverse.address_of(hash);

    // reports queued, one eviction each
    ready_mode = READY_LOW;
    turn = 0;
    while (model.expected.size() < QUEUE_BEFORE_FIFO + QUEUE_FIFO_ENTRIES - FIFO_FREE_LEFT) begin
      send(traffic(pair[turn], random32(), tick(1)));
      wait_sent();
      turn = 1 - turn;
    end
    wait_cycles(24);
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_start[k]);

    // the resident host of the pair, an idle slot, then A and A
    send(make_update(pair[1 - turn], destination_for(below(64), 1), 32'd100, 16'd1, 8'h10, 16'd443, tick(1)));
    send(make_update(host, destination_for(below(64), 3), 32'd700, 16'd2, 8'h14, 16'd80, tick(1)), 1);
    send(make_update(host, destination_for(below(64), 5), 32'd900, 16'd3, 8'h02, 16'd1080, tick(1)));
    wait_sent();
    wait_cycles(16);
    for (int k = STAT_HOLD_WINDOW; k <= STAT_SKIPPED; k++) read_statistic(k, at_end[k]);
    if (at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT] != 3 || at_end[STAT_HOLD_WINDOW] != at_start[STAT_HOLD_WINDOW])
      fail($sformatf("bench: the second A was held %0d cycles for report space and %0d for the window, where the case needs 3 and 0",
                     at_end[STAT_HOLD_REPORT] - at_start[STAT_HOLD_REPORT], at_end[STAT_HOLD_WINDOW] - at_start[STAT_HOLD_WINDOW]));
    if (at_end[STAT_SKIPPED] - at_start[STAT_SKIPPED] != 1)
      fail($sformatf("STAT 11 rose by %0d over a resident host, A and A held until the first A entered the window, expected 1 (Forwarding windows, rule 3)",
                     at_end[STAT_SKIPPED] - at_start[STAT_SKIPPED]));

    // A evicted, its report shows both updates
    ready_mode = READY_HIGH;
    settle();
    send(traffic(host_at(3'd1, model.index_of(host), 19'(random32())), random32(), tick(1)), 4);
    settle();
  endtask

  // A window case whose last A must skip its read on a window entry and nothing else.
  task automatic window_entry_case(input string pattern);
    longint skipped_before;
    longint skipped_after;
    settle();
    read_statistic(STAT_SKIPPED, skipped_before);
    window_case(pattern);
    read_statistic(STAT_SKIPPED, skipped_after);
    if (skipped_after - skipped_before != 1)
      fail($sformatf("STAT 11 rose by %0d over the window case %s, expected 1 (Forwarding windows, rule 3)",
                     skipped_after - skipped_before, pattern));
  endtask

  // A steady beat, then one contact off the beat by the tolerance or by one more, early or late, so that
  // every bit of the tolerance decides whether the streak goes on. The host is evicted afterwards, and its
  // report shows the streak.
  task automatic beacon_boundary(input int beat, input int shift, input int spacing);
    bit [31:0] host;
    bit [31:0] destination;
    int tolerance;
    int step;
    tolerance = beat >> shift;
    for (int variant = 0; variant < 4; variant++) begin
      settle();
      host = random_host(3'd1);
      destination = random32();
      send(make_update(host, destination, 32'd64, 16'd1, 8'h10, 16'd443, tick(1)));
      for (int i = 0; i < 3; i++) send(make_update(host, destination, 32'd64, 16'd1, 8'h10, 16'd443, tick(beat)), spacing);
      case (variant)
        0: step = beat + tolerance;
        1: step = beat + tolerance + 1;
        2: step = beat - tolerance;
        default: step = beat - tolerance - 1;
      endcase
      send(make_update(host, destination, 32'd64, 16'd1, 8'h10, 16'd443, tick(step)), spacing);
      send(make_update(host, destination, 32'd64, 16'd1, 8'h10, 16'd443, tick(beat)), spacing);
      settle();
      send(traffic(host_at(3'd1, model.index_of(host), 19'(random32())), random32(), tick(1)), 4);
    end
  endtask

  // same host and same key at every spacing, with and without holds between
  task automatic test_same_key();
    settings_t settings;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] others[16];
    bit [31:0] destination;
    int bank;
    int index;
    int register_index;
    int lengths[3] = '{2, 8, 40};
    int beats[4] = '{32'h2D28, 32'h52D0, 32'h2D_2D28, 32'h52_D2D0};

    settings = base_settings(3'd1);
    settings.bytes_threshold = 40'h80_0000_0000;
    settings.syn_threshold = 16'hFFFF;
    settings.sketch_threshold = 24'h10_0000;
    settings.streak_threshold = 8'd4;
    settings.tolerance_shift = 4'd3;
    settings.beacon_gap = 24'd0;
    configure(settings);
    timestamp = 48'h1000;

    // the skip on a window entry: the second A held at C2 while the first A enters the window, and the first
    // A's entry pinned while its bank drains B's
    window_entry_held();
    window_entry_case("CABDEF-A");

    // the window models' counterexamples
    window_case("A---A");
    window_case("A---A-");
    window_case("A--A");
    window_case("AAA-BA");
    window_case("CDEAAA-BA");
    window_case("CDEFAB-A--A");

    // a host's update followed at once by the drain of its bank, then a read of the drained word
    window_case("Axyzxy-A");
    window_case("Axyzxyzxy-A");

    // beacon tolerance at its boundary, with the tolerance bits set in one beat and clear in the other
    foreach (beats[b]) begin
      beacon_boundary(beats[b], 3, 0);
      beacon_boundary(beats[b], 3, 5);
    end

    // one host back to back never waits
    foreach (lengths[l]) begin
      settle();
      first = random_host(3'd1);
      destination = random32();
      register_index = below(64);
      no_wait_reason = "a stream to one host waited (Throughput and ordering: updates to one host never wait)";
      no_wait_watch = 1'b1;
      for (int i = 0; i < lengths[l]; i++) begin
        if (i % 3 == 1) send(traffic(first, destination_for(register_index, 1 + (i % 15)), tick(1)));
        else send(traffic(first, destination, tick(1 + below(2))));
      end
      wait_sent();
      no_wait_watch = 1'b0;
    end

    // pairs at spacing 1 to 6
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int variant = 0; variant < 5; variant++) begin
        settle();
        first = random_host(3'd1);
        index = model.index_of(first);
        bank = index % 4;
        register_index = below(64);
        destination = random32();
        case (variant)
          0: begin
            // idle cycles between, same host
            no_wait_reason = "a host updated at a spacing of idle cycles waited (Throughput and ordering)";
            no_wait_watch = 1'b1;
            send(traffic(first, destination_for(register_index, 2), tick(1)));
            send(traffic(first, destination_for(register_index, 6), tick(1)), spacing - 1);
            send(traffic(first, destination, tick(3)), spacing - 1);
            send(traffic(first, destination, tick(3)), spacing - 1);
            wait_sent();
            no_wait_watch = 1'b0;
          end
          1: begin
            // other banks between
            for (int f = 0; f < 16; f++) others[f] = host_in_bank(3'd1, (bank + 1 + f % 3) % 4);
            send(traffic(first, destination_for(register_index, 3), tick(1)));
            for (int f = 0; f < spacing - 1; f++) send(traffic(others[f], random32(), tick(below(2))));
            send(traffic(first, destination_for(register_index, 7), tick(1)));
            for (int f = 0; f < spacing - 1; f++) send(traffic(others[8 + f], random32(), tick(below(2))));
            send(traffic(first, destination_for(register_index, 4), tick(1)));
          end
          2: begin
            // the bank is busy with other hosts, so the front end holds between the pair
            for (int f = 0; f < 16; f++) others[f] = host_in_bank(3'd1, bank);
            for (int f = 0; f < 14; f++) begin
              if (f == 2 || f == 2 + spacing) send(traffic(first, destination_for(register_index, 2 + f), tick(1)));
              else send(traffic(others[f], random32(), tick(below(2))));
            end
          end
          3: begin
            // two hosts at one index, each displacing the other
            second = host_at(3'd1, index, 19'(random32()));
            send(traffic(first, destination, tick(1)));
            send(traffic(second, destination, tick(1)), spacing - 1);
            send(traffic(first, destination, tick(1)), spacing - 1);
            send(traffic(second, random32(), tick(1)), spacing - 1);
          end
          default: begin
            // same destination at a steady beat, so the beacon streak depends on every forwarded write
            no_wait_reason = "a host updated at a steady beat waited (Throughput and ordering)";
            no_wait_watch = 1'b1;
            for (int i = 0; i < 6; i++) send(traffic(first, destination, tick(7)), (i == 0) ? 0 : spacing - 1);
            wait_sent();
            no_wait_watch = 1'b0;
          end
        endcase
      end
    end

    // same key three and four apart in one bank, back to back
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      settle();
      bank = below(4);
      first = host_in_bank(3'd1, bank);
      for (int f = 0; f < 3; f++) others[f] = host_in_bank(3'd1, bank);
      register_index = below(64);
      send(traffic(first, destination_for(register_index, 1), tick(1)));
      send(traffic(others[0], random32(), tick(1)));
      send(traffic(others[1], random32(), tick(1)));
      send(traffic(first, destination_for(register_index, 3), tick(1)));
      send(traffic(others[0], random32(), tick(1)));
      send(traffic(others[1], random32(), tick(1)));
      send(traffic(others[2], random32(), tick(1)));
      send(traffic(first, destination_for(register_index, 9), tick(1)));
      send(traffic(others[2], random32(), tick(1)));
      send(traffic(first, destination_for(register_index, 5), tick(1)));
    end

    // every counter saturates, the 16-bit ones after 65,535 updates
    settle();
    first = random_host(3'd1);
    no_wait_reason = "a saturating stream to one host waited (Throughput and ordering)";
    no_wait_watch = 1'b1;
    for (int i = 0; i < 65_600; i++) send(make_update(first, random32(), 32'hFFFF_FFFF, 16'hFFFF, 8'h06, 16'd80, tick(1)));
    wait_sent();
    no_wait_watch = 1'b0;

    // the beacon streak saturates at 255, back to back and at a spacing
    for (int spacing = 0; spacing <= 3; spacing += 3) begin
      settle();
      second = random_host(3'd1);
      destination = random32();
      for (int i = 0; i < 260; i++) send(make_update(second, destination, 32'd64, 16'd1, 8'h10, 16'd443, tick(7)), spacing);
    end
    drain_and_check("same_key");
  endtask

  // different hosts in one bank
  task automatic test_bank_conflict();
    settings_t settings;
    bit [31:0] pool[32];
    bit [31:0] pair[20][2];
    bit [31:0] beat_destination[5];
    host_t predicted;
    bit [255:0] data;
    int interval;
    int tolerance;
    int current_host[20];
    int slot;
    bit [31:0] hash;

    settings = base_settings(3'd7);
    settings.bytes_threshold = 40'd50_000;
    settings.syn_threshold = 16'd10;
    configure(settings);
    timestamp = 48'h2000;

    // distinct hosts in one bank
    start_measure();
    for (int i = 0; i < 160; i++) send(traffic(host_in_bank(3'd7, 2), random32(), tick(below(2))));
    expect_half_rate("bank 2, 160 distinct hosts");

    // seven hosts of one bank in turn
    settle();
    for (int i = 0; i < 7; i++) pool[i] = host_in_bank(3'd7, 0);
    start_measure();
    for (int i = 0; i < 210; i++) send(traffic(pool[i % 7], (i % 2) ? random32() : 32'hC0A8_0001, tick(1)));
    expect_half_rate("bank 0, seven hosts in turn");

    // two hosts of one bank alternating
    settle();
    pool[0] = host_in_bank(3'd7, 3);
    pool[1] = host_in_bank(3'd7, 3);
    start_measure();
    for (int i = 0; i < 120; i++) send(traffic(pool[i % 2], random32(), tick(below(2))));
    expect_half_rate("bank 3, two hosts alternating");

    // three to five hosts of one bank in turn, each to its own destination at a steady beat, so that each
    // beacon record is merged from the youngest of several window entries of its index
    for (int count = 3; count <= 5; count++) begin
      settle();
      for (int i = 0; i < count; i++) begin
        pool[i] = host_in_bank(3'd7, 1);
        beat_destination[i] = random32();
      end
      for (int i = 0; i < 30 * count; i++)
        send(make_update(pool[i % count], beat_destination[i % count], 32'd100, 16'd1, 8'h10, 16'd443, tick(1)));
    end

    // the same at an uneven beat, now and then to another destination, so that the records merged from
    // several window entries differ in every field
    for (int round = 0; round < 12; round++) begin
      settle();
      for (int i = 0; i < 3 + round % 3; i++) begin
        pool[i] = host_in_bank(3'd7, round % 4);
        beat_destination[i] = random32();
      end
      for (int i = 0; i < 40 * (3 + round % 3); i++) begin
        slot = i % (3 + round % 3);
        send(make_update(pool[slot], (below(8) == 0) ? random32() : beat_destination[slot], 32'd100, 16'd1, 8'h10, 16'd443,
                         tick((below(16) == 0) ? 2000 + below(4000) : 150 + below(100))));
      end
    end

    // One host of a bank among others, each contact off its mean by exactly the tolerance, or by one more at
    // every fifth, so that every bit of the merged mean and deviation decides the streak. Two other hosts of
    // the bank keep it read, so that the host's recent records wait in the window together, and hosts of other
    // banks drain early and move those records to every pair of window places.
    for (int round = 0; round < 8; round++) begin
      settle();
      pool[0] = host_in_bank(3'd7, round % 4);
      for (int i = 1; i < 3; i++) begin
        do pool[i] = host_in_bank(3'd7, round % 4);
        while (model.index_of(pool[i]) == model.index_of(pool[0]));
      end
      beat_destination[0] = random32();
      predicted = '0;
      for (int k = 0; k < 60; k++) begin
        if (k == 0) interval = 0;
        else if (k == 1) interval = 3000 + below(1000);
        else begin
          tolerance = int'(predicted.mean >> model.copy.tolerance_shift) + int'(predicted.deviation);
          interval = int'(predicted.mean) + ((k % 5 == 4) ? tolerance + 1 : tolerance);
        end
        data = make_update(pool[0], beat_destination[0], 32'd100, 16'd1, 8'h10, 16'd443, tick(interval));
        model.apply_update(predicted, data, k == 0);
        send(data);
        for (int i = 0; i < 2 + below(2); i++) begin
          if (below(3) == 0) send(traffic(host_in_bank(3'd7, (round + 1 + below(3)) % 4), random32(), tick(0)));
          else send(traffic(pool[1 + below(2)], random32(), tick(0)));
        end
      end
    end

    // a skewed mix, mostly one bank
    settle();
    for (int i = 0; i < 30; i++) pool[i] = host_in_bank(3'd7, 1);
    start_measure();
    for (int i = 0; i < 400; i++) begin
      if (below(10) < 7) send(traffic(pool[below(30)], random32(), tick(below(2))));
      else send(traffic(host_in_bank(3'd7, 2 + below(2)), random32(), tick(below(2))));
    end
    expect_half_rate("mostly bank 1");

    // pairs of hosts at twenty indices of one bank, displacing each other
    settle();
    for (int i = 0; i < 20; i++) begin
      hash = {3'd7, 29'(random32())};
      hash[1:0] = 2'd0;
      pair[i][0] = source_inverse.address_of(hash);
      hash[28:10] = ~hash[28:10];
      pair[i][1] = source_inverse.address_of(hash);
      current_host[i] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    start_measure();
    for (int i = 0; i < 300; i++) begin
      slot = below(20);
      current_host[slot] = below(3) == 0 ? current_host[slot] : 1 - current_host[slot];
      send(traffic(pair[slot][current_host[slot]], random32(), tick(below(2))));
    end
    stop_measure();
    ready_mode = READY_HIGH;
    drain_and_check("bank_conflict");
  endtask

  // one report per update, with short stalls on rpt_ready
  task automatic test_evict_storm();
    settings_t settings;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] hash;
    bit [31:0] set_one[256];
    bit [31:0] set_two[256];
    bit at_one[256];
    int index;
    int slot;
    longint lost;

    settings = base_settings(3'd2);
    settings.report_enable = 5'b00111;
    settings.bytes_threshold = 40'h80_0000_0000;
    settings.syn_threshold = 16'hFFFF;
    configure(settings);
    timestamp = 48'h3000;

    // two hosts at one index
    first = random_host(3'd2);
    index = model.index_of(first);
    second = host_at(3'd2, index, 19'(random32()));
    send(traffic(first, random32(), tick(1)));
    settle();
    ready_mode = READY_BURSTS;
    burst_period = 60;
    burst_min = 1;
    burst_max = 8;
    start_measure();
    for (int i = 0; i < 1500; i++) send(traffic((i % 2) ? first : second, random32(), tick(below(2))));
    stop_measure();
    lost = stream_cycles - stream_accepted;
    note($sformatf("storm at one index: %0d updates in %0d cycles, %0d cycles of rpt_ready low, %0d update slots lost",
                   stream_accepted, stream_cycles, stream_ready_low, lost));
    if (lost > stream_ready_low + 16)
      fail($sformatf("storm at one index lost %0d update slots to %0d stalled cycles, more than about one per stalled cycle (Report format)",
                     lost, stream_ready_low));

    // after the stalls the port runs at full rate again
    ready_mode = READY_HIGH;
    start_measure();
    for (int i = 0; i < 300; i++) send(traffic((i % 2) ? first : second, random32(), tick(below(2))));
    stop_measure();
    if (stream_cycles > stream_accepted + stream_accepted / 10)
      fail($sformatf("after the stalls %0d updates took %0d cycles (Report format: a stall costs about its own length)",
                     stream_accepted, stream_cycles));
    note($sformatf("storm after stalls: %0d updates in %0d cycles", stream_accepted, stream_cycles));

    // many indices in every bank, each update displacing the other host
    settle();
    for (int i = 0; i < 256; i++) begin
      hash = {3'd2, 29'(random32())};
      hash[9:0] = 10'(i * 4 + (i % 4));
      set_one[i] = source_inverse.address_of(hash);
      hash[28:10] = ~hash[28:10];
      set_two[i] = source_inverse.address_of(hash);
      at_one[i] = 1'b1;
      send(traffic(set_one[i], random32(), tick(below(2))));
    end
    settle();
    ready_mode = READY_BURSTS;
    burst_period = 50;
    start_measure();
    for (int i = 0; i < 1600; i++) begin
      slot = below(256);
      at_one[slot] = !at_one[slot];
      send(traffic(at_one[slot] ? set_one[slot] : set_two[slot], random32(), tick(below(2))));
    end
    stop_measure();
    lost = stream_cycles - stream_accepted;
    note($sformatf("storm over 256 indices: %0d updates in %0d cycles, %0d cycles of rpt_ready low, %0d update slots lost",
                   stream_accepted, stream_cycles, stream_ready_low, lost));
    if (lost > stream_ready_low + stream_cycles / 20 + 16)
      fail($sformatf("storm over 256 indices lost %0d update slots to %0d stalled cycles (Report format)", lost, stream_ready_low));
    ready_mode = READY_HIGH;
    drain_and_check("evict_storm");
  endtask
  // long holds for window space and for report space
  task automatic test_holds();
    settings_t settings;
    bit [31:0] pool[40];
    bit [31:0] set_one[64];
    bit [31:0] set_two[64];
    bit at_one[64];
    bit [31:0] hash;
    int slot;
    longint held_before;
    longint held_after;
    longint accepted_before;

    settings = base_settings(3'd0);
    settings.bytes_threshold = 40'd30_000;
    settings.syn_threshold = 16'd8;
    settings.sketch_threshold = 24'h1D_0000;
    settings.streak_threshold = 8'd3;
    configure(settings);
    timestamp = 48'h4000;

    // address 0 hashes to index 0 of slice 0, whose entry the walk has left invalid in epoch 0
    send(make_update(32'h0, random32(), 32'd700, 16'd2, 8'h02, 16'd25, tick(1)));
    send(make_update(32'h0, random32(), 32'd700, 16'd2, 8'h02, 16'd25, tick(1)), 8);
    settle();

    // window holds: forty hosts of one bank, repeats close together
    for (int i = 0; i < 40; i++) pool[i] = host_in_bank(3'd0, 1);
    start_measure();
    for (int i = 0; i < 500; i++) begin
      slot = (below(4) == 0) ? (i % 3) : below(40);
      send(traffic(pool[slot], (slot < 3) ? 32'h0A0B_0C0D : random32(), tick(below(3))));
    end
    expect_half_rate("window holds, bank 1");

    // report-space holds: one report per update while rpt_ready stays low for 400 cycles
    settle();
    for (int i = 0; i < 64; i++) begin
      hash = {3'd0, 29'(random32())};
      hash[9:0] = 10'(i * 16 + (i % 4));
      set_one[i] = source_inverse.address_of(hash);
      hash[28:10] = ~hash[28:10];
      set_two[i] = source_inverse.address_of(hash);
      at_one[i] = 1'b1;
      send(traffic(set_one[i], random32(), tick(1)));
    end
    settle();
    read_statistic(STAT_HOLD_REPORT, held_before);
    ready_mode = READY_LOW;
    accepted_before = accepted_total;
    for (int i = 0; i < 700; i++) begin
      slot = below(64);
      at_one[slot] = !at_one[slot];
      send(traffic(at_one[slot] ? set_one[slot] : set_two[slot], random32(), tick(below(2))));
    end
    wait_cycles(400);
    note($sformatf("report-space hold: %0d updates taken during 400 cycles of rpt_ready low", accepted_total - accepted_before));
    if (accepted_total - accepted_before > 160)
      fail($sformatf("%0d updates, each owing a report, were taken while no report could leave; the queue holds 64 plus registers (Report format)",
                     accepted_total - accepted_before));
    if (accepted_total - accepted_before < 64)
      fail($sformatf("only %0d updates, each owing a report, were taken while no report could leave; the queue holds 64 in its memory plus registers (Report format)",
                     accepted_total - accepted_before));
    ready_mode = READY_HIGH;
    settle();
    read_statistic(STAT_HOLD_REPORT, held_after);
    note($sformatf("report-space hold: STAT 9 rose by %0d", held_after - held_before));
    if (held_after - held_before < 400 - 160)
      fail($sformatf("STAT 9 rose by %0d during a 400-cycle stall with one report per update (Statistics)", held_after - held_before));

    // both kinds of hold at once, with random gaps and random stalls
    for (int i = 0; i < 16; i++) begin
      hash = {3'd0, 29'(random32())};
      hash[1:0] = 2'd2;
      set_one[i] = source_inverse.address_of(hash);
      hash[28:10] = ~hash[28:10];
      set_two[i] = source_inverse.address_of(hash);
      at_one[i] = 1'b0;
    end
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    for (int i = 0; i < 800; i++) begin
      slot = below(16);
      at_one[slot] = (below(4) == 0) ? at_one[slot] : !at_one[slot];
      send(traffic(at_one[slot] ? set_one[slot] : set_two[slot], random32(), tick(below(2))), (below(4) == 0) ? below(3) : 0);
    end
    wait_sent();

    // a long stall while the window is busy too
    ready_mode = READY_LOW;
    for (int i = 0; i < 500; i++) begin
      slot = below(16);
      at_one[slot] = !at_one[slot];
      send(traffic(at_one[slot] ? set_one[slot] : set_two[slot], random32(), tick(below(2))));
    end
    wait_cycles(300);
    ready_mode = READY_HIGH;
    drain_and_check("holds");
  endtask

  // A sweep visit writes the host entry only when it finds a host of an older epoch, so while this sweep
  // crosses invalid entries and hosts of the current epoch, only the updates write the windows. With five
  // updates of distinct bank 0 hosts one slot apart and then four slots left to the sweep, each entry waits at
  // most three cycles for a cycle without a bank 0 read, whatever the phase of the sweep's slot in 16 and of
  // its bank order. No window then holds more than two entries, so none is full at any depth from 3 to 6 and
  // STAT 8 must not move. A visit that wrote its entry back would add a bank 0 write at every fourth flush.
  task automatic test_sweep_visits();
    settings_t settings;
    bit [31:0] first;
    bit [31:0] pool[24];
    bit [31:0] status;
    longint held_before;
    longint held_after;

    settings = base_settings(3'd6);
    settings.bytes_threshold = 40'hFF_FFFF_FFFF;
    settings.syn_threshold = 16'hFFFF;
    settings.sketch_threshold = 24'h0;
    settings.streak_threshold = 8'hFF;
    configure(settings);
    timestamp = 48'h5000;

    // one host sets the epoch, away from the pool's indices
    first = host_at(3'd6, 1021, 19'(random32()));
    send(traffic(first, random32(), tick(1)));
    settle();
    foreach (pool[i]) pool[i] = host_at(3'd6, 4 * (10 * i + 3), 19'(random32()));
    read_statistic(STAT_HOLD_WINDOW, held_before);

    // advance, then bank 0 updates in the sweep's slots
    send(traffic(first, random32(), timestamp_for_epoch(model.epoch_now + 16'd1, model.copy.epoch_shift)));
    for (int period = 0; period < 40; period++) begin
      for (int k = 0; k < 5; k++) send(traffic(pool[(5 * period + k) % 24], random32(), tick(0)), (k == 0) ? 4 : 1);
    end
    wait_sent();
    wait_cycles(8);
    read_statistic(STAT_HOLD_WINDOW, held_after);
    read_status(status);
    if (!status[STATUS_SWEEP]) fail("bench: the sweep ended before the bank 0 updates did");
    note($sformatf("sweep visits: STAT 8 rose by %0d over 200 bank 0 updates between flushes", held_after - held_before));
    if (held_after != held_before)
      fail($sformatf("STAT 8 (cycles held for a full window) rose by %0d while the sweep visited entries that it leaves unchanged, where only the updates write the windows and no window can be full (block specification, Forwarding windows and Stages)",
                     held_after - held_before));
    drain_and_check("sweep_visits");
  endtask

  // an epoch boundary at full load, then restarts and wrap-around at rest
  bit poll_stop = 1'b0;
  longint sweep_clear_seen = -1;

  task automatic wait_swept_below(input int limit, input int cycles);
    int waited;
    waited = 0;
    forever begin
      bit open;
      open = 1'b0;
      for (int j = 0; j < limit; j++) if (model.pending[j]) open = 1'b1;
      if (!open) return;
      @(posedge clk);
      waited++;
      if (waited > cycles) fail($sformatf("hosts of the old epoch below index %0d were not reported within %0d cycles (Epochs)", limit, cycles));
    end
  endtask

  task automatic test_epoch();
    settings_t settings;
    bit [31:0] old_pool[1100];
    bit [31:0] new_pool[1500];
    bit [31:0] edge_hosts[11];
    bit [31:0] hash;
    bit [31:0] source;
    bit [31:0] displaced;
    bit [15:0] epoch_base;
    bit [15:0] epoch_target;
    longint advance_cycle;
    longint end_cycle;
    longint hold_before;
    longint hold_after;
    longint sweep_cycles;
    real rate;
    int edge_index[11] = '{0, 1, 2, 1016, 1017, 1018, 1019, 1020, 1021, 1022, 1023};
    int used[HOSTS];

    settings = base_settings(3'd5);
    settings.epoch_shift = 6'd12;
    settings.bytes_threshold = 40'd200_000;
    settings.syn_threshold = 16'd3;
    settings.sketch_threshold = 24'h1E_0000;
    settings.streak_threshold = 8'd3;
    settings.beacon_gap = 24'd1;
    configure(settings);
    epoch_base = 16'hFFF0;
    timestamp = 48'(epoch_base) << 12;

    // pools that leave the top indices to the sweep alone
    foreach (old_pool[i]) begin
      hash = {3'd5, 29'(random32())};
      if (hash[9:0] >= 10'd1008) hash[9] = 1'b0;
      old_pool[i] = source_inverse.address_of(hash);
    end
    foreach (new_pool[i]) begin
      hash = {3'd5, 29'(random32())};
      if (hash[9:0] >= 10'd1008) hash[9] = 1'b0;
      new_pool[i] = source_inverse.address_of(hash);
    end
    foreach (edge_hosts[i]) edge_hosts[i] = host_at(3'd5, edge_index[i], 19'(random32()));

    // old epoch: fill the table at full rate
    foreach (edge_hosts[i]) send(traffic(edge_hosts[i], random32(), tick(0)));
    for (int i = 0; i < 2600; i++) send(traffic(old_pool[below(1100)], random32(), tick(below(2))));
    settle();
    read_statistic(STAT_HOLD_SWEEP, hold_before);

    // the boundary at full load, watched over APB as well
    poll_stop = 1'b0;
    sweep_clear_seen = -1;
    fork
      begin
        bit [31:0] status;
        while (!poll_stop) begin
          read_status(status);
          if (model.sweeps_started > 0 && model.sweep_cycle > 0 && !status[STATUS_SWEEP] && sweep_clear_seen < 0 &&
              cycle > model.sweep_cycle + 100)
            sweep_clear_seen = cycle;
        end
      end
    join_none
    start_measure();
    send(traffic(new_pool[0], random32(), timestamp_for_epoch(epoch_base + 16'd1, 12)));
    for (int i = 0; i < 19000; i++) begin
      source = (below(2) == 0) ? old_pool[below(1100)] : new_pool[below(1500)];
      send(traffic(source, random32(), tick((i % 8 == 7) ? 1 : 0)));
    end
    stop_measure();
    poll_stop = 1'b1;
    wait (!apb_busy);
    advance_cycle = model.sweep_cycle;
    end_cycle = index_report_cycle[1023];
    if (end_cycle < 0) fail("the host at index 1023 of the old epoch was not reported during the full-load sweep (Epochs)");
    sweep_cycles = end_cycle - advance_cycle;
    rate = real'(index_report_accepted[1023] - sweep_start_accepted) / (real'(sweep_cycles) * period_ns / 1000.0);
    note($sformatf("sweep at full load: advanced at cycle %0d, index 1023 reported at cycle %0d, STATUS.SWEEP seen clear at cycle %0d",
                   advance_cycle, end_cycle, sweep_clear_seen));
    note($sformatf("sweep at full load: %0d updates accepted in %0d cycles; %0d old-epoch hosts reported by the sweep, %0d by their next update",
                   index_report_accepted[1023] - sweep_start_accepted, sweep_cycles,
                   model.sweep_reports, model.floating_by_update));
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE sweep_updates_per_us %0.1f", rate);
    if (sweep_cycles > 17500 || sweep_cycles < 1024)
      fail($sformatf("the sweep at full load took %0d cycles, the specification states about 16,400 (Epochs)", sweep_cycles));
    if (rate < 0.90 * 1000.0 / period_ns)
      fail($sformatf("updates ran at %0.1f per us during the sweep, the specification states 15/16 of the port rate (Epochs)", rate));
    settle();
    read_statistic(STAT_HOLD_SWEEP, hold_after);
    note($sformatf("sweep at full load: STAT 10 rose by %0d", hold_after - hold_before));
    if (hold_after - hold_before < 512 || hold_after - hold_before > 1024)
      fail($sformatf("STAT 10 rose by %0d during a sweep at full load, expected most of the 1,024 visits to take a waiting update's slot (Statistics)",
                     hold_after - hold_before));

    // at rest: the next epoch sweeps every host out
    source = host_at(3'd5, 500, 19'(random32()));
    send(traffic(source, random32(), timestamp_for_epoch(16'hFFFC, 12)));
    settle();

    // hosts near both ends of the table, some owing the traffic kind
    foreach (used[j]) used[j] = 0;
    used[500] = 1;
    for (int i = 0; i < 128; i++) begin
      int j;
      j = (i < 64) ? below(128) : 896 + below(128);
      if (used[j] != 0) continue;
      used[j] = 1;
      source = host_at(3'd5, j, 19'(random32()));
      send(traffic(source, random32(), tick(1)));
      if (i % 4 == 0) begin
        displaced = host_at(3'd5, j, 19'(random32()));
        send(make_update(displaced, random32(), 32'd250_000, 16'd3, 8'h10, 16'd443, tick(1)));
      end
    end
    settle();

    // advance, let the sweep pass the low end, touch the middle, and advance again across the wrap
    source = host_at(3'd5, 500, 19'(random32()));
    send(make_update(source, random32(), 32'd250_000, 16'd3, 8'h10, 16'd443, timestamp_for_epoch(16'hFFFE, 12)));
    wait_sent();
    wait_swept_below(128, 2000);
    for (int i = 0; i < 20; i++) send(traffic(host_at(3'd5, 200 + 5 * i, 19'(random32())), random32(), tick(1)));
    send(traffic(host_at(3'd5, 700, 19'(random32())), random32(), timestamp_for_epoch(16'h0003, 12)));
    settle();
    apb_expect(REG_EPOCH, 32'h0000_0003, "EPOCH after the wrap");

    // an epoch more than half the range ahead counts as older and changes nothing, in each buffer entry
    source = host_at(3'd5, 800, 19'(random32()));
    send(traffic(source, random32(), timestamp_for_epoch(16'h0003 + 16'd40000, 12)));
    for (int i = 0; i < 5; i++) send(traffic(random_host(3'd5), random32(), tick(1)));
    settle();
    apb_expect(REG_EPOCH, 32'h0000_0003, "EPOCH after updates of an older epoch");
    send(traffic(source, random32(), timestamp_for_epoch(16'h0003, 12)));
    settle();

    // A host swept out keeps its tag in the invalid entry. After four advances the epoch comes round to the
    // host's own, and its next update must still find the entry invalid and start afresh.
    source = host_at(3'd5, 600, 19'(random32()));
    send(traffic(source, random32(), tick(1)));
    settle();
    for (int step = 1; step <= 4; step++) begin
      send(traffic(host_at(3'd5, 100 + step, 19'(random32())), random32(),
                   timestamp_for_epoch(16'h0003 + 16'(step * 16384), 12)));
      settle();
    end
    apb_expect(REG_EPOCH, 32'h0000_0003, "EPOCH after four advances round the range");
    send(traffic(source, random32(), tick(1)));
    settle();
    drain_and_check("epoch");
  endtask

  // The report of one host taken at the port, judged against the state that the specification leaves it.
  task automatic expect_watched(input int number, input int kind_bit, input bit [15:0] epoch, input int updates,
                                input bit [39:0] bytes, input string label);
    bit [255:0] report;
    if (watched_reports.size() <= number)
      fail($sformatf("%s: host %08x has %0d reports, expected a report numbered %0d (Allocation, eviction and epoch end)",
                     label, watched_host, watched_reports.size(), number));
    report = watched_reports[number];
    if (!report[kind_bit] || report[55:40] != epoch || report[135:120] != 16'(updates) || report[95:56] != bytes)
      fail($sformatf("%s: report %0d of host %08x is %s, expected kind bit %0d, epoch %04x, %0d updates, %0d bytes (Allocation, eviction and epoch end)",
                     label, number, watched_host, describe_report(report), kind_bit, epoch, updates, bytes));
  endtask

  // Three advances of 21,845 or 21,846 epochs, one a cycle, take E round the 16-bit range and back to the
  // epoch of a host at index 1019, which then returns. The second and third advance lie 2^15 or more beyond
  // the sweep base, so each waits at the head of the input buffer until the sweep before it has visited
  // every index. The host's epoch report comes from the first of those sweeps, and its return finds the
  // entry empty and starts the host afresh.
  localparam bit [31:0] ALIAS_HOST = 32'hCE6B_D733;

  task automatic test_epoch_alias();
    settings_t settings;
    bit [31:0] mover;
    bit [31:0] status;
    bit [31:0] value;
    bit [15:0] targets[3] = '{16'hCFD4, 16'h2529, 16'h7A7F};
    int mover_index[3] = '{7, 8, 21};
    longint advance_cycle;
    longint started;
    longint seen_second;
    longint seen_third;
    longint swept_before;
    longint swept_after;

    settings = base_settings(3'd1);
    settings.epoch_shift = 6'd0;
    configure(settings);
    timestamp = 48'h044A_BAFF_7A7F;
    if (model.index_of(ALIAS_HOST) != 1019 || source_hash(ALIAS_HOST) >> 29 != 1) fail("bench: the alias host is not at index 1019 of slice 1");

    // the host in epoch 0x7A7F, three updates back to back, then its reports leave
    watched_host = ALIAS_HOST;
    watched_reports.delete();
    watching = 1'b1;
    for (int i = 0; i < 3; i++) send(make_update(ALIAS_HOST, destination_for(10 + i, 1), 32'd500, 16'd1, 8'h10, 16'd443, tick(0)));
    settle();
    read_statistic(STAT_HOLD_SWEEP, swept_before);

    // three advances and the host again, back to back
    accept_log.delete();
    logging_accepts = 1'b1;
    foreach (targets[k]) begin
      mover = host_at(3'd1, mover_index[k], 19'(random32()));
      send(make_update(mover, random32(), 32'd100, 16'd1, 8'h10, 16'd443, timestamp_for_epoch(targets[k], 0)));
    end
    send(make_update(ALIAS_HOST, destination_for(20, 2), 32'd700, 16'd2, 8'h10, 16'd443, tick(0)));
    wait_sent();
    logging_accepts = 1'b0;
    advance_cycle = accept_log[0];
    note($sformatf("epoch_alias: the advances and the host were taken at cycles %0d, %0d, %0d and %0d", accept_log[0],
                   accept_log[1], accept_log[2], accept_log[3]));

    // The first sweep cannot end sooner than 1,024 cycles after its advance, so until then E keeps the first
    // target and the second advance waits.
    started = cycle;
    apb_read(REG_EPOCH, value);
    read_status(status);
    if (cycle >= advance_cycle + HOSTS) fail("bench: the first EPOCH read ended too late to see the wait");
    if (value != 32'h0000_CFD4)
      fail($sformatf("EPOCH reads 0x%04x %0d cycles after the advance to 0xCFD4, expected 0xCFD4: the advance to 0x2529 lies 2^15 or more beyond the sweep base 0x7A7F and must wait until the sweep has ended (Epochs; Allocation, eviction and epoch end)",
                     value, started - advance_cycle));
    if (status != 32'h0000_001A)
      fail($sformatf("STATUS reads 0x%08x while an update waits for the sweep, expected 0x0000001A, with SWEEP set and IDLE clear (Registers)", status));

    // E then moves on once a sweep has ended, and not sooner
    seen_second = -1;
    seen_third = -1;
    while (seen_third < 0) begin
      started = cycle;
      apb_read(REG_EPOCH, value);
      if (value == 32'h0000_2529 && seen_second < 0) seen_second = cycle;
      if (value == 32'h0000_7A7F) seen_third = cycle;
      else if (value != 32'h0000_CFD4 && value != 32'h0000_2529)
        fail($sformatf("EPOCH reads 0x%04x during the waits, expected 0xCFD4, 0x2529 or 0x7A7F (Epochs)", value));
      if (started > advance_cycle + ENTRY_SLACK + 2 * WAIT_CYCLES + 8)
        fail($sformatf("EPOCH still reads 0x%04x %0d cycles after the advances, where each of the two waits lasts at most 1,025 cycles (Allocation, eviction and epoch end)",
                       value, started - advance_cycle));
    end
    note($sformatf("epoch_alias: EPOCH read 0x2529 by %0d and 0x7A7F by %0d cycles after the first advance", seen_second - advance_cycle,
                   seen_third - advance_cycle));
    if (seen_second >= 0 && seen_second < advance_cycle + HOSTS)
      fail($sformatf("E reached 0x2529 within %0d cycles of the advance to 0xCFD4, before that sweep could visit every index (Allocation, eviction and epoch end)",
                     seen_second - advance_cycle));
    if (seen_third < advance_cycle + 2 * HOSTS)
      fail($sformatf("E reached 0x7A7F within %0d cycles of the advance to 0xCFD4, before two sweeps could visit every index (Allocation, eviction and epoch end)",
                     seen_third - advance_cycle));

    // statistic 10 counts the slots of both waits
    settle();
    read_statistic(STAT_HOLD_SWEEP, swept_after);
    note($sformatf("epoch_alias: STAT 10 rose by %0d over two waits, at least %0d by the sweep's reach", swept_after - swept_before,
                   model.wait_slots_least));
    if (model.waits_least != 2) fail($sformatf("bench: the model saw %0d waits where the case has 2", model.waits_least));
    if (swept_after - swept_before < model.wait_slots_least || swept_after - swept_before > 2 * WAIT_CYCLES + 1)
      fail($sformatf("STAT 10 rose by %0d over two waits for the sweep, expected %0d to %0d, the slots of the waits and the one slot in 16 that the last sweep may take from the host (Statistics)",
                     swept_after - swept_before, model.wait_slots_least, 2 * WAIT_CYCLES + 1));

    // The host's old state was reported, and it started afresh: another host at its index evicts it.
    send(make_update(host_at(3'd1, 1019, 19'(random32())), random32(), 32'd100, 16'd1, 8'h10, 16'd443, tick(0)));
    settle();
    watching = 1'b0;
    if (watched_reports.size() != 2)
      fail($sformatf("host %08x made %0d reports, expected its epoch report and its eviction report (Allocation, eviction and epoch end)",
                     ALIAS_HOST, watched_reports.size()));
    expect_watched(0, KIND_EPOCH, 16'h7A7F, 3, 40'd1500, "epoch_alias, the report of the old state");
    expect_watched(1, KIND_EVICT, 16'h7A7F, 1, 40'd700, "epoch_alias, the host new in E");
    drain_and_check("epoch_alias");
  endtask

  // Sustained traffic takes E round the 16-bit range in eight advances of 8,192 epochs, one every 100
  // updates, so that each one restarts the sweep near index 0. A host at index 1019 goes quiet in the first
  // epoch and returns in the last, whose low 16 bits are the same. The fourth and seventh advance lie 2^15
  // beyond the sweep base and wait for a complete sweep, and the first of those reports the quiet host.
  localparam int WRAP_STEPS = 8;
  localparam int WRAP_EPOCHS = 8192;
  localparam int WRAP_UPDATES = 100;
  longint wrap_accepted_before = 0;
  int wrap_polls = 0;
  int wrap_sweep_polls = 0;

  task automatic test_epoch_wrap();
    settings_t settings;
    bit [31:0] quiet;
    bit [31:0] pool[64];
    bit [31:0] hash;
    bit [15:0] first_epoch;
    bit used[HOSTS];
    longint swept_before;
    longint swept_after;

    settings = base_settings(3'd1);
    settings.epoch_shift = 6'd0;
    configure(settings);
    first_epoch = 16'h1000;
    timestamp = {32'h0051_0000, first_epoch};

    // traffic hosts between index 704 and 1000, so that no restarted sweep reaches them
    quiet = host_at(3'd1, 1019, 19'(random32()));
    foreach (used[j]) used[j] = 1'b0;
    foreach (pool[i]) begin
      do hash = {3'd1, 19'(random32()), 10'(704 + below(297))};
      while (used[hash[9:0]]);
      used[hash[9:0]] = 1'b1;
      pool[i] = source_inverse.address_of(hash);
    end

    // the first epoch
    watched_host = quiet;
    watched_reports.delete();
    watching = 1'b1;
    for (int i = 0; i < 3; i++) send(make_update(quiet, destination_for(30 + i, 1), 32'd900, 16'd3, 8'h10, 16'd80, tick(0)));
    for (int i = 0; i < WRAP_UPDATES; i++) send(traffic(pool[below(64)], random32(), tick(0)));
    settle();
    read_statistic(STAT_HOLD_SWEEP, swept_before);
    wrap_accepted_before = accepted_total;

    // STATUS during the stream: never IDLE, and SWEEP clear only in the cycle in which a waited-for sweep has
    // ended and the waiting update has not yet started the next
    poll_stop = 1'b0;
    wrap_polls = 0;
    wrap_sweep_polls = 0;
    fork
      begin
        bit [31:0] status;
        wait (accepted_total > wrap_accepted_before);
        while (!poll_stop) begin
          read_status(status);
          wrap_polls++;
          if (status[STATUS_SWEEP]) wrap_sweep_polls++;
          if (status[STATUS_IDLE] || !status[STATUS_ACTIVE] || !status[STATUS_EPOCH_VALID])
            fail($sformatf("STATUS reads 0x%08x during back-to-back updates, expected IDLE clear and ACTIVE and EPOCH_VALID set (Registers)", status));
        end
      end
    join_none

    // eight advances in one stream, then the quiet host in the epoch that aliases its own
    for (int step = 1; step <= WRAP_STEPS; step++) begin
      for (int i = 0; i < WRAP_UPDATES; i++) send(traffic(pool[below(64)], random32(), tick((i == 0) ? WRAP_EPOCHS : 0)));
    end
    send(make_update(quiet, destination_for(40, 2), 32'd1200, 16'd1, 8'h10, 16'd80, tick(0)));
    wait_sent();
    poll_stop = 1'b1;
    wait (!apb_busy);
    settle();
    read_statistic(STAT_HOLD_SWEEP, swept_after);
    note($sformatf("epoch_wrap: %0d STATUS reads during the stream, %0d with SWEEP set; STAT 10 rose by %0d, at least %0d by the sweep's reach over %0d waits",
                   wrap_polls, wrap_sweep_polls, swept_after - swept_before, model.wait_slots_least, model.waits_least));
    if (model.waits_least != 2) fail($sformatf("bench: the model saw %0d waits where the case has 2", model.waits_least));
    if (wrap_polls == 0) fail("bench: no STATUS read during the stream");
    if (wrap_polls - wrap_sweep_polls > model.waits_most)
      fail($sformatf("STATUS.SWEEP was clear in %0d of %0d reads while the sweep restarted or ran to its end before a waiting advance (Registers)",
                     wrap_polls - wrap_sweep_polls, wrap_polls));
    if (swept_after - swept_before < model.wait_slots_least)
      fail($sformatf("STAT 10 rose by %0d over %0d waits for the sweep, at least %0d expected (Statistics)", swept_after - swept_before,
                     model.waits_least, model.wait_slots_least));
    apb_expect(REG_EPOCH, {16'h0, first_epoch}, "EPOCH after eight advances of 8,192");

    // the quiet host's old state was reported once, and its return started it afresh
    if (watched_reports.size() != 1)
      fail($sformatf("host %08x made %0d reports by the end of the stream, expected its epoch report alone (Allocation, eviction and epoch end)",
                     quiet, watched_reports.size()));
    expect_watched(0, KIND_EPOCH, first_epoch, 3, 40'd2700, "epoch_wrap, the report of the old state");
    drain_and_check("epoch_wrap");
    watching = 1'b0;
    expect_watched(1, KIND_EPOCH, first_epoch, 1, 40'd1200, "epoch_wrap, the host new in the last epoch");
  endtask

  // Updates far enough apart that each meets an idle pipeline, with the report of the one before taken, so
  // that their reports are timed.
  task automatic sparse(input bit [255:0] data);
    send(data, QUIET_CYCLES + LATENCY_LIMIT);
  endtask

  // A host whose bytes reach the threshold exactly. The update before the crossing leaves them one below, and
  // the crossing update brings them to the threshold, so every bit of the comparison decides the report.
  task automatic bytes_boundary(input bit [39:0] threshold);
    bit [31:0] host;
    bit [39:0] left;
    bit [31:0] last_step;
    host = random_host(3'd6);
    last_step = 32'(1 + below(65_536));
    left = threshold - 40'd1 - 40'(last_step);
    while (left > 40'hFFFF_FFFF) begin
      send(make_update(host, random32(), 32'hFFFF_FFFF, 16'd1, 8'h10, 16'd443, tick(1)));
      left -= 40'hFFFF_FFFF;
    end
    if (left != 0) sparse(make_update(host, random32(), 32'(left), 16'd1, 8'h10, 16'd443, tick(1)));
    sparse(make_update(host, random32(), last_step, 16'd1, 8'h10, 16'd443, tick(1)));
    for (int i = 0; i < 2; i++) sparse(make_update(host, random32(), 32'd1, 16'd1, 8'h10, 16'd443, tick(1)));
  endtask

  // the same for SYN without ACK
  task automatic syn_boundary(input int threshold);
    bit [31:0] host;
    host = random_host(3'd6);
    for (int i = 0; i < threshold - 2; i++) send(make_update(host, random32(), 32'd1, 16'd1, 8'h02, 16'd443, tick(1)));
    for (int i = 0; i < 3; i++) sparse(make_update(host, random32(), 32'd1, 16'd1, 8'h02, 16'd443, tick(1)));
  endtask

  // threshold reports of every kind, owed kinds, enables
  task automatic test_thresholds();
    settings_t settings;
    bit [31:0] host_a;
    bit [31:0] host_b;
    bit [31:0] host_c;
    bit [31:0] host_d;
    bit [31:0] host_e;
    bit [31:0] host_f;
    bit [31:0] host_g;
    bit [31:0] beacon_destination;
    int index;
    bit [39:0] bytes_patterns[3] = '{40'h5A_5A5A_5A5A, 40'hA5_A5A5_A5A5, 40'h00_00B7_1B00};
    int syn_patterns[2] = '{32'h2A5, 32'h15A};

    settings = base_settings(3'd6);
    settings.epoch_shift = 6'd20;
    settings.bytes_threshold = 40'd50_000;
    settings.syn_threshold = 16'd4;
    settings.sketch_threshold = 24'h1E_0000;
    settings.streak_threshold = 8'd3;
    settings.tolerance_shift = 4'd3;
    settings.beacon_gap = 24'd10;
    configure(settings);
    timestamp = 48'h10_0000;

    // traffic by bytes: the fifth update crosses
    host_a = random_host(3'd6);
    for (int i = 0; i < 8; i++) sparse(make_update(host_a, 32'h0A00_0001, 32'd12_000, 16'd9, 8'h10, 16'd443, tick(3)));

    // traffic by syn: the fourth SYN without ACK crosses
    host_b = random_host(3'd6);
    for (int i = 0; i < 3; i++) sparse(make_update(host_b, random32(), 32'd60, 16'd1, 8'h12, 16'd22, tick(3)));
    for (int i = 0; i < 5; i++) sparse(make_update(host_b, random32(), 32'd60, 16'd1, 8'h02, 16'd22, tick(3)));

    // sketch: the ninth distinct register takes hsum below the threshold
    host_c = random_host(3'd6);
    for (int i = 0; i < 12; i++) sparse(make_update(host_c, destination_for(3 * i, 1), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));

    // beacon: a steady beat, then a short contact and an irregular one
    host_d = random_host(3'd6);
    beacon_destination = random32();
    sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));
    for (int i = 0; i < 4; i++) sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));
    sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(5)));
    sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(400)));
    sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));

    // two kinds crossed by one update
    host_e = random_host(3'd6);
    for (int i = 0; i < 8; i++) sparse(make_update(host_e, destination_for(7 * i + 1, 1), 32'd5000, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_e, destination_for(63, 1), 32'd12_000, 16'd1, 8'h10, 16'd80, tick(3)));
    settle();
    $display("FIGURE latency_cycles %0d", latency_threshold_worst);
    note($sformatf("latency: %0d reports timed without contention, worst threshold report %0d cycles", latency_samples, latency_threshold_worst));
    if (latency_threshold_worst < 0) fail("bench: no threshold report was timed without contention");

    // a crossing that an eviction report displaces stays owed until the host's next update
    host_f = random_host(3'd6);
    index = model.index_of(host_f);
    host_g = host_at(3'd6, index, 19'(random32()));
    sparse(make_update(host_f, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_g, random32(), 32'd60_000, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_g, random32(), 32'd10, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_g, random32(), 32'd10, 16'd1, 8'h10, 16'd80, tick(3)));

    // an owed kind rides on the host's own eviction report
    host_f = random_host(3'd6);
    index = model.index_of(host_f);
    host_g = host_at(3'd6, index, 19'(random32()));
    sparse(make_update(host_f, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_g, random32(), 32'd60_000, 16'd1, 8'h02, 16'd80, tick(3)));
    sparse(make_update(host_f, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_g, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    settle();

    // a kind enabled later is reported at the next update, or carried by a displacement
    settings.report_enable = 5'b01111;
    configure(settings);
    host_d = random_host(3'd6);
    host_e = random_host(3'd6);
    beacon_destination = random32();
    for (int i = 0; i < 5; i++) begin
      sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));
      sparse(make_update(host_e, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(0)));
    end
    settle();
    settings.report_enable = 5'b11111;
    configure(settings);
    sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));
    index = model.index_of(host_e);
    sparse(make_update(host_at(3'd6, index, 19'(random32())), random32(), 32'd100, 16'd1, 8'h10, 16'd53, tick(1)));
    settle();

    // eviction reports off: the displacing update reports its own crossing
    settings.report_enable = 5'b11110;
    configure(settings);
    host_f = random_host(3'd6);
    index = model.index_of(host_f);
    sparse(make_update(host_f, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_at(3'd6, index, 19'(random32())), random32(), 32'd60_000, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_at(3'd6, index, 19'(random32())), random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    settle();

    // owed kinds across an epoch end: the advancing update reports the displaced host, the sweep the rest
    settings.report_enable = 5'b11111;
    configure(settings);
    host_f = random_host(3'd6);
    index = model.index_of(host_f);
    sparse(make_update(host_f, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    host_g = host_at(3'd6, index, 19'(random32()));
    sparse(make_update(host_g, random32(), 32'd60_000, 16'd1, 8'h10, 16'd80, tick(3)));
    host_a = random_host(3'd6);
    sparse(make_update(host_a, random32(), 32'd100, 16'd1, 8'h10, 16'd80, tick(3)));
    sparse(make_update(host_at(3'd6, model.index_of(host_a), 19'(random32())), random32(), 32'd70_000, 16'd1, 8'h10, 16'd80, tick(3)));
    settle();
    host_b = host_at(3'd6, index, 19'(random32()));
    sparse(make_update(host_b, random32(), 32'd80_000, 16'd1, 8'h10, 16'd80,
                       timestamp_for_epoch(model.epoch_now + 16'd1, 20)));
    wait_sent();
    settle();
    sparse(make_update(host_b, random32(), 32'd10, 16'd1, 8'h10, 16'd80, tick(3)));
    settle();

    // an owed kind goes with its host when the displacement's report is disabled
    settings.report_enable = 5'b01110;
    configure(settings);
    host_d = random_host(3'd6);
    beacon_destination = random32();
    for (int i = 0; i < 5; i++) sparse(make_update(host_d, beacon_destination, 32'd100, 16'd1, 8'h10, 16'd53, tick(100)));
    settle();
    settings.report_enable = 5'b11110;
    configure(settings);
    sparse(make_update(host_at(3'd6, model.index_of(host_d), 19'(random32())), random32(), 32'd100, 16'd1, 8'h10, 16'd53, tick(1)));
    settle();

    // thresholds at 0: traffic and beacon are crossed at a host's first update, sketch never
    settings.report_enable = 5'b11111;
    settings.bytes_threshold = 40'd0;
    settings.syn_threshold = 16'hFFFF;
    settings.sketch_threshold = 24'd0;
    settings.streak_threshold = 8'd0;
    configure(settings);
    for (int h = 0; h < 3; h++) begin
      host_a = random_host(3'd6);
      for (int i = 0; i < 20; i++) sparse(make_update(host_a, destination_for(i, 15), 32'd1, 16'd1, 8'h10, 16'd80, tick(1)));
    end
    sparse(make_update(host_at(3'd6, model.index_of(host_a), 19'(random32())), random32(), 32'd1, 16'd1, 8'h10, 16'd80, tick(1)));
    settle();

    // traffic thresholds met exactly, with bit patterns that set each bit of the comparison in one of them
    settings.sketch_threshold = 24'h1E_0000;
    settings.streak_threshold = 8'd3;
    settings.syn_threshold = 16'hFFFF;
    foreach (bytes_patterns[k]) begin
      settings.bytes_threshold = bytes_patterns[k];
      configure(settings);
      bytes_boundary(bytes_patterns[k]);
      settle();
    end
    settings.bytes_threshold = 40'hFF_FFFF_FFFF;
    foreach (syn_patterns[k]) begin
      settings.syn_threshold = 16'(syn_patterns[k]);
      configure(settings);
      syn_boundary(syn_patterns[k]);
      settle();
    end
    drain_and_check("thresholds");
  endtask
  // registers: reset values, read and write, unlisted offsets, read-only writes, misrouted updates, settings while active
  task automatic test_registers();
    settings_t settings;
    bit [11:0] writable[8] = '{REG_EPOCH_CFG, REG_REPORT_EN, REG_BYTES_THR_LO, REG_BYTES_THR_HI,
                               REG_SYN_THR, REG_SKETCH_THR, REG_BEACON_CFG, REG_BEACON_GAP};
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    bit [11:0] unlisted[15] = '{12'h030, 12'h034, 12'h03C, 12'h0FC, 12'h160, 12'h164, 12'h168, 12'h1FC,
                                12'h200, 12'h7F0, 12'h800, 12'hFFC, 12'h001, 12'h029, 12'h103};
    bit [11:0] read_only[6] = '{REG_ID, REG_STATUS, REG_EPOCH, 12'h100, 12'h11C, 12'h15C};
    bit [31:0] pool[100];
    bit [31:0] hash;
    bit [31:0] data;
    bit [31:0] status;
    longint value;
    int routed;

    // reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h0, "CTRL reset value");
    apb_expect(REG_STATUS, 32'h0000_0004, "STATUS reset value");
    foreach (writable[i]) apb_expect(writable[i], 32'h0, "reset value");
    apb_expect(REG_EPOCH, 32'h0, "EPOCH reset value");
    for (int k = 0; k < 12; k++) begin
      apb_expect(REG_STAT + 12'(8 * k), 32'h0, "STAT_LO reset value");
      apb_expect(REG_STAT + 12'(8 * k + 4), 32'h0, "STAT_HI reset value");
    end

    // every field reads back what was written
    foreach (writable[i]) begin
      foreach (patterns[p]) begin
        apb_write(writable[i], patterns[p] ^ 32'(i));
        apb_expect(writable[i], (patterns[p] ^ 32'(i)) & register_mask(writable[i]), "read back");
      end
    end
    apb_write(REG_CTRL, 32'hFFFF_F8FE);
    apb_expect(REG_CTRL, 32'h0, "CTRL with ENABLE and SLICE written 0");
    apb_write(REG_CTRL, 32'h0000_0500);
    apb_expect(REG_CTRL, 32'h0000_0500, "CTRL.SLICE");
    apb_write(REG_CTRL, 32'hFFFF_FD01);
    apb_expect(REG_CTRL, 32'h0000_0501, "CTRL.ENABLE");
    apb_expect(REG_STATUS, 32'h0000_000C, "STATUS with the slice enabled");
    apb_write(REG_CTRL, 32'h0000_0500);
    apb_expect(REG_STATUS, 32'h0000_0004, "STATUS with the slice disabled");

    // read-only registers ignore writes without error
    apb_write(REG_BEACON_GAP, 32'h0012_3456);
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_STATUS, 32'h0000_0004, "STATUS after a write");
    apb_expect(REG_EPOCH, 32'h0, "EPOCH after a write");
    apb_expect(12'h100, 32'h0, "STAT_LO 0 after a write");
    apb_expect(12'h11C, 32'h0, "STAT_HI 3 after a write");

    // unlisted offsets answer with an error and read 0, misaligned ones too
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1'b1);
      apb_write(unlisted[i], 32'hDEAD_BEEF, 1'b1);
    end
    apb_expect(REG_BEACON_GAP, 32'h0012_3456, "BEACON_GAP after writes to unlisted offsets");
    apb_expect(REG_CTRL, 32'h0000_0500, "CTRL after writes to unlisted offsets");

    // misrouted updates first: nothing changes but their count
    settings = base_settings(3'd5);
    configure(settings);
    timestamp = 48'h5000;
    for (int i = 0; i < 100; i++) pool[i] = random_host(3'd5);
    for (int i = 0; i < 12; i++) begin
      hash = source_hash(pool[i]);
      send(traffic(host_at(3'(5 + 1 + i % 7), int'(hash[9:0]), 19'(random32())), random32(), tick(1)));
    end
    settle();
    apb_expect(REG_STATUS, 32'h0000_000C, "STATUS after misrouted updates only");
    apb_expect(REG_EPOCH, 32'h0, "EPOCH after misrouted updates only");
    read_statistic(STAT_MISROUTED, value);
    if (value != 12) fail($sformatf("STAT 1 is %0d after 12 misrouted updates (Hashing)", value));

    // mixed traffic, the misrouted ones at the indices of live hosts
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    for (int i = 0; i < 400; i++) begin
      if (below(10) < 7) send(traffic(pool[below(100)], random32(), tick(below(2))), below(2));
      else begin
        hash = source_hash(pool[below(100)]);
        send(traffic(host_at(3'(5 + 1 + below(7)), int'(hash[9:0]), 19'(random32())), random32(), tick(below(2))));
      end
    end
    settle();
    ready_mode = READY_HIGH;
    check_statistics("mixed routing");

    // a misrouted update of a newer epoch does not advance the epoch
    apb_read(REG_EPOCH, data);
    send(traffic(host_at(3'd1, 9, 19'(random32())), random32(), timestamp_for_epoch(model.epoch_now + 16'd3, 40)));
    settle();
    apb_expect(REG_EPOCH, data, "EPOCH after a misrouted update of a newer epoch");
    apb_expect(REG_STATUS, 32'h0000_001C, "STATUS at rest with the epoch set");

    // low word then high word of one count
    read_statistic(STAT_ACCEPTED, value);
    apb_expect(REG_STAT + 12'd4 + 12'd56, 32'h0, "STAT_HI 7 after STAT_LO 0");

    // settings written while active wait for the slice to be disabled and idle
    for (int i = 0; i < 300; i++) send(traffic(pool[below(100)], random32(), tick(below(2))), below(2));
    wait_cycles(60);
    apb_write(REG_REPORT_EN, 32'h0);
    apb_write(REG_BYTES_THR_LO, 32'h1);
    apb_write(REG_CTRL, 32'h0000_0301);
    apb_expect(REG_CTRL, 32'h0000_0301, "CTRL.SLICE written while active");
    for (int i = 0; i < 200; i++) send(traffic(pool[below(100)], random32(), tick(below(2))), below(2));
    for (int i = 0; i < 20; i++) send(traffic(random_host(3'd3), random32(), tick(below(2))));
    settle();
    disable_slice();
    read_status(status);
    if (status[STATUS_ACTIVE] || !status[STATUS_IDLE]) fail($sformatf("STATUS 0x%08x after disabling (Registers)", status));
    enable_slice();
    routed = 0;
    for (int i = 0; i < 100; i++) send(traffic(random_host(3'd3), random32(), tick(below(2))));
    for (int i = 0; i < 50; i++) send(traffic(pool[below(100)], random32(), tick(below(2))));
    settle();
    check_statistics("after the new settings took effect");

    // ENABLE cleared around a lone update, taken at each cycle of the write in turn. An update taken before
    // the write reaches the core runs with the settings the datapath had, even while it waits in the input
    // buffer, and one taken after the slice is enabled again runs with the new ones.
    for (int offset = 0; offset < 64; offset++) begin
      apb_write(REG_REPORT_EN, (offset % 2 == 0) ? 32'h1E : 32'h02);
      fork
        apb_write(REG_CTRL, shadow[REG_CTRL >> 2] & ~32'h1);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          send(make_update(random_host(3'd3), random32(), 32'd5000, 16'd1, 8'h10, 16'd443, tick(1)));
        end
      join
      wait_idle();
      enable_slice();
      wait_sent();
      settle();
    end
    drain_and_check("registers");
  endtask

  // traffic that keeps the port busy, with reports flowing
  bit [31:0] reset_pool[300];

  task automatic reset_traffic(input int count, input bit [2:0] slice);
    for (int i = 0; i < count; i++) send(traffic(reset_pool[below(300)], random32(), tick(below(2))), (below(5) == 0) ? 1 : 0);
  endtask

  task automatic make_parity(input int odd);
    bit [31:0] data;
    if ((apb_accesses % 2) != odd) apb_read(REG_ID, data);
    if ((apb_accesses % 2) != odd) fail("bench: APB access count parity");
  endtask

  // a core reset alone, in mid-traffic and during APB accesses
  task automatic test_core_reset();
    settings_t settings;
    bit [31:0] data;
    bit [31:0] expected_gap;
    bit [31:0] new_gap;
    bit error;
    bit abandoned;
    int low_cycles[4] = '{12, 2, 5, 3};
    longint first_after;

    settings = base_settings(3'd4);
    settings.bytes_threshold = 40'd20_000;
    settings.syn_threshold = 16'd6;
    configure(settings);
    apb_write(REG_BEACON_GAP, 32'd2);
    expected_gap = 32'd2;
    timestamp = 48'h6000;
    foreach (reset_pool[i]) reset_pool[i] = random_host(3'd4);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    for (int round = 0; round < 4; round++) begin
      make_parity(round % 2);
      note($sformatf("core reset %0d: %0d cycles low after %0d APB accesses", round, low_cycles[round], apb_accesses));
      reset_traffic(2000, 3'd4);
      wait_cycles(60);

      // A setting written while the slice is active takes effect when the walk has left the slice idle.
      if (round == 1) apb_write(REG_SYN_THR, 32'd3);
      if (round == 3) apb_write(REG_BYTES_THR_LO, 32'd12_000);
      wait_cycles(100 + below(100));
      if (round == 2) begin
        new_gap = 32'd3 + 32'(below(100));
        fork
          begin
            apb_access(1'b1, REG_BEACON_GAP, new_gap, data, error, abandoned);
            if (!error) begin
              expected_gap = new_gap;
              shadow[REG_BEACON_GAP >> 2] = new_gap;
              trace_line($sformatf("CFG 0x%03x 0x%08x", REG_BEACON_GAP, new_gap));
            end
            note($sformatf("write in flight across the core reset answered with apb_pslverr = %0d", error));
          end
          begin
            #(12.0 + real'(below(20)));
            core_reset(low_cycles[round]);
          end
        join
      end
      else if (round == 3) begin
        fork
          begin
            apb_access(1'b0, REG_ID, 32'h0, data, error, abandoned);
            if (!error && data != ID_VALUE) fail($sformatf("ID read across a core reset returned 0x%08x without error (Core reset)", data));
            if (error && data != 0) fail("read with apb_pslverr = 1 returned data (Core reset)");
            note($sformatf("read in flight across the core reset answered with apb_pslverr = %0d", error));
          end
          begin
            #(8.0 + real'(below(20)));
            core_reset(low_cycles[round]);
          end
        join
      end
      else begin
        core_reset(low_cycles[round]);
      end

      // the first cycle after rst_n rises: the walk answers with an error and changes nothing
      apb_read(REG_CTRL, data, 1'b1);
      apb_write(REG_BEACON_GAP, 32'h00AB_CDEF, 1'b1);
      apb_read(REG_EPOCH, data, 1'b1);
      apb_read(REG_STAT + 12'(8 * below(12)), data, 1'b1);

      // the first cycle after the walk: the waiting update goes in, the registers answer
      wait (!in_core_sequence);
      first_after = cycle;
      wait (last_accept_cycle >= first_after - 1 || cycle > first_after + 2);
      if (last_accept_cycle != first_after - 1 && last_accept_cycle != first_after)
        fail($sformatf("the update offered when the walk ended was not taken in the first cycle of upd_ready (cycle %0d, last taken %0d) (Core reset)",
                       first_after, last_accept_cycle));
      apb_expect(REG_CTRL, 32'h0000_0401, "CTRL kept through a core reset");
      apb_expect(REG_BEACON_GAP, expected_gap, "BEACON_GAP after a core reset");

      // The holding register was cleared by the reset and the STAT_LO read during the walk copied nothing.
      // Counts in a run stay far below 2^32, so it reads 0 either way.
      apb_expect(REG_STAT + 12'(8 * below(12) + 4), 32'h0, "STAT_HI after a core reset");
      wait_sent();
      settle();
      check_statistics($sformatf("after core reset %0d", round));
    end
    ready_mode = READY_HIGH;
    drain_and_check("core_reset");
  endtask

  // an APB reset alone, in mid-traffic, during an access and right after a write that set ENABLE
  task automatic test_apb_reset();
    settings_t settings;
    bit [31:0] data;
    bit error;
    bit abandoned;
    longint accepted_before;
    longint errors_at_clear;
    bit [15:0] epoch_before;

    settings = base_settings(3'd3);
    settings.bytes_threshold = 40'd20_000;
    settings.syn_threshold = 16'd6;
    configure(settings);
    timestamp = 48'h7000;
    foreach (reset_pool[i]) reset_pool[i] = random_host(3'd3);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // mid-traffic, after an even number of accesses
    make_parity(0);
    reset_traffic(1500, 3'd3);
    wait_cycles(200);
    apb_reset(5);
    apb_read(REG_CTRL, data);
    if (data != 0) fail($sformatf("CTRL reads 0x%08x in the first access after an APB reset (APB reset)", data));
    expect_registers_cleared("after an APB reset in mid-traffic");
    wait_reports();
    wait_idle();
    apb_expect(REG_EPOCH, {16'h0, model.epoch_now}, "EPOCH kept through an APB reset");
    apb_expect(REG_STATUS, 32'h0000_0014, "STATUS after an APB reset");
    check_statistics("after an APB reset");
    configure(settings);
    wait_sent();
    settle();

    // during a write, after an odd number of accesses
    make_parity(1);
    reset_traffic(1000, 3'd3);
    wait_cycles(100);
    fork
      begin
        apb_access(1'b1, REG_SYN_THR, 32'h0000_1234, data, error, abandoned);
        if (!abandoned) fail("bench: the write was expected to be cut by the APB reset");
      end
      begin
        #(14.0 + real'(below(10)));
        apb_reset(4);
      end
    join
    apb_expect(REG_SYN_THR, 32'h0, "SYN_THR after an APB reset during its write");
    expect_registers_cleared("after an APB reset during a write");
    wait_reports();
    configure(settings);
    wait_sent();
    settle();

    // the shortest APB reset right after the write that set ENABLE, after odd and even counts
    for (int round = 0; round < 2; round++) begin
      disable_slice();
      make_parity(round);
      reset_traffic(600, 3'd3);
      accepted_before = accepted_total;
      enable_slice();
      apb_reset(3);
      apb_read(REG_CTRL, data);
      if (data != 0) fail($sformatf("CTRL reads 0x%08x after the shortest APB reset, so the write that set ENABLE was replayed (APB reset)", data));
      wait_cycles(400);
      note($sformatf("shortest APB reset after ENABLE: %0d updates taken before the reset crossed", accepted_total - accepted_before));
      expect_registers_cleared("after the shortest APB reset");
      wait_reports();
      configure(settings);
      wait_sent();
      settle();
    end

    // during a read
    reset_traffic(600, 3'd3);
    wait_cycles(50);
    fork
      begin
        apb_access(1'b0, REG_ID, 32'h0, data, error, abandoned);
      end
      begin
        #(24.0 + real'(below(10)));
        apb_reset(3);
      end
    join
    apb_expect(REG_ID, ID_VALUE, "ID in the first access after an APB reset during a read");
    wait_reports();
    configure(settings);

    // at an error response: a read of an unlisted offset is set up after edge P and sampled at edge P+1, so it
    // completes at edge P+4 with apb_pready and apb_pslverr high. presetn falls 0.7 to 8.6 ns after edge P+1,
    // so P+2 is edge 0 of the reset and the response comes at edge 2, the last edge before the reset reaches the
    // APB flops. Edge 3 must clear apb_pslverr, which the APB side checks judge from edge 4 on.
    wait_idle();
    errors_at_clear = apb_errors_at_clear;
    fork
      begin
        apb_access(1'b0, 12'h030, 32'h0, data, error, abandoned);
        if (!abandoned) fail("bench: the read of an unlisted offset was expected to be cut by the APB reset");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_reset(5);
      end
    join
    if (apb_errors_at_clear != errors_at_clear + 1)
      fail($sformatf("bench: apb_pslverr was high at %0d samples between edges 2 and 3 of the APB reset, expected 1, so the reset did not meet the error response (APB reset)",
                     apb_errors_at_clear - errors_at_clear));
    apb_read(12'h030, data, 1'b1);
    expect_registers_cleared("after an APB reset at an error response");
    configure(settings);
    ready_mode = READY_HIGH;
    drain_and_check("apb_reset");
  endtask

  // everything at once, with random settings per seed
  task automatic test_random();
    settings_t settings;
    bit [31:0] pool[600];
    bit [31:0] beacon_hosts[8];
    bit [31:0] beacon_destinations[8];
    bit [2:0] slice;
    int pick;

    slice = 3'(seed);
    settings = base_settings(slice);
    settings.epoch_shift = 6'd14;
    for (int phase = 0; phase < 6; phase++) begin
      if (phase % 3 == 0) begin
        settings.beacon_shift = 6'(below(3));
        settings.report_enable = 5'b00010 | 5'(below(32));
        settings.bytes_threshold = 40'(20_000 + below(200_000));
        settings.syn_threshold = 16'(2 + below(30));
        settings.sketch_threshold = 24'h1C_0000 + 24'(below(24'h3_0000));
        settings.streak_threshold = 8'(1 + below(6));
        settings.tolerance_shift = 4'(below(5));
        settings.beacon_gap = 24'(below(6));
        settle();
        configure(settings);
      end
      if (phase == 0) begin
        timestamp = 48'h10_0000;
        foreach (pool[i]) pool[i] = random_host(slice);
        foreach (beacon_hosts[i]) begin
          beacon_hosts[i] = random_host(slice);
          beacon_destinations[i] = random32();
        end
      end
      if (phase == 2 || phase == 4) begin
        wait_sent();
        wait_reports();
        void'(timestamp_for_epoch(model.epoch_now + 16'd1, 14));
      end
      case (below(3))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_low_percent = 10 + below(30);
        end
        default: begin
          ready_mode = READY_BURSTS;
          burst_period = 30 + below(60);
          burst_min = 1;
          burst_max = 2 + below(12);
        end
      endcase
      for (int i = 0; i < 1500; i++) begin
        pick = below(100);
        if (pick < 10) send(traffic(beacon_hosts[i % 8], beacon_destinations[i % 8], tick(1)), 0);
        else if (pick < 15) send(traffic(random_host(3'(slice + 1 + below(7))), random32(), tick(0)), below(2));
        else send(traffic(pool[below(600)], random32(), tick(below(2))), (below(10) < 7) ? 0 : below(4));
      end
    end
    ready_mode = READY_HIGH;
    drain_and_check("random");
  endtask

  // Each test runs from its own process, so that no single process grows too large to compile quickly.
  string known_tests[15] = '{"workload", "same_key", "bank_conflict", "evict_storm", "holds", "epoch", "thresholds",
                             "registers", "core_reset", "apb_reset", "random", "sweep_visits", "epoch_alias", "epoch_wrap",
                             "uniform"};
  string running_test = "";
  int test_turn = 0;
  event turn;

  // the next test of the run, after a core reset so that it starts with no epoch
  task automatic next_test();
    test_turn++;
    if (test_turn == test_list.size()) finish_run();
    core_reset(4);
    wait (!in_core_sequence);
    running_test = test_list[test_turn];
    -> turn;
  endtask

  initial begin : run
    bit known;
    #0;
    for (int k = 0; k < 12; k++) shadow[k] = 32'h0;
    for (int i = 0; i < HOSTS; i++) begin
      index_report_cycle[i] = -1;
      index_report_accepted[i] = 0;
    end
    stimulus_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    edge_state ^= longint'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    check_hashes();
    foreach (test_list[t]) begin
      known = 1'b0;
      foreach (known_tests[k]) if (known_tests[k] == test_list[t]) known = 1'b1;
      for (int u = 0; u < t; u++) if (test_list[u] == test_list[t]) known = 1'b0;
      if (!known) fail($sformatf("bench: unknown or repeated test %s", test_list[t]));
    end
    power_on();
    running_test = test_list[0];
    -> turn;
  end

  initial forever begin @(turn); if (running_test == "workload") begin test_workload(); next_test(); end end
  initial forever begin @(turn); if (running_test == "same_key") begin test_same_key(); next_test(); end end
  initial forever begin @(turn); if (running_test == "bank_conflict") begin test_bank_conflict(); next_test(); end end
  initial forever begin @(turn); if (running_test == "evict_storm") begin test_evict_storm(); next_test(); end end
  initial forever begin @(turn); if (running_test == "holds") begin test_holds(); next_test(); end end
  initial forever begin @(turn); if (running_test == "epoch") begin test_epoch(); next_test(); end end
  initial forever begin @(turn); if (running_test == "thresholds") begin test_thresholds(); next_test(); end end
  initial forever begin @(turn); if (running_test == "registers") begin test_registers(); next_test(); end end
  initial forever begin @(turn); if (running_test == "core_reset") begin test_core_reset(); next_test(); end end
  initial forever begin @(turn); if (running_test == "apb_reset") begin test_apb_reset(); next_test(); end end
  initial forever begin @(turn); if (running_test == "random") begin test_random(); next_test(); end end
  initial forever begin @(turn); if (running_test == "sweep_visits") begin test_sweep_visits(); next_test(); end end
  initial forever begin @(turn); if (running_test == "epoch_alias") begin test_epoch_alias(); next_test(); end end
  initial forever begin @(turn); if (running_test == "epoch_wrap") begin test_epoch_wrap(); next_test(); end end
  initial forever begin @(turn); if (running_test == "uniform") begin test_uniform(); next_test(); end end

endmodule
