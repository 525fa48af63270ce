// ----------------------------------------------------------------------
// scan_shift_top_tb.sv: scan shift through the assembler's chains
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_top_tb;

  localparam int CHAINS = 12;

  logic clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, resets released and every functional input held quiet
  vsa_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .fl_clk    (clk),
    .fl_rst_n  (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fl_valid  (1'b0),
    .fl_ready  (),
    .fl_data   (64'd0),
    .fl_last   (1'b0),
    .haddr     (32'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hsel      (1'b0),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hrdata    (),
    .hreadyout (),
    .hresp     (),
    .vo_valid  (),
    .vo_ready  (1'b0),
    .vo_data   (),
    .vo_last   (),
    .enc_a     (1'b0),
    .enc_b     (1'b0)
  );

  // Both clocks shift at 25 MHz, in phase
  always #20 clk = ~clk;

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
