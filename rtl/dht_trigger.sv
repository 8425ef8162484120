// Trigger path

module dht_trigger (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_core_n_port,
  input  logic              clk_link,
  input  logic              rst_link_n_port,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              xing_start,
  input  logic [3:0]        clu_valid,
  // The merge places clusters by crossing phase, so clu_last and the low
  // bits of the cluster time are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        clu_last,
  input  logic [3:0][79:0]  clu_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]       late_thr,
  input  logic [15:0][11:0] vertex,
  output logic [3:0]        candidate_drops,
  output logic              trg_valid,
  input  logic              trg_ready,
  output logic [31:0]       trg_data
);

  logic [3:0]              late_valid;
  logic [3:0][27:0]        late_fields;
  logic                    merge_valid;
  logic [3:0]              merge_total;
  logic [1:0]              merge_last;
  logic [3:0][31:0]        merge_words;
  logic                    link_active;
  logic [2:0]              read_gray;
  logic                    write_open;
  logic [2:0]              write_gray;
  logic [3:0][1:0]         entry_last;
  logic [3:0][3:0][31:0]   entry_words;

  // Lanes in the band above each partition. Each lane folds the threshold
  // into the vertex times in registers of its own, so that no register
  // drives all four lanes across the die.
  dht_vertex_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .clu_valid     (clu_valid[0]),
    .clu_residuals (clu_data[0][47:0]),
    .clu_fields    ({clu_data[0][79:60], clu_data[0][59:52]}),
    .late_thr      (late_thr),
    .vertex        (vertex),
    .late_valid    (late_valid[0]),
    .late_fields   (late_fields[0])
  );

  dht_vertex_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .clu_valid     (clu_valid[1]),
    .clu_residuals (clu_data[1][47:0]),
    .clu_fields    ({clu_data[1][79:60], clu_data[1][59:52]}),
    .late_thr      (late_thr),
    .vertex        (vertex),
    .late_valid    (late_valid[1]),
    .late_fields   (late_fields[1])
  );

  dht_vertex_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .clu_valid     (clu_valid[2]),
    .clu_residuals (clu_data[2][47:0]),
    .clu_fields    ({clu_data[2][79:60], clu_data[2][59:52]}),
    .late_thr      (late_thr),
    .vertex        (vertex),
    .late_valid    (late_valid[2]),
    .late_fields   (late_fields[2])
  );

  dht_vertex_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .clu_valid     (clu_valid[3]),
    .clu_residuals (clu_data[3][47:0]),
    .clu_fields    ({clu_data[3][79:60], clu_data[3][59:52]}),
    .late_thr      (late_thr),
    .vertex        (vertex),
    .late_valid    (late_valid[3]),
    .late_fields   (late_fields[3])
  );

  // Merge at the centre
  dht_merge u_merge (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .xing_start  (xing_start),
    .late_valid  (late_valid),
    .late_fields (late_fields),
    .merge_valid (merge_valid),
    .merge_total (merge_total),
    .merge_last  (merge_last),
    .merge_words (merge_words)
  );

  // Trigger FIFO into clk_link
  dht_trigger_fifo u_fifo (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .merge_valid     (merge_valid),
    .merge_total     (merge_total),
    .merge_last      (merge_last),
    .merge_words     (merge_words),
    .link_active     (link_active),
    .read_gray       (read_gray),
    .write_open      (write_open),
    .write_gray      (write_gray),
    .entry_last      (entry_last),
    .entry_words     (entry_words),
    .candidate_drops (candidate_drops)
  );

  dht_trigger_link u_link (
    .clk_link        (clk_link),
    .rst_link_n_port (rst_link_n_port),
    .rst_core_n_port (rst_core_n_port),
    .test_mode       (test_mode),
    .write_open      (write_open),
    .write_gray      (write_gray),
    .entry_last      (entry_last),
    .entry_words     (entry_words),
    .link_active     (link_active),
    .read_gray       (read_gray),
    .trg_valid       (trg_valid),
    .trg_ready       (trg_ready),
    .trg_data        (trg_data)
  );

endmodule
