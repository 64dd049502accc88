// Input stream parser and lane dispatch

module rtx_ingest #(
  parameter int BufferDepth = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // input stream
  input  logic [255:0]        s_axis_tdata,
  input  logic [31:0]         s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  // control and status
  input  logic [127:0]        sync_marker,
  input  logic                ingest_allow,
  input  logic                lanes_live,
  output logic                ingest_idle,
  output logic                ingest_stopped,
  output logic [31:0]         blocks,
  output logic                block_claimed,

  // schema reload and APB access to the store
  input  logic                reload_start,
  input  logic                reload_page,
  output logic                reload_busy,
  input  logic                schema_start,
  input  logic                schema_write,
  input  logic [7:0]          schema_address,
  input  logic [63:0]         schema_write_data,
  output logic                schema_done,
  output logic [63:0]         schema_read_data,

  // lane links, after the clamps
  output logic [3:0]          in_valid,
  input  logic [3:0]          in_ready,
  output logic [3:0][127:0]   in_data,
  output logic [3:0][4:0]     in_bytes,
  output logic [3:0]          in_first,
  output logic [3:0]          in_last,
  output logic [3:0][1:0]     in_kind
);

  logic         flush;
  logic         accept;
  logic         accept_first;
  logic         in_packet;
  logic         in_packet_next;
  logic         discard;
  logic         discard_next;
  logic         ready_next;
  logic [31:0]  block_counter;
  logic         packet_port;
  logic         next_port;
  logic         start_port;
  logic [26:0]  beat_index;
  logic [5:0]   keep_count;

  // input register
  logic         s0_valid;
  logic [255:0] s0_data;
  logic [255:0] s0_inverted;
  logic [5:0]   s0_keep;
  logic [31:0]  s0_keep_bits;
  logic [3:0]   s0_shift;
  logic         s0_last;
  logic         s0_first;
  logic         s0_port;
  logic         s0_started;
  logic         s0_accepted;
  logic [31:0]  block_number;
  logic [127:0] previous_upper;
  logic [127:0] previous_inverted;
  logic         previous_clk;
  logic         last_clk;

  // header, length and marker results
  logic         header_done;
  logic         header_port;
  logic [30:0]  header_count;
  logic [30:0]  header_size;
  logic [4:0]   header_length;
  logic         header_error;
  logic         length_valid;
  logic         length_port;
  logic [32:0]  length_actual;
  logic [4:0][127:0] marker_stage;
  logic [31:0]  byte_mismatch;
  logic         compare_valid;
  logic         compare_port;
  logic [31:0]  compare_mismatch;
  logic         sync_valid;
  logic         sync_port;
  logic         sync_error;

  // queue, stage registers and links
  logic         queue_space;
  logic [1:0]   queue_bound;
  logic         queue_empty;
  logic [3:0]   take;
  logic [1:0]   stage_valid;
  logic [1:0][1:0]   stage_target;
  logic [1:0][136:0] stage_inverted;
  logic [3:0]   link_empty;
  logic         schema_valid;
  logic         schema_ready;
  logic [127:0] schema_data;
  logic         schema_first;
  logic         schema_last;

  assign flush = !lanes_live;

  // Count the bytes of the beat from its contiguous keep bits
  always_comb begin
    keep_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (s_axis_tkeep[i]) begin
        keep_count = 6'(i + 1);
      end
    end
  end

  // Accept beats. A packet starts only when its port is free, and a packet
  // begun when the lanes go down is accepted whole and dropped.
  assign accept       = s_axis_tvalid && s_axis_tready;
  assign accept_first = accept && !in_packet;

  assign in_packet_next = (in_packet || accept) && !(accept && s_axis_tlast);
  assign discard_next   = in_packet_next && (flush || discard);

  // Count blocks one cycle after their first beat, to keep the wide counter
  // off the input ports. A block started in the last cycle is added here.
  assign block_number = block_counter + 32'(s0_started);
  assign next_port    = accept_first ? block_number[0] : packet_port;
  assign start_port   = block_number[0] ^ accept_first;

  always_comb begin
    if (in_packet_next) begin
      ready_next = discard_next || queue_space;
    end else begin
      ready_next = ingest_allow && !flush && !reload_busy && !queue_bound[start_port] && queue_space;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      in_packet     <= 1'b0;
      discard       <= 1'b0;
      block_counter <= '0;
      s0_started    <= 1'b0;
      s0_accepted   <= 1'b0;
      packet_port   <= 1'b0;
      beat_index    <= '0;
    end else begin
      s_axis_tready <= ready_next;
      in_packet     <= in_packet_next;
      discard       <= discard_next;
      s0_started    <= accept_first;
      s0_accepted   <= accept;
      if (s0_started) begin
        block_counter <= block_counter + 32'd1;
      end
      if (accept_first) begin
        packet_port <= block_number[0];
      end
      if (s0_accepted) begin
        beat_index <= s0_last ? 27'd0 : beat_index + 27'd1;
      end
    end
  end

  assign blocks        = block_counter;
  assign block_claimed = accept_first && !flush;

  // Register the input beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept && !flush && !discard;
    end
  end

  // Load the port register every cycle. A gated clock here would let a
  // zero-delay simulation sample the next beat.
  always_ff @(posedge clk) begin
    s0_data      <= s_axis_tdata;
    s0_keep      <= keep_count;
    s0_keep_bits <= s_axis_tkeep;
    s0_shift     <= keep_count[3:0];
    s0_last      <= s_axis_tlast;
    s0_first     <= accept_first;
    s0_port      <= next_port;
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  // Pass the beat on inverted, to the beat before and to the queue's
  // entries. The scan flops have only an inverted output, so this saves an
  // inverter for each bit.
  assign s0_inverted = ~s0_data;

  always_ff @(posedge previous_clk) begin
    previous_inverted <= s0_inverted[255:128];
  end

  assign previous_upper = ~previous_inverted;

  // Decode the header from the first beat
  rtx_ingest_header u_header (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .start           (s0_valid && s0_first),
    .start_queue     (s0_port),
    .start_bytes     (s0_data[159:0]),
    .start_keep      (s0_keep),
    .done            (header_done),
    .done_queue      (header_port),
    .count           (header_count),
    .size            (header_size),
    .header_length   (header_length),
    .error           (header_error)
  );

  // Measure the packet on its last beat
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= s0_valid && s0_last;
    end
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (s0_valid && s0_last),
    .test_enable (scan_en),
    .gclk        (last_clk)
  );

  always_ff @(posedge last_clk) begin
    length_port   <= s0_port;
    length_actual <= {1'b0, beat_index, 5'd0} + 33'(s0_keep);
  end

  // Compare the marker, the 16 bytes that end the packet. They lie in the
  // last beat and may start in the upper half of the beat before it. Beat
  // byte j holds marker byte (j - keep) mod 16 wherever the keep bits place
  // the marker, so the sync registers are rotated by keep mod 16 bytes and
  // serve both halves of the beat, rather than moving the data.
  assign marker_stage[0] = sync_marker;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    localparam int Step = 8 << k;
    assign marker_stage[k + 1] = s0_shift[k] ? {marker_stage[k][127-Step:0], marker_stage[k][127 -: Step]} :
                                               marker_stage[k];
  end

  for (genvar j = 0; j < 32; j++) begin : g_marker
    if (j < 16) begin : g_low
      assign byte_mismatch[j] = s0_keep_bits[j] && !s0_keep_bits[j + 16] &&
                                (s0_data[8*j +: 8] != marker_stage[4][8*j +: 8]);
    end else begin : g_high
      logic [7:0] beat_byte;

      assign beat_byte        = s0_keep_bits[j] ? s0_data[8*j +: 8] : previous_upper[8*(j-16) +: 8];
      assign byte_mismatch[j] = (s0_keep_bits[j] || !s0_keep_bits[j - 16]) &&
                                (beat_byte != marker_stage[4][8*(j-16) +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compare_valid <= 1'b0;
      sync_valid    <= 1'b0;
    end else begin
      compare_valid <= s0_valid && s0_last;
      sync_valid    <= compare_valid;
    end
  end

  always_ff @(posedge last_clk) begin
    compare_port     <= s0_port;
    compare_mismatch <= byte_mismatch;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      sync_port  <= compare_port;
      sync_error <= |compare_mismatch;
    end
  end

  // Queue the blocks for both ports
  rtx_ingest_queue #(
    .Depth (BufferDepth)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .claim          (accept_first && !flush),
    .claim_port     (block_number[0]),
    .claim_block    (block_number),
    .accept         (accept),
    .write          (s0_valid),
    .write_port     (s0_port),
    .write_first    (s0_first),
    .write_inverted (s0_inverted),
    .write_keep     (s0_keep),
    .write_last     (s0_last),
    .space          (queue_space),
    .header_valid   (header_done),
    .header_port    (header_port),
    .header_count   (header_count),
    .header_size    (header_size),
    .header_length  (header_length),
    .header_error   (header_error),
    .length_valid   (length_valid),
    .length_port    (length_port),
    .length_actual  (length_actual),
    .sync_valid     (sync_valid),
    .sync_port      (sync_port),
    .sync_error     (sync_error),
    .schema_valid   (schema_valid),
    .schema_data    (schema_data),
    .schema_first   (schema_first),
    .schema_last    (schema_last),
    .schema_ready   (schema_ready),
    .take           (take),
    .stage_valid    (stage_valid),
    .stage_target   (stage_target),
    .stage_inverted (stage_inverted),
    .bound          (queue_bound),
    .empty          (queue_empty)
  );

  // Send schema reloads to every lane in step
  rtx_ingest_schema u_schema (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .reload_start      (reload_start),
    .reload_page       (reload_page),
    .reload_busy       (reload_busy),
    .access_start      (schema_start),
    .access_write      (schema_write),
    .access_address    (schema_address),
    .access_write_data (schema_write_data),
    .access_done       (schema_done),
    .access_read_data  (schema_read_data),
    .beat_ready        (schema_ready),
    .beat_valid        (schema_valid),
    .beat_data         (schema_data),
    .beat_first        (schema_first),
    .beat_last         (schema_last)
  );

  // Drive each lane from its head register, fed by the stage register of the
  // port with the lane's parity
  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    rtx_link_buffer u_link (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .flush          (flush),
      .stage_valid    (stage_valid[lane % 2]),
      .stage_target   (stage_target[lane % 2][lane / 2]),
      .stage_inverted (stage_inverted[lane % 2]),
      .take           (take[lane]),
      .empty          (link_empty[lane]),
      .in_valid       (in_valid[lane]),
      .in_ready       (in_ready[lane]),
      .in_data        (in_data[lane]),
      .in_bytes       (in_bytes[lane]),
      .in_first       (in_first[lane]),
      .in_last        (in_last[lane]),
      .in_kind        (in_kind[lane])
    );
  end

  // Report the state to the power controller
  assign ingest_idle = !in_packet && !s0_valid && !(|queue_bound) && queue_empty && !(|stage_valid) &&
                       (&link_empty) && !header_done && !reload_busy;
  assign ingest_stopped = !in_packet && !ingest_allow;

endmodule
