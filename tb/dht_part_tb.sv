// Partition pin testbench

module dht_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Depth = 16;
  localparam int PipelineDepth = 4;
  localparam int ResetCycles = 6;
  localparam int LastCycle = 320;
  localparam int ShownErrors = 10;

  // A second core reset after the run: the partition's registers are cleared
  // once two edges have sampled the pin low and stay cleared until the
  // release, so accepts driven while the pin is low give no record
  localparam int SecondResetCycles = 12;
  localparam int ResetSampleEdges = 2;

  // Crossings with hits, each hit on its own pad
  localparam int Crossings = 4;
  localparam int HitCrossing [Crossings] = '{20, 22, 24, 26};
  localparam int HitCount [Crossings] = '{1, 2, 3, 4};

  // Accepts, the first three in consecutive cycles
  localparam int Accepts = 5;
  localparam int AcceptCycle [Accepts] = '{150, 151, 152, 200, 201};
  localparam int AcceptCrossing [Accepts] = '{24, 22, 20, 26, 3000};
  localparam int IdleCrossing = 26;

  // Design ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hit_valid = 1'b0;
  wire         hit_ready;
  logic [31:0] hit_data = '0;
  logic        xing_start = 1'b0;
  logic [11:0] xing_num = '0;
  logic        xing_resync = 1'b0;
  logic        cfg_run = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        acc_valid = 1'b0;
  logic [11:0] acc_xing = '0;
  wire         clu_valid;
  wire         clu_last;
  wire  [79:0] clu_data;
  wire         rd_valid;
  wire  [31:0] rd_data;
  wire         rd_last;
  wire  [7:0]  scan_out;

  dht_part dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .xing_start    (xing_start),
    .xing_num      (xing_num),
    .xing_resync   (xing_resync),
    .cfg_run       (cfg_run),
    .cfg_tot_break (9'd0),
    .cfg_clu_tol   (8'd0),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .acc_valid     (acc_valid),
    .acc_xing      (acc_xing),
    .clu_valid     (clu_valid),
    .clu_last      (clu_last),
    .clu_data      (clu_data),
    .rd_valid      (rd_valid),
    .rd_ready      (1'b1),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  real core_period;
  int  cycle;
  int  error_count;
  int  clusters_seen;

  // Expected cluster stream, one entry per cycle
  bit          cluster_valid [LastCycle];
  bit          cluster_last [LastCycle];
  logic [19:0] cluster_head [LastCycle];

  // Expected and received record words
  logic [31:0] record_word [$];
  bit          record_last [$];
  logic [31:0] received_word [$];
  bit          received_last [$];

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ShownErrors)
      $display("error: %s", text);
  endfunction

  // Pads four rows apart, so no two hits are neighbours
  function automatic logic [7:0] pad_of(int crossing, int slot);
    return {crossing[0], 4'(4 * slot), 3'(crossing / 2)};
  endfunction

  function automatic logic [31:0] hit_of(int crossing, int slot);
    return {5'(crossing), pad_of(crossing, slot), 10'(100 + 37 * slot), 9'(20 + 11 * slot + crossing)};
  endfunction

  function automatic int crossing_index(int crossing);
    for (int i = 0; i < Crossings; i++) begin
      if (HitCrossing[i] == crossing)
        return i;
    end
    return -1;
  endfunction

  // Build the expected outputs from the stimulus
  function automatic void expect_outputs();
    int close;
    int index;
    int count;
    int drops;

    for (int c = 0; c < LastCycle; c++) begin
      cluster_valid[c] = 1'b0;
      cluster_last[c] = 1'b0;
      cluster_head[c] = '0;
    end

    // Cluster k of crossing C leaves in cycle close(C) + 8 + k
    drops = 0;
    for (int i = 0; i < Crossings; i++) begin
      close = 3 * (HitCrossing[i] + Depth) + PipelineDepth;
      count = HitCount[i] < 3 ? HitCount[i] : 3;
      drops += HitCount[i] - count;
      for (int k = 0; k < count; k++) begin
        cluster_valid[close + 8 + k] = 1'b1;
        cluster_last[close + 8 + k] = (k == count - 1);
        cluster_head[close + 8 + k] = {12'(HitCrossing[i]), pad_of(HitCrossing[i], k)};
      end
    end

    // One record per accept, in order, with the fourth cluster counted
    for (int a = 0; a < Accepts; a++) begin
      index = crossing_index(AcceptCrossing[a]);
      count = index < 0 ? 0 : HitCount[index];
      record_word.push_back({16'd0, 8'(drops), 4'd0, index < 0, 3'(count)});
      record_last.push_back(count == 0);
      for (int s = 0; s < count; s++) begin
        record_word.push_back(hit_of(AcceptCrossing[a], s));
        record_last.push_back(s == count - 1);
      end
    end
  endfunction

  // Drive the pins for one cycle
  function automatic void drive(int now);
    int crossing;
    int slot;

    // Crossing timing, with the restart of a core reset in cycle 0
    xing_start = now >= 0 && now % 3 == 0;
    xing_num = now >= 0 ? 12'(now / 3) : '0;
    xing_resync = now == 0;
    cfg_run = now >= 2;

    // Hits from the first cycle of their crossing on
    hit_valid = 1'b0;
    hit_data = '0;
    for (int i = 0; i < Crossings; i++) begin
      crossing = HitCrossing[i];
      slot = now - 3 * crossing;
      if (slot >= 0 && slot < HitCount[i]) begin
        hit_valid = 1'b1;
        hit_data = hit_of(crossing, slot);
      end
    end

    // Keep another written crossing on acc_xing between accepts, so that a
    // waiting accept that takes the idle pins instead of its own shows up.
    acc_valid = 1'b0;
    acc_xing = 12'(IdleCrossing);
    for (int a = 0; a < Accepts; a++) begin
      if (now == AcceptCycle[a]) begin
        acc_valid = 1'b1;
        acc_xing = 12'(AcceptCrossing[a]);
      end
    end
  endfunction

  // Check the outputs of one cycle
  function automatic void check(int now);
    if (now < 0)
      return;

    if (hit_ready !== 1'b1)
      report_error($sformatf("cycle %0d: hit_ready is low", now));

    if (clu_valid !== cluster_valid[now])
      report_error($sformatf("cycle %0d: clu_valid is %b, expected %b", now, clu_valid, cluster_valid[now]));
    if (clu_last !== cluster_last[now])
      report_error($sformatf("cycle %0d: clu_last is %b, expected %b", now, clu_last, cluster_last[now]));
    if (clu_valid === 1'b1) begin
      clusters_seen++;
      if (cluster_valid[now] && clu_data[79:60] !== cluster_head[now])
        report_error($sformatf("cycle %0d: cluster of crossing %0d pad %02x, expected crossing %0d pad %02x", now,
                               clu_data[79:68], clu_data[67:60], cluster_head[now][19:8], cluster_head[now][7:0]));
    end

    if (rd_valid === 1'b1) begin
      received_word.push_back(rd_data);
      received_last.push_back(rd_last);
    end
  endfunction

  // Compare the records with the accepts
  function automatic void check_records();
    for (int w = 0; w < record_word.size(); w++) begin
      if (w >= received_word.size()) begin
        report_error($sformatf("record word %0d of %0d never arrived", w, record_word.size()));
        break;
      end
      if (received_word[w] !== record_word[w] || received_last[w] !== record_last[w])
        report_error($sformatf("record word %0d is %08x last %b, expected %08x last %b", w, received_word[w],
                               received_last[w], record_word[w], record_last[w]));
    end
    if (received_word.size() > record_word.size())
      report_error($sformatf("%0d record words arrived, expected %0d", received_word.size(), record_word.size()));
  endfunction

  initial begin
    error_count = 0;
    clusters_seen = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;
    expect_outputs();
    $display("partition pins: %0d crossings with hits, %0d accepts, %0d cycles", Crossings, Accepts, LastCycle);

    // Hold reset, then release it in cycle -1 as the top does
    for (cycle = -ResetCycles; cycle < LastCycle; cycle++) begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      if (cycle == -1)
        rst_core_n = 1'b1;
      check(cycle);
      drive(cycle);
      if (cycle == 3 * (HitCrossing[Crossings - 1] + Depth + 6))
        $display("cycle %0d: %0d clusters checked", cycle, clusters_seen);
    end

    check_records();
    $display("%0d clusters and %0d of %0d record words checked", clusters_seen, received_word.size(), record_word.size());

    // Pull the reset pin low between edges and drive accepts of a written
    // crossing while it stays low
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    #(core_period / 4.0);
    for (int r = 0; r < SecondResetCycles; r++) begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      if (hit_ready !== 1'b0)
        report_error($sformatf("cycle %0d of the second reset: hit_ready is %b, expected 0", r, hit_ready));
      if (r >= ResetSampleEdges && (rd_valid !== 1'b0 || clu_valid !== 1'b0))
        report_error($sformatf("cycle %0d of the second reset: rd_valid %b and clu_valid %b, expected 0", r,
                               rd_valid, clu_valid));
      xing_start = 1'b0;
      hit_valid = 1'b0;
      acc_valid = r >= ResetSampleEdges;
      acc_xing = 12'(IdleCrossing);
    end
    $display("second reset: %0d cycles with accepts checked", SecondResetCycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
