// Lane capture

module llrt_lane_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] lane_data,
  input  logic [15:0]  lane_ctrl,
  output logic         wr_en,
  output logic [271:0] wr_word
);

  // Capture every lane word at the pins
  always_ff @(posedge clk) begin
    wr_word <= {lane_ctrl, lane_data};
  end

  // Write only valid words out of reset
  assign wr_en = wr_word[256] & ~rst;

endmodule
