// Reset from unknown state

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 20;
  localparam int WATCH_CYCLES = 200;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic         plane_valid = 1'b0;
  logic         plane_ready;
  logic [239:0] plane_data = 'x;
  logic         plane_last = 1'bx;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [59:0]  src_data = 'x;
  logic         src_last = 1'bx;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic [127:0] cu_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [39:0]  dec_data = 'x;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'bx;
  logic [7:0]   apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  umve dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  logic [6:0] controls;
  assign controls = {plane_ready, src_ready, cu_ready, res_valid, dec_ready, apb_ready, apb_slverr};

  int unknown_cycles;

  task automatic check_controls(string phase, int cycle);
    if ($isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("xprop: %s cycle %0d: plane_ready %b src_ready %b cu_ready %b res_valid %b dec_ready %b apb_ready %b apb_slverr %b",
                 phase, cycle, plane_ready, src_ready, cu_ready, res_valid, dec_ready, apb_ready, apb_slverr);
      end
    end
  endtask

  initial begin
    // Hold both resets over whole APB cycles, with every register unknown
    $display("xprop: both resets low for %0d APB cycles, data inputs unknown", RESET_CYCLES);
    unknown_cycles = 0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    $display("xprop: controls at the end of reset: %b", controls);
    check_controls("reset", 0);

    // Release the resets and watch the controls with nothing requested
    rst_n = 1'b1;
    preset_n = 1'b1;
    $display("xprop: resets released, watching %0d core cycles", WATCH_CYCLES);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("run", cycle);
    end
    $display("xprop: controls after release: %b", controls);

    if (unknown_cycles == 0) begin
      $display("xprop: PASS, no control output unknown from the end of reset through %0d cycles", WATCH_CYCLES);
    end else begin
      $error("xprop: FAIL, control outputs unknown in %0d sampled cycles", unknown_cycles);
    end
    $finish;
  end

endmodule
