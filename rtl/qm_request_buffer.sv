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
  logic [1:0] kept;
  logic [1:0] count_next;
  logic       take;

  assign take = in_valid && in_ready;
  assign kept = count - 2'(pop);
  assign count_next = kept + 2'(take);
  assign head_valid = count != 2'd0;
  assign second_valid = count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= enable && count_next != 2'd2;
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
