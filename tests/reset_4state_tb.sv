// ----------------------------------------------------------------------
// reset_4state_tb.sv: control outputs known after power-up reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CLK_HALF_NS    = 4.25;
  localparam real LINK_HALF_NS   = 6.25;
  localparam real RESET_NS       = 200.0;
  localparam int  SETTLE_CYCLES  = 20;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic fl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fl_rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #0.4;
    forever #(LINK_HALF_NS) fl_clk = ~fl_clk;
  end

  // ----------------------------------------------------------------------
  // Idle bus, idle link, output not ready
  // ----------------------------------------------------------------------

  logic        fl_ready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        vo_valid;
  logic [63:0] vo_data;
  logic        vo_last;
  logic [11:0] scan_out;

  vsa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fl_clk    (fl_clk),
    .fl_rst_n  (fl_rst_n),
    .fl_valid  (1'b0),
    .fl_ready  (fl_ready),
    .fl_data   (64'd0),
    .fl_last   (1'b0),
    .haddr     (32'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'b0011),
    .hmastlock (1'b0),
    .hsel      (1'b0),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .vo_valid  (vo_valid),
    .vo_ready  (1'b0),
    .vo_data   (vo_data),
    .vo_last   (vo_last),
    .enc_a     (1'b0),
    .enc_b     (1'b0),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic judge(string name, logic value);
    if (value === 1'b0 || value === 1'b1) begin
      $display("%-10s %b  pass", name, value);
      passed++;
    end else begin
      $display("%-10s %b  FAIL", name, value);
      failed++;
    end
  endtask

  // Both resets asserted from time 0, as at power-up, then released together
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    fl_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(CLK_HALF_NS);
    judge("fl_ready", fl_ready);
    judge("hreadyout", hreadyout);
    judge("hresp", hresp);
    judge("vo_valid", vo_valid);
    judge("vo_last", vo_last);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
