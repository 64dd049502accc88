// Lane input queues

module lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_last,
  input  logic [1:0]   in_kind,

  output logic         data_valid,
  output logic [127:0] data_bytes,
  output logic [4:0]   data_end,
  output logic         data_last,
  output logic         data_starved,
  input  logic         data_pop,

  output logic         header_valid,
  output logic [31:0]  header_count,
  output logic [31:0]  header_size,
  output logic [31:0]  header_block,
  output logic [3:0]   header_skip,
  output logic [26:0]  header_size_less,
  input  logic         header_pop,

  output logic         trailer_valid,
  output logic [7:0]   trailer_error,
  input  logic         trailer_pop,

  output logic         schema_valid,
  output logic [7:0]   schema_address,
  output logic [31:0]  schema_word,
  output logic         schema_last,

  output logic         empty
);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_SCHEMA  = 2'd3;
  localparam int DATA_DEPTH  = 32;
  localparam int BLOCK_DEPTH = 4;

  logic        accept;
  logic        take_data;
  logic        take_header;
  logic        take_trailer;
  logic        take_schema;

  // Classify the accepted beat
  assign accept       = in_valid & in_ready;
  assign take_data    = accept & (in_kind == KIND_DATA);
  assign take_header  = accept & (in_kind == KIND_HEADER);
  assign take_trailer = accept & (in_kind == KIND_TRAILER);
  assign take_schema  = accept & (in_kind == KIND_SCHEMA);

  // Payload bytes still expected for the block being received, counted from byte 0 of its first DATA beat. The
  // header's size and skip are registered as they arrive and added in the next cycle, because the link's budget
  // leaves no room for an adder behind the pins.
  logic [31:0] expect_bytes;
  logic [31:0] expect_now;
  logic        header_fresh;
  logic [31:0] fresh_size;
  logic [3:0]  fresh_skip;
  logic        expect_more;
  logic [4:0]  beat_end;
  logic        beat_last;
  logic        beat_cut;
  logic        block_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_fresh <= 1'b0;
    end else begin
      header_fresh <= take_header;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      fresh_size <= in_data[63:32];
      fresh_skip <= in_data[99:96];
    end
  end

  always_comb begin
    if (!header_fresh) begin
      expect_now = expect_bytes;
    end else if (fresh_size == 32'd0) begin
      expect_now = 32'd0;
    end else begin
      expect_now = fresh_size + {28'd0, fresh_skip};
    end
  end

  assign expect_more = (expect_now != 32'd0);
  assign beat_last   = (expect_now <= 32'd16);
  assign beat_end    = beat_last ? expect_now[4:0] : 5'd16;

  // A beat with fewer bytes than the payload still needs ends a packet cut short. It is queued as the block's last
  // beat, starved, with no terminator from the TRAILER behind it, since the window finds a block's end only in its
  // two front beats. The count is compared with expect_now, not beat_end, to stay off the path into expect_bytes.
  assign beat_cut = (in_bytes < 5'd16) && ({27'd0, in_bytes} < expect_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_cut <= 1'b0;
    end else if (take_trailer) begin
      block_cut <= 1'b0;
    end else if (take_data && beat_cut) begin
      block_cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_bytes <= 32'd0;
    end else if (take_trailer) begin
      expect_bytes <= 32'd0;
    end else if (take_data && expect_more) begin
      expect_bytes <= expect_now - {27'd0, beat_end};
    end else begin
      expect_bytes <= expect_now;
    end
  end

  // Data queue entries: bytes, payload end, last beat of the block, and a terminator when the packet ended early.
  // Each entry has its own clock gate, and the pointers are one-hot so that the read is a plain AND-OR.
  logic            data_push;
  logic [134:0]    data_entry;
  wire  [134:0]    data_selected [DATA_DEPTH];
  logic [DATA_DEPTH-1:0] data_write;
  logic [DATA_DEPTH-1:0] data_read;
  logic [5:0]      data_count;
  logic [134:0]    data_head;

  assign data_push = (take_data & expect_more) | (take_trailer & expect_more & ~block_cut);

  always_comb begin
    if (take_trailer) begin
      data_entry = {1'b1, 1'b1, 5'd0, in_data};
    end else if (beat_cut) begin
      data_entry = {1'b1, 1'b1, in_bytes, in_data};
    end else begin
      data_entry = {1'b0, beat_last, beat_end, in_data};
    end
  end

  for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_data
    logic         entry_clk;
    logic [134:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_push & data_write[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= data_entry;
    end

    assign data_selected[i] = entry & {135{data_read[i]}};
  end

  always_comb begin
    data_head = '0;
    for (int i = 0; i < DATA_DEPTH; i++) begin
      data_head = data_head | data_selected[i];
    end
  end

  logic [5:0] data_level_after;

  // Move the pointers and the level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= DATA_DEPTH'(1);
      data_read  <= DATA_DEPTH'(1);
      data_count <= 6'd0;
    end else begin
      if (data_push) begin
        data_write <= {data_write[DATA_DEPTH-2:0], data_write[DATA_DEPTH-1]};
      end
      if (data_pop) begin
        data_read <= {data_read[DATA_DEPTH-2:0], data_read[DATA_DEPTH-1]};
      end
      data_count <= data_pop ? data_level_after - 6'd1 : data_level_after;
    end
  end

  assign data_valid   = (data_count != 6'd0);
  assign data_bytes   = data_head[127:0];
  assign data_end     = data_head[132:128];
  assign data_last    = data_head[133];
  assign data_starved = data_head[134];

  // Header queue
  wire  [99:0]            header_selected [BLOCK_DEPTH];
  logic [99:0]            header_entry;
  logic [BLOCK_DEPTH-1:0] header_write;
  logic [BLOCK_DEPTH-1:0] header_read;
  logic [2:0]             header_count_level;
  logic [99:0]            header_head;

  assign header_entry = in_data[99:0];

  for (genvar i = 0; i < BLOCK_DEPTH; i++) begin : g_header
    logic        entry_clk;
    logic [99:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_header & header_write[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= header_entry;
    end

    assign header_selected[i] = entry & {100{header_read[i]}};
  end

  always_comb begin
    header_head = '0;
    for (int i = 0; i < BLOCK_DEPTH; i++) begin
      header_head = header_head | header_selected[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write       <= BLOCK_DEPTH'(1);
      header_read        <= BLOCK_DEPTH'(1);
      header_count_level <= 3'd0;
    end else begin
      if (take_header) begin
        header_write <= {header_write[BLOCK_DEPTH-2:0], header_write[BLOCK_DEPTH-1]};
      end
      if (header_pop) begin
        header_read <= {header_read[BLOCK_DEPTH-2:0], header_read[BLOCK_DEPTH-1]};
      end
      header_count_level <= header_count_level + {2'd0, take_header} - {2'd0, header_pop};
    end
  end

  assign header_valid = (header_count_level != 3'd0);
  assign header_count = header_head[31:0];
  assign header_size  = header_head[63:32];
  assign header_block = header_head[95:64];
  assign header_skip  = header_head[99:96];
  assign header_size_less = header_head[63:37] - 27'd1;

  // Trailer queue
  logic [7:0]             trailer_memory [BLOCK_DEPTH];
  logic [BLOCK_DEPTH-1:0] trailer_write;
  logic [BLOCK_DEPTH-1:0] trailer_read;
  logic [2:0]             trailer_count_level;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BLOCK_DEPTH; i++) begin
      if (take_trailer && trailer_write[i]) begin
        trailer_memory[i] <= in_data[7:0];
      end
    end
  end

  always_comb begin
    trailer_error = 8'd0;
    for (int i = 0; i < BLOCK_DEPTH; i++) begin
      trailer_error = trailer_error | (trailer_memory[i] & {8{trailer_read[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_write       <= BLOCK_DEPTH'(1);
      trailer_read        <= BLOCK_DEPTH'(1);
      trailer_count_level <= 3'd0;
    end else begin
      if (take_trailer) begin
        trailer_write <= {trailer_write[BLOCK_DEPTH-2:0], trailer_write[BLOCK_DEPTH-1]};
      end
      if (trailer_pop) begin
        trailer_read <= {trailer_read[BLOCK_DEPTH-2:0], trailer_read[BLOCK_DEPTH-1]};
      end
      trailer_count_level <= trailer_count_level + {2'd0, take_trailer} - {2'd0, trailer_pop};
    end
  end

  assign trailer_valid = (trailer_count_level != 3'd0);

  // Schema beats go straight to the program memory one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schema_valid <= 1'b0;
    end else begin
      schema_valid <= take_schema;
    end
  end

  always_ff @(posedge clk) begin
    if (take_schema) begin
      schema_address <= in_data[39:32];
      schema_word    <= in_data[31:0];
      schema_last    <= in_last;
    end
  end

  // Ready ignores this cycle's pops, so a queue is never over-filled by the beat that follows
  logic [2:0] header_level_after;
  logic [2:0] trailer_level_after;

  assign data_level_after    = data_count + {5'd0, data_push};
  assign header_level_after  = header_count_level + {2'd0, take_header};
  assign trailer_level_after = trailer_count_level + {2'd0, take_trailer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (data_level_after < 6'(DATA_DEPTH))
                & (header_level_after < 3'(BLOCK_DEPTH))
                & (trailer_level_after < 3'(BLOCK_DEPTH));
    end
  end

  assign empty = (data_count == 6'd0)
               & (header_count_level == 3'd0)
               & (trailer_count_level == 3'd0)
               & ~schema_valid;

endmodule
