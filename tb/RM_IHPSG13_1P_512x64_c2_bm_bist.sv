// ----------------------------------------------------------------------
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv: 512x64 SRAM model with upsets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] read_data;
  string       path;

  // BIST port selection
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  initial path = $sformatf("%m");

  // Write, with write-through when read is also enabled
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) begin
        read_data <= (memory[address] & ~mask) | (data & mask);
      end
    end else if (enable && read) begin
      read_data <= memory[address] ^ vsa_tb_pkg::upset_mask(path, 512, 32'(address));
    end
  end

  assign A_DOUT = read_data;

endmodule
