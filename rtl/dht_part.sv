// Trigger partition

module dht_part #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,
  input  logic        xing_start,
  input  logic [11:0] xing_num,
  input  logic        xing_resync,
  input  logic        cfg_run,
  input  logic [8:0]  cfg_tot_break,
  input  logic [7:0]  cfg_clu_tol,
  input  logic        cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        acc_valid,
  input  logic [11:0] acc_xing,
  output logic        clu_valid,
  output logic        clu_last,
  output logic [79:0] clu_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic              part_rst_n;
  logic              reset_seen;
  logic              reset_held;
  logic              run;
  logic [8:0]        tot_break;
  logic [7:0]        clu_tol;
  logic              walk_write;
  logic [8:0]        walk_addr;
  logic [15:0]       walk_data;
  logic              tof_write;
  logic [7:0]        tof_addr;
  logic [1:0]        tof_quarter;
  logic [15:0]       tof_data;
  logic              write_dropped;

  logic              close_valid;
  logic [11:0]       close_xing;
  logic [2:0]        close_count;
  logic [3:0][7:0]   close_pad;
  logic [3:0][9:0]   close_toa;
  logic [3:0][8:0]   close_tot;
  logic [3:0][11:0]  close_time;
  logic              count_late;
  logic              count_overflow;
  logic              count_guard;

  logic              bank_write;
  logic [8:0]        write_addr;
  logic [63:0]       bank0_wdata;
  logic [63:0]       bank1_wdata;
  logic [11:0]       last_xing;
  logic [9:0]        written;
  logic              resync_start;
  logic              bank_read;
  logic [8:0]        read_addr;
  logic              bank_enable;
  logic [8:0]        bank_addr;
  logic [63:0]       bank0_rdata;
  logic [63:0]       bank1_rdata;

  logic              seed_valid;
  logic              seed_last;
  logic [7:0]        seed_pad;
  logic [11:0]       seed_time;
  logic [11:0]       seed_xing;
  logic              cluster_drop;
  logic              table_enable;
  logic              table_write;
  logic [7:0]        table_addr;
  logic [63:0]       table_wdata;
  logic [63:0]       table_wmask;
  logic [63:0]       table_rdata;

  logic [7:0]        late_hits;
  logic [7:0]        overflow_hits;
  logic [7:0]        other_drops;

  // Assert the core reset on a clock edge
  // The fall at the pin is sampled twice before it reaches the registers,
  // so no register that drives a macro's controls changes between edges.
  // The release passes at once: the top releases the pin on a clock edge.
  // In test mode the tester drives the reset from the pin.
  always_ff @(posedge clk_core) begin
    reset_seen <= rst_core_n;
    reset_held <= reset_seen;
  end

  assign part_rst_n = rst_core_n | (reset_held & !test_mode);

  // Configuration and quiet rule
  dht_part_config u_config (
    .clk           (clk_core),
    .rst_n         (part_rst_n),
    .cfg_run       (cfg_run),
    .cfg_tot_break (cfg_tot_break),
    .cfg_clu_tol   (cfg_clu_tol),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .run           (run),
    .tot_break     (tot_break),
    .clu_tol       (clu_tol),
    .walk_write    (walk_write),
    .walk_addr     (walk_addr),
    .walk_data     (walk_data),
    .tof_write     (tof_write),
    .tof_addr      (tof_addr),
    .tof_quarter   (tof_quarter),
    .tof_data      (tof_data),
    .write_dropped (write_dropped)
  );

  // Hit input, walk correction and window
  dht_front #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_front (
    .clk            (clk_core),
    .rst_n          (part_rst_n),
    .ready_rst_n    (rst_core_n),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .xing_start     (xing_start),
    .xing_num       (xing_num),
    .xing_resync    (xing_resync),
    .run            (run),
    .tot_break      (tot_break),
    .walk_write     (walk_write),
    .walk_addr      (walk_addr),
    .walk_data      (walk_data),
    .close_valid    (close_valid),
    .close_xing     (close_xing),
    .close_count    (close_count),
    .close_pad      (close_pad),
    .close_toa      (close_toa),
    .close_tot      (close_tot),
    .close_time     (close_time),
    .count_late     (count_late),
    .count_overflow (count_overflow),
    .count_guard    (count_guard)
  );

  // Latency-buffer write
  dht_lb_write u_lb_write (
    .clk         (clk_core),
    .rst_n       (part_rst_n),
    .xing_start  (xing_start),
    .xing_resync (xing_resync),
    .close_valid (close_valid),
    .close_xing  (close_xing),
    .close_count (close_count),
    .close_pad   (close_pad),
    .close_toa   (close_toa),
    .close_tot   (close_tot),
    .bank_write  (bank_write),
    .write_addr  (write_addr),
    .bank0_wdata (bank0_wdata),
    .bank1_wdata (bank1_wdata),
    .last_xing    (last_xing),
    .written      (written),
    .resync_start (resync_start)
  );

  // Share the bank port, write first
  assign bank_enable = bank_write || bank_read;
  assign bank_addr   = bank_write ? write_addr : read_addr;

  dht_sram_512x64 u_lb0 (
    .clk    (clk_core),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (bank0_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (bank0_rdata)
  );

  dht_sram_512x64 u_lb1 (
    .clk    (clk_core),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (bank1_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (bank1_rdata)
  );

  // Accepts and records
  dht_lb_readout u_lb_readout (
    .clk           (clk_core),
    .rst_n         (part_rst_n),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_xing      (acc_xing),
    .bank_write    (bank_write),
    .last_xing     (last_xing),
    .written       (written),
    .resync_start  (resync_start),
    .late_hits     (late_hits),
    .overflow_hits (overflow_hits),
    .other_drops   (other_drops),
    .bank_read     (bank_read),
    .read_addr     (read_addr),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_last       (rd_last)
  );

  // Clustering
  dht_cluster u_cluster (
    .clk          (clk_core),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .clu_tol      (clu_tol),
    .close_valid  (close_valid),
    .close_xing   (close_xing),
    .close_count  (close_count),
    .close_pad    (close_pad),
    .close_tot    (close_tot),
    .close_time   (close_time),
    .seed_valid   (seed_valid),
    .seed_last    (seed_last),
    .seed_pad     (seed_pad),
    .seed_time    (seed_time),
    .seed_xing    (seed_xing),
    .cluster_drop (cluster_drop)
  );

  // Time of flight
  dht_tof u_residuals (
    .clk          (clk_core),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .seed_valid   (seed_valid),
    .seed_last    (seed_last),
    .seed_pad     (seed_pad),
    .seed_time    (seed_time),
    .seed_xing    (seed_xing),
    .tof_write    (tof_write),
    .tof_addr     (tof_addr),
    .tof_quarter  (tof_quarter),
    .tof_data     (tof_data),
    .table_enable (table_enable),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_wmask  (table_wmask),
    .table_rdata  (table_rdata),
    .clu_valid    (clu_valid),
    .clu_last     (clu_last),
    .clu_data     (clu_data)
  );

  dht_sram_256x64 u_tof (
    .clk    (clk_core),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .wmask  (table_wmask),
    .rdata  (table_rdata)
  );

  // Drop counters
  dht_part_counters u_counters (
    .clk            (clk_core),
    .rst_n          (part_rst_n),
    .count_late     (count_late),
    .count_overflow (count_overflow),
    .count_guard    (count_guard),
    .cluster_drop   (cluster_drop),
    .write_dropped  (write_dropped),
    .late_hits      (late_hits),
    .overflow_hits  (overflow_hits),
    .other_drops    (other_drops)
  );

  // Leave the chains to the flow
  assign scan_out = '0;

endmodule
