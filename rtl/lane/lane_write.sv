// Lane column memory writes

module lane_write #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      word_write,
  input  logic [3:0]                word_slot,
  input  logic [6:0]                word_position,
  input  logic [63:0]               word_value,
  input  logic [7:0]                word_bytes,
  input  logic [1:0]                done_valid,
  input  logic [18:0]               done_entry [2],
  input  logic                      span_write,
  input  logic [6:0]                span_row_low,
  input  logic [6:0]                span_row_high,
  input  logic [255:0]              span_data,
  input  logic [31:0]               span_bytes,
  input  logic [2*LANE_COLUMNS-1:0] fixed_ready_now,
  input  logic                      status_valid,
  input  logic [103:0]              status,

  output logic                      fixed_even_write,
  output logic [6:0]                fixed_even_address,
  output logic [63:0]               fixed_even_data,
  output logic [63:0]               fixed_even_mask,
  output logic                      fixed_odd_write,
  output logic [6:0]                fixed_odd_address,
  output logic [63:0]               fixed_odd_data,
  output logic [63:0]               fixed_odd_mask,
  output logic                      string_even_write,
  output logic [6:0]                string_even_address,
  output logic [63:0]               string_even_data,
  output logic [63:0]               string_even_mask,
  output logic                      string_odd_write,
  output logic [6:0]                string_odd_address,
  output logic [63:0]               string_odd_data,
  output logic [63:0]               string_odd_mask,

  output logic [2*LANE_COLUMNS-1:0] fixed_ready,
  input  logic                      free_valid,
  input  logic                      free_string,
  input  logic [3:0]                free_slot,
  input  logic                      free_line,

  output logic                      queue_empty,
  output logic                      queue_room,
  output logic                      status_push,
  output logic [103:0]              status_data,
  output logic                      pending
);

  localparam int LC    = LANE_COLUMNS;
  localparam int DEPTH = 8;

  // The fixed-width pair writes one cycle after formatting, which ends in the offset adder; the string pair writes in
  // the formatting cycle
  logic            r_word_write;
  logic [3:0]      r_word_slot;
  logic [6:0]      r_word_position;
  logic [63:0]     r_word_value;
  logic [7:0]      r_word_bytes;
  logic [1:0]      r_done_valid;
  logic [18:0]     r_done_entry [2];
  logic            r_span_write;
  logic [6:0]      r_span_row_low;
  logic [6:0]      r_span_row_high;
  logic [255:0]    r_span_data;
  logic [31:0]     r_span_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_word_write <= 1'b0;
      r_done_valid <= 2'd0;
    end else begin
      r_word_write <= word_write;
      r_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_word_slot     <= word_slot;
    r_word_position <= word_position;
    r_word_value    <= word_value;
    r_word_bytes    <= word_bytes;
    r_done_entry[0] <= done_entry[0];
    r_done_entry[1] <= done_entry[1];
  end

  assign r_span_write       = span_write;
  assign r_span_row_low     = span_row_low;
  assign r_span_row_high    = span_row_high;
  assign r_span_data        = span_data;
  assign r_span_bytes       = span_bytes;
  assign status_push        = status_valid;
  assign status_data        = status;

  // Place the value in its word, spilling into the next word; even words sit in one memory of the pair and odd words
  // in the other
  logic [127:0] placed;
  logic [15:0]  placed_bytes;
  logic [3:0]   word_index;
  logic         r_even_write;
  logic [6:0]   r_even_row;
  logic [63:0]  r_even_data;
  logic [7:0]   r_even_bytes;
  logic         r_odd_write;
  logic [6:0]   r_odd_row;
  logic [63:0]  r_odd_data;
  logic [7:0]   r_odd_bytes;

  assign placed       = {64'd0, r_word_value} << {r_word_position[2:0], 3'd0};
  assign placed_bytes = {8'd0, r_word_bytes} << r_word_position[2:0];
  assign word_index   = r_word_position[6:3];

  always_comb begin
    if (!word_index[0]) begin
      r_even_row   = {r_word_slot, word_index[3:1]};
      r_even_data  = placed[63:0];
      r_even_bytes = placed_bytes[7:0];
      r_odd_row    = {r_word_slot, word_index[3:1]};
      r_odd_data   = placed[127:64];
      r_odd_bytes  = placed_bytes[15:8];
    end else begin
      r_odd_row    = {r_word_slot, word_index[3:1]};
      r_odd_data   = placed[63:0];
      r_odd_bytes  = placed_bytes[7:0];
      r_even_row   = {r_word_slot, word_index[3:1] + 3'd1};
      r_even_data  = placed[127:64];
      r_even_bytes = placed_bytes[15:8];
    end
  end

  assign r_even_write = r_word_write & (r_even_bytes != 8'd0);
  assign r_odd_write  = r_word_write & (r_odd_bytes != 8'd0);

  // Finished bitmap bytes wait here for a cycle in which their memory has no value write
  logic [18:0] queue [DEPTH];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [3:0]  queue_count;
  logic [18:0] head;
  logic        head_valid;
  logic        head_odd;
  logic        head_taken;

  assign head       = queue[queue_read];
  assign head_valid = (queue_count != 4'd0);
  assign head_odd   = head[18];
  assign head_taken = head_valid & (head_odd ? ~r_odd_write : ~r_even_write);

  always_ff @(posedge clk) begin
    if (r_done_valid[0]) begin
      queue[queue_write] <= r_done_entry[0];
    end
    if (r_done_valid[1]) begin
      queue[queue_write + {2'd0, r_done_valid[0]}] <= r_done_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write <= queue_write + {2'd0, r_done_valid[0]} + {2'd0, r_done_valid[1]};
      queue_read  <= queue_read + {2'd0, head_taken};
      queue_count <= queue_count + {3'd0, r_done_valid[0]} + {3'd0, r_done_valid[1]} - {3'd0, head_taken};
    end
  end

  // Three appends may be in flight ahead of this queue, each with up to two bytes. A byte on its way into the queue
  // counts, since a fixed line is offered to the drain before that byte reaches the queue.
  assign queue_empty = (queue_count == 4'd0) & (r_done_valid == 2'd0);
  assign queue_room  = (queue_count <= 4'd2);

  logic [63:0] head_data;
  logic [63:0] head_mask;

  assign head_data = {56'd0, head[7:0]} << {head[10:8], 3'd0};
  assign head_mask = 64'hFF << {head[10:8], 3'd0};

  // Expand byte enables into bit enables
  function automatic logic [63:0] bit_mask(input logic [7:0] bytes);
    for (int i = 0; i < 8; i++) begin
      bit_mask[8 * i +: 8] = {8{bytes[i]}};
    end
  endfunction

  // Fixed-width pair
  always_comb begin
    fixed_even_write   = r_even_write | (head_taken & ~head_odd);
    fixed_even_address = r_even_write ? r_even_row : head[17:11];
    fixed_even_data    = r_even_write ? r_even_data : head_data;
    fixed_even_mask    = r_even_write ? bit_mask(r_even_bytes) : head_mask;
    fixed_odd_write    = r_odd_write | (head_taken & head_odd);
    fixed_odd_address  = r_odd_write ? r_odd_row : head[17:11];
    fixed_odd_data     = r_odd_write ? r_odd_data : head_data;
    fixed_odd_mask     = r_odd_write ? bit_mask(r_odd_bytes) : head_mask;
  end

  // String pair: each write is one 16-byte unit. The bytes that spill into the next unit wait in the carry and join
  // the next chunk, or are written alone in the next cycle, which never holds another chunk.
  logic         carry_valid;
  logic [6:0]   carry_row;
  logic [127:0] carry_data;
  logic [15:0]  carry_bytes;
  logic         carry_join;
  logic [127:0] unit_data;
  logic [15:0]  unit_bytes;
  logic [6:0]   unit_row;
  logic         unit_write;
  logic         spill;

  assign carry_join = carry_valid & (carry_row == r_span_row_low);
  assign spill      = r_span_write & (r_span_bytes[31:16] != 16'd0);

  always_comb begin
    unit_write = 1'b0;
    unit_row   = r_span_row_low;
    unit_data  = r_span_data[127:0];
    unit_bytes = r_span_bytes[15:0];
    if (r_span_write) begin
      unit_write = 1'b1;
      if (carry_join) begin
        for (int i = 0; i < 16; i++) begin
          if (carry_bytes[i]) begin
            unit_data[8 * i +: 8] = carry_data[8 * i +: 8];
          end
        end
        unit_bytes = r_span_bytes[15:0] | carry_bytes;
      end
    end else if (carry_valid) begin
      unit_write = 1'b1;
      unit_row   = carry_row;
      unit_data  = carry_data;
      unit_bytes = carry_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= spill;
    end
  end

  always_ff @(posedge clk) begin
    if (spill) begin
      carry_row   <= r_span_row_high;
      carry_data  <= r_span_data[255:128];
      carry_bytes <= r_span_bytes[31:16];
    end
  end

  assign string_even_write   = unit_write & (unit_bytes[7:0] != 8'd0);
  assign string_even_address = unit_row;
  assign string_even_data    = unit_data[63:0];
  assign string_even_mask    = bit_mask(unit_bytes[7:0]);
  assign string_odd_write    = unit_write & (unit_bytes[15:8] != 8'd0);
  assign string_odd_address  = unit_row;
  assign string_odd_data     = unit_data[127:64];
  assign string_odd_mask     = bit_mask(unit_bytes[15:8]);

  // A fixed line is offered to the drain in the cycle in which its last value is written, so the drain reads its
  // first row a cycle later. A line handed over again while the drain still reads its earlier contents stays ready.
  logic [2*LC-1:0] fixed_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_ready <= '0;
      fixed_again <= '0;
    end else begin
      for (int l = 0; l < 2 * LC; l++) begin
        logic fixed_free;
        fixed_free = free_valid & ~free_string & ({free_slot, free_line} == 5'(l));
        if (fixed_ready_now[l]) begin
          fixed_ready[l] <= 1'b1;
          fixed_again[l] <= fixed_ready[l] & ~fixed_free;
        end else if (fixed_free) begin
          fixed_ready[l] <= fixed_again[l];
          fixed_again[l] <= 1'b0;
        end
      end
    end
  end

  // Writes still on their way to the memories
  assign pending = r_word_write | (r_done_valid != 2'd0) | r_span_write | carry_valid | ~queue_empty;

endmodule
