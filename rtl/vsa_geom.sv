// ----------------------------------------------------------------------
// vsa_geom.sv: geometry node table and bilinear interpolation
// ----------------------------------------------------------------------

module vsa_geom #(
  parameter int GEOM_NODES = 51
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        node_write,
  input  logic [6:0]  node_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] node_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] node_read_data,

  input  logic        in_valid,
  input  logic [10:0] in_index,
  input  logic        in_first,
  input  logic        in_bank,

  output logic        out_valid,
  output logic [10:0] out_index,
  output logic        out_first,
  output logic        out_bank,
  output logic        out_covered,
  output logic [8:0]  out_law,
  output logic [6:0]  out_sample
);

  // ----------------------------------------------------------------------
  // Node grid
  // ----------------------------------------------------------------------

  localparam int NODE_ROWS     = (GEOM_NODES == 27) ? 9 : 17;
  localparam int NODE_COLS     = GEOM_NODES / NODE_ROWS;
  localparam int COL_SHIFT     = (NODE_COLS == 2) ? 4 : 3;
  localparam int ROW_SHIFT     = (NODE_ROWS == 9) ? 4 : 3;
  localparam int WEIGHT_SHIFT  = COL_SHIFT + ROW_SHIFT;

  // Widths hold the exact scaled sums, so unsigned wrap-around arithmetic
  // gives the same bits as the signed differences it replaces.
  localparam int LAW_COLUMN    = 9 + COL_SHIFT;
  localparam int SAMPLE_COLUMN = 11 + COL_SHIFT;
  localparam int LAW_SUM       = 9 + WEIGHT_SHIFT;
  localparam int SAMPLE_SUM    = 12 + WEIGHT_SHIFT;

  localparam logic [LAW_SUM-1:0]    LAW_ROUND    = LAW_SUM'(1) << (WEIGHT_SHIFT - 1);
  localparam logic [SAMPLE_SUM-1:0] SAMPLE_ROUND = (SAMPLE_SUM'(1) << (WEIGHT_SHIFT - 1))
                                                 + (SAMPLE_SUM'(1) << (WEIGHT_SHIFT + 3));

  // ----------------------------------------------------------------------
  // Node table
  // ----------------------------------------------------------------------

  // Law word: covered flag above the 9-bit law
  logic [GEOM_NODES-1:0][9:0]  node_law;
  logic [GEOM_NODES-1:0][10:0] node_sample;
  logic [GEOM_NODES-1:0][15:0] law_readback;
  logic [GEOM_NODES-1:0][15:0] sample_readback;

  for (genvar n = 0; n < GEOM_NODES; n++) begin : g_node
    logic        law_write;
    logic        sample_write;
    logic        law_enable;
    logic        sample_enable;
    logic        law_clk;
    logic        sample_clk;
    logic [8:0]  law_q;
    logic        covered_q;
    logic [10:0] sample_q;

    assign law_write    = node_write & (node_address == 7'(2 * n));
    assign sample_write = node_write & (node_address == 7'(2 * n + 1));

    // The gate also opens in reset, so the table is cleared by clock
    // edges too where a simulator starts with rst_n already low.
    assign law_enable    = law_write | ~rst_n;
    assign sample_enable = sample_write | ~rst_n;

    vsa_clkgate u_law_gate (
      .clk     (clk),
      .en      (law_enable),
      .test_en (test_mode),
      .gclk    (law_clk)
    );

    vsa_clkgate u_sample_gate (
      .clk     (clk),
      .en      (sample_enable),
      .test_en (test_mode),
      .gclk    (sample_clk)
    );

    always_ff @(posedge law_clk or negedge rst_n) begin
      if (!rst_n) begin
        law_q     <= '0;
        covered_q <= 1'b0;
      end else begin
        law_q     <= node_data[8:0];
        covered_q <= node_data[15];
      end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
      end else begin
        sample_q <= node_data[10:0];
      end
    end

    assign node_law[n]        = {covered_q, law_q};
    assign node_sample[n]     = sample_q;
    assign law_readback[n]    = {covered_q, 6'd0, law_q};
    assign sample_readback[n] = {5'd0, sample_q};
  end

  // Readback, registered here because the node table lies in the frame
  // band and the register bus in the port strip, about 1 mm apart
  logic [15:0] readback;

  always_comb begin
    readback = '0;
    for (int n = 0; n < GEOM_NODES; n++) begin
      readback = readback | ((node_address == 7'(2 * n)) ? law_readback[n] : 16'd0);
      readback = readback | ((node_address == 7'(2 * n + 1)) ? sample_readback[n] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    node_read_data <= readback;
  end

  // ----------------------------------------------------------------------
  // Stage 1: corner nodes
  // ----------------------------------------------------------------------

  logic [6-ROW_SHIFT:0] node_row;
  logic [7-ROW_SHIFT:0] next_row;
  logic [1:0]           node_column;

  assign node_row    = in_index[6:ROW_SHIFT];
  assign next_row    = node_row + 1'b1;
  assign node_column = 2'(in_index[10:7] >> COL_SHIFT);

  // Rows j and j+1 of every node column, then columns i and i+1
  logic [NODE_COLS-1:0][9:0]  upper_law;
  logic [NODE_COLS-1:0][9:0]  lower_law;
  logic [NODE_COLS-1:0][10:0] upper_sample;
  logic [NODE_COLS-1:0][10:0] lower_sample;

  for (genvar i = 0; i < NODE_COLS; i++) begin : g_column
    logic [NODE_ROWS-1:0][9:0]  column_law;
    logic [NODE_ROWS-1:0][10:0] column_sample;

    assign column_law    = node_law[i * NODE_ROWS +: NODE_ROWS];
    assign column_sample = node_sample[i * NODE_ROWS +: NODE_ROWS];

    assign upper_law[i]    = column_law[node_row];
    assign lower_law[i]    = column_law[next_row];
    assign upper_sample[i] = column_sample[node_row];
    assign lower_sample[i] = column_sample[next_row];
  end

  logic        g1_valid_q;
  logic [10:0] g1_index_q;
  logic        g1_first_q;
  logic        g1_bank_q;
  logic [9:0]  law00_q;
  logic [9:0]  law10_q;
  logic [9:0]  law01_q;
  logic [9:0]  law11_q;
  logic [10:0] sample00_q;
  logic [10:0] sample10_q;
  logic [10:0] sample01_q;
  logic [10:0] sample11_q;
  logic        corners_covered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid_q <= 1'b0;
      g1_first_q <= 1'b0;
      g1_bank_q  <= 1'b0;
    end else begin
      g1_valid_q <= in_valid;
      g1_first_q <= in_first;
      g1_bank_q  <= in_bank;
    end
  end

  always_ff @(posedge clk) begin
    g1_index_q        <= in_index;
    law00_q           <= upper_law[node_column];
    law10_q           <= upper_law[node_column + 1'b1];
    law01_q           <= lower_law[node_column];
    law11_q           <= lower_law[node_column + 1'b1];
    sample00_q        <= upper_sample[node_column];
    sample10_q        <= upper_sample[node_column + 1'b1];
    sample01_q        <= lower_sample[node_column];
    sample11_q        <= lower_sample[node_column + 1'b1];
  end

  // A voxel is covered only where all four corners are
  assign corners_covered = law00_q[9] & law10_q[9] & law01_q[9] & law11_q[9];

  // ----------------------------------------------------------------------
  // Stage 2: across columns, scaled by COL_STEP
  // ----------------------------------------------------------------------

  logic [COL_SHIFT-1:0]     column_offset;
  logic [LAW_COLUMN-1:0]    law_upper;
  logic [LAW_COLUMN-1:0]    law_lower;
  logic [SAMPLE_COLUMN-1:0] sample_upper;
  logic [SAMPLE_COLUMN-1:0] sample_lower;

  assign column_offset = g1_index_q[7 +: COL_SHIFT];

  assign law_upper    = (LAW_COLUMN'(law00_q[8:0]) << COL_SHIFT)
                      + (LAW_COLUMN'(law10_q[8:0]) - LAW_COLUMN'(law00_q[8:0])) * LAW_COLUMN'(column_offset);
  assign law_lower    = (LAW_COLUMN'(law01_q[8:0]) << COL_SHIFT)
                      + (LAW_COLUMN'(law11_q[8:0]) - LAW_COLUMN'(law01_q[8:0])) * LAW_COLUMN'(column_offset);
  assign sample_upper = (SAMPLE_COLUMN'(sample00_q) << COL_SHIFT)
                      + (SAMPLE_COLUMN'(sample10_q) - SAMPLE_COLUMN'(sample00_q)) * SAMPLE_COLUMN'(column_offset);
  assign sample_lower = (SAMPLE_COLUMN'(sample01_q) << COL_SHIFT)
                      + (SAMPLE_COLUMN'(sample11_q) - SAMPLE_COLUMN'(sample01_q)) * SAMPLE_COLUMN'(column_offset);

  logic                     g2_valid_q;
  logic [10:0]              g2_index_q;
  logic                     g2_first_q;
  logic                     g2_bank_q;
  logic                     g2_covered_q;
  logic [LAW_COLUMN-1:0]    law_upper_q;
  logic [LAW_COLUMN-1:0]    law_lower_q;
  logic [SAMPLE_COLUMN-1:0] sample_upper_q;
  logic [SAMPLE_COLUMN-1:0] sample_lower_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_valid_q <= 1'b0;
      g2_first_q <= 1'b0;
      g2_bank_q  <= 1'b0;
    end else begin
      g2_valid_q <= g1_valid_q;
      g2_first_q <= g1_first_q;
      g2_bank_q  <= g1_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    g2_index_q     <= g1_index_q;
    g2_covered_q   <= corners_covered;
    law_upper_q    <= law_upper;
    law_lower_q    <= law_lower;
    sample_upper_q <= sample_upper;
    sample_lower_q <= sample_lower;
  end

  // ----------------------------------------------------------------------
  // Stage 3: across rows, rounding and sample saturation
  // ----------------------------------------------------------------------

  logic [ROW_SHIFT-1:0]  row_offset;
  logic [LAW_SUM-1:0]    law_sum;
  logic [SAMPLE_SUM-1:0] sample_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LAW_SUM-1:0]    law_rounded;
  logic [SAMPLE_SUM-1:0] sample_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]            sample_index;

  assign row_offset = g2_index_q[ROW_SHIFT-1:0];

  assign law_sum    = (LAW_SUM'(law_upper_q) << ROW_SHIFT)
                    + (LAW_SUM'(law_lower_q) - LAW_SUM'(law_upper_q)) * LAW_SUM'(row_offset);
  assign sample_sum = (SAMPLE_SUM'(sample_upper_q) << ROW_SHIFT)
                    + (SAMPLE_SUM'(sample_lower_q) - SAMPLE_SUM'(sample_upper_q)) * SAMPLE_SUM'(row_offset);

  // The sample index (q + 8) >> 4 folds into one constant added before a
  // single shift, since both shifts floor.
  assign law_rounded    = law_sum + LAW_ROUND;
  assign sample_rounded = sample_sum + SAMPLE_ROUND;
  assign sample_index   = sample_rounded[WEIGHT_SHIFT + 4 +: 8];

  logic        g3_valid_q;
  logic [10:0] g3_index_q;
  logic        g3_first_q;
  logic        g3_bank_q;
  logic        g3_covered_q;
  logic [8:0]  g3_law_q;
  logic [6:0]  g3_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g3_valid_q <= 1'b0;
      g3_first_q <= 1'b0;
      g3_bank_q  <= 1'b0;
    end else begin
      g3_valid_q <= g2_valid_q;
      g3_first_q <= g2_first_q;
      g3_bank_q  <= g2_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    g3_index_q   <= g2_index_q;
    g3_covered_q <= g2_covered_q;
    g3_law_q     <= law_rounded[WEIGHT_SHIFT +: 9];
    g3_sample_q  <= sample_index[7] ? 7'd127 : sample_index[6:0];
  end

  assign out_valid   = g3_valid_q;
  assign out_index   = g3_index_q;
  assign out_first   = g3_first_q;
  assign out_bank    = g3_bank_q;
  assign out_covered = g3_covered_q;
  assign out_law     = g3_law_q;
  assign out_sample  = g3_sample_q;

endmodule
