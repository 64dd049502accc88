// Volute-RTX lane

module volute_lane #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic         core_clk,
  input  logic         lane_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_kind,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_beat,
  output logic [4:0]   out_slot,
  output logic [6:0]   out_bytes,
  output logic         out_last,
  output logic         out_status,

  input  logic [1:0]   cfg_lane,
  output logic         sts_idle,
  output logic         sts_reload_done,
  output logic         sts_block_end,
  output logic         sts_error,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LC = LANE_COLUMNS;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // First flags of the link are implied by the beat kinds
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{in_first, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  logic         clk;
  logic         rst_n;

  assign clk   = core_clk;
  assign rst_n = lane_rst_n;

  // Input queues
  logic         data_valid;
  logic [127:0] data_bytes;
  logic [4:0]   data_end;
  logic         data_last;
  logic         data_starved;
  logic         data_pop;
  logic         header_valid;
  logic [31:0]  header_count;
  logic [31:0]  header_size;
  logic [31:0]  header_block;
  logic [3:0]   header_skip;
  logic [26:0]  header_size_less;
  logic         header_pop;
  logic         trailer_valid;
  logic [7:0]   trailer_error;
  logic         trailer_pop;
  logic         schema_valid;
  logic [7:0]   schema_address;
  logic [31:0]  schema_word;
  logic         schema_last;
  logic         ingress_empty;

  lane_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_bytes       (in_bytes),
    .in_last        (in_last),
    .in_kind        (in_kind),
    .data_valid     (data_valid),
    .data_bytes     (data_bytes),
    .data_end       (data_end),
    .data_last      (data_last),
    .data_starved   (data_starved),
    .data_pop       (data_pop),
    .header_valid   (header_valid),
    .header_count   (header_count),
    .header_size    (header_size),
    .header_block   (header_block),
    .header_skip      (header_skip),
    .header_size_less (header_size_less),
    .header_pop     (header_pop),
    .trailer_valid  (trailer_valid),
    .trailer_error  (trailer_error),
    .trailer_pop    (trailer_pop),
    .schema_valid   (schema_valid),
    .schema_address (schema_address),
    .schema_word    (schema_word),
    .schema_last    (schema_last),
    .empty          (ingress_empty)
  );

  // Byte window
  logic [1:0]   window_consume;
  logic [15:0]  window_next_offset;
  logic         window_transition;
  logic [1:0]   window_transition_consume;
  logic [15:0]  window_transition_offset;
  logic         window_block_load;
  logic         window_block_has_data;
  logic [15:0]  window_offset;
  logic [127:0] window_bytes;
  logic [31:0]  window_near;
  logic [5:0]   window_near_high;
  logic [11:0]  window_stop;
  logic [15:0]  window_avail;
  logic         window_final;
  logic         window_starved;
  logic         window_beat0_valid;
  logic         window_beat0_last;
  logic         window_beat1_valid;
  logic         window_beat1_last;
  logic         window_data_done;

  lane_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (data_valid),
    .head_bytes     (data_bytes),
    .head_end       (data_end),
    .head_last      (data_last),
    .head_starved   (data_starved),
    .head_pop       (data_pop),
    .consume            (window_consume),
    .next_offset        (window_next_offset),
    .transition         (window_transition),
    .transition_consume (window_transition_consume),
    .transition_offset  (window_transition_offset),
    .block_load     (window_block_load),
    .block_has_data (window_block_has_data),
    .offset         (window_offset),
    .bytes          (window_bytes),
    .near_bytes     (window_near),
    .near_high      (window_near_high),
    .stop           (window_stop),
    .avail          (window_avail),
    .data_final     (window_final),
    .data_starved   (window_starved),
    .beat0_valid    (window_beat0_valid),
    .beat0_last     (window_beat0_last),
    .beat1_valid    (window_beat1_valid),
    .beat1_last     (window_beat1_last),
    .data_done      (window_data_done)
  );

  // Program memory and decoder
  logic         program_read;
  logic         program_write;
  logic [7:0]   program_address;
  logic [31:0]  program_write_data;
  logic [31:0]  program_read_data;

  mem_program u_program_memory (
    .clk        (clk),
    .read       (program_read),
    .write      (program_write),
    .address    (program_address),
    .write_data (program_write_data),
    .read_data  (program_read_data)
  );

  logic         bit_request;
  logic [3:0]   bit_slot;
  logic         bit_commit;
  logic         bit_value;
  logic         bool_request;
  logic [3:0]   bool_slot;
  logic         bool_commit;
  logic         bool_value;
  logic         value_request;
  logic [3:0]   value_slot;
  logic         value_offset;
  logic [1:0]   value_size;
  logic         value_commit;
  logic [79:0]  value_data;
  logic         value_varint;
  logic [3:0]   value_count;
  logic [31:0]  value_length;
  logic         chunk_request;
  logic [3:0]   chunk_slot;
  logic [4:0]   chunk_length;
  logic         chunk_commit;
  logic [127:0] chunk_data;
  logic         item_commit;
  logic [3:0]   item_slot;
  logic [3:0]   item_array_slot;
  logic         append_ready;
  logic         block_end;
  logic [142:0] end_status;
  logic         block_room;
  logic         reload_done;
  logic         program_busy;

  lane_program u_program (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .header_valid          (header_valid),
    .header_count          (header_count),
    .header_size           (header_size),
    .header_block          (header_block),
    .header_skip           (header_skip),
    .header_size_less      (header_size_less),
    .header_pop            (header_pop),
    .schema_valid          (schema_valid),
    .schema_address        (schema_address),
    .schema_word           (schema_word),
    .schema_last           (schema_last),
    .program_read          (program_read),
    .program_write         (program_write),
    .program_address       (program_address),
    .program_write_data    (program_write_data),
    .program_read_data     (program_read_data),
    .window_offset         (window_offset),
    .window_bytes          (window_bytes),
    .window_near           (window_near),
    .window_near_high      (window_near_high),
    .window_stop           (window_stop),
    .window_avail          (window_avail),
    .window_final          (window_final),
    .window_starved        (window_starved),
    .window_beat0_valid    (window_beat0_valid),
    .window_beat0_last     (window_beat0_last),
    .window_beat1_valid    (window_beat1_valid),
    .window_beat1_last     (window_beat1_last),
    .window_data_done      (window_data_done),
    .window_consume            (window_consume),
    .window_next_offset        (window_next_offset),
    .window_transition         (window_transition),
    .window_transition_consume (window_transition_consume),
    .window_transition_offset  (window_transition_offset),
    .window_block_load     (window_block_load),
    .window_block_has_data (window_block_has_data),
    .bit_request           (bit_request),
    .bit_slot              (bit_slot),
    .bit_commit            (bit_commit),
    .bit_value             (bit_value),
    .bool_request          (bool_request),
    .bool_slot             (bool_slot),
    .bool_commit           (bool_commit),
    .bool_value            (bool_value),
    .value_request         (value_request),
    .value_slot            (value_slot),
    .value_offset          (value_offset),
    .value_size            (value_size),
    .value_commit          (value_commit),
    .value_data            (value_data),
    .value_varint          (value_varint),
    .value_count           (value_count),
    .value_length          (value_length),
    .chunk_request         (chunk_request),
    .chunk_slot            (chunk_slot),
    .chunk_length          (chunk_length),
    .chunk_commit          (chunk_commit),
    .chunk_data            (chunk_data),
    .item_commit           (item_commit),
    .item_slot             (item_slot),
    .item_array_slot       (item_array_slot),
    .append_ready          (append_ready),
    .block_end             (block_end),
    .end_status            (end_status),
    .block_room            (block_room),
    .reload_done           (reload_done),
    .busy                  (program_busy)
  );

  // Column slots and their memories
  logic            fixed_even_write;
  logic [6:0]      fixed_even_address;
  logic [63:0]     fixed_even_data;
  logic [63:0]     fixed_even_mask;
  logic            fixed_odd_write;
  logic [6:0]      fixed_odd_address;
  logic [63:0]     fixed_odd_data;
  logic [63:0]     fixed_odd_mask;
  logic            string_even_write;
  logic [6:0]      string_even_address;
  logic [63:0]     string_even_data;
  logic [63:0]     string_even_mask;
  logic            string_odd_write;
  logic [6:0]      string_odd_address;
  logic [63:0]     string_odd_data;
  logic [63:0]     string_odd_mask;
  logic [2*LC-1:0] fixed_ready;
  logic [2*LC-1:0] string_ready;
  logic [1:0]      fixed_gen    [2*LC];
  logic [1:0]      string_gen   [2*LC];
  logic [5:0]      fixed_bytes  [2*LC];
  logic [5:0]      string_bytes [2*LC];
  logic [2*LC-1:0] fixed_overlay;
  logic            queue_empty;
  logic            free_valid;
  logic            free_string;
  logic [3:0]      free_slot;
  logic            free_line;
  logic [2*LC-1:0] fixed_reading;
  logic [2*LC-1:0] string_reading;
  logic [2:0]      rows_read;
  logic [3:0]      overlay_slot;
  logic            overlay_line;
  logic [7:0]      overlay_byte;
  logic            status_sent;
  logic            status_push;
  logic [103:0]    status_data;
  logic            columns_idle;

  lane_columns #(
    .LANE_COLUMNS (LC)
  ) u_columns (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bit_request         (bit_request),
    .bit_slot            (bit_slot),
    .bit_commit          (bit_commit),
    .bit_value           (bit_value),
    .bool_request        (bool_request),
    .bool_slot           (bool_slot),
    .bool_commit         (bool_commit),
    .bool_value          (bool_value),
    .value_request       (value_request),
    .value_slot          (value_slot),
    .value_offset        (value_offset),
    .value_size          (value_size),
    .value_commit        (value_commit),
    .value_data          (value_data),
    .value_varint        (value_varint),
    .value_count         (value_count),
    .value_length        (value_length),
    .chunk_request       (chunk_request),
    .chunk_slot          (chunk_slot),
    .chunk_length        (chunk_length),
    .chunk_commit        (chunk_commit),
    .chunk_data          (chunk_data),
    .item_commit         (item_commit),
    .item_slot           (item_slot),
    .item_array_slot     (item_array_slot),
    .append_ready        (append_ready),
    .block_end           (block_end),
    .end_status          (end_status),
    .block_room          (block_room),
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
    .string_ready        (string_ready),
    .fixed_gen           (fixed_gen),
    .string_gen          (string_gen),
    .fixed_bytes         (fixed_bytes),
    .string_bytes        (string_bytes),
    .fixed_overlay       (fixed_overlay),
    .queue_empty         (queue_empty),
    .free_valid          (free_valid),
    .free_string         (free_string),
    .free_slot           (free_slot),
    .free_line           (free_line),
    .fixed_reading       (fixed_reading),
    .string_reading      (string_reading),
    .rows_read           (rows_read),
    .overlay_slot        (overlay_slot),
    .overlay_line        (overlay_line),
    .overlay_byte        (overlay_byte),
    .status_sent         (status_sent),
    .status_push         (status_push),
    .status_data         (status_data),
    .idle                (columns_idle)
  );

  logic         fixed_read;
  logic [6:0]   fixed_address;
  logic [63:0]  fixed_even_read_data;
  logic [63:0]  fixed_odd_read_data;
  logic         string_read;
  logic [6:0]   string_address;
  logic [63:0]  string_even_read_data;
  logic [63:0]  string_odd_read_data;

  mem_column u_fixed_even (
    .clk           (clk),
    .read          (fixed_read),
    .read_address  (fixed_address),
    .read_data     (fixed_even_read_data),
    .write         (fixed_even_write),
    .write_address (fixed_even_address),
    .write_data    (fixed_even_data),
    .write_mask    (fixed_even_mask)
  );

  mem_column u_fixed_odd (
    .clk           (clk),
    .read          (fixed_read),
    .read_address  (fixed_address),
    .read_data     (fixed_odd_read_data),
    .write         (fixed_odd_write),
    .write_address (fixed_odd_address),
    .write_data    (fixed_odd_data),
    .write_mask    (fixed_odd_mask)
  );

  mem_column u_string_even (
    .clk           (clk),
    .read          (string_read),
    .read_address  (string_address),
    .read_data     (string_even_read_data),
    .write         (string_even_write),
    .write_address (string_even_address),
    .write_data    (string_even_data),
    .write_mask    (string_even_mask)
  );

  mem_column u_string_odd (
    .clk           (clk),
    .read          (string_read),
    .read_address  (string_address),
    .read_data     (string_odd_read_data),
    .write         (string_odd_write),
    .write_address (string_odd_address),
    .write_data    (string_odd_data),
    .write_mask    (string_odd_mask)
  );

  // Line drain and status
  logic drain_idle;

  lane_drain #(
    .LANE_COLUMNS (LC)
  ) u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .fixed_ready      (fixed_ready),
    .string_ready     (string_ready),
    .fixed_gen        (fixed_gen),
    .string_gen       (string_gen),
    .fixed_bytes      (fixed_bytes),
    .string_bytes     (string_bytes),
    .fixed_overlay    (fixed_overlay),
    .queue_empty      (queue_empty),
    .free_valid       (free_valid),
    .free_string      (free_string),
    .free_slot        (free_slot),
    .free_line        (free_line),
    .fixed_reading    (fixed_reading),
    .string_reading   (string_reading),
    .rows_read        (rows_read),
    .overlay_slot     (overlay_slot),
    .overlay_line     (overlay_line),
    .overlay_byte     (overlay_byte),
    .status_push      (status_push),
    .status_data      (status_data),
    .trailer_valid    (trailer_valid),
    .trailer_error    (trailer_error),
    .trailer_pop      (trailer_pop),
    .status_sent      (status_sent),
    .cfg_lane         (cfg_lane),
    .fixed_read       (fixed_read),
    .fixed_address    (fixed_address),
    .fixed_even_data  (fixed_even_read_data),
    .fixed_odd_data   (fixed_odd_read_data),
    .string_read      (string_read),
    .string_address   (string_address),
    .string_even_data (string_even_read_data),
    .string_odd_data  (string_odd_read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_beat         (out_beat),
    .out_slot         (out_slot),
    .out_bytes        (out_bytes),
    .out_last         (out_last),
    .out_status       (out_status),
    .sts_block_end    (sts_block_end),
    .sts_error        (sts_error),
    .idle             (drain_idle)
  );

  // Status pins, each from its own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle        <= 1'b1;
      sts_reload_done <= 1'b0;
    end else begin
      sts_idle        <= ingress_empty & ~program_busy & columns_idle & drain_idle & ~(in_valid & in_ready);
      sts_reload_done <= reload_done;
    end
  end

endmodule
