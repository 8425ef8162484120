// Configuration registers

module dht_config (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [15:0]       write_addr,
  input  logic [15:0]       write_data,
  output logic [3:0]        run,
  output logic [11:0]       late_thr,
  output logic [7:0]        clu_tol,
  output logic [8:0]        tot_break,
  output logic [15:0][11:0] vertex,
  output logic [3:0]        table_valid,
  output logic [10:0]       table_addr,
  output logic [15:0]       table_data
);

  logic        table_write;
  logic        table_clock;
  logic [15:0] vertex_write;

  // Write the control registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run       <= '0;
      late_thr  <= '0;
      clu_tol   <= '0;
      tot_break <= '0;
    end else if (write_valid) begin
      case (write_addr)
        16'h0000: run       <= write_data[3:0];
        16'h0001: late_thr  <= write_data[11:0];
        16'h0002: clu_tol   <= write_data[7:0];
        16'h0003: tot_break <= write_data[8:0];
        default: ;
      endcase
    end
  end

  // Write the vertex times, each through its own clock gate
  for (genvar index = 0; index < 16; index++) begin : g_vertex
    logic        vertex_clock;
    logic [11:0] stored;

    assign vertex_write[index] = write_valid && (write_addr == 16'h0010 + 16'(index));

    dht_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (vertex_write[index]),
      .scan_en (scan_en),
      .gclk      (vertex_clock)
    );

    always_ff @(posedge vertex_clock or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stored <= '0;
      end else begin
        stored <= write_data[11:0];
      end
    end

    assign vertex[index] = stored;
  end

  // Pass table writes to one partition. Bits 10:0 of the address are the
  // partition's own table address, and bit 9 must be clear for the walk table.
  assign table_write = write_valid && write_addr[15] && (write_addr[12:11] == 2'b00)
                       && (write_addr[10] || !write_addr[9]);

  // No reset: a table write whose data word came before a core reset is
  // carried out, and the decoder takes no word while the core is in reset
  always_ff @(posedge clk_core) begin
    for (int partition = 0; partition < 4; partition++) begin
      table_valid[partition] <= table_write && (write_addr[14:13] == 2'(partition));
    end
  end

  dht_clock_gate u_table_gate (
    .clk       (clk_core),
    .enable    (table_write),
    .scan_en (scan_en),
    .gclk      (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_addr <= write_addr[10:0];
    table_data <= write_data;
  end

endmodule
