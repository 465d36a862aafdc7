// Register block of the ring node on core_clk
module qm_ring_registers (
  input  logic             clk,
  input  logic             rst,
  input  logic             access_valid,
  input  logic             access_read,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_data,
  output logic [31:0]      read_value,
  output logic [1:0]       die_id,
  output logic [2:0]       link_enable,
  output logic [7:0][15:0] thresh,
  output logic [7:0][15:0] thresh_de,
  output logic             inject_arm,
  output logic             inject_double,
  output logic [5:0]       inject_bit,
  output logic [1:0]       inject_slice,
  input  logic             inject_done,
  output logic             qry_valid,
  output logic [9:0]       qry_queue,
  input  logic             qry_done,
  input  logic [63:0]      qry_entry,
  input  logic [2:0]       link_up,
  input  logic             sweep_done,
  input  logic             ecc_corrected,
  input  logic             ecc_uncorrected,
  input  logic             ecc_find,
  input  logic             ecc_find_refill,
  input  logic [12:0]      ecc_find_pointer,
  input  logic             seq_error,
  input  logic             admit_bytes_valid,
  input  logic             refuse_bytes_valid,
  input  logic [15:0]      bytes,
  input  logic [2:0]       proto_error,
  input  logic [2:0]       window_drop,
  input  logic             chg_lost
);

  localparam logic [15:0] ADDR_CTRL            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS          = 16'h0001;
  localparam logic [15:0] ADDR_ECC_CORRECTED   = 16'h0002;
  localparam logic [15:0] ADDR_ECC_UNCORRECTED = 16'h0003;
  localparam logic [15:0] ADDR_SEQ_ERRORS      = 16'h0004;
  localparam logic [15:0] ADDR_ADMIT_BYTES     = 16'h0005;
  localparam logic [15:0] ADDR_REFUSE_BYTES    = 16'h0006;
  localparam logic [15:0] ADDR_ECC_ADDRESS     = 16'h0007;
  localparam logic [15:0] ADDR_LINK_ERRORS     = 16'h0008;
  localparam logic [15:0] ADDR_THRESH          = 16'h0010;
  localparam logic [15:0] ADDR_INJECT          = 16'h0020;
  localparam logic [15:0] ADDR_LEDGER_QUERY    = 16'h0021;
  localparam logic [15:0] ADDR_LEDGER_LO       = 16'h0022;
  localparam logic [15:0] ADDR_LEDGER_HI       = 16'h0023;

  localparam logic [31:0] CTRL_RESET   = 32'h0000_001C;
  localparam logic [31:0] THRESH_RESET = 32'h1000_2000;

  logic             write_valid;
  logic             query_done;
  logic [63:0]      ledger_entry;
  logic [15:0]      ecc_corrected_count;
  logic [15:0]      ecc_uncorrected_count;
  logic [15:0]      seq_error_count;
  logic [31:0]      admit_bytes;
  logic [31:0]      refuse_bytes;
  logic [15:0]      admit_step;
  logic [15:0]      refuse_step;
  logic [2:0][15:0] proto_errors;
  logic [2:0][15:0] window_drops;
  logic             ecc_address_valid;
  logic             ecc_address_refill;
  logic [12:0]      ecc_address_pointer;
  logic             ecc_address_clear;

  assign write_valid = access_valid && !access_read;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      die_id <= CTRL_RESET[1:0];
      link_enable <= CTRL_RESET[4:2];
    end else if (write_valid && access_address == ADDR_CTRL) begin
      die_id <= access_data[1:0];
      link_enable <= access_data[4:2];
    end
  end

  // Class thresholds
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        thresh[c] <= THRESH_RESET[15:0];
        thresh_de[c] <= THRESH_RESET[31:16];
      end else if (write_valid && access_address == ADDR_THRESH + 16'(c)) begin
        thresh[c] <= access_data[15:0];
        thresh_de[c] <= access_data[31:16];
      end
    end
  end

  // Error injection
  // A write in the cycle of inject_done wins, because it arms a new injection.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_bit <= '0;
      inject_slice <= '0;
    end else if (write_valid && access_address == ADDR_INJECT) begin
      inject_arm <= access_data[0];
      inject_double <= access_data[1];
      inject_bit <= access_data[7:2];
      inject_slice <= access_data[9:8];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // Ledger query
  always_ff @(posedge clk) begin
    if (rst) begin
      qry_valid <= 1'b0;
      qry_queue <= '0;
      query_done <= 1'b0;
    end else begin
      qry_valid <= write_valid && access_address == ADDR_LEDGER_QUERY;
      if (write_valid && access_address == ADDR_LEDGER_QUERY) begin
        qry_queue <= access_data[9:0];
        query_done <= 1'b0;
      end else if (qry_done) begin
        query_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ledger_entry <= '0;
    end else if (qry_done) begin
      ledger_entry <= qry_entry;
    end
  end

  // First uncorrectable word
  // A clear acts before a find of the same cycle, so that find is kept.
  assign ecc_address_clear = write_valid && access_address == ADDR_ECC_ADDRESS;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_address_valid <= 1'b0;
      ecc_address_refill <= 1'b0;
      ecc_address_pointer <= '0;
    end else if (ecc_find && (!ecc_address_valid || ecc_address_clear)) begin
      ecc_address_valid <= 1'b1;
      ecc_address_refill <= ecc_find_refill;
      ecc_address_pointer <= ecc_find_pointer;
    end else if (ecc_address_clear) begin
      ecc_address_valid <= 1'b0;
      ecc_address_refill <= 1'b0;
      ecc_address_pointer <= '0;
    end
  end

  // A find in the cycle of a clear is kept
  assert property (@(posedge clk) disable iff (rst)
    ecc_find && ecc_address_clear |=> ecc_address_valid &&
      {ecc_address_refill, ecc_address_pointer} == $past({ecc_find_refill, ecc_find_pointer}))
    else $error("ECC_ADDRESS lost a find in the cycle of its clear");

  // Counters
  assign admit_step = admit_bytes_valid ? bytes : '0;
  assign refuse_step = refuse_bytes_valid ? bytes : '0;

  qm_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_ecc_corrected (
    .clk   (clk),
    .rst   (rst),
    .clear (write_valid && access_address == ADDR_ECC_CORRECTED),
    .step  (ecc_corrected),
    .count (ecc_corrected_count)
  );

  qm_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_ecc_uncorrected (
    .clk   (clk),
    .rst   (rst),
    .clear (write_valid && access_address == ADDR_ECC_UNCORRECTED),
    .step  (ecc_uncorrected),
    .count (ecc_uncorrected_count)
  );

  qm_saturating_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_seq_errors (
    .clk   (clk),
    .rst   (rst),
    .clear (write_valid && access_address == ADDR_SEQ_ERRORS),
    .step  (seq_error),
    .count (seq_error_count)
  );

  qm_saturating_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (16)
  ) u_admit_bytes (
    .clk   (clk),
    .rst   (rst),
    .clear (write_valid && access_address == ADDR_ADMIT_BYTES),
    .step  (admit_step),
    .count (admit_bytes)
  );

  qm_saturating_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (16)
  ) u_refuse_bytes (
    .clk   (clk),
    .rst   (rst),
    .clear (write_valid && access_address == ADDR_REFUSE_BYTES),
    .step  (refuse_step),
    .count (refuse_bytes)
  );

  // A depth change that no window took counts as a drop on every link, so a link can gain two in one cycle.
  for (genvar k = 0; k < 3; k++) begin : g_link_errors
    qm_saturating_counter #(
      .WIDTH      (16),
      .STEP_WIDTH (1)
    ) u_proto_errors (
      .clk   (clk),
      .rst   (rst),
      .clear (write_valid && access_address == ADDR_LINK_ERRORS + 16'(k)),
      .step  (proto_error[k]),
      .count (proto_errors[k])
    );

    qm_saturating_counter #(
      .WIDTH      (16),
      .STEP_WIDTH (2)
    ) u_window_drops (
      .clk   (clk),
      .rst   (rst),
      .clear (write_valid && access_address == ADDR_LINK_ERRORS + 16'(k)),
      .step  ({1'b0, window_drop[k]} + {1'b0, chg_lost}),
      .count (window_drops[k])
    );
  end

  // Read value
  always_comb begin
    case (access_address)
      ADDR_CTRL:            read_value = {27'd0, link_enable, die_id};
      ADDR_STATUS:          read_value = {28'd0, sweep_done, link_up};
      ADDR_ECC_CORRECTED:   read_value = {16'd0, ecc_corrected_count};
      ADDR_ECC_UNCORRECTED: read_value = {16'd0, ecc_uncorrected_count};
      ADDR_SEQ_ERRORS:      read_value = {16'd0, seq_error_count};
      ADDR_ADMIT_BYTES:     read_value = admit_bytes;
      ADDR_REFUSE_BYTES:    read_value = refuse_bytes;
      ADDR_ECC_ADDRESS:     read_value = {ecc_address_valid, 17'd0, ecc_address_refill, ecc_address_pointer};
      ADDR_INJECT:          read_value = {22'd0, inject_slice, inject_bit, inject_double, inject_arm};
      ADDR_LEDGER_QUERY:    read_value = {query_done, 21'd0, qry_queue};
      ADDR_LEDGER_LO:       read_value = ledger_entry[31:0];
      ADDR_LEDGER_HI:       read_value = ledger_entry[63:32];
      default:              read_value = '0;
    endcase
    for (int k = 0; k < 3; k++) begin
      if (access_address == ADDR_LINK_ERRORS + 16'(k)) begin
        read_value = {window_drops[k], proto_errors[k]};
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (access_address == ADDR_THRESH + 16'(c)) begin
        read_value = {thresh_de[c], thresh[c]};
      end
    end
  end

endmodule
