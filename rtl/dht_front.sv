// Partition front end

module dht_front #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,
  input  logic             hit_valid,
  output logic             hit_ready,
  input  logic [31:0]      hit_data,
  input  logic             xing_start,
  input  logic [11:0]      xing_num,
  input  logic             xing_resync,
  input  logic             run,
  input  logic [8:0]       tot_break,
  input  logic             walk_write,
  input  logic [8:0]       walk_addr,
  input  logic [15:0]      walk_data,
  output logic             close_valid,
  output logic [11:0]      close_xing,
  output logic [2:0]       close_count,
  output logic [3:0][7:0]  close_pad,
  output logic [3:0][9:0]  close_toa,
  output logic [3:0][8:0]  close_tot,
  output logic [3:0][11:0] close_time,
  output logic             count_late,
  output logic             count_overflow,
  output logic             count_guard
);

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(WINDOW_DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] INDEX_WRAP = INDEX_WIDTH'(WINDOW_DEPTH);

  // Pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_start;
  logic [11:0] pin_number;
  logic        pin_resync;

  // hit_ready falls with the reset at the pin, which reaches the other
  // registers two edges later
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      pin_start  <= 1'b0;
      pin_resync <= 1'b0;
    end else begin
      pin_valid  <= hit_valid & hit_ready;
      pin_start  <= xing_start;
      pin_resync <= xing_resync;
    end
  end

  always_ff @(posedge clk) begin
    pin_data   <= hit_data;
    pin_number <= xing_num;
  end

  logic [4:0] hit_tag;
  logic [7:0] hit_pad;
  logic [9:0] hit_toa;
  logic [8:0] hit_tot;

  assign hit_tag = pin_data[31:27];
  assign hit_pad = pin_data[26:19];
  assign hit_toa = pin_data[18:9];
  assign hit_tot = pin_data[8:0];

  // Track the entry of the crossing at the pins
  // Entries are used in crossing order around a ring, so the entry of the
  // crossing at the pins is also the entry that its close will retag.
  logic [INDEX_WIDTH-1:0] index_held;
  logic [INDEX_WIDTH-1:0] index_current;

  assign index_current = !pin_start ? index_held :
                         index_held == LAST_INDEX ? '0 :
                         index_held + 1'b1;

  // Guard the first crossings after a resynchronization
  // Entries are not cleared when a resynchronization starts. Each one is
  // retagged and emptied by one of the next D closes, none of which is
  // reported, and the guard keeps every new hit out until then. Hits already
  // in the pipeline land in old entries and are counted by the old contents.
  logic guard_held;
  logic guard_current;

  assign guard_current = pin_start ? pin_resync | (guard_held & pin_number != 12'(WINDOW_DEPTH)) : guard_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_held <= LAST_INDEX;
      guard_held <= 1'b1;
    end else begin
      index_held <= index_current;
      guard_held <= guard_current;
    end
  end

  // Judge the hit at the pins
  logic [4:0]             distance;
  logic                   late;
  logic                   judged;
  logic                   store;
  logic [INDEX_WIDTH:0]   target_difference;
  logic [INDEX_WIDTH-1:0] target_index;

  assign distance = pin_number[4:0] - hit_tag;
  assign late     = distance >= 5'(WINDOW_DEPTH);
  assign judged   = pin_valid & run;
  assign store    = judged & ~guard_current & ~late;

  assign target_difference = {1'b0, index_current} - {1'b0, distance[INDEX_WIDTH-1:0]};
  assign target_index      = target_difference[INDEX_WIDTH] ? target_difference[INDEX_WIDTH-1:0] + INDEX_WRAP
                                                            : target_difference[INDEX_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_guard <= 1'b0;
      count_late  <= 1'b0;
    end else begin
      count_guard <= judged & guard_current;
      count_late  <= judged & ~guard_current & late;
    end
  end

  // Note the crossing that this start will close
  // Starts come exactly three cycles apart and the close follows its start
  // by three stages, so these registers still hold it at the close.
  logic [11:0]             close_number;
  logic [WINDOW_DEPTH-1:0] close_entry;
  logic                    close_in_epoch;
  logic [2:0]              start_delay;
  logic                    close;
  logic                    close_report;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_entry    <= '0;
      close_in_epoch <= 1'b0;
    end else if (pin_start) begin
      close_entry    <= WINDOW_DEPTH'(1) << index_current;
      close_in_epoch <= ~guard_current;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_start) begin
      close_number <= pin_number - 12'(WINDOW_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], pin_start};
    end
  end

  // Drop the report when a resynchronization starts before the close,
  // because that empties the closing entry.
  assign close        = start_delay[2];
  assign close_report = close_in_epoch & ~(pin_start & pin_resync);

  // Hit pipeline
  logic                    stage2_valid;
  logic                    stage3_valid;
  logic [INDEX_WIDTH-1:0]  stage2_index;
  logic [INDEX_WIDTH-1:0]  stage3_index;
  logic [WINDOW_DEPTH-1:0] stage4_entry;
  logic [26:0]             stage2_fields;
  logic [26:0]             stage3_fields;
  logic [26:0]             stage4_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_entry <= '0;
    end else begin
      stage2_valid <= store;
      stage3_valid <= stage2_valid;
      stage4_entry <= stage3_valid ? WINDOW_DEPTH'(1) << stage3_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage2_index  <= target_index;
    stage3_index  <= stage2_index;
    stage2_fields <= {hit_pad, hit_toa, hit_tot};
    stage3_fields <= stage2_fields;
    stage4_fields <= stage3_fields;
  end

  // Correct the time
  logic [11:0] corrected_time;

  dht_walk u_correction (
    .clk           (clk),
    .read          (store),
    .pad           (hit_pad),
    .tot           (hit_tot),
    .tot_break     (tot_break),
    .table_write   (walk_write),
    .table_addr    (walk_addr),
    .table_data    (walk_data),
    .delayed_toa   (stage3_fields[18:9]),
    .delayed_tot   (stage3_fields[8:0]),
    .corrected_time(corrected_time)
  );

  // Reorder window
  dht_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en   (scan_en),
    .write_entry (stage4_entry),
    .write_data  ({stage4_fields, corrected_time}),
    .close       (close),
    .close_entry (close_entry),
    .close_report(close_report),
    .close_number(close_number),
    .close_valid (close_valid),
    .close_xing  (close_xing),
    .close_count (close_count),
    .close_pad   (close_pad),
    .close_toa   (close_toa),
    .close_tot   (close_tot),
    .close_time  (close_time),
    .overflow    (count_overflow)
  );

endmodule
