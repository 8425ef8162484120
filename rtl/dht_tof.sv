// Time of flight and residuals

module dht_tof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        seed_valid,
  input  logic        seed_last,
  input  logic [7:0]  seed_pad,
  input  logic [11:0] seed_time,
  input  logic [11:0] seed_xing,
  input  logic        tof_write,
  input  logic [7:0]  tof_addr,
  input  logic [1:0]  tof_quarter,
  input  logic [15:0] tof_data,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  output logic [63:0] table_wmask,
  // Bits 16z+15 to 16z+12 of a table word are stored and not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        clu_valid,
  output logic        clu_last,
  output logic [79:0] clu_data
);

  logic             table_read;
  logic             read_valid;
  logic             read_last;
  logic             read_clk;
  logic [7:0]       read_pad;
  logic [11:0]      read_time;
  logic [11:0]      read_xing;
  logic             word_valid;
  logic             word_last;
  logic             word_clk;
  logic [7:0]       word_pad;
  logic [11:0]      word_time;
  logic [11:0]      word_xing;
  logic [3:0][11:0] expected;
  logic [3:0][11:0] residual;
  logic             output_clk;

  // Give a table write priority over the seed read
  assign table_read   = seed_valid && run;
  assign table_enable = tof_write || table_read;
  assign table_write  = tof_write;
  assign table_addr   = tof_write ? tof_addr : seed_pad;
  assign table_wdata  = {4{tof_data}};
  assign table_wmask  = {{16{tof_quarter == 2'd3}}, {16{tof_quarter == 2'd2}},
                         {16{tof_quarter == 2'd1}}, {16{tof_quarter == 2'd0}}};

  // Follow each read with its cluster
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      clu_valid  <= 1'b0;
      clu_last   <= 1'b0;
    end else begin
      read_valid <= table_read && !tof_write;
      word_valid <= read_valid && run;
      clu_valid  <= word_valid && run;
      clu_last   <= word_valid && run && word_last;
    end
  end

  dht_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (table_read),
    .scan_en (scan_en),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_last <= seed_last;
    read_pad  <= seed_pad;
    read_time <= seed_time;
    read_xing <= seed_xing;
  end

  // Capture the expected times straight from the macro
  dht_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en (scan_en),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk) begin
    expected  <= {table_rdata[59:48], table_rdata[43:32], table_rdata[27:16], table_rdata[11:0]};
    word_last <= read_last;
    word_pad  <= read_pad;
    word_time <= read_time;
    word_xing <= read_xing;
  end

  // Saturate each residual to twelve bits
  for (genvar z = 0; z < 4; z++) begin : g_residual
    logic [12:0] difference;

    assign difference  = {word_time[11], word_time} - {expected[z][11], expected[z]};
    assign residual[z] = (difference[12] == difference[11]) ? difference[11:0]
                       : difference[12] ? 12'h800
                       : 12'h7ff;
  end

  // Register the cluster word at the pins
  dht_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en (scan_en),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk) begin
    clu_data <= {word_xing, word_pad, word_time, residual[3], residual[2], residual[1], residual[0]};
  end

endmodule
