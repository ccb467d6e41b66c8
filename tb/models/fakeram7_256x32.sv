// Behavioural model of the kit macro fakeram7_256x32, with writes that replace the word
`ifndef SRAM_ACCESS_LOG
`define SRAM_ACCESS_LOG
// Icarus, which runs the scan and four-state checks, has no unpacked structs, so it goes without the log
`ifndef __ICARUS__
// Reads and writes of every macro model, with their times, for the testbench to check. The guard lets
// any of the models come first.
package sram_access_log;
  typedef struct {
    string instance_name;
    bit write;
    int bits;
    int address;
    logic [127:0] word;
    real at;
  } access_t;

  access_t accesses [$];

  function automatic void note(string instance_name, bit write, int bits, int address, logic [127:0] word, real at);
    access_t entry;
    entry.instance_name = instance_name;
    entry.write = write;
    entry.bits = bits;
    entry.address = address;
    entry.word = word;
    entry.at = at;
    accesses.push_back(entry);
  endfunction
endpackage
`endif
`endif

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // An unknown address or write enable spoils the whole array, as in the kit model
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
`ifndef __ICARUS__
        sram_access_log::note($sformatf("%m"), we_in, BITS, int'(addr_in), 128'(wd_in), $realtime);
`endif
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
