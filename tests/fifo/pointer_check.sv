// Pointer step check

module pointer_check #(
  parameter int    WIDTH = 4,
  parameter string NAME  = "pointer"
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] source,
  input  logic [WIDTH-1:0] synced,
  output int               errors,
  output int               single_steps,
  output int               wraps
);

  logic [WIDTH-1:0] history [$];
  logic [WIDTH-1:0] last_step;
  logic [WIDTH-1:0] next_value;
  int               steps;
  bit               found;

  // Count changed bits
  function automatic int bits_changed(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      count += (a[i] !== b[i]) ? 1 : 0;
    end
    return count;
  endfunction

  initial begin
    errors = 0;
    single_steps = 0;
    wraps = 0;
  end

  // Restart at every enable, with both copies at their reset value
  always @(posedge enable) begin
    history.delete();
    last_step = source;
  end

  // Record every source value in order
  always @(source) begin
    if (enable) begin
      history.push_back(source);
    end
  end

  // Walk the source steps that the synchronized copy has passed
  always @(synced) begin
    if (enable) begin
      steps = 0;
      found = 0;
      while (history.size() > 0 && !found) begin
        next_value = history.pop_front();
        steps++;
        if (bits_changed(next_value, last_step) != 1) begin
          $display("ERROR %s step %b -> %b changes %0d bits at %0t ps", NAME, last_step, next_value,
                   bits_changed(next_value, last_step), $time);
          errors++;
        end
        if (next_value == '0) begin
          wraps++;
        end
        last_step = next_value;
        found = (next_value == synced);
      end
      if (!found) begin
        $display("ERROR %s synchronized value %b was never held by the source at %0t ps", NAME, synced, $time);
        errors++;
      end
      if (found && steps == 1) begin
        single_steps++;
      end
    end
  end

endmodule
