// Latency-buffer write

module dht_lb_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             xing_start,
  input  logic             xing_resync,
  input  logic             close_valid,
  input  logic [11:0]      close_xing,
  input  logic [2:0]       close_count,
  input  logic [3:0][7:0]  close_pad,
  input  logic [3:0][9:0]  close_toa,
  input  logic [3:0][8:0]  close_tot,
  output logic             bank_write,
  output logic [8:0]       write_addr,
  output logic [63:0]      bank0_wdata,
  output logic [63:0]      bank1_wdata,
  output logic [11:0]      last_xing,
  output logic [9:0]       written,
  output logic             resync_start
);

  localparam logic [9:0] RETAINED = 10'd512;

  logic [3:0][27:0] slot_word;

  // Pack each slot as valid, pad, toa and tot, zero when empty
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (close_count > 3'(slot)) begin
        slot_word[slot] = {1'b1, close_pad[slot], close_toa[slot], close_tot[slot]};
      end else begin
        slot_word[slot] = '0;
      end
    end
  end

  // Write both banks in the cycle after the close
  assign bank_write  = close_valid;
  assign write_addr  = close_xing[8:0];
  assign bank0_wdata = {5'b0, close_xing[11:9], slot_word[1], slot_word[0]};
  assign bank1_wdata = {5'b0, close_xing[11:9], slot_word[3], slot_word[2]};

  // Take the strobes straight from the pins, so that a read in the first
  // cycle of the new crossing already sees the cleared state
  assign resync_start = xing_start && xing_resync;

  // Track the last written crossing and the written count
  // A resynchronization never meets a write, because writes fall on the third cycle of a crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_xing <= '0;
      written   <= '0;
    end else if (resync_start) begin
      last_xing <= '0;
      written   <= '0;
    end else if (close_valid) begin
      last_xing <= close_xing;
      if (written != RETAINED) begin
        written <= written + 10'd1;
      end
    end
  end

endmodule
