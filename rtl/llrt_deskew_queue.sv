// Lane deskew queue

module llrt_deskew_queue #(
  parameter int WIDTH = 263
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [2:0]       count,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;

  // Write entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_pointer == 2'(k)) begin
        entry[k] <= push_data;
      end
    end
  end

  // Update pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= write_pointer;
      count <= 3'(push);
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_data = entry[read_pointer];

endmodule
