// Source buffer memory

module umve_source_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [59:0] wdata,
  output logic [59:0] rdata
);

  // The spare bits of the macro word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   ({4'd0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[59:0];

endmodule
