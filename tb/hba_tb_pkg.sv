// Martos-HBA testbench formats, hashes and transaction model
package hba_tb_pkg;

  // report kind bits
  localparam int KIND_EVICT = 0;
  localparam int KIND_EPOCH = 1;
  localparam int KIND_TRAFFIC = 2;
  localparam int KIND_SKETCH = 3;
  localparam int KIND_BEACON = 4;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EPOCH_CFG = 12'h00C;
  localparam bit [11:0] REG_REPORT_EN = 12'h010;
  localparam bit [11:0] REG_BYTES_THR_LO = 12'h014;
  localparam bit [11:0] REG_BYTES_THR_HI = 12'h018;
  localparam bit [11:0] REG_SYN_THR = 12'h01C;
  localparam bit [11:0] REG_SKETCH_THR = 12'h020;
  localparam bit [11:0] REG_BEACON_CFG = 12'h024;
  localparam bit [11:0] REG_BEACON_GAP = 12'h028;
  localparam bit [11:0] REG_EPOCH = 12'h02C;
  localparam bit [11:0] REG_STAT = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h4842_4101;

  // STATUS bits
  localparam int STATUS_SWEEP = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_ACTIVE = 3;
  localparam int STATUS_EPOCH_VALID = 4;

  // statistics
  localparam int STAT_ACCEPTED = 0;
  localparam int STAT_MISROUTED = 1;
  localparam int STAT_EVICTIONS = 2;
  localparam int STAT_EVICT_REPORTS = 3;
  localparam int STAT_EPOCH_REPORTS = 4;
  localparam int STAT_TRAFFIC = 5;
  localparam int STAT_SKETCH = 6;
  localparam int STAT_BEACON = 7;
  localparam int STAT_HOLD_WINDOW = 8;
  localparam int STAT_HOLD_REPORT = 9;
  localparam int STAT_HOLD_SWEEP = 10;
  localparam int STAT_SKIPPED = 11;

  localparam int HOSTS = 1024;
  localparam bit [23:0] HSUM_EMPTY = 24'h20_0000;

  // An update that meets no hold reaches the head of the input buffer within this many cycles of its
  // acceptance, and a wait for the sweep lasts at most WAIT_CYCLES cycles in which the front end is not held.
  localparam int ENTRY_SLACK = 16;
  localparam int WAIT_CYCLES = 1025;
  localparam bit [15:0] HALF_RANGE = 16'h8000;

  // whether an advancing update waits for the running sweep
  localparam int WAIT_NONE = 0;
  localparam int WAIT_SURE = 1;
  localparam int WAIT_MAYBE = 2;

  // the settings the datapath runs with
  typedef struct packed {
    bit [2:0] slice;
    bit [5:0] epoch_shift;
    bit [5:0] beacon_shift;
    bit [4:0] report_enable;
    bit [39:0] bytes_threshold;
    bit [15:0] syn_threshold;
    bit [23:0] sketch_threshold;
    bit [7:0] streak_threshold;
    bit [3:0] tolerance_shift;
    bit [23:0] beacon_gap;
  } settings_t;

  // one host entry with its sketch and beacon record
  typedef struct packed {
    bit valid;
    bit [31:0] address;
    bit [15:0] epoch;
    bit [39:0] bytes;
    bit [23:0] packets;
    bit [15:0] updates;
    bit [15:0] syn;
    bit [15:0] rst;
    bit [15:0] lowport;
    bit [255:0] sketch;
    bit [23:0] hsum;
    bit [7:0] zeros;
    bit [31:0] candidate;
    bit [23:0] last;
    bit [23:0] mean;
    bit [23:0] deviation;
    bit [7:0] streak;
    bit crossed;
    bit [2:0] reported;
  } host_t;

  // one report the slice owes, in the order of its update
  typedef struct packed {
    bit [255:0] data;
    int floating_index;
    longint order;
    longint accept_cycle;
    longint ready_after;
    bit qualified;
  } expected_t;

  // hashes
  function automatic bit [31:0] crc32(input bit [31:0] value, input bit [31:0] polynomial);
    bit [31:0] crc;
    crc = 32'h0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[i]) ? polynomial : 32'h0);
    end
    return crc;
  endfunction

  function automatic bit [31:0] source_hash(input bit [31:0] address);
    return crc32(address, 32'h04C1_1DB7);
  endfunction

  function automatic bit [31:0] destination_hash(input bit [31:0] address);
    return crc32(address, 32'h1EDC_6F41);
  endfunction

  function automatic bit [3:0] sketch_rank(input bit [31:0] hash);
    int zeros;
    zeros = 0;
    for (int i = 31; i >= 6; i--) begin
      if (hash[i]) break;
      zeros++;
    end
    return (zeros + 1 > 15) ? 4'd15 : 4'(zeros + 1);
  endfunction

  // update and report formats
  function automatic bit [255:0] pack_update(input bit [31:0] source, input bit [31:0] destination,
                                             input bit [15:0] destination_port, input bit [31:0] byte_delta,
                                             input bit [15:0] packet_delta, input bit [7:0] flags,
                                             input bit [47:0] timestamp, input bit [63:0] noise);
    bit [255:0] update;
    update = '0;
    update[31:0] = source;
    update[63:32] = destination;
    update[79:64] = noise[15:0];
    update[95:80] = destination_port;
    update[127:96] = byte_delta;
    update[143:128] = packet_delta;
    update[151:144] = flags;
    update[159:152] = noise[23:16];
    update[207:160] = timestamp;
    update[255:208] = {noise[63:24], noise[7:0]};
    return update;
  endfunction

  function automatic bit [255:0] pack_report(input bit [4:0] kind, input bit [2:0] slice, input host_t host);
    bit [255:0] report;
    report[4:0] = kind;
    report[7:5] = slice;
    report[39:8] = host.address;
    report[55:40] = host.epoch;
    report[95:56] = host.bytes;
    report[119:96] = host.packets;
    report[135:120] = host.updates;
    report[151:136] = host.syn;
    report[167:152] = host.rst;
    report[183:168] = host.lowport;
    report[207:184] = host.hsum;
    report[215:208] = host.zeros;
    report[247:216] = host.candidate;
    report[255:248] = host.streak;
    return report;
  endfunction

  function automatic string describe_report(input bit [255:0] report);
    return $sformatf("kind %05b slice %0d host %08x epoch %04x bytes %0d packets %0d updates %0d syn %0d rst %0d lowport %0d hsum %06x zeros %0d cand %08x streak %0d",
                     report[4:0], report[7:5], report[39:8], report[55:40], report[95:56], report[119:96],
                     report[135:120], report[151:136], report[167:152], report[183:168], report[207:184],
                     report[215:208], report[247:216], report[255:248]);
  endfunction

  // inverse of the linear hash, so that stimulus can pick slice, index and tag
  class hash_inverse;
    bit [31:0] rows[32];

    function new(input bit [31:0] polynomial);
      bit [31:0] matrix[32];
      bit [31:0] inverse[32];
      bit [31:0] column;
      bit [31:0] swap;
      int pivot;
      for (int r = 0; r < 32; r++) begin
        matrix[r] = 32'h0;
        inverse[r] = 32'h1 << r;
      end
      for (int k = 0; k < 32; k++) begin
        column = crc32(32'h1 << k, polynomial);
        for (int r = 0; r < 32; r++) begin
          matrix[r][k] = column[r];
        end
      end

      // Gauss-Jordan elimination over GF(2)
      for (int k = 0; k < 32; k++) begin
        pivot = -1;
        for (int r = k; r < 32; r++) begin
          if (pivot < 0 && matrix[r][k]) pivot = r;
        end
        if (pivot < 0) $fatal(1, "hash matrix is singular");
        swap = matrix[k];
        matrix[k] = matrix[pivot];
        matrix[pivot] = swap;
        swap = inverse[k];
        inverse[k] = inverse[pivot];
        inverse[pivot] = swap;
        for (int r = 0; r < 32; r++) begin
          if (r != k && matrix[r][k]) begin
            matrix[r] ^= matrix[k];
            inverse[r] ^= inverse[k];
          end
        end
      end
      for (int r = 0; r < 32; r++) rows[r] = inverse[r];
    endfunction

    function bit [31:0] address_of(input bit [31:0] hash);
      bit [31:0] address;
      for (int r = 0; r < 32; r++) address[r] = ^(rows[r] & hash);
      return address;
    endfunction
  endclass

  // transaction-level model of the slice as the interface specification states it
  class hba_model;
    host_t hosts[HOSTS];
    settings_t copy;
    settings_t sweep_settings;
    bit epoch_valid;
    bit [15:0] epoch_now;

    // sweep bookkeeping: old-epoch entries not yet reported, and the ones that an update may have reported first
    bit pending[HOSTS];
    bit floating[HOSTS];
    bit [255:0] floating_data[HOSTS];
    int pending_count;
    int sweep_pointer;
    bit sweep_active;
    longint sweep_order;
    longint sweep_cycle;
    longint sweeps_started;
    longint sweep_reports;
    longint floating_by_sweep;
    longint floating_by_update;

    // The sweep base is known to the model as the values it may hold, since the model sees no cycle in which
    // a sweep ends. Updates from a waiting advance on are held back until the sweep it waits for has made
    // every report it owes, so that their own reports are expected after those.
    bit [15:0] base_choices[$];
    bit sweep_seen_ended;
    longint wait_end_bound;
    longint waits_least;
    longint waits_most;
    longint wait_slots_least;
    bit [255:0] held_update[$];
    longint held_cycle[$];

    expected_t expected[$];
    longint order;
    longint stat[12];
    longint accepted_all;
    longint evictions_other_epoch;
    expected_t last_taken;
    bit last_from_sweep;
    int last_index;

    function new();
      copy = '0;
      sweep_settings = '0;
      sweeps_started = 0;
      sweep_reports = 0;
      floating_by_sweep = 0;
      floating_by_update = 0;
      order = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int i = 0; i < HOSTS; i++) begin
        hosts[i] = '0;
        pending[i] = 1'b0;
        floating[i] = 1'b0;
        floating_data[i] = '0;
      end
      epoch_valid = 1'b0;
      epoch_now = 16'h0;
      pending_count = 0;
      sweep_pointer = 0;
      sweep_active = 1'b0;
      sweep_order = 0;
      sweep_cycle = 0;
      base_choices.delete();
      sweep_seen_ended = 1'b0;
      wait_end_bound = 0;
      waits_least = 0;
      waits_most = 0;
      wait_slots_least = 0;
      held_update.delete();
      held_cycle.delete();
      expected.delete();
      for (int k = 0; k < 12; k++) stat[k] = 0;
      accepted_all = 0;
      evictions_other_epoch = 0;
      last_taken = '0;
      last_from_sweep = 1'b0;
      last_index = -1;
    endfunction

    // level conditions of the three threshold kinds, in kind bit order traffic, sketch, beacon
    function bit [2:0] crossed_kinds(input host_t host, input settings_t settings);
      bit [2:0] kinds;
      kinds[0] = (host.bytes >= settings.bytes_threshold) || (host.syn >= settings.syn_threshold);
      kinds[1] = host.hsum < settings.sketch_threshold;
      kinds[2] = host.crossed;
      return kinds;
    endfunction

    function void count_report(input bit [4:0] kind);
      if (kind[KIND_EVICT]) stat[STAT_EVICT_REPORTS]++;
      if (kind[KIND_EPOCH]) stat[STAT_EPOCH_REPORTS]++;
      if (kind[KIND_TRAFFIC]) stat[STAT_TRAFFIC]++;
      if (kind[KIND_SKETCH]) stat[STAT_SKETCH]++;
      if (kind[KIND_BEACON]) stat[STAT_BEACON]++;
    endfunction

    function bit [255:0] displacement_report(input host_t host, input bit [4:0] kind, input settings_t settings);
      bit [2:0] owed;
      owed = crossed_kinds(host, settings) & settings.report_enable[4:2] & ~host.reported;
      return pack_report(kind | {owed, 2'b00}, settings.slice, host);
    endfunction

    function void push(input bit [255:0] data, input int floating_index, input longint cycle);
      expected_t entry;
      entry.data = data;
      entry.floating_index = floating_index;
      entry.order = order;
      entry.accept_cycle = cycle;
      entry.ready_after = (wait_end_bound > cycle) ? wait_end_bound : cycle;
      entry.qualified = 1'b0;
      expected.push_back(entry);
      count_report(data[4:0]);
    endfunction

    // a new epoch: every entry of an older epoch waits for the sweep or its next update
    // An entry that an update displaced while the old sweep was open is settled first. Beyond the old sweep's
    // reach the update came first and its report stands; within it the bench cannot tell, and says so.
    function string start_sweep(input longint cycle, input longint start_cycle);
      string problem;
      longint reach;
      problem = "";
      if (sweep_active && pending_count > 0) begin
        reach = (cycle > sweep_cycle) ? cycle - sweep_cycle : 0;
        reach += ENTRY_SLACK;
        for (int j = 0; j < HOSTS; j++) begin
          if (!pending[j]) continue;
          if (j + 1 <= reach && problem == "") begin
            if (floating[j]) problem = $sformatf("epoch advanced again while index %0d was open between sweep and update", j);
            else problem = $sformatf("epoch advanced again after the old sweep may have reached index %0d", j);
          end
          if (floating[j]) settle_floating(j);
        end
      end
      pending_count = 0;
      for (int j = 0; j < HOSTS; j++) begin
        pending[j] = hosts[j].valid && hosts[j].epoch != epoch_now;
        floating[j] = 1'b0;
        if (pending[j]) pending_count++;
      end
      sweep_pointer = 0;
      sweep_active = 1'b1;
      sweep_seen_ended = 1'b0;
      sweep_order = order;
      sweep_cycle = start_cycle;
      sweep_settings = copy;
      sweeps_started++;
      if (pending_count > 0 && !copy.report_enable[KIND_EPOCH] && problem == "")
        problem = "epoch advanced with epoch reports disabled, so the sweep cannot be followed";
      return problem;
    endfunction

    // the displacement report of the update at the index stands in its own place
    function void settle_floating(input int index);
      for (int q = 0; q < expected.size(); q++) begin
        if (expected[q].floating_index == index) expected[q].floating_index = -1;
      end
      pending[index] = 1'b0;
      floating[index] = 1'b0;
      pending_count--;
      floating_by_update++;
    endfunction

    // 0 when no sweep runs, 1 when one surely runs, 2 when the bench cannot tell
    function int sweep_state(input longint cycle);
      if (!sweep_active || sweep_seen_ended) return 0;
      if (cycle + ENTRY_SLACK < sweep_cycle + HOSTS) return 1;
      return 2;
    endfunction

    // whether an accepted update, applied next, waits at the head of the input buffer for the sweep to end
    function int wait_outcome(input bit [255:0] update, input longint cycle);
      bit [31:0] hash;
      bit [15:0] epoch;
      bit [15:0] ahead;
      bit far_any;
      bit far_all;
      int state;
      hash = source_hash(update[31:0]);
      if (hash[31:29] != copy.slice || !epoch_valid) return WAIT_NONE;
      epoch = 16'(update[207:160] >> copy.epoch_shift);
      ahead = epoch - epoch_now;
      if (ahead == 16'd0 || ahead >= HALF_RANGE) return WAIT_NONE;
      state = sweep_state(cycle);
      if (state == 0) return WAIT_NONE;
      far_any = 1'b0;
      far_all = 1'b1;
      foreach (base_choices[k]) begin
        if (16'(epoch - base_choices[k]) >= HALF_RANGE) far_any = 1'b1;
        else far_all = 1'b0;
      end
      if (state == 1 && far_all) return WAIT_SURE;
      if (far_any) return WAIT_MAYBE;
      return WAIT_NONE;
    endfunction

    // the sweep base after an advance to the given epoch, from each value it may hold before
    function void follow_base(input bit [15:0] epoch, input int state);
      bit [15:0] choices[$];
      bit [15:0] value;
      bit known;
      if (state != 1) choices.push_back(epoch_now);
      if (state != 0) begin
        foreach (base_choices[k]) begin
          value = (16'(epoch - base_choices[k]) >= HALF_RANGE) ? epoch_now : base_choices[k];
          known = 1'b0;
          foreach (choices[c]) if (choices[c] == value) known = 1'b1;
          if (!known) choices.push_back(value);
        end
      end
      base_choices = choices;
    endfunction

    function void apply_update(inout host_t host, input bit [255:0] update, input bit is_new);
      bit [31:0] destination;
      bit [31:0] hash;
      int register_index;
      bit [3:0] rank;
      bit [3:0] old_rank;
      bit [23:0] now;
      longint interval;
      longint difference;
      longint error;
      longint tolerance;
      longint value;
      bit [7:0] flags;

      destination = update[63:32];
      flags = update[151:144];

      // counters
      value = longint'(host.bytes) + longint'(update[127:96]);
      host.bytes = (value > 64'hFF_FFFF_FFFF) ? 40'hFF_FFFF_FFFF : value[39:0];
      value = longint'(host.packets) + longint'(update[143:128]);
      host.packets = (value > 64'hFF_FFFF) ? 24'hFF_FFFF : value[23:0];
      if (host.updates != 16'hFFFF) host.updates++;
      if (flags[1] && !flags[4] && host.syn != 16'hFFFF) host.syn++;
      if (flags[2] && host.rst != 16'hFFFF) host.rst++;
      if (update[95:80] < 16'd1024 && host.lowport != 16'hFFFF) host.lowport++;

      // sketch
      hash = destination_hash(destination);
      register_index = int'(hash[5:0]);
      rank = sketch_rank(hash);
      old_rank = host.sketch[register_index*4 +: 4];
      if (rank > old_rank) begin
        host.hsum = host.hsum - (24'h1 << (15 - old_rank)) + (24'h1 << (15 - rank));
        if (old_rank == 0) host.zeros--;
        host.sketch[register_index*4 +: 4] = rank;
      end

      // beacon
      now = 24'(update[207:160] >> copy.beacon_shift);
      if (is_new) begin
        host.candidate = destination;
        host.last = now;
        host.mean = 0;
        host.deviation = 0;
        host.streak = 0;
        host.crossed = 1'b0;
      end
      else if (destination != host.candidate) begin
        host.candidate = destination;
        host.last = now;
        host.mean = 0;
        host.deviation = 0;
        host.streak = 0;
      end
      else begin
        interval = longint'(24'(now - host.last));
        if (interval < longint'(copy.beacon_gap)) begin
          host.last = now;
        end
        else if (host.streak == 0) begin
          host.mean = 24'(interval);
          host.deviation = 0;
          host.streak = 1;
          host.last = now;
        end
        else begin
          difference = interval - longint'(host.mean);
          error = (difference < 0) ? -difference : difference;
          tolerance = longint'(host.mean >> copy.tolerance_shift) + longint'(host.deviation);
          if (error <= tolerance) begin
            if (host.streak != 8'd255) host.streak++;
            host.mean = 24'(longint'(host.mean) + (difference >>> 3));
            host.deviation = 24'(longint'(host.deviation) + ((error - longint'(host.deviation)) >>> 3));
          end
          else begin
            host.mean = 24'(interval);
            host.deviation = 0;
            host.streak = 1;
          end
          host.last = now;
        end
      end
      if (host.streak >= copy.streak_threshold) host.crossed = 1'b1;
    endfunction

    // one accepted update, in acceptance order; returns a complaint about the stimulus, or ""
    function string process_update(input bit [255:0] update, input longint cycle);
      int outcome;
      if (held_update.size() == 0) begin
        outcome = wait_outcome(update, cycle);
        if (outcome == WAIT_MAYBE && pending_count > 0)
          return $sformatf("the update accepted at cycle %0d may or may not wait for the sweep, with %0d old hosts left to report",
                           cycle, pending_count);
        if (outcome != WAIT_SURE || pending_count == 0) return apply_accepted(update, cycle);
      end
      held_update.push_back(update);
      held_cycle.push_back(cycle);
      return "";
    endfunction

    // the held updates once the sweep that they wait for has reported every old host
    function string release_held();
      bit [255:0] update;
      longint cycle;
      int outcome;
      string problem;
      problem = "";
      while (held_update.size() > 0 && problem == "") begin
        update = held_update.pop_front();
        cycle = held_cycle.pop_front();
        outcome = wait_outcome(update, cycle);
        if (outcome == WAIT_MAYBE && pending_count > 0) begin
          problem = $sformatf("the update accepted at cycle %0d may or may not wait for the sweep, with %0d old hosts left to report",
                              cycle, pending_count);
        end
        else if (outcome == WAIT_SURE && pending_count > 0) begin
          held_update.push_front(update);
          held_cycle.push_front(cycle);
          break;
        end
        else begin
          problem = apply_accepted(update, cycle);
        end
      end
      return problem;
    endfunction

    function string apply_accepted(input bit [255:0] update, input longint cycle);
      bit [31:0] source;
      bit [31:0] hash;
      bit [15:0] epoch;
      bit [15:0] ahead;
      int index;
      host_t host;
      bit advance;
      bit is_new;
      bit displaced;
      bit may_float;
      bit was_floating;
      bit [4:0] kind;
      bit [2:0] owed;
      bit [255:0] data;
      string problem;
      int outcome;
      int state;
      longint start_cycle;
      longint reach;

      problem = "";
      accepted_all++;
      source = update[31:0];
      hash = source_hash(source);
      if (hash[31:29] != copy.slice) begin
        stat[STAT_MISROUTED]++;
        return "";
      end
      stat[STAT_ACCEPTED]++;
      order++;

      // epoch
      advance = 1'b0;
      epoch = 16'(update[207:160] >> copy.epoch_shift);
      ahead = epoch - epoch_now;
      if (!epoch_valid) begin
        epoch_valid = 1'b1;
        epoch_now = epoch;
        base_choices = '{epoch};
      end
      else if (ahead >= 16'd1 && ahead <= 16'd32767) begin
        // A waiting advance enters once its sweep has ended, and that sweep cannot end sooner than 1,024
        // cycles after its own advance.
        outcome = wait_outcome(update, cycle);
        state = sweep_state(cycle);
        start_cycle = cycle;
        if (outcome != WAIT_NONE) begin
          waits_most++;
          wait_end_bound = ((wait_end_bound > cycle + ENTRY_SLACK) ? wait_end_bound : cycle + ENTRY_SLACK) + WAIT_CYCLES;
        end
        // Before the wait begins the sweep has visited no more indices than cycles have passed, and during it
        // the sweep visits the rest, one a slot.
        if (outcome == WAIT_SURE) begin
          waits_least++;
          reach = ((cycle > sweep_cycle) ? cycle - sweep_cycle : 0) + ENTRY_SLACK;
          if (reach < HOSTS) wait_slots_least += HOSTS - reach;
          if (sweep_cycle + HOSTS > start_cycle) start_cycle = sweep_cycle + HOSTS;
        end
        follow_base(epoch, state);
        epoch_now = epoch;
        advance = 1'b1;
        problem = start_sweep(cycle, start_cycle);
      end

      // allocation, eviction and epoch end
      index = int'(hash[9:0]);
      host = hosts[index];
      is_new = 1'b0;
      displaced = 1'b0;
      was_floating = floating[index];
      may_float = pending[index] && !was_floating && !advance;
      if (!host.valid) begin
        is_new = 1'b1;
      end
      else if (host.address == source && host.epoch == epoch_now) begin
        is_new = 1'b0;
      end
      else begin
        kind = (host.epoch != epoch_now) ? 5'b00010 : 5'b00001;
        if (kind[KIND_EVICT]) stat[STAT_EVICTIONS]++;
        else if (host.address != source) evictions_other_epoch++;
        if ((copy.report_enable & kind) != 0) begin
          data = displacement_report(host, kind, copy);
          displaced = 1'b1;
          if (may_float) begin
            floating[index] = 1'b1;
            floating_data[index] = data;
            push(data, index, cycle);
          end
          else begin
            push(data, -1, cycle);
          end
        end
        is_new = 1'b1;
      end
      if (pending[index] && !was_floating && !(may_float && displaced)) begin
        pending[index] = 1'b0;
        pending_count--;
      end

      if (is_new) begin
        host = '0;
        host.valid = 1'b1;
        host.address = source;
        host.epoch = epoch_now;
        host.hsum = HSUM_EMPTY;
        host.zeros = 8'd64;
      end
      apply_update(host, update, is_new);

      // threshold report after the update
      owed = crossed_kinds(host, copy) & copy.report_enable[4:2] & ~host.reported;
      if (!displaced && owed != 0) begin
        host.reported |= owed;
        push(pack_report({owed, 2'b00}, copy.slice, host), -1, cycle);
      end
      else if (displaced && may_float && owed != 0 && problem == "") begin
        problem = $sformatf("host %08x crossed a threshold on its first update while the sweep and the update at index %0d race",
                            source, index);
      end
      hosts[index] = host;
      return problem;
    endfunction

    function bit [255:0] sweep_candidate(input int index);
      return displacement_report(hosts[index], 5'b00010, sweep_settings);
    endfunction

    // one report taken at the port; returns 1 when the specification allows it here
    function bit take_report(input bit [255:0] report);
      bit [255:0] data;
      if (expected.size() > 0 && expected[0].data == report) begin
        last_taken = expected[0];
        last_from_sweep = 1'b0;
        last_index = expected[0].floating_index;
        if (expected[0].floating_index >= 0) begin
          pending[expected[0].floating_index] = 1'b0;
          floating[expected[0].floating_index] = 1'b0;
          pending_count--;
          floating_by_update++;
        end
        void'(expected.pop_front());
        return 1'b1;
      end
      if (!sweep_active || pending_count == 0) return 1'b0;
      if (expected.size() > 0 && expected[0].order <= sweep_order) return 1'b0;
      for (int j = sweep_pointer; j < HOSTS; j++) begin
        if (!pending[j]) continue;
        if (floating[j]) begin
          if (floating_data[j] == report) begin
            for (int q = 0; q < expected.size(); q++) begin
              if (expected[q].floating_index == j) begin
                last_taken = expected[q];
                expected.delete(q);
                break;
              end
            end
            pending[j] = 1'b0;
            floating[j] = 1'b0;
            pending_count--;
            sweep_pointer = j + 1;
            last_from_sweep = 1'b1;
            last_index = j;
            floating_by_sweep++;
            sweep_reports++;
            return 1'b1;
          end
          continue;
        end
        data = sweep_candidate(j);
        if (data == report) begin
          count_report(data[4:0]);
          hosts[j].valid = 1'b0;
          pending[j] = 1'b0;
          pending_count--;
          sweep_pointer = j + 1;
          last_from_sweep = 1'b1;
          last_index = j;
          last_taken = '0;
          sweep_reports++;
          return 1'b1;
        end
        break;
      end
      return 1'b0;
    endfunction

    function int first_pending();
      for (int j = sweep_pointer; j < HOSTS; j++) begin
        if (pending[j] && !floating[j]) return j;
      end
      return -1;
    endfunction

    function string explain_mismatch(input bit [255:0] report);
      string text;
      int j;
      int index;
      index = index_of(report[39:8]);
      text = $sformatf("\n  taken host is at index %0d, entry there %08x epoch %04x valid %0d, open to the sweep %0d, raced by an update %0d; current epoch %04x, sweep at %0d, %0d open",
                       index, hosts[index].address, hosts[index].epoch, hosts[index].valid, pending[index], floating[index],
                       epoch_now, sweep_pointer, pending_count);
      if (expected.size() > 0)
        text = {text, $sformatf("\n  next expected (update %0d accepted at cycle %0d, raced index %0d, sweep began at update %0d): %s",
                                expected[0].order, expected[0].accept_cycle, expected[0].floating_index, sweep_order,
                                describe_report(expected[0].data))};
      else
        text = {text, "\n  no update report is owed"};
      if (held_update.size() > 0)
        text = {text, $sformatf("\n  %0d updates, the first accepted at cycle %0d, wait for the sweep to report every old host",
                                held_update.size(), held_cycle[0])};
      j = first_pending();
      if (sweep_active && j >= 0)
        text = {text, $sformatf("\n  next sweep report (index %0d): %s", j, describe_report(sweep_candidate(j)))};
      return text;
    endfunction

    // the index of a host in its slice
    function int index_of(input bit [31:0] address);
      bit [31:0] hash;
      hash = source_hash(address);
      return int'(hash[9:0]);
    endfunction
  endclass

endpackage
