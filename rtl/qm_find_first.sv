// Lowest set bit of a vector, found in groups of eight: the first group with a bit set, then
// the first bit within it
module qm_find_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         vector,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [GROUPS-1:0]     group_any;
  logic [GROUP_BITS-1:0] group;
  logic [7:0]            group_bits;
  logic [2:0]            offset;

  always_comb begin
    for (int index_group = 0; index_group < GROUPS; index_group++) begin
      group_any[index_group] = vector[index_group * 8 +: 8] != 8'd0;
    end
  end

  always_comb begin
    group = '0;
    for (int index_group = GROUPS - 1; index_group >= 0; index_group--) begin
      if (group_any[index_group]) begin
        group = GROUP_BITS'(index_group);
      end
    end
  end

  assign group_bits = vector[group * 8 +: 8];

  always_comb begin
    offset = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (group_bits[bit_index]) begin
        offset = 3'(bit_index);
      end
    end
  end

  assign found = group_any != '0;
  assign index = {group, offset};

endmodule
