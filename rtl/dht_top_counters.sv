// Status counters

module dht_top_counters (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [3:0] accept_drop_count,
  input  logic [3:0] candidate_drop_count,
  input  logic       resync,
  output logic [7:0] accept_drops,
  output logic [7:0] candidate_drops,
  output logic [7:0] resyncs
);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accept_drops    <= '0;
      candidate_drops <= '0;
      resyncs         <= '0;
    end else begin
      accept_drops    <= accept_drops + {4'd0, accept_drop_count};
      candidate_drops <= candidate_drops + {4'd0, candidate_drop_count};
      resyncs         <= resyncs + {7'd0, resync};
    end
  end

endmodule
