// Reorder window

module dht_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [WINDOW_DEPTH-1:0] write_entry,
  input  logic [38:0]             write_data,
  input  logic                    close,
  input  logic [WINDOW_DEPTH-1:0] close_entry,
  input  logic                    close_report,
  input  logic [11:0]             close_number,
  output logic                    close_valid,
  output logic [11:0]             close_xing,
  output logic [2:0]              close_count,
  output logic [3:0][7:0]         close_pad,
  output logic [3:0][9:0]         close_toa,
  output logic [3:0][8:0]         close_tot,
  output logic [3:0][11:0]        close_time,
  output logic                    overflow
);

  localparam int WORD_WIDTH = 3 + 4 * 39;

  logic [WINDOW_DEPTH-1:0] entry_overflow;
  logic [WORD_WIDTH-1:0]   entry_word [WINDOW_DEPTH];
  logic [WORD_WIDTH-1:0]   selected_word;

  // Entries
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic [2:0]       occupancy;
    logic [3:0][38:0] slots;

    dht_window_entry u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en(scan_en),
      .write    (write_entry[entry]),
      .close    (close & close_entry[entry]),
      .data     (write_data),
      .occupancy(occupancy),
      .slots    (slots),
      .overflow (entry_overflow[entry])
    );

    assign entry_word[entry] = {occupancy, slots};
  end

  // Select the closing entry
  // The select is one-hot and held for the whole crossing, so an AND-OR
  // tree per bit is enough and keeps the mux shallow.
  for (genvar bit_index = 0; bit_index < WORD_WIDTH; bit_index++) begin : g_select
    logic [WINDOW_DEPTH-1:0] column;

    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_term
      assign column[entry] = entry_word[entry][bit_index] & close_entry[entry];
    end

    assign selected_word[bit_index] = |column;
  end

  // Crossing-select register
  logic select_clock;

  dht_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (close),
    .scan_en(scan_en),
    .gclk     (select_clock)
  );

  always_ff @(posedge select_clock) begin
    close_xing  <= close_number;
    close_count <= selected_word[WORD_WIDTH-1 -: 3];
    for (int slot = 0; slot < 4; slot++) begin
      {close_pad[slot], close_toa[slot], close_tot[slot], close_time[slot]} <= selected_word[39*slot +: 39];
    end
  end

  // Report the close and count overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      close_valid <= close & close_report;
      overflow    <= |entry_overflow;
    end
  end

endmodule
