// ----------------------------------------------------------------------
// vsa_ahb.sv: AHB-Lite slave, register file and register bus
// ----------------------------------------------------------------------

module vsa_ahb #(
  parameter int GEOM_NODES = 51
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic             test_mode,

  // bus, decoded from haddr[15:0] and written from hwdata[15:0]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic             hsel,
  input  logic             hready,
  input  logic [31:0]      hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  // control and status
  output logic             enable,
  output logic             close_request,
  output logic             zero,
  output logic [15:0]      bin_width,
  output logic [15:0]      hysteresis,
  input  logic             paused,
  input  logic             slice_open,
  input  logic [2:0]       ring_count,
  input  logic             draining,
  input  logic [31:0]      position,
  input  logic [15:0]      bin,
  input  logic             encoder_error,
  input  logic             link_error,
  output logic             encoder_counted,
  output logic             link_counted,

  // register bus stations
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][15:0] cfg_rdata
);

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_PART,
    ACCESS_ERROR
  } access_t;

  localparam logic [2:0] REG_CTRL        = 3'd0;
  localparam logic [2:0] REG_STATUS      = 3'd1;
  localparam logic [2:0] REG_BIN_WIDTH   = 3'd2;
  localparam logic [2:0] REG_HYST        = 3'd3;
  localparam logic [2:0] REG_POSITION    = 3'd4;
  localparam logic [2:0] REG_BIN         = 3'd5;
  localparam logic [2:0] REG_ENC_ERRORS  = 3'd6;
  localparam logic [2:0] REG_LINK_ERRORS = 3'd7;

  localparam logic [7:0] CFG_PERR_COUNT = 8'h80;
  localparam logic [7:0] CFG_PERR_ADDR  = 8'h81;

  // ----------------------------------------------------------------------
  // Address phase capture
  // ----------------------------------------------------------------------

  // Every access is decoded from these registers in its first data-phase
  // cycle, which is a wait state, because the bus leaves only 3.5 ns of
  // the cycle after haddr. The flags are cleared by the pin itself, not
  // by the synchronized reset, so that an access made in the cycles after
  // rst_n rises is kept and carried out once the internal reset ends. The
  // master is idle while rst_n is low, so their D input is 0 when the pin
  // releases them.
  logic        capture_valid;
  logic        capture_new;
  logic [15:0] capture_addr;
  logic        capture_write;
  logic [2:0]  capture_size;
  logic        live;
  logic        access_start;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      capture_valid <= 1'b0;
      capture_new   <= 1'b0;
    end else if (hready) begin
      capture_valid <= hsel && htrans[1];
      capture_new   <= hsel && htrans[1];
    end else if (access_start) begin
      capture_new <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      capture_addr  <= haddr[15:0];
      capture_write <= hwrite;
      capture_size  <= hsize;
    end
  end

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  logic        write_pending;
  logic [2:0]  write_index;
  logic        write_now;
  logic        access_valid;
  logic [15:0] access_addr;
  logic        access_write;
  logic [2:0]  access_size;
  access_t     access;
  logic [2:0]  top_index;
  logic [1:0]  part_index;
  logic [7:0]  part_addr;
  logic        enable_next;
  logic        engine_idle;

  assign access_valid = capture_valid;
  assign access_addr  = capture_addr;
  assign access_write = capture_write;
  assign access_size  = capture_size;
  assign access_start = live && capture_new && engine_idle;
  assign top_index    = access_addr[4:2];
  assign part_index   = access_addr[11:10];

  always_comb begin
    access    = ACCESS_ERROR;
    part_addr = 8'd0;
    if (!access_valid) begin
      access = ACCESS_NONE;
    end else if ((access_size != 3'd2) || (access_addr[1:0] != 2'd0)) begin
      access = ACCESS_ERROR;
    end else if (access_addr[15:5] == 11'd0) begin
      if (!access_write) begin
        access = ACCESS_READ;
      end else if ((top_index == REG_STATUS) || (top_index == REG_POSITION) || (top_index == REG_BIN)) begin
        access = ACCESS_ERROR;
      end else begin
        access = ACCESS_WRITE;
      end
    end else if (access_addr[15:12] == 4'h1) begin
      if (!access_addr[9] && (access_addr[8:3] < 6'(GEOM_NODES))) begin
        part_addr = {1'b0, access_addr[8:3], access_addr[2]};
        // Geometry changes only while paused and not being enabled now
        if (!access_write || (paused && !enable_next)) begin
          access = ACCESS_PART;
        end
      end else if (access_addr[9:0] == 10'h200) begin
        part_addr = CFG_PERR_COUNT;
        access    = ACCESS_PART;
      end else if ((access_addr[9:0] == 10'h204) && !access_write) begin
        part_addr = CFG_PERR_ADDR;
        access    = ACCESS_PART;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------

  logic [15:0] encoder_errors;
  logic [15:0] link_errors;
  logic [15:0] bin_width_next;
  logic [15:0] hysteresis_next;
  logic [15:0] encoder_errors_next;
  logic [15:0] link_errors_next;
  logic        encoder_step;
  logic        link_step;

  // The write data is registered in the wait state, while the master
  // already drives it, so that hwdata reaches no logic.
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (access_start) begin
      write_data <= hwdata[15:0];
    end
  end

  assign write_now    = write_pending && hreadyout;
  assign encoder_step = encoder_error && (encoder_errors != 16'hffff);
  assign link_step    = link_error && (link_errors != 16'hffff);

  // A write clears a counter even when an event arrives in the same cycle
  always_comb begin
    enable_next         = enable;
    bin_width_next      = bin_width;
    hysteresis_next     = hysteresis;
    encoder_errors_next = encoder_errors + {15'd0, encoder_step};
    link_errors_next    = link_errors + {15'd0, link_step};
    if (write_now) begin
      case (write_index)
        REG_CTRL:        enable_next         = write_data[0];
        REG_BIN_WIDTH:   bin_width_next      = write_data;
        REG_HYST:        hysteresis_next     = write_data;
        REG_ENC_ERRORS:  encoder_errors_next = 16'd0;
        REG_LINK_ERRORS: link_errors_next    = 16'd0;
        default:         ;
      endcase
    end
  end

  logic ctrl_write;

  assign ctrl_write = write_now && (write_index == REG_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      close_request   <= 1'b0;
      zero            <= 1'b0;
      bin_width       <= 16'd1024;
      hysteresis      <= 16'd0;
      encoder_errors  <= 16'd0;
      link_errors     <= 16'd0;
      encoder_counted <= 1'b0;
      link_counted    <= 1'b0;
    end else begin
      enable          <= enable_next;
      close_request   <= ctrl_write && write_data[1];
      zero            <= ctrl_write && write_data[2];
      bin_width       <= bin_width_next;
      hysteresis      <= hysteresis_next;
      encoder_errors  <= encoder_errors_next;
      link_errors     <= link_errors_next;
      encoder_counted <= encoder_step;
      link_counted    <= link_step;
    end
  end

  // Status comes from across the die, so it is read from a local copy
  // one cycle behind its sources.
  logic [5:0] status_copy;

  always_ff @(posedge clk) begin
    status_copy <= {draining, ring_count, slice_open, paused};
  end

  // Reads see a write that completes in the same cycle. The write is
  // forwarded here, from the local write data, and not through each
  // register's next-state logic, which the placer puts beside the
  // register's users across the die: the read went out to it and back
  // in one cycle (-1.9 ns at slow in the top's placement, run
  // top-route-2). The values read are the same.
  logic        forward;
  logic [31:0] read_value;

  assign forward = write_now && (write_index == top_index);

  always_comb begin
    case (top_index)
      REG_CTRL:        read_value = {31'd0, forward ? write_data[0] : enable};
      REG_STATUS:      read_value = {26'd0, status_copy};
      REG_BIN_WIDTH:   read_value = {16'd0, forward ? write_data : bin_width};
      REG_HYST:        read_value = {16'd0, forward ? write_data : hysteresis};
      REG_POSITION:    read_value = position;
      REG_BIN:         read_value = {{16{bin[15]}}, bin};
      REG_ENC_ERRORS:  read_value = {16'd0, forward ? 16'd0 : encoder_errors + {15'd0, encoder_step}};
      REG_LINK_ERRORS: read_value = {16'd0, forward ? 16'd0 : link_errors + {15'd0, link_step}};
      default:         read_value = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------
  // Data phase
  // ----------------------------------------------------------------------

  logic        out_ready;
  logic        error_first;
  logic        error_second;
  logic        part_launch;
  logic        part_wait;
  logic [1:0]  request_part;
  logic [7:0]  request_addr;
  logic        request_write;
  logic        response_valid;
  logic [15:0] response_data;

  assign engine_idle = !error_first && !part_launch && !part_wait;

  // The two ERROR cycles have no reset, so a response that has begun
  // finishes its second cycle when rst_n is asserted between them.
  always_ff @(posedge clk) begin
    error_first  <= access_start && (access == ACCESS_ERROR);
    error_second <= error_first;
  end

  assign hresp     = error_first || error_second;
  assign hreadyout = error_second || (out_ready && !error_first && !capture_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live          <= 1'b0;
      out_ready     <= 1'b1;
      hrdata        <= 32'd0;
      write_pending <= 1'b0;
      write_index   <= 3'd0;
      part_launch   <= 1'b0;
      part_wait     <= 1'b0;
      request_part  <= 2'd0;
      request_addr  <= 8'd0;
      request_write <= 1'b0;
    end else begin
      live <= 1'b1;

      if (write_now) begin
        write_pending <= 1'b0;
      end

      if (part_launch) begin
        part_launch <= 1'b0;
        part_wait   <= 1'b1;
      end else if (part_wait) begin
        if (response_valid) begin
          part_wait <= 1'b0;
          out_ready <= 1'b1;
          if (request_addr == CFG_PERR_ADDR) begin
            hrdata <= {response_data[15], 18'd0, response_data[15] ? request_part : 2'd0, response_data[10:0]};
          end else begin
            hrdata <= {16'd0, response_data};
          end
        end
      end else if (access_start) begin
        case (access)
          ACCESS_READ: begin
            out_ready <= 1'b1;
            hrdata    <= read_value;
          end
          ACCESS_WRITE: begin
            out_ready     <= 1'b1;
            write_pending <= 1'b1;
            write_index   <= top_index;
          end
          ACCESS_PART: begin
            out_ready     <= 1'b0;
            part_launch   <= 1'b1;
            request_part  <= part_index;
            request_addr  <= part_addr;
            request_write <= access_write;
          end
          default: begin
            out_ready <= 1'b1;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------
  // Register bus
  // ----------------------------------------------------------------------

  logic        request_valid;
  logic [15:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= part_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (part_launch) begin
      request_wdata <= request_write ? write_data : 16'd0;
    end
  end

  // One station serves the two partitions of a column pair, which face
  // each other across the spine (u_part0 and u_part2, u_part1 and
  // u_part3). Each partition has its own cfg_valid, and only one request
  // is outstanding, so the pair shares the request fields and the
  // response register.
  logic [1:0]       response_hit;
  logic [1:0][15:0] response_word;
  logic [3:0]       select;

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic cfg_valid_q;

    assign select[p] = request_valid && (request_part == 2'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_valid_q <= 1'b0;
      end else begin
        cfg_valid_q <= select[p];
      end
    end

    assign cfg_valid[p] = cfg_valid_q;
  end

  for (genvar s = 0; s < 2; s++) begin : g_pair
    logic        cfg_write_q;
    logic [7:0]  cfg_addr_q;
    logic [15:0] cfg_wdata_q;
    logic        cfg_rvalid_q;
    logic [15:0] cfg_rdata_q;
    logic        station_clk;
    logic        answer;

    assign answer = cfg_rvalid[s] || cfg_rvalid[s + 2];

    vsa_clkgate u_gate (
      .clk     (clk),
      .en      (select[s] || select[s + 2]),
      .test_en (test_mode),
      .gclk    (station_clk)
    );

    always_ff @(posedge station_clk) begin
      cfg_write_q <= request_write;
      cfg_addr_q  <= request_addr;
      cfg_wdata_q <= request_wdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_rvalid_q <= 1'b0;
      end else begin
        cfg_rvalid_q <= answer;
      end
    end

    always_ff @(posedge clk) begin
      if (answer) begin
        cfg_rdata_q <= cfg_rvalid[s] ? cfg_rdata[s] : cfg_rdata[s + 2];
      end
    end

    assign cfg_write[s]      = cfg_write_q;
    assign cfg_write[s + 2]  = cfg_write_q;
    assign cfg_addr[s]       = cfg_addr_q;
    assign cfg_addr[s + 2]   = cfg_addr_q;
    assign cfg_wdata[s]      = cfg_wdata_q;
    assign cfg_wdata[s + 2]  = cfg_wdata_q;
    assign response_hit[s]   = cfg_rvalid_q;
    assign response_word[s]  = cfg_rvalid_q ? cfg_rdata_q : 16'd0;
  end

  assign response_valid = |response_hit;
  assign response_data  = response_word[0] | response_word[1];

endmodule
