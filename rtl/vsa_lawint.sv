// ----------------------------------------------------------------------
// vsa_lawint.sv: frame read, byte select, interpolation across laws
// ----------------------------------------------------------------------

module vsa_lawint (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [10:0] in_index,
  input  logic        in_first,
  input  logic        in_bank,
  input  logic        in_covered,
  input  logic [8:0]  in_law,
  input  logic [6:0]  in_sample,

  output logic        read_valid,
  output logic        read_even_enable,
  output logic [7:0]  read_even_address,
  output logic [7:0]  read_odd_address,
  input  logic [63:0] even_dout,
  input  logic [63:0] odd_dout,

  output logic        fetch_valid,
  output logic [10:0] fetch_index,
  output logic        fetch_first,
  output logic        fetch_bank,

  output logic        out_valid,
  output logic [10:0] out_index,
  output logic        out_first,
  output logic        out_bank,
  output logic        out_covered,
  output logic [7:0]  out_amplitude,
  output logic [6:0]  out_sample
);

  // ----------------------------------------------------------------------
  // Frame-store read request
  // ----------------------------------------------------------------------

  logic [4:0] law;
  logic       last_law;

  assign law      = in_law[8:4];
  assign last_law = (law == 5'd31);

  // The odd law of the pair sits at row L[4:1] of the odd SRAM, and the even
  // law (L, or L+1 for an odd L) at row L[4:1]+L[0] of the even SRAM. Law 31
  // has no upper neighbour, so the even SRAM is left idle.
  assign read_valid        = in_valid;
  assign read_even_enable  = ~last_law;
  assign read_even_address = {law[4:1] + {3'd0, law[0]}, in_sample[6:3]};
  assign read_odd_address  = {law[4:1], in_sample[6:3]};

  // ----------------------------------------------------------------------
  // Voxel stages beside the frame SRAMs
  // ----------------------------------------------------------------------

  // F0 with the SRAM inputs, F1 during the access, F2 with the DOUT capture
  logic [2:0]  stage_valid_q;
  logic [2:0]  stage_first_q;
  logic [2:0]  stage_bank_q;
  logic [10:0] stage_index_q    [3];
  logic [2:0]  stage_covered_q;
  logic [3:0]  stage_fraction_q [3];
  logic [2:0]  stage_odd_q;
  logic [2:0]  stage_last_law_q;
  logic [6:0]  stage_sample_q   [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_bank_q  <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], in_valid};
      stage_first_q <= {stage_first_q[1:0], in_first};
      stage_bank_q  <= {stage_bank_q[1:0], in_bank};
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[0]    <= in_index;
    stage_covered_q[0]  <= in_covered;
    stage_fraction_q[0] <= in_law[3:0];
    stage_odd_q[0]      <= law[0];
    stage_last_law_q[0] <= last_law;
    stage_sample_q[0]   <= in_sample;
    for (int k = 1; k < 3; k++) begin
      stage_index_q[k]    <= stage_index_q[k-1];
      stage_covered_q[k]  <= stage_covered_q[k-1];
      stage_fraction_q[k] <= stage_fraction_q[k-1];
      stage_odd_q[k]      <= stage_odd_q[k-1];
      stage_last_law_q[k] <= stage_last_law_q[k-1];
      stage_sample_q[k]   <= stage_sample_q[k-1];
    end
  end

  // The voxel banks are read from F1, four stages before the peak compare
  assign fetch_valid = stage_valid_q[1];
  assign fetch_index = stage_index_q[1];
  assign fetch_first = stage_first_q[1];
  assign fetch_bank  = stage_bank_q[1];

  // ----------------------------------------------------------------------
  // F3: byte select
  // ----------------------------------------------------------------------

  logic [7:0] even_byte;
  logic [7:0] odd_byte;
  logic [7:0] lower_amplitude;
  logic [7:0] upper_amplitude;

  assign even_byte       = even_dout[8 * stage_sample_q[2][2:0] +: 8];
  assign odd_byte        = odd_dout[8 * stage_sample_q[2][2:0] +: 8];
  assign lower_amplitude = stage_odd_q[2] ? odd_byte : even_byte;
  assign upper_amplitude = (stage_odd_q[2] & ~stage_last_law_q[2]) ? even_byte : odd_byte;

  logic        f3_valid_q;
  logic        f3_first_q;
  logic        f3_bank_q;
  logic [10:0] f3_index_q;
  logic        f3_covered_q;
  logic [3:0]  f3_fraction_q;
  logic [6:0]  f3_sample_q;
  logic [7:0]  lower_amplitude_q;
  logic [7:0]  upper_amplitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid_q <= 1'b0;
      f3_first_q <= 1'b0;
      f3_bank_q  <= 1'b0;
    end else begin
      f3_valid_q <= stage_valid_q[2];
      f3_first_q <= stage_first_q[2];
      f3_bank_q  <= stage_bank_q[2];
    end
  end

  always_ff @(posedge clk) begin
    f3_index_q        <= stage_index_q[2];
    f3_covered_q      <= stage_covered_q[2];
    f3_fraction_q     <= stage_fraction_q[2];
    f3_sample_q       <= stage_sample_q[2];
    lower_amplitude_q <= lower_amplitude;
    upper_amplitude_q <= upper_amplitude;
  end

  // ----------------------------------------------------------------------
  // F4: interpolation across laws
  // ----------------------------------------------------------------------

  // (A[L]*(16-f) + A[L1]*f + 8) >> 4, written with one product
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] amplitude_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign amplitude_sum = (12'(lower_amplitude_q) << 4)
                       + (12'(upper_amplitude_q) - 12'(lower_amplitude_q)) * 12'(f3_fraction_q)
                       + 12'd8;

  logic        f4_valid_q;
  logic        f4_first_q;
  logic        f4_bank_q;
  logic [10:0] f4_index_q;
  logic        f4_covered_q;
  logic [6:0]  f4_sample_q;
  logic [7:0]  amplitude_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f4_valid_q <= 1'b0;
      f4_first_q <= 1'b0;
      f4_bank_q  <= 1'b0;
    end else begin
      f4_valid_q <= f3_valid_q;
      f4_first_q <= f3_first_q;
      f4_bank_q  <= f3_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    f4_index_q   <= f3_index_q;
    f4_covered_q <= f3_covered_q;
    f4_sample_q  <= f3_sample_q;
    amplitude_q  <= amplitude_sum[11:4];
  end

  assign out_valid     = f4_valid_q;
  assign out_index     = f4_index_q;
  assign out_first     = f4_first_q;
  assign out_bank      = f4_bank_q;
  assign out_covered   = f4_covered_q;
  assign out_amplitude = amplitude_q;
  assign out_sample    = f4_sample_q;

endmodule
