// Lane power controller

module rtx_power (
  input  logic       clk,
  input  logic       rst_n,

  // power manager handshake
  input  logic       pm_req,
  input  logic       pm_pgood,
  output logic       pm_ack,

  // control and status
  input  logic       enable,
  input  logic       reload_request,
  output logic       reload_finished,
  output logic       lanes_up,

  // lane state, registered after the clamps
  input  logic [3:0] lane_idle,
  input  logic [3:0] lane_reload_done,

  // top units
  input  logic       ingest_idle,
  input  logic       outbuf_empty,
  input  logic       block_claimed,
  input  logic [3:0] status_arrived,
  input  logic       reload_busy,
  output logic       ingest_allow,
  output logic       reload_start,
  output logic       lanes_live,

  // lanes
  output logic       lane_rst_n,
  output logic       clamp_open
);

  localparam int HoldCycles  = 16;
  localparam int OpenCycles  = 2;
  localparam int QuietCycles = 4;

  typedef enum logic [2:0] {
    Down,
    Hold,
    Open,
    Reload,
    Settle,
    Up,
    Quiesce,
    Drain
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       request;
  logic       power_good;
  logic [4:0] count;
  logic       count_clear;
  logic [2:0] quiet;
  logic       quiet_condition;
  logic       quiet_done;
  logic       clamp_open_reg;
  logic       lane_reset_reg;
  logic       ack_reg;
  logic [7:0] open_blocks;
  logic [2:0] arrived_count;
  logic       drained;

  // Synchronize the manager's pins
  sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pm_req),
    .q     (request)
  );

  sync_bit u_sync_pgood (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pm_pgood),
    .q     (power_good)
  );

  // Count the blocks accepted whose status beat has not reached the top yet.
  // Status lines inside the top are covered by its empty flags. Blocks still
  // out in the lanes are lost when the lanes go down.
  assign arrived_count = 3'(status_arrived[0]) + 3'(status_arrived[1]) +
                         3'(status_arrived[2]) + 3'(status_arrived[3]);

  always_ff @(posedge clk) begin
    if (!rst_n || !clamp_open_reg) begin
      open_blocks <= '0;
    end else begin
      open_blocks <= open_blocks + 8'(block_claimed) - 8'(arrived_count);
    end
  end

  // Count consecutive quiet cycles, since idle flags arrive a few cycles
  // after the last beat moves. A lane lowers reload done at the first
  // SCHEMA beat, so once every beat of the page has been handed to the
  // lanes, reload done shows the rise after the page's last beat.
  assign drained = ingest_idle && (&lane_idle) && outbuf_empty && (open_blocks == 8'd0);

  always_comb begin
    quiet_condition = 1'b0;
    if (state == Quiesce || state == Drain) begin
      quiet_condition = drained;
    end else if (state == Settle) begin
      quiet_condition = ingest_idle && (&lane_reload_done);
    end
  end

  assign quiet_done = (quiet == 3'(QuietCycles));

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet_condition || state_next != state) begin
      quiet <= '0;
    end else if (!quiet_done) begin
      quiet <= quiet + 3'd1;
    end
  end

  // Sequence the lanes
  always_comb begin
    state_next = state;
    case (state)
      // Lines of lost blocks still in the top must leave, and their line
      // counts be cleared, before the lanes send new ones
      Down: begin
        if (enable && power_good && !request && outbuf_empty) begin
          state_next = Hold;
        end
      end
      Hold: begin
        if (count == 5'(HoldCycles - 1)) begin
          state_next = Open;
        end
      end
      Open: begin
        if (count == 5'(OpenCycles - 1)) begin
          state_next = Reload;
        end
      end
      Reload: begin
        if (reload_busy) begin
          state_next = Settle;
        end
      end
      Settle: begin
        if (quiet_done) begin
          state_next = Up;
        end
      end
      Up: begin
        if (request) begin
          state_next = Drain;
        end else if (reload_request) begin
          state_next = Quiesce;
        end
      end
      Quiesce: begin
        if (quiet_done) begin
          state_next = Reload;
        end
      end
      Drain: begin
        if (quiet_done) begin
          state_next = Down;
        end
      end
      default: begin
        state_next = Down;
      end
    endcase

    // Losing the rail closes the clamps at once
    if (!power_good && state != Down) begin
      state_next = Down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Down;
    end else begin
      state <= state_next;
    end
  end

  assign count_clear = (state_next != state);

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      count <= '0;
    end else begin
      count <= count + 5'd1;
    end
  end

  // Drive the clamps, the lane reset and the acknowledge from registers.
  // clamp_open_reg stays out of the scan chains. The acknowledge holds from
  // Down until the lanes are up, so a reload while they are up leaves it low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_open_reg <= 1'b0;
      lane_reset_reg <= 1'b0;
      ack_reg        <= 1'b1;
    end else begin
      clamp_open_reg <= (state_next != Down) && (state_next != Hold);
      lane_reset_reg <= (state_next != Down) && (state_next != Hold) && (state_next != Open);
      ack_reg        <= (state_next == Down) || (ack_reg && state_next != Up);
    end
  end

  // Start the schema reload once, on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_start <= 1'b0;
    end else begin
      reload_start <= (state_next == Reload) && (state != Reload);
    end
  end

  assign reload_finished = (state == Settle) && quiet_done;
  assign ingest_allow    = (state == Up) && power_good && enable && !reload_request && !request;
  assign lanes_up        = (state == Up) || (state == Quiesce) || (state == Drain);
  assign lanes_live      = clamp_open_reg;
  assign lane_rst_n      = lane_reset_reg;
  assign clamp_open      = clamp_open_reg;
  assign pm_ack          = ack_reg;

endmodule
