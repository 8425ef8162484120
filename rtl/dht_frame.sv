// Readout frame builder

module dht_frame (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [3:0]       lane_filled,
  input  logic [3:0][32:0] lane_head,
  output logic [3:0]       lane_pop,
  input  logic [11:0]      frame_xing,
  output logic             frame_start,
  output logic             frame_done,
  input  logic [7:0]       accept_drops,
  input  logic [7:0]       candidate_drops,
  input  logic [7:0]       resyncs,
  output logic             ro_valid,
  input  logic             ro_ready,
  output logic [31:0]      ro_data
);

  typedef enum logic [1:0] {
    HEADER,
    HITS,
    TRAILER0,
    TRAILER1
  } frame_state_t;

  frame_state_t    state;
  logic            load;
  logic            word_valid;
  logic            word_final;
  logic [31:0]     word_data;
  logic            pin_free;
  logic            ro_final;
  logic            skid_valid;
  logic            skid_final;
  logic [31:0]     skid_data;
  logic            word_load;
  logic            header_ready;
  logic            hit_ready;
  logic            hit_last;
  logic [32:0]     hit_word;
  logic [1:0]      lane;
  logic [1:0]      first_lane;
  logic [1:0]      next_lane;
  logic [3:0]      remaining;
  logic [3:0]      remaining_after;
  logic [3:0]      records_with_hits;
  logic [31:0]     header;
  logic [3:0]      empty_flags;
  logic [11:0]     hit_counts;
  logic [3:0][7:0] late_field;
  logic [3:0][7:0] overflow_field;
  logic [3:0][7:0] other_field;
  logic [7:0]      late_sum;
  logic [7:0]      overflow_sum;
  logic [7:0]      other_sum;
  logic [7:0]      late_total;
  logic [7:0]      overflow_total;
  logic [7:0]      other_total;

  // Step the frame whenever the skid register is empty. The skid register
  // catches the word when the pin register stalls, so ro_ready drives only
  // the two output registers and never the lane pops.
  assign load = !skid_valid;

  // Build the header from the four count words
  assign header_ready = (state == HEADER) && (&lane_filled);

  for (genvar partition = 0; partition < 4; partition++) begin : g_count
    assign empty_flags[partition]         = lane_head[partition][3];
    assign hit_counts[3 * partition +: 3] = lane_head[partition][2:0];
    assign records_with_hits[partition]   = !lane_head[partition][32];
    assign late_field[partition]          = lane_head[partition][31:24];
    assign overflow_field[partition]      = lane_head[partition][23:16];
    assign other_field[partition]         = lane_head[partition][15:8];
  end

  assign header       = {2'b10, 2'b00, empty_flags, frame_xing, hit_counts};
  assign late_sum     = late_field[0] + late_field[1] + late_field[2] + late_field[3];
  assign overflow_sum = overflow_field[0] + overflow_field[1] + overflow_field[2] + overflow_field[3];
  assign other_sum    = other_field[0] + other_field[1] + other_field[2] + other_field[3];

  // Pick the lowest lane that still has hit words
  function automatic logic [1:0] lowest(input logic [3:0] lanes);
    lowest = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (lanes[index]) begin
        lowest = 2'(index);
      end
    end
  endfunction

  assign first_lane      = lowest(records_with_hits);
  assign remaining_after = remaining & ~(4'b0001 << lane);
  assign next_lane       = lowest(remaining_after);
  assign hit_ready       = (state == HITS) && lane_filled[lane];
  assign hit_word        = lane_head[lane];
  assign hit_last        = hit_word[32];

  // Pop the lanes as their words are loaded
  always_comb begin
    lane_pop = '0;
    if (load && header_ready) begin
      lane_pop = 4'b1111;
    end else if (load && hit_ready) begin
      lane_pop[lane] = 1'b1;
    end
  end

  assign frame_start = load && header_ready;
  assign frame_done  = ro_valid && ro_ready && ro_final;

  // Step through header, hit words and trailers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state     <= HEADER;
      lane      <= '0;
      remaining <= '0;
    end else if (load) begin
      case (state)
        HEADER: begin
          if (header_ready) begin
            remaining <= records_with_hits;
            lane      <= first_lane;
            if (records_with_hits != 4'd0) begin
              state <= HITS;
            end else begin
              state <= TRAILER0;
            end
          end
        end
        HITS: begin
          if (hit_ready) begin
            if (hit_last) begin
              remaining <= remaining_after;
              lane      <= next_lane;
              if (remaining_after == 4'd0) begin
                state <= TRAILER0;
              end
            end
          end
        end
        TRAILER0: begin
          state <= TRAILER1;
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Keep the record sums for trailer 0
  always_ff @(posedge clk_core) begin
    if (load && header_ready) begin
      late_total     <= late_sum;
      overflow_total <= overflow_sum;
      other_total    <= other_sum;
    end
  end

  // Form the next output word
  assign word_valid = header_ready || hit_ready || (state == TRAILER0) || (state == TRAILER1);
  assign word_final = (state == TRAILER1);
  assign word_load  = load && word_valid;

  always_comb begin
    case (state)
      HEADER:   word_data = header;
      HITS:     word_data = hit_word[31:0];
      TRAILER0: word_data = {3'b110, 5'd0, late_total, overflow_total, other_total};
      default:  word_data = {3'b111, 5'd0, accept_drops, candidate_drops, resyncs};
    endcase
  end

  // Fill the pin register, or the skid register while the pin stalls
  assign pin_free = !ro_valid || ro_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ro_valid   <= 1'b0;
      ro_final   <= 1'b0;
      ro_data    <= '0;
      skid_valid <= 1'b0;
    end else if (pin_free) begin
      if (skid_valid) begin
        ro_valid   <= 1'b1;
        ro_final   <= skid_final;
        ro_data    <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        ro_valid <= word_load;
        if (word_load) begin
          ro_final <= word_final;
          ro_data  <= word_data;
        end
      end
    end else if (word_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!pin_free && word_load) begin
      skid_final <= word_final;
      skid_data  <= word_data;
    end
  end

endmodule
