// Clock mux wrapper

module llrt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Select clk1 when sel is high
  assign clk_out = sel ? clk1 : clk0;

endmodule
