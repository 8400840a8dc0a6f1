// Transform engine of a slice

module mig_transform (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cmd_valid,
  input  wire [2:0]   cmd_op,
  input  wire [6:0]   cmd_scale,
  output wire         cmd_done,
  output wire         busy,
  input  wire         load_valid,
  input  wire         load_bank,
  input  wire [8:0]   load_addr,
  input  wire [63:0]  load_data,
  output wire         bank_array,
  output wire [1:0]   bank_valid,
  output wire [1:0]   bank_write,
  output wire [17:0]  bank_addr,
  output wire [127:0] bank_wdata,
  input  wire [127:0] bank_rdata,
  input  wire         mult_lend,
  input  wire [33:0]  mult_value,
  input  wire [7:0]   mult_phase,
  output wire [31:0]  mult_product
);

  // cycles from mult_value and mult_phase to mult_product
  localparam MULT_LATENCY = 3;

  localparam [2:0] OP_ABORT = 3'd0;
  localparam [2:0] OP_LOAD_TT = 3'd1;
  localparam [2:0] OP_ELEM = 3'd3;
  localparam [2:0] OP_KZ_INV = 3'd5;
  localparam [2:0] OP_X_INV = 3'd6;

  localparam [1:0] TYPE_TIME = 2'd0;
  localparam [1:0] TYPE_ELEM = 2'd1;
  localparam [1:0] TYPE_KZ = 2'd2;
  localparam [1:0] TYPE_X = 2'd3;

  localparam [1:0] KIND_IDLE = 2'd0;
  localparam [1:0] KIND_LOAD = 2'd1;
  localparam [1:0] KIND_XFORM = 2'd2;

  localparam [1:0] MODE_MUL15 = 2'b00;
  localparam [1:0] MODE_MUL16 = 2'b01;
  localparam [1:0] MODE_SPLIT = 2'b10;

  localparam [2:0] STAGE_SPLIT = 3'd7;

  // Index functions

  function automatic [5:0] rev6;
    input [5:0] value;
    begin
      rev6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
    end
  endfunction

  // logical index of pair `pair` in a stage, a zero put in at the span bit
  function automatic [5:0] insert_zero;
    input [4:0] pair;
    input [2:0] stage;
    begin
      case (stage)
        3'd0: insert_zero = {1'b0, pair};
        3'd1: insert_zero = {pair[4], 1'b0, pair[3:0]};
        3'd2: insert_zero = {pair[4:3], 1'b0, pair[2:0]};
        3'd3: insert_zero = {pair[4:2], 1'b0, pair[1:0]};
        3'd4: insert_zero = {pair[4:1], 1'b0, pair[0]};
        default: insert_zero = {pair, 1'b0};
      endcase
    end
  endfunction

  // pair index of the first or second pair of a group
  function automatic [4:0] pair_index;
    input [1:0] kind_type;
    input [2:0] stage;
    input [4:0] group;
    input       second;
    begin
      if (kind_type == TYPE_X && stage >= 3'd2)
        pair_index = {group[3], second, group[2:0]};
      else
        pair_index = {group[3:0], second};
    end
  endfunction

  // local word q of logical index `index` in line or column `line`
  function automatic [9:0] word_of;
    input [1:0] kind_type;
    input [3:0] line;
    input [5:0] index;
    reg   [5:0] element;
    begin
      element = (kind_type == TYPE_X) ? rev6(index) : index;
      if (kind_type == TYPE_TIME || kind_type == TYPE_KZ)
        word_of = {line, index};
      else
        word_of = {element[5:2], line, element[1:0]};
    end
  endfunction

  // split groups as {first pair, second pair} of words
  function automatic [23:0] split_words;
    input [4:0] group;
    begin
      case (group)
        5'd0: split_words = {6'd6, 6'd5, 6'd4, 6'd7};
        5'd1: split_words = {6'd2, 6'd3, 6'd12, 6'd11};
        5'd2: split_words = {6'd10, 6'd13, 6'd14, 6'd9};
        5'd3: split_words = {6'd8, 6'd15, 6'd24, 6'd23};
        5'd4: split_words = {6'd22, 6'd25, 6'd26, 6'd21};
        5'd5: split_words = {6'd20, 6'd27, 6'd28, 6'd19};
        5'd6: split_words = {6'd18, 6'd29, 6'd30, 6'd17};
        5'd7: split_words = {6'd16, 6'd31, 6'd48, 6'd47};
        5'd8: split_words = {6'd46, 6'd49, 6'd50, 6'd45};
        5'd9: split_words = {6'd44, 6'd51, 6'd52, 6'd43};
        5'd10: split_words = {6'd42, 6'd53, 6'd54, 6'd41};
        5'd11: split_words = {6'd40, 6'd55, 6'd56, 6'd39};
        5'd12: split_words = {6'd38, 6'd57, 6'd58, 6'd37};
        5'd13: split_words = {6'd36, 6'd59, 6'd60, 6'd35};
        5'd14: split_words = {6'd34, 6'd61, 6'd62, 6'd33};
        5'd15: split_words = {6'd32, 6'd63, 6'd1, 6'd0};
        default: split_words = 24'd0;
      endcase
    end
  endfunction

  // Command state

  reg        running;
  reg        done_pulse;
  reg        aborting;
  reg [1:0]  command_type;
  reg [6:0]  scale_mask;
  reg        array_select;
  reg [1:0]  phase;

  reg [1:0]  start_type;

  always @(*) begin
    case (cmd_op)
      OP_ELEM: start_type = TYPE_ELEM;
      OP_KZ_INV: start_type = TYPE_KZ;
      OP_X_INV: start_type = TYPE_X;
      default: start_type = TYPE_TIME;
    endcase
  end

  wire cmd_start = cmd_valid && !running && (cmd_op == OP_LOAD_TT || cmd_op == OP_ELEM || cmd_op == OP_KZ_INV || cmd_op == OP_X_INV);
  wire cmd_abort = cmd_valid && (cmd_op == OP_ABORT);
  wire stopping = aborting || (running && cmd_abort);

  // the cycle after the start is cycle 3 of the group before the first
  wire [1:0] active_type = command_type;
  wire       boundary = running && (phase == 2'd3);

  // Load buffer of three pairs

  reg [8:0]  entry_addr [0:2];
  reg [63:0] entry_low [0:2];
  reg [63:0] entry_high [0:2];
  reg [1:0]  head;
  reg [1:0]  tail;
  reg [2:0]  pairs;
  reg        half;
  reg [9:0]  landed;
  reg        second_pop;

  wire       load_take = load_valid && running && (command_type == TYPE_TIME) && !stopping;
  wire       load_complete = load_take && half;
  wire [2:0] pairs_ready = pairs + {2'd0, load_complete};

  // a pair completing in the boundary cycle is written from the input
  wire        head_bypass = (pairs == 3'd0);
  // The head counts 0, 1, 2 and wraps (the assertion below holds it there). The
  // read is bounded, so that a head of 3 reads entry 2 in simulation and in the
  // netlist alike rather than x in one and any value in the other.
  reg [63:0] entry_low_head;
  reg [63:0] entry_high_head;
  reg [8:0]  entry_addr_head;
  always @* begin
    case (head)
      2'd0:    begin entry_low_head = entry_low[0]; entry_high_head = entry_high[0]; entry_addr_head = entry_addr[0]; end
      2'd1:    begin entry_low_head = entry_low[1]; entry_high_head = entry_high[1]; entry_addr_head = entry_addr[1]; end
      default: begin entry_low_head = entry_low[2]; entry_high_head = entry_high[2]; entry_addr_head = entry_addr[2]; end
    endcase
  end
  wire [63:0] head_low = (head_bypass && !load_bank) ? load_data : entry_low_head;
  wire [63:0] head_high = (head_bypass && load_bank) ? load_data : entry_high_head;
  wire [8:0]  head_addr = entry_addr_head;

  // Group decision

  reg [3:0] line;
  reg [2:0] stage;
  reg [4:0] group;
  reg       finished;

  wire xform_ready = !finished && !stopping && ((active_type != TYPE_TIME) || ({1'b0, line} < landed[9:5]));
  wire load_group = boundary && (active_type == TYPE_TIME) && !stopping && ((pairs_ready >= 3'd2) || ((pairs_ready == 3'd1) && !xform_ready));
  wire xform_issue = boundary && !load_group && xform_ready;
  wire pop_first = load_group;
  wire pop_second = running && (phase == 2'd0) && second_pop && !stopping;
  wire pop = pop_first || pop_second;

  wire last_group = (stage == STAGE_SPLIT) ? (group == 5'd16) : (group == 5'd15);
  reg  [2:0] last_stage;

  always @(*) begin
    case (active_type)
      TYPE_TIME: last_stage = STAGE_SPLIT;
      TYPE_KZ: last_stage = 3'd6;
      default: last_stage = 3'd5;
    endcase
  end

  // Words of the group to issue

  reg [23:0] issue_index;
  reg [3:0] issue_role_valid;
  reg [39:0] issue_word;
  reg [3:0] issue_bank;
  reg [3:0] issue_second;
  reg [7:0] issue_role_slot;
  reg [35:0] issue_slot_addr;
  reg [3:0] issue_slot_valid;
  reg [5:0] issue_first_base;
  reg [5:0] issue_second_base;
  reg [5:0] issue_span;
  reg [23:0] issue_split;
  integer k;
  integer slot;

  always @(*) begin
    issue_first_base = insert_zero(pair_index(active_type, stage, group, 1'b0), stage);
    issue_second_base = insert_zero(pair_index(active_type, stage, group, 1'b1), stage);
    issue_span = 6'd32 >> stage;
    issue_split = split_words(group);

    // logical indexes in the order first low, first high, second low, second high
    if (stage == STAGE_SPLIT) begin
      issue_index = {issue_split[5:0], issue_split[11:6], issue_split[17:12], issue_split[23:18]};
    end else if (stage == 3'd6) begin
      issue_index = {group[3:0], 2'd3, group[3:0], 2'd2, group[3:0], 2'd1, group[3:0], 2'd0};
    end else begin
      issue_index = {issue_second_base | issue_span, issue_second_base, issue_first_base | issue_span, issue_first_base};
    end

    if (stage == STAGE_SPLIT && group == 5'd16)
      issue_role_valid = 4'b0001;
    else if (stage == STAGE_SPLIT && group == 5'd15)
      issue_role_valid = 4'b0111;
    else
      issue_role_valid = 4'b1111;

    for (k = 0; k < 4; k = k + 1) begin
      issue_word[10 * k +: 10] = word_of(active_type, line, issue_index[6 * k +: 6]);
      issue_bank[k] = issue_word[10 * k] ^ issue_word[10 * k + 1] ^ issue_word[10 * k + 2];
    end

    // a word goes to cycle 1 when an earlier word of the group sits in its bank
    issue_second[0] = 1'b0;
    issue_second[1] = issue_role_valid[0] && (issue_bank[1] == issue_bank[0]);
    issue_second[2] = (issue_role_valid[0] && (issue_bank[2] == issue_bank[0])) || (issue_role_valid[1] && (issue_bank[2] == issue_bank[1]));
    issue_second[3] = (issue_role_valid[0] && (issue_bank[3] == issue_bank[0])) || (issue_role_valid[1] && (issue_bank[3] == issue_bank[1])) || (issue_role_valid[2] && (issue_bank[3] == issue_bank[2]));

    issue_slot_addr = 36'd0;
    issue_slot_valid = 4'd0;
    for (k = 0; k < 4; k = k + 1) begin
      issue_role_slot[2 * k +: 2] = {issue_second[k], issue_bank[k]};
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (issue_role_valid[k] && ({issue_second[k], issue_bank[k]} == slot)) begin
          issue_slot_addr[9 * slot +: 9] = issue_word[10 * k + 1 +: 9];
          issue_slot_valid[slot] = 1'b1;
        end
      end
    end
  end

  // Groups in flight: 0 reads, 1 runs its butterflies, 2 collects, 3 writes back

  reg [1:0]  kind0;
  reg [1:0]  kind1;
  reg [1:0]  kind2;
  reg [1:0]  kind3;
  reg [2:0]  stage0;
  reg [2:0]  stage1;
  reg [4:0]  group0;
  reg [4:0]  group1;
  reg [7:0]  role_slot0;
  reg [7:0]  role_slot1;
  reg [35:0] slot_addr0;
  reg [35:0] slot_addr1;
  reg [35:0] slot_addr2;
  reg [35:0] slot_addr3;
  reg [3:0]  slot_valid0;
  reg [3:0]  slot_valid1;
  reg [3:0]  slot_valid2;
  reg [3:0]  slot_valid3;

  wire [1:0] issue_kind = load_group ? KIND_LOAD : (xform_issue ? KIND_XFORM : KIND_IDLE);

  wire drained = (kind0 != KIND_XFORM) && (kind1 != KIND_XFORM) && (kind2 != KIND_XFORM);
  wire finish = running && boundary && (finished || stopping) && (issue_kind == KIND_IDLE) && drained;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind0 <= KIND_IDLE;
      kind1 <= KIND_IDLE;
      kind2 <= KIND_IDLE;
      kind3 <= KIND_IDLE;
    end else if (boundary) begin
      kind0 <= issue_kind;
      kind1 <= kind0;
      kind2 <= kind1;
      kind3 <= kind2;
    end
  end

  always @(posedge clk) begin
    if (boundary) begin
      stage0 <= stage;
      stage1 <= stage0;
      group0 <= group;
      group1 <= group0;
      role_slot0 <= issue_role_slot;
      role_slot1 <= role_slot0;
      slot_addr0 <= issue_slot_addr;
      slot_addr1 <= slot_addr0;
      slot_addr2 <= slot_addr1;
      slot_addr3 <= slot_addr2;
      slot_valid0 <= issue_slot_valid;
      slot_valid1 <= slot_valid0;
      slot_valid2 <= slot_valid1;
      slot_valid3 <= slot_valid2;
    end
  end

  // Command, sequence and load control

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done_pulse <= 1'b0;
      aborting <= 1'b0;
      command_type <= TYPE_TIME;
      scale_mask <= 7'd0;
      array_select <= 1'b0;
      phase <= 2'd3;
      line <= 4'd0;
      stage <= 3'd0;
      group <= 5'd0;
      finished <= 1'b0;
      head <= 2'd0;
      tail <= 2'd0;
      pairs <= 3'd0;
      half <= 1'b0;
      landed <= 10'd0;
      second_pop <= 1'b0;
    end else begin
      done_pulse <= finish || (cmd_abort && !running);

      // start and stop
      if (cmd_start) begin
        running <= 1'b1;
        command_type <= start_type;
        scale_mask <= cmd_scale;
        array_select <= (start_type == TYPE_KZ) || (start_type == TYPE_X);
      end else if (finish) begin
        running <= 1'b0;
      end

      if (finish)
        aborting <= 1'b0;
      else if (running && cmd_abort)
        aborting <= 1'b1;

      if (cmd_start)
        phase <= 2'd3;
      else if (finish)
        phase <= 2'd3;
      else if (running)
        phase <= phase + 2'd1;

      // step through groups, stages and lines
      if (finish) begin
        line <= 4'd0;
        stage <= 3'd0;
        group <= 5'd0;
        finished <= 1'b0;
      end else if (xform_issue) begin
        if (!last_group) begin
          group <= group + 5'd1;
        end else begin
          group <= 5'd0;
          if (stage != last_stage) begin
            stage <= stage + 3'd1;
          end else begin
            stage <= 3'd0;
            line <= line + 4'd1;
            if (line == 4'd15)
              finished <= 1'b1;
          end
        end
      end

      // load buffer pointers and landed pairs
      if (stopping || finish) begin
        head <= 2'd0;
        tail <= 2'd0;
        pairs <= 3'd0;
        half <= 1'b0;
        second_pop <= 1'b0;
      end else begin
        if (load_take)
          half <= !half;
        if (load_complete)
          tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
        if (pop)
          head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        pairs <= pairs_ready - {2'd0, pop};
        if (boundary)
          second_pop <= load_group && (pairs_ready >= 3'd2);
        else if (phase == 2'd0)
          second_pop <= 1'b0;
      end

      if (finish)
        landed <= 10'd0;
      else if (pop)
        landed <= landed + 10'd1;
    end
  end

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // a beat every three cycles needs three entries at most
  always @(posedge clk) begin
    if (checks_on && rst_n && load_take && !half)
      assert (pairs_ready - {2'd0, pop} < 3'd3);
  end

  // the load buffer's pointers stay within its three entries
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (head != 2'd3);
      assert (tail != 2'd3);
    end
  end

  always @(posedge clk) begin
    if (load_take) begin
      if (!half)
        entry_addr[tail] <= load_addr;
      if (load_bank)
        entry_high[tail] <= load_data;
      else
        entry_low[tail] <= load_data;
    end
  end

  // Read data of the group in flight 1

  reg [127:0] capture0;
  reg [127:0] capture1;

  always @(posedge clk) begin
    if (running && phase == 2'd3)
      capture0 <= bank_rdata;
    if (running && phase == 2'd0)
      capture1 <= bank_rdata;
  end

  // cycle 1 words are still on the read-data registers in cycle 0
  wire [127:0] late_words = (phase == 2'd0) ? bank_rdata : capture1;
  wire [255:0] group_words = {late_words, capture0};

  // Butterfly of the group in flight 1, one per cycle

  reg [1:0] op_role_a;
  reg [1:0] op_role_b;
  reg       op_half_a;
  reg       op_half_b;
  reg       op_write_b;
  reg       op_exists;
  reg [7:0] op_index;
  reg [5:0] op_base;
  reg [5:0] op_span_mask;
  reg [7:0] op_low_index;
  reg [23:0] op_split;
  reg [5:0] op_rate_first;
  reg [5:0] op_rate_second;

  always @(*) begin
    op_base = insert_zero(pair_index(command_type, stage1, group1, phase[1]), stage1);
    op_span_mask = (6'd32 >> stage1) - 6'd1;
    op_low_index = {2'b00, op_base & op_span_mask} << (stage1 + 3'd2);
    op_split = split_words(group1);
    op_rate_first = rev6(op_split[23:18]);
    op_rate_second = rev6(op_split[11:6]);

    op_role_a = {phase[1], 1'b0};
    op_role_b = {phase[1], 1'b1};
    op_half_a = phase[0];
    op_half_b = phase[0];
    op_write_b = 1'b1;
    op_exists = 1'b1;
    op_index = 8'd0;

    if (stage1 == STAGE_SPLIT) begin
      // k = r on (wa low, wb high), then k = 64 - r on (wb low, wa high)
      op_role_a = {phase[1], phase[0]};
      op_role_b = {phase[1], !phase[0]};
      op_half_a = 1'b0;
      op_half_b = 1'b1;
      case (phase)
        2'd0: op_index = {2'b00, op_rate_first};
        2'd1: op_index = 8'd64 - {2'b00, op_rate_first};
        2'd2: op_index = {2'b00, op_rate_second};
        default: op_index = 8'd64 - {2'b00, op_rate_second};
      endcase
      // word 1 takes k = 32 on its own low and high values
      if (group1 == 5'd15 && phase == 2'd2) begin
        op_role_b = 2'd2;
        op_index = 8'd32;
      end
      if (group1 == 5'd15 && phase == 2'd3)
        op_exists = 1'b0;
      // word 0 takes k = 0 on its low value and k = 64 on its high value
      if (group1 == 5'd16) begin
        op_role_a = 2'd0;
        op_role_b = 2'd0;
        op_half_a = phase[0];
        op_half_b = phase[0];
        op_write_b = 1'b0;
        op_index = phase[0] ? 8'd64 : 8'd0;
        op_exists = !phase[1];
      end
    end else if (stage1 == 3'd6) begin
      op_role_a = phase;
      op_role_b = phase;
      op_half_a = 1'b0;
      op_half_b = 1'b1;
    end else begin
      op_index = op_low_index;
      if ((command_type == TYPE_TIME || command_type == TYPE_KZ) && phase[0])
        op_index = op_low_index | (8'd1 << (stage1 + 3'd1));
    end
  end

  wire [2:0] op_slot_a = {role_slot1[2 * op_role_a +: 2], op_half_a};
  wire [2:0] op_slot_b = {role_slot1[2 * op_role_b +: 2], op_half_b};
  wire       op_valid = running && (kind1 == KIND_XFORM) && op_exists;

  // Stage 7 is the split, which reads no scale bit; the mask is widened with a zero
  // so that every value of stage1 reads a defined bit.
  wire [7:0] scale_bits = {1'b0, scale_mask};
  wire [1:0] op_mode_next = (stage1 == STAGE_SPLIT) ? MODE_SPLIT :
                            ((command_type == TYPE_KZ || command_type == TYPE_X) && !scale_bits[stage1]) ? MODE_MUL15 : MODE_MUL16;

  reg [31:0] operand_a;
  reg [31:0] operand_b;
  reg [7:0]  operand_index;
  reg [1:0]  operand_mode;
  reg        operand_conjugate;
  reg [7:0]  operand_tag;

  always @(posedge clk) begin
    operand_a <= group_words[32 * op_slot_a +: 32];
    operand_b <= group_words[32 * op_slot_b +: 32];
    operand_index <= op_index;
    operand_mode <= op_mode_next;
    operand_conjugate <= (command_type == TYPE_KZ) || (command_type == TYPE_X);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_tag <= 8'd0;
    else
      operand_tag <= {op_valid, op_slot_a, op_slot_b, op_write_b};
  end

  wire [31:0] result_first;
  wire [31:0] result_second;
  wire [7:0]  result_tag;

  mig_butterfly #(
    .TAG_WIDTH (8)
  ) u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .lend       (mult_lend),
    .lend_value (mult_value),
    .lend_phase (mult_phase),
    .mode       (operand_mode),
    .conjugate  (operand_conjugate),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .twiddle    (operand_index),
    .tag_in     (operand_tag),
    .first      (result_first),
    .second     (result_second),
    .tag_out    (result_tag)
  );

  assign mult_product = result_second;

  // Results of the group in flight 2

  // Delay the results by one cycle, so that the last one lands before
  // cycle 1 of the write-back group and the next group's first one after it.
  reg [31:0] delayed_first;
  reg [31:0] delayed_second;
  reg [7:0]  delayed_tag;

  always @(posedge clk) begin
    delayed_first <= result_first;
    delayed_second <= result_second;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delayed_tag <= 8'd0;
    else
      delayed_tag <= result_tag;
  end

  wire       result_valid = delayed_tag[7];
  wire [2:0] result_slot_a = delayed_tag[6:4];
  wire [2:0] result_slot_b = delayed_tag[3:1];
  wire       result_write_b = delayed_tag[0];

  reg [255:0] collected;
  integer v;

  always @(posedge clk) begin
    for (v = 0; v < 8; v = v + 1) begin
      if (result_valid && result_slot_a == v)
        collected[32 * v +: 32] <= delayed_first;
      else if (result_valid && result_write_b && result_slot_b == v)
        collected[32 * v +: 32] <= delayed_second;
    end
  end

  // Bank requests, all from registers

  reg [1:0]   request_valid;
  reg [1:0]   request_write;
  reg [17:0]  request_addr;
  reg [127:0] request_data;
  reg [127:0] late_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 2'b00;
      request_write <= 2'b00;
    end else if (boundary && load_group) begin
      request_valid <= 2'b11;
      request_write <= 2'b11;
    end else if (boundary && xform_issue) begin
      request_valid <= issue_slot_valid[1:0];
      request_write <= 2'b00;
    end else if (running && phase == 2'd0 && kind0 == KIND_XFORM) begin
      request_valid <= slot_valid0[3:2];
      request_write <= 2'b00;
    end else if (pop_second) begin
      request_valid <= 2'b11;
      request_write <= 2'b11;
    end else if (running && phase == 2'd1 && kind3 == KIND_XFORM) begin
      request_valid <= slot_valid3[1:0];
      request_write <= slot_valid3[1:0];
    end else if (running && phase == 2'd2 && kind3 == KIND_XFORM) begin
      request_valid <= slot_valid3[3:2];
      request_write <= slot_valid3[3:2];
    end else begin
      request_valid <= 2'b00;
      request_write <= 2'b00;
    end
  end

  always @(posedge clk) begin
    if (load_group || pop_second) begin
      request_addr <= {head_addr, head_addr};
      request_data <= {head_high, head_low};
    end else if (boundary) begin
      request_addr <= issue_slot_addr[17:0];
    end else if (phase == 2'd0) begin
      request_addr <= slot_addr0[35:18];
    end else if (phase == 2'd1) begin
      request_addr <= slot_addr3[17:0];
      request_data <= collected[127:0];
    end else if (phase == 2'd2) begin
      request_addr <= slot_addr3[35:18];
      request_data <= late_data;
    end
  end

  // hold the cycle 1 words while the next group's results come in
  always @(posedge clk) begin
    if (phase == 2'd1)
      late_data <= collected[255:128];
  end

  assign bank_array = array_select;
  assign bank_valid = request_valid;
  assign bank_write = request_write;
  assign bank_addr = request_addr;
  assign bank_wdata = request_data;

  assign cmd_done = done_pulse;
  assign busy = running || done_pulse;

endmodule
