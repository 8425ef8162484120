// Hit clustering

module dht_cluster (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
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
  localparam int PAIR_LOW  [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [3:0]             hit_valid;
  logic [PAIRS-1:0]       near;
  logic [PAIRS-1:0]       tot_wins;
  logic                   pairs_valid;
  logic [3:0]             pairs_hits;
  logic [PAIRS-1:0]       pairs_near;
  logic [PAIRS-1:0]       pairs_tot_wins;
  logic                   slot_clk;
  logic [11:0]            slot_xing;
  logic [3:0][7:0]        slot_pad;
  logic [3:0][11:0]       slot_time;
  logic [3:0][3:0]        link;
  logic [3:0][3:0]        reach_two;
  logic [3:0][3:0]        reach;
  logic [3:0][3:0]        beats;
  logic [3:0]             leader;
  logic [3:0]             seed;
  logic                   groups_valid;
  logic [PAIRS-1:0]       groups_joined;
  logic [3:0]             groups_leader;
  logic [3:0]             groups_seed;
  logic [3:0][3:0]        joined;
  logic [2:0][3:0]        pick;
  logic [2:0][3:0]        select;
  logic                   order_valid;
  logic [2:0][3:0]        order_select;
  logic [2:0]             order_last;
  logic [2:0]             list_valid;
  logic [2:0]             list_last;
  logic                   list_clk;
  logic [2:0][7:0]        list_pad;
  logic [2:0][11:0]       list_time;
  logic [2:0][7:0]        chosen_pad;
  logic [2:0][11:0]       chosen_time;

  // Compare every pair of slots
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit_valid[slot] = close_count > 3'(slot);
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [4:0]  row_step;
      logic [3:0]  column_step;
      logic [12:0] time_step;
      logic        rows_near;
      logic        columns_near;
      logic        times_near;

      row_step     = {1'b0, close_pad[PAIR_LOW[pair]][6:3]} - {1'b0, close_pad[PAIR_HIGH[pair]][6:3]};
      column_step  = {1'b0, close_pad[PAIR_LOW[pair]][2:0]} - {1'b0, close_pad[PAIR_HIGH[pair]][2:0]};
      time_step    = {close_time[PAIR_LOW[pair]][11], close_time[PAIR_LOW[pair]]}
                   - {close_time[PAIR_HIGH[pair]][11], close_time[PAIR_HIGH[pair]]};
      rows_near    = (row_step == 5'd0) || (row_step == 5'd1) || (row_step == 5'h1f);
      columns_near = (column_step == 4'd0) || (column_step == 4'd1) || (column_step == 4'hf);
      times_near   = ($signed(time_step) <= $signed({5'b0, clu_tol}))
                  && ($signed(time_step) >= -$signed({5'b0, clu_tol}));

      near[pair]     = hit_valid[PAIR_LOW[pair]] && hit_valid[PAIR_HIGH[pair]] && rows_near && columns_near && times_near;
      tot_wins[pair] = close_tot[PAIR_LOW[pair]] >= close_tot[PAIR_HIGH[pair]];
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
    .test_mode (test_mode),
    .gclk      (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_xing <= close_xing;
    slot_pad  <= close_pad;
    slot_time <= close_time;
  end

  // Expand the pairs into a link matrix
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      link[slot][slot]  = pairs_hits[slot];
      beats[slot][slot] = 1'b1;
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      link[PAIR_LOW[pair]][PAIR_HIGH[pair]]  = pairs_near[pair];
      link[PAIR_HIGH[pair]][PAIR_LOW[pair]]  = pairs_near[pair];
      beats[PAIR_LOW[pair]][PAIR_HIGH[pair]] = pairs_tot_wins[pair];
      beats[PAIR_HIGH[pair]][PAIR_LOW[pair]] = !pairs_tot_wins[pair];
    end
  end

  // Close the links over paths of up to three steps
  always_comb begin
    for (int from = 0; from < 4; from++) begin
      for (int to = 0; to < 4; to++) begin
        reach_two[from][to] = |(link[from] & {link[3][to], link[2][to], link[1][to], link[0][to]});
      end
    end

    for (int from = 0; from < 4; from++) begin
      for (int to = 0; to < 4; to++) begin
        reach[from][to] = |(reach_two[from] & {reach_two[3][to], reach_two[2][to], reach_two[1][to], reach_two[0][to]});
      end
    end
  end

  // Find each cluster's lowest slot and its seed
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      leader[slot] = pairs_hits[slot];
      seed[slot]   = pairs_hits[slot];
      for (int other = 0; other < 4; other++) begin
        if (other < slot && reach[slot][other]) begin
          leader[slot] = 1'b0;
        end
        if (reach[slot][other] && !beats[slot][other]) begin
          seed[slot] = 1'b0;
        end
      end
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
      for (int pair = 0; pair < PAIRS; pair++) begin
        groups_joined[pair] <= reach[PAIR_LOW[pair]][PAIR_HIGH[pair]];
      end
      groups_leader <= leader;
      groups_seed   <= seed;
    end
  end

  // Count a fourth cluster as a drop
  assign cluster_drop = groups_valid && (groups_leader == 4'b1111);

  // Order the clusters by their lowest slot
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      joined[slot][slot] = 1'b1;
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      joined[PAIR_LOW[pair]][PAIR_HIGH[pair]] = groups_joined[pair];
      joined[PAIR_HIGH[pair]][PAIR_LOW[pair]] = groups_joined[pair];
    end

    pick[0] = groups_leader & (~groups_leader + 4'd1);
    pick[1] = (groups_leader & ~pick[0]) & (~(groups_leader & ~pick[0]) + 4'd1);
    pick[2] = (groups_leader & ~pick[0] & ~pick[1]) & (~(groups_leader & ~pick[0] & ~pick[1]) + 4'd1);

    for (int cluster = 0; cluster < 3; cluster++) begin
      for (int slot = 0; slot < 4; slot++) begin
        select[cluster][slot] = groups_seed[slot] && ((pick[cluster] & joined[slot]) != 4'd0);
      end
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
  always_comb begin
    for (int cluster = 0; cluster < 3; cluster++) begin
      chosen_pad[cluster]  = '0;
      chosen_time[cluster] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        chosen_pad[cluster]  = chosen_pad[cluster] | ({8{order_select[cluster][slot]}} & slot_pad[slot]);
        chosen_time[cluster] = chosen_time[cluster] | ({12{order_select[cluster][slot]}} & slot_time[slot]);
      end
    end
  end

  // Load the cluster list, then shift one cluster out per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_last  <= '0;
    end else if (order_valid && run) begin
      for (int cluster = 0; cluster < 3; cluster++) begin
        list_valid[cluster] <= order_select[cluster] != 4'd0;
      end
      list_last <= order_last;
    end else begin
      list_valid <= {1'b0, list_valid[2:1]} & {3{run}};
      list_last  <= {1'b0, list_last[2:1]};
    end
  end

  dht_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (order_valid || (list_valid[2:1] != 2'd0)),
    .test_mode (test_mode),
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
