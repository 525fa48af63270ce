// ----------------------------------------------------------------------
// scan_shift_part_tb.sv: scan shift through the partition's chains
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_part_tb;

  localparam int CHAINS = 2;

  logic clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, every functional input held quiet
  vsa_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_valid   (1'b0),
    .bc_addr    (9'd0),
    .bc_data    (64'd0),
    .ctl_frame  (1'b0),
    .ctl_first  (1'b0),
    .ctl_close  (1'b0),
    .st_ready   (),
    .st_busy    (),
    .st_closed  (),
    .st_perr    (),
    .dr_req     (1'b0),
    .dr_credit  (1'b0),
    .dr_valid   (),
    .dr_last    (),
    .dr_data    (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (16'd0),
    .cfg_rvalid (),
    .cfg_rdata  ()
  );

  // 25 MHz shift clock
  always #20 clk = ~clk;

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
