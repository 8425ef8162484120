// Command decoder

module dht_cmd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic [15:0] cmd_data,
  output logic        accept,
  output logic [11:0] accept_xing,
  output logic        resync,
  output logic        write_valid,
  output logic [15:0] write_addr,
  output logic [15:0] write_data
);

  typedef enum logic [1:0] {
    WAIT_COMMAND,
    WAIT_ADDRESS,
    WAIT_DATA
  } packet_state_t;

  logic          word_valid;
  logic [15:0]   word;
  logic [15:0]   address;
  packet_state_t state;
  logic          command;

  // Register the command port
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    word <= cmd_data;
  end

  // Decode commands
  assign command     = word_valid && (state == WAIT_COMMAND);
  assign accept      = command && (word[15:12] == 4'd1);
  assign resync      = command && (word[15:12] == 4'd2);
  assign accept_xing = word[11:0];

  // Follow the configuration packet
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= WAIT_COMMAND;
    end else if (word_valid) begin
      case (state)
        WAIT_COMMAND: begin
          if (word[15:12] == 4'd3) begin
            state <= WAIT_ADDRESS;
          end
        end
        WAIT_ADDRESS: state <= WAIT_DATA;
        default:      state <= WAIT_COMMAND;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid && (state == WAIT_ADDRESS)) begin
      address <= word;
    end
  end

  assign write_valid = word_valid && (state == WAIT_DATA);
  assign write_addr  = address;
  assign write_data  = word;

endmodule
