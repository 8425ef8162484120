// Scan shift testbench
`timescale 1ns/1ps

module dht_scan_tb #(
  parameter int TOP_LEVEL = 0
);

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 32;
  localparam real PERIOD = 40.0;
  localparam int MAX_CHECKS = 4096;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_en = 1'b1;

  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int listed [CHAINS];
  int cycles;
  int failures = 0;
  int capture_failures = 0;

  // Capture pattern, read from the file that +capture names
  logic [MAX_CYCLES-1:0] load [CHAINS];
  logic [MAX_CYCLES-1:0] unload [CHAINS];
  int check_chain [MAX_CHECKS];
  int check_index [MAX_CHECKS];
  logic check_bit [MAX_CHECKS];
  int checks = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Hold every functional input at a known value, with test_mode high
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
      .scan_en    (scan_en),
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
      .scan_en       (scan_en),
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

  // Read the capture pattern. A missing file, an unread line or a pattern
  // without checks fails.
  function automatic bit read_capture(input string path);
    int fd;
    int chain;
    int index;
    int bit_value;
    int fields;
    string kind;
    string name;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("SCAN FAIL capture pattern %s cannot be read", path);
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      fields = $sscanf(line, "%s %d %d %d %s", kind, chain, index, bit_value, name);
      if (fields < 4 || chain < 0 || chain >= CHAINS || index < 0 || index >= listed[chain]
          || bit_value < 0 || bit_value > 1) begin
        $display("SCAN FAIL capture line not understood: %s", line);
        $fclose(fd);
        return 1'b0;
      end
      if (kind == "load") begin
        load[chain][index] = bit_value[0];
      end else if (kind == "check" && checks < MAX_CHECKS) begin
        check_chain[checks] = chain;
        check_index[checks] = index;
        check_bit[checks] = bit_value[0];
        checks++;
      end else begin
        $display("SCAN FAIL capture line not understood: %s", line);
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    if (checks == 0) begin
      $display("SCAN FAIL capture pattern %s checks no register", path);
      return 1'b0;
    end
    $display("SCAN capture pattern %s: %0d registers checked", path, checks);
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int measured;
    int length;
    string level;
    string capture_file;
    int changed;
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

    // Load a capture pattern, give one capture edge with scan_en low and
    // shift the chains out: every checked register must keep its loaded bit
    if ($value$plusargs("capture=%s", capture_file)) begin
      if (!read_capture(capture_file)) begin
        capture_failures++;
      end else begin
        for (int t = 0; t < longest; t++) begin
          @(negedge clk);
          for (int k = 0; k < CHAINS; k++) begin
            scan_in[k] = (longest - 1 - t < listed[k]) ? load[k][longest - 1 - t] : 1'b0;
          end
        end
        @(negedge clk);
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
        for (int t = 0; t < longest; t++) begin
          for (int k = 0; k < CHAINS; k++) begin
            unload[k][t] = scan_out[k];
          end
          @(negedge clk);
        end
        changed = 0;
        for (int c = 0; c < checks; c++) begin
          if (unload[check_chain[c]][listed[check_chain[c]] - 1 - check_index[c]] !== check_bit[c]) begin
            if (changed < 10) begin
              $display("SCAN capture chain %0d element %0d loaded %b, unloaded %b", check_chain[c], check_index[c],
                       check_bit[c], unload[check_chain[c]][listed[check_chain[c]] - 1 - check_index[c]]);
            end
            changed++;
          end
        end
        if (changed == 0) begin
          $display("SCAN capture kept all %0d checked registers pass", checks);
        end else begin
          capture_failures++;
          $display("SCAN capture changed %0d of %0d checked registers FAIL", changed, checks);
        end
      end
    end

    if (failures == 0 && capture_failures == 0) begin
      $display("SCAN PASS");
    end else if (failures == 0) begin
      $display("SCAN FAIL in the capture step");
    end else begin
      $display("SCAN FAIL %0d of %0d chains%s", failures, CHAINS, capture_failures > 0 ? ", and the capture step" : "");
    end
    $finish;
  end

endmodule
