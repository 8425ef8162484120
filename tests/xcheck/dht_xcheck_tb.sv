// Four-state reset check
`timescale 1ns/1ps

module dht_xcheck_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real LINK_PERIOD = 6.2375;
  localparam int  RUN_CYCLES = 400;
  localparam int  SHOWN_ERRORS = 10;
  localparam int  WINDOW_DEPTH = 16;
  localparam int  CLOSE_DELAY = 4;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [3:0]  hit_valid = '0;
  logic [31:0] hit_data [4];
  wire  [3:0]  hit_ready;
  logic        cmd_valid = 1'b0;
  logic [15:0] cmd_data = '0;
  wire         cmd_ready;
  wire         ro_valid;
  wire  [31:0] ro_data;
  wire         trg_valid;
  wire  [31:0] trg_data;
  wire  [7:0]  scan_out;

  int errors = 0;
  int cycle = -1;
  int frame_words = 0;
  event tick;
  int candidates = 0;
  bit core_checked = 1'b0;
  bit link_checked = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;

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
    .ro_ready   (1'b1),
    .ro_data    (ro_data),
    .trg_valid  (trg_valid),
    .trg_ready  (1'b1),
    .trg_data   (trg_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  function automatic void report_unknown(string name, string value);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("XCHECK error at %0.3f ns, cycle %0d: %s is %s", $realtime, cycle, name, value);
    end
  endfunction

  // Check the core outputs in the middle of every core cycle
  always @(negedge clk_core) begin
    core_checked <= 1'b1;
    if ($isunknown(cmd_ready)) begin
      report_unknown("cmd_ready", $sformatf("%b", cmd_ready));
    end
    if ($isunknown(hit_ready)) begin
      report_unknown("hit_ready[3:0]", $sformatf("%b", hit_ready));
    end
    if ($isunknown(ro_valid)) begin
      report_unknown("ro_valid", $sformatf("%b", ro_valid));
    end else if (ro_valid && $isunknown(ro_data)) begin
      report_unknown("ro_data", $sformatf("%b", ro_data));
    end
    if (ro_valid === 1'b1) begin
      frame_words++;
    end
  end

  // Check the trigger stream in the middle of every link cycle
  always @(negedge clk_link) begin
    link_checked <= 1'b1;
    if ($isunknown(trg_valid)) begin
      report_unknown("trg_valid", $sformatf("%b", trg_valid));
    end else if (trg_valid && $isunknown(trg_data)) begin
      report_unknown("trg_data", $sformatf("%b", trg_data));
    end
    if (trg_valid === 1'b1) begin
      candidates++;
    end
  end

  // Count core cycles from the first one with cmd_ready high. The stimulus
  // waits on tick, so that it always sees the count of the current cycle.
  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      cycle = cycle + 1;
    end else if (cmd_ready === 1'b1) begin
      cycle = 0;
    end
    -> tick;
  end

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(tick);
    end
  endtask

  // Send one command word and wait for its transfer
  task automatic send_word(input logic [15:0] word);
    @(tick);
    cmd_valid = 1'b1;
    cmd_data  = word;
    do begin
      @(posedge clk_core);
    end while (cmd_ready !== 1'b1);
    #1;
    cmd_valid = 1'b0;
  endtask

  task automatic write_config(input logic [15:0] address, input logic [15:0] data);
    send_word(16'h3000);
    send_word(address);
    send_word(data);
  endtask

  // Offer one hit to every partition in the next cycle
  task automatic send_hits(input logic [7:0] pad, input logic [9:0] toa, input logic [8:0] tot);
    int crossing;
    @(tick);
    crossing = cycle / 3;
    for (int p = 0; p < 4; p++) begin
      hit_valid[p] = 1'b1;
      hit_data[p]  = {5'(crossing), pad, toa, tot};
    end
  endtask

  initial begin
    int hit_crossing;

    for (int p = 0; p < 4; p++) begin
      hit_data[p] = '0;
    end

    // Assert both resets from time 0 with the clocks running
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    $display("XCHECK resets asserted");
    #(10 * LINK_PERIOD + 1.3);
    rst_link_n = 1'b1;
    #(6 * CORE_PERIOD + 0.7);
    rst_core_n = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);

    // Wait for cycle 0
    wait_cycle(0);
    $display("XCHECK cycle 0 at %0.3f ns", $realtime);

    // Write the tables that the hits will read while the partitions are quiet.
    // Every other entry stays unknown from power-up, so each pad of a hit
    // gets its walk entry and each seed pad its four time-of-flight words.
    wait_cycle(20);
    $display("XCHECK writing configuration");
    write_config(16'h0002, 16'h0008);
    write_config(16'h0003, 16'h01ff);
    for (int p = 0; p < 4; p++) begin
      write_config(16'h8000 + 16'h2000 * p + 2 * 16'h05, 16'h0000);
      write_config(16'h8000 + 16'h2000 * p + 2 * 16'h0d, 16'h0000);
      write_config(16'h8000 + 16'h2000 * p + 2 * 16'h40, 16'h0000);
      for (int z = 0; z < 4; z++) begin
        write_config(16'h8400 + 16'h2000 * p + 4 * 16'h05 + z, 16'h0000);
        write_config(16'h8400 + 16'h2000 * p + 4 * 16'h40 + z, 16'h0000);
      end
    end
    write_config(16'h0000, 16'h000f);
    $display("XCHECK configuration written by cycle %0d", cycle);

    // Send two clusters per partition in one crossing
    wait_cycle(cycle + 8);
    while (cycle % 3 != 2) begin
      @(tick);
    end
    hit_crossing = (cycle + 1) / 3;
    send_hits(8'h05, 10'd100, 9'd20);
    send_hits(8'h0d, 10'd100, 9'd10);
    send_hits(8'h40, 10'd300, 9'd15);
    @(tick);
    hit_valid = '0;
    $display("XCHECK hits sent for crossing %0d", hit_crossing);

    // Accept the crossing once written, then one never written
    wait_cycle(3 * (hit_crossing + WINDOW_DEPTH) + CLOSE_DELAY + 4);
    send_word(16'h1000 | 16'(hit_crossing));
    send_word(16'h1000 | 16'(hit_crossing + 200));
    $display("XCHECK accepts sent in cycle %0d", cycle);

    wait_cycle(RUN_CYCLES);
    if (!core_checked || !link_checked) begin
      $display("XCHECK FAIL a clock never ran");
    end else if (errors > 0) begin
      $display("XCHECK FAIL %0d unknown samples of control outputs", errors);
    end else if (frame_words == 0 || candidates == 0) begin
      $display("XCHECK FAIL traffic reached no output (%0d readout words, %0d candidates)",
               frame_words, candidates);
    end else begin
      $display("XCHECK %0d readout words and %0d candidates seen, no unknown control output",
               frame_words, candidates);
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
