// Clear sweep after a core reset: one index of every bank per cycle
module brs_clear_sweep (
  input  logic clk,
  input  logic reset,
  output logic sweep_active,
  output logic [7:0] sweep_index,
  output logic sweep_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
