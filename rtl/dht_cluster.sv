// Hit clustering

module dht_cluster (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic [7:0]       clu_tol,
  input  logic             close_valid,
  input  logic [11:0]      close_xing,
  input  logic [2:0]       close_count,
  input  logic [3:0][7:0]  close_pad,
  input  logic [3:0][8:0]  close_tot,
  input  logic [3:0][11:0] close_time,
  output logic             seed_valid,
  output logic             seed_last,
  output logic [7:0]       seed_pad,
  output logic [11:0]      seed_time,
  output logic [11:0]      seed_xing,
  output logic             cluster_drop
);

  localparam int PAIRS = 6;

  // Number the pairs 01, 02, 03, 12, 13, 23
  function automatic int pair_of(input int first, input int second);
    int low;
    int high;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  logic [3:0]       hit_valid;
  logic [PAIRS-1:0] near;
  logic [PAIRS-1:0] tot_wins;
  logic             pairs_valid;
  logic [3:0]       pairs_hits;
  logic [PAIRS-1:0] pairs_near;
  logic [PAIRS-1:0] pairs_tot_wins;
  logic             slot_clk;
  logic [11:0]      slot_xing;
  logic [3:0][7:0]  slot_pad;
  logic [3:0][11:0] slot_time;
  logic [3:0][3:0]  link;
  logic [3:0][3:0]  beats;
  logic [3:0][3:0]  reach_two;
  logic [3:0][3:0]  reach;
  logic [PAIRS-1:0] joined_now;
  logic [3:0]       leader;
  logic [3:0]       seed;
  logic             groups_valid;
  logic [PAIRS-1:0] groups_joined;
  logic [3:0]       groups_leader;
  logic [3:0]       groups_seed;
  logic [3:0][3:0]  joined;
  logic [2:0][3:0]  pick;
  logic [2:0][3:0]  select;
  logic             order_valid;
  logic [2:0][3:0]  order_select;
  logic [2:0]       order_last;
  logic [2:0]       list_valid;
  logic [2:0]       list_last;
  logic             list_clk;
  logic [2:0][7:0]  list_pad;
  logic [2:0][11:0] list_time;
  logic [2:0][7:0]  chosen_pad;
  logic [2:0][11:0] chosen_time;

  // Compare every pair of slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_hit
    assign hit_valid[slot] = close_count > 3'(slot);
  end

  for (genvar low = 0; low < 3; low++) begin : g_low
    for (genvar high = low + 1; high < 4; high++) begin : g_high
      localparam int PAIR = pair_of(low, high);

      logic [4:0]  row_step;
      logic [3:0]  column_step;
      logic [12:0] time_step;
      logic        rows_near;
      logic        columns_near;
      logic        times_near;

      assign row_step     = {1'b0, close_pad[low][6:3]} - {1'b0, close_pad[high][6:3]};
      assign column_step  = {1'b0, close_pad[low][2:0]} - {1'b0, close_pad[high][2:0]};
      assign time_step    = {close_time[low][11], close_time[low]} - {close_time[high][11], close_time[high]};
      assign rows_near    = (row_step == 5'd0) || (row_step == 5'd1) || (row_step == 5'h1f);
      assign columns_near = (column_step == 4'd0) || (column_step == 4'd1) || (column_step == 4'hf);
      assign times_near   = ($signed(time_step) <= $signed({5'b0, clu_tol}))
                         && ($signed(time_step) >= -$signed({5'b0, clu_tol}));

      assign near[PAIR]     = hit_valid[low] && hit_valid[high] && rows_near && columns_near && times_near;
      assign tot_wins[PAIR] = close_tot[low] >= close_tot[high];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
    end else begin
      pairs_valid <= close_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      pairs_hits     <= hit_valid;
      pairs_near     <= near;
      pairs_tot_wins <= tot_wins;
    end
  end

  // Hold the slot fields until the clusters are picked
  dht_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (close_valid && run),
    .scan_en (scan_en),
    .gclk      (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_xing <= close_xing;
    slot_pad  <= close_pad;
    slot_time <= close_time;
  end

  // Expand the pairs into symmetric link and tot matrices
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      if (row == column) begin : g_self
        assign link[row][column]  = pairs_hits[row];
        assign beats[row][column] = 1'b1;
      end else if (row < column) begin : g_upper
        assign link[row][column]  = pairs_near[pair_of(row, column)];
        assign beats[row][column] = pairs_tot_wins[pair_of(row, column)];
      end else begin : g_lower
        assign link[row][column]  = pairs_near[pair_of(row, column)];
        assign beats[row][column] = !pairs_tot_wins[pair_of(row, column)];
      end

      // Square the matrix twice to join paths of up to four links
      assign reach_two[row][column] = |(link[row] & link[column]);
      assign reach[row][column]     = |(reach_two[row] & reach_two[column]);
    end
  end

  // Find each cluster's lowest slot and its seed
  for (genvar slot = 0; slot < 4; slot++) begin : g_seed
    localparam logic [3:0] BELOW = 4'((1 << slot) - 1);

    assign leader[slot] = pairs_hits[slot] && ((reach[slot] & BELOW) == 4'd0);
    assign seed[slot]   = pairs_hits[slot] && ((reach[slot] & ~beats[slot]) == 4'd0);
  end

  for (genvar low = 0; low < 3; low++) begin : g_join
    for (genvar high = low + 1; high < 4; high++) begin : g_high
      assign joined_now[pair_of(low, high)] = reach[low][high];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_valid <= 1'b0;
    end else begin
      groups_valid <= pairs_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    if (pairs_valid) begin
      groups_joined <= joined_now;
      groups_leader <= leader;
      groups_seed   <= seed;
    end
  end

  // Count a fourth cluster as a drop
  assign cluster_drop = groups_valid && (groups_leader == 4'b1111);

  // Order the clusters by their lowest slot
  for (genvar row = 0; row < 4; row++) begin : g_joined_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      if (row == column) begin : g_self
        assign joined[row][column] = 1'b1;
      end else begin : g_other
        assign joined[row][column] = groups_joined[pair_of(row, column)];
      end
    end
  end

  assign pick[0] = groups_leader & (~groups_leader + 4'd1);
  assign pick[1] = (groups_leader & ~pick[0]) & (~(groups_leader & ~pick[0]) + 4'd1);
  assign pick[2] = (groups_leader & ~pick[0] & ~pick[1]) & (~(groups_leader & ~pick[0] & ~pick[1]) + 4'd1);

  for (genvar cluster = 0; cluster < 3; cluster++) begin : g_cluster
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign select[cluster][slot] = groups_seed[slot] && ((pick[cluster] & joined[slot]) != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= groups_valid && run;
    end
  end

  always_ff @(posedge clk) begin
    if (groups_valid) begin
      order_select <= select;
      order_last   <= {pick[2] != 4'd0,
                       (pick[1] != 4'd0) && (pick[2] == 4'd0),
                       (pick[0] != 4'd0) && (pick[1] == 4'd0)};
    end
  end

  // Take each seed's pad and time
  for (genvar cluster = 0; cluster < 3; cluster++) begin : g_chosen
    assign chosen_pad[cluster]  = ({8{order_select[cluster][0]}} & slot_pad[0])
                                | ({8{order_select[cluster][1]}} & slot_pad[1])
                                | ({8{order_select[cluster][2]}} & slot_pad[2])
                                | ({8{order_select[cluster][3]}} & slot_pad[3]);
    assign chosen_time[cluster] = ({12{order_select[cluster][0]}} & slot_time[0])
                                | ({12{order_select[cluster][1]}} & slot_time[1])
                                | ({12{order_select[cluster][2]}} & slot_time[2])
                                | ({12{order_select[cluster][3]}} & slot_time[3]);
  end

  // Load the cluster list, then shift one cluster out per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_last  <= '0;
    end else if (order_valid && run) begin
      list_valid <= {order_select[2] != 4'd0, order_select[1] != 4'd0, order_select[0] != 4'd0};
      list_last  <= order_last;
    end else begin
      list_valid <= {1'b0, list_valid[2:1]} & {3{run}};
      list_last  <= {1'b0, list_last[2:1]};
    end
  end

  dht_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (order_valid || (list_valid[2:1] != 2'd0)),
    .scan_en (scan_en),
    .gclk      (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (order_valid) begin
      list_pad  <= chosen_pad;
      list_time <= chosen_time;
      seed_xing <= slot_xing;
    end else begin
      list_pad  <= {8'b0, list_pad[2:1]};
      list_time <= {12'b0, list_time[2:1]};
    end
  end

  assign seed_valid = list_valid[0];
  assign seed_last  = list_last[0];
  assign seed_pad   = list_pad[0];
  assign seed_time  = list_time[0];

endmodule
