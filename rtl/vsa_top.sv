// ----------------------------------------------------------------------
// vsa_top.sv: volume scan assembler top level
// ----------------------------------------------------------------------

module vsa_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fl_clk,
  input  logic        fl_rst_n,
  input  logic        fl_valid,
  output logic        fl_ready,
  input  logic [63:0] fl_data,
  input  logic        fl_last,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        vo_valid,
  input  logic        vo_ready,
  output logic [63:0] vo_data,
  output logic        vo_last,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic link_rst_n;
  logic part_rst_q;
  logic part_rst_n;

  vsa_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vsa_rst_sync u_rst_link (
    .clk       (fl_clk),
    .rst_n_in  (fl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // One register releases all four partitions in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_rst_q <= 1'b0;
    end else begin
      part_rst_q <= 1'b1;
    end
  end

  assign part_rst_n = part_rst_q | test_mode;

  // ----------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------

  logic             enable;
  logic             close_request;
  logic             zero;
  logic [15:0]      bin_width;
  logic [15:0]      hysteresis;
  logic [31:0]      position;
  logic [15:0]      bin;
  logic             illegal_step;
  logic             link_error;
  logic             encoder_counted;
  logic             link_counted;
  logic             paused;
  logic             slice_open;
  logic             closing;
  logic             draining;

  logic             ring_free;
  logic             ring_write;
  logic [8:0]       ring_write_addr;
  logic [63:0]      ring_write_data;
  logic             ring_commit;
  logic [15:0]      ring_commit_bin;
  logic             ring_read;
  logic [8:0]       ring_read_addr;
  logic             ring_release;
  logic             ring_full;
  logic [1:0]       ring_head_slot;
  logic [15:0]      ring_head_bin;
  logic [3:0][63:0] ring_capture;
  logic [2:0]       ring_count;

  logic             slice_valid;
  logic             slice_ready;
  logic [15:0]      slice_bin;
  logic [15:0]      slice_seq;
  logic [15:0]      slice_frames;
  logic             slice_perr;

  logic [3:0]       bc_valid;
  logic [3:0][8:0]  bc_addr;
  logic [3:0][63:0] bc_data;
  logic [3:0]       ctl_frame;
  logic [3:0]       ctl_first;
  logic [3:0]       ctl_close;
  logic [3:0]       st_ready;
  logic [3:0]       st_busy;
  logic [3:0]       st_closed;
  logic [3:0]       st_perr;
  logic [3:0]       dr_req;
  logic [3:0]       dr_credit;
  logic [3:0]       dr_valid;
  logic [3:0]       dr_last;
  logic [3:0][63:0] dr_data;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][15:0] cfg_rdata;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  vsa_encoder u_encoder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enc_a        (enc_a),
    .enc_b        (enc_b),
    .zero         (zero),
    .bin_width    (bin_width),
    .hysteresis   (hysteresis),
    .position     (position),
    .bin          (bin),
    .illegal_step (illegal_step)
  );

  vsa_intake u_intake (
    .test_mode   (test_mode),
    .fl_clk      (fl_clk),
    .link_rst_n  (link_rst_n),
    .fl_valid    (fl_valid),
    .fl_ready    (fl_ready),
    .fl_data     (fl_data),
    .fl_last     (fl_last),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .enable      (enable),
    .bin         (bin),
    .ring_free   (ring_free),
    .ring_write  (ring_write),
    .ring_addr   (ring_write_addr),
    .ring_data   (ring_write_data),
    .ring_commit (ring_commit),
    .ring_bin    (ring_commit_bin),
    .link_error  (link_error)
  );

  vsa_ring u_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write        (ring_write),
    .write_addr   (ring_write_addr),
    .write_data   (ring_write_data),
    .commit       (ring_commit),
    .commit_bin   (ring_commit_bin),
    .free         (ring_free),
    .read         (ring_read),
    .read_addr    (ring_read_addr),
    .release_slot (ring_release),
    .full         (ring_full),
    .head_slot    (ring_head_slot),
    .head_bin     (ring_head_bin),
    .capture      (ring_capture),
    .count        (ring_count)
  );

  vsa_bcast u_bcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .close_request  (close_request),
    .paused         (paused),
    .slice_open     (slice_open),
    .closing        (closing),
    .ring_full      (ring_full),
    .ring_head_slot (ring_head_slot),
    .ring_head_bin  (ring_head_bin),
    .ring_capture   (ring_capture),
    .ring_read      (ring_read),
    .ring_read_addr (ring_read_addr),
    .ring_release   (ring_release),
    .bc_valid       (bc_valid),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .ctl_frame      (ctl_frame),
    .ctl_first      (ctl_first),
    .ctl_close      (ctl_close),
    .st_ready       (st_ready),
    .st_busy        (st_busy),
    .st_closed      (st_closed),
    .st_perr        (st_perr),
    .slice_valid    (slice_valid),
    .slice_ready    (slice_ready),
    .slice_bin      (slice_bin),
    .slice_seq      (slice_seq),
    .slice_frames   (slice_frames),
    .slice_perr     (slice_perr)
  );

  vsa_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .slice_valid     (slice_valid),
    .slice_ready     (slice_ready),
    .slice_bin       (slice_bin),
    .slice_seq       (slice_seq),
    .slice_frames    (slice_frames),
    .slice_perr      (slice_perr),
    .link_counted    (link_counted),
    .encoder_counted (encoder_counted),
    .draining        (draining),
    .dr_req          (dr_req),
    .dr_credit       (dr_credit),
    .dr_valid        (dr_valid),
    .dr_last         (dr_last),
    .dr_data         (dr_data),
    .vo_valid        (vo_valid),
    .vo_ready        (vo_ready),
    .vo_data         (vo_data),
    .vo_last         (vo_last)
  );

  vsa_ahb u_ahb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pin_rst_n       (rst_n),
    .test_mode       (test_mode),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hsel            (hsel),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .enable          (enable),
    .close_request   (close_request),
    .zero            (zero),
    .bin_width       (bin_width),
    .hysteresis      (hysteresis),
    .paused          (paused),
    .slice_open      (slice_open),
    .ring_count      (ring_count),
    .draining        (closing || draining),
    .position        (position),
    .bin             (bin),
    .encoder_error   (illegal_step),
    .link_error      (link_error),
    .encoder_counted (encoder_counted),
    .link_counted    (link_counted),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------

  vsa_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .bc_valid   (bc_valid[0]),
    .bc_addr    (bc_addr[0]),
    .bc_data    (bc_data[0]),
    .ctl_frame  (ctl_frame[0]),
    .ctl_first  (ctl_first[0]),
    .ctl_close  (ctl_close[0]),
    .st_ready   (st_ready[0]),
    .st_busy    (st_busy[0]),
    .st_closed  (st_closed[0]),
    .st_perr    (st_perr[0]),
    .dr_req     (dr_req[0]),
    .dr_credit  (dr_credit[0]),
    .dr_valid   (dr_valid[0]),
    .dr_last    (dr_last[0]),
    .dr_data    (dr_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  vsa_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .bc_valid   (bc_valid[1]),
    .bc_addr    (bc_addr[1]),
    .bc_data    (bc_data[1]),
    .ctl_frame  (ctl_frame[1]),
    .ctl_first  (ctl_first[1]),
    .ctl_close  (ctl_close[1]),
    .st_ready   (st_ready[1]),
    .st_busy    (st_busy[1]),
    .st_closed  (st_closed[1]),
    .st_perr    (st_perr[1]),
    .dr_req     (dr_req[1]),
    .dr_credit  (dr_credit[1]),
    .dr_valid   (dr_valid[1]),
    .dr_last    (dr_last[1]),
    .dr_data    (dr_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  vsa_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .bc_valid   (bc_valid[2]),
    .bc_addr    (bc_addr[2]),
    .bc_data    (bc_data[2]),
    .ctl_frame  (ctl_frame[2]),
    .ctl_first  (ctl_first[2]),
    .ctl_close  (ctl_close[2]),
    .st_ready   (st_ready[2]),
    .st_busy    (st_busy[2]),
    .st_closed  (st_closed[2]),
    .st_perr    (st_perr[2]),
    .dr_req     (dr_req[2]),
    .dr_credit  (dr_credit[2]),
    .dr_valid   (dr_valid[2]),
    .dr_last    (dr_last[2]),
    .dr_data    (dr_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  vsa_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .bc_valid   (bc_valid[3]),
    .bc_addr    (bc_addr[3]),
    .bc_data    (bc_data[3]),
    .ctl_frame  (ctl_frame[3]),
    .ctl_first  (ctl_first[3]),
    .ctl_close  (ctl_close[3]),
    .st_ready   (st_ready[3]),
    .st_busy    (st_busy[3]),
    .st_closed  (st_closed[3]),
    .st_perr    (st_perr[3]),
    .dr_req     (dr_req[3]),
    .dr_credit  (dr_credit[3]),
    .dr_valid   (dr_valid[3]),
    .dr_last    (dr_last[3]),
    .dr_data    (dr_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains 8 to 11 are stitched through the top's own registers after
  // synthesis, so their outputs are tied low here.
  assign scan_out[11:8] = 4'd0;

endmodule
