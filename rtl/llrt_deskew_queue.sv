// Lane deskew queue

module llrt_deskew_queue #(
  parameter int WIDTH = 263,
  parameter int TAG   = 259
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             trim,
  input  logic [3:0]       trim_tag,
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

  // Find the oldest words whose tags lie behind the trim tag
  logic [DEPTH-1:0] behind;
  logic [2:0]       behind_count;
  logic [2:0]       drop;

  for (genvar k = 0; k < DEPTH; k++) begin : g_behind
    logic [1:0] position;

    assign position = read_pointer + 2'(k);
    assign behind[k] = (3'(k) < count) & ((entry[position][TAG +: 4] - trim_tag) >= 4'd8);
  end

  assign behind_count = ~behind[0] ? 3'd0 :
                        ~behind[1] ? 3'd1 :
                        ~behind[2] ? 3'd2 :
                        ~behind[3] ? 3'd3 : 3'd4;
  assign drop = (trim && behind_count != 3'd0) ? behind_count : 3'(pop);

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
      read_pointer <= read_pointer + drop[1:0];
      count <= count + 3'(push) - drop;
    end
  end

  assign head_data = entry[read_pointer];

endmodule
