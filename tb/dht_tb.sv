// Top-level testbench

module dht_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int ShownErrors = 10;
  localparam int ShownDrops = 3;
  localparam int InitialResetCycles = 12;
  localparam int ResetGraceCycles = 2;
  localparam int ReadyTimeout = 200;
  localparam int DrainCycles = 2000;
  localparam int QuietCycles = 200;
  localparam int WatchdogCycles = 20000;
  localparam int TriggerBound = 27;
  localparam int ReadoutBound = 15;

  localparam int StimHit = 0;
  localparam int StimCommand = 1;
  localparam int StimReadoutReady = 2;
  localparam int StimTriggerReady = 3;
  localparam int StimLinkReset = 4;
  localparam int StimCoreReset = 5;
  localparam int StimEnd = 6;

  localparam int PhaseReset = 0;
  localparam int PhaseWait = 1;
  localparam int PhaseRun = 2;
  localparam int PhaseDrain = 3;
  localparam int PhaseQuiet = 4;
  localparam int PhaseDone = 5;

  // Design ports
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic [3:0]  hit_valid = '0;
  logic [31:0] hit_data [4];
  wire  [3:0]  hit_ready;
  logic        cmd_valid = 1'b0;
  logic [15:0] cmd_data = '0;
  wire         cmd_ready;
  wire         ro_valid;
  logic        ro_ready = 1'b1;
  wire  [31:0] ro_data;
  wire         trg_valid;
  logic        trg_ready = 1'b1;
  wire  [31:0] trg_data;
  wire  [7:0]  scan_out;

  dht_top dut (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit_ready[0]),
    .hit0_data  (hit_data[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit_ready[1]),
    .hit1_data  (hit_data[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_ready (hit_ready[2]),
    .hit2_data  (hit_data[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_ready (hit_ready[3]),
    .hit3_data  (hit_data[3]),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready),
    .ro_data    (ro_data),
    .trg_valid  (trg_valid),
    .trg_ready  (trg_ready),
    .trg_data   (trg_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  real   core_period;
  real   link_period;
  real   core_start;
  real   link_start;
  real   drive_delay;
  real   sample_lead;
  real   release_skew;
  bit    release_skewed = 1'b0;
  bit    trigger_ready_held = 1'b0;

  // Stimulus
  int          stim_kind [$];
  int          stim_cycle [$];
  int          stim_arg [$];
  logic [31:0] stim_value [$];
  int          stim_pos = 0;
  longint      stim_cycles = 0;

  // Expected trigger entries
  int          entry_epoch [$];
  int          entry_close [$];
  bit          entry_optional [$];
  int          entry_first [$];
  int          entry_size [$];
  logic [31:0] expected_candidate [$];

  // Expected readout frames
  int          frame_epoch [$];
  int          frame_accept [$];
  int          frame_alt_first [$];
  int          frame_alt_count [$];
  int          alt_first [$];
  int          alt_size [$];
  logic [31:0] word_data [$];
  logic [31:0] word_mask [$];

  // Run state
  int     error_count = 0;
  int     phase = PhaseReset;
  int     epoch = -1;
  longint epoch_base [$];
  longint core_index = 0;
  longint link_index = 0;
  longint wait_start = 0;
  longint drain_start = 0;
  longint quiet_start = 0;
  longint watchdog_limit = 0;
  longint core_release = -1;
  longint link_release = -1;
  int     reset_count = 0;
  bit     core_checks_on = 1'b0;
  bit     link_checks_on = 1'b0;

  // Reset releases moved off the drive instant
  bit     core_release_late = 1'b0;
  bit     link_release_late = 1'b0;
  real    core_release_time = -1.0;
  real    link_release_time = -1.0;
  event   core_release_due;
  event   link_release_due;
  int     skewed_releases = 0;

  // Trigger receive state
  int     entry_pos = 0;
  int     candidate_pos = 0;
  int     entry_resets = 0;
  bit     entry_in_reset = 1'b0;
  int     entries_received = 0;
  int     entries_dropped = 0;
  int     candidates_received = 0;
  int     trigger_latency_max = -1;
  real    link_edge_time = -1.0;
  longint link_edges_at_core_fall = 0;
  bit     link_stop_expected = 1'b0;
  real    ready_change_time [$];
  bit     ready_change_level [$];
  bit     mid_taken = 1'b0;
  logic   mid_valid;
  logic [31:0] mid_data;
  bit     link_reset_seen = 1'b0;
  bit     trigger_stalled = 1'b0;
  logic [31:0] trigger_stalled_data;
  bit     core_reset_seen_link = 1'b0;

  // Readout receive state
  int          frame_pos = 0;
  logic [31:0] frame_words [$];
  int          frame_length = 0;
  int          header_cycle = 0;
  int          header_epoch = 0;
  int          readout_latency_max = -1;
  bit          readout_stalled = 1'b0;
  logic [31:0] readout_stalled_data;
  logic [31:0] readout_last_data = '0;

  // Hit rate window
  longint hits_transferred [4];
  longint hits_at_start [4];
  longint hits_at_end [4];
  longint all_offered_first = -1;
  longint all_offered_last = -1;

  function automatic void report_error(string text);
    if (phase == PhaseDone)
      return;
    error_count++;
    if (error_count <= ShownErrors)
      $display("error: %s", text);
    else if (error_count == ShownErrors + 1)
      $display("error: further errors are counted and not shown");
  endfunction

  function automatic real core_edge(longint index);
    return core_start + index * core_period;
  endfunction

  function automatic real link_edge(longint index);
    return link_start + index * link_period;
  endfunction

  function automatic string where_core(longint index);
    if (epoch < 0)
      return $sformatf("cycle %0d before epoch 0", index);
    return $sformatf("epoch %0d cycle %0d", epoch, index - epoch_base[epoch]);
  endfunction

  // Signed distance in ps from the nearest edge of a clock
  function automatic real edge_gap_ps(real at, real first_edge, real period);
    real index = $floor((at - first_edge) / period + 0.5);
    return (at - (first_edge + index * period)) * 1000.0;
  endfunction

  function automatic string edge_gaps(real at);
    return $sformatf("%0.1f ps from clk_core, %0.1f ps from clk_link", edge_gap_ps(at, core_start, core_period),
                     edge_gap_ps(at, link_start, link_period));
  endfunction

  // Place a release at the skew from the first edge of its own clock that lies after now
  function automatic real skewed_release(real first_edge, real period);
    longint index = longint'($floor(($realtime - release_skew - first_edge) / period)) + 1;
    return first_edge + index * period + release_skew;
  endfunction

  // ---------------------------------------------------------------- files

  function automatic bit is_blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return (line[i] == "#");
    return 1'b1;
  endfunction

  function automatic bit read_stimulus(string path);
    int          fd;
    string       line;
    string       tag;
    int          items;
    int          line_number = 0;
    int          cycle;
    int          arg;
    logic [31:0] value;
    int          last_cycle = 0;
    bit          ended = 1'b0;
    int          kind;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (is_blank(line))
        continue;
      items = $sscanf(line, "%s %d", tag, cycle);
      arg = 0;
      value = '0;

      // Decode one line
      if (tag == "H") begin
        kind = StimHit;
        items = $sscanf(line, "%s %d %d %h", tag, cycle, arg, value) - 4;
        if (arg < 0 || arg > 3)
          items = -1;
      end else if (tag == "C") begin
        kind = StimCommand;
        items = $sscanf(line, "%s %d %h", tag, cycle, value) - 3;
      end else if (tag == "O" || tag == "T") begin
        kind = (tag == "O") ? StimReadoutReady : StimTriggerReady;
        items = $sscanf(line, "%s %d %d", tag, cycle, arg) - 3;
        if (arg < 0 || arg > 1)
          items = -1;
      end else if (tag == "RL" || tag == "RC") begin
        kind = (tag == "RL") ? StimLinkReset : StimCoreReset;
        items = $sscanf(line, "%s %d %d", tag, cycle, arg) - 3;
        if (arg < 6)
          items = -1;
      end else if (tag == "END") begin
        kind = StimEnd;
        items = $sscanf(line, "%s %d", tag, cycle) - 2;
      end else begin
        items = -1;
      end

      // Reject malformed or unordered lines
      if (items != 0 || ended || cycle < last_cycle) begin
        report_error($sformatf("%s line %0d is not a valid stimulus line: %s", path, line_number, line));
        $fclose(fd);
        return 1'b0;
      end

      stim_kind.push_back(kind);
      stim_cycle.push_back(cycle);
      stim_arg.push_back(arg);
      stim_value.push_back(value);
      last_cycle = cycle;

      // Count cycles for the watchdog
      if (kind == StimCoreReset) begin
        stim_cycles += cycle + arg + ReadyTimeout;
        last_cycle = 0;
      end
      if (kind == StimEnd) begin
        stim_cycles += cycle;
        ended = 1'b1;
      end
    end
    $fclose(fd);

    if (!ended) begin
      report_error($sformatf("%s has no END line", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_expected(string path);
    int          fd;
    string       line;
    string       tag;
    string       field;
    int          items;
    int          line_number = 0;
    int          epoch_number;
    int          optional;
    logic [31:0] data;
    logic [31:0] mask;
    bit          in_entry = 1'b0;
    bit          in_frame = 1'b0;
    bit          bad;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      return 1'b0;
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (is_blank(line))
        continue;
      void'($sscanf(line, "%s", tag));
      bad = 1'b0;

      // Decode one line
      if (tag == "ENTRY" && !in_entry && !in_frame) begin
        items = $sscanf(line, "%s %d %s %d", tag, epoch_number, field, optional);
        bad = (items != 4) || (optional > 1) || (optional < 0);
        entry_epoch.push_back(epoch_number);
        entry_close.push_back((field == "-") ? -1 : field.atoi());
        entry_optional.push_back(optional[0]);
        entry_first.push_back(expected_candidate.size());
        entry_size.push_back(0);
        in_entry = 1'b1;
      end else if (tag == "TRG" && in_entry) begin
        bad = ($sscanf(line, "%s %h", tag, data) != 2);
        expected_candidate.push_back(data);
        entry_size[entry_size.size() - 1]++;
      end else if (tag == "ENDENTRY" && in_entry) begin
        bad = (entry_size[entry_size.size() - 1] == 0) || (entry_size[entry_size.size() - 1] > 4);
        in_entry = 1'b0;
      end else if (tag == "FRAME" && !in_entry && !in_frame) begin
        items = $sscanf(line, "%s %d %s", tag, epoch_number, field);
        bad = (items != 3);
        frame_epoch.push_back(epoch_number);
        frame_accept.push_back((field == "-") ? -1 : field.atoi());
        frame_alt_first.push_back(alt_first.size());
        frame_alt_count.push_back(1);
        alt_first.push_back(word_data.size());
        alt_size.push_back(0);
        in_frame = 1'b1;
      end else if (tag == "W" && in_frame) begin
        bad = ($sscanf(line, "%s %h %h", tag, data, mask) != 3);
        word_data.push_back(data);
        word_mask.push_back(mask);
        alt_size[alt_size.size() - 1]++;
      end else if (tag == "ALT" && in_frame) begin
        frame_alt_count[frame_alt_count.size() - 1]++;
        alt_first.push_back(word_data.size());
        alt_size.push_back(0);
      end else if (tag == "ENDFRAME" && in_frame) begin
        foreach (alt_size[i])
          if (i >= frame_alt_first[frame_alt_first.size() - 1] && alt_size[i] < 3)
            bad = 1'b1;
        in_frame = 1'b0;
      end else begin
        bad = 1'b1;
      end

      if (bad) begin
        report_error($sformatf("%s line %0d is not a valid expected line: %s", path, line_number, line));
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);

    if (in_entry || in_frame) begin
      report_error($sformatf("%s ends inside an ENTRY or FRAME block", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- trigger stream

  function automatic void finish_entry(real edge_time);
    real close_time;
    int  latency;

    // Measure from the close edge of the crossing
    if (entry_close[entry_pos] >= 0) begin
      if (entry_epoch[entry_pos] > epoch) begin
        report_error($sformatf("trigger entry %0d of epoch %0d arrived in epoch %0d", entry_pos,
                               entry_epoch[entry_pos], epoch));
      end else begin
        close_time = core_edge(epoch_base[entry_epoch[entry_pos]] + entry_close[entry_pos] + 1);
        latency = int'($ceil((edge_time - close_time) / core_period - 1.0e-9));
        if (latency > trigger_latency_max)
          trigger_latency_max = latency;
      end
    end

    entries_received++;
    entry_pos++;
    candidate_pos = 0;
  endfunction

  // An entry may be cut short by a reset during it, or begun while the link side stops
  function automatic bit entry_cut_short();
    return entry_in_reset || entry_resets != reset_count;
  endfunction

  function automatic void receive_candidate(logic [31:0] data, real edge_time);
    logic [31:0] expected;

    candidates_received++;
    forever begin
      if (entry_pos >= entry_epoch.size()) begin
        report_error($sformatf("trigger candidate %08h at %0.3f ns is beyond the expected list", data, edge_time));
        return;
      end
      expected = expected_candidate[entry_first[entry_pos] + candidate_pos];

      // Match the next candidate in order
      if (data === expected) begin
        if (candidate_pos == 0) begin
          entry_resets = reset_count;
          entry_in_reset = !rst_core_n;
        end
        candidate_pos++;
        break;
      end

      // Skip an optional entry that was dropped or cut short by a reset
      if (entry_optional[entry_pos] && (candidate_pos == 0 || entry_cut_short())) begin
        if (entries_dropped < ShownDrops && candidate_pos == 0)
          $display("optional trigger entry %0d dropped, at %0.3f ns", entry_pos, edge_time);
        if (entries_dropped < ShownDrops && candidate_pos != 0)
          $display("optional trigger entry %0d cut short after %0d candidates, at %0.3f ns", entry_pos, candidate_pos,
                   edge_time);
        entries_dropped++;
        entry_pos++;
        candidate_pos = 0;
        continue;
      end

      report_error($sformatf("trigger entry %0d candidate %0d at %0.3f ns: got %08h, expected %08h",
                             entry_pos, candidate_pos, edge_time, data, expected));
      if (candidate_pos == 0) begin
        entry_resets = reset_count;
        entry_in_reset = !rst_core_n;
      end
      candidate_pos++;
      break;
    end

    if (candidate_pos == entry_size[entry_pos])
      finish_entry(edge_time);
  endfunction

  function automatic bit trigger_complete();
    if (candidate_pos != 0)
      return 1'b0;
    for (int i = entry_pos; i < entry_epoch.size(); i++)
      if (!entry_optional[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- readout stream

  function automatic bit frame_matches(int alt);
    if (alt_size[alt] != frame_words.size())
      return 1'b0;
    foreach (frame_words[i])
      if (((frame_words[i] ^ word_data[alt_first[alt] + i]) & word_mask[alt_first[alt] + i]) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_frame();
    bit    matched = 1'b0;
    int          first;
    int          last;
    string       note = "";
    logic [31:0] trailer0 = frame_words[frame_words.size() - 2];
    logic [31:0] trailer1 = frame_words[frame_words.size() - 1];

    if (trailer1[31:29] != 3'b111 || trailer0[31:29] != 3'b110)
      report_error($sformatf("frame with header %08h in epoch %0d cycle %0d does not end in trailers 0 and 1",
                             frame_words[0], header_epoch, header_cycle));

    if (frame_pos >= frame_epoch.size()) begin
      report_error($sformatf("frame with header %08h in epoch %0d cycle %0d is beyond the expected list",
                             frame_words[0], header_epoch, header_cycle));
      return;
    end

    // Compare against every alternative
    first = frame_alt_first[frame_pos];
    last = first + frame_alt_count[frame_pos] - 1;
    for (int alt = first; alt <= last; alt++)
      if (frame_matches(alt))
        matched = 1'b1;

    if (!matched) begin
      if (last > first)
        note = " (first alternative)";
      if (alt_size[first] != frame_words.size()) begin
        report_error($sformatf("frame %0d in epoch %0d cycle %0d has %0d words, expected %0d%s (header %08h, expected %08h)",
                               frame_pos, header_epoch, header_cycle, frame_words.size(), alt_size[first], note,
                               frame_words[0], word_data[alt_first[first]]));
      end else begin
        foreach (frame_words[i])
          if (((frame_words[i] ^ word_data[alt_first[first] + i]) & word_mask[alt_first[first] + i]) != 0) begin
            report_error($sformatf("frame %0d in epoch %0d cycle %0d word %0d: got %08h, expected %08h mask %08h%s",
                                   frame_pos, header_epoch, header_cycle, i, frame_words[i],
                                   word_data[alt_first[first] + i], word_mask[alt_first[first] + i], note));
            break;
          end
      end
    end

    if (frame_epoch[frame_pos] != header_epoch)
      report_error($sformatf("frame %0d of epoch %0d arrived in epoch %0d", frame_pos, frame_epoch[frame_pos],
                             header_epoch));

    // Measure from the accept
    if (frame_accept[frame_pos] >= 0 && header_cycle - frame_accept[frame_pos] > readout_latency_max)
      readout_latency_max = header_cycle - frame_accept[frame_pos];

    frame_pos++;
  endfunction

  function automatic void receive_readout(logic [31:0] word);
    int cycle = int'(core_index - 1 - epoch_base[epoch]);

    // Start a frame on a header
    if (frame_words.size() == 0) begin
      if (word[31:30] != 2'b10) begin
        report_error($sformatf("readout word %08h in epoch %0d cycle %0d is outside a frame", word, epoch, cycle));
        return;
      end
      frame_length = 3;
      for (int p = 0; p < 4; p++)
        frame_length += word[3 * p +: 3];
      header_cycle = cycle;
      header_epoch = epoch;
    end

    // Hit words can look like a header or trailer, so the header counts delimit the frame
    frame_words.push_back(word);
    if (frame_words.size() == frame_length) begin
      check_frame();
      frame_words.delete();
    end
  endfunction

  // ---------------------------------------------------------------- core side

  function automatic void sample_core();
    bit in_epoch = (phase == PhaseRun || phase == PhaseDrain || phase == PhaseQuiet);

    if (!core_checks_on || phase == PhaseDone)
      return;

    // Check ready and valid levels
    if (!in_epoch) begin
      if (hit_ready !== 4'b0000 || cmd_ready !== 1'b0)
        report_error($sformatf("hit_ready %b cmd_ready %b before cycle 0 at %0.3f ns", hit_ready, cmd_ready,
                               $realtime));
      if (ro_valid !== 1'b0)
        report_error($sformatf("ro_valid is %b in core reset at %0.3f ns", ro_valid, $realtime));
    end else begin
      if (hit_ready !== 4'b1111 || cmd_ready !== 1'b1)
        report_error($sformatf("hit_ready %b cmd_ready %b in %s", hit_ready, cmd_ready, where_core(core_index - 1)));
      if ($isunknown(ro_valid) || (ro_valid && $isunknown(ro_data)))
        report_error($sformatf("ro_valid %b ro_data %h unknown in %s", ro_valid, ro_data, where_core(core_index - 1)));
    end

    // Keep the last transferred word while idle
    if (ro_valid === 1'b0 && ro_data !== readout_last_data)
      report_error($sformatf("ro_data changed from %08h to %08h while ro_valid was low, %s", readout_last_data,
                             ro_data, in_epoch ? where_core(core_index - 1) : $sformatf("at %0.3f ns", $realtime)));

    if (!in_epoch)
      return;

    // Count hits for the rate figure
    if (&hit_valid && all_offered_first < 0) begin
      all_offered_first = core_index - 1;
      for (int k = 0; k < 4; k++)
        hits_at_start[k] = hits_transferred[k];
    end
    for (int k = 0; k < 4; k++)
      if (hit_valid[k] && hit_ready[k])
        hits_transferred[k]++;
    if (&hit_valid) begin
      all_offered_last = core_index - 1;
      for (int k = 0; k < 4; k++)
        hits_at_end[k] = hits_transferred[k];
    end

    // Hold the word while stalled
    if (readout_stalled && (ro_valid !== 1'b1 || ro_data !== readout_stalled_data))
      report_error($sformatf("ro_valid %b ro_data %08h changed from %08h while ro_ready was low, %s", ro_valid,
                             ro_data, readout_stalled_data, where_core(core_index - 1)));
    readout_stalled = ro_valid && !ro_ready;
    readout_stalled_data = ro_data;

    if (ro_valid && ro_ready) begin
      readout_last_data = ro_data;
      receive_readout(ro_data);
    end
  endfunction

  function automatic void apply_stimulus(int cycle);
    int          arg;
    logic [31:0] value;

    while (stim_pos < stim_kind.size() && stim_cycle[stim_pos] == cycle) begin
      arg = stim_arg[stim_pos];
      value = stim_value[stim_pos];
      case (stim_kind[stim_pos])
        StimHit: begin
          hit_valid[arg] = 1'b1;
          hit_data[arg] = value;
        end
        StimCommand: begin
          cmd_valid = 1'b1;
          cmd_data = value[15:0];
        end
        StimReadoutReady: begin
          ro_ready = arg[0];
        end
        StimTriggerReady: begin
          if (!trigger_ready_held) begin
            ready_change_time.push_back(core_edge(core_index));
            ready_change_level.push_back(arg[0]);
          end
        end
        StimLinkReset: begin
          rst_link_n = 1'b0;
          link_release = core_index + arg;
          link_release_late = release_skewed;
          reset_count++;
          $display("link reset for %0d cycles from %s, asserted %s", arg, where_core(core_index),
                   edge_gaps($realtime));
        end
        StimCoreReset: begin
          rst_core_n = 1'b0;
          core_release = core_index + arg;
          core_release_late = release_skewed;
          reset_count++;
          phase = PhaseReset;
          link_stop_expected = 1'b1;
          link_edges_at_core_fall = link_index;
          hit_valid = '0;
          cmd_valid = 1'b0;
          readout_stalled = 1'b0;
          readout_last_data = '0;
          if (frame_words.size() != 0)
            report_error($sformatf("frame with header %08h was cut short by the core reset", frame_words[0]));
          frame_words.delete();
          $display("core reset for %0d cycles from %s, asserted %s, trg_valid %b", arg, where_core(core_index),
                   edge_gaps($realtime), trg_valid);
          stim_pos++;
          return;
        end
        StimEnd: begin
          phase = PhaseDrain;
          drain_start = core_index;
          $display("stimulus done at %s, draining", where_core(core_index));
          stim_pos++;
          return;
        end
        default: ;
      endcase
      stim_pos++;
    end
  endfunction

  function automatic void drive_core();
    hit_valid = '0;
    cmd_valid = 1'b0;

    // Judge the outputs once the asserted resets have acted
    if (core_index == ResetGraceCycles) begin
      core_checks_on = 1'b1;
      link_checks_on = 1'b1;
    end

    // Release the resets
    if (core_index == link_release && link_release_late) begin
      link_release_time = skewed_release(link_start, link_period);
      link_release_late = 1'b0;
      ->link_release_due;
    end else if (core_index == link_release) begin
      rst_link_n = 1'b1;
    end
    if (core_index == core_release) begin
      if (core_release_late) begin
        core_release_time = skewed_release(core_start, core_period);
        core_release_late = 1'b0;
        ->core_release_due;
      end else begin
        rst_core_n = 1'b1;
      end
      phase = PhaseWait;
      wait_start = core_index;
    end

    // Find cycle 0 of the epoch
    if (phase == PhaseWait) begin
      if (cmd_ready === 1'b1) begin
        epoch++;
        epoch_base.push_back(core_index);
        phase = PhaseRun;
        link_stop_expected = 1'b0;
        $display("epoch %0d starts at %0.3f ns", epoch, $realtime);
      end else if (core_index - wait_start > ReadyTimeout) begin
        report_error($sformatf("cmd_ready did not rise within %0d cycles of the core reset release", ReadyTimeout));
        finish_run();
      end
    end

    if (phase == PhaseRun)
      apply_stimulus(int'(core_index - epoch_base[epoch]));

    // Wait for the expected outputs, then for silence
    if (phase == PhaseDrain) begin
      if (trigger_complete() && frame_pos == frame_epoch.size() && frame_words.size() == 0) begin
        phase = PhaseQuiet;
        quiet_start = core_index;
        $display("all expected outputs arrived after %0d drain cycles", core_index - drain_start);
      end else if (core_index - drain_start >= DrainCycles) begin
        phase = PhaseQuiet;
        quiet_start = core_index;
        $display("drain limit of %0d cycles reached", DrainCycles);
      end
    end
    if (phase == PhaseQuiet && core_index - quiet_start >= QuietCycles)
      finish_run();

    if (core_index > watchdog_limit) begin
      report_error($sformatf("watchdog: no verdict after %0d cycles", watchdog_limit));
      finish_run();
    end
  endfunction

  // ---------------------------------------------------------------- link side

  function automatic void check_link_levels(string moment);
    if (!link_checks_on || phase == PhaseDone)
      return;

    if (!rst_link_n && trg_valid !== 1'b0)
      report_error($sformatf("trg_valid is %b in link reset at %0.3f ns", trg_valid, $realtime));

    // Stop within four link cycles of a core reset
    if (link_stop_expected && link_index - link_edges_at_core_fall >= 4 && trg_valid !== 1'b0)
      report_error($sformatf("trg_valid still high %0d clk_link edges after the core reset, %s at %0.3f ns",
                             link_index - link_edges_at_core_fall, moment, $realtime));

    if (rst_link_n && ($isunknown(trg_valid) || (trg_valid && $isunknown(trg_data))))
      report_error($sformatf("trg_valid %b trg_data %h unknown at %0.3f ns", trg_valid, trg_data, $realtime));
  endfunction

  function automatic void sample_link_before_edge();
    check_link_levels("before the edge");
    if (!link_checks_on)
      return;

    // Compare with the mid-cycle sample
    if (mid_taken && rst_link_n && !link_reset_seen && (trg_valid !== mid_valid || trg_data !== mid_data))
      report_error($sformatf("trg_valid/trg_data changed from %b/%08h to %b/%08h within the clk_link cycle before %0.3f ns",
                             mid_valid, mid_data, trg_valid, trg_data, link_edge(link_index)));

    // Hold the candidate while stalled
    if (trigger_stalled && rst_link_n && !link_reset_seen && !core_reset_seen_link &&
        (trg_valid !== 1'b1 || trg_data !== trigger_stalled_data))
      report_error($sformatf("trg_valid/trg_data %b/%08h changed from %08h while trg_ready was low, before %0.3f ns",
                             trg_valid, trg_data, trigger_stalled_data, link_edge(link_index)));
    trigger_stalled = trg_valid && !trg_ready;
    trigger_stalled_data = trg_data;
    link_reset_seen = !rst_link_n;
    core_reset_seen_link = !rst_core_n;

    if (trg_valid && trg_ready && rst_link_n)
      receive_candidate(trg_data, link_edge(link_index));
  endfunction

  function automatic void sample_link_mid();
    check_link_levels("mid-cycle");
    mid_taken = 1'b1;
    mid_valid = trg_valid;
    mid_data = trg_data;
    if (!rst_link_n)
      link_reset_seen = 1'b1;
    if (!rst_core_n)
      core_reset_seen_link = 1'b1;
  endfunction

  // Take trg_ready from the first clk_link edge after the start of the core cycle
  function automatic void apply_trigger_ready();
    while (ready_change_time.size() != 0 && ready_change_time[0] < link_edge_time) begin
      trg_ready = ready_change_level.pop_front();
      void'(ready_change_time.pop_front());
    end
  endfunction

  // Flag any change of the trigger outputs away from a clk_link edge
  always @(trg_valid or trg_data) begin
    if (link_checks_on && rst_link_n && $realtime != link_edge_time)
      report_error($sformatf("trg_valid/trg_data changed to %b/%08h at %0.3f ns, away from a clk_link edge", trg_valid,
                             trg_data, $realtime));
  end

  // ---------------------------------------------------------------- reset releases

  always @(core_release_due) begin
    #(core_release_time - $realtime);
    rst_core_n = 1'b1;
    skewed_releases++;
    $display("core reset released at %0.3f ns, %s", $realtime, edge_gaps($realtime));
  end

  always @(link_release_due) begin
    #(link_release_time - $realtime);
    rst_link_n = 1'b1;
    skewed_releases++;
    $display("link reset released at %0.3f ns, %s", $realtime, edge_gaps($realtime));
  end

  // ---------------------------------------------------------------- clocks

  // Every edge is placed from its absolute time so that the two clocks never drift apart.
  // Outputs are sampled just before each edge and inputs are driven after it.
  task automatic run_core_clock();
    forever begin
      #(core_edge(core_index) - sample_lead - $realtime);
      if (core_index > 0)
        sample_core();
      #(sample_lead);
      clk_core = 1'b1;
      #(drive_delay);
      drive_core();
      #(core_edge(core_index) + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      core_index++;
    end
  endtask

  task automatic run_link_clock();
    forever begin
      #(link_edge(link_index) - sample_lead - $realtime);
      sample_link_before_edge();
      #(sample_lead);
      clk_link = 1'b1;
      link_edge_time = $realtime;
      link_index++;
      #(link_period / 4.0);
      apply_trigger_ready();
      #(link_edge_time + link_period / 2.0 - sample_lead - $realtime);
      sample_link_mid();
      #(sample_lead);
      clk_link = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- verdict

  function automatic void finish_run();
    real hit_rate;
    real stream_rate;

    if (phase == PhaseDone)
      return;

    // Report what never arrived
    if (release_skewed && skewed_releases == 0)
      report_error("+release_skew_ps was given, but no reset of the case was released");
    if (frame_words.size() != 0)
      report_error($sformatf("frame with header %08h is incomplete at the end", frame_words[0]));
    if (candidate_pos != 0 && !(entry_optional[entry_pos] && entry_cut_short()))
      report_error($sformatf("trigger entry %0d is incomplete at the end (%0d of %0d candidates)", entry_pos,
                             candidate_pos, entry_size[entry_pos]));
    for (int i = entry_pos + (candidate_pos != 0); i < entry_epoch.size(); i++)
      if (!entry_optional[i]) begin
        report_error($sformatf("trigger entry %0d (epoch %0d, first candidate %08h) never arrived", i, entry_epoch[i],
                               expected_candidate[entry_first[i]]));
        break;
      end
    if (frame_pos < frame_epoch.size())
      report_error($sformatf("%0d of %0d frames never arrived, the first is frame %0d with header %08h",
                             frame_epoch.size() - frame_pos, frame_epoch.size(), frame_pos,
                             word_data[alt_first[frame_alt_first[frame_pos]]]));

    $display("trigger: %0d candidates, %0d of %0d entries received, %0d optional entries dropped",
             candidates_received, entries_received, entry_epoch.size(), entries_dropped);
    $display("readout: %0d of %0d frames received", frame_pos, frame_epoch.size());

    // Print the figures of this run
    if (test_name == "workload") begin
      if (all_offered_first < 0) begin
        report_error("no cycle offered a hit on all four streams, so the hit rate cannot be measured");
      end else begin
        hit_rate = 100.0;
        for (int k = 0; k < 4; k++) begin
          stream_rate = 100.0 * (hits_at_end[k] - hits_at_start[k]) / (all_offered_last - all_offered_first + 1);
          if (stream_rate < hit_rate)
            hit_rate = stream_rate;
        end
        $display("FIGURE hit_rate_pct %0.1f", hit_rate);
      end
    end
    if (test_name == "latency") begin
      if (trigger_latency_max < 0 || readout_latency_max < 0)
        report_error("the latency run measured no trigger entry or no frame");
      if (trigger_latency_max >= 0)
        $display("FIGURE trigger_latency_cycles %0d", trigger_latency_max);
      if (readout_latency_max >= 0)
        $display("FIGURE readout_latency_cycles %0d", readout_latency_max);
      if (trigger_latency_max > TriggerBound)
        report_error($sformatf("trigger latency %0d exceeds %0d cycles", trigger_latency_max, TriggerBound));
      if (readout_latency_max > ReadoutBound)
        report_error($sformatf("readout latency %0d exceeds %0d cycles", readout_latency_max, ReadoutBound));
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    phase = PhaseDone;
    $finish;
  endfunction

  initial begin
    real phase_fraction;
    real phase_ps;
    real skew_ps;
    int  name_hash;
    bit  ready;

    // Clear the inputs and counters
    for (int k = 0; k < 4; k++) begin
      hit_data[k] = '0;
      hits_transferred[k] = 0;
      hits_at_start[k] = 0;
      hits_at_end[k] = 0;
    end

    // Read the run settings
    ready = $value$plusargs("test=%s", test_name);
    if (!ready)
      report_error("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;

    // Derive the link clock and its phase from the run name
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = (name_hash * 31 + test_name[i]) % 1000003;
    phase_fraction = 0.1 + 0.8 * (name_hash % 1000) / 1000.0;
    link_period = core_period * 3.0 / 4.0;
    core_start = core_period / 2.0;
    link_start = link_period * (0.5 + phase_fraction);
    drive_delay = core_period / 8.0;
    sample_lead = core_period / 1000.0;

    // Place clk_link by its delay after clk_core when asked
    if ($value$plusargs("link_phase_ps=%f", phase_ps)) begin
      if (phase_ps < 0.0 || phase_ps >= link_period * 1000.0) begin
        report_error($sformatf("+link_phase_ps=%0.1f is outside 0 to %0.1f ps", phase_ps, link_period * 1000.0));
        ready = 1'b0;
      end
      link_start = core_start + phase_ps / 1000.0;
      phase_fraction = phase_ps / (link_period * 1000.0);
    end

    // Release the case's resets near the next edge of their own clock instead of at the drive instant.
    // The skew stays within a quarter of the link period, so the release lies nearest the edge it is taken from.
    if ($value$plusargs("release_skew_ps=%f", skew_ps)) begin
      if (skew_ps <= -link_period * 250.0 || skew_ps >= link_period * 250.0) begin
        report_error($sformatf("+release_skew_ps=%0.1f is outside +-%0.1f ps", skew_ps, link_period * 250.0));
        ready = 1'b0;
      end
      release_skew = skew_ps / 1000.0;
      release_skewed = 1'b1;
    end

    // Keep trg_ready high so that the link is sending when a reset falls. Entries that
    // the case drops on a full FIFO are optional, so they may arrive.
    if ($test$plusargs("trg_ready_held"))
      trigger_ready_held = 1'b1;

    // Read the stimulus and the expected outputs
    if (ready) begin
      $display("test %s: clk_core %0.4f ns, clk_link %0.4f ns, link phase %0.3f of a period (%0.1f ps after clk_core)",
               test_name, core_period, link_period, phase_fraction, (link_start - core_start) * 1000.0);
      if (release_skewed)
        $display("reset releases %0.1f ps from the next edge of their own clock", release_skew * 1000.0);
      if (trigger_ready_held)
        $display("trg_ready held high, the case's trg_ready lines are ignored");
      ready = read_stimulus({case_folder, "/", test_name, ".stim"}) &&
              read_expected({case_folder, "/", test_name, ".exp"});
    end
    if (!ready) begin
      $display("BENCH FAIL");
      phase = PhaseDone;
      $finish;
    end else begin
      watchdog_limit = InitialResetCycles + stim_cycles + WatchdogCycles;
      $display("read %0d stimulus lines, %0d trigger entries and %0d frames", stim_kind.size(), entry_epoch.size(),
               frame_epoch.size());

      // Assert both resets before the first clock edge
      core_release = InitialResetCycles;
      link_release = InitialResetCycles;
      #(core_start / 4.0);
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
      link_edges_at_core_fall = 0;
      link_stop_expected = 1'b1;

      fork
        run_core_clock();
        run_link_clock();
      join_none
    end
  end

endmodule
