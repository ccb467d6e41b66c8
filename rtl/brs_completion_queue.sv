// Completion queue of one bank. An entry is one completion event, or two for
// a double completion, and stays at the head until every release engine has
// sent its messages or skipped it. An engine whose sixteen mask bits are all
// zero is marked done when the entry becomes the head, so it never spends a
// cycle on it. Each entry that leaves hands its reservation back.
module brs_completion_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Completion event from the bank
  input  logic push_valid,
  input  logic push_double,
  input  logic [7:0] push_index,
  input  logic [4:0] push_epoch,
  input  logic [63:0] push_mask,

  // Head toward the release engines
  output logic head_valid,
  output logic [7:0] head_index,
  output logic [4:0] head_epoch,
  output logic [63:0] head_mask,
  output logic [3:0] head_done,
  output logic [3:0] head_second,
  input  logic [3:0] engine_take,

  output logic reservation_return
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_WIDTH'(1);
  endfunction

  // Engines with no port in an entry
  logic [3:0] push_skip;

  for (genvar e = 0; e < 4; e++) begin : g_skip
    assign push_skip[e] = ~|push_mask[16*e +: 16];
  end

  // Entries
  localparam int ENTRY_WIDTH = 78;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0][3:0] entry_skip;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;
    logic [3:0] stored_skip;

    brs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && (write_pointer == POINTER_WIDTH'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_double, push_epoch, push_index, push_mask};
      stored_skip <= push_skip;
    end

    assign entry[i] = stored;
    assign entry_skip[i] = stored_skip;
  end

  logic [ENTRY_WIDTH-1:0] head_entry;
  logic head_double;

  assign head_entry = entry[read_pointer];
  assign head_valid = count != '0;
  assign head_mask = head_entry[63:0];
  assign head_index = head_entry[71:64];
  assign head_epoch = head_entry[76:72];
  assign head_double = head_entry[77];

  // Head progress. An engine finishes a single entry with its first message
  // and a double entry with its second.
  logic [3:0] finishing;
  logic pop;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  assign finishing = engine_take & ({4{~head_double}} | head_second);
  assign pop = head_valid & (&(head_done | finishing));
  assign read_pointer_next = advance(read_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      count <= count + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_done <= 4'd0;
      head_second <= 4'd0;
    end else if (~head_valid | pop) begin
      head_second <= 4'd0;
      if (head_valid && (count != COUNT_WIDTH'(1))) begin
        head_done <= entry_skip[read_pointer_next];
      end else begin
        head_done <= push_skip;
      end
    end else begin
      head_done <= head_done | finishing;
      head_second <= head_second | (engine_take & {4{head_double}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reservation_return <= 1'b0;
    end else begin
      reservation_return <= pop;
    end
  end

endmodule
