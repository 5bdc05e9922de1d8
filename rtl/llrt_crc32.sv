// Frame CRC-32 check

module llrt_crc32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic         out_match
);

  localparam int WIDTH = 512;
  localparam int GROUPS = 8;
  localparam int GROUP_WIDTH = WIDTH / GROUPS;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // The register is kept in reflected order (bit 0 is the x^31 term), so the
  // residue 0xC704DD7B reads here bit-reversed, as 0xDEBB20E3.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Advance a register by one zero data bit
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    logic [31:0] shifted;
    shifted = state >> 1;
    if (state[0]) begin
      shifted = shifted ^ POLYNOMIAL;
    end
    return shifted;
  endfunction

  // Data matrix row: which data bits reach register bit i
  function automatic logic [WIDTH-1:0] data_row(input logic [4:0] i);
    logic [WIDTH-1:0] row;
    logic [31:0] column;
    row = '0;
    column = POLYNOMIAL;
    for (int k = WIDTH - 1; k >= 0; k--) begin
      row[k] = column[i];
      column = shift_zero(column);
    end
    return row;
  endfunction

  // State matrix row: which register bits reach bit i after one word
  function automatic logic [31:0] state_row(input logic [4:0] i);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int k = 0; k < WIDTH; k++) begin
        column = shift_zero(column);
      end
      row[j] = column[i];
    end
    return row;
  endfunction

  // Advance the all-ones start value over one word
  function automatic logic [31:0] start_advanced();
    logic [31:0] column;
    column = '1;
    for (int k = 0; k < WIDTH; k++) begin
      column = shift_zero(column);
    end
    return column;
  endfunction

  localparam logic [31:0] START = start_advanced();

  // Stage 1: partial sums of 64 data bits
  logic [GROUPS*32-1:0] partial_next;
  logic [GROUPS*32-1:0] partial;
  logic                 partial_valid;
  logic                 partial_first;
  logic                 partial_last;

  for (genvar i = 0; i < 32; i++) begin : g_data
    localparam logic [WIDTH-1:0] ROW = data_row(5'(i));
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial_next[g*32+i] = ^(in_data[g*GROUP_WIDTH +: GROUP_WIDTH] & ROW[g*GROUP_WIDTH +: GROUP_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      partial_first <= in_first;
      partial_last <= in_valid & in_last;
    end
  end

  // Stage 2: fold partial sums into the register
  logic [31:0] remainder;
  logic [31:0] word_sum;
  logic [31:0] advanced;
  logic [31:0] remainder_next;

  always_comb begin
    word_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word_sum = word_sum ^ partial[g*32 +: 32];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_state
    localparam logic [31:0] ROW = state_row(5'(i));
    assign advanced[i] = ^(remainder & ROW);
  end

  // Restart at the first word of a frame
  assign remainder_next = (partial_first ? START : advanced) ^ word_sum;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_last;
    end
  end

  // Compare the register with the residue
  assign out_match = (remainder == RESIDUE);

endmodule
