// Command decoder

module dht_cmd (
  input  logic        clk_core,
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
  // The word and the packet state have no reset, so that a packet whose data
  // word came before a core reset is carried out. cmd_ready falls with the
  // reset, which empties word_valid on the next edge and then returns the
  // state to the start of a packet.
  always_ff @(posedge clk_core) begin
    word_valid <= cmd_valid && cmd_ready;
    word       <= cmd_data;
  end

  // Decode commands
  assign command     = word_valid && (state == WAIT_COMMAND);
  assign accept      = command && (word[15:12] == 4'd1);
  assign resync      = command && (word[15:12] == 4'd2);
  assign accept_xing = word[11:0];

  // Follow the configuration packet
  always_ff @(posedge clk_core) begin
    if (!word_valid && !cmd_ready) begin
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
