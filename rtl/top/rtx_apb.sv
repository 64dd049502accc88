// APB slave and control registers

module rtx_apb (
  // APB side
  input  logic         apb_clk,
  input  logic         apb_reset_n,
  input  logic         core_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // core side
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // control
  output logic         ctrl_enable,
  output logic         ctrl_page,
  output logic         reload_request,
  input  logic         reload_finished,
  output logic [127:0] sync_marker,

  // status
  input  logic [3:0]   lane_idle,
  input  logic [3:0]   lane_reload_done,
  input  logic         lanes_up,
  input  logic         ingest_stopped,
  input  logic         pm_ack,
  input  logic [31:0]  blocks,
  input  logic [31:0]  held,
  input  logic [3:0]   line_held_event,
  input  logic [3:0]   status_held_event,
  input  logic [3:0]   block_error_event,

  // descriptor table and status descriptors
  output logic         desc_start,
  output logic         desc_write,
  output logic         desc_status,
  output logic [6:0]   desc_index,
  output logic [63:0]  desc_write_data,
  input  logic         desc_done,
  input  logic [63:0]  desc_read_data,

  // master schema store
  output logic         schema_start,
  output logic         schema_write,
  output logic [7:0]   schema_address,
  output logic [63:0]  schema_write_data,
  input  logic         schema_done,
  input  logic [63:0]  schema_read_data
);

  localparam logic [31:0] IdValue = 32'h5654_5831;

  // An access that finds the core in reset waits this many apb_clk cycles for
  // it to come out, so that an access just after the reset ends is served
  localparam int AliveCycles = 5;

  // ---------------------------------------------------------------- apb_clk

  typedef enum logic [1:0] {
    BusIdle,
    BusWaitLow,
    BusWaitAck,
    BusRespond
  } bus_state_t;

  bus_state_t  bus_state;
  logic [2:0]  alive_wait;
  logic        core_alive_raw;
  logic        core_alive;
  logic        request;
  logic        ack_seen;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        irq_level;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  // See the core reset from apb_clk. The reset synchronizer stretches a short
  // pulse, and the bit synchronizer removes its asynchronous assertion.
  reset_sync u_core_alive_reset (
    .clk    (apb_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_alive_raw)
  );

  sync_bit u_core_alive_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (core_alive_raw),
    .q     (core_alive)
  );

  sync_bit u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Run the bus handshake. An access starts on psel alone, so that one whose
  // setup phase fell in the last cycle of apb_rst_n is still served, and
  // completes only in its access phase.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      bus_state   <= BusIdle;
      alive_wait  <= '0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      case (bus_state)
        BusIdle: begin
          alive_wait <= '0;
          if (apb_psel) begin
            bus_state <= BusWaitLow;
          end
        end
        BusWaitLow: begin
          if (!core_alive) begin
            alive_wait <= alive_wait + 3'd1;
          end
          if (!core_alive && alive_wait == 3'(AliveCycles) && apb_penable) begin
            bus_state   <= BusRespond;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (core_alive && !ack_seen) begin
            bus_state <= BusWaitAck;
            request   <= 1'b1;
          end
        end
        BusWaitAck: begin
          if (!core_alive && apb_penable) begin
            bus_state   <= BusRespond;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_seen && apb_penable) begin
            bus_state   <= BusRespond;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata  <= core_error ? 32'd0 : core_rdata;
          end
        end
        default: begin
          bus_state <= BusIdle;
        end
      endcase

      // Withdraw the request while the core is in reset, and drop a waiting
      // state that no access phase holds. Power-on or a scan session can leave
      // an access in these registers with nothing on the bus, and the core
      // would carry it out when its reset ends.
      if (!core_alive) begin
        request <= 1'b0;
        if (!apb_penable) begin
          bus_state <= BusIdle;
        end
      end
    end
  end

  // Hold the access for the core side
  always_ff @(posedge apb_clk) begin
    if (bus_state == BusIdle && apb_psel) begin
      held_address <= apb_paddr;
      held_wdata   <= apb_pwdata;
      held_write   <= apb_pwrite;
    end
  end

  // Register the interrupt on apb_clk
  sync_bit u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (irq_level),
    .q     (irq)
  );

  // --------------------------------------------------------------- core_clk

  typedef enum logic [1:0] {
    CoreIdle,
    CoreUnit,
    CoreAck
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        start;
  logic [3:0]  word_address;
  logic        is_status_desc;
  logic        is_desc;
  logic        is_schema;
  logic        is_wide;
  logic        high_word;
  logic        register_hit;
  logic        read_only;
  logic [31:0] register_rdata;
  logic [31:0] hold_write;
  logic [31:0] hold_read;
  logic [31:0] write_data_cleared;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_set;
  logic [11:0] irq_clear;
  logic        unit_schema;
  logic        unit_done;
  logic [63:0] unit_rdata;

  sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request),
    .q     (request_seen)
  );

  // Decode the held address, which is stable while the request is up
  assign word_address   = held_address[5:2];
  assign is_status_desc = (held_address[11:5] == 7'b000_0010);
  assign is_desc        = (held_address[11:10] == 2'b01);
  assign is_schema      = held_address[11];
  assign is_wide        = is_status_desc || is_desc || is_schema;
  assign high_word      = held_address[2];

  always_comb begin
    register_hit   = (held_address[11:6] == 6'd0) && (held_address[1:0] == 2'b00) &&
                     (word_address <= 4'd10);
    read_only      = (word_address == 4'd0) || (word_address == 4'd2) ||
                     (word_address == 4'd9) || (word_address == 4'd10);
    register_rdata = '0;
    case (word_address)
      4'd0:    register_rdata = IdValue;
      4'd1:    register_rdata = {29'd0, reload_request, ctrl_page, ctrl_enable};
      4'd2:    register_rdata = {21'd0, pm_ack, ingest_stopped, lanes_up, lane_reload_done, lane_idle};
      4'd3:    register_rdata = {20'd0, irq_status};
      4'd4:    register_rdata = {20'd0, irq_enable};
      4'd5:    register_rdata = sync_marker[31:0];
      4'd6:    register_rdata = sync_marker[63:32];
      4'd7:    register_rdata = sync_marker[95:64];
      4'd8:    register_rdata = sync_marker[127:96];
      4'd9:    register_rdata = blocks;
      4'd10:   register_rdata = held;
      default: register_rdata = '0;
    endcase
  end

  assign start = (core_state == CoreIdle) && request_seen && !core_ack;

  // Clear the written registers with a value that they all share in reset
  assign write_data_cleared = core_reset_n ? held_wdata : 32'd0;

  // Serve the access. The reset leaves core_rdata and core_error as they are,
  // since apb_clk may still take them in the cycles before the reset reaches it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state   <= CoreIdle;
      core_ack     <= 1'b0;
      desc_start   <= 1'b0;
      schema_start <= 1'b0;
      unit_schema  <= 1'b0;
    end else begin
      desc_start   <= 1'b0;
      schema_start <= 1'b0;
      case (core_state)
        CoreIdle: begin
          if (start) begin
            core_error <= 1'b0;
            core_rdata <= '0;
            if (is_wide && held_address[1:0] == 2'b00) begin
              if (held_write && !high_word) begin
                core_state <= CoreAck;
                core_ack   <= 1'b1;
              end else if (!held_write && high_word) begin
                core_state <= CoreAck;
                core_ack   <= 1'b1;
                core_rdata <= hold_read;
              end else begin
                core_state   <= CoreUnit;
                unit_schema  <= is_schema;
                desc_start   <= !is_schema;
                schema_start <= is_schema;
              end
            end else if (register_hit && !(held_write && read_only)) begin
              core_state <= CoreAck;
              core_ack   <= 1'b1;
              if (!held_write) begin
                core_rdata <= register_rdata;
              end
            end else begin
              core_state <= CoreAck;
              core_ack   <= 1'b1;
              core_error <= 1'b1;
            end
          end
        end
        CoreUnit: begin
          if (unit_done) begin
            core_state <= CoreAck;
            core_ack   <= 1'b1;
            if (!held_write) begin
              core_rdata <= unit_rdata[31:0];
            end
          end
        end
        CoreAck: begin
          if (!request_seen) begin
            core_state <= CoreIdle;
            core_ack   <= 1'b0;
          end
        end
        default: begin
          core_state <= CoreIdle;
        end
      endcase
    end
  end

  assign unit_done  = unit_schema ? schema_done : desc_done;
  assign unit_rdata = unit_schema ? schema_read_data : desc_read_data;

  // Keep the holding registers of 64-bit entries, cleared in reset
  logic hold_write_clk;
  logic hold_read_clk;

  clock_gate u_hold_write_gate (
    .clk         (core_clk),
    .enable      ((start && is_wide && held_write && !high_word) || !core_reset_n),
    .test_enable (scan_en),
    .gclk        (hold_write_clk)
  );

  always_ff @(posedge hold_write_clk) begin
    hold_write <= write_data_cleared;
  end

  clock_gate u_hold_read_gate (
    .clk         (core_clk),
    .enable      ((core_state == CoreUnit && unit_done && !held_write) || !core_reset_n),
    .test_enable (scan_en),
    .gclk        (hold_read_clk)
  );

  always_ff @(posedge hold_read_clk) begin
    hold_read <= core_reset_n ? unit_rdata[63:32] : 32'd0;
  end

  // Present the unit access
  assign desc_write        = held_write;
  assign desc_status       = is_status_desc;
  assign desc_index        = is_status_desc ? {5'd0, held_address[4:3]} : held_address[9:3];
  assign desc_write_data   = {held_wdata, hold_write};
  assign schema_write      = held_write;
  assign schema_address    = held_address[10:3];
  assign schema_write_data = {held_wdata, hold_write};

  // Write the control registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ctrl_enable    <= 1'b0;
      ctrl_page      <= 1'b0;
      reload_request <= 1'b0;
      irq_enable     <= '0;
    end else begin
      if (reload_finished) begin
        reload_request <= 1'b0;
      end
      if (start && register_hit && held_write) begin
        case (word_address)
          4'd1: begin
            ctrl_enable <= held_wdata[0];
            ctrl_page   <= held_wdata[1];
            if (held_wdata[2]) begin
              reload_request <= 1'b1;
            end
          end
          4'd4:    irq_enable <= held_wdata[11:0];
          default: begin
          end
        endcase
      end
    end
  end

  // Write the sync registers, one gated clock for each word
  for (genvar w = 0; w < 4; w++) begin : g_sync
    logic        sync_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((start && register_hit && held_write && word_address == 4'(w + 5)) || !core_reset_n),
      .test_enable (scan_en),
      .gclk        (sync_clk)
    );

    always_ff @(posedge sync_clk) begin
      stored <= write_data_cleared;
    end

    assign sync_marker[32*w +: 32] = stored;
  end

  // Set interrupt status ahead of a clear in the same cycle
  assign irq_set   = {block_error_event, status_held_event, line_held_event};
  assign irq_clear = (start && register_hit && held_write && word_address == 4'd3) ? held_wdata[11:0] : 12'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      irq_status <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level  <= |(irq_status & irq_enable);
    end
  end

endmodule
