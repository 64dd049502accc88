// Lane byte window

module lane_window (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_bytes,
  input  logic [4:0]   head_end,
  input  logic         head_last,
  input  logic         head_starved,
  output logic         head_pop,

  input  logic [1:0]   consume,
  input  logic [15:0]  next_offset,
  input  logic         transition,
  input  logic [1:0]   transition_consume,
  input  logic [15:0]  transition_offset,
  input  logic         block_load,
  input  logic         block_has_data,

  output logic [15:0]  offset,
  output logic [127:0] bytes,
  output logic [31:0]  near_bytes,
  output logic [5:0]   near_high,
  output logic [11:0]  stop,
  output logic [15:0]  avail,
  output logic         data_final,
  output logic         data_starved,
  output logic         beat0_valid,
  output logic         beat0_last,
  output logic         beat1_valid,
  output logic         beat1_last,
  output logic         data_done
);

  // Three beats: the two that form the window and one fetched ahead
  logic [127:0] beat_bytes   [3];
  logic [15:0]  beat_mask    [3];
  logic         beat_last    [3];
  logic         beat_starved [3];
  logic         beat_valid   [3];

  logic [15:0]  head_mask;

  // Expand the payload end into a byte mask
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_mask[i] = (5'(i) < head_end);
    end
  end

  // Remove the consumed beats, then put the beat taken from the queue in the first free place. The shift of a block
  // transition is known from registers, the one of a field only late in the cycle, so both are formed and the
  // transition selects.
  logic [127:0] kept_bytes   [2][3];
  logic [15:0]  kept_mask    [2][3];
  logic         kept_last    [2][3];
  logic         kept_starved [2][3];
  logic         kept_valid   [2][3];
  logic [1:0]   shift        [2];

  assign shift[0] = consume;
  assign shift[1] = transition_consume;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        kept_bytes[c][i]   = beat_bytes[i];
        kept_mask[c][i]    = beat_mask[i];
        kept_last[c][i]    = beat_last[i];
        kept_starved[c][i] = beat_starved[i];
        kept_valid[c][i]   = beat_valid[i];
      end
      if (shift[c] == 2'd1) begin
        for (int i = 0; i < 2; i++) begin
          kept_bytes[c][i]   = beat_bytes[i + 1];
          kept_mask[c][i]    = beat_mask[i + 1];
          kept_last[c][i]    = beat_last[i + 1];
          kept_starved[c][i] = beat_starved[i + 1];
          kept_valid[c][i]   = beat_valid[i + 1];
        end
        kept_valid[c][2] = 1'b0;
      end else if (shift[c] == 2'd2) begin
        kept_bytes[c][0]   = beat_bytes[2];
        kept_mask[c][0]    = beat_mask[2];
        kept_last[c][0]    = beat_last[2];
        kept_starved[c][0] = beat_starved[2];
        kept_valid[c][0]   = beat_valid[2];
        kept_valid[c][1]   = 1'b0;
        kept_valid[c][2]   = 1'b0;
      end
    end
  end

  logic [127:0] next_bytes   [2][3];
  logic [15:0]  next_mask    [2][3];
  logic         next_last    [2][3];
  logic         next_starved [2][3];
  logic         next_valid   [2][3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        next_valid[c][i] = kept_valid[c][i] | (head_pop & ((i == 0) || kept_valid[c][i - 1]));
        if (kept_valid[c][i]) begin
          next_bytes[c][i]   = kept_bytes[c][i];
          next_mask[c][i]    = kept_mask[c][i];
          next_last[c][i]    = kept_last[c][i];
          next_starved[c][i] = kept_starved[c][i];
        end else begin
          next_bytes[c][i]   = head_bytes;
          next_mask[c][i]    = head_mask;
          next_last[c][i]    = head_last;
          next_starved[c][i] = head_starved;
        end
      end
    end
  end

  // Take a beat whenever the place fetched ahead is free before this cycle's shift. The pop then comes from
  // registers alone, and the window still holds two beats while it moves by one beat a cycle.
  assign head_pop = head_valid & ~beat_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        beat_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        beat_valid[i] <= transition ? next_valid[1][i] : next_valid[0][i];
      end
    end
  end

  // Payload bytes of the two window beats, kept in a register of their own to spare the loop the beat flags' load
  logic [31:0] window_avail;
  logic [31:0] avail_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      avail_next[c][15:0]  = next_mask[c][0] & {16{next_valid[c][0]}};
      avail_next[c][31:16] = next_mask[c][1] & {16{next_valid[c][0] & ~next_last[c][0] & next_valid[c][1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_avail <= 32'd0;
    end else begin
      window_avail <= transition ? avail_next[1] : avail_next[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      beat_bytes[i]   <= transition ? next_bytes[1][i] : next_bytes[0][i];
      beat_mask[i]    <= transition ? next_mask[1][i] : next_mask[0][i];
      beat_last[i]    <= transition ? next_last[1][i] : next_last[0][i];
      beat_starved[i] <= transition ? next_starved[1][i] : next_starved[0][i];
    end
  end

  // Track whether the block's last beat has left the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_done <= 1'b1;
    end else if (block_load) begin
      data_done <= ~block_has_data;
    end else if (transition) begin
      data_done <= data_done | ((transition_consume != 2'd0) & beat_last[0]) | ((transition_consume == 2'd2) & beat_last[1]);
    end else if (((consume != 2'd0) && beat_last[0]) || ((consume == 2'd2) && beat_last[1])) begin
      data_done <= 1'b1;
    end
  end

  // The offset is held one-hot for the program's rotations, once more for each of the length loop's rotations, in an
  // inverted one-hot copy for the first bytes, and binary for the wide byte rotation, so each copy drives a light
  // load. The copies differ in encoding or reset because synthesis merges registers that have the same input.
  logic [15:0] offset_next;
  logic [15:0] near_cold;
  logic [15:0] stop_offset;
  logic [15:0] avail_cold;
  logic [3:0]  offset_inverse;
  logic [3:0]  offset_copy;
  logic [3:0]  offset_code;

  assign offset_next = transition ? transition_offset : next_offset;

  always_comb begin
    offset_code = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (offset_next[k]) begin
        offset_code = offset_code | 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset         <= 16'd1;
      near_cold      <= ~16'd1;
      offset_inverse <= 4'hF;
    end else begin
      offset         <= offset_next;
      near_cold      <= ~offset_next;
      offset_inverse <= ~offset_code;
    end
  end

  assign offset_copy = ~offset_inverse;

  // Keep the loop's copies without a reset. They take the offset's reset value in the second cycle of a lane reset.
  always_ff @(posedge clk) begin
    stop_offset <= offset_next;
    avail_cold  <= ~offset_next;
  end

  // Rotate the 32-byte window to the offset
  logic [255:0] window;

  assign window = {beat_bytes[1], beat_bytes[0]};
  assign bytes  = window[{1'b0, offset_copy, 3'd0} +: 128];

  // The first four bytes and bits 6:4 of the fifth and sixth, for the decisions of the length loop
  always_comb begin
    near_bytes = 32'd0;
    near_high  = 6'd0;
    for (int k = 0; k < 16; k++) begin
      near_bytes = near_bytes | (window[8 * k +: 32] & {32{~near_cold[k]}});
      near_high  = near_high | ({window[8 * k + 44 +: 3], window[8 * k + 36 +: 3]} & {6{~near_cold[k]}});
    end
  end

  // Continuation bits and payload bytes of the window, rotated to the offset
  logic [31:0] window_stop;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window_stop[i] = ~window[8 * i + 7];
    end
  end

  always_comb begin
    stop  = 12'd0;
    avail = 16'd0;
    for (int k = 0; k < 16; k++) begin
      stop  = stop | (window_stop[k +: 12] & {12{stop_offset[k]}});
      avail = avail | (window_avail[k +: 16] & {16{~avail_cold[k]}});
    end
    avail = avail & {16{~data_done}};
  end

  // The block's data ends in the window when its last beat is visible
  logic last_visible;

  assign last_visible = beat_valid[0] & (beat_last[0] | (beat_valid[1] & beat_last[1]));
  assign data_final   = last_visible | data_done;
  assign data_starved = ~data_done & (beat_last[0] ? beat_starved[0] : beat_starved[1]);

  assign beat0_valid = beat_valid[0];
  assign beat0_last  = beat_last[0];
  assign beat1_valid = beat_valid[1];
  assign beat1_last  = beat_last[1];

endmodule
