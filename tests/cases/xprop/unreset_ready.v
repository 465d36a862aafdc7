// Bad input for xprop: a stand-in gypsum_qm whose enq_ready comes from a flop that no reset reaches
module gypsum_qm (
  input         core_clk, core_rst_n,
  input         enq_valid,
  input  [47:0] enq_desc,
  output        enq_ready, enq_resp_valid, enq_resp_admit,
  output [12:0] enq_resp_ptr,
  input         deq_valid,
  input  [9:0]  deq_queue,
  output        deq_ready, deq_resp_valid,
  output [28:0] deq_resp_data,
  input         deq_free_valid,
  input  [12:0] deq_free_ptr,
  output        deq_free_ready,
  input         rx_clk0, rx_rst0_n, rx0_valid,
  input  [31:0] rx0_data,
  output        tx0_fclk, tx0_valid,
  output [31:0] tx0_data,
  input         rx_clk1, rx_rst1_n, rx1_valid,
  input  [31:0] rx1_data,
  output        tx1_fclk, tx1_valid,
  output [31:0] tx1_data,
  input         rx_clk2, rx_rst2_n, rx2_valid,
  input  [31:0] rx2_data,
  output        tx2_fclk, tx2_valid,
  output [31:0] tx2_data,
  input         tx_clk, tx_rst_n,
  input         ring_clk, ring_rst_n, ring_in_frame,
  input  [7:0]  ring_in_data,
  output        ring_out_frame,
  output [7:0]  ring_out_data,
  input         scan_en, test_mode,
  input  [9:0]  scan_in,
  output [9:0]  scan_out
);

  reg ready;
  always @(posedge core_clk) begin
    ready <= ready & ~enq_valid;
  end
  assign enq_ready = ready;

  assign {enq_resp_valid, enq_resp_admit, enq_resp_ptr} = '0;
  assign {deq_ready, deq_resp_valid, deq_resp_data, deq_free_ready} = '0;
  assign {tx0_valid, tx0_data, tx1_valid, tx1_data, tx2_valid, tx2_data} = '0;
  assign {tx0_fclk, tx1_fclk, tx2_fclk} = {3{tx_clk}};
  assign {ring_out_frame, ring_out_data} = '0;
  assign scan_out = '0;

endmodule
