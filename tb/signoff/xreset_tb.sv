// Four-state reset bench

`timescale 1ns/1ps

module xreset_tb;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  always #5 apb_clk = ~apb_clk;

  // ports, every input known from time 0
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic s_axis_tready;
  logic wr_valid;
  logic [47:0] wr_addr;
  logic [255:0] wr_data;
  logic [31:0] wr_strb;
  logic wr_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic pm_ack;
  logic [10:0] scan_out;

  volute_rtx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .wr_valid      (wr_valid),
    .wr_ready      (1'b1),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .pm_req        (1'b0),
    .pm_pgood      (1'b1),
    .pm_ack        (pm_ack),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // Control outputs of the top and of every lane, which must be known after reset
  localparam int CONTROLS = 7 + 4 * 8;

  logic [CONTROLS-1:0] controls;
  string control_name [CONTROLS];

  assign controls[0] = s_axis_tready;
  assign controls[1] = wr_valid;
  assign controls[2] = wr_last;
  assign controls[3] = apb_pready;
  assign controls[4] = apb_pslverr;
  assign controls[5] = irq;
  assign controls[6] = pm_ack;

  `define LANE_CONTROLS(L, LANE) \
    assign controls[7 + 8 * L + 0] = LANE.in_ready; \
    assign controls[7 + 8 * L + 1] = LANE.out_valid; \
    assign controls[7 + 8 * L + 2] = LANE.out_last; \
    assign controls[7 + 8 * L + 3] = LANE.out_status; \
    assign controls[7 + 8 * L + 4] = LANE.sts_idle; \
    assign controls[7 + 8 * L + 5] = LANE.sts_reload_done; \
    assign controls[7 + 8 * L + 6] = LANE.sts_block_end; \
    assign controls[7 + 8 * L + 7] = LANE.sts_error;

  `LANE_CONTROLS(0, dut.u_lane0)
  `LANE_CONTROLS(1, dut.u_lane1)
  `LANE_CONTROLS(2, dut.u_lane2)
  `LANE_CONTROLS(3, dut.u_lane3)

  initial begin
    string lane_outputs [8];
    lane_outputs = '{"in_ready", "out_valid", "out_last", "out_status", "sts_idle", "sts_reload_done",
                     "sts_block_end", "sts_error"};
    control_name[0] = "s_axis_tready";
    control_name[1] = "wr_valid";
    control_name[2] = "wr_last";
    control_name[3] = "apb_pready";
    control_name[4] = "apb_pslverr";
    control_name[5] = "irq";
    control_name[6] = "pm_ack";
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 8; i++)
        control_name[7 + 8 * lane + i] = $sformatf("u_lane%0d.%s", lane, lane_outputs[i]);
  end

  // Data outputs, reported but not judged: no valid qualifies them after reset
  wire [367:0] data_outputs = {wr_addr, wr_data, wr_strb, apb_prdata};

  // check window and verdict
  bit checking = 1'b0;
  int misses = 0;
  int core_cycles = 0;
  logic [CONTROLS-1:0] reported = '0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // Sample both edges of each clock, so a value that is X for a half cycle is caught
  always @(core_clk or apb_clk) begin
    if (checking)
      for (int i = 0; i < CONTROLS; i++)
        if ((controls[i] === 1'bx || controls[i] === 1'bz) && !reported[i]) begin
          reported[i] = 1'b1;
          misses++;
          $display("XRESET MISS %s is %b at %0.3f ns", control_name[i], controls[i], $realtime);
        end
  end

  // Expected values while each reset is applied
  task automatic expect_in_reset(bit core, bit apb);
    if (core && (s_axis_tready !== 1'b0 || wr_valid !== 1'b0 || pm_ack !== 1'b1)) begin
      misses++;
      $display("XRESET MISS in core reset: s_axis_tready %b, wr_valid %b, pm_ack %b, expected 0, 0, 1",
               s_axis_tready, wr_valid, pm_ack);
    end
    if (apb && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)) begin
      misses++;
      $display("XRESET MISS in APB reset: apb_pready %b, apb_pslverr %b, irq %b, expected 0, 0, 0",
               apb_pready, apb_pslverr, irq);
    end
  endtask

  function automatic int count_unknown(logic [367:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 368; i++)
      if (value[i] === 1'bx || value[i] === 1'bz)
        count++;
    return count;
  endfunction

  // One APB read, with its control outputs checked by the window above
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      misses++;
      $display("XRESET MISS APB read of %03h gets no apb_pready in 40 cycles", address);
    end
  endtask

  // Reset lengths from the specification, plus the order of the two resets
  real core_reset_ns = 40.0;
  real apb_reset_ns = 40.0;
  string order = "together";

  task automatic pulse(bit core, bit apb, real length);
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    $display("XRESET %s%s%s reset asserted for %0.1f ns at %0.3f ns", core ? "core_rst_n" : "",
             core && apb ? " and " : "", apb ? "apb_rst_n" : "", length, $realtime);
    #(length / 2.0);
    expect_in_reset(core, apb);
    #(length / 2.0);
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    int unknown;
    void'($value$plusargs("order=%s", order));
    $display("XRESET order %s", order);

    // Run a few edges with every flop unknown, then reset at an instant clear of both clocks' edges
    #12.3;
    // Icarus compares strings in if but not in case
    if (order == "together") begin
      pulse(1'b1, 1'b1, core_reset_ns);
    end else if (order == "core_first") begin
      pulse(1'b1, 1'b0, core_reset_ns);
      #7.1;
      pulse(1'b0, 1'b1, apb_reset_ns);
    end else if (order == "apb_first") begin
      pulse(1'b0, 1'b1, apb_reset_ns);
      #7.1;
      pulse(1'b1, 1'b0, core_reset_ns);
    end else begin
      $display("XRESET ERROR: unknown order %s", order);
      $finish;
    end

    // Judge from the third edge of each clock after the last release, past the synchronizers
    repeat (3) @(posedge apb_clk);
    checking = 1'b1;
    $display("XRESET checking %0d control outputs from %0.3f ns", CONTROLS, $realtime);
    repeat (200) @(posedge core_clk);

    // one register read each side of the crossing
    apb_read(12'h000, data, error);
    if (data !== 32'h5654_5831 || error !== 1'b0) begin
      misses++;
      $display("XRESET MISS ID reads %h with apb_pslverr %b", data, error);
    end
    apb_read(12'h008, data, error);
    $display("XRESET STATE reads %h", data);
    if ((^data) === 1'bx) begin
      misses++;
      $display("XRESET MISS STATE reads unknown bits");
    end
    repeat (50) @(posedge core_clk);

    unknown = count_unknown(data_outputs);
    $display("XRESET data outputs (wr_addr, wr_data, wr_strb, apb_prdata): %0d of 368 bits unknown", unknown);
`ifdef XRESET_FLOPS
    report_flops();
`endif
    if (misses == 0)
      $display("XRESET RESULT pass %0d control outputs known for %0d core cycles after reset", CONTROLS,
               core_cycles);
    else
      $display("XRESET RESULT fail %0d misses", misses);
    $finish;
  end

`ifdef XRESET_FLOPS
  // top_flops, TOP_FLOPS_COUNT and top_flops_name, written for the netlist by xreset.py
  `include "xreset_flops.svh"

  task automatic report_flops();
    int unknown;
    int shown;
    unknown = 0;
    shown = 0;
    for (int i = 0; i < TOP_FLOPS_COUNT; i++)
      if (top_flops[i] === 1'bx) begin
        unknown++;
        if (shown < 5) begin
          shown++;
          $display("XRESET flop still unknown: %s", top_flops_name(i));
        end
      end
    $display("XRESET FLOPS %0d of %0d top flops unknown after reset", unknown, TOP_FLOPS_COUNT);
  endtask
`endif

endmodule
