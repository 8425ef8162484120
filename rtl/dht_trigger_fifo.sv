// Trigger FIFO write side

module dht_trigger_fifo (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  merge_valid,
  input  logic [3:0]            merge_total,
  input  logic [1:0]            merge_last,
  input  logic [3:0][31:0]      merge_words,
  input  logic                  link_active,
  input  logic [2:0]            read_gray,
  output logic                  write_open,
  output logic [2:0]            write_gray,
  output logic [3:0][1:0]       entry_last,
  output logic [3:0][3:0][31:0] entry_words,
  output logic [3:0]            candidate_drops
);

  logic       link_up;
  logic [2:0] read_gray_core;
  logic [2:0] read_bin;
  logic [2:0] write_bin;
  logic [2:0] write_next;
  logic       write_linked;
  logic       full;
  logic       write;
  logic [3:0] entry_clk;

  // Bring the link state across without a reset. A core reset here would
  // clear the write pointer while the link side may still be reading.
  dht_sync u_link_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (link_active),
    .q     (link_up)
  );

  for (genvar i = 0; i < 3; i++) begin : g_read_sync
    dht_sync u_read_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  // Decode the read pointer
  assign read_bin[2] = read_gray_core[2];
  assign read_bin[1] = read_gray_core[2] ^ read_gray_core[1];
  assign read_bin[0] = read_gray_core[2] ^ read_gray_core[1] ^ read_gray_core[0];

  // Write only while both sides are open
  assign full = write_bin[2] != read_bin[2] && write_bin[1:0] == read_bin[1:0];
  assign write = merge_valid && write_open && link_up && !full;
  assign write_next = write_bin + 3'd1;

  // Keep the write pointer off the core reset. It clears only after the link
  // side has stopped, because a running read side would take the jump as
  // new entries.
  always_ff @(posedge clk_core) begin
    if (!link_up) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Open one cycle after the pointer is clear, close when the link drops
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_open <= 1'b0;
      write_linked <= 1'b0;
    end else begin
      if (write_open) begin
        write_open <= !(write_linked && !link_up);
      end else begin
        write_open <= !link_up && write_bin == 3'd0;
      end
      write_linked <= write_open && link_up;
    end
  end

  // Entry storage, written in one cycle
  for (genvar e = 0; e < 4; e++) begin : g_entry
    dht_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (write && write_bin[1:0] == 2'(e)),
      .scan_en (scan_en),
      .gclk      (entry_clk[e])
    );

    logic [3:0][31:0] words;
    logic [1:0]       last;

    always_ff @(posedge entry_clk[e]) begin
      words <= merge_words;
      last <= merge_last;
    end

    assign entry_words[e] = words;
    assign entry_last[e] = last;
  end

  // Count the candidates that are not written
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      candidate_drops <= '0;
    end else if (!merge_valid) begin
      candidate_drops <= '0;
    end else if (write) begin
      candidate_drops <= merge_total - 4'(merge_last) - 4'd1;
    end else begin
      candidate_drops <= merge_total;
    end
  end

endmodule
