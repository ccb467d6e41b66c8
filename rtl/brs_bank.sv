// One bank of 256 barrier groups held in three single-port macros. A request
// reads all three at its read edge, the outputs are registered, and one
// compute cycle classifies the arrival, merges its bit and compares both slots
// with the mask. The result register is written back at the first edge from
// read + 3 on that carries no read. A request that reads two or three cycles
// after the previous one to the same index loads that result register into
// its macro output registers instead of the stale macro data.
module brs_bank (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Request register in the crossbar
  input  logic request_valid,
  input  logic [3:0] request_lane,
  input  logic request_config,
  input  logic [2:0] request_operation,
  input  logic request_invalid,
  input  logic [7:0] request_index,
  input  logic [5:0] request_port,
  input  logic [15:0] request_epoch,

  // Clear sweep
  input  logic sweep_active,
  input  logic [7:0] sweep_index,

  // Configuration data, held by the configuration port during its turn
  input  logic [31:0] config_write_data,
  input  logic [31:0] config_mask_low,

  // Status toward the response path
  output logic [3:0] status_valid,
  output logic [1:0] status_result,
  output logic status_completed,
  output logic status_parked,
  output logic reservation_return,

  // Completion event toward the completion queue
  output logic event_valid,
  output logic event_double,
  output logic [7:0] event_index,
  output logic [4:0] event_epoch,
  output logic [63:0] event_mask,

  // Configuration turn result
  output logic config_done,
  output logic [31:0] config_read_data
);

  localparam logic [1:0] RESULT_ACK = 2'd0;
  localparam logic [1:0] RESULT_DUPLICATE = 2'd1;
  localparam logic [1:0] RESULT_RETRY = 2'd2;
  localparam logic [1:0] RESULT_NON_MEMBER = 2'd3;

  // Configuration operations are {write, register}
  localparam logic [2:0] OPERATION_READ_MASK_LOW = 3'b000;
  localparam logic [2:0] OPERATION_READ_MASK_HIGH = 3'b001;
  localparam logic [2:0] OPERATION_READ_STATE = 3'b010;
  localparam logic [2:0] OPERATION_WRITE_MASK = 3'b101;
  localparam logic [2:0] OPERATION_WRITE_STATE = 3'b110;

  // Stage valids
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;

  // Write-back state
  logic pending_bitmap;
  logic pending_state;
  logic pending_mask;
  logic writeback_pending;
  logic write_now;

  // Result register
  logic [127:0] result_bitmap;
  logic [31:0] result_state;
  logic [7:0] result_index;

  assign writeback_pending = pending_bitmap | pending_state | pending_mask;
  assign write_now = writeback_pending & ~request_valid;

  // Local copy of the clear sweep, to keep its broadcast off the macro pins.
  // Every bank keeps its own copy, so synthesis must not merge them.
  logic sweep_write;
  logic [7:0] sweep_address;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_write <= 1'b1;
    end else begin
      sweep_write <= sweep_active;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sweep_address <= sweep_index;
  end

  // Macro control
  logic bitmap_chip_enable;
  logic bitmap_write_enable;
  logic [7:0] bitmap_address;
  logic [127:0] bitmap_write_data;
  logic [127:0] bitmap_read_data;
  logic mask_chip_enable;
  logic [7:0] mask_address;
  logic [63:0] mask_read_data;
  logic state_chip_enable;
  logic state_write_enable;
  logic [7:0] state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_read_data;
  logic read_bitmap;
  logic [7:0] turn_address;

  assign read_bitmap = request_valid & ~request_config;
  assign turn_address = request_valid ? request_index : result_index;

  assign bitmap_chip_enable = sweep_write | read_bitmap | (write_now & pending_bitmap);
  assign bitmap_write_enable = sweep_write | ~request_valid;
  assign bitmap_address = sweep_write ? sweep_address : turn_address;
  assign bitmap_write_data = sweep_write ? 128'd0 : result_bitmap;

  assign mask_chip_enable = request_valid | (write_now & pending_mask);
  assign mask_address = turn_address;

  assign state_chip_enable = sweep_write | request_valid | (write_now & pending_state);
  assign state_write_enable = sweep_write | ~request_valid;
  assign state_address = sweep_write ? sweep_address : turn_address;
  assign state_write_data = sweep_write ? 32'd0 : result_state;

  brs_sram_bitmap u_bitmap (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bitmap_chip_enable),
    .write_enable (bitmap_write_enable),
    .address      (bitmap_address),
    .write_data   (bitmap_write_data),
    .read_data    (bitmap_read_data)
  );

  // The mask macro is only written by a mask commit, whose data the
  // configuration port holds until long after the write-back edge.
  brs_sram_mask u_mask (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (mask_chip_enable),
    .write_enable (~request_valid),
    .address      (mask_address),
    .write_data   ({config_write_data, config_mask_low}),
    .read_data    (mask_read_data)
  );

  brs_sram_state u_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (state_chip_enable),
    .write_enable (state_write_enable),
    .address      (state_address),
    .write_data   (state_write_data),
    .read_data    (state_read_data)
  );

  // Stage valids. Every request reads the mask and state macros, while
  // only arrivals read the bitmap.
  logic bitmap_was_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      bitmap_was_read <= 1'b0;
    end else begin
      s3_valid <= request_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      bitmap_was_read <= read_bitmap;
    end
  end

  // Forwarding match, decided at the read edge. The previous request is
  // still unwritten when it read one edge ago (now in stage 4) or two edges
  // ago (now in the result stage); s3_index still holds its index.
  logic [7:0] s3_index;
  logic forward_match;

  assign forward_match = (s4_valid | s5_valid) & (request_index == s3_index);

  // Lane field of stages 3 and 4. It passes through the bank without logic
  // and is placed by the response path, far from the stage gates, so it
  // loads on every edge of the free-running clock. The status register takes
  // it only under s4_valid, which travels with it.
  logic [3:0] s3_lane;
  logic [3:0] s4_lane;

  always_ff @(posedge clk) begin
    s3_lane <= request_lane;
    s4_lane <= s3_lane;
  end

  // Bank request register
  logic s3_clk;
  logic s3_config;
  logic [2:0] s3_operation;
  logic s3_invalid;
  logic [5:0] s3_port;
  logic [15:0] s3_epoch;
  logic s3_forward;

  brs_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_config <= request_config;
    s3_operation <= request_operation;
    s3_invalid <= request_invalid;
    s3_index <= request_index;
    s3_port <= request_port;
    s3_epoch <= request_epoch;
    s3_forward <= forward_match;
  end

  // Stage 4 register, loaded at the same edge as the macro output registers
  logic s4_clk;
  logic s4_arrival;
  logic s4_invalid;
  logic s4_read_mask_low;
  logic s4_read_mask_high;
  logic s4_read_state;
  logic s4_write_mask;
  logic s4_write_state;
  logic [7:0] s4_index;
  logic [63:0] s4_port_select;
  logic [15:0] s4_epoch;
  logic [15:0] s4_epoch_previous;

  brs_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_arrival <= ~s3_config;
    s4_invalid <= s3_invalid;
    s4_read_mask_low <= s3_config & (s3_operation == OPERATION_READ_MASK_LOW);
    s4_read_mask_high <= s3_config & (s3_operation == OPERATION_READ_MASK_HIGH);
    s4_read_state <= s3_config & (s3_operation == OPERATION_READ_STATE);
    s4_write_mask <= s3_config & (s3_operation == OPERATION_WRITE_MASK);
    s4_write_state <= s3_config & (s3_operation == OPERATION_WRITE_STATE);
    s4_index <= s3_index;
    s4_port_select <= 64'd1 << s3_port;
    s4_epoch <= s3_epoch;
    s4_epoch_previous <= s3_epoch - 16'd1;
  end

  // Macro output registers, loaded only on the edge after a read. The
  // forwarding mux sits in front of them, where the macro access time leaves
  // room, so the compute stage starts straight from flops.
  logic bitmap_out_clk;
  logic [127:0] stored_bitmap;
  logic [63:0] stored_mask;
  logic [31:0] stored_state;

  brs_clock_gate u_bitmap_out_gate (
    .clk       (clk),
    .enable    (bitmap_was_read),
    .scan_en   (scan_en),
    .gated_clk (bitmap_out_clk)
  );

  always_ff @(posedge bitmap_out_clk) begin
    stored_bitmap <= s3_forward ? result_bitmap : bitmap_read_data;
  end

  always_ff @(posedge s4_clk) begin
    stored_mask <= mask_read_data;
    stored_state <= s3_forward ? result_state : state_read_data;
  end

  // Fields
  logic [63:0] current_slot;
  logic [63:0] next_slot;
  logic [15:0] current_epoch;
  logic enabled;
  logic retry_flag;
  logic non_member_flag;

  assign current_slot = stored_bitmap[63:0];
  assign next_slot = stored_bitmap[127:64];
  assign current_epoch = stored_state[15:0];
  assign enabled = stored_state[16];
  assign retry_flag = stored_state[17];
  assign non_member_flag = stored_state[18];

  // Compares
  logic member;
  logic current_hit;
  logic next_hit;
  logic epoch_is_current;
  logic epoch_is_next;
  logic epoch_is_behind;
  logic current_full;
  logic next_full;

  assign member = |(stored_mask & s4_port_select);
  assign current_hit = |(current_slot & s4_port_select);
  assign next_hit = |(next_slot & s4_port_select);
  assign epoch_is_current = s4_epoch == current_epoch;
  assign epoch_is_next = s4_epoch_previous == current_epoch;
  assign epoch_is_behind = 1'((s4_epoch - current_epoch) >> 15);
  assign current_full = (current_slot | s4_port_select) == stored_mask;
  assign next_full = next_slot == stored_mask;

  // Classify
  logic rejected;
  logic outsider;
  logic counted;
  logic take_current;
  logic take_next;
  logic duplicate;
  logic retry;
  logic complete;
  logic complete_double;

  assign rejected = s4_invalid | ~enabled;
  assign outsider = ~rejected & ~member;
  assign counted = s4_arrival & ~rejected & member;
  assign take_current = counted & epoch_is_current & ~current_hit;
  assign take_next = counted & epoch_is_next & ~next_hit;
  assign retry = counted & ~epoch_is_current & ~epoch_is_next & ~epoch_is_behind;
  assign duplicate = (epoch_is_current & current_hit) | (epoch_is_next & next_hit) | (~epoch_is_current & ~epoch_is_next & epoch_is_behind);
  // A full current slot already implies membership, which keeps the mask
  // reduction out of the completion path.
  assign complete = s4_arrival & ~rejected & epoch_is_current & ~current_hit & current_full;
  assign complete_double = complete & next_full;

  logic [1:0] result_code;

  always_comb begin
    if (rejected | outsider) begin
      result_code = RESULT_NON_MEMBER;
    end else if (retry) begin
      result_code = RESULT_RETRY;
    end else if (duplicate) begin
      result_code = RESULT_DUPLICATE;
    end else begin
      result_code = RESULT_ACK;
    end
  end

  // Merge
  logic config_write;
  logic [63:0] new_current_slot;
  logic [63:0] new_next_slot;

  assign config_write = s4_write_mask | s4_write_state;

  always_comb begin
    if (config_write | complete_double) begin
      new_current_slot = 64'd0;
    end else if (complete) begin
      new_current_slot = next_slot;
    end else if (take_current) begin
      new_current_slot = current_slot | s4_port_select;
    end else begin
      new_current_slot = current_slot;
    end
  end

  always_comb begin
    if (config_write | complete) begin
      new_next_slot = 64'd0;
    end else if (take_next) begin
      new_next_slot = next_slot | s4_port_select;
    end else begin
      new_next_slot = next_slot;
    end
  end

  // New state word, or the read data of a configuration read. A read turn
  // writes nothing back and no request follows it within three cycles, so
  // the result register is free to carry its data.
  logic [15:0] new_epoch;
  logic [31:0] new_state;

  always_comb begin
    if (complete_double) begin
      new_epoch = current_epoch + 16'd2;
    end else if (complete) begin
      new_epoch = current_epoch + 16'd1;
    end else begin
      new_epoch = current_epoch;
    end
  end

  always_comb begin
    if (s4_write_mask) begin
      new_state = {15'd0, 1'b1, 16'd0};
    end else if (s4_write_state) begin
      new_state = {13'd0, config_write_data[18:0]};
    end else if (s4_read_mask_low) begin
      new_state = stored_mask[31:0];
    end else if (s4_read_mask_high) begin
      new_state = stored_mask[63:32];
    end else if (s4_read_state) begin
      new_state = stored_state;
    end else begin
      new_state = {13'd0, non_member_flag | (s4_arrival & outsider), retry_flag | retry, enabled, new_epoch};
    end
  end

  // Result register, with the status and event fields
  logic result_clk;

  brs_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_bitmap <= {new_next_slot, new_current_slot};
    result_state <= new_state;
    result_index <= s4_index;
    status_result <= result_code;
    status_completed <= complete;
    status_parked <= take_next;
    event_double <= complete_double;
    event_epoch <= current_epoch[4:0];
  end

  // Write-back flags
  logic change_bitmap;
  logic change_state;

  assign change_bitmap = take_current | take_next | config_write;
  assign change_state = complete | retry | (s4_arrival & outsider) | config_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_bitmap <= 1'b0;
      pending_state <= 1'b0;
      pending_mask <= 1'b0;
    end else if (s4_valid) begin
      pending_bitmap <= change_bitmap;
      pending_state <= change_state;
      pending_mask <= s4_write_mask;
    end else if (write_now) begin
      pending_bitmap <= 1'b0;
      pending_state <= 1'b0;
      pending_mask <= 1'b0;
    end
  end

  // Status and completion event
  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 4'd0;
      reservation_return <= 1'b0;
      event_valid <= 1'b0;
      config_done <= 1'b0;
    end else begin
      status_valid <= s4_valid ? s4_lane : 4'd0;
      reservation_return <= s4_valid & s4_arrival & ~complete;
      event_valid <= s4_valid & complete;
      config_done <= s4_valid & ~s4_arrival;
    end
  end

  // The mask register holds this turn's mask until the next read's data
  // arrives, which is never before the queue has captured the event.
  assign event_mask = stored_mask;
  assign event_index = result_index;
  assign config_read_data = result_state;

endmodule
