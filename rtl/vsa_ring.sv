// ----------------------------------------------------------------------
// vsa_ring.sv: four-slot frame ring with slot state
// ----------------------------------------------------------------------

module vsa_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // intake
  input  logic             write,
  input  logic [8:0]       write_addr,
  input  logic [63:0]      write_data,
  input  logic             commit,
  input  logic [15:0]      commit_bin,
  output logic             free,

  // broadcast
  input  logic             read,
  input  logic [8:0]       read_addr,
  input  logic             release_slot,
  output logic             full,
  output logic [1:0]       head_slot,
  output logic [15:0]      head_bin,
  output logic [3:0][63:0] capture,
  output logic [2:0]       count
);

  // ----------------------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------------------

  // Slots are filled and emptied in arrival order, so a dropped frame
  // simply leaves its slot as the next one to fill.
  logic [1:0]  tail_slot;
  logic [15:0] slot_bin [4];

  assign free     = (count != 3'd4);
  assign full     = (count != 3'd0);
  assign head_bin = slot_bin[head_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= 2'd0;
      tail_slot <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (commit) begin
        tail_slot <= tail_slot + 2'd1;
      end
      if (release_slot) begin
        head_slot <= head_slot + 2'd1;
      end
      count <= count + {2'd0, commit} - {2'd0, release_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      slot_bin[tail_slot] <= commit_bin;
    end
  end

  // ----------------------------------------------------------------------
  // Slot SRAMs
  // ----------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        write_here;
    logic        read_here;
    logic        sram_cs_q;
    logic        sram_we_q;
    logic [8:0]  sram_addr_q;
    logic [63:0] sram_din_q;
    logic        sram_read_q;
    logic [63:0] sram_dout;
    logic        din_clk;
    logic        capture_clk;
    logic [63:0] capture_q;

    assign write_here = write && (tail_slot == 2'(s));
    assign read_here  = read && (head_slot == 2'(s));

    // SRAM inputs come from registers beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_cs_q   <= 1'b0;
        sram_we_q   <= 1'b0;
        sram_addr_q <= 9'd0;
        sram_read_q <= 1'b0;
      end else begin
        sram_cs_q   <= write_here || read_here;
        sram_we_q   <= write_here;
        sram_read_q <= sram_cs_q && !sram_we_q;
        if (write_here) begin
          sram_addr_q <= write_addr;
        end else if (read_here) begin
          sram_addr_q <= read_addr;
        end
      end
    end

    vsa_clkgate u_din_gate (
      .clk     (clk),
      .en      (write_here),
      .test_en (test_mode),
      .gclk    (din_clk)
    );

    always_ff @(posedge din_clk) begin
      sram_din_q <= write_data;
    end

    vsa_sram_512x64 u_sram (
      .clk   (clk),
      .cs    (sram_cs_q),
      .we    (sram_we_q),
      .addr  (sram_addr_q),
      .wdata (sram_din_q),
      .rdata (sram_dout)
    );

    // DOUT goes straight into this register at the macro's pins
    vsa_clkgate u_capture_gate (
      .clk     (clk),
      .en      (sram_read_q),
      .test_en (test_mode),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= sram_dout;
    end

    assign capture[s] = capture_q;
  end

endmodule
