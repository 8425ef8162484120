// Lane registers above a partition

module dht_top_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        release_lane,
  input  logic        xing_start,
  input  logic [11:0] xing_num,
  input  logic        xing_resync,
  input  logic        run,
  input  logic [8:0]  tot_break,
  input  logic [7:0]  clu_tol,
  input  logic        table_valid,
  input  logic [10:0] table_addr,
  input  logic [15:0] table_data,
  input  logic        acc_valid,
  input  logic [11:0] acc_xing,
  output logic        part_rst_n,
  output logic        part_xing_start,
  output logic [11:0] part_xing_num,
  output logic        part_xing_resync,
  output logic        part_cfg_run,
  output logic [8:0]  part_cfg_tot_break,
  output logic [7:0]  part_cfg_clu_tol,
  output logic        part_cfg_valid,
  output logic [10:0] part_cfg_addr,
  output logic [15:0] part_cfg_data,
  output logic        part_acc_valid,
  output logic [11:0] part_acc_xing,
  input  logic        part_rd_valid,
  input  logic [31:0] part_rd_data,
  input  logic        part_rd_last,
  output logic        word_valid,
  output logic [32:0] word
);

  logic release_partition;

  // Release the partition. The tester drives the partition reset directly in
  // test mode, because this flop sits on a scan chain.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_partition <= 1'b0;
    end else begin
      release_partition <= release_lane;
    end
  end

  assign part_rst_n = test_mode ? rst_core_n : release_partition;

  // Register controls towards the partition
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      part_xing_start    <= 1'b0;
      part_xing_num      <= '0;
      part_xing_resync   <= 1'b0;
      part_cfg_run       <= 1'b0;
      part_cfg_tot_break <= '0;
      part_cfg_clu_tol   <= '0;
      part_acc_valid     <= 1'b0;
      word_valid         <= 1'b0;
    end else begin
      part_xing_start    <= xing_start;
      part_xing_num      <= xing_num;
      part_xing_resync   <= xing_resync;
      part_cfg_run       <= run;
      part_cfg_tot_break <= tot_break;
      part_cfg_clu_tol   <= clu_tol;
      part_acc_valid     <= acc_valid;
      word_valid         <= part_rd_valid;
    end
  end

  // Register data towards the partition, and the table write without a
  // reset so that one whose data word came before a core reset is carried out
  always_ff @(posedge clk_core) begin
    part_cfg_valid     <= table_valid;
    part_cfg_addr      <= table_addr;
    part_cfg_data      <= table_data;
    part_acc_xing      <= acc_xing;
  end

  // Register record words towards the centre
  always_ff @(posedge clk_core) begin
    word <= {part_rd_last, part_rd_data};
  end

endmodule
