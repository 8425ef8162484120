// Lane vertex test

module dht_vertex_lane (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_en,
  input  logic              clu_valid,
  input  logic [47:0]       clu_residuals,
  input  logic [27:0]       clu_fields,
  input  logic [11:0]       late_thr,
  input  logic [15:0][11:0] vertex,
  output logic              late_valid,
  output logic [27:0]       late_fields
);

  logic              band_valid;
  logic              band_clk;
  logic [47:0]       band_residuals;
  logic [27:0]       band_fields;
  logic [15:0]       above;
  logic              late_load;
  logic              lane_clk;
  logic [15:0][11:0] vertex_copy;
  logic [11:0]       late_thr_copy;
  logic [15:0][12:0] vertex_limit;

  // Copy the vertex times and the threshold into the lane first. The adders
  // then take the lane's own registers, so synthesis cannot share one set of
  // adders at the centre and send their sums across the band.
  always_ff @(posedge clk_core) begin
    vertex_copy   <= vertex;
    late_thr_copy <= late_thr;
  end

  // Fold the threshold into each vertex time. A cluster is then late when
  // each residual lies above the four limits of its z.
  for (genvar i = 0; i < 16; i++) begin : g_limit
    always_ff @(posedge clk_core) begin
      vertex_limit[i] <= {vertex_copy[i][11], vertex_copy[i]} + {late_thr_copy[11], late_thr_copy};
    end
  end

  // Band register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= clu_valid;
    end
  end

  dht_clock_gate u_band_gate (
    .clk       (clk_core),
    .enable    (clu_valid),
    .scan_en (scan_en),
    .gclk      (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_residuals <= clu_residuals;
    band_fields <= clu_fields;
  end

  // Compare each residual with its four limits
  for (genvar z = 0; z < 4; z++) begin : g_residual
    logic signed [12:0] residual;

    assign residual = {band_residuals[12*z+11], band_residuals[12*z +: 12]};

    for (genvar v = 0; v < 4; v++) begin : g_vertex
      logic signed [12:0] limit;

      assign limit = vertex_limit[4*z+v];
      assign above[4*z+v] = residual > limit;
    end
  end

  // Lane register
  assign late_load = band_valid && &above;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= late_load;
    end
  end

  dht_clock_gate u_lane_gate (
    .clk       (clk_core),
    .enable    (late_load),
    .scan_en (scan_en),
    .gclk      (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    late_fields <= band_fields;
  end

endmodule
