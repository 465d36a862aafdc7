// Source queue in front of a ledger bank
module qm_ledger_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [COUNT_WIDTH-1:0]      fill;

  assign fill = pop ? count - COUNT_WIDTH'(1) : count;
  assign head = slot[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= fill + COUNT_WIDTH'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && COUNT_WIDTH'(index) == fill) begin
        slot[index] <= push_data;
      end else if (pop && index < DEPTH - 1) begin
        slot[index] <= slot[index + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH))) else $error("push into a full source queue");
      assert (!(pop && count == '0)) else $error("pop from an empty source queue");
    end
  end

endmodule
