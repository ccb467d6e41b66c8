// Reference model of the barrier rules, one record per group
package brs_ref_model;

  localparam int MAX_GROUPS = 2048;
  localparam int ENGINES = 4;

  // Status results
  localparam logic [1:0] ACK = 2'd0;
  localparam logic [1:0] DUPLICATE = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;
  localparam logic [1:0] NON_MEMBER = 2'd3;

  // Register numbers, haddr[3:2]
  localparam int MASK_LO = 0;
  localparam int MASK_HI = 1;
  localparam int STATE = 2;
  localparam int STATUS = 3;

  typedef struct packed {
    logic [63:0] mask;
    logic mask_known;
    logic [15:0] epoch;
    logic enabled;
    logic retry_flag;
    logic non_member_flag;
    logic [63:0] current_slot;
    logic [63:0] next_slot;
  } group_state_t;

  typedef struct packed {
    logic [10:0] group;
    logic [15:0] epoch;
    logic [63:0] mask;
    logic second;
  } completion_t;

  typedef struct packed {
    logic [1:0] result;
    logic completed;
    logic parked;
    logic known;
    logic has_event;
    logic writes_bitmap;
    logic writes_state;
    completion_t event_entry;
  } outcome_t;

  typedef struct packed {
    group_state_t state;
    outcome_t outcome;
  } step_t;

  // Flit fields
  function automatic logic [10:0] flit_group(logic [63:0] flit);
    return flit[10:0];
  endfunction

  function automatic logic [15:0] flit_epoch(logic [63:0] flit);
    return flit[31:16];
  endfunction

  function automatic logic [5:0] flit_port(logic [63:0] flit);
    return flit[37:32];
  endfunction

  function automatic logic [11:0] flit_tag(logic [63:0] flit);
    return flit[63:52];
  endfunction

  function automatic logic flit_reserved(logic [63:0] flit);
    return (|flit[15:11]) | (|flit[51:38]);
  endfunction

  function automatic logic [63:0] make_flit(int group, int epoch, int port, int tag);
    logic [63:0] flit;
    flit = '0;
    flit[10:0] = group[10:0];
    flit[31:16] = epoch[15:0];
    flit[37:32] = port[5:0];
    flit[63:52] = tag[11:0];
    return flit;
  endfunction

  // Release message of one engine for one completed epoch
  function automatic logic [31:0] release_message(logic [10:0] group, logic [15:0] epoch, logic [63:0] mask, int engine);
    logic [31:0] message;
    message[15:0] = mask[16*engine +: 16];
    message[20:16] = epoch[4:0];
    message[31:21] = group;
    return message;
  endfunction

  // One arrival against one group, by the ordered rules
  function automatic step_t arrive(group_state_t previous, logic [63:0] flit, int groups);
    step_t step;
    logic [15:0] distance;
    logic [63:0] port_bit;
    logic [63:0] merged;
    step.state = previous;
    step.outcome = '0;
    step.outcome.known = 1'b1;
    distance = flit_epoch(flit) - previous.epoch;
    port_bit = 64'd1 << flit_port(flit);

    if (flit_reserved(flit) || int'(flit_group(flit)) >= groups) begin
      step.outcome.result = NON_MEMBER;
      return step;
    end

    if (!previous.enabled) begin
      step.outcome.result = NON_MEMBER;
      return step;
    end

    if (!previous.mask_known) begin
      step.outcome.known = 1'b0;
      return step;
    end

    if ((previous.mask & port_bit) == 64'd0) begin
      step.outcome.result = NON_MEMBER;
      step.outcome.writes_state = 1'b1;
      step.state.non_member_flag = 1'b1;
      return step;
    end

    if (distance == 16'd0) begin
      if ((previous.current_slot & port_bit) != 64'd0) begin
        step.outcome.result = DUPLICATE;
        return step;
      end
      step.outcome.result = ACK;
      step.outcome.writes_bitmap = 1'b1;
      merged = previous.current_slot | port_bit;
      if (merged != previous.mask) begin
        step.state.current_slot = merged;
        return step;
      end

      // Completion, and a second one when the parked slot is already full
      step.outcome.completed = 1'b1;
      step.outcome.writes_state = 1'b1;
      step.outcome.has_event = 1'b1;
      step.outcome.event_entry.group = flit_group(flit);
      step.outcome.event_entry.epoch = previous.epoch;
      step.outcome.event_entry.mask = previous.mask;
      step.state.epoch = previous.epoch + 16'd1;
      step.state.current_slot = previous.next_slot;
      step.state.next_slot = 64'd0;
      if (previous.next_slot == previous.mask) begin
        step.outcome.event_entry.second = 1'b1;
        step.state.epoch = previous.epoch + 16'd2;
        step.state.current_slot = 64'd0;
      end
      return step;
    end

    if (distance == 16'd1) begin
      if ((previous.next_slot & port_bit) != 64'd0) begin
        step.outcome.result = DUPLICATE;
        return step;
      end
      step.outcome.result = ACK;
      step.outcome.parked = 1'b1;
      step.outcome.writes_bitmap = 1'b1;
      step.state.next_slot = previous.next_slot | port_bit;
      return step;
    end

    if (distance < 16'h8000) begin
      step.outcome.result = RETRY;
      step.outcome.writes_state = 1'b1;
      step.state.retry_flag = 1'b1;
      return step;
    end

    step.outcome.result = DUPLICATE;
    return step;
  endfunction

  // Register writes that take a bank turn
  function automatic group_state_t write_mask(group_state_t previous, logic [63:0] mask, logic mask_known);
    group_state_t after;
    after = previous;
    after.mask = mask;
    after.mask_known = mask_known;
    after.epoch = 16'd0;
    after.enabled = 1'b1;
    after.retry_flag = 1'b0;
    after.non_member_flag = 1'b0;
    after.current_slot = 64'd0;
    after.next_slot = 64'd0;
    return after;
  endfunction

  function automatic group_state_t write_state(group_state_t previous, logic [31:0] data);
    group_state_t after;
    after = previous;
    after.epoch = data[15:0];
    after.enabled = data[16];
    after.retry_flag = data[17];
    after.non_member_flag = data[18];
    after.current_slot = 64'd0;
    after.next_slot = 64'd0;
    return after;
  endfunction

  function automatic logic [31:0] state_word(group_state_t state);
    return {13'd0, state.non_member_flag, state.retry_flag, state.enabled, state.epoch};
  endfunction

  class barrier_model;
    int banks;
    int groups;
    group_state_t group_state[MAX_GROUPS];
    logic [31:0] staged_low;
    logic staged_known;

    function new(int bank_count);
      banks = bank_count;
      groups = 256 * bank_count;
      staged_low = '0;
      staged_known = 1'b0;
      for (int group = 0; group < MAX_GROUPS; group++) begin
        group_state[group] = '0;
      end
    endfunction

    function int bank_of(int group);
      return group % banks;
    endfunction

    function int index_of(int group);
      return group / banks;
    endfunction

    // Core reset and clear sweep: every mask is kept, the staged half is zero
    function void clear();
      for (int group = 0; group < MAX_GROUPS; group++) begin
        group_state[group].epoch = 16'd0;
        group_state[group].enabled = 1'b0;
        group_state[group].retry_flag = 1'b0;
        group_state[group].non_member_flag = 1'b0;
        group_state[group].current_slot = 64'd0;
        group_state[group].next_slot = 64'd0;
      end
      staged_low = 32'd0;
      staged_known = 1'b1;
    endfunction

    function outcome_t apply_arrival(logic [63:0] flit);
      step_t step;
      int group;
      group = int'(flit_group(flit));
      step = arrive(group_state[group], flit, groups);
      if (step.outcome.known) begin
        group_state[group] = step.state;
      end
      return step.outcome;
    endfunction

    function outcome_t preview_arrival(logic [63:0] flit);
      step_t step;
      step = arrive(group_state[int'(flit_group(flit))], flit, groups);
      return step.outcome;
    endfunction

    // State a register_number write leaves behind; MASK_LO only stages
    function group_state_t written(int group, int register_number, logic [31:0] data);
      case (register_number)
        MASK_HI: return write_mask(group_state[group], {data, staged_low}, staged_known);
        STATE: return write_state(group_state[group], data);
        default: return group_state[group];
      endcase
    endfunction

    function void stage_low(logic [31:0] data);
      staged_low = data;
      staged_known = 1'b1;
    endfunction

    function logic [31:0] read_register(int group, int register_number);
      case (register_number)
        MASK_LO: return group_state[group].mask[31:0];
        MASK_HI: return group_state[group].mask[63:32];
        STATE: return state_word(group_state[group]);
        default: return 32'd0;
      endcase
    endfunction

    function logic read_known(int group, int register_number);
      if (register_number == STATE) begin
        return 1'b1;
      end
      return group_state[group].mask_known;
    endfunction
  endclass

endpackage
