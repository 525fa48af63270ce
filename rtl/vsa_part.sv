// ----------------------------------------------------------------------
// vsa_part.sv: hardened partition, sixteen slice columns
// ----------------------------------------------------------------------

module vsa_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [8:0]  bc_addr,
  input  logic [63:0] bc_data,
  input  logic        ctl_frame,
  input  logic        ctl_first,
  input  logic        ctl_close,
  output logic        st_ready,
  output logic        st_busy,
  output logic        st_closed,
  output logic        st_perr,
  input  logic        dr_req,
  input  logic        dr_credit,
  output logic        dr_valid,
  output logic        dr_last,
  output logic [63:0] dr_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Sweep control
  logic        sweep_valid;
  logic [10:0] sweep_index;
  logic        sweep_first;
  logic        sweep_bank;
  logic        sweep_done;

  // Geometry table access
  logic        node_write;
  logic [6:0]  node_address;
  logic [15:0] node_data;
  logic [15:0] node_read_data;

  // Interpolated voxel position
  logic        geom_valid;
  logic [10:0] geom_index;
  logic        geom_first;
  logic        geom_bank;
  logic        geom_covered;
  logic [8:0]  geom_law;
  logic [6:0]  geom_sample;

  // Frame-store reads
  logic        read_valid;
  logic        read_even_enable;
  logic [7:0]  read_even_address;
  logic [7:0]  read_odd_address;
  logic [63:0] even_dout;
  logic [63:0] odd_dout;

  // Voxel bank fetch and update
  logic        fetch_valid;
  logic [10:0] fetch_index;
  logic        fetch_first;
  logic        fetch_bank;
  logic        voxel_valid;
  logic [10:0] voxel_index;
  logic        voxel_first;
  logic        voxel_bank;
  logic        voxel_covered;
  logic [7:0]  voxel_amplitude;
  logic [6:0]  voxel_sample;

  // Parity and drain
  logic        parity_error;
  logic [10:0] parity_index;
  logic        drain_read;
  logic [8:0]  drain_word;
  logic        drain_bank;
  logic        drain_last;

  assign st_perr = parity_error;

  vsa_pctl u_pctl (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_frame      (ctl_frame),
    .ctl_first      (ctl_first),
    .ctl_close      (ctl_close),
    .st_ready       (st_ready),
    .st_busy        (st_busy),
    .st_closed      (st_closed),
    .dr_req         (dr_req),
    .dr_credit      (dr_credit),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .sweep_valid    (sweep_valid),
    .sweep_index    (sweep_index),
    .sweep_first    (sweep_first),
    .sweep_bank     (sweep_bank),
    .read_valid     (geom_valid),
    .read_index     (geom_index),
    .sweep_done     (sweep_done),
    .node_write     (node_write),
    .node_address   (node_address),
    .node_data      (node_data),
    .node_read_data (node_read_data),
    .parity_error   (parity_error),
    .parity_index   (parity_index),
    .drain_read     (drain_read),
    .drain_word     (drain_word),
    .drain_bank     (drain_bank),
    .drain_last     (drain_last)
  );

  vsa_geom u_geom (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .node_write     (node_write),
    .node_address   (node_address),
    .node_data      (node_data),
    .node_read_data (node_read_data),
    .in_valid       (sweep_valid),
    .in_index       (sweep_index),
    .in_first       (sweep_first),
    .in_bank        (sweep_bank),
    .out_valid      (geom_valid),
    .out_index      (geom_index),
    .out_first      (geom_first),
    .out_bank       (geom_bank),
    .out_covered    (geom_covered),
    .out_law        (geom_law),
    .out_sample     (geom_sample)
  );

  vsa_lawint u_lawint (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (geom_valid),
    .in_index          (geom_index),
    .in_first          (geom_first),
    .in_bank           (geom_bank),
    .in_covered        (geom_covered),
    .in_law            (geom_law),
    .in_sample         (geom_sample),
    .read_valid        (read_valid),
    .read_even_enable  (read_even_enable),
    .read_even_address (read_even_address),
    .read_odd_address  (read_odd_address),
    .even_dout         (even_dout),
    .odd_dout          (odd_dout),
    .fetch_valid       (fetch_valid),
    .fetch_index       (fetch_index),
    .fetch_first       (fetch_first),
    .fetch_bank        (fetch_bank),
    .out_valid         (voxel_valid),
    .out_index         (voxel_index),
    .out_first         (voxel_first),
    .out_bank          (voxel_bank),
    .out_covered       (voxel_covered),
    .out_amplitude     (voxel_amplitude),
    .out_sample        (voxel_sample)
  );

  vsa_fstore u_fstore (
    .clk               (clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid),
    .bc_addr           (bc_addr),
    .bc_data           (bc_data),
    .read_valid        (read_valid),
    .read_even_enable  (read_even_enable),
    .read_even_address (read_even_address),
    .read_odd_address  (read_odd_address),
    .even_dout         (even_dout),
    .odd_dout          (odd_dout)
  );

  vsa_peak u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .fetch_valid     (fetch_valid),
    .fetch_index     (fetch_index),
    .fetch_first     (fetch_first),
    .fetch_bank      (fetch_bank),
    .voxel_valid     (voxel_valid),
    .voxel_index     (voxel_index),
    .voxel_first     (voxel_first),
    .voxel_bank      (voxel_bank),
    .voxel_covered   (voxel_covered),
    .voxel_amplitude (voxel_amplitude),
    .voxel_sample    (voxel_sample),
    .drain_read      (drain_read),
    .drain_word      (drain_word),
    .drain_bank      (drain_bank),
    .drain_last      (drain_last),
    .sweep_done      (sweep_done),
    .parity_error    (parity_error),
    .parity_index    (parity_index),
    .dr_valid        (dr_valid),
    .dr_last         (dr_last),
    .dr_data         (dr_data)
  );

endmodule
