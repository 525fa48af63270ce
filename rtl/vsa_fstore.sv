// ----------------------------------------------------------------------
// vsa_fstore.sv: frame store, even and odd law SRAMs
// ----------------------------------------------------------------------

module vsa_fstore (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc_valid,
  input  logic [8:0]  bc_addr,
  input  logic [63:0] bc_data,

  input  logic        read_valid,
  input  logic        read_even_enable,
  input  logic [7:0]  read_even_address,
  input  logic [7:0]  read_odd_address,
  output logic [63:0] even_dout,
  output logic [63:0] odd_dout
);

  logic        bc_valid_q;
  logic [8:0]  bc_addr_q;
  logic [63:0] bc_data_q;

  logic        fs_even_cs_q;
  logic        fs_even_we_q;
  logic [7:0]  fs_even_addr_q;
  logic        fs_odd_cs_q;
  logic        fs_odd_we_q;
  logic [7:0]  fs_odd_addr_q;
  logic [63:0] fs_even_din_q;
  logic [63:0] fs_odd_din_q;

  logic [63:0] fs_even_rdata;
  logic [63:0] fs_odd_rdata;
  logic [63:0] fs_even_dout_q;
  logic [63:0] fs_odd_dout_q;

  logic        write_even;
  logic        write_odd;
  logic [7:0]  write_address;

  // Broadcast input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
  end

  // Law k[8:4] goes to the SRAM of its parity
  assign write_even    = bc_valid_q & ~bc_addr_q[4];
  assign write_odd     = bc_valid_q & bc_addr_q[4];
  assign write_address = {bc_addr_q[8:5], bc_addr_q[3:0]};

  // SRAM input registers
  // The top never broadcasts during a sweep, so a write simply wins over a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_even_cs_q <= 1'b0;
      fs_even_we_q <= 1'b0;
      fs_odd_cs_q  <= 1'b0;
      fs_odd_we_q  <= 1'b0;
    end else begin
      fs_even_cs_q <= write_even | (read_valid & read_even_enable);
      fs_even_we_q <= write_even;
      fs_odd_cs_q  <= write_odd | read_valid;
      fs_odd_we_q  <= write_odd;
    end
  end

  always_ff @(posedge clk) begin
    fs_even_addr_q <= write_even ? write_address : read_even_address;
    fs_odd_addr_q  <= write_odd ? write_address : read_odd_address;
  end

  // Each SRAM has its own data register beside its pins. One register
  // for both drove 557 um of corridor and missed the slew limit.
  always_ff @(posedge clk) begin
    if (write_even) begin
      fs_even_din_q <= bc_data_q;
    end
    if (write_odd) begin
      fs_odd_din_q <= bc_data_q;
    end
  end

  // Frame SRAMs
  vsa_sram_256x64 u_even (
    .clk   (clk),
    .cs    (fs_even_cs_q),
    .we    (fs_even_we_q),
    .addr  (fs_even_addr_q),
    .wdata (fs_even_din_q),
    .rdata (fs_even_rdata)
  );

  vsa_sram_256x64 u_odd (
    .clk   (clk),
    .cs    (fs_odd_cs_q),
    .we    (fs_odd_we_q),
    .addr  (fs_odd_addr_q),
    .wdata (fs_odd_din_q),
    .rdata (fs_odd_rdata)
  );

  // DOUT capture at the pins
  always_ff @(posedge clk) begin
    fs_even_dout_q <= fs_even_rdata;
    fs_odd_dout_q  <= fs_odd_rdata;
  end

  assign even_dout = fs_even_dout_q;
  assign odd_dout  = fs_odd_dout_q;

endmodule
