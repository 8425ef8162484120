// Partition configuration

module dht_part_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic [8:0]  cfg_tot_break,
  input  logic [7:0]  cfg_clu_tol,
  input  logic        cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        run,
  output logic [8:0]  tot_break,
  output logic [7:0]  clu_tol,
  output logic        walk_write,
  output logic [8:0]  walk_addr,
  output logic [15:0] walk_data,
  output logic        tof_write,
  output logic [7:0]  tof_addr,
  output logic [1:0]  tof_quarter,
  output logic [15:0] tof_data,
  output logic        write_dropped
);

  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic        table_valid;
  logic [10:0] table_addr;
  logic [15:0] table_data;
  logic [2:0]  idle_cycles;
  logic        quiet;

  // Register the levels at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      tot_break <= '0;
      clu_tol   <= '0;
    end else begin
      run       <= cfg_run;
      tot_break <= cfg_tot_break;
      clu_tol   <= cfg_clu_tol;
    end
  end

  // Register the table write at the pins
  // No reset: a write whose data word came before a core reset is carried
  // out, and cfg_valid stays low while the core is in reset, which empties
  // this register.
  always_ff @(posedge clk) begin
    table_valid <= cfg_valid;
    table_addr  <= cfg_addr;
    table_data  <= cfg_data;
  end

  // Count the cycles with the run enable low
  // The count starts full, because nothing reads a table after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= QUIET_CYCLES;
    end else if (run) begin
      idle_cycles <= '0;
    end else if (idle_cycles != QUIET_CYCLES) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  // Quiet after eight cycles in a row with the run enable low
  assign quiet = !run && (idle_cycles == QUIET_CYCLES);

  // Steer an accepted write to its table
  assign walk_write    = table_valid && quiet && !table_addr[10];
  assign walk_addr     = table_addr[8:0];
  assign walk_data     = table_data;
  assign tof_write     = table_valid && quiet && table_addr[10];
  assign tof_addr      = table_addr[9:2];
  assign tof_quarter   = table_addr[1:0];
  assign tof_data      = table_data;
  assign write_dropped = table_valid && !quiet;

endmodule
