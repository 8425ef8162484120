// Scan shift testbench
`timescale 1ns/1ps

module dht_scan_tb #(
  parameter int TOP_LEVEL = 0
);

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 32;
  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int listed [CHAINS];
  int cycles;
  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Hold every functional input at a known value, in shift mode
  if (TOP_LEVEL) begin : g_top
    dht_top dut (
      .clk_core   (clk),
      .clk_link   (clk),
      .rst_core_n (rst_n),
      .rst_link_n (rst_n),
      .hit0_valid (1'b0),
      .hit0_ready (),
      .hit0_data  (32'd0),
      .hit1_valid (1'b0),
      .hit1_ready (),
      .hit1_data  (32'd0),
      .hit2_valid (1'b0),
      .hit2_ready (),
      .hit2_data  (32'd0),
      .hit3_valid (1'b0),
      .hit3_ready (),
      .hit3_data  (32'd0),
      .cmd_valid  (1'b0),
      .cmd_ready  (),
      .cmd_data   (16'd0),
      .ro_valid   (),
      .ro_ready   (1'b1),
      .ro_data    (),
      .trg_valid  (),
      .trg_ready  (1'b1),
      .trg_data   (),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_part
    dht_part dut (
      .clk_core      (clk),
      .rst_core_n    (rst_n),
      .hit_valid     (1'b0),
      .hit_ready     (),
      .hit_data      (32'd0),
      .xing_start    (1'b0),
      .xing_num      (12'd0),
      .xing_resync   (1'b0),
      .cfg_run       (1'b0),
      .cfg_tot_break (9'd0),
      .cfg_clu_tol   (8'd0),
      .cfg_valid     (1'b0),
      .cfg_addr      (11'd0),
      .cfg_data      (16'd0),
      .acc_valid     (1'b0),
      .acc_xing      (12'd0),
      .clu_valid     (),
      .clu_last      (),
      .clu_data      (),
      .rd_valid      (),
      .rd_ready      (1'b1),
      .rd_data       (),
      .rd_last       (),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  // Take the first delay at which a window of the sent pattern appears, and
  // require every later bit to follow it
  function automatic int measure(input int k);
    for (int delay = 1; delay + WINDOW <= cycles; delay++) begin
      if (seen[k][delay +: WINDOW] === sent[k][0 +: WINDOW]) begin
        for (int t = delay; t < cycles; t++) begin
          if (seen[k][t] !== sent[k][t - delay]) begin
            return -1;
          end
        end
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int measured;
    int length;
    string level;
    logic [31:0] state;

    // Read the expected lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length)) begin
        $display("SCAN FAIL no +length%0d given", k);
        $finish;
      end
      listed[k] = length;
      if (listed[k] > longest) begin
        longest = listed[k];
      end
    end
    cycles = longest + 4 * WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Draw a pattern for every chain
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e3779b9 * (k + 1);
      sent[k] = '0;
      seen[k] = 'x;
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[k][t] = state[0];
      end
    end

    // Reset, then release so that the chains shift freely
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    level = TOP_LEVEL ? "dht_top" : "dht_part";
    $display("SCAN shifting %0d cycles through %0d chains of %s", cycles, CHAINS, level);

    // Sample before each new bit goes in, half a period after the edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = sent[k][t];
      end
      if (t % 500 == 499) begin
        $display("SCAN %0d cycles shifted", t + 1);
      end
    end

    // Compare each chain's delay with its listed length
    for (int k = 0; k < CHAINS; k++) begin
      measured = measure(k);
      if (measured == listed[k]) begin
        $display("SCAN chain %0d length %0d listed %0d pass", k, measured, listed[k]);
      end else begin
        failures++;
        if (measured < 0) begin
          $display("SCAN chain %0d pattern not found at scan_out[%0d], listed %0d FAIL", k, k, listed[k]);
        end else begin
          $display("SCAN chain %0d length %0d listed %0d FAIL", k, measured, listed[k]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
