// Accept queue and dispatch

module dht_accept (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [11:0] accept_xing,
  input  logic        resync,
  input  logic        frame_start,
  input  logic        frame_done,
  output logic        acc_valid,
  output logic [11:0] acc_xing,
  output logic [11:0] frame_xing,
  output logic [3:0]  drops
);

  localparam int QUEUE_DEPTH = 8;

  logic [11:0]      queue [QUEUE_DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [1:0]       outstanding;
  logic             room;
  logic             send_head;
  logic             bypass;
  logic             send;
  logic             push;
  logic             full;
  logic [11:0]      send_xing;
  logic [1:0][11:0] sent_xing;
  logic             sent_write;
  logic             sent_read;

  // Send when fewer than two accepts are outstanding
  assign room      = (outstanding != 2'd2);
  assign full      = (count == 4'(QUEUE_DEPTH));
  assign send_head = room && (count != 4'd0);
  assign bypass    = room && (count == 4'd0) && accept;
  assign send      = send_head || bypass;
  assign push      = accept && !bypass && !full;
  assign tail      = head + count[2:0];
  assign send_xing = send_head ? queue[head] : accept_xing;

  // Count dropped accepts. A resynchronization drops every accept still
  // waiting after this cycle's send.
  always_comb begin
    if (resync) begin
      drops = count - {3'd0, send_head};
    end else begin
      drops = {3'd0, accept && full};
    end
  end

  // Store waiting accepts, one clock gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clock;
    logic [11:0] stored;

    dht_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (push && (tail == 3'(entry))),
      .scan_en (scan_en),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= accept_xing;
    end

    assign queue[entry] = stored;
  end

  // Track the queue and the outstanding accepts
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head        <= '0;
      count       <= '0;
      outstanding <= '0;
    end else begin
      head <= head + {2'd0, send_head};
      if (resync) begin
        count <= '0;
      end else begin
        count <= count + {3'd0, push} - {3'd0, send_head};
      end
      outstanding <= outstanding + {1'b0, send} - {1'b0, frame_done};
    end
  end

  // Register the accept for the lanes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      acc_xing <= send_xing;
    end
  end

  // Keep the crossing of every sent accept for its frame header
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sent_write <= 1'b0;
      sent_read  <= 1'b0;
    end else begin
      sent_write <= sent_write ^ send;
      sent_read  <= sent_read ^ frame_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      sent_xing[sent_write] <= send_xing;
    end
  end

  assign frame_xing = sent_xing[sent_read];

endmodule
