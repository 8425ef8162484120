// Candidate merge

module dht_merge (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             xing_start,
  input  logic [3:0]       late_valid,
  input  logic [3:0][27:0] late_fields,
  output logic             merge_valid,
  output logic [3:0]       merge_total,
  output logic [1:0]       merge_last,
  output logic [3:0][31:0] merge_words
);

  logic        phase1;
  logic        phase2;
  logic        phase0;
  logic [2:0]  slot_load;
  logic [11:0] slot_flag;
  logic [27:0] slot_fields [12];
  logic [3:0]  lane_offset [4];
  logic [3:0]  total;
  logic [11:0] pick [4];
  logic [31:0] words [4];
  logic        merge_load;
  logic        merge_clk;

  // Track the crossing phase at the partition pins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase0 <= 1'b0;
    end else begin
      phase1 <= xing_start;
      phase2 <= phase1;
      phase0 <= phase2;
    end
  end

  // Cluster k leaves the lane register two cycles after its pin cycle,
  // so slot 0 loads in phase 2, slot 1 in phase 0 and slot 2 in phase 1
  assign slot_load = {phase1, phase0, phase2};

  // Centre input slots, flag i = 3 partition + cluster
  for (genvar p = 0; p < 4; p++) begin : g_lane
    for (genvar k = 0; k < 3; k++) begin : g_slot
      logic        slot_clk;
      logic [27:0] fields;

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          slot_flag[3*p+k] <= 1'b0;
        end else if (slot_load[k]) begin
          slot_flag[3*p+k] <= late_valid[p];
        end
      end

      dht_clock_gate u_slot_gate (
        .clk       (clk_core),
        .enable    (slot_load[k] && late_valid[p]),
        .scan_en (scan_en),
        .gclk      (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        fields <= late_fields[p];
      end

      assign slot_fields[3*p+k] = fields;
    end
  end

  // Count late clusters ahead of each lane
  assign lane_offset[0] = 4'd0;
  assign lane_offset[1] = lane_offset[0] + 4'(slot_flag[0]) + 4'(slot_flag[1]) + 4'(slot_flag[2]);
  assign lane_offset[2] = lane_offset[1] + 4'(slot_flag[3]) + 4'(slot_flag[4]) + 4'(slot_flag[5]);
  assign lane_offset[3] = lane_offset[2] + 4'(slot_flag[6]) + 4'(slot_flag[7]) + 4'(slot_flag[8]);
  assign total = lane_offset[3] + 4'(slot_flag[9]) + 4'(slot_flag[10]) + 4'(slot_flag[11]);

  // Pick the first four in partition, then cluster order
  for (genvar j = 0; j < 4; j++) begin : g_pick
    for (genvar p = 0; p < 4; p++) begin : g_lane
      assign pick[j][3*p] = slot_flag[3*p] && lane_offset[p] == 4'(j);
      assign pick[j][3*p+1] = slot_flag[3*p+1] && lane_offset[p] + 4'(slot_flag[3*p]) == 4'(j);
      assign pick[j][3*p+2] = slot_flag[3*p+2] &&
                              lane_offset[p] + 4'(slot_flag[3*p]) + 4'(slot_flag[3*p+1]) == 4'(j);
    end
  end

  // Build the candidate words
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      words[j] = '0;
      for (int i = 0; i < 12; i++) begin
        if (pick[j][i]) begin
          words[j] = words[j] | {slot_fields[i][27:16], 2'(i / 3), 2'(i % 3), slot_fields[i][15:0]};
        end
      end
    end
  end

  // Merge register
  assign merge_load = phase2 && |slot_flag;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_load;
    end
  end

  dht_clock_gate u_merge_gate (
    .clk       (clk_core),
    .enable    (merge_load),
    .scan_en (scan_en),
    .gclk      (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_total <= total;
    merge_last <= total > 4'd4 ? 2'd3 : 2'(total - 4'd1);
    for (int j = 0; j < 4; j++) begin
      merge_words[j] <= words[j];
    end
  end

endmodule
