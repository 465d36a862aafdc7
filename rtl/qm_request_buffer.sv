// Two-entry request buffer whose ready comes from a flop
module qm_request_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  input  logic             pop
);

  logic [1:0] count;
  logic       ready_registered;
  logic [1:0] kept;
  logic [1:0] count_next;
  logic       take;

  // The ready is also cleared by rst, which the reset synchronizer asserts as soon as the pin
  // falls. The flop alone would hold it up to the next edge and take a request there that the
  // reset then drops.
  assign in_ready = ready_registered && !rst;

  assign take = in_valid && in_ready;
  assign kept = count - 2'(pop);
  assign count_next = kept + 2'(take);
  assign head_valid = count != 2'd0;
  assign second_valid = count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready_registered <= 1'b0;
    end else begin
      count <= count_next;
      ready_registered <= enable && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= second_data;
    end
    if (take && kept == 2'd0) begin
      head_data <= in_data;
    end
    if (take && kept == 2'd1) begin
      second_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !head_valid)) else $error("pop from an empty request buffer");
    end
  end

endmodule
