// Latency buffer on a withdrawn macro
module withdrawn_bank (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [63:0] rdata
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (rdata)
  );

endmodule
