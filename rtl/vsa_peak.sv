// ----------------------------------------------------------------------
// vsa_peak.sv: voxel banks, peak-hold update and drain read
// ----------------------------------------------------------------------

module vsa_peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fetch_valid,
  input  logic [10:0] fetch_index,
  input  logic        fetch_first,
  input  logic        fetch_bank,

  input  logic        voxel_valid,
  input  logic [10:0] voxel_index,
  input  logic        voxel_first,
  input  logic        voxel_bank,
  input  logic        voxel_covered,
  input  logic [7:0]  voxel_amplitude,
  input  logic [6:0]  voxel_sample,

  input  logic        drain_read,
  input  logic [8:0]  drain_word,
  input  logic        drain_bank,
  input  logic        drain_last,

  output logic        sweep_done,
  output logic        parity_error,
  output logic [10:0] parity_index,

  output logic        dr_valid,
  output logic        dr_last,
  output logic [63:0] dr_data
);

  // ----------------------------------------------------------------------
  // Bank accesses
  // ----------------------------------------------------------------------

  // A word is read when its lane 0 is at F1 and written the cycle after its
  // lane 3 has been updated, so reads and writes never meet on one bank.
  logic fetch_read;
  logic write_back;
  logic read_a;
  logic read_b;
  logic write_a;
  logic write_b;
  logic drain_a;
  logic drain_b;

  assign fetch_read = fetch_valid & ~fetch_first & (fetch_index[1:0] == 2'd0);
  assign write_back = voxel_valid & (voxel_index[1:0] == 2'd3);
  assign read_a     = fetch_read & ~fetch_bank;
  assign read_b     = fetch_read & fetch_bank;
  assign write_a    = write_back & ~voxel_bank;
  assign write_b    = write_back & voxel_bank;
  assign drain_a    = drain_read & ~drain_bank;
  assign drain_b    = drain_read & drain_bank;

  logic        vb_a_cs_q;
  logic        vb_a_we_q;
  logic [8:0]  vb_a_addr_q;
  logic        vb_b_cs_q;
  logic        vb_b_we_q;
  logic [8:0]  vb_b_addr_q;
  logic [63:0] vb_din_q;
  logic [63:0] vb_a_rdata;
  logic [63:0] vb_b_rdata;
  logic [63:0] vb_a_dout_q;
  logic [63:0] vb_b_dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_a_cs_q <= 1'b0;
      vb_a_we_q <= 1'b0;
      vb_b_cs_q <= 1'b0;
      vb_b_we_q <= 1'b0;
    end else begin
      vb_a_cs_q <= read_a | write_a | drain_a;
      vb_a_we_q <= write_a;
      vb_b_cs_q <= read_b | write_b | drain_b;
      vb_b_we_q <= write_b;
    end
  end

  always_ff @(posedge clk) begin
    vb_a_addr_q <= write_a ? voxel_index[10:2] : (read_a ? fetch_index[10:2] : drain_word);
    vb_b_addr_q <= write_b ? voxel_index[10:2] : (read_b ? fetch_index[10:2] : drain_word);
  end

  // Voxel banks A and B
  vsa_sram_512x64 u_bank_a (
    .clk   (clk),
    .cs    (vb_a_cs_q),
    .we    (vb_a_we_q),
    .addr  (vb_a_addr_q),
    .wdata (vb_din_q),
    .rdata (vb_a_rdata)
  );

  vsa_sram_512x64 u_bank_b (
    .clk   (clk),
    .cs    (vb_b_cs_q),
    .we    (vb_b_we_q),
    .addr  (vb_b_addr_q),
    .wdata (vb_din_q),
    .rdata (vb_b_rdata)
  );

  // DOUT capture at the pins
  always_ff @(posedge clk) begin
    vb_a_dout_q <= vb_a_rdata;
    vb_b_dout_q <= vb_b_rdata;
  end

  // ----------------------------------------------------------------------
  // Peak-hold update
  // ----------------------------------------------------------------------

  logic [63:0] old_word;
  logic [15:0] old_voxel;
  logic [15:0] new_voxel;
  logic [15:0] next_voxel;
  logic        parity_bad;

  assign old_word   = voxel_bank ? vb_b_dout_q : vb_a_dout_q;
  assign old_voxel  = old_word[16 * voxel_index[1:0] +: 16];
  assign new_voxel  = {voxel_amplitude, voxel_sample, ^{voxel_amplitude, voxel_sample}};
  assign parity_bad = ^old_voxel;

  always_comb begin
    if (voxel_first | parity_bad) begin
      next_voxel = voxel_covered ? new_voxel : 16'd0;
    end else if (voxel_covered & (voxel_amplitude > old_voxel[15:8])) begin
      next_voxel = new_voxel;
    end else begin
      next_voxel = old_voxel;
    end
  end

  // The word register shifts every cycle. After lanes 0 to 3 of a word it
  // holds the whole word, lane 0 lowest, for the write in the next cycle.
  always_ff @(posedge clk) begin
    vb_din_q <= {next_voxel, vb_din_q[63:16]};
  end

  assign sweep_done = voxel_valid & (voxel_index == 11'd2047);

  // Parity event
  logic        parity_error_q;
  logic [10:0] parity_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error_q <= 1'b0;
      parity_index_q <= '0;
    end else begin
      parity_error_q <= voxel_valid & ~voxel_first & parity_bad;
      if (voxel_valid & ~voxel_first & parity_bad) begin
        parity_index_q <= voxel_index;
      end
    end
  end

  assign parity_error = parity_error_q;
  assign parity_index = parity_index_q;

  // ----------------------------------------------------------------------
  // Drain read
  // ----------------------------------------------------------------------

  // Stage 0 with the bank inputs, 1 during the access, 2 with the capture
  logic [2:0]  drain_valid_q;
  logic [2:0]  drain_last_q;
  logic [2:0]  drain_bank_q;
  logic        dr_valid_q;
  logic        dr_last_q;
  logic [63:0] dr_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid_q <= '0;
      drain_last_q  <= '0;
      drain_bank_q  <= '0;
      dr_valid_q    <= 1'b0;
      dr_last_q     <= 1'b0;
    end else begin
      drain_valid_q <= {drain_valid_q[1:0], drain_read};
      drain_last_q  <= {drain_last_q[1:0], drain_read & drain_last};
      drain_bank_q  <= {drain_bank_q[1:0], drain_bank};
      dr_valid_q    <= drain_valid_q[2];
      dr_last_q     <= drain_last_q[2];
    end
  end

  always_ff @(posedge clk) begin
    dr_data_q <= drain_bank_q[2] ? vb_b_dout_q : vb_a_dout_q;
  end

  assign dr_valid = dr_valid_q;
  assign dr_last  = dr_last_q;
  assign dr_data  = dr_data_q;

endmodule
