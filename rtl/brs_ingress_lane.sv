// One arrival lane: a two-entry skid buffer as the port register, the parse
// register that holds its flit until the crossbar grants it, and the list of
// tags in flight. The skid entries are written from the port on every edge
// where they are free, so the clock gate enable never depends on arr_valid.
// Tags leave in grant order, which is the order the statuses come back in.
module brs_ingress_lane #(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic reset_port,
  input  logic scan_en,
  input  logic lane_open,

  // Arrival port
  input  logic arr_valid,
  output logic arr_ready,
  input  logic [63:0] arr_flit,

  // Parse register toward the crossbar
  output logic parse_valid,
  output logic [BANKS-1:0] parse_bank_select,
  output logic [7:0] parse_index,
  output logic [5:0] parse_port,
  output logic [15:0] parse_epoch,
  output logic parse_invalid,
  input  logic grant,

  // Tag of the oldest request in flight
  input  logic response_pop,
  output logic [11:0] response_tag
);

  localparam int GROUPS = 256 * BANKS;
  localparam int TAG_DEPTH = 4;

  // Skid buffer
  logic [1:0] count;
  logic full_next;
  logic write_pointer;
  logic read_pointer;
  logic push;
  logic pop;
  logic [1:0][63:0] entry;
  logic [1:0] entry_clk;

  assign push = arr_valid & arr_ready;
  assign pop = (count != 2'd0) & (~parse_valid | grant);
  assign full_next = ~pop & ((count == 2'd2) | ((count == 2'd1) & push));

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [63:0] stored;

    brs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((write_pointer == 1'(i)) && (count != 2'd2)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= arr_flit;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // The port closes from the reset port stage, one cycle ahead of the lane,
  // and stays closed while the lane's own reset clears lane_open, so that a
  // reset of one edge cannot reopen it before the clear sweep starts
  always_ff @(posedge clk) begin
    if (reset_port || reset) begin
      arr_ready <= 1'b0;
    end else begin
      arr_ready <= lane_open & ~full_next;
    end
  end

  // Parse
  logic [63:0] head;
  logic [10:0] group;
  logic reserved_set;
  logic out_of_range;
  logic [BANKS-1:0] bank_select;
  logic [7:0] index;

  assign head = entry[read_pointer];
  assign group = head[10:0];
  assign reserved_set = (|head[15:11]) | (|head[51:38]);
  assign out_of_range = 32'(group) >= GROUPS;
  assign index = 8'(32'(group) / BANKS);
  assign bank_select = BANKS'(1) << (32'(group) % BANKS);

  logic [11:0] parse_tag;
  logic parse_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_valid <= 1'b0;
    end else if (pop) begin
      parse_valid <= 1'b1;
    end else if (grant) begin
      parse_valid <= 1'b0;
    end
  end

  // The parse register is gated by the skid pop, which ends the grant loop
  brs_clock_gate u_parse_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_bank_select <= bank_select;
    parse_index <= index;
    parse_port <= head[37:32];
    parse_epoch <= head[31:16];
    parse_invalid <= reserved_set | out_of_range;
    parse_tag <= head[63:52];
  end

  // Tags in flight
  logic [11:0] tag_entry [TAG_DEPTH];
  logic [1:0] tag_write_pointer;
  logic [1:0] tag_read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= 2'd0;
      tag_read_pointer <= 2'd0;
    end else begin
      tag_write_pointer <= tag_write_pointer + 2'(grant);
      tag_read_pointer <= tag_read_pointer + 2'(response_pop);
    end
  end

  // The entry at the write pointer is free, or holds the oldest tag at the
  // very edge its status leaves, so it is written on every edge and the grant
  // only moves the pointer.
  always_ff @(posedge clk) begin
    tag_entry[tag_write_pointer] <= parse_tag;
  end

  assign response_tag = tag_entry[tag_read_pointer];

endmodule
