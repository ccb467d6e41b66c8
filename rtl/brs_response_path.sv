// Bank statuses to the lane response registers. Every bank registers its
// status at the same stage and one lane has at most one request per cycle in
// the banks, so each lane receives at most one status per cycle.
module brs_response_path #(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic reset,

  // Bank status registers
  input  logic [BANKS-1:0][3:0] status_valid,
  input  logic [BANKS-1:0][1:0] status_result,
  input  logic [BANKS-1:0] status_completed,
  input  logic [BANKS-1:0] status_parked,

  // Lane tags in flight
  input  logic [3:0][11:0] lane_tag,
  output logic [3:0] lane_pop,

  // Response ports
  output logic [3:0] rsp_valid,
  output logic [63:0] rsp_status
);

  logic [3:0][15:0] status_select;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [BANKS-1:0] hit;
    logic [BANKS-1:0][3:0] field;
    logic [3:0] fields;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign hit[b] = status_valid[b][l];
      assign field[b] = status_valid[b][l] ? {status_parked[b], status_completed[b], status_result[b]} : 4'd0;
    end

    always_comb begin
      fields = 4'd0;
      for (int b = 0; b < BANKS; b++) begin
        fields = fields | field[b];
      end
    end

    assign lane_pop[l] = |hit;
    assign status_select[l] = {lane_pop[l] ? lane_tag[l] : 12'd0, fields};
  end

  // Response registers; the status reads zero in a cycle without a response
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 4'd0;
    end else begin
      rsp_valid <= lane_pop;
    end
  end

  always_ff @(posedge clk) begin
    rsp_status <= status_select;
  end

endmodule
