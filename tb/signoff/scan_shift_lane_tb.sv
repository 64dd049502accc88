// Lane scan shift bench

`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int CHAINS = 2;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // 100 MHz shift clock
  always #5 shift_clock = ~shift_clock;

  volute_lane dut (
    .core_clk        (shift_clock),
    .lane_rst_n      (1'b1),
    .cfg_lane        (2'd0),
    .in_valid        (1'b0),
    .in_data         (128'd0),
    .in_bytes        (5'd0),
    .in_first        (1'b0),
    .in_last         (1'b0),
    .in_kind         (2'd0),
    .in_ready        (),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_data        (),
    .out_beat        (),
    .out_slot        (),
    .out_bytes       (),
    .out_last        (),
    .out_status      (),
    .sts_idle        (),
    .sts_reload_done (),
    .sts_block_end   (),
    .sts_error       (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "scan_shift_body.svh"

  initial begin
    read_lengths();
    shift_pass("lane chains");
    finish_passes();
  end

endmodule
