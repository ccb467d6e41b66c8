// Core side of the register access. A rising request edge, seen after the
// core's own reset and outside the clear sweep, captures the fabric's holding
// registers. MASK_LO writes and STATUS are served here; every other register
// takes one bank turn as a fifth requester at the crossbar. The acknowledge
// stays high, with the read data held, until the request falls. The read data
// changes only at the edge where the acknowledge rises and is kept through a
// core reset, so an acknowledge that the fabric side still sees after the
// reset carries the register's value.
module brs_config_port #(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic core_ready,

  // Handshake with the fabric domain
  input  logic request_sync,
  input  logic [10:0] hold_group,
  input  logic [1:0] hold_register,
  input  logic hold_write,
  input  logic [31:0] hold_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  // Crossbar
  output logic config_valid,
  output logic [BANKS-1:0] config_bank_select,
  output logic [7:0] config_index,
  output logic [2:0] config_operation,
  input  logic config_grant,

  // Banks
  input  logic [BANKS-1:0] bank_done,
  input  logic [BANKS-1:0][31:0] bank_read_data,
  output logic [31:0] config_write_data,
  output logic [31:0] config_mask_low,

  // Release engine flags
  input  logic [3:0] credit_error,
  output logic [3:0] clear_error
);

  localparam logic [1:0] REGISTER_MASK_LOW = 2'd0;
  localparam logic [1:0] REGISTER_STATUS = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REQUEST,
    TURN,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic previous_request;
  logic [10:0] group;
  logic [1:0] register_select;
  logic write;
  logic start;

  // The previous request resets high, so a request that was already up
  // during the core reset is never taken for a new one.
  assign start = request_sync & ~previous_request & core_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_request <= 1'b1;
    end else begin
      previous_request <= request_sync;
    end
  end

  // Captured access
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      group <= hold_group;
      register_select <= hold_register;
      write <= hold_write;
      config_write_data <= hold_data;
    end
  end

  // Bank read data
  logic [31:0] bank_data;

  always_comb begin
    bank_data = 32'd0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | (bank_done[b] ? bank_read_data[b] : 32'd0);
    end
  end

  logic [31:0] status_word;

  assign status_word = {20'd0, 4'(BANKS), 4'd0, credit_error};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      config_valid <= 1'b0;
      clear_error <= 4'd0;
      config_mask_low <= 32'd0;
    end else begin
      clear_error <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (register_select == REGISTER_STATUS) begin
            if (write) begin
              clear_error <= config_write_data[3:0];
            end
            read_data <= status_word;
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (write && (register_select == REGISTER_MASK_LOW)) begin
            config_mask_low <= config_write_data;
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            config_valid <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (config_grant) begin
            config_valid <= 1'b0;
            state <= TURN;
          end
        end
        TURN: begin
          if (|bank_done) begin
            read_data <= bank_data;
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (~request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bank and index of the captured group
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      config_bank_select <= BANKS'(1) << (32'(group) % BANKS);
      config_index <= 8'(32'(group) / BANKS);
      config_operation <= {write, register_select};
    end
  end

endmodule
