// Output stream sink and checker

module stream_sink
  import mtp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] tdata,
  input  logic [1:0]   tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  logic [OUTPUT_LINE_BITS-1:0] expected [MAX_OUTPUT_BEATS];
  int expected_count = 0;
  int next_expected = 0;
  int expected_cluster = -1;
  int beat_in_cluster = 0;
  int accepted_count = 0;
  int total_accepted = 0;
  int cycle = 0;
  string case_name = "";
  bit armed = 0;
  bit need_header = 0;
  bit restart_pending = 0;

  // Next expectation, loaded ahead of a restart
  logic [OUTPUT_LINE_BITS-1:0] staged [MAX_OUTPUT_BEATS];
  int staged_count = 0;
  string staged_name = "";
  bit ready_dropped = 0;

  // Header log of the current expectation, for the figures
  int header_cycle [$];
  int header_units [$];
  int header_level [$];
  bit header_batch_end [$];

  // Times at which the last beat of each cluster, and of each cluster that
  // ends a batch, was taken since the core reset
  realtime cluster_end_times [$];
  realtime batch_end_times [$];

  // Ready patterns
  ready_mode_t ready_mode = READY_ALWAYS;
  int burst_percent = 0;
  int burst_length = 1;
  int long_per_mille = 0;
  int long_length = 0;
  int burst_left = 0;
  bit hold = 0;
  int sweep_phase = 0;
  int sweep_drop_cycle = -1;
  logic [31:0] random_state = 32'h0BAD_F00D;

  // Stream rule state
  bit previous_stalled = 0;
  logic [514:0] previous_beat = '0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;

  initial begin
    tready = 1'b1;
  end

  // Load the expected beats and compare from the first one
  function automatic int expect_case(string name);
    void'(load(name));
    begin_expectation();
    return expected_count;
  endfunction

  function automatic int load(string name);
    string path;
    int count;
    path = {CASE_FOLDER, "/", name, ".out.hex"};
    for (int index = 0; index < MAX_OUTPUT_BEATS; index++) begin
      staged[index] = '1;
    end
    $readmemh(path, staged);
    count = 0;
    while (count < MAX_OUTPUT_BEATS && staged[count] != '1) begin
      count++;
    end
    if (count == 0 || count == MAX_OUTPUT_BEATS) begin
      report_error($sformatf("%s: %0d output beats read", path, count));
    end
    staged_name = name;
    staged_count = count;
    return count;
  endfunction

  function automatic void begin_expectation();
    expected = staged;
    case_name = staged_name;
    expected_count = staged_count;
    armed = 1'b1;
    next_expected = 0;
    expected_cluster = -1;
    beat_in_cluster = 0;
    accepted_count = 0;
    ready_dropped = 0;
    header_cycle.delete();
    header_units.delete();
    header_level.delete();
    header_batch_end.delete();
  endfunction

  function automatic int staged_clusters();
    int clusters;
    clusters = 0;
    for (int index = 0; index < staged_count; index++) begin
      clusters += int'(staged[index][513]);
    end
    return clusters;
  endfunction

  // Restart after a core reset, from the first edge at which the block must
  // be in reset. Beats that leave before that edge still belong to the old
  // expectation. The cluster that the reset cut is dropped: its first beats
  // were compared as they left, the rest never comes, and the first beat
  // after the reset must be a header (m_axis_tuser[0]), which opens the new
  // expectation.
  function automatic void restart(string name);
    void'(load(name));
    restart_pending = 1'b1;
  endfunction

  function automatic void set_ready_random(int percent, int length, int rare_per_mille, int rare_length);
    ready_mode = READY_RANDOM;
    burst_percent = percent;
    burst_length = length;
    long_per_mille = rare_per_mille;
    long_length = rare_length;
  endfunction

  // Drop tready for one cycle at phase 1 to 12 after each of twelve
  // headers in turn, then go on at random
  function automatic void set_ready_sweep(int percent, int length);
    set_ready_random(percent, length, 0, 0);
    ready_mode = READY_PHASE_SWEEP;
    sweep_phase = 0;
  endfunction

  function automatic bit complete();
    return !restart_pending && next_expected == expected_count;
  endfunction

  function automatic string describe(logic [514:0] beat);
    return $sformatf("tuser %0d tlast %0d", beat[514:513], beat[512]);
  endfunction

  // Compare one accepted beat
  function automatic void compare(logic [514:0] beat);
    logic [514:0] wanted;
    int word;
    if (need_header && !beat[513]) begin
      report_error($sformatf("%s: stale beat after reset (%s), no header", case_name, describe(beat)));
    end
    need_header = 1'b0;
    if (next_expected >= expected_count) begin
      report_error($sformatf("%s: extra beat %0d (%s) after the last expected beat", case_name, next_expected, describe(beat)));
      return;
    end
    wanted = expected[next_expected][514:0];
    if (wanted[513]) begin
      expected_cluster++;
      beat_in_cluster = 0;
    end
    if (beat != wanted) begin
      word = 0;
      for (int index = 7; index >= 0; index--) begin
        if (beat[64 * index +: 64] != wanted[64 * index +: 64]) begin
          word = index;
        end
      end
      report_error($sformatf("%s: beat %0d (cluster %0d, beat %0d) differs: got %s, expected %s; bits %0d:%0d got %h expected %h",
                             case_name, next_expected, expected_cluster, beat_in_cluster, describe(beat), describe(wanted),
                             64 * word + 63, 64 * word, beat[64 * word +: 64], wanted[64 * word +: 64]));
    end
    beat_in_cluster++;
    next_expected++;
  endfunction

  // Next value of tready
  function automatic logic next_ready();
    if (hold) begin
      return 1'b0;
    end
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_mode == READY_PHASE_SWEEP) begin
      return cycle + 1 != sweep_drop_cycle;
    end
    if (burst_left > 0) begin
      burst_left--;
      return 1'b0;
    end
    if (long_per_mille > 0 && random_below(random_state, 1000) < long_per_mille) begin
      burst_left = long_length - 1;
      return 1'b0;
    end
    if (burst_percent > 0 && random_below(random_state, 100) < burst_percent) begin
      burst_left = random_below(random_state, burst_length);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check and accept beats
  always @(posedge clk) begin
    logic [514:0] beat;
    cycle++;
    beat = {tuser, tlast, tdata};

    count_reset_edges(rst_n, edges_since_fall, edges_since_rise);
    if (in_reset(edges_since_fall, edges_since_rise)) begin
      cluster_end_times.delete();
      batch_end_times.delete();
    end
    if (restart_pending && in_reset(edges_since_fall, edges_since_rise)) begin
      restart_pending = 1'b0;
      begin_expectation();
      need_header = 1'b1;
    end

    // Hold rule: a stalled beat stays until taken, except across a reset
    if (armed && previous_stalled && edges_since_fall == 0) begin
      if (!tvalid) begin
        report_error($sformatf("%s: m_axis_tvalid fell before beat %0d was taken", case_name, next_expected));
      end else if (beat != previous_beat) begin
        report_error($sformatf("%s: beat %0d changed while stalled", case_name, next_expected));
      end
    end
    previous_stalled = tvalid && !tready;
    previous_beat = beat;

    // Note every cluster that leaves, as the block counts it
    if (tvalid && tready && tlast) begin
      cluster_end_times.push_back($realtime);
      if (tuser[1]) begin
        batch_end_times.push_back($realtime);
      end
    end

    // Judge nothing before the first case, while the initial reset acts
    if (armed && tvalid && tready) begin
      if (tuser[0]) begin
        header_cycle.push_back(cycle);
        header_units.push_back(int'(tdata[276:272]));
        header_level.push_back(int'(tdata[294:292]));
        header_batch_end.push_back(tuser[1]);
        if (ready_mode == READY_PHASE_SWEEP) begin
          if (sweep_phase >= 1 && sweep_phase <= 12) begin
            sweep_drop_cycle = cycle + sweep_phase;
          end
          if (sweep_phase == 13) begin
            report("one-cycle drops of m_axis_tready at phases 1 to 12 done, random back-pressure follows");
            ready_mode = READY_RANDOM;
          end
          sweep_phase++;
        end
      end
      compare(beat);
      accepted_count++;
      total_accepted++;
    end

    if (!tready && expected_count > 0) begin
      ready_dropped = 1'b1;
    end
    tready <= next_ready();
  end

  // Figures over the header log. For each batch that sent clusters,
  // level_small tells whether all its units are of level 2 or less and
  // saturated whether the source sent it without gaps. Only saturated
  // batches count, and a stretch never spans a level load.
  function automatic void figures(bit level_small [$], bit saturated [$],
                                  output real level3_worst, output real pair_worst);
    int batch_of [$];
    int batch;
    int first;
    int last;
    int pairs;
    real value;
    level3_worst = -1.0;
    pair_worst = -1.0;

    // Number the batches
    batch = 0;
    foreach (header_cycle[index]) begin
      batch_of.push_back(batch);
      if (header_batch_end[index]) begin
        batch++;
      end
    end
    if (batch != level_small.size() || header_cycle.size() > 0 && !header_batch_end[header_cycle.size() - 1]) begin
      report_error($sformatf("%s: %0d batches ended on the output, %0d expected", case_name, batch, level_small.size()));
      return;
    end

    // Level-3 stretches
    first = 0;
    while (first < header_cycle.size()) begin
      if (!is_level3(first) || !saturated[batch_of[first]]) begin
        first++;
        continue;
      end
      last = first;
      while (!header_batch_end[last] && last + 1 < header_cycle.size() && is_level3(last + 1)) begin
        last++;
      end
      if (last - first >= 2) begin
        value = real'(header_cycle[last] - header_cycle[first + 1]) / real'(last - first - 1);
        report($sformatf("level-3 stretch: clusters %0d to %0d, %0.3f cycles per block", first, last, value));
        if (value > level3_worst) begin
          level3_worst = value;
        end
      end
      first = last + 1;
    end

    // Long and short clusters in turn
    first = 0;
    while (first < header_cycle.size()) begin
      if (!is_level3(first) || !saturated[batch_of[first]]) begin
        first++;
        continue;
      end
      last = first;
      while (last + 2 < header_cycle.size() && !header_batch_end[last] && !header_batch_end[last + 1]
             && is_level1(last + 1) && is_level3(last + 2)) begin
        last += 2;
      end
      pairs = (last - first) / 2 - 1;
      if (pairs >= 2) begin
        value = real'(header_cycle[last] - header_cycle[first + 2]) / real'(pairs);
        report($sformatf("level-3 and level-1 clusters in turn: clusters %0d to %0d, %0.3f cycles per pair",
                         first, last, value));
        if (value > pair_worst) begin
          pair_worst = value;
        end
      end
      first = last + 1;
    end
  endfunction

  function automatic bit is_level3(int cluster);
    return header_units[cluster] == 1 && header_level[cluster] == 3;
  endfunction

  function automatic bit is_level1(int cluster);
    return header_units[cluster] == 1 && header_level[cluster] == 1;
  endfunction

endmodule
