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

  logic count_up;
  logic count_down;

  assign count_up   = armed && (phase_step == 2'd1);
  assign count_down = armed && (phase_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= 32'd0;
      illegal_step <= 1'b0;
    end else begin
      illegal_step <= armed && (phase_step == 2'd2);
      if (zero) begin
        position <= 32'd0;
      end else if (count_up) begin
        position <= position + 32'd1;
      end else if (count_down) begin
        position <= position - 32'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bin tracker
  // ----------------------------------------------------------------------

  // The lower boundary is kept at 34 bits so that lo + W + H and the
  // difference to the position never overflow.
  logic signed [33:0] lower;
  logic signed [33:0] distance;
  logic signed [33:0] width;
  logic signed [33:0] upper_span;
  logic signed [33:0] lower_span;
  logic               step_up;
  logic               step_down;

  // Local copies of the two settings: the register file sits at the far
  // end of the spine, and the sums need not be formed in the step path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width      <= 34'sd1024;
      upper_span <= 34'sd1024;
      lower_span <= 34'sd0;
    end else begin
      width      <= {18'd0, bin_width};
      upper_span <= {18'd0, bin_width} + {18'd0, hysteresis};
      lower_span <= -{18'd0, hysteresis};
    end
  end

  assign distance   = {{2{position[31]}}, position} - lower;
  assign step_up    = (distance >= upper_span);
  assign step_down  = (distance < lower_span);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower <= 34'sd0;
      bin   <= 16'd0;
    end else if (zero) begin
      lower <= 34'sd0;
      bin   <= 16'd0;
    end else if (step_up) begin
      lower <= lower + width;
      bin   <= bin + 16'd1;
    end else if (step_down) begin
      lower <= lower - width;
      bin   <= bin - 16'd1;
    end
  end

endmodule
