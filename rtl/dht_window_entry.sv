// Reorder window entry

module dht_window_entry (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic             close,
  input  logic [38:0]      data,
  output logic [2:0]       occupancy,
  output logic [3:0][38:0] slots,
  output logic             overflow
);

  logic       full;
  logic [3:0] load;

  assign full = occupancy == 3'd4;

  // Choose the slot that the occupancy names
  // A hit that meets the close belongs to the new crossing, so it takes
  // slot 0 whatever the closing crossing held.
  assign load[0] = write & (close | occupancy == 3'd0);
  assign load[1] = write & ~close & occupancy == 3'd1;
  assign load[2] = write & ~close & occupancy == 3'd2;
  assign load[3] = write & ~close & occupancy == 3'd3;

  assign overflow = write & ~close & full;

  // Update the occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (close) begin
      occupancy <= {2'b00, write};
    end else if (write & ~full) begin
      occupancy <= occupancy + 3'd1;
    end
  end

  // Load each slot through its own gate
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clock;
    logic [38:0] slot_data;

    dht_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[slot]),
      .scan_en(scan_en),
      .gclk     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= data;
    end

    assign slots[slot] = slot_data;
  end

endmodule
