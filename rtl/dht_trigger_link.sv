// Trigger FIFO link side

module dht_trigger_link (
  input  logic                  clk_link,
  input  logic                  rst_link_n_port,
  input  logic                  rst_core_n_port,
  input  logic                  test_mode,
  input  logic                  write_open,
  input  logic [2:0]            write_gray,
  input  logic [3:0][1:0]       entry_last,
  input  logic [3:0][3:0][31:0] entry_words,
  output logic                  link_active,
  output logic [2:0]            read_gray,
  output logic                  trg_valid,
  input  logic                  trg_ready,
  output logic [31:0]           trg_data
);

  logic       rst_link_n;
  logic       core_up;
  logic       open_seen;
  logic       link_armed;
  logic       stop;
  logic [2:0] write_gray_sync;
  logic [2:0] write_gray_link;
  logic [2:0] read_bin;
  logic [2:0] read_next;
  logic [1:0] word;
  logic       advance;
  logic       ready_entry;
  logic       entry_done;
  logic [31:0] stored [16];
  logic [1:0]  stored_last [4];

  // Synchronize the link reset
  dht_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n_port),
    .test_mode (test_mode),
    .rst_n_out (rst_link_n)
  );

  // Watch the core reset port and the write side
  dht_sync u_core_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (rst_core_n_port),
    .q     (core_up)
  );

  dht_sync u_open_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (write_open),
    .q     (open_seen)
  );

  // Bring the write pointer across. The third stage makes a pointer step
  // taken at the fall of the core reset arrive after the stop does.
  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    dht_sync u_write_sync (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_gray_link <= '0;
    end else begin
      write_gray_link <= write_gray_sync;
    end
  end

  // Join only after seeing the write side closed, then open
  assign stop = !core_up || !open_seen;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_armed <= 1'b0;
      link_active <= 1'b0;
    end else if (link_active) begin
      link_armed <= 1'b0;
      link_active <= !stop;
    end else begin
      link_armed <= (link_armed || !open_seen) && stop;
      link_active <= link_armed && !stop;
    end
  end

  // View the entries as word lists
  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_word
      assign stored[4*e+w] = entry_words[e][w];
    end

    assign stored_last[e] = entry_last[e];
  end

  // Step through the head entry
  assign advance = !trg_valid || trg_ready;
  assign ready_entry = read_gray != write_gray_link;
  assign entry_done = word == stored_last[read_bin[1:0]];
  assign read_next = read_bin + 3'd1;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      trg_valid <= 1'b0;
      read_bin <= '0;
      read_gray <= '0;
      word <= '0;
    end else if (!link_active || stop) begin
      trg_valid <= 1'b0;
      read_bin <= '0;
      read_gray <= '0;
      word <= '0;
    end else if (advance) begin
      trg_valid <= ready_entry;
      if (ready_entry) begin
        if (entry_done) begin
          read_bin <= read_next;
          read_gray <= read_next ^ (read_next >> 1);
          word <= '0;
        end else begin
          word <= word + 2'd1;
        end
      end
    end
  end

  // Output word, held while the serializer stalls
  always_ff @(posedge clk_link) begin
    if (link_active && !stop && advance && ready_entry) begin
      trg_data <= stored[{read_bin[1:0], word}];
    end
  end

endmodule
