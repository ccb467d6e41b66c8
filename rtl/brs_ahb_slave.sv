// AHB-Lite slave on hclk. Every legal access is handed to the core through a
// four-phase request and acknowledge, with the address and data held in
// registers that load only while both are low. Accesses with a bad size,
// alignment or group, or while the core is not ready, end in ERROR. After
// hresetn the first handover waits RESET_HOLD_CYCLES, so that a request left
// in the core by the reset has finished and acknowledged before the next.
module brs_ahb_slave #(
  parameter int BANKS = 8,
  parameter int RESET_HOLD_CYCLES = 16
) (
  input  logic hclk,
  input  logic hresetn,

  // AHB-Lite
  input  logic hsel,
  input  logic [14:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // Handshake with the core
  output logic request,
  output logic [10:0] hold_group,
  output logic [1:0] hold_register,
  output logic hold_write,
  output logic [31:0] hold_data,
  input  logic acknowledge,
  input  logic [31:0] read_data,
  input  logic core_ready
);

  localparam int GROUPS = 256 * BANKS;
  localparam int HOLD_WIDTH = $clog2(RESET_HOLD_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    WAIT,
    HANDSHAKE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  logic reset;
  logic acknowledge_sync;
  logic core_ready_sync;

  assign reset = ~hresetn;

  brs_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  brs_sync u_core_ready_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // Hold after reset
  logic [HOLD_WIDTH-1:0] hold_count;
  logic hold_done;

  assign hold_done = hold_count == HOLD_WIDTH'(RESET_HOLD_CYCLES);

  always_ff @(posedge hclk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (~hold_done) begin
      hold_count <= hold_count + HOLD_WIDTH'(1);
    end
  end

  // Address phase
  logic [14:0] address;
  logic write;
  logic [2:0] size;

  always_ff @(posedge hclk) begin
    if (hready) begin
      address <= haddr;
      write <= hwrite;
      size <= hsize;
    end
  end

  logic bad_access;

  assign bad_access = (size != 3'b010) || (address[1:0] != 2'd0) || ((address[3:2] != 2'd3) && (32'(address[14:4]) >= GROUPS));

  // Transfer control
  state_t state;
  logic start;
  logic handover;

  assign start = hready & hsel & htrans[1];
  assign handover = (state == WAIT) && core_ready_sync && hold_done && ~acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (start) begin
            hreadyout <= 1'b0;
            state <= CHECK;
          end else begin
            state <= IDLE;
          end
        end
        CHECK: begin
          if (bad_access) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            state <= WAIT;
          end
        end
        // The core's readiness is judged only after the hold count, since its
        // synchronizer reads low for two cycles after a fabric reset.
        WAIT: begin
          if (hold_done && ~core_ready_sync) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (handover) begin
            request <= 1'b1;
            state <= HANDSHAKE;
          end
        end
        HANDSHAKE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            if (~write) begin
              hrdata <= read_data;
            end
            hreadyout <= 1'b1;
            state <= IDLE;
          end else if (~core_ready_sync) begin
            request <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state <= ERROR_SECOND;
        end
      endcase
    end
  end

  // Holding registers, loaded with request and acknowledge both low
  always_ff @(posedge hclk) begin
    if (handover) begin
      hold_group <= address[14:4];
      hold_register <= address[3:2];
      hold_write <= write;
      hold_data <= hwdata;
    end
  end

endmodule
