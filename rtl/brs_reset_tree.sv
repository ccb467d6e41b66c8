// Core reset distribution: a port register followed by one register per region.
// The port stage closes arr_ready and rel_valid one cycle before any region
// enters reset, so no transfer is accepted by logic that is about to reset.
module brs_reset_tree (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic reset_port,
  output logic reset_west,
  output logic reset_spine,
  output logic reset_north,
  output logic reset_south,
  output logic reset_east
);

  // Port register
  always_ff @(posedge core_clk) begin
    reset_port <= ~core_rst_n;
  end

  // Regional registers, kept apart so that each drives only its own area
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_west <= reset_port;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_spine <= reset_port;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_north <= reset_port;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_south <= reset_port;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_east <= reset_port;
  end

endmodule
