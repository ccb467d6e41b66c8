// Release engine for ports 16 ENGINE to 16 ENGINE + 15. It picks the queue
// heads that still need it by round robin and sends one message per cycle
// while the downstream has a credit, two in turn for a double entry.
module brs_release_engine #(
  parameter int BANKS = 8,
  parameter int ENGINE = 0,
  parameter int RELEASE_CREDITS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic reset_port,

  // Queue heads
  input  logic [BANKS-1:0] head_valid,
  input  logic [BANKS-1:0] head_done,
  input  logic [BANKS-1:0] head_second,
  input  logic [BANKS-1:0][7:0] head_index,
  input  logic [BANKS-1:0][4:0] head_epoch,
  input  logic [BANKS-1:0][63:0] head_mask,
  output logic [BANKS-1:0] take,

  // Release port
  output logic rel_valid,
  output logic [31:0] rel_msg,
  input  logic rel_credit,

  // Sticky credit error
  output logic credit_error,
  input  logic clear_error
);

  localparam int CREDIT_WIDTH = $clog2(RELEASE_CREDITS + 1);

  logic credit_returned;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [BANKS-1:0] candidate;
  logic sending;

  assign candidate = head_valid & ~head_done & {BANKS{credits != '0}};

  brs_round_robin #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (candidate),
    .advance (1'b1),
    .grant   (take)
  );

  assign sending = |take;

  // Message. The queues carry the index only, and the group number is
  // formed here from it and the bank, so that no register holds bits that
  // are fixed per bank.
  logic [BANKS-1:0][31:0] offer;
  logic [31:0] message;

  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    logic [10:0] group;

    assign group = 11'(32'(head_index[b]) * BANKS + b);
    assign offer[b] = {group, head_epoch[b] + 5'(head_second[b]), head_mask[b][16*ENGINE +: 16]};
  end

  always_comb begin
    message = 32'd0;
    for (int b = 0; b < BANKS; b++) begin
      message = message | (take[b] ? offer[b] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port || reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    rel_msg <= message;
  end

  // Credits. The downstream is reset with core_rst_n, so it drops every
  // message but one sampled at the first edge after the reset (E), which it
  // takes after a reset of one edge. The register below holds rel_valid as
  // the downstream sampled it at the previous edge; at the last regional
  // reset edge, E+1, that is the message at E, whose place is still taken.
  logic overflow;
  logic rel_valid_sampled;

  always_ff @(posedge clk) begin
    rel_valid_sampled <= rel_valid;
  end

  assign overflow = credit_returned & ~sending & (credits == CREDIT_WIDTH'(RELEASE_CREDITS));

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_WIDTH'(RELEASE_CREDITS) - CREDIT_WIDTH'(rel_valid_sampled);
      credit_error <= 1'b0;
    end else begin
      credit_returned <= rel_credit;
      if (~overflow) begin
        credits <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(sending);
      end
      credit_error <= overflow | (credit_error & ~clear_error);
    end
  end

endmodule
