// (39,32) SEC-DED encoder of a link word
module qm_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Data bit j sits at the j-th codeword position from 3 on that is not a power of two.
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

  logic [5:0] check;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      check[bit_index] = ^(data & check_mask(bit_index));
    end
  end

  // The overall parity is taken from the data alone, one XOR tree deep, which equals the parity
  // over data and check bits.
  function automatic logic [31:0] parity_mask();
    parity_mask = '1;
    for (int check_index = 0; check_index < 6; check_index++) begin
      parity_mask = parity_mask ^ check_mask(check_index);
    end
  endfunction

  assign word[31:0] = data;
  assign word[37:32] = check;
  assign word[38] = ^(data & parity_mask());

endmodule
