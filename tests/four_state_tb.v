// Reset of the gate netlist from unknown flops, with idle inputs, and a trace of the control outputs
`timescale 1ns/10ps

module four_state_tb;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg core_rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire [3:0] arr_ready;
  wire [3:0] rsp_valid;
  wire [63:0] rsp_status;
  wire [3:0] rel_valid;
  wire [127:0] rel_msg;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [8:0] scan_out;

  einbeck_brs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .arr_valid(4'd0),
    .arr_ready(arr_ready),
    .arr_flit(256'd0),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rel_valid(rel_valid),
    .rel_msg(rel_msg),
    .rel_credit(4'd0),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Core clock at 10 ns, fabric clock at 22 ns, in the ratio of 0.909 ns to 2 ns
  always #5 core_clk = ~core_clk;
  always #11 hclk = ~hclk;

  integer reset_cycles;
  integer run_cycles;
  integer cycle;
  integer trace;
  reg [1023:0] trace_file;

  // Both resets are released on a falling edge of their own clock
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("run_cycles=%d", run_cycles)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("ERROR missing +reset_cycles, +run_cycles or +trace");
      $finish;
    end
    trace = $fopen(trace_file, "w");

    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // One line a core cycle: cycle, both resets, then the control outputs
  initial begin
    #1;
    for (cycle = 0; cycle < reset_cycles + run_cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b", cycle, core_rst_n, hresetn, arr_ready, rsp_valid, rel_valid,
                hreadyout, hresp);
    end
    $fclose(trace);
    $display("DONE %0d cycles", reset_cycles + run_cycles);
    $finish;
  end

endmodule
