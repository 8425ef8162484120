// Core reset release

module dht_top_reset (
  input  logic clk_core,
  input  logic rst_core_n_port,
  input  logic test_mode,
  output logic rst_core_n,
  output logic release_lanes,
  output logic cmd_ready
);

  logic release_ready;

  dht_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n_port),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // Release the lanes, then raise cmd_ready on the edge at which the
  // partitions raise hit_ready. The lane registers add one stage and the
  // partition's own hit_ready flop another.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_lanes <= 1'b0;
      release_ready <= 1'b0;
      cmd_ready     <= 1'b0;
    end else begin
      release_lanes <= 1'b1;
      release_ready <= release_lanes;
      cmd_ready     <= release_ready;
    end
  end

endmodule
