// Drop counters

module dht_part_counters (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       count_late,
  input  logic       count_overflow,
  input  logic       count_guard,
  input  logic       cluster_drop,
  input  logic       write_dropped,
  output logic [7:0] late_hits,
  output logic [7:0] overflow_hits,
  output logic [7:0] other_drops
);

  logic [1:0] other_step;

  // Add the other drops, since all three can meet in one cycle
  assign other_step = 2'(count_guard) + 2'(cluster_drop) + 2'(write_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_hits     <= '0;
      overflow_hits <= '0;
      other_drops   <= '0;
    end else begin
      late_hits     <= late_hits + 8'(count_late);
      overflow_hits <= overflow_hits + 8'(count_overflow);
      other_drops   <= other_drops + 8'(other_step);
    end
  end

endmodule
