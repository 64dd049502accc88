// Lane line drain

module lane_drain #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic [2*LANE_COLUMNS-1:0] fixed_ready,
  input  logic [2*LANE_COLUMNS-1:0] string_ready,
  input  logic [1:0]                fixed_gen    [2*LANE_COLUMNS],
  input  logic [1:0]                string_gen   [2*LANE_COLUMNS],
  input  logic [5:0]                fixed_bytes  [2*LANE_COLUMNS],
  input  logic [5:0]                string_bytes [2*LANE_COLUMNS],
  input  logic [2*LANE_COLUMNS-1:0] fixed_overlay,
  input  logic                      queue_empty,

  output logic                      free_valid,
  output logic                      free_string,
  output logic [3:0]                free_slot,
  output logic                      free_line,
  output logic [2*LANE_COLUMNS-1:0] fixed_reading,
  output logic [2*LANE_COLUMNS-1:0] string_reading,
  output logic [2:0]                rows_read,

  output logic [3:0]                overlay_slot,
  output logic                      overlay_line,
  input  logic [7:0]                overlay_byte,

  input  logic                      status_push,
  input  logic [103:0]              status_data,
  input  logic                      trailer_valid,
  input  logic [7:0]                trailer_error,
  output logic                      trailer_pop,
  output logic                      status_sent,
  input  logic [1:0]                cfg_lane,

  output logic                      fixed_read,
  output logic [6:0]                fixed_address,
  input  logic [63:0]               fixed_even_data,
  input  logic [63:0]               fixed_odd_data,
  output logic                      string_read,
  output logic [6:0]                string_address,
  input  logic [63:0]               string_even_data,
  input  logic [63:0]               string_odd_data,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [127:0]              out_data,
  output logic [1:0]                out_beat,
  output logic [4:0]                out_slot,
  output logic [6:0]                out_bytes,
  output logic                      out_last,
  output logic                      out_status,
  output logic                      sts_block_end,
  output logic                      sts_error,
  output logic                      idle
);

  localparam int LC           = LANE_COLUMNS;
  localparam int STATUS_DEPTH = 4;

  logic arrive;
  logic arrive_status;
  logic status_leaving;

  // Status of ended blocks, in block order. The push is held one cycle, so that the lines handed over at the block
  // end are offered ahead of it.
  logic                    status_push_late;
  logic [103:0]            status_late;
  wire  [103:0]            status_selected [STATUS_DEPTH];
  logic [STATUS_DEPTH-1:0] status_read;
  logic [STATUS_DEPTH-1:0] status_write;
  logic [2:0]              status_count;
  logic                    status_valid;
  logic [103:0]            status_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_push_late <= 1'b0;
    end else begin
      status_push_late <= status_push;
    end
  end

  always_ff @(posedge clk) begin
    status_late <= status_data;
  end

  for (genvar i = 0; i < STATUS_DEPTH; i++) begin : g_status
    logic         entry_clk;
    logic [103:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (status_push_late & status_write[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= status_late;
    end

    assign status_selected[i] = entry & {104{status_read[i]}};
  end

  always_comb begin
    status_head = '0;
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_head = status_head | status_selected[i];
    end
  end

  assign status_valid = (status_count != 3'd0);

  // Line being read
  logic       reading;
  logic       line_string;
  logic [3:0] line_slot;
  logic       line_line;
  logic [6:0] line_bytes;
  logic       line_overlay;
  logic [1:0] line_beat;
  logic [1:0] line_final_beat;
  logic       line_issue;
  logic       line_done;
  logic       start_line;
  logic       send_status;

  // Next line of each slot, lines of one slot leave in order
  logic [LC-1:0] fixed_next;
  logic [LC-1:0] string_next;
  logic [1:0]    drain_gen;

  // A slot whose line is read to its end in this cycle offers its other line, so that the lines of one slot can
  // leave back to back
  logic [LC-1:0] fixed_offer;
  logic [LC-1:0] string_offer;
  logic [LC-1:0] fixed_waiting;
  logic [LC-1:0] string_waiting;
  logic          finishing;

  always_comb begin
    for (int s = 0; s < LC; s++) begin
      fixed_offer[s]    = fixed_next[s] ^ (finishing & ~line_string & (line_slot == 4'(s)));
      string_offer[s]   = string_next[s] ^ (finishing & line_string & (line_slot == 4'(s)));
      fixed_waiting[s]  = fixed_ready[2 * s + int'(fixed_offer[s])]
                        & (fixed_gen[2 * s + int'(fixed_offer[s])] == drain_gen);
      string_waiting[s] = string_ready[2 * s + int'(string_offer[s])]
                        & (string_gen[2 * s + int'(string_offer[s])] == drain_gen);
    end
  end

  // Pick one line, string slots first
  logic       pick_any;
  logic       pick_string;
  logic [3:0] pick_slot;
  logic       pick_line;
  logic [5:0] pick_bytes;
  logic       pick_overlay;

  always_comb begin
    pick_any     = 1'b0;
    pick_string  = 1'b0;
    pick_slot    = 4'd0;
    pick_line    = 1'b0;
    pick_bytes   = 6'd0;
    pick_overlay = 1'b0;
    for (int s = LC - 1; s >= 0; s--) begin
      if (fixed_waiting[s]) begin
        pick_any     = 1'b1;
        pick_string  = 1'b0;
        pick_slot    = 4'(s);
        pick_line    = fixed_offer[s];
        pick_bytes   = fixed_bytes[2 * s + int'(fixed_offer[s])];
        pick_overlay = fixed_overlay[2 * s + int'(fixed_offer[s])];
      end
    end
    for (int s = LC - 1; s >= 0; s--) begin
      if (string_waiting[s]) begin
        pick_any     = 1'b1;
        pick_string  = 1'b1;
        pick_slot    = 4'(s);
        pick_line    = string_offer[s];
        pick_bytes   = string_bytes[2 * s + int'(string_offer[s])];
        pick_overlay = 1'b0;
      end
    end
  end

  // Beats in flight or held: at most two, the output register and its skid
  logic [1:0] held;
  logic       issue;
  logic       issue_room;
  logic       move;

  assign move       = out_valid & out_ready;
  assign issue_room = (held != 2'd2) | move;

  assign line_issue  = reading & issue_room;
  assign line_done   = line_issue & (line_beat == line_final_beat);
  assign finishing   = reading & (line_beat == line_final_beat);
  assign start_line  = (~reading | line_done) & pick_any & queue_empty;
  assign send_status = ~reading & ~pick_any & status_valid & trailer_valid & issue_room & ~status_leaving;
  assign issue       = line_issue | send_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start_line) begin
      reading <= 1'b1;
    end else if (line_done) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      line_string     <= pick_string;
      line_slot       <= pick_slot;
      line_line       <= pick_line;
      line_bytes      <= (pick_bytes == 6'd0) ? 7'd64 : {1'b0, pick_bytes};
      line_overlay    <= pick_overlay;
      line_beat       <= 2'd0;
      line_final_beat <= (pick_bytes == 6'd0) ? 2'd3 : 2'(({1'b0, pick_bytes} - 7'd1) >> 4);
    end else if (line_issue) begin
      line_beat <= line_beat + 2'd1;
    end
  end

  // Memory reads: both memories of a pair hold one 16-byte unit at the same row
  assign fixed_read     = line_issue & ~line_string;
  assign string_read    = line_issue & line_string;
  assign fixed_address  = {line_slot, line_line, line_beat};
  assign string_address = {line_slot, line_line, line_beat};

  assign free_valid  = line_done;
  assign free_string = line_string;
  assign free_slot   = line_slot;
  assign free_line   = line_line;

  // Line being read and its rows read in earlier cycles
  always_comb begin
    for (int l = 0; l < 2 * LC; l++) begin
      fixed_reading[l]  = reading & ~line_string & ({line_slot, line_line} == 5'(l));
      string_reading[l] = reading & line_string & ({line_slot, line_line} == 5'(l));
    end
  end

  assign rows_read = {line_beat == 2'd3, line_beat >= 2'd2, line_beat != 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_next  <= '0;
      string_next <= '0;
    end else if (line_done) begin
      for (int s = 0; s < LC; s++) begin
        if (line_slot == 4'(s)) begin
          if (line_string) begin
            string_next[s] <= ~string_next[s];
          end else begin
            fixed_next[s] <= ~fixed_next[s];
          end
        end
      end
    end
  end

  // Status beat, taken from the head of the queue when it reaches the output
  logic [7:0]   status_error;
  logic [127:0] status_beat;
  assign status_leaving = arrive & arrive_status;
  assign status_error   = (status_head[103:96] != 8'd0) ? status_head[103:96] : trailer_error;
  assign status_beat    = {22'd0, cfg_lane, status_error, status_head[95:0]};
  assign trailer_pop    = status_leaving;
  assign status_sent    = status_leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_read  <= STATUS_DEPTH'(1);
      status_write <= STATUS_DEPTH'(1);
      status_count <= 3'd0;
      drain_gen    <= 2'd0;
    end else begin
      if (status_push_late) begin
        status_write <= {status_write[STATUS_DEPTH-2:0], status_write[STATUS_DEPTH-1]};
      end
      if (status_leaving) begin
        status_read <= {status_read[STATUS_DEPTH-2:0], status_read[STATUS_DEPTH-1]};
      end
      if (send_status) begin
        drain_gen <= drain_gen + 2'd1;
      end
      status_count <= status_count + {2'd0, status_push_late} - {2'd0, status_leaving};
    end
  end

  // Issued beat, arriving with the memory data in the next cycle
  logic         arrive_string;
  logic [3:0]   arrive_slot;
  logic [1:0]   arrive_beat;
  logic [6:0]   arrive_bytes;
  logic         arrive_last;
  logic         arrive_overlay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      arrive_status      <= send_status;
      arrive_string      <= line_string;
      arrive_slot        <= line_slot;
      arrive_beat        <= line_beat;
      arrive_bytes       <= line_bytes;
      arrive_last        <= line_beat == line_final_beat;
      arrive_overlay     <= line_overlay;
      overlay_slot       <= line_slot;
      overlay_line       <= line_line;
    end
  end

  // Zero the bytes past the line's count and put in a bitmap's last, partly filled byte
  logic [127:0] line_data;
  logic [127:0] beat_data;
  logic [5:0]   last_byte;

  assign line_data = arrive_string ? {string_odd_data, string_even_data} : {fixed_odd_data, fixed_even_data};
  assign last_byte = arrive_bytes[5:0] - 6'd1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (({arrive_beat, 4'(i)} < arrive_bytes[5:0]) || arrive_bytes[6]) begin
        beat_data[8 * i +: 8] = line_data[8 * i +: 8];
      end else begin
        beat_data[8 * i +: 8] = 8'd0;
      end
      if (arrive_overlay && ({arrive_beat, 4'(i)} == last_byte)) begin
        beat_data[8 * i +: 8] = overlay_byte;
      end
    end
  end

  logic [144:0] arrive_word;
  logic [144:0] skid_word;
  logic         skid_valid;
  logic         out_error;

  assign arrive_word = arrive_status ? {1'b1, status_error != 8'd0, 1'b1, 2'd0, 5'd0, 7'd0, status_beat}
                                     : {1'b0, 1'b0, arrive_last, arrive_beat, arrive_string, arrive_slot, arrive_bytes, beat_data};

  // Output register and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      held       <= 2'd0;
    end else begin
      held <= held + {1'b0, issue} - {1'b0, move};
      if (move || !out_valid) begin
        out_valid  <= skid_valid | arrive;
        skid_valid <= skid_valid & arrive;
      end else begin
        skid_valid <= skid_valid | arrive;
      end
    end
  end

  logic [144:0] out_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word <= '0;
    end else if (move || !out_valid) begin
      if (skid_valid) begin
        out_word <= skid_word;
      end else if (arrive) begin
        out_word <= arrive_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && (skid_valid || (out_valid && !move))) begin
      skid_word <= arrive_word;
    end
  end

  assign out_status = out_word[144];
  assign out_error  = out_word[143];
  assign out_last   = out_word[142];
  assign out_beat   = out_word[141:140];
  assign out_slot   = out_word[139:135];
  assign out_bytes  = out_word[134:128];
  assign out_data   = out_word[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_block_end <= 1'b0;
      sts_error     <= 1'b0;
    end else begin
      sts_block_end <= move & out_status;
      sts_error     <= move & out_status & out_error;
    end
  end

  assign idle = ~reading & (status_count == 3'd0) & ~status_push_late & (held == 2'd0) & ~out_valid;

endmodule
