// Crossing timer

module dht_timer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        resync,
  output logic        xing_start,
  output logic [11:0] xing_num,
  output logic        xing_resync,
  output logic        pins_start
);

  // The outputs lead the partition pins by the lane register, so a crossing
  // start is decided two cycles before it reaches the pins. A
  // resynchronization decoded in cycle t + 1 may act on the start decided five
  // cycles later, which is the first start at or after t + 8 at the pins.
  localparam int RESYNC_DELAY = 5;

  logic [1:0]              phase;
  logic [RESYNC_DELAY-1:0] resync_delay;
  logic                    armed;
  logic                    last_phase;
  logic                    restart;

  assign last_phase = (phase == 2'd2);
  assign restart = last_phase && (armed || resync_delay[RESYNC_DELAY-1]);

  // Delay each resynchronization
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      resync_delay <= '0;
    end else begin
      resync_delay <= {resync_delay[RESYNC_DELAY-2:0], resync};
    end
  end

  // Hold it until the next crossing start. Leave reset armed and one phase
  // before the last, because the top's logic leaves reset three cycles before
  // cycle 0 and crossing 0 must reach the pins in cycle 0 as a restart.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b1;
      phase <= 2'd1;
    end else begin
      armed <= !last_phase && (armed || resync_delay[RESYNC_DELAY-1]);
      phase <= last_phase ? 2'd0 : phase + 2'd1;
    end
  end

  // Step the crossing number
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xing_start  <= 1'b0;
      xing_resync <= 1'b0;
      xing_num    <= '0;
    end else begin
      xing_start  <= last_phase;
      xing_resync <= restart;
      if (restart) begin
        xing_num <= '0;
      end else if (last_phase) begin
        xing_num <= xing_num + 12'd1;
      end
    end
  end

  // Copy the start as the partitions see it, for the trigger path
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pins_start <= 1'b0;
    end else begin
      pins_start <= xing_start;
    end
  end

endmodule
