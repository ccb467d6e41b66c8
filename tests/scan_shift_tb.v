// Scan shift of the gate netlist: one scan_in word per cycle in, one scan_out word per cycle out
`timescale 1ns/10ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  wire [3:0] arr_ready;
  wire [3:0] rsp_valid;
  wire [63:0] rsp_status;
  wire [3:0] rel_valid;
  wire [127:0] rel_msg;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // Shift mode: scan_en high, resets inactive, functional inputs idle
  einbeck_brs dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .arr_valid(4'd0),
    .arr_ready(arr_ready),
    .arr_flit(256'd0),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rel_valid(rel_valid),
    .rel_msg(rel_msg),
    .rel_credit(4'd0),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(15'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [8:0] stimulus [0:65535];
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;
  integer shifts;
  integer cycle;
  integer trace;

  // Both clocks at 10 ns and in phase. Inputs change and outputs are sampled at the falling edge.
  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("ERROR missing +shifts, +stimulus or +trace");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, shifts - 1);
    trace = $fopen(trace_file, "w");

    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #5;
      core_clk = 1'b1;
      hclk = 1'b1;
      #5;
      core_clk = 1'b0;
      hclk = 1'b0;
      $fdisplay(trace, "%b", scan_out);
    end

    $fclose(trace);
    $display("DONE %0d shifts", shifts);
    $finish;
  end

endmodule
