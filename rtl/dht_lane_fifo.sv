// Lane readout FIFO

module dht_lane_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [32:0] push_word,
  input  logic        pop,
  output logic        filled,
  output logic [32:0] head_word
);

  // Two whole records of five words
  localparam int DEPTH = 10;

  logic [32:0]            storage [DEPTH];
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [3:0]             count;

  // Store words, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [32:0] stored;

    dht_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (push && (write_ptr == 4'(entry))),
      .scan_en (scan_en),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_word;
    end

    assign storage[entry] = stored;
  end

  // Step the pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign filled = (count != 4'd0);

  // Select the head
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == 4'(entry)) begin
        head_word = storage[entry];
      end
    end
  end

endmodule
