// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 1024;
  localparam int CYCLES = LONGEST + 256;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         preset_n = 1'b1;
  logic         plane_valid = 1'b0;
  logic         plane_ready;
  logic [239:0] plane_data = '0;
  logic         plane_last = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [59:0]  src_data = '0;
  logic         src_last = 1'b0;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic [127:0] cu_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [39:0]  dec_data = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [7:0]   apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  umve dut (.*);

  // Shift both clocks at 100 MHz, in phase
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  int flops;
  int seed;
  int total;
  int failures;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL, no +flops=N given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("scan_shift: shifting %0d cycles through %0d chains, %0d scan flops in the netlist", CYCLES, CHAINS, flops);

    // Shift a random stream in and record what comes out, one bit a cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      shifted_out[cycle] = scan_out;
      scan_in = CHAINS'($urandom);
      shifted_in[cycle] = scan_in;
    end

    // Find each chain's length, the one delay at which the stream comes out, inverted once per flop
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int delays_found;

      delays_found = 0;
      length = 0;
      for (int delay = 1; delay <= LONGEST; delay++) begin
        logic agree;
        agree = 1'b1;
        for (int cycle = delay; cycle < CYCLES && agree; cycle++) begin
          if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ delay[0])) begin
            agree = 1'b0;
          end
        end
        if (agree) begin
          delays_found++;
          length = delay;
        end
      end
      if (delays_found == 1) begin
        $display("scan_shift: chain %2d shifts through %0d flops, %s", chain, length, length % 2 ? "inverted" : "true");
        total += length;
      end else begin
        $display("scan_shift: chain %2d FAIL, the stream comes out at %0d delays", chain, delays_found);
        failures++;
      end
    end

    if (failures == 0 && total == flops) begin
      $display("scan_shift: PASS, %0d chains shift %0d flops, every scan flop of the netlist", CHAINS, total);
    end else if (failures == 0) begin
      $display("scan_shift: FAIL, the chains hold %0d flops but the netlist has %0d", total, flops);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains do not shift", failures, CHAINS);
    end
    $finish;
  end

endmodule
