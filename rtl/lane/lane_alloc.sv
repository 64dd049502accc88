// Lane slot allocation

module lane_alloc #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bit_request,
  input  logic [3:0]                bit_slot,
  input  logic                      bit_commit,
  input  logic                      bool_request,
  input  logic [3:0]                bool_slot,
  input  logic                      bool_commit,
  input  logic                      value_request,
  input  logic [3:0]                value_slot,
  input  logic                      value_offset,
  input  logic [1:0]                value_size,
  input  logic                      value_commit,
  input  logic                      chunk_request,
  input  logic [3:0]                chunk_slot,
  input  logic [4:0]                chunk_length,
  input  logic                      chunk_commit,
  input  logic                      block_end,
  input  logic                      queue_room,
  output logic                      append_ready,

  output logic [9:0]                bit_position,
  output logic [9:0]                bool_position,
  output logic [6:0]                value_position,
  output logic                      value_first,
  output logic [6:0]                chunk_position,
  output logic [2*LANE_COLUMNS-1:0] fixed_handed_now,
  output logic [2*LANE_COLUMNS-1:0] string_handed_now,

  input  logic                      free_valid,
  input  logic                      free_string,
  input  logic [3:0]                free_slot,
  input  logic                      free_line,
  input  logic [2*LANE_COLUMNS-1:0] fixed_reading,
  input  logic [2*LANE_COLUMNS-1:0] string_reading,
  input  logic [2:0]                rows_read,

  input  logic                      status_sent,
  output logic                      block_room,

  output logic [2*LANE_COLUMNS-1:0] fixed_handed,
  output logic [2*LANE_COLUMNS-1:0] string_handed,
  output logic [1:0]                fixed_gen   [2*LANE_COLUMNS],
  output logic [1:0]                string_gen  [2*LANE_COLUMNS],
  output logic [5:0]                fixed_bytes [2*LANE_COLUMNS],
  output logic [5:0]                string_bytes[2*LANE_COLUMNS],
  output logic [2*LANE_COLUMNS-1:0] fixed_overlay
);

  localparam int LC = LANE_COLUMNS;
  localparam logic [1:0] SIZE_1 = 2'd0;
  localparam logic [1:0] SIZE_4 = 2'd1;

  // Write pointers: a bit position in each fixed slot's 128 bytes, a byte position in each string slot's
  logic [9:0] fixed_pointer  [LC];
  logic       fixed_started  [LC];
  logic [6:0] string_pointer [LC];
  logic [1:0] block_gen;
  logic [2:0] blocks_waiting;

  // Bits taken by the value port in its slot
  logic [6:0] value_bits [LC];

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      if (value_offset) begin
        value_bits[s] = fixed_started[s] ? 7'd32 : 7'd64;
      end else if (value_size == SIZE_1) begin
        value_bits[s] = 7'd8;
      end else if (value_size == SIZE_4) begin
        value_bits[s] = 7'd32;
      end else begin
        value_bits[s] = 7'd64;
      end
    end
  end

  // Room is judged from registers alone, for the largest append a slot can take in one cycle (9 bytes of a fixed slot,
  // 16 of a string slot), row by row: a row is free when its line is not handed over, or when the drain is reading
  // the line and read that row in an earlier cycle. Appends land in the memories one cycle later or after, so every
  // write stays behind the read even when the drain stalls. The last row leaves only with its whole line, and a
  // bitmap line with a partly filled byte is never overlapped, since that byte is put in from the gather register.
  logic [LC-1:0] fixed_room;
  logic [LC-1:0] string_room;
  logic [LC-1:0] fixed_asked;
  logic [LC-1:0] string_asked;

  function automatic logic fixed_row_free(input int l, input logic [1:0] row);
    fixed_row_free = ~fixed_handed[l] | (fixed_reading[l] & ~fixed_overlay[l] & (row != 2'd3) & rows_read[row]);
  endfunction

  function automatic logic string_row_free(input int l, input logic [1:0] row);
    string_row_free = ~string_handed[l] | (string_reading[l] & (row != 2'd3) & rows_read[row]);
  endfunction

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      logic       line;
      logic       other;
      logic [1:0] row;
      logic       spill;
      logic       spill_free;
      line            = fixed_pointer[s][9];
      other           = ~line;
      row             = fixed_pointer[s][8:7];
      spill           = (fixed_pointer[s][6:0] >= 7'd57);
      spill_free      = (row == 2'd3) ? fixed_row_free(2 * s + int'(other), 2'd0)
                                      : fixed_row_free(2 * s + int'(line), row + 2'd1);
      fixed_room[s]   = fixed_row_free(2 * s + int'(line), row) & (~spill | spill_free);
      fixed_asked[s]  = (bit_request & (bit_slot == 4'(s))) | (bool_request & (bool_slot == 4'(s)))
                      | (value_request & (value_slot == 4'(s)));
    end
    for (int s = 0; s < LC; s++) begin
      logic       line;
      logic       other;
      logic [1:0] row;
      logic       spill;
      logic       spill_free;
      line            = string_pointer[s][6];
      other           = ~line;
      row             = string_pointer[s][5:4];
      spill           = (string_pointer[s][3:0] != 4'd0);
      spill_free      = (row == 2'd3) ? string_row_free(2 * s + int'(other), 2'd0)
                                      : string_row_free(2 * s + int'(line), row + 2'd1);
      string_room[s]  = string_row_free(2 * s + int'(line), row) & (~spill | spill_free);
      string_asked[s] = chunk_request & (chunk_slot == 4'(s)) & (chunk_length != 5'd0);
    end
  end

  assign append_ready = (&(fixed_room | ~fixed_asked)) & (&(string_room | ~string_asked)) & queue_room;

  // Positions for the appends of this cycle
  always_comb begin
    bit_position   = 10'd0;
    bool_position  = 10'd0;
    value_position = 7'd0;
    value_first    = 1'b0;
    chunk_position = 7'd0;
    for (int s = 0; s < LC; s++) begin
      if (bit_slot == 4'(s)) begin
        bit_position = fixed_pointer[s];
      end
      if (bool_slot == 4'(s)) begin
        bool_position = fixed_pointer[s];
      end
      if (value_slot == 4'(s)) begin
        value_position = fixed_pointer[s][9:3];
        value_first    = value_offset & ~fixed_started[s];
      end
      if (chunk_slot == 4'(s)) begin
        chunk_position = string_pointer[s];
      end
    end
  end

  // Advance the pointers, hand over full lines, and at a block end hand over every partly written line
  logic [9:0]          fixed_next        [LC];
  logic [6:0]          string_next       [LC];
  logic [5:0]          fixed_end_bytes   [LC];
  logic [5:0]          string_end_bytes  [LC];
  logic [2*LC-1:0]     fixed_partial_now;
  logic [2*LC-1:0]     fixed_partial_bits;
  logic [2*LC-1:0]     string_partial_now;

  // Both outcomes of each slot, advanced by the request and held, are worked out from registers, line by line; the
  // commit and the block end, known late in the cycle, only select between them
  logic [LC-1:0]   fixed_commit;
  logic [9:0]      fixed_advanced [LC];
  logic [2*LC-1:0] fixed_full_line;
  logic [2*LC-1:0] fixed_advanced_part;
  logic [2*LC-1:0] fixed_held_part;
  logic [5:0]      fixed_advanced_bytes [LC];
  logic [5:0]      fixed_held_bytes [LC];
  logic [LC-1:0]   fixed_advanced_bits;
  logic [LC-1:0]   fixed_held_bits;

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      logic [6:0] step;
      logic [9:0] reach;
      step = 7'd0;
      if (bit_request && (bit_slot == 4'(s))) begin
        step = step + 7'd1;
      end
      if (bool_request && (bool_slot == 4'(s))) begin
        step = step + 7'd1;
      end
      if (value_request && (value_slot == 4'(s))) begin
        step = step + value_bits[s];
      end
      reach                   = {1'b0, fixed_pointer[s][8:0]} + {3'd0, step};
      fixed_advanced[s]       = fixed_pointer[s] + {3'd0, step};
      fixed_advanced_bytes[s] = fixed_advanced[s][8:3] + {5'd0, (fixed_advanced[s][2:0] != 3'd0)};
      fixed_held_bytes[s]     = fixed_pointer[s][8:3] + {5'd0, (fixed_pointer[s][2:0] != 3'd0)};
      fixed_advanced_bits[s]  = (fixed_advanced[s][2:0] != 3'd0);
      fixed_held_bits[s]      = (fixed_pointer[s][2:0] != 3'd0);
      fixed_commit[s]         = (bit_commit & (bit_slot == 4'(s))) | (bool_commit & (bool_slot == 4'(s)))
                              | (value_commit & (value_slot == 4'(s)));
      for (int b = 0; b < 2; b++) begin
        fixed_full_line[2 * s + b]     = (reach >= 10'd512) & (fixed_pointer[s][9] == 1'(b));
        fixed_advanced_part[2 * s + b] = (fixed_advanced[s][8:0] != 9'd0) & (fixed_advanced[s][9] == 1'(b));
        fixed_held_part[2 * s + b]     = (fixed_pointer[s][8:0] != 9'd0) & (fixed_pointer[s][9] == 1'(b));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      for (int b = 0; b < 2; b++) begin
        fixed_partial_now[2 * s + b]  = block_end & (fixed_commit[s] ? fixed_advanced_part[2 * s + b]
                                                                     : fixed_held_part[2 * s + b]);
        fixed_handed_now[2 * s + b]   = (fixed_commit[s] & fixed_full_line[2 * s + b]) | fixed_partial_now[2 * s + b];
        fixed_partial_bits[2 * s + b] = fixed_commit[s] ? fixed_advanced_bits[s] : fixed_held_bits[s];
      end
      fixed_end_bytes[s] = fixed_commit[s] ? fixed_advanced_bytes[s] : fixed_held_bytes[s];
      if (fixed_commit[s]) begin
        fixed_next[s] = (block_end && (fixed_advanced[s][8:0] != 9'd0)) ? {~fixed_advanced[s][9], 9'd0}
                                                                          : fixed_advanced[s];
      end else begin
        fixed_next[s] = (block_end && (fixed_pointer[s][8:0] != 9'd0)) ? {~fixed_pointer[s][9], 9'd0}
                                                                         : fixed_pointer[s];
      end
    end
  end

  logic [LC-1:0]   string_commit;
  logic [6:0]      string_advanced [LC];
  logic [2*LC-1:0] string_full_line;
  logic [2*LC-1:0] string_advanced_part;
  logic [2*LC-1:0] string_held_part;

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      logic [6:0] reach;
      reach              = {1'b0, string_pointer[s][5:0]} + {2'd0, chunk_length};
      string_advanced[s] = string_pointer[s] + {2'd0, chunk_length};
      string_commit[s]   = chunk_commit & (chunk_slot == 4'(s));
      for (int b = 0; b < 2; b++) begin
        string_full_line[2 * s + b]     = (reach >= 7'd64) & (string_pointer[s][6] == 1'(b));
        string_advanced_part[2 * s + b] = (string_advanced[s][5:0] != 6'd0) & (string_advanced[s][6] == 1'(b));
        string_held_part[2 * s + b]     = (string_pointer[s][5:0] != 6'd0) & (string_pointer[s][6] == 1'(b));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      for (int b = 0; b < 2; b++) begin
        string_partial_now[2 * s + b] = block_end & (string_commit[s] ? string_advanced_part[2 * s + b]
                                                                      : string_held_part[2 * s + b]);
        string_handed_now[2 * s + b]  = (string_commit[s] & string_full_line[2 * s + b]) | string_partial_now[2 * s + b];
      end
      string_end_bytes[s] = string_commit[s] ? string_advanced[s][5:0] : string_pointer[s][5:0];
      if (string_commit[s]) begin
        string_next[s] = (block_end && (string_advanced[s][5:0] != 6'd0)) ? {~string_advanced[s][6], 6'd0}
                                                                            : string_advanced[s];
      end else begin
        string_next[s] = (block_end && (string_pointer[s][5:0] != 6'd0)) ? {~string_pointer[s][6], 6'd0}
                                                                           : string_pointer[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LC; s++) begin
        fixed_pointer[s]  <= 10'd0;
        fixed_started[s]  <= 1'b0;
        string_pointer[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < LC; s++) begin
        fixed_pointer[s]  <= fixed_next[s];
        string_pointer[s] <= string_next[s];
        if (block_end) begin
          fixed_started[s] <= 1'b0;
        end else if (value_commit && value_offset && (value_slot == 4'(s))) begin
          fixed_started[s] <= 1'b1;
        end
      end
    end
  end

  // Line states: handed to the drain until it has read the line. A block end may hand over a line whose earlier
  // contents the drain is still reading, so that line is handed again when the drain frees it.
  logic [2*LC-1:0] fixed_again;
  logic [2*LC-1:0] string_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_handed  <= '0;
      string_handed <= '0;
      fixed_again   <= '0;
      string_again  <= '0;
    end else begin
      for (int l = 0; l < 2 * LC; l++) begin
        logic fixed_free;
        logic string_free;
        fixed_free  = free_valid & ~free_string & ({free_slot, free_line} == 5'(l));
        string_free = free_valid & free_string & ({free_slot, free_line} == 5'(l));
        if (fixed_handed_now[l]) begin
          fixed_handed[l] <= 1'b1;
          fixed_again[l]  <= fixed_handed[l] & ~fixed_free;
        end else if (fixed_free) begin
          fixed_handed[l] <= fixed_again[l];
          fixed_again[l]  <= 1'b0;
        end
        if (string_handed_now[l]) begin
          string_handed[l] <= 1'b1;
          string_again[l]  <= string_handed[l] & ~string_free;
        end else if (string_free) begin
          string_handed[l] <= string_again[l];
          string_again[l]  <= 1'b0;
        end
      end
    end
  end

  // Record the block and the byte count of each line handed over; 0 stands for a full line of 64 bytes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2 * LC; l++) begin
      if (fixed_handed_now[l]) begin
        fixed_gen[l]     <= block_gen;
        fixed_bytes[l]   <= fixed_partial_now[l] ? fixed_end_bytes[l / 2] : 6'd0;
        fixed_overlay[l] <= fixed_partial_bits[l];
      end
      if (string_handed_now[l]) begin
        string_gen[l]   <= block_gen;
        string_bytes[l] <= string_partial_now[l] ? string_end_bytes[l / 2] : 6'd0;
      end
    end
  end

  // Block generations: lines carry the number of their block modulo 4, and no more than three blocks wait for status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_gen      <= 2'd0;
      blocks_waiting <= 3'd0;
    end else begin
      if (block_end) begin
        block_gen <= block_gen + 2'd1;
      end
      blocks_waiting <= blocks_waiting + {2'd0, block_end} - {2'd0, status_sent};
    end
  end

  assign block_room = (blocks_waiting <= 3'd2);

endmodule
