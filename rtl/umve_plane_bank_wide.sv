// Wide plane bank

module umve_plane_bank_wide (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [239:0] wdata,
  output logic [239:0] rdata
);

  // The spare bits of the macro word are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // Clock the macro only in cycles that read or write it
  logic ram_clk;

  umve_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .clk_gated   (ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   ({16'd0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[239:0];

endmodule
