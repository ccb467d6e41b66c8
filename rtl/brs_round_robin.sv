// Round-robin arbiter; the requester after the last winner has priority
module brs_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last winner. Requester 0 is never above it, so it
  // has no priority bit.
  logic [WIDTH-1:1] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked_request = request & {priority_mask, 1'b0};

  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (masked_request[i]) begin
        masked_grant = '0;
        masked_grant[i] = 1'b1;
      end
      if (request[i]) begin
        plain_grant = '0;
        plain_grant[i] = 1'b1;
      end
    end
  end

  assign grant = (|masked_request) ? masked_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (advance && (|grant)) begin
      for (int i = 1; i < WIDTH; i++) begin
        priority_mask[i] <= |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
      end
    end
  end

endmodule
