// Alassio-DHT top

module dht_top (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,
  input  logic [31:0] hit3_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [15:0] cmd_data,
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic [31:0] ro_data,
  output logic        trg_valid,
  input  logic        trg_ready,
  output logic [31:0] trg_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic              core_rst_n;
  logic              release_lanes;

  logic              accept;
  logic [11:0]       accept_xing;
  logic              resync;
  logic              write_valid;
  logic [15:0]       write_addr;
  logic [15:0]       write_data;

  logic              xing_start;
  logic [11:0]       xing_num;
  logic              xing_resync;
  logic              pins_start;

  logic [3:0]        run;
  logic [11:0]       late_thr;
  logic [7:0]        clu_tol;
  logic [8:0]        tot_break;
  logic [15:0][11:0] vertex;
  logic [3:0]        table_valid;
  logic [10:0]       table_addr;
  logic [15:0]       table_data;

  logic              acc_valid;
  logic [11:0]       acc_xing;
  logic [11:0]       frame_xing;
  logic              frame_start;
  logic              frame_done;
  logic [3:0]        accept_drop_count;
  logic [3:0]        candidate_drop_count;
  logic [7:0]        accept_drops;
  logic [7:0]        candidate_drops;
  logic [7:0]        resyncs;

  logic [3:0]        part_rst_n;
  logic [3:0]        part_xing_start;
  logic [3:0][11:0]  part_xing_num;
  logic [3:0]        part_xing_resync;
  logic [3:0]        part_cfg_run;
  logic [3:0][8:0]   part_cfg_tot_break;
  logic [3:0][7:0]   part_cfg_clu_tol;
  logic [3:0]        part_cfg_valid;
  logic [3:0][10:0]  part_cfg_addr;
  logic [3:0][15:0]  part_cfg_data;
  logic [3:0]        part_acc_valid;
  logic [3:0][11:0]  part_acc_xing;
  logic [3:0]        part_clu_valid;
  logic [3:0]        part_clu_last;
  logic [3:0][79:0]  part_clu_data;
  logic [3:0]        part_rd_valid;
  logic [3:0][31:0]  part_rd_data;
  logic [3:0]        part_rd_last;
  logic [3:0]        lane_word_valid;
  logic [3:0][32:0]  lane_word;
  logic [3:0]        lane_filled;
  logic [3:0][32:0]  lane_head;
  logic [3:0]        lane_pop;

  // Scan chain k runs from scan_in[k] through chain k of u_part0 to u_part3
  // and then through the top's own flops to scan_out[k]. The links between
  // the partition copies are declared here, so that the netlist after
  // stitching keeps the RTL's connections at each copy's scan inputs. The
  // top's own segment, from u_part3 to scan_out, is inserted by the flow
  // after global placement; until then the chains end open.
  logic [3:0][7:0] part_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]      unused_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_out = part_scan_out[3];

  assign scan_out = '0;

  // Core reset and release
  dht_top_reset u_reset (
    .clk_core        (clk_core),
    .rst_core_n_port (rst_core_n),
    .test_mode       (test_mode),
    .rst_core_n      (core_rst_n),
    .release_lanes   (release_lanes),
    .cmd_ready       (cmd_ready)
  );

  // Commands
  dht_cmd u_cmd (
    .clk_core    (clk_core),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .accept      (accept),
    .accept_xing (accept_xing),
    .resync      (resync),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // Crossing timer
  dht_timer u_timer (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .resync      (resync),
    .xing_start  (xing_start),
    .xing_num    (xing_num),
    .xing_resync (xing_resync),
    .pins_start  (pins_start)
  );

  // Configuration
  dht_config u_config (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .run         (run),
    .late_thr    (late_thr),
    .clu_tol     (clu_tol),
    .tot_break   (tot_break),
    .vertex      (vertex),
    .table_valid (table_valid),
    .table_addr  (table_addr),
    .table_data  (table_data)
  );

  // Accept queue
  dht_accept u_accept (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .accept_xing (accept_xing),
    .resync      (resync),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .acc_valid   (acc_valid),
    .acc_xing    (acc_xing),
    .frame_xing  (frame_xing),
    .drops       (accept_drop_count)
  );

  // Status counters
  dht_top_counters u_counters (
    .clk_core             (clk_core),
    .rst_core_n           (core_rst_n),
    .accept_drop_count    (accept_drop_count),
    .candidate_drop_count (candidate_drop_count),
    .resync               (resync),
    .accept_drops         (accept_drops),
    .candidate_drops      (candidate_drops),
    .resyncs              (resyncs)
  );

  // Hold every rd_ready high. At most two accepts are outstanding and each
  // lane FIFO holds two whole records, so a record word always finds room.

  // Lane 0
  dht_top_lane u_lane0 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .release_lane       (release_lanes),
    .xing_start         (xing_start),
    .xing_num           (xing_num),
    .xing_resync        (xing_resync),
    .run                (run[0]),
    .tot_break          (tot_break),
    .clu_tol            (clu_tol),
    .table_valid        (table_valid[0]),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .acc_valid          (acc_valid),
    .acc_xing           (acc_xing),
    .part_rst_n         (part_rst_n[0]),
    .part_xing_start    (part_xing_start[0]),
    .part_xing_num      (part_xing_num[0]),
    .part_xing_resync   (part_xing_resync[0]),
    .part_cfg_run       (part_cfg_run[0]),
    .part_cfg_tot_break (part_cfg_tot_break[0]),
    .part_cfg_clu_tol   (part_cfg_clu_tol[0]),
    .part_cfg_valid     (part_cfg_valid[0]),
    .part_cfg_addr      (part_cfg_addr[0]),
    .part_cfg_data      (part_cfg_data[0]),
    .part_acc_valid     (part_acc_valid[0]),
    .part_acc_xing      (part_acc_xing[0]),
    .part_rd_valid      (part_rd_valid[0]),
    .part_rd_data       (part_rd_data[0]),
    .part_rd_last       (part_rd_last[0]),
    .word_valid         (lane_word_valid[0]),
    .word               (lane_word[0])
  );

  dht_part u_part0 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[0]),
    .hit_valid     (hit0_valid),
    .hit_ready     (hit0_ready),
    .hit_data      (hit0_data),
    .xing_start    (part_xing_start[0]),
    .xing_num      (part_xing_num[0]),
    .xing_resync   (part_xing_resync[0]),
    .cfg_run       (part_cfg_run[0]),
    .cfg_tot_break (part_cfg_tot_break[0]),
    .cfg_clu_tol   (part_cfg_clu_tol[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_addr      (part_cfg_addr[0]),
    .cfg_data      (part_cfg_data[0]),
    .acc_valid     (part_acc_valid[0]),
    .acc_xing      (part_acc_xing[0]),
    .clu_valid     (part_clu_valid[0]),
    .clu_last      (part_clu_last[0]),
    .clu_data      (part_clu_data[0]),
    .rd_valid      (part_rd_valid[0]),
    .rd_ready      (1'b1),
    .rd_data       (part_rd_data[0]),
    .rd_last       (part_rd_last[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (part_scan_out[0])
  );

  dht_lane_fifo u_fifo0 (
    .clk_core  (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en   (scan_en),
    .push      (lane_word_valid[0]),
    .push_word (lane_word[0]),
    .pop       (lane_pop[0]),
    .filled    (lane_filled[0]),
    .head_word (lane_head[0])
  );

  // Lane 1
  dht_top_lane u_lane1 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .release_lane       (release_lanes),
    .xing_start         (xing_start),
    .xing_num           (xing_num),
    .xing_resync        (xing_resync),
    .run                (run[1]),
    .tot_break          (tot_break),
    .clu_tol            (clu_tol),
    .table_valid        (table_valid[1]),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .acc_valid          (acc_valid),
    .acc_xing           (acc_xing),
    .part_rst_n         (part_rst_n[1]),
    .part_xing_start    (part_xing_start[1]),
    .part_xing_num      (part_xing_num[1]),
    .part_xing_resync   (part_xing_resync[1]),
    .part_cfg_run       (part_cfg_run[1]),
    .part_cfg_tot_break (part_cfg_tot_break[1]),
    .part_cfg_clu_tol   (part_cfg_clu_tol[1]),
    .part_cfg_valid     (part_cfg_valid[1]),
    .part_cfg_addr      (part_cfg_addr[1]),
    .part_cfg_data      (part_cfg_data[1]),
    .part_acc_valid     (part_acc_valid[1]),
    .part_acc_xing      (part_acc_xing[1]),
    .part_rd_valid      (part_rd_valid[1]),
    .part_rd_data       (part_rd_data[1]),
    .part_rd_last       (part_rd_last[1]),
    .word_valid         (lane_word_valid[1]),
    .word               (lane_word[1])
  );

  dht_part u_part1 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[1]),
    .hit_valid     (hit1_valid),
    .hit_ready     (hit1_ready),
    .hit_data      (hit1_data),
    .xing_start    (part_xing_start[1]),
    .xing_num      (part_xing_num[1]),
    .xing_resync   (part_xing_resync[1]),
    .cfg_run       (part_cfg_run[1]),
    .cfg_tot_break (part_cfg_tot_break[1]),
    .cfg_clu_tol   (part_cfg_clu_tol[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_addr      (part_cfg_addr[1]),
    .cfg_data      (part_cfg_data[1]),
    .acc_valid     (part_acc_valid[1]),
    .acc_xing      (part_acc_xing[1]),
    .clu_valid     (part_clu_valid[1]),
    .clu_last      (part_clu_last[1]),
    .clu_data      (part_clu_data[1]),
    .rd_valid      (part_rd_valid[1]),
    .rd_ready      (1'b1),
    .rd_data       (part_rd_data[1]),
    .rd_last       (part_rd_last[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (part_scan_out[0]),
    .scan_out      (part_scan_out[1])
  );

  dht_lane_fifo u_fifo1 (
    .clk_core  (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en   (scan_en),
    .push      (lane_word_valid[1]),
    .push_word (lane_word[1]),
    .pop       (lane_pop[1]),
    .filled    (lane_filled[1]),
    .head_word (lane_head[1])
  );

  // Lane 2
  dht_top_lane u_lane2 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .release_lane       (release_lanes),
    .xing_start         (xing_start),
    .xing_num           (xing_num),
    .xing_resync        (xing_resync),
    .run                (run[2]),
    .tot_break          (tot_break),
    .clu_tol            (clu_tol),
    .table_valid        (table_valid[2]),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .acc_valid          (acc_valid),
    .acc_xing           (acc_xing),
    .part_rst_n         (part_rst_n[2]),
    .part_xing_start    (part_xing_start[2]),
    .part_xing_num      (part_xing_num[2]),
    .part_xing_resync   (part_xing_resync[2]),
    .part_cfg_run       (part_cfg_run[2]),
    .part_cfg_tot_break (part_cfg_tot_break[2]),
    .part_cfg_clu_tol   (part_cfg_clu_tol[2]),
    .part_cfg_valid     (part_cfg_valid[2]),
    .part_cfg_addr      (part_cfg_addr[2]),
    .part_cfg_data      (part_cfg_data[2]),
    .part_acc_valid     (part_acc_valid[2]),
    .part_acc_xing      (part_acc_xing[2]),
    .part_rd_valid      (part_rd_valid[2]),
    .part_rd_data       (part_rd_data[2]),
    .part_rd_last       (part_rd_last[2]),
    .word_valid         (lane_word_valid[2]),
    .word               (lane_word[2])
  );

  dht_part u_part2 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[2]),
    .hit_valid     (hit2_valid),
    .hit_ready     (hit2_ready),
    .hit_data      (hit2_data),
    .xing_start    (part_xing_start[2]),
    .xing_num      (part_xing_num[2]),
    .xing_resync   (part_xing_resync[2]),
    .cfg_run       (part_cfg_run[2]),
    .cfg_tot_break (part_cfg_tot_break[2]),
    .cfg_clu_tol   (part_cfg_clu_tol[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_data      (part_cfg_data[2]),
    .acc_valid     (part_acc_valid[2]),
    .acc_xing      (part_acc_xing[2]),
    .clu_valid     (part_clu_valid[2]),
    .clu_last      (part_clu_last[2]),
    .clu_data      (part_clu_data[2]),
    .rd_valid      (part_rd_valid[2]),
    .rd_ready      (1'b1),
    .rd_data       (part_rd_data[2]),
    .rd_last       (part_rd_last[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (part_scan_out[1]),
    .scan_out      (part_scan_out[2])
  );

  dht_lane_fifo u_fifo2 (
    .clk_core  (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en   (scan_en),
    .push      (lane_word_valid[2]),
    .push_word (lane_word[2]),
    .pop       (lane_pop[2]),
    .filled    (lane_filled[2]),
    .head_word (lane_head[2])
  );

  // Lane 3
  dht_top_lane u_lane3 (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .test_mode          (test_mode),
    .release_lane       (release_lanes),
    .xing_start         (xing_start),
    .xing_num           (xing_num),
    .xing_resync        (xing_resync),
    .run                (run[3]),
    .tot_break          (tot_break),
    .clu_tol            (clu_tol),
    .table_valid        (table_valid[3]),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .acc_valid          (acc_valid),
    .acc_xing           (acc_xing),
    .part_rst_n         (part_rst_n[3]),
    .part_xing_start    (part_xing_start[3]),
    .part_xing_num      (part_xing_num[3]),
    .part_xing_resync   (part_xing_resync[3]),
    .part_cfg_run       (part_cfg_run[3]),
    .part_cfg_tot_break (part_cfg_tot_break[3]),
    .part_cfg_clu_tol   (part_cfg_clu_tol[3]),
    .part_cfg_valid     (part_cfg_valid[3]),
    .part_cfg_addr      (part_cfg_addr[3]),
    .part_cfg_data      (part_cfg_data[3]),
    .part_acc_valid     (part_acc_valid[3]),
    .part_acc_xing      (part_acc_xing[3]),
    .part_rd_valid      (part_rd_valid[3]),
    .part_rd_data       (part_rd_data[3]),
    .part_rd_last       (part_rd_last[3]),
    .word_valid         (lane_word_valid[3]),
    .word               (lane_word[3])
  );

  dht_part u_part3 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[3]),
    .hit_valid     (hit3_valid),
    .hit_ready     (hit3_ready),
    .hit_data      (hit3_data),
    .xing_start    (part_xing_start[3]),
    .xing_num      (part_xing_num[3]),
    .xing_resync   (part_xing_resync[3]),
    .cfg_run       (part_cfg_run[3]),
    .cfg_tot_break (part_cfg_tot_break[3]),
    .cfg_clu_tol   (part_cfg_clu_tol[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_addr      (part_cfg_addr[3]),
    .cfg_data      (part_cfg_data[3]),
    .acc_valid     (part_acc_valid[3]),
    .acc_xing      (part_acc_xing[3]),
    .clu_valid     (part_clu_valid[3]),
    .clu_last      (part_clu_last[3]),
    .clu_data      (part_clu_data[3]),
    .rd_valid      (part_rd_valid[3]),
    .rd_ready      (1'b1),
    .rd_data       (part_rd_data[3]),
    .rd_last       (part_rd_last[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (part_scan_out[2]),
    .scan_out      (part_scan_out[3])
  );

  dht_lane_fifo u_fifo3 (
    .clk_core  (clk_core),
    .rst_core_n (core_rst_n),
    .scan_en   (scan_en),
    .push      (lane_word_valid[3]),
    .push_word (lane_word[3]),
    .pop       (lane_pop[3]),
    .filled    (lane_filled[3]),
    .head_word (lane_head[3])
  );

  // Frame builder
  dht_frame u_frame (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .lane_filled     (lane_filled),
    .lane_head       (lane_head),
    .lane_pop        (lane_pop),
    .frame_xing      (frame_xing),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .accept_drops    (accept_drops),
    .candidate_drops (candidate_drops),
    .resyncs         (resyncs),
    .ro_valid        (ro_valid),
    .ro_ready        (ro_ready),
    .ro_data         (ro_data)
  );

  // Trigger path
  dht_trigger u_trigger (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .rst_core_n_port (rst_core_n),
    .clk_link        (clk_link),
    .rst_link_n_port (rst_link_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .xing_start      (pins_start),
    .clu_valid       (part_clu_valid),
    .clu_last        (part_clu_last),
    .clu_data        (part_clu_data),
    .late_thr        (late_thr),
    .vertex          (vertex),
    .candidate_drops (candidate_drop_count),
    .trg_valid       (trg_valid),
    .trg_ready       (trg_ready),
    .trg_data        (trg_data)
  );

endmodule
