// Lane column slots

module lane_columns #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bit_request,
  input  logic [3:0]                bit_slot,
  input  logic                      bit_commit,
  input  logic                      bit_value,
  input  logic                      bool_request,
  input  logic [3:0]                bool_slot,
  input  logic                      bool_commit,
  input  logic                      bool_value,
  input  logic                      value_request,
  input  logic [3:0]                value_slot,
  input  logic                      value_offset,
  input  logic [1:0]                value_size,
  input  logic                      value_commit,
  input  logic [79:0]               value_data,
  input  logic                      value_varint,
  input  logic [3:0]                value_count,
  input  logic [31:0]               value_length,
  input  logic                      chunk_request,
  input  logic [3:0]                chunk_slot,
  input  logic [4:0]                chunk_length,
  input  logic                      chunk_commit,
  input  logic [127:0]              chunk_data,
  input  logic                      item_commit,
  input  logic [3:0]                item_slot,
  input  logic [3:0]                item_array_slot,
  output logic                      append_ready,

  input  logic                      block_end,
  input  logic [142:0]              end_status,
  output logic                      block_room,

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
  output logic [2*LANE_COLUMNS-1:0] string_ready,
  output logic [1:0]                fixed_gen    [2*LANE_COLUMNS],
  output logic [1:0]                string_gen   [2*LANE_COLUMNS],
  output logic [5:0]                fixed_bytes  [2*LANE_COLUMNS],
  output logic [5:0]                string_bytes [2*LANE_COLUMNS],
  output logic [2*LANE_COLUMNS-1:0] fixed_overlay,
  output logic                      queue_empty,
  input  logic                      free_valid,
  input  logic                      free_string,
  input  logic [3:0]                free_slot,
  input  logic                      free_line,
  input  logic [2*LANE_COLUMNS-1:0] fixed_reading,
  input  logic [2*LANE_COLUMNS-1:0] string_reading,
  input  logic [2:0]                rows_read,
  input  logic [3:0]                overlay_slot,
  input  logic                      overlay_line,
  output logic [7:0]                overlay_byte,
  input  logic                      status_sent,
  output logic                      status_push,
  output logic [103:0]              status_data,
  output logic                      idle
);

  localparam int LC = LANE_COLUMNS;

  logic            queue_room;
  logic [9:0]      bit_position;
  logic [9:0]      bool_position;
  logic [6:0]      value_position;
  logic            value_first;
  logic [6:0]      chunk_position;
  logic [2*LC-1:0] fixed_handed_now;
  logic [2*LC-1:0] string_handed_now;
  logic [2*LC-1:0] fixed_handed;
  logic [2*LC-1:0] string_handed;

  lane_alloc #(
    .LANE_COLUMNS (LC)
  ) u_alloc (
    .clk               (clk),
    .rst_n             (rst_n),
    .bit_request       (bit_request),
    .bit_slot          (bit_slot),
    .bit_commit        (bit_commit),
    .bool_request      (bool_request),
    .bool_slot         (bool_slot),
    .bool_commit       (bool_commit),
    .value_request     (value_request),
    .value_slot        (value_slot),
    .value_offset      (value_offset),
    .value_size        (value_size),
    .value_commit      (value_commit),
    .chunk_request     (chunk_request),
    .chunk_slot        (chunk_slot),
    .chunk_length      (chunk_length),
    .chunk_commit      (chunk_commit),
    .block_end         (block_end),
    .queue_room        (queue_room),
    .append_ready      (append_ready),
    .bit_position      (bit_position),
    .bool_position     (bool_position),
    .value_position    (value_position),
    .value_first       (value_first),
    .chunk_position    (chunk_position),
    .fixed_handed_now  (fixed_handed_now),
    .string_handed_now (string_handed_now),
    .free_valid        (free_valid),
    .free_string       (free_string),
    .free_slot         (free_slot),
    .free_line         (free_line),
    .fixed_reading     (fixed_reading),
    .string_reading    (string_reading),
    .rows_read         (rows_read),
    .status_sent       (status_sent),
    .block_room        (block_room),
    .fixed_handed      (fixed_handed),
    .string_handed     (string_handed),
    .fixed_gen         (fixed_gen),
    .string_gen        (string_gen),
    .fixed_bytes       (fixed_bytes),
    .string_bytes      (string_bytes),
    .fixed_overlay     (fixed_overlay)
  );

  logic            word_write;
  logic [3:0]      word_slot;
  logic [6:0]      word_position;
  logic [63:0]     word_value;
  logic [7:0]      word_bytes;
  logic [1:0]      done_valid;
  logic [18:0]     done_entry [2];
  logic            span_write;
  logic [6:0]      span_row_low;
  logic [6:0]      span_row_high;
  logic [255:0]    span_data;
  logic [31:0]     span_bytes;
  logic [2*LC-1:0] fixed_ready_now;
  logic [2*LC-1:0] string_ready_now;
  logic            status_valid;
  logic [103:0]    status;

  lane_format #(
    .LANE_COLUMNS (LC)
  ) u_format (
    .clk               (clk),
    .rst_n             (rst_n),
    .bit_commit        (bit_commit),
    .bit_slot          (bit_slot),
    .bit_position      (bit_position),
    .bit_value         (bit_value),
    .bool_commit       (bool_commit),
    .bool_slot         (bool_slot),
    .bool_position     (bool_position),
    .bool_value        (bool_value),
    .value_commit      (value_commit),
    .value_slot        (value_slot),
    .value_position    (value_position),
    .value_offset      (value_offset),
    .value_first       (value_first),
    .value_size        (value_size),
    .value_data        (value_data),
    .value_varint      (value_varint),
    .value_count       (value_count),
    .value_length      (value_length),
    .chunk_commit      (chunk_commit),
    .chunk_slot        (chunk_slot),
    .chunk_position    (chunk_position),
    .chunk_length      (chunk_length),
    .chunk_data        (chunk_data),
    .item_commit       (item_commit),
    .item_slot         (item_slot),
    .item_array_slot   (item_array_slot),
    .block_end         (block_end),
    .end_status        (end_status),
    .fixed_handed_now  (fixed_handed_now),
    .string_handed_now (string_handed_now),
    .word_write        (word_write),
    .word_slot         (word_slot),
    .word_position     (word_position),
    .word_value        (word_value),
    .word_bytes        (word_bytes),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .span_write        (span_write),
    .span_row_low      (span_row_low),
    .span_row_high     (span_row_high),
    .span_data         (span_data),
    .span_bytes        (span_bytes),
    .fixed_ready_now   (fixed_ready_now),
    .string_ready_now  (string_ready_now),
    .status_valid      (status_valid),
    .status            (status),
    .overlay_slot      (overlay_slot),
    .overlay_line      (overlay_line),
    .overlay_byte      (overlay_byte)
  );

  logic pending;

  lane_write #(
    .LANE_COLUMNS (LC)
  ) u_write (
    .clk                 (clk),
    .rst_n               (rst_n),
    .word_write          (word_write),
    .word_slot           (word_slot),
    .word_position       (word_position),
    .word_value          (word_value),
    .word_bytes          (word_bytes),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .span_write          (span_write),
    .span_row_low        (span_row_low),
    .span_row_high       (span_row_high),
    .span_data           (span_data),
    .span_bytes          (span_bytes),
    .fixed_ready_now     (fixed_ready_now),
    .status_valid        (status_valid),
    .status              (status),
    .fixed_even_write    (fixed_even_write),
    .fixed_even_address  (fixed_even_address),
    .fixed_even_data     (fixed_even_data),
    .fixed_even_mask     (fixed_even_mask),
    .fixed_odd_write     (fixed_odd_write),
    .fixed_odd_address   (fixed_odd_address),
    .fixed_odd_data      (fixed_odd_data),
    .fixed_odd_mask      (fixed_odd_mask),
    .string_even_write   (string_even_write),
    .string_even_address (string_even_address),
    .string_even_data    (string_even_data),
    .string_even_mask    (string_even_mask),
    .string_odd_write    (string_odd_write),
    .string_odd_address  (string_odd_address),
    .string_odd_data     (string_odd_data),
    .string_odd_mask     (string_odd_mask),
    .fixed_ready         (fixed_ready),
    .free_valid          (free_valid),
    .free_string         (free_string),
    .free_slot           (free_slot),
    .free_line           (free_line),
    .queue_empty         (queue_empty),
    .queue_room          (queue_room),
    .status_push         (status_push),
    .status_data         (status_data),
    .pending             (pending)
  );

  // A string line is offered to the drain from the cycle after it is handed over, since the drain then reads each
  // of its rows at least a cycle after the row's last write
  assign string_ready = string_handed;

  // Nothing held: no line handed over, no write or status on its way
  assign idle = (fixed_handed == '0) & (string_handed == '0) & ~pending & ~status_valid & ~status_push
              & ~word_write & (done_valid == 2'd0) & ~span_write
              & (fixed_ready_now == '0) & (string_ready_now == '0);

endmodule
