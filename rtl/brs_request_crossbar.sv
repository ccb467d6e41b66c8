// Per-bank arbitration of the four lanes and the configuration port, and the
// request register of every bank. A bank is granted at most every other
// cycle, gets nothing while a configuration turn's write-back is outstanding,
// and takes a lane only while its completion queue has an unreserved entry.
// The configuration port wins over the lanes; the lanes share by round robin.
module brs_request_crossbar #(
  parameter int BANKS = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,

  // Lane parse registers
  input  logic [3:0] lane_valid,
  input  logic [3:0][BANKS-1:0] lane_bank_select,
  input  logic [3:0][7:0] lane_index,
  input  logic [3:0][5:0] lane_port,
  input  logic [3:0][15:0] lane_epoch,
  input  logic [3:0] lane_invalid,
  output logic [3:0] lane_grant,

  // Configuration port
  input  logic config_valid,
  input  logic [BANKS-1:0] config_bank_select,
  input  logic [7:0] config_index,
  input  logic [2:0] config_operation,
  output logic config_grant,

  // Reservations handed back
  input  logic [BANKS-1:0] bank_reservation_return,
  input  logic [BANKS-1:0] queue_reservation_return,

  // Request registers
  output logic [BANKS-1:0] request_valid,
  output logic [BANKS-1:0][3:0] request_lane,
  output logic [BANKS-1:0] request_config,
  output logic [BANKS-1:0][2:0] request_operation,
  output logic [BANKS-1:0] request_invalid,
  output logic [BANKS-1:0][7:0] request_index,
  output logic [BANKS-1:0][5:0] request_port,
  output logic [BANKS-1:0][15:0] request_epoch
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][3:0] lane_win;
  logic [BANKS-1:0] config_win;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic granted_last;
    logic [1:0] lockout;
    logic [COUNT_WIDTH-1:0] reserved;
    logic bank_free;
    logic credit_available;
    logic config_request;
    logic lane_enable;
    logic [3:0] lane_request;

    assign config_request = config_valid & config_bank_select[b];
    assign bank_free = ~granted_last & (lockout == 2'd0);
    assign credit_available = reserved < COUNT_WIDTH'(QUEUE_DEPTH);
    assign lane_enable = bank_free & credit_available & ~config_request;
    assign config_win[b] = bank_free & config_request;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign lane_request[l] = lane_enable & lane_valid[l] & lane_bank_select[l][b];
    end

    brs_round_robin #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (lane_request),
      .advance (1'b1),
      .grant   (lane_win[b])
    );

    // Turn spacing. A configuration turn writes back three edges after its
    // read, so the bank stays closed for three cycles after its grant.
    always_ff @(posedge clk) begin
      if (reset) begin
        granted_last <= 1'b0;
        lockout <= 2'd0;
      end else begin
        granted_last <= config_win[b] | (|lane_win[b]);
        if (config_win[b]) begin
          lockout <= 2'd3;
        end else if (lockout != 2'd0) begin
          lockout <= lockout - 2'd1;
        end
      end
    end

    // Completion queue reservations
    always_ff @(posedge clk) begin
      if (reset) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + COUNT_WIDTH'(|lane_win[b]) - COUNT_WIDTH'(bank_reservation_return[b]) - COUNT_WIDTH'(queue_reservation_return[b]);
      end
    end

    // Request register, loaded on every edge and zero without a grant
    logic [7:0] index_select;
    logic [5:0] port_select;
    logic [15:0] epoch_select;
    logic invalid_select;

    always_comb begin
      index_select = config_win[b] ? config_index : 8'd0;
      port_select = 6'd0;
      epoch_select = 16'd0;
      invalid_select = 1'b0;
      for (int l = 0; l < 4; l++) begin
        index_select = index_select | (lane_win[b][l] ? lane_index[l] : 8'd0);
        port_select = port_select | (lane_win[b][l] ? lane_port[l] : 6'd0);
        epoch_select = epoch_select | (lane_win[b][l] ? lane_epoch[l] : 16'd0);
        invalid_select = invalid_select | (lane_win[b][l] & lane_invalid[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[b] <= 1'b0;
      end else begin
        request_valid[b] <= config_win[b] | (|lane_win[b]);
      end
    end

    always_ff @(posedge clk) begin
      request_lane[b] <= lane_win[b];
      request_config[b] <= config_win[b];
      request_operation[b] <= config_win[b] ? config_operation : 3'd0;
      request_invalid[b] <= invalid_select;
      request_index[b] <= index_select;
      request_port[b] <= port_select;
      request_epoch[b] <= epoch_select;
    end
  end

  // Grants back to the requesters
  always_comb begin
    lane_grant = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      lane_grant = lane_grant | lane_win[b];
    end
  end

  assign config_grant = |config_win;

endmodule
