// Latency-buffer readout

module dht_lb_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic [11:0] acc_xing,
  input  logic        bank_write,
  input  logic [11:0] last_xing,
  input  logic [9:0]  written,
  input  logic        resync_start,
  input  logic [7:0]  late_hits,
  input  logic [7:0]  overflow_hits,
  input  logic [7:0]  other_drops,
  output logic        bank_read,
  output logic [8:0]  read_addr,
  // Bits 63:59 of a bank word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last
);

  logic             accept_valid;
  logic [11:0]      accept_xing;
  logic [1:0]       held_valid;
  logic [1:0][11:0] held_xing;
  logic             head_valid;
  logic [11:0]      head_xing;
  logic             busy;
  logic [11:0]      distance;
  logic             read_pending;
  logic             header_ready;
  logic [3:0]       slots_left;
  logic             read_clk;
  logic             capture_clk;
  logic [2:0]       record_high;
  logic [4:0]       record_low;
  logic             in_window;
  logic [23:0]      counts;
  logic [58:0]      bank0_word;
  logic [58:0]      bank1_word;
  logic             served;
  logic [3:0]       slot_valid;
  logic [2:0]       hit_count;
  logic [3:0][26:0] slot_hit;
  logic [3:0]       next_slot;
  logic [26:0]      next_hit;
  logic             load_output;

  // Register the accept at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    accept_xing <= acc_xing;
  end

  // Serve the oldest held accept, else the one just registered
  assign head_valid = held_valid[0] || accept_valid;
  assign head_xing  = held_valid[0] ? held_xing[0] : accept_xing;
  assign busy       = read_pending || header_ready || (slots_left != 4'd0);

  // Read in the first free cycle, after any bank write
  assign bank_read = head_valid && !busy && !bank_write;
  assign read_addr = head_xing[8:0];

  // Hold up to two accepts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (bank_read && held_valid[0]) begin
      held_valid[0] <= held_valid[1] || accept_valid;
      held_valid[1] <= held_valid[1] && accept_valid;
    end else if (!bank_read && accept_valid) begin
      held_valid[0] <= 1'b1;
      held_valid[1] <= held_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read && held_valid[0]) begin
      held_xing[0] <= held_valid[1] ? held_xing[1] : accept_xing;
      held_xing[1] <= accept_xing;
    end else if (!bank_read && accept_valid) begin
      if (held_valid[0]) begin
        held_xing[1] <= accept_xing;
      end else begin
        held_xing[0] <= accept_xing;
      end
    end
  end

  // Judge the window with the last written crossing at the read
  assign distance = last_xing - head_xing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bank_read;
    end
  end

  // Take the crossing, the window and the counters at the read
  dht_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (bank_read),
    .scan_en (scan_en),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    record_high <= head_xing[11:9];
    record_low  <= head_xing[4:0];
    in_window   <= (distance < {2'b0, written}) && !resync_start;
    counts      <= {late_hits, overflow_hits, other_drops};
  end

  // Capture both banks straight from the macros
  dht_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en (scan_en),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bank0_word <= bank0_rdata[58:0];
    bank1_word <= bank1_rdata[58:0];
  end

  // Check that both words still belong to the crossing
  assign served     = in_window && (bank0_word[58:56] == record_high) && (bank1_word[58:56] == record_high);
  assign slot_valid = {4{served}} & {bank1_word[55], bank1_word[27], bank0_word[55], bank0_word[27]};
  assign hit_count  = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) + 3'(slot_valid[3]);
  assign slot_hit   = {bank1_word[54:28], bank1_word[26:0], bank0_word[54:28], bank0_word[26:0]};

  // Pick the lowest slot still to send
  assign next_slot = slots_left & (~slots_left + 4'd1);

  always_comb begin
    next_hit = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (next_slot[slot]) begin
        next_hit = slot_hit[slot];
      end
    end
  end

  // Step the record while the output is free
  assign load_output = !rd_valid || rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ready <= 1'b0;
      slots_left   <= '0;
      rd_valid     <= 1'b0;
      rd_last      <= 1'b0;
    end else begin
      if (read_pending) begin
        header_ready <= 1'b1;
      end else if (header_ready && load_output) begin
        header_ready <= 1'b0;
      end

      if (load_output) begin
        if (header_ready) begin
          slots_left <= slot_valid;
          rd_valid   <= 1'b1;
          rd_last    <= (slot_valid == 4'd0);
        end else if (slots_left != 4'd0) begin
          slots_left <= slots_left & ~next_slot;
          rd_valid   <= 1'b1;
          rd_last    <= ((slots_left & ~next_slot) == 4'd0);
        end else begin
          rd_valid   <= 1'b0;
          rd_last    <= 1'b0;
        end
      end
    end
  end

  // Send the count word, then one hit word per valid slot
  always_ff @(posedge clk) begin
    if (load_output) begin
      if (header_ready) begin
        rd_data <= {counts, 4'b0, !served, hit_count};
      end else begin
        rd_data <= {record_low, next_hit};
      end
    end
  end

endmodule
