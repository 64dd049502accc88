// Volute-RTX record transposer

module volute_rtx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [47:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic         wr_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // power manager
  input  logic         pm_req,
  input  logic         pm_pgood,
  output logic         pm_ack,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  logic core_reset_n;
  logic apb_reset_n;

  // control
  logic         ctrl_enable;
  logic         ctrl_page;
  logic         reload_request;
  logic         reload_finished;
  logic [127:0] sync_marker;
  logic         lanes_up;
  logic         lanes_live;
  logic         ingest_allow;
  logic         ingest_idle;
  logic         ingest_stopped;
  logic         outbuf_empty;
  logic         merge_empty;
  logic         reload_start;
  logic         reload_busy;
  logic         block_claimed;
  logic [3:0]   status_arrived;
  logic [31:0]  blocks;
  logic [31:0]  held;
  logic [3:0]   line_held_event;
  logic [3:0]   status_held_event;
  logic [3:0]   block_error_event;
  logic [3:0]   lane_idle;
  logic [3:0]   lane_reload_done;
  logic         lane_rst_n;
  logic         clamp_open;

  // APB access to the memories
  logic         desc_start;
  logic         desc_write;
  logic         desc_status;
  logic [6:0]   desc_index;
  logic [63:0]  desc_write_data;
  logic         desc_done;
  logic [63:0]  desc_read_data;
  logic         schema_start;
  logic         schema_write;
  logic [7:0]   schema_address;
  logic [63:0]  schema_write_data;
  logic         schema_done;
  logic [63:0]  schema_read_data;

  // merger to output buffer
  logic         column_enable;
  logic         room;
  logic         line_valid;
  logic [1:0]   line_lane;
  logic [4:0]   line_slot;
  logic [6:0]   line_bytes;
  logic         line_status;
  logic         decision_valid;
  logic [1:0]   decision_lane;
  logic         decision_accept;
  logic         retry_all;
  logic [6:0]   line_place;
  logic         line_second;
  logic [3:0]   lane_blocked;
  logic         decision_second;
  logic         write_bank;
  logic         stage_second;
  logic         stage_bank;
  logic         stage_write;
  logic [5:0]   stage_index;
  logic         count_bump;
  logic [6:0]   count_key;
  logic [3:0]   count_first;
  logic [3:0]   count_second;
  logic [255:0] word_data;

  // lane links, top side of the clamps
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0][4:0]   in_bytes;
  logic [3:0]        in_first;
  logic [3:0]        in_last;
  logic [3:0][1:0]   in_kind;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0][127:0] out_data;
  logic [3:0][1:0]   out_beat;
  logic [3:0][4:0]   out_slot;
  logic [3:0][6:0]   out_bytes;
  logic [3:0]        out_last;
  logic [3:0]        out_status;
  logic [3:0]        sts_idle;
  logic [3:0]        sts_reload_done;
  logic [3:0]        sts_block_end;
  logic [3:0]        sts_error;
  logic [3:0][1:0]   lane_scan_out;

  // lane side of the clamps
  logic [3:0]        raw_in_ready;
  logic [3:0]        raw_out_valid;
  logic [3:0][127:0] raw_out_data;
  logic [3:0][1:0]   raw_out_beat;
  logic [3:0][4:0]   raw_out_slot;
  logic [3:0][6:0]   raw_out_bytes;
  logic [3:0]        raw_out_last;
  logic [3:0]        raw_out_status;
  logic [3:0]        raw_sts_idle;
  logic [3:0]        raw_sts_reload_done;
  logic [3:0]        raw_sts_block_end;
  logic [3:0]        raw_sts_error;
  logic [3:0][1:0]   raw_scan_out;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk    (apb_clk),
    .arst_n (apb_rst_n),
    .rst_n  (apb_reset_n)
  );

  // Registers and APB crossing
  rtx_apb u_apb (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .core_rst_n        (core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .ctrl_enable       (ctrl_enable),
    .ctrl_page         (ctrl_page),
    .reload_request    (reload_request),
    .reload_finished   (reload_finished),
    .sync_marker       (sync_marker),
    .lane_idle         (lane_idle),
    .lane_reload_done  (lane_reload_done),
    .lanes_up          (lanes_up),
    .ingest_stopped    (ingest_stopped),
    .pm_ack            (pm_ack),
    .blocks            (blocks),
    .held              (held),
    .line_held_event   (line_held_event),
    .status_held_event (status_held_event),
    .block_error_event (block_error_event),
    .desc_start        (desc_start),
    .desc_write        (desc_write),
    .desc_status       (desc_status),
    .desc_index        (desc_index),
    .desc_write_data   (desc_write_data),
    .desc_done         (desc_done),
    .desc_read_data    (desc_read_data),
    .schema_start      (schema_start),
    .schema_write      (schema_write),
    .schema_address    (schema_address),
    .schema_write_data (schema_write_data),
    .schema_done       (schema_done),
    .schema_read_data  (schema_read_data)
  );

  // Power sequence
  rtx_power u_power (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .pm_req           (pm_req),
    .pm_pgood         (pm_pgood),
    .pm_ack           (pm_ack),
    .enable           (ctrl_enable),
    .reload_request   (reload_request),
    .reload_finished  (reload_finished),
    .lanes_up         (lanes_up),
    .lane_idle        (lane_idle),
    .lane_reload_done (lane_reload_done),
    .ingest_idle      (ingest_idle),
    .outbuf_empty     (outbuf_empty && merge_empty),
    .block_claimed    (block_claimed),
    .status_arrived   (status_arrived),
    .reload_busy      (reload_busy),
    .ingest_allow     (ingest_allow),
    .reload_start     (reload_start),
    .lanes_live       (lanes_live),
    .lane_rst_n       (lane_rst_n),
    .clamp_open       (clamp_open)
  );

  // Input parsing and dispatch
  rtx_ingest u_ingest (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .sync_marker       (sync_marker),
    .ingest_allow      (ingest_allow),
    .lanes_live        (lanes_live),
    .ingest_idle       (ingest_idle),
    .ingest_stopped    (ingest_stopped),
    .blocks            (blocks),
    .block_claimed     (block_claimed),
    .reload_start      (reload_start),
    .reload_page       (ctrl_page),
    .reload_busy       (reload_busy),
    .schema_start      (schema_start),
    .schema_write      (schema_write),
    .schema_address    (schema_address),
    .schema_write_data (schema_write_data),
    .schema_done       (schema_done),
    .schema_read_data  (schema_read_data),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_bytes          (in_bytes),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_kind           (in_kind)
  );

  // Lanes and their clamps
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    rtx_clamp u_clamp (
      .clamp_open           (clamp_open),
      .scan_mode            (scan_mode),
      .lane_in_ready        (raw_in_ready[lane]),
      .lane_out_valid       (raw_out_valid[lane]),
      .lane_out_data        (raw_out_data[lane]),
      .lane_out_beat        (raw_out_beat[lane]),
      .lane_out_slot        (raw_out_slot[lane]),
      .lane_out_bytes       (raw_out_bytes[lane]),
      .lane_out_last        (raw_out_last[lane]),
      .lane_out_status      (raw_out_status[lane]),
      .lane_sts_idle        (raw_sts_idle[lane]),
      .lane_sts_reload_done (raw_sts_reload_done[lane]),
      .lane_sts_block_end   (raw_sts_block_end[lane]),
      .lane_sts_error       (raw_sts_error[lane]),
      .lane_scan_out        (raw_scan_out[lane]),
      .in_ready             (in_ready[lane]),
      .out_valid            (out_valid[lane]),
      .out_data             (out_data[lane]),
      .out_beat             (out_beat[lane]),
      .out_slot             (out_slot[lane]),
      .out_bytes            (out_bytes[lane]),
      .out_last             (out_last[lane]),
      .out_status           (out_status[lane]),
      .sts_idle             (sts_idle[lane]),
      .sts_reload_done      (sts_reload_done[lane]),
      .sts_block_end        (sts_block_end[lane]),
      .sts_error            (sts_error[lane]),
      .scan_out             (lane_scan_out[lane])
    );

  end

  volute_lane u_lane0 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n),
    .in_valid        (in_valid[0]),
    .in_ready        (raw_in_ready[0]),
    .in_data         (in_data[0]),
    .in_bytes        (in_bytes[0]),
    .in_first        (in_first[0]),
    .in_last         (in_last[0]),
    .in_kind         (in_kind[0]),
    .out_valid       (raw_out_valid[0]),
    .out_ready       (out_ready[0]),
    .out_data        (raw_out_data[0]),
    .out_beat        (raw_out_beat[0]),
    .out_slot        (raw_out_slot[0]),
    .out_bytes       (raw_out_bytes[0]),
    .out_last        (raw_out_last[0]),
    .out_status      (raw_out_status[0]),
    .cfg_lane        (2'd0),
    .sts_idle        (raw_sts_idle[0]),
    .sts_reload_done (raw_sts_reload_done[0]),
    .sts_block_end   (raw_sts_block_end[0]),
    .sts_error       (raw_sts_error[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (raw_scan_out[0])
  );

  volute_lane u_lane1 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n),
    .in_valid        (in_valid[1]),
    .in_ready        (raw_in_ready[1]),
    .in_data         (in_data[1]),
    .in_bytes        (in_bytes[1]),
    .in_first        (in_first[1]),
    .in_last         (in_last[1]),
    .in_kind         (in_kind[1]),
    .out_valid       (raw_out_valid[1]),
    .out_ready       (out_ready[1]),
    .out_data        (raw_out_data[1]),
    .out_beat        (raw_out_beat[1]),
    .out_slot        (raw_out_slot[1]),
    .out_bytes       (raw_out_bytes[1]),
    .out_last        (raw_out_last[1]),
    .out_status      (raw_out_status[1]),
    .cfg_lane        (2'd1),
    .sts_idle        (raw_sts_idle[1]),
    .sts_reload_done (raw_sts_reload_done[1]),
    .sts_block_end   (raw_sts_block_end[1]),
    .sts_error       (raw_sts_error[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (raw_scan_out[1])
  );

  volute_lane u_lane2 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n),
    .in_valid        (in_valid[2]),
    .in_ready        (raw_in_ready[2]),
    .in_data         (in_data[2]),
    .in_bytes        (in_bytes[2]),
    .in_first        (in_first[2]),
    .in_last         (in_last[2]),
    .in_kind         (in_kind[2]),
    .out_valid       (raw_out_valid[2]),
    .out_ready       (out_ready[2]),
    .out_data        (raw_out_data[2]),
    .out_beat        (raw_out_beat[2]),
    .out_slot        (raw_out_slot[2]),
    .out_bytes       (raw_out_bytes[2]),
    .out_last        (raw_out_last[2]),
    .out_status      (raw_out_status[2]),
    .cfg_lane        (2'd2),
    .sts_idle        (raw_sts_idle[2]),
    .sts_reload_done (raw_sts_reload_done[2]),
    .sts_block_end   (raw_sts_block_end[2]),
    .sts_error       (raw_sts_error[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (raw_scan_out[2])
  );

  volute_lane u_lane3 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n),
    .in_valid        (in_valid[3]),
    .in_ready        (raw_in_ready[3]),
    .in_data         (in_data[3]),
    .in_bytes        (in_bytes[3]),
    .in_first        (in_first[3]),
    .in_last         (in_last[3]),
    .in_kind         (in_kind[3]),
    .out_valid       (raw_out_valid[3]),
    .out_ready       (out_ready[3]),
    .out_data        (raw_out_data[3]),
    .out_beat        (raw_out_beat[3]),
    .out_slot        (raw_out_slot[3]),
    .out_bytes       (raw_out_bytes[3]),
    .out_last        (raw_out_last[3]),
    .out_status      (raw_out_status[3]),
    .cfg_lane        (2'd3),
    .sts_idle        (raw_sts_idle[3]),
    .sts_reload_done (raw_sts_reload_done[3]),
    .sts_block_end   (raw_sts_block_end[3]),
    .sts_error       (raw_sts_error[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (raw_scan_out[3])
  );

  // Merge lane lines
  rtx_merge u_merge (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .lanes_live        (lanes_live),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_beat          (out_beat),
    .out_slot          (out_slot),
    .out_bytes         (out_bytes),
    .out_last          (out_last),
    .out_status        (out_status),
    .sts_idle          (sts_idle),
    .sts_reload_done   (sts_reload_done),
    .sts_block_end     (sts_block_end),
    .sts_error         (sts_error),
    .lane_idle         (lane_idle),
    .lane_reload_done  (lane_reload_done),
    .block_error_event (block_error_event),
    .status_arrived    (status_arrived),
    .column_enable     (column_enable),
    .room              (room),
    .line_valid        (line_valid),
    .line_lane         (line_lane),
    .line_slot         (line_slot),
    .line_bytes        (line_bytes),
    .line_status       (line_status),
    .line_place        (line_place),
    .line_second       (line_second),
    .lane_blocked      (lane_blocked),
    .decision_valid    (decision_valid),
    .decision_lane     (decision_lane),
    .decision_accept   (decision_accept),
    .decision_second   (decision_second),
    .retry_all         (retry_all),
    .write_bank        (write_bank),
    .stage_write       (stage_write),
    .stage_second      (stage_second),
    .stage_bank        (stage_bank),
    .stage_index       (stage_index),
    .count_bump        (count_bump),
    .count_key         (count_key),
    .count_first       (count_first),
    .count_second      (count_second),
    .word_data         (word_data),
    .merge_empty       (merge_empty)
  );

  // Output staging and write stream
  rtx_outbuf u_outbuf (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .lanes_live        (lanes_live),
    .column_enable     (column_enable),
    .room              (room),
    .line_valid        (line_valid),
    .line_lane         (line_lane),
    .line_slot         (line_slot),
    .line_bytes        (line_bytes),
    .line_status       (line_status),
    .line_place        (line_place),
    .line_second       (line_second),
    .lane_blocked      (lane_blocked),
    .decision_valid    (decision_valid),
    .decision_lane     (decision_lane),
    .decision_accept   (decision_accept),
    .decision_second   (decision_second),
    .retry_all         (retry_all),
    .write_bank        (write_bank),
    .stage_write       (stage_write),
    .stage_second      (stage_second),
    .stage_bank        (stage_bank),
    .stage_index       (stage_index),
    .count_bump        (count_bump),
    .count_key         (count_key),
    .count_first       (count_first),
    .count_second      (count_second),
    .word_data         (word_data),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_last           (wr_last),
    .desc_start        (desc_start),
    .desc_write        (desc_write),
    .desc_status       (desc_status),
    .desc_index        (desc_index),
    .desc_write_data   (desc_write_data),
    .desc_done         (desc_done),
    .desc_read_data    (desc_read_data),
    .line_held_event   (line_held_event),
    .status_held_event (status_held_event),
    .held              (held),
    .merge_empty       (merge_empty),
    .outbuf_empty      (outbuf_empty)
  );

  // Bring the lane chains to the top through their clamps. The top's own
  // chains (bits 8 to 10) are stitched by the flow.
  assign scan_out = {3'b000, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
