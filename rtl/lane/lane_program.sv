// Lane schema program

module lane_program (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         header_valid,
  input  logic [31:0]  header_count,
  input  logic [31:0]  header_size,
  input  logic [31:0]  header_block,
  input  logic [3:0]   header_skip,
  input  logic [26:0]  header_size_less,
  output logic         header_pop,

  input  logic         schema_valid,
  input  logic [7:0]   schema_address,
  input  logic [31:0]  schema_word,
  input  logic         schema_last,

  output logic         program_read,
  output logic         program_write,
  output logic [7:0]   program_address,
  output logic [31:0]  program_write_data,
  input  logic [31:0]  program_read_data,

  input  logic [15:0]  window_offset,
  input  logic [127:0] window_bytes,
  input  logic [31:0]  window_near,
  input  logic [5:0]   window_near_high,
  input  logic [11:0]  window_stop,
  input  logic [15:0]  window_avail,
  input  logic         window_final,
  input  logic         window_starved,
  input  logic         window_beat0_valid,
  input  logic         window_beat0_last,
  input  logic         window_beat1_valid,
  input  logic         window_beat1_last,
  input  logic         window_data_done,
  output logic [1:0]   window_consume,
  output logic [15:0]  window_next_offset,
  output logic         window_transition,
  output logic [1:0]   window_transition_consume,
  output logic [15:0]  window_transition_offset,
  output logic         window_block_load,
  output logic         window_block_has_data,

  output logic         bit_request,
  output logic [3:0]   bit_slot,
  output logic         bit_commit,
  output logic         bit_value,
  output logic         bool_request,
  output logic [3:0]   bool_slot,
  output logic         bool_commit,
  output logic         bool_value,
  output logic         value_request,
  output logic [3:0]   value_slot,
  output logic         value_offset,
  output logic [1:0]   value_size,
  output logic         value_commit,
  output logic [79:0]  value_data,
  output logic         value_varint,
  output logic [3:0]   value_count,
  output logic [31:0]  value_length,
  output logic         chunk_request,
  output logic [3:0]   chunk_slot,
  output logic [4:0]   chunk_length,
  output logic         chunk_commit,
  output logic [127:0] chunk_data,
  output logic         item_commit,
  output logic [3:0]   item_slot,
  output logic [3:0]   item_array_slot,
  input  logic         append_ready,

  output logic         block_end,
  output logic [142:0] end_status,
  input  logic         block_room,

  output logic         reload_done,
  output logic         busy
);

  localparam logic [3:0] P_LOAD0 = 4'd0;
  localparam logic [3:0] P_LOAD1 = 4'd1;
  localparam logic [3:0] P_IDLE  = 4'd2;
  localparam logic [3:0] P_RUN   = 4'd3;
  localparam logic [3:0] P_STR   = 4'd4;
  localparam logic [3:0] P_COUNT = 4'd5;
  localparam logic [3:0] P_SIZE  = 4'd6;
  localparam logic [3:0] P_CLOSE = 4'd7;
  localparam logic [3:0] P_SKIP  = 4'd8;
  localparam logic [3:0] P_ZERO  = 4'd9;

  localparam logic [3:0] OP_BOOL   = 4'd1;
  localparam logic [3:0] OP_INT    = 4'd2;
  localparam logic [3:0] OP_LONG   = 4'd3;
  localparam logic [3:0] OP_FLOAT  = 4'd4;
  localparam logic [3:0] OP_DOUBLE = 4'd5;
  localparam logic [3:0] OP_STRING = 4'd6;
  localparam logic [3:0] OP_ENUM   = 4'd7;
  localparam logic [3:0] OP_RECORD = 4'd8;
  localparam logic [3:0] OP_ARRAY  = 4'd9;
  localparam logic [3:0] OP_UNION  = 4'd10;
  localparam logic [3:0] OP_NULL   = 4'd11;

  localparam logic [7:0] E_NONE     = 8'd0;
  localparam logic [7:0] E_OVERLONG = 8'd1;
  localparam logic [7:0] E_PAST_END = 8'd2;
  localparam logic [7:0] E_STACK    = 8'd3;
  localparam logic [7:0] E_OPCODE   = 8'd4;
  localparam logic [7:0] E_NEGATIVE = 8'd6;
  localparam logic [7:0] E_BRANCH   = 8'd7;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_ARRAY  = 2'd1;
  localparam logic [1:0] KIND_UNION  = 2'd2;

  localparam logic [1:0] SIZE_1 = 2'd0;
  localparam logic [1:0] SIZE_4 = 2'd1;
  localparam logic [1:0] SIZE_8 = 2'd2;

  logic [3:0]  phase;
  logic        block_start;
  logic [27:0] ir_word;
  logic        ir_valid;
  logic [7:0]  ir_pc;
  logic        fill;
  logic [7:0]  fetch_address;
  logic [27:0] first_word;
  logic        body_pending;

  logic        record_pending;
  logic [31:0] records_done;
  logic        last_record;
  logic [31:0] position;
  logic [31:0] remaining;
  logic [31:0] block_number;

  logic [31:0] field_start;
  logic [31:0] string_left;
  logic [4:0]  string_chunk;
  logic        string_huge;
  logic        string_first;
  logic [31:0] string_length;

  logic [5:0]  close_count;
  logic [7:0]  close_target;
  logic        close_append;
  logic [3:0]  count_remaining;

  // Fields of the current instruction
  logic       nullable;
  logic       null_second;
  logic [3:0] vslot;
  logic [3:0] nslot;
  logic [3:0] sslot;
  logic [1:0] close;
  logic [3:0] branches;
  logic [7:0] target;

  assign nullable    = ir_word[27];
  assign null_second = ir_word[26];
  assign vslot       = ir_word[25:22];
  assign nslot       = ir_word[21:18];
  assign sslot       = ir_word[17:14];
  assign close       = ir_word[13:12];
  assign branches    = ir_word[11:8];
  assign target      = ir_word[7:0];

  // Operation flags, decoded before the decode register so that they come straight from flip-flops:
  // bool, int, long, float, double, string, enum, record, array, union, null, bad op, varint read, fixed read
  function automatic logic [13:0] decode_op(input logic [4:0] head);
    logic [3:0] code;
    logic       record;
    code   = head[4:1];
    record = (code == OP_RECORD);
    decode_op = {code == OP_BOOL, code == OP_INT, code == OP_LONG, code == OP_FLOAT, code == OP_DOUBLE,
                 code == OP_STRING, code == OP_ENUM, record, code == OP_ARRAY, code == OP_UNION, code == OP_NULL,
                 (code == 4'd0) | (code > OP_NULL) | (record & ~head[0]),
                 (code == OP_INT) | (code == OP_LONG) | (code == OP_ENUM) | (code == OP_STRING) | (code == OP_ARRAY)
                 | (code == OP_UNION),
                 (code == OP_BOOL) | (code == OP_FLOAT) | (code == OP_DOUBLE)};
  endfunction

  logic [13:0] ir_flags;
  logic [13:0] first_flags;

  logic is_bool;
  logic is_int;
  logic is_long;
  logic is_float;
  logic is_double;
  logic is_string;
  logic is_enum;
  logic is_record;
  logic is_array;
  logic is_union;
  logic is_null;
  logic bad_op;
  logic reads_varint;
  logic reads_fixed;

  assign {is_bool, is_int, is_long, is_float, is_double, is_string, is_enum, is_record, is_array, is_union, is_null,
          bad_op, reads_varint, reads_fixed} = ir_flags;

  logic run;
  logic run_string;
  logic run_count;
  logic run_size;
  logic run_close;

  assign run        = (phase == P_RUN) & ir_valid;
  assign run_string = (phase == P_STR);
  assign run_count  = (phase == P_COUNT);
  assign run_size   = (phase == P_SIZE);
  assign run_close  = (phase == P_CLOSE);

  // Branch byte of a nullable field
  logic       has_branch;
  logic [7:0] branch_byte;
  logic       branch_here;
  logic       branch_bad;
  logic       branch_null;

  assign has_branch  = run & nullable & ~fill;
  assign branch_byte = window_near[7:0];
  assign branch_here = window_avail[0];
  assign branch_bad  = (branch_byte != 8'h00) & (branch_byte != 8'h02);
  assign branch_null = null_second ? (branch_byte == 8'h02) : (branch_byte == 8'h00);

  // Varint at the value's start
  logic [3:0]  varint_length;
  logic [11:0] varint_end;
  logic [2:0]  varint_longer;
  logic        varint_missing;
  logic        varint_found;
  logic        varint_overlong;
  logic [63:0] raw;
  logic [7:0]  value_first;
  logic [2:0]  fifth_high;

  // Bytes that steer the length loop come from the short rotation, the decoded value from the wide one
  assign value_first = has_branch ? window_near[15:8] : window_near[7:0];
  assign fifth_high  = has_branch ? window_near_high[5:3] : window_near_high[2:0];

  lane_varint u_varint (
    .stop        (window_stop),
    .avail       (window_avail[11:0]),
    .bytes       (window_bytes),
    .start       (has_branch),
    .short_limit (run & (is_int | is_enum)),
    .fifth_high  (fifth_high),
    .length      (varint_length),
    .end_at      (varint_end),
    .longer      (varint_longer),
    .missing     (varint_missing),
    .found       (varint_found),
    .overlong    (varint_overlong),
    .raw         (raw)
  );

  // Fixed-size values
  logic [3:0] fixed_length;
  logic       fixed_here;

  always_comb begin
    if (is_bool) begin
      fixed_length = 4'd1;
    end else if (is_float) begin
      fixed_length = 4'd4;
    end else begin
      fixed_length = 4'd8;
    end
    fixed_here = window_avail[fixed_length - 4'd1 + {3'd0, has_branch}];
  end

  // Reads of the current instruction
  logic       null_now;
  logic       empty;
  logic       value_needed;
  logic       value_missing;
  logic [3:0] value_length_bytes;
  logic       run_missing;
  logic [4:0] run_length;

  assign null_now           = has_branch & branch_null;
  assign empty              = fill | null_now;
  assign value_needed       = ~empty & (reads_varint | reads_fixed);
  assign value_missing      = value_needed & (reads_varint ? varint_missing : ~fixed_here);
  assign value_length_bytes = reads_varint ? varint_length : fixed_length;
  assign run_missing        = has_branch ? (~branch_here | (~branch_bad & value_missing)) : value_missing;
  assign run_length         = {4'd0, has_branch} + (value_needed ? {1'b0, value_length_bytes} : 5'd0);

  // Bytes of the field as a one-hot count, for the length loop
  logic [16:0] run_hot;

  always_comb begin
    run_hot = 17'd0;
    if (!value_needed) begin
      run_hot[{4'd0, has_branch}] = 1'b1;
    end else if (reads_varint) begin
      run_hot[11:0] = varint_end;
    end else begin
      run_hot[{1'b0, fixed_length} + {4'd0, has_branch}] = 1'b1;
    end
  end

  // Values that steer the program come from up to three bytes of the short rotation. A longer count, string length
  // or union index takes one more cycle, in which the wide decode is registered.
  logic [20:0] light_raw;
  logic [7:0]  light_byte [3];
  logic        control_varint;
  logic        needs_slow;
  logic        slow_valid;
  logic [63:0] slow_raw;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      light_byte[j] = has_branch ? window_near[8 * (j + 1) +: 8] : window_near[8 * j +: 8];
    end
    light_raw = {light_byte[2][6:0] & {7{varint_longer[1]}},
                 light_byte[1][6:0] & {7{varint_longer[0]}},
                 light_byte[0][6:0]};
  end

  assign control_varint = (run & value_needed & (is_string | is_array | is_union)) | run_count;
  assign needs_slow     = control_varint & varint_found & ~slow_valid
                        & ((run & is_union) ? varint_longer[0] : varint_longer[2]);

  logic        raw_negative;
  logic        raw_zero;
  logic        fast_zero;
  logic [31:0] magnitude;
  logic        magnitude_huge;
  logic        union_out_of_range;
  logic [31:0] control_length;
  logic        control_huge;

  // Each decision is formed from the short decode and from the registered long one, and selected last
  logic        light_zero;
  logic [20:0] light_magnitude;
  logic        light_union_bad;
  logic        slow_zero;
  logic [31:0] slow_magnitude;
  logic        slow_magnitude_huge;
  logic        slow_union_bad;

  assign light_zero          = (light_raw == 21'd0);
  assign light_magnitude     = {1'b0, light_raw[20:1]} + {20'd0, light_raw[0]};
  assign light_union_bad     = light_raw[0] | (light_raw[20:5] != 16'd0) | ({1'b0, light_raw[4:1]} >= {1'b0, branches});
  assign slow_zero           = (slow_raw == 64'd0);
  assign slow_magnitude      = slow_raw[32:1] + {31'd0, slow_raw[0]};
  assign slow_magnitude_huge = (slow_raw[63:33] != 31'd0) | (slow_raw[32:1] == 32'hFFFF_FFFF && slow_raw[0]);
  assign slow_union_bad      = slow_raw[0] | (slow_raw[63:5] != 59'd0) | ({1'b0, slow_raw[4:1]} >= {1'b0, branches});

  assign raw_negative       = value_first[0];
  assign fast_zero          = (value_first == 8'h00);
  assign raw_zero           = slow_valid ? slow_zero : light_zero;
  assign magnitude          = slow_valid ? slow_magnitude : {11'd0, light_magnitude};
  assign magnitude_huge     = slow_valid & slow_magnitude_huge;
  assign union_out_of_range = slow_valid ? slow_union_bad : light_union_bad;
  assign control_length     = slow_valid ? slow_raw[32:1] : {12'd0, light_raw[20:1]};
  assign control_huge       = slow_valid & (slow_raw[63:33] != 31'd0);

  // Varint phases read from the offset without a branch byte
  logic count_missing;

  assign count_missing = varint_missing;

  // String data
  logic [4:0] chunk_bytes;
  logic       chunk_here;
  logic       string_last;
  logic       string_past;

  assign chunk_bytes = string_chunk;

  logic [16:0] chunk_hot;

  always_comb begin
    chunk_hot = 17'd0;
    chunk_hot[chunk_bytes] = 1'b1;
  end
  assign chunk_here  = (chunk_bytes == 5'd0) | window_avail[chunk_bytes[3:0] - 4'd1];
  assign string_last = ~string_huge & (string_left[31:5] == 27'd0) & ~(string_left[4] & (string_left[3:0] != 4'd0));
  // Bytes left in the payload against the string's length, in the first data cycle. A string of up to 16 bytes that
  // runs past the end is also caught by the window, so only the commits wait for this comparison.
  assign string_past = string_first & (string_huge | (string_length > remaining));

  // Stack
  logic        chain_record_end;
  logic        chain_popped;
  logic        chain_more;
  logic [5:0]  chain_next_count;
  logic        chain_stop_union;
  logic        chain_stop_array;
  logic        chain_fill;
  logic [3:0]  chain_remaining;
  logic        chain_apply;
  logic [5:0]  chain_count;
  logic        stack_push;
  logic [1:0]  push_kind;
  logic        push_fill;
  logic        push_child_fill;
  logic [4:0]  push_selected;
  logic [31:0] push_items;
  logic        stack_full;
  logic        array_set;
  logic [31:0] array_set_items;
  logic        array_pop;
  logic        body_capture;
  logic [7:0]  array_address;
  logic [7:0]  array_target;
  logic [3:0]  array_vslot;
  logic [31:0] array_items;
  logic [1:0]  array_close;
  logic [3:0]  array_waiting;
  logic [31:0] array_body;
  logic        array_body_valid;
  logic        below_child_fill;
  logic        stack_clear;

  lane_stack u_stack (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .clear             (stack_clear),
    .chain_count       (chain_count),
    .chain_apply       (chain_apply),
    .chain_record_end  (chain_record_end),
    .chain_popped      (chain_popped),
    .chain_more        (chain_more),
    .chain_next_count  (chain_next_count),
    .chain_stop_union  (chain_stop_union),
    .chain_stop_array  (chain_stop_array),
    .chain_fill        (chain_fill),
    .chain_remaining   (chain_remaining),
    .push              (stack_push),
    .push_kind         (push_kind),
    .push_close        (close),
    .push_fill         (push_fill),
    .push_child_fill   (push_child_fill),
    .push_selected     (push_selected),
    .push_branches     (branches),
    .push_items        (push_items),
    .push_address      (ir_pc),
    .push_target       (target),
    .push_vslot        (vslot),
    .push_body         (program_read_data),
    .full              (stack_full),
    .array_set         (array_set),
    .array_set_items   (array_set_items),
    .array_set_waiting (count_remaining),
    .array_pop         (array_pop),
    .body_capture      (body_capture),
    .body_word         (program_read_data),
    .array_address     (array_address),
    .array_target      (array_target),
    .array_vslot       (array_vslot),
    .array_items       (array_items),
    .array_close       (array_close),
    .array_waiting     (array_waiting),
    .array_body        (array_body),
    .array_body_valid  (array_body_valid),
    .below_child_fill  (below_child_fill)
  );

  assign chain_count = run_close ? close_count : {4'd0, close};

  // Plan the block boundary and the next fetch twice, for a field that passes its checks and for one that stalls
  // or faults, and select by the outcome last. The outcome comes late from the length loop, and the plan's chain
  // from retire through the closes to the block end and the fetch address is then formed in parallel with it.
  typedef struct packed {
    logic       record_end;
    logic       block_finish;
    logic       block_start;
    logic       load_first;
    logic       load_body;
    logic       load_sequential;
    logic       refetch;
    logic [7:0] address;
  } plan_t;

  logic  pass;
  plan_t plan_pass;
  plan_t plan_hold;

  // Decide the cycle: stall, error or retire
  logic       go;
  logic       stall;
  logic       fault;
  logic       early_fault;
  logic       late_fault;
  logic       run_late;
  logic       string_late;
  logic       retire_run;
  logic       retire_string;
  logic       retire_early;
  logic [7:0] fault_code;
  logic       retire;
  logic [4:0]  consumed;
  logic [16:0] consumed_hot;

  // Faults known from the length loop and the first bytes
  logic [7:0] early_code;

  always_comb begin
    stall       = 1'b0;
    early_fault = 1'b0;
    early_code  = E_NONE;
    consumed     = 5'd0;
    consumed_hot = 17'd1;
    if (run) begin
      consumed     = run_length;
      consumed_hot = run_hot;
      if (bad_op) begin
        early_fault = 1'b1;
        early_code  = E_OPCODE;
      end else if (run_missing) begin
        if (!window_final) begin
          stall = 1'b1;
        end else begin
          early_fault = 1'b1;
          early_code  = window_starved ? E_NONE : E_PAST_END;
        end
      end else if (has_branch && branch_bad) begin
        early_fault = 1'b1;
        early_code  = E_BRANCH;
      end else if (value_needed && reads_varint && varint_overlong) begin
        early_fault = 1'b1;
        early_code  = E_OVERLONG;
      end else if (needs_slow) begin
        stall = 1'b1;
      end else if (value_needed && is_string && value_first[0]) begin
        early_fault = 1'b1;
        early_code  = E_NEGATIVE;
      end else if (is_record && stack_full) begin
        early_fault = 1'b1;
        early_code  = E_STACK;
      end
    end else if (run_string) begin
      consumed     = chunk_bytes;
      consumed_hot = chunk_hot;
      if (!chunk_here) begin
        if (!window_final) begin
          stall = 1'b1;
        end else begin
          early_fault = 1'b1;
          early_code  = window_starved ? E_NONE : E_PAST_END;
        end
      end
    end else if (run_count || run_size) begin
      consumed     = {1'b0, varint_length};
      consumed_hot = {5'd0, varint_end};
      if (count_missing) begin
        if (!window_final) begin
          stall = 1'b1;
        end else begin
          early_fault = 1'b1;
          early_code  = window_starved ? E_NONE : E_PAST_END;
        end
      end else if (varint_overlong) begin
        early_fault = 1'b1;
        early_code  = E_OVERLONG;
      end else if (needs_slow) begin
        stall = 1'b1;
      end
    end
  end

  // Register the wide decode for a long varint, and use it in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_valid <= 1'b0;
    end else if (needs_slow) begin
      slow_valid <= 1'b1;
    end else if (go || block_start) begin
      slow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (needs_slow) begin
      slow_raw <= raw;
    end
  end

  // A union's index and an array's count decide their last checks, in the model's order: range, then stack
  logic union_range;
  logic late_stack;

  assign union_range = is_union & value_needed & union_out_of_range;
  assign late_stack  = stack_full & ((is_union & ~union_range) | (is_array & value_needed & ~raw_zero));
  assign run_late    = run & ~early_fault & ~stall & (union_range | late_stack);
  assign string_late = run_string & ~stall & string_past;
  assign late_fault  = run_late | string_late;
  assign fault       = early_fault | late_fault;
  always_comb begin
    if (run_string && string_past) begin
      fault_code = E_PAST_END;
    end else if (early_fault) begin
      fault_code = early_code;
    end else if (union_range) begin
      fault_code = E_BRANCH;
    end else begin
      fault_code = E_STACK;
    end
  end

  assign go           = (run | run_string | run_count | run_size | run_close) & append_ready & ~stall;
  assign retire_early  = go & ~early_fault;
  assign retire        = go & ~fault;
  assign retire_run    = retire_early & ~run_late;
  assign retire_string = retire_early & ~string_late;

  // Outcome of a retiring instruction
  logic leaf_done;
  logic string_enter;
  logic record_push;
  logic array_empty_done;
  logic array_late_zero;
  logic array_negative;
  logic array_positive;
  logic union_push;

  assign leaf_done        = run & retire_early & (is_bool | is_int | is_long | is_float | is_double | is_enum | is_null
                                            | (is_string & (empty | fast_zero)));
  assign string_enter     = run & retire_early & is_string & ~empty & ~fast_zero;
  assign record_push      = run & retire_early & is_record;
  assign array_empty_done = run & retire_early & is_array & (empty | fast_zero);
  assign array_late_zero  = run & retire_early & is_array & ~empty & ~fast_zero & raw_zero;
  assign array_negative   = run & retire_run & is_array & ~empty & ~raw_zero & raw_negative;
  assign array_positive   = run & retire_run & is_array & ~empty & ~raw_zero & ~raw_negative;
  assign union_push       = run & retire_run & is_union;

  logic string_done;
  logic count_zero;
  logic count_negative;
  logic count_positive;
  logic size_done;
  logic close_done;

  assign string_done    = run_string & retire_early & string_last;

  assign count_zero     = run_count & retire_early & raw_zero;
  assign count_negative = run_count & retire_early & ~raw_zero & raw_negative;
  assign count_positive = run_count & retire_early & ~raw_zero & ~raw_negative;
  assign size_done      = run_size & retire_early;
  assign close_done     = run_close & go;

  assign chain_apply = leaf_done | string_done | close_done | array_empty_done;

  // Closes and what follows them
  logic record_end;
  logic block_finish;
  logic body_jump;
  logic count_enter;

  assign record_end   = pass ? plan_pass.record_end : plan_hold.record_end;
  assign block_finish = pass ? plan_pass.block_finish : plan_hold.block_finish;
  assign count_enter  = chain_apply & chain_stop_array & (array_items == 32'd1);
  assign body_jump    = (chain_apply & chain_stop_array & (array_items != 32'd1)) | count_positive | size_done;

  // Stack commands
  assign stack_push      = record_push | array_negative | array_positive | union_push;
  assign push_kind       = is_record ? KIND_RECORD : (is_array ? KIND_ARRAY : KIND_UNION);
  assign push_fill       = is_record ? empty : fill;
  assign push_selected   = fill ? 5'h10 : (null_now ? 5'd0 : {1'b0, control_length[3:0]});
  assign push_child_fill = is_record ? empty : (is_union ? (fill | (push_selected != 5'd0)) : 1'b0);
  assign push_items      = magnitude_huge ? 32'hFFFF_FFFF : magnitude;
  assign array_set       = count_negative | count_positive;
  assign array_set_items = push_items;
  assign array_pop       = count_zero;

  // Block boundaries
  logic zero_done;
  logic fault_end;
  logic end_clean;
  logic can_start;
  logic skip_done;

  assign zero_done   = (phase == P_ZERO);
  assign fault_end   = go & fault;
  assign block_end   = block_finish | zero_done | fault_end;
  assign end_clean   = window_data_done | (window_beat0_valid & window_beat0_last) | (window_beat1_valid & window_beat1_last);
  assign can_start   = header_valid & block_room & ~schema_valid;
  assign skip_done   = (phase == P_SKIP) & window_data_done;
  assign block_start = pass ? plan_pass.block_start : plan_hold.block_start;

  // Block end status, finished by the formatting stage: block, records done, last record, position, bytes left,
  // bytes of this cycle, fault and its code
  logic [31:0] status_position;

  assign status_position = (fault_end && (run_string || run_size)) ? field_start : position;
  assign end_status      = {block_number, records_done + {31'd0, record_pending}, block_finish, status_position,
                            remaining, consumed, fault_end, fault_code};

  // Window movement: every candidate next offset is a rotation of the one-hot offset, and the one-hot byte count
  // selects one
  logic [15:0] moved_offset;
  logic        moved_beat;

  always_comb begin
    moved_offset = 16'd0;
    moved_beat   = 1'b0;
    for (int q = 0; q < 17; q++) begin
      for (int m = 0; m < 16; m++) begin
        moved_offset[m] = moved_offset[m] | (consumed_hot[q] & window_offset[(m - q + 32) % 16]);
      end
      for (int k = 0; k < 16; k++) begin
        if (k + q >= 16) begin
          moved_beat = moved_beat | (consumed_hot[q] & window_offset[k]);
        end
      end
    end
  end

  logic [1:0] end_consume;

  always_comb begin
    if (window_data_done) begin
      end_consume = 2'd0;
    end else if (window_beat0_valid && window_beat0_last) begin
      end_consume = 2'd1;
    end else if (window_beat1_valid && window_beat1_last) begin
      end_consume = 2'd2;
    end else begin
      end_consume = 2'd0;
    end
  end

  // A field moves the window by its length; at a block's end the window leaves the block's beats and starts the next
  // block at its skip
  always_comb begin
    window_consume     = 2'd0;
    window_next_offset = window_offset;
    if (go && (run || run_string || run_count || run_size)) begin
      window_consume     = {1'b0, moved_beat};
      window_next_offset = moved_offset;
    end else if ((phase == P_SKIP) && !window_data_done && window_beat0_valid) begin
      window_consume     = 2'd1;
    end
  end

  logic [15:0] skip_offset;

  always_comb begin
    skip_offset = 16'd0;
    skip_offset[header_skip] = 1'b1;
  end

  assign window_transition         = block_finish | zero_done | block_start;
  assign window_transition_consume = (block_finish | zero_done) ? end_consume : 2'd0;
  assign window_transition_offset  = block_start ? skip_offset : 16'd1;

  assign window_block_load     = block_start;
  assign window_block_has_data = (header_size != 32'd0);
  assign header_pop            = block_start;

  // Appends to the column slots
  logic [79:0] value_bytes;

  assign value_bytes = has_branch ? window_bytes[87:8] : window_bytes[79:0];

  assign bit_request  = (run & nullable) | (run_string & string_first & nullable);
  assign bit_slot     = nslot;
  assign bit_commit   = (run & retire_run & nullable & ~string_enter) | (run_string & retire_string & string_first & nullable);
  assign bit_value    = run_string | ~empty;

  assign bool_request = run & is_bool;
  assign bool_slot    = vslot;
  assign bool_commit  = run & retire_run & is_bool;
  assign bool_value   = ~empty & (value_first != 8'h00);

  always_comb begin
    value_request = 1'b0;
    value_slot    = vslot;
    value_offset  = 1'b0;
    value_size    = SIZE_4;
    value_commit  = 1'b0;
    value_length  = 32'd0;
    value_data    = 80'd0;
    value_varint  = 1'b0;
    value_count   = varint_length;
    if (run_count) begin
      value_request = 1'b1;
      value_slot    = array_vslot;
      value_offset  = 1'b1;
      value_commit  = count_zero;
    end else if (run_close) begin
      value_request = close_append;
      value_offset  = 1'b1;
      value_commit  = close_done & close_append;
    end else if (run_string) begin
      value_request = string_first;
      value_offset  = 1'b1;
      value_commit  = retire_string & string_first;
      value_length  = string_length;
    end else if (run) begin
      value_request = is_int | is_enum | is_long | is_float | is_double | is_union | is_string | is_array;
      value_offset  = is_string | is_array;
      if (is_union) begin
        value_size = SIZE_1;
      end else if (is_long || is_double) begin
        value_size = SIZE_8;
      end
      value_commit = retire_run & ((is_int | is_enum | is_long | is_float | is_double | is_union)
                               | (is_string & (empty | fast_zero))
                               | (is_array & (empty | fast_zero)));
      if (!empty) begin
        if (is_union) begin
          value_data = {76'd0, control_length[3:0]};
        end else begin
          value_data   = value_bytes;
          value_varint = is_int | is_enum | is_long;
        end
      end
    end
  end

  assign chunk_request = run_string;
  assign chunk_slot    = sslot;
  assign chunk_length  = chunk_bytes;
  assign chunk_commit  = run_string & retire_string;
  assign chunk_data    = window_bytes;

  assign item_commit = array_negative | array_positive | count_negative | (body_jump & ~size_done);
  assign item_slot   = (array_negative | array_positive) ? vslot : array_vslot;

  assign item_array_slot = array_vslot;

  // Next instruction
  logic [7:0]  next_pc;
  logic        next_hit;
  logic        fill_next;
  logic        load_sequential;
  logic        load_first;
  logic        load_body;
  logic        refetch;

  assign next_pc  = run_close ? close_target : ((run && is_array) ? target : ir_pc + 8'd1);
  assign next_hit = (fetch_address == next_pc);

  // Plan both outcomes
  function automatic plan_t plan_fetch(input logic passed);
    plan_t      plan;
    logic       plan_retire;
    logic       plan_retire_run;
    logic       plan_leaf;
    logic       plan_string_done;
    logic       plan_array_empty;
    logic       plan_array_positive;
    logic       plan_record_push;
    logic       plan_union_push;
    logic       plan_count_positive;
    logic       plan_size_done;
    logic       plan_close_done;
    logic       plan_apply;
    logic       plan_count_enter;
    logic       plan_body_jump;
    logic [7:0] plan_refetch_address;

    // Retire of the field under this outcome
    plan_retire        = (run | run_string | run_count | run_size | run_close) & append_ready & passed;
    plan_retire_run    = plan_retire & ~(run & (union_range | late_stack));

    plan_leaf           = run & plan_retire & (is_bool | is_int | is_long | is_float | is_double | is_enum | is_null
                                             | (is_string & (empty | fast_zero)));
    plan_record_push    = run & plan_retire & is_record;
    plan_array_empty    = run & plan_retire & is_array & (empty | fast_zero);
    plan_array_positive = run & plan_retire_run & is_array & ~empty & ~raw_zero & ~raw_negative;
    plan_union_push     = run & plan_retire_run & is_union;
    plan_string_done    = run_string & plan_retire & string_last;
    plan_count_positive = run_count & plan_retire & ~raw_zero & ~raw_negative;
    plan_size_done      = run_size & plan_retire;
    plan_close_done     = run_close & append_ready;
    plan_apply          = plan_leaf | plan_string_done | plan_close_done | plan_array_empty;

    // Closes and the block boundary
    plan.record_end   = plan_apply & chain_record_end;
    plan.block_finish = plan.record_end & last_record;
    plan.block_start  = can_start & ((phase == P_IDLE) | skip_done | ((plan.block_finish | zero_done) & end_clean));
    plan_count_enter  = plan_apply & chain_stop_array & (array_items == 32'd1);
    plan_body_jump    = (plan_apply & chain_stop_array & (array_items != 32'd1)) | plan_count_positive | plan_size_done;

    // Next instruction
    plan.load_sequential = 1'b0;
    plan.load_first      = 1'b0;
    plan.load_body       = 1'b0;
    plan.refetch         = 1'b0;
    plan_refetch_address = next_pc;
    if (plan.block_start) begin
      plan.load_first = 1'b1;
    end else if (plan.record_end) begin
      plan.load_first = 1'b1;
    end else if (plan_body_jump) begin
      if (array_body_valid) begin
        plan.load_body = 1'b1;
      end else begin
        plan.refetch         = 1'b1;
        plan_refetch_address = array_address + 8'd1;
      end
    end else if (plan_count_enter || (plan_apply && chain_more)) begin
      plan.load_sequential = 1'b0;
    end else if (plan_apply) begin
      if (next_hit) begin
        plan.load_sequential = 1'b1;
      end else begin
        plan.refetch = 1'b1;
      end
    end else if (plan_record_push || plan_array_positive || plan_union_push) begin
      plan.load_sequential = 1'b1;
    end else if ((phase == P_RUN) && !ir_valid) begin
      plan.load_sequential = 1'b1;
    end

    // Program memory address
    if (schema_valid) begin
      plan.address = schema_address;
    end else if (phase == P_LOAD0) begin
      plan.address = 8'd0;
    end else if (plan.load_first || (phase == P_LOAD1) || (phase == P_IDLE)) begin
      plan.address = 8'd1;
    end else if (plan.load_body) begin
      plan.address = array_address + 8'd2;
    end else if (plan.refetch) begin
      plan.address = plan_refetch_address;
    end else if (plan.load_sequential) begin
      plan.address = fetch_address + 8'd1;
    end else if (run && plan_retire_run && is_array && raw_negative) begin
      plan.address = ir_pc + 8'd2;
    end else if (run_count && fast_zero) begin
      plan.address = array_target;
    end else if (run_count || run_size) begin
      plan.address = array_address + 8'd2;
    end else begin
      plan.address = fetch_address;
    end
    return plan;
  endfunction

  assign pass      = ~stall & ~early_fault;
  // Evaluate the plans in a process, since a continuous assignment is not sensitive to the signals that
  // the function reads, and an event-driven simulator would never update it
  always_comb begin
    plan_pass = plan_fetch(1'b1);
    plan_hold = plan_fetch(1'b0);
  end

  assign load_first      = pass ? plan_pass.load_first : plan_hold.load_first;
  assign load_body       = pass ? plan_pass.load_body : plan_hold.load_body;
  assign load_sequential = pass ? plan_pass.load_sequential : plan_hold.load_sequential;
  assign refetch         = pass ? plan_pass.refetch : plan_hold.refetch;

  // Program memory address: one instruction ahead of the decode register
  assign program_write      = schema_valid;
  assign program_write_data = schema_word;
  assign program_read       = ~schema_valid;
  assign program_address    = pass ? plan_pass.address : plan_hold.address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_address <= 8'd0;
    end else begin
      fetch_address <= program_address;
    end
  end

  assign body_capture = (phase == P_RUN) & ~ir_valid & body_pending;
  assign stack_clear  = block_start | fault_end;

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= P_LOAD0;
    end else if (schema_valid) begin
      phase <= schema_last ? P_LOAD0 : P_IDLE;
    end else if (phase == P_LOAD0) begin
      phase <= P_LOAD1;
    end else if (phase == P_LOAD1) begin
      phase <= P_IDLE;
    end else if (block_start) begin
      phase <= (header_count == 32'd0) ? P_ZERO : P_RUN;
    end else if (fault_end) begin
      phase <= P_SKIP;
    end else if (block_finish || zero_done) begin
      phase <= end_clean ? P_IDLE : P_SKIP;
    end else if (skip_done) begin
      phase <= P_IDLE;
    end else if (string_enter) begin
      phase <= P_STR;
    end else if (count_zero || array_late_zero || (chain_apply && chain_more)) begin
      phase <= P_CLOSE;
    end else if (array_negative || count_negative) begin
      phase <= P_SIZE;
    end else if (count_enter) begin
      phase <= P_COUNT;
    end else if (body_jump || load_first || load_sequential || refetch) begin
      phase <= P_RUN;
    end
  end

  // Decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid     <= 1'b0;
      body_pending <= 1'b0;
    end else if (phase == P_LOAD1) begin
      ir_valid <= 1'b1;
    end else if (load_first || load_body || load_sequential) begin
      ir_valid     <= 1'b1;
      body_pending <= 1'b0;
    end else if (refetch) begin
      ir_valid     <= 1'b0;
      body_pending <= body_jump;
    end else if (count_zero || array_late_zero) begin
      ir_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == P_LOAD1) begin
      first_word  <= program_read_data[27:0];
      first_flags <= decode_op(program_read_data[31:27]);
      ir_word     <= program_read_data[27:0];
      ir_flags    <= decode_op(program_read_data[31:27]);
      ir_pc       <= 8'd0;
    end else if (load_first) begin
      ir_word  <= first_word;
      ir_flags <= first_flags;
      ir_pc    <= 8'd0;
    end else if (load_body) begin
      ir_word  <= array_body[27:0];
      ir_flags <= decode_op(array_body[31:27]);
      ir_pc    <= array_address + 8'd1;
    end else if (load_sequential) begin
      ir_word  <= program_read_data[27:0];
      ir_flags <= decode_op(program_read_data[31:27]);
      ir_pc    <= fetch_address;
    end
  end

  // Fill mode of the next instruction
  always_comb begin
    if (load_first || block_start || body_jump) begin
      fill_next = 1'b0;
    end else if (stack_push) begin
      fill_next = push_child_fill;
    end else if (count_zero) begin
      fill_next = below_child_fill;
    end else if (chain_apply && (chain_popped || chain_more || chain_stop_union || chain_stop_array)) begin
      fill_next = chain_fill;
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= fill_next;
    end
  end

  // Closes carried into the close phase
  logic [5:0] array_end_closes;

  assign array_end_closes = {4'd0, array_close} + {2'd0, array_waiting} + {2'd0, count_remaining};

  always_ff @(posedge clk) begin
    if (count_zero) begin
      close_count  <= array_end_closes;
      close_target <= array_target;
    end else if (array_late_zero) begin
      close_count  <= {4'd0, close};
      close_target <= target;
    end else if (chain_apply && chain_more) begin
      close_count  <= chain_next_count;
      close_target <= next_pc;
    end
    if (count_enter) begin
      count_remaining <= chain_remaining;
    end
  end

  // A zero count that is not the single byte 0 is found late, so its end offset is appended in the close cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_append <= 1'b0;
    end else if (array_late_zero) begin
      close_append <= 1'b1;
    end else if (close_done || block_start) begin
      close_append <= 1'b0;
    end
  end

  // A field read over several cycles is undone as a whole when it fails
  always_ff @(posedge clk) begin
    if (string_enter || array_negative || count_negative) begin
      field_start <= position;
    end
  end

  // String data left, and the size of the next chunk kept ready in a register
  logic [31:0] left_after;
  logic [4:0]  chunk_after;
  logic [4:0]  chunk_first;

  assign left_after  = string_left - {27'd0, chunk_bytes};
  assign chunk_after = (left_after[31:4] != 28'd0) ? 5'd16 : {1'b0, left_after[3:0]};
  assign chunk_first = (control_huge || (control_length[31:4] != 28'd0)) ? 5'd16 : {1'b0, control_length[3:0]};

  always_ff @(posedge clk) begin
    if (string_enter) begin
      string_left   <= control_length;
      string_length <= control_length;
      string_huge   <= control_huge;
      string_first  <= 1'b1;
      string_chunk  <= chunk_first;
    end else if (run_string && retire_string) begin
      string_left   <= left_after;
      string_first  <= 1'b0;
      string_chunk  <= string_huge ? 5'd16 : chunk_after;
    end
  end

  // The record count takes the previous cycle's record end, so that no late signal runs into its carry chain
  logic [31:0] records_before_last;
  logic [31:0] records_before_previous;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      record_pending <= 1'b0;
    end else begin
      record_pending <= record_end;
    end
  end

  // Position and bytes left: the low five bits stay exact, selected from one candidate for each possible byte count
  // of the cycle; the carry or borrow into the high part is applied in the next cycle from a register. The exact
  // value is then a choice between the high part and its registered neighbour, with no adder after a late signal.
  logic [4:0]  position_low;
  logic [26:0] position_high;
  logic [26:0] position_high_next;
  logic        position_carry_pending;
  logic [4:0]  remaining_low;
  logic [26:0] remaining_high;
  logic [26:0] remaining_high_less;
  logic        remaining_borrow_pending;
  logic [4:0]  position_low_moved;
  logic        position_carry;
  logic [4:0]  remaining_low_moved;
  logic        remaining_borrow;

  always_comb begin
    position_low_moved  = 5'd0;
    position_carry      = 1'b0;
    remaining_low_moved = 5'd0;
    remaining_borrow    = 1'b0;
    for (int q = 0; q < 17; q++) begin
      logic [5:0] up;
      logic [5:0] down;
      up   = {1'b0, position_low} + 6'(q);
      down = {1'b0, remaining_low} - 6'(q);
      if (consumed_hot[q]) begin
        position_low_moved  = position_low_moved | up[4:0];
        position_carry      = position_carry | up[5];
        remaining_low_moved = remaining_low_moved | down[4:0];
        remaining_borrow    = remaining_borrow | down[5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      records_before_last      <= header_count - 32'd1;
      records_before_previous  <= header_count - 32'd2;
      records_done             <= 32'd0;
      position_low             <= 5'd0;
      position_high            <= 27'd0;
      position_high_next       <= 27'd1;
      position_carry_pending   <= 1'b0;
      remaining_low            <= header_size[4:0];
      remaining_high           <= header_size[31:5];
      remaining_high_less      <= header_size_less;
      remaining_borrow_pending <= 1'b0;
      block_number             <= header_block;
    end else begin
      records_done             <= records_done + {31'd0, record_pending};
      position_high            <= position_carry_pending ? position_high_next : position_high;
      position_high_next       <= position_carry_pending ? position_high_next + 27'd1 : position_high_next;
      remaining_high           <= remaining_borrow_pending ? remaining_high_less : remaining_high;
      remaining_high_less      <= remaining_borrow_pending ? remaining_high_less - 27'd1 : remaining_high_less;
      position_carry_pending   <= retire & position_carry;
      remaining_borrow_pending <= retire & remaining_borrow;
      if (retire) begin
        position_low  <= position_low_moved;
        remaining_low <= remaining_low_moved;
      end
    end
  end

  assign position  = {position_carry_pending ? position_high_next : position_high, position_low};
  assign remaining = {remaining_borrow_pending ? remaining_high_less : remaining_high, remaining_low};

  assign last_record = record_pending ? (records_done == records_before_previous) : (records_done == records_before_last);

  // Program load status, low from the first schema beat to the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_done <= 1'b0;
    end else if (schema_valid) begin
      reload_done <= schema_last;
    end
  end

  assign busy = (phase != P_IDLE);

endmodule
