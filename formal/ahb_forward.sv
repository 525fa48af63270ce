// ----------------------------------------------------------------------
// ahb_forward.sv: bus rules and read-forwarding check
// ----------------------------------------------------------------------

// The station clock gates clock only the request fields to the
// partitions, which no decision of the slave reads. The gated clock is
// left undriven here, so it is a free input of the proof.
module vsa_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
endmodule

module ahb_forward_check (
  input logic       clk,
  input logic       pin_rst_n,
  input logic       rst_n,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hready,
  input logic       hreadyout,
  input logic       capture_valid,
  input logic       capture_new,
  input logic       error_second,
  input logic       read_start,
  input logic [2:0] read_index,
  input logic       write_now,
  input logic [2:0] write_index,
  input logic       forward
);

  // Power-up reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!pin_rst_n && !rst_n);
    end
  end

  // Data phase of a transfer to this slave
  logic data_phase;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

  // The bus returns this slave's hreadyout while the slave holds a data
  // phase. At any other time hready belongs to another slave and is free.
`ifndef DROP_HREADY_RULE
  always_comb begin
    if (data_phase) begin
      assume (hready == hreadyout);
    end
  end

  // Invariants for k-induction. hreadyout is 1 beside a captured access
  // only in the second ERROR cycle, and that cycle never has one.
  always_comb begin
    if (started) begin
      assert (capture_valid == data_phase);
      assert (!(error_second && capture_new));
    end
  end
`endif

  // No read starts while a write completes
  always_comb begin
    assert (!(read_start && forward));
  end

  // Ordinary traffic stays reachable
  logic       written;
  logic [2:0] written_index;

  always_ff @(posedge clk) begin
    written       <= write_now;
    written_index <= write_index;
  end

  always_comb begin
    cover (read_start);
    cover (write_now);
    cover (written && read_start && (read_index == written_index));
  end

endmodule

bind vsa_ahb ahb_forward_check u_forward_check (
  .clk           (clk),
  .pin_rst_n     (pin_rst_n),
  .rst_n         (rst_n),
  .hsel          (hsel),
  .htrans        (htrans),
  .hready        (hready),
  .hreadyout     (hreadyout),
  .capture_valid (capture_valid),
  .capture_new   (capture_new),
  .error_second  (error_second),
  .read_start    (access_start && (access == ACCESS_READ)),
  .read_index    (top_index),
  .write_now     (write_now),
  .write_index   (write_index),
  .forward       (forward)
);
