// ----------------------------------------------------------------------
// vsa_encoder.sv: quadrature decoder, position and bin tracker
// ----------------------------------------------------------------------

module vsa_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic        zero,
  input  logic [15:0] bin_width,
  input  logic [15:0] hysteresis,
  output logic [31:0] position,
  output logic [15:0] bin,
  output logic        illegal_step
);

  // ----------------------------------------------------------------------
  // Input synchronizers
  // ----------------------------------------------------------------------

  logic [1:0] pins;

  vsa_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({enc_a, enc_b}),
    .q     (pins)
  );

  // ----------------------------------------------------------------------
  // 4x decode
  // ----------------------------------------------------------------------

  // Phase order 00, 10, 11, 01 maps to 0, 1, 2, 3
  logic [1:0] phase;
  logic [1:0] last_phase;
  logic [1:0] phase_step;
  logic [1:0] warmup;
  logic       armed;

  assign phase      = {pins[0], pins[1] ^ pins[0]};
  assign phase_step = phase - last_phase;
  assign armed      = (warmup == 2'd3);

  // The first phase after reset is taken as the reference, so an encoder
  // resting away from 00 is not counted as a step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup     <= 2'd0;
      last_phase <= 2'd0;
    end else begin
      last_phase <= phase;
      if (!armed) begin
        warmup <= warmup + 2'd1;
      end
    end
  end

  logic        count_up;
  logic        count_down;
  logic [31:0] count;

  // A bit toggles when every bit below it is 1 (up) or 0 (down). Each
  // term is a reduction tree, which keeps the count out of a carry chain.
  logic [31:0] toggle;

  for (genvar i = 0; i < 32; i++) begin : g_toggle
    if (i == 0) begin : g_first
      assign toggle[i] = 1'b1;
    end else begin : g_upper
      assign toggle[i] = count_up ? (&count[i-1:0]) : !(|count[i-1:0]);
    end
  end

  assign count_up   = armed && (phase_step == 2'd1);
  assign count_down = armed && (phase_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 32'd0;
      illegal_step <= 1'b0;
    end else begin
      illegal_step <= armed && (phase_step == 2'd2);
      if (zero) begin
        count <= 32'd0;
      end else if (count_up || count_down) begin
        count <= count ^ toggle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bin tracker
  // ----------------------------------------------------------------------

  // The boundaries are kept at 34 bits so that lo + W + H and the
  // difference to the position never overflow.
  logic signed [33:0] lower;
  logic signed [33:0] width;
  logic signed [33:0] upper_span;
  logic signed [33:0] lower_span;
  logic [15:0]        width_copy;
  logic [15:0]        hysteresis_copy;

  // Local copies of the two settings: the register file sits at the far
  // end of the spine, so the copies are taken first and the sums formed
  // from them a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_copy      <= 16'd1024;
      hysteresis_copy <= 16'd0;
      width           <= 34'sd1024;
      upper_span      <= 34'sd1024;
      lower_span      <= 34'sd0;
    end else begin
      width_copy      <= bin_width;
      hysteresis_copy <= hysteresis;
      width           <= {18'd0, width_copy};
      upper_span      <= {18'd0, width_copy} + {18'd0, hysteresis_copy};
      lower_span      <= -{18'd0, hysteresis_copy};
    end
  end

  // Every sum and compare is registered, so a path holds one adder. The
  // boundaries and the compare results then trail a change of lo by two
  // cycles, and those two cycles make no step.
  logic signed [33:0] upper_bound;
  logic signed [33:0] lower_bound;
  logic signed [33:0] lower_up;
  logic signed [33:0] lower_down;
  logic [15:0]        bin_up;
  logic [15:0]        bin_down;
  logic               above;
  logic               below;
  logic [1:0]         settle;
  logic               step_up;
  logic               step_down;
  logic [15:0]        tracked_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_bound <= 34'sd1024;
      lower_bound <= 34'sd0;
      lower_up    <= 34'sd1024;
      lower_down  <= -34'sd1024;
      bin_up      <= 16'd1;
      bin_down    <= 16'hffff;
      above       <= 1'b0;
      below       <= 1'b0;
    end else begin
      upper_bound <= lower + upper_span;
      lower_bound <= lower + lower_span;
      lower_up    <= lower + width;
      lower_down  <= lower - width;
      bin_up      <= tracked_bin + 16'd1;
      bin_down    <= tracked_bin - 16'd1;
      above       <= $signed({{2{count[31]}}, count}) >= upper_bound;
      below       <= $signed({{2{count[31]}}, count}) < lower_bound;
    end
  end

  assign step_up   = (settle == 2'd0) && above;
  assign step_down = (settle == 2'd0) && below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= 2'd2;
      lower       <= 34'sd0;
      tracked_bin <= 16'd0;
    end else begin
      if (zero || step_up || step_down) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (zero) begin
        lower       <= 34'sd0;
        tracked_bin <= 16'd0;
      end else if (step_up) begin
        lower       <= lower_up;
        tracked_bin <= bin_up;
      end else if (step_down) begin
        lower       <= lower_down;
        tracked_bin <= bin_down;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output copies
  // ----------------------------------------------------------------------

  // The register file and the intake read these across the die, so the
  // counters drive only these copies and their own logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 32'd0;
      bin      <= 16'd0;
    end else begin
      position <= count;
      bin      <= tracked_bin;
    end
  end

endmodule
