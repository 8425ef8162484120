// Walk correction

module dht_walk (
  input  logic        clk,
  input  logic        read,
  input  logic [7:0]  pad,
  input  logic [8:0]  tot,
  input  logic [8:0]  tot_break,
  input  logic        table_write,
  input  logic [8:0]  table_addr,
  input  logic [15:0] table_data,
  input  logic [9:0]  delayed_toa,
  input  logic [8:0]  delayed_tot,
  output logic [11:0] corrected_time
);

  logic        segment;
  logic [8:0]  read_addr;
  logic [15:0] table_word;
  logic [15:0] captured_word;

  // Pick the segment and address the table
  assign segment   = tot >= tot_break;
  assign read_addr = {pad, segment};

  // Give an accepted table write the port
  dht_sram_512x16 u_walk (
    .clk   (clk),
    .enable(read | table_write),
    .write (table_write),
    .addr  (table_write ? table_addr : read_addr),
    .wdata (table_data),
    .wmask ('1),
    .rdata (table_word)
  );

  // Capture the read word at the macro
  always_ff @(posedge clk) begin
    captured_word <= table_word;
  end

  logic signed [5:0]  slope;
  logic signed [9:0]  offset;
  logic signed [14:0] product;
  logic signed [11:0] difference;
  logic signed [9:0]  walk;

  assign slope  = captured_word[15:10];
  assign offset = captured_word[9:0];

  // Form the product and the offset difference
  // The arithmetic shift of the two's complement product rounds toward
  // minus infinity, which is the floor that the correction needs.
  assign product = slope * $signed({1'b0, delayed_tot});

  always_ff @(posedge clk) begin
    difference <= $signed({2'b00, delayed_toa}) - 12'(offset);
    walk       <= 10'(product >>> 5);
  end

  // Finish the correction
  assign corrected_time = difference - 12'(walk);

endmodule
