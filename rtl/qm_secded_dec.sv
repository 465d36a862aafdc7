// (39,32) SEC-DED decoder that corrects one bit and flags two
module qm_secded_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        single,
  output logic        double
);

  function automatic logic [31:0] check_mask(input int check);
    int index;
    check_mask = '0;
    index = 0;
    for (int position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        check_mask[index] = ((position >> check) & 1) == 1;
        index++;
      end
    end
  endfunction

  function automatic logic [5:0] data_position(input int data_index);
    int index;
    data_position = '0;
    index = 0;
    for (int position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_index) begin
          data_position = 6'(position);
        end
        index++;
      end
    end
  endfunction

  logic [5:0] syndrome;
  logic       parity_odd;
  logic [31:0] flip;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      syndrome[bit_index] = ^(word[31:0] & check_mask(bit_index)) ^ word[32 + bit_index];
    end
  end

  assign parity_odd = ^word;

  always_comb begin
    for (int data_index = 0; data_index < 32; data_index++) begin
      flip[data_index] = parity_odd && syndrome == data_position(data_index);
    end
  end

  // An odd count of flips that names no position (39 to 63) is three or more errors.
  assign data = word[31:0] ^ flip;
  assign single = parity_odd && syndrome <= 6'd38;
  assign double = (!parity_odd && syndrome != 6'd0) || (parity_odd && syndrome > 6'd38);

endmodule
