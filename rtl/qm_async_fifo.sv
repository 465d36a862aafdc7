// Dual-clock FIFO. Words are written on wr_clk into flops behind one clock gate each and read
// show-ahead on rd_clk behind the synchronized write pointer, and both pointers cross in Gray
// code. A reset of either side resets the whole FIFO by a four-phase handshake: that side stops
// and requests, the other side stops, clears its pointer and acknowledges, and the requesting
// side then clears its own pointer. Neither side runs again until both resets are released and
// the handshake is idle.
module qm_async_fifo #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             test_mode,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_running
);

  // DEPTH must be a power of two, at least 2
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam logic [ADDRESS_BITS:0] FULL_DIFFERENCE = (ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1);

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDRESS_BITS:0]       write_pointer;
  logic [ADDRESS_BITS:0]       write_pointer_next;
  logic [ADDRESS_BITS:0]       write_gray;
  logic [ADDRESS_BITS:0]       read_gray_sync;
  logic                        write_request;
  logic                        write_deferred;
  logic                        write_acknowledge;
  logic                        write_idle;
  logic                        write_idle_before;
  logic                        read_request_sync;
  logic                        read_acknowledge_sync;
  logic                        write_clear;
  logic                        full;
  logic                        write;
  logic [DEPTH-1:0]            word_write;

  logic [ADDRESS_BITS:0]       read_pointer;
  logic [ADDRESS_BITS:0]       read_pointer_next;
  logic [ADDRESS_BITS:0]       read_gray;
  logic [ADDRESS_BITS:0]       write_gray_sync;
  logic                        read_request;
  logic                        read_deferred;
  logic                        read_acknowledge;
  logic                        read_idle;
  logic                        read_idle_before;
  logic                        write_request_sync;
  logic                        write_acknowledge_sync;
  logic                        read_clear;
  logic                        empty;
  logic                        pop;

  // Resets, asserted at a clock edge
  // The reset synchronizers assert at once, and an edge inside the setup window of the Gray
  // pointers could leave some of their bits cleared and the others not, which the other side
  // would read as a jump. Each side therefore takes its reset through one more flop of its own.
  logic                        wr_reset;
  logic                        rd_reset;

  always_ff @(posedge wr_clk) begin
    wr_reset <= wr_rst;
  end

  always_ff @(posedge rd_clk) begin
    rd_reset <= rd_rst;
  end

  // Crossings
  qm_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  qm_sync #(
    .WIDTH (2)
  ) u_read_handshake_sync (
    .clk (wr_clk),
    .d   ({read_request, read_acknowledge}),
    .q   ({read_request_sync, read_acknowledge_sync})
  );

  qm_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  qm_sync #(
    .WIDTH (2)
  ) u_write_handshake_sync (
    .clk (rd_clk),
    .d   ({write_request, write_acknowledge}),
    .q   ({write_request_sync, write_acknowledge_sync})
  );

  // Write side handshake
  // A reset that comes while the acknowledge of the last request is still up is deferred
  // until it falls, so that the old acknowledge is never taken for the new one.
  always_ff @(posedge wr_clk) begin
    if (write_request) begin
      write_request <= wr_reset || !read_acknowledge_sync;
    end else begin
      write_request <= (wr_reset || write_deferred) && !read_acknowledge_sync;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_deferred <= (wr_reset || write_deferred) && !write_request && read_acknowledge_sync;
  end

  // The acknowledge is held low while this side is in reset, which also brings both handshakes
  // out of an unknown start state.
  always_ff @(posedge wr_clk) begin
    write_acknowledge <= read_request_sync && !wr_reset;
  end

  // The other side's request and acknowledge come through separate synchronizer flops and can
  // arrive a cycle apart, so the side resumes only after two idle cycles in a row.
  assign write_idle = !wr_reset && !write_request && !write_deferred && !write_acknowledge && !read_request_sync
    && !read_acknowledge_sync;

  always_ff @(posedge wr_clk) begin
    write_idle_before <= write_idle;
    wr_running <= write_idle && write_idle_before;
  end

  // Write pointer
  assign write_clear = read_request_sync || (write_request && read_acknowledge_sync);
  assign full = write_gray == (read_gray_sync ^ FULL_DIFFERENCE);
  assign wr_ready = wr_running && !wr_reset && !full;
  assign write = wr_valid && wr_ready;
  assign write_pointer_next = write_pointer + (ADDRESS_BITS + 1)'(write);

  always_ff @(posedge wr_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage words, each on its own gated clock
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clock;
    logic [WIDTH-1:0] word_data;

    assign word_write[word] = write && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word);

    qm_clock_gate u_clock_gate (
      .clk     (wr_clk),
      .en      (word_write[word]),
      .test_en (test_mode),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= wr_data;
    end

    assign storage[word] = word_data;
  end

  // Read side handshake
  always_ff @(posedge rd_clk) begin
    if (read_request) begin
      read_request <= rd_reset || !write_acknowledge_sync;
    end else begin
      read_request <= (rd_reset || read_deferred) && !write_acknowledge_sync;
    end
  end

  always_ff @(posedge rd_clk) begin
    read_deferred <= (rd_reset || read_deferred) && !read_request && write_acknowledge_sync;
  end

  always_ff @(posedge rd_clk) begin
    read_acknowledge <= write_request_sync && !rd_reset;
  end

  assign read_idle = !rd_reset && !read_request && !read_deferred && !read_acknowledge && !write_request_sync
    && !write_acknowledge_sync;

  always_ff @(posedge rd_clk) begin
    read_idle_before <= read_idle;
    rd_running <= read_idle && read_idle_before;
  end

  // Read pointer
  assign read_clear = write_request_sync || (read_request && write_acknowledge_sync);
  assign empty = read_gray == write_gray_sync;
  assign rd_valid = rd_running && !rd_reset && !empty;
  assign pop = rd_pop && rd_valid;
  assign read_pointer_next = read_pointer + (ADDRESS_BITS + 1)'(pop);

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Show-ahead read behind the synchronized write pointer
  assign rd_data = storage[read_pointer[ADDRESS_BITS-1:0]];

endmodule
