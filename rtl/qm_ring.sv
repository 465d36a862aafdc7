// Register ring node. We shift each seven-byte frame into a buffer on ring_clk and
// send it on once all of it is in. A frame for this die that is not yet done is
// handed to core_clk by toggling a request while the buffer holds it steady; the core
// side copies the access, carries it out and toggles the acknowledge with the
// response word and whether the access took effect, which we put back into the frame.
module qm_ring (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             ring_in_frame,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_frame,
  output logic [7:0]       ring_out_data,
  input  logic             clk,
  input  logic             rst,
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

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_DECIDE,
    RING_WAIT,
    RING_SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  byte_count;
  logic [55:0] frame_buffer;
  logic        frame_read;
  logic [1:0]  frame_target;
  logic        frame_done;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        frame_ours;
  logic        shift_in;
  logic        ring_running;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        handshake_idle;
  logic [1:0]  ring_die_id;
  logic [1:0]  die_id_sample;
  logic [1:0]  node_die_id;

  logic        request_sync;
  logic        running_sync;
  logic        acknowledge_toggle;
  logic        request_seen;
  logic        access_valid;
  logic        access_read;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic        response_applied;
  logic [31:0] response_word;

  // Frame fields once all seven bytes are in
  assign frame_read = frame_buffer[55];
  assign frame_target = frame_buffer[54:53];
  assign frame_done = frame_buffer[52];
  assign frame_address = frame_buffer[47:32];
  assign frame_data = frame_buffer[31:0];

  assign frame_ours = frame_target == node_die_id && !frame_done;
  assign handshake_idle = acknowledge_sync == request_toggle;
  assign shift_in = (ring_state == RING_IDLE && ring_in_frame) || ring_state == RING_RECEIVE || ring_state == RING_SEND;

  qm_sync #(
    .WIDTH (2)
  ) u_die_id_sync (
    .clk (ring_clk),
    .d   (die_id),
    .q   (ring_die_id)
  );

  // Die id filter
  // A core reset can change both bits of the id at once (3 to 0), and the ring edge that samples
  // the change may resolve them apart. Such a value lasts one ring cycle, so we take a new id only
  // when two ring cycles in a row agree on it.
  always_ff @(posedge ring_clk) begin
    die_id_sample <= ring_die_id;
    if (ring_die_id == die_id_sample) begin
      node_die_id <= ring_die_id;
    end
  end

  qm_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // Frame sequencing
  // A frame marker in mid-frame starts a new frame, so the node finds frames again after a ring fault.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state <= RING_IDLE;
      byte_count <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_in_frame) begin
            ring_state <= RING_RECEIVE;
            byte_count <= 3'd1;
          end
        end
        RING_RECEIVE: begin
          if (ring_in_frame) begin
            byte_count <= 3'd1;
          end else if (byte_count == 3'd6) begin
            ring_state <= RING_DECIDE;
            byte_count <= '0;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end
        RING_DECIDE: begin
          if (!frame_ours) begin
            ring_state <= RING_SEND;
          end else if (handshake_idle) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (handshake_idle) begin
            ring_state <= RING_SEND;
          end
        end
        RING_SEND: begin
          if (byte_count == 3'd6) begin
            ring_state <= RING_IDLE;
          end
          byte_count <= byte_count + 3'd1;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Frame buffer
  always_ff @(posedge ring_clk) begin
    if (shift_in) begin
      frame_buffer <= {frame_buffer[47:0], ring_in_data};
    end else if (ring_state == RING_WAIT && handshake_idle) begin
      frame_buffer[52] <= response_applied;
      frame_buffer[31:0] <= response_word;
    end
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_state == RING_SEND) begin
      ring_out_frame <= byte_count == 3'd0;
      ring_out_data <= frame_buffer[55:48];
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Request toggle
  // The request is cleared only in the second cycle of a ring reset. By then the core
  // side has seen ring_running fall and follows the request, so it never takes the
  // change for a new access.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (!ring_running) begin
        request_toggle <= 1'b0;
      end
    end else if (ring_state == RING_DECIDE && frame_ours && handshake_idle) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Core side of the handshake
  qm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  qm_sync #(
    .WIDTH (1)
  ) u_running_sync (
    .clk (clk),
    .d   (ring_running),
    .q   (running_sync)
  );

  assign request_seen = request_sync != acknowledge_toggle;

  // The handshake is reset by the ring side alone. A core reset leaves it running, and
  // an access that arrives during one is completed with response_applied low.
  always_ff @(posedge clk) begin
    if (!running_sync) begin
      acknowledge_toggle <= request_sync;
      access_valid <= 1'b0;
    end else if (access_valid) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      access_valid <= 1'b0;
    end else if (request_seen) begin
      access_valid <= 1'b1;
    end
  end

  // Access copy from the held frame
  always_ff @(posedge clk) begin
    if (running_sync && request_seen && !access_valid) begin
      access_read <= frame_read;
      access_address <= frame_address;
      access_data <= frame_data;
    end
  end

  // Response, held until the next access
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_applied <= !rst;
      response_word <= (access_read && !rst) ? read_value : access_data;
    end
  end

  qm_ring_registers u_registers (
    .clk                (clk),
    .rst                (rst),
    .access_valid       (access_valid),
    .access_read        (access_read),
    .access_address     (access_address),
    .access_data        (access_data),
    .read_value         (read_value),
    .die_id             (die_id),
    .link_enable        (link_enable),
    .thresh             (thresh),
    .thresh_de          (thresh_de),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_slice       (inject_slice),
    .inject_done        (inject_done),
    .qry_valid          (qry_valid),
    .qry_queue          (qry_queue),
    .qry_done           (qry_done),
    .qry_entry          (qry_entry),
    .link_up            (link_up),
    .sweep_done         (sweep_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrected    (ecc_uncorrected),
    .ecc_find           (ecc_find),
    .ecc_find_refill    (ecc_find_refill),
    .ecc_find_pointer   (ecc_find_pointer),
    .seq_error          (seq_error),
    .admit_bytes_valid  (admit_bytes_valid),
    .refuse_bytes_valid (refuse_bytes_valid),
    .bytes              (bytes),
    .proto_error        (proto_error),
    .window_drop        (window_drop),
    .chg_lost           (chg_lost)
  );

endmodule
