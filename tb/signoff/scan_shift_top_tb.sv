// Top scan shift bench

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 11;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run at 10 ns in scan shift
  always #5 shift_clock = ~shift_clock;

  volute_rtx dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .apb_clk       (shift_clock),
    .apb_rst_n     (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .wr_valid      (),
    .wr_ready      (1'b0),
    .wr_addr       (),
    .wr_data       (),
    .wr_strb       (),
    .wr_last       (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .pm_req        (1'b0),
    .pm_pgood      (1'b1),
    .pm_ack        (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_shift_body.svh"

  // hold_clamp_register and free_clamp_register, written for the netlist by scan_shift.py
  `include "clamp_force.svh"

  // Shift with the clamp register held open, then held closed, since scan_mode alone must open
  // the lane chains' clamps. The last two passes lower scan_mode, so that the register alone
  // decides, and show that each held value reaches the clamps.
  initial begin
    read_lengths();
    hold_clamp_register(1'b1);
    shift_pass("clamp register 1");
    hold_clamp_register(1'b0);
    shift_pass("clamp register 0");
    scan_mode = 1'b0;
    clamped_pass("clamp register 0, scan_mode 0", 11'h0FF);
    hold_clamp_register(1'b1);
    shift_pass("clamp register 1, scan_mode 0");
    free_clamp_register();
    finish_passes();
  end

endmodule
