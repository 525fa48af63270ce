// ----------------------------------------------------------------------
// vsa_pctl.sv: partition sequencer, slice state and register bus
// ----------------------------------------------------------------------

module vsa_pctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_frame,
  input  logic        ctl_first,
  input  logic        ctl_close,
  output logic        st_ready,
  output logic        st_busy,
  output logic        st_closed,

  input  logic        dr_req,
  input  logic        dr_credit,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,

  output logic        sweep_valid,
  output logic [10:0] sweep_index,
  output logic        sweep_first,
  output logic        sweep_bank,

  input  logic        read_valid,
  input  logic [10:0] read_index,
  input  logic        sweep_done,

  output logic        node_write,
  output logic [6:0]  node_address,
  output logic [15:0] node_data,
  input  logic [15:0] node_read_data,

  input  logic        parity_error,
  input  logic [10:0] parity_index,

  output logic        drain_read,
  output logic [8:0]  drain_word,
  output logic        drain_bank,
  output logic        drain_last
);

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  logic        ctl_frame_q;
  logic        ctl_first_q;
  logic        ctl_close_q;
  logic        dr_req_q;
  logic        dr_credit_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_frame_q <= 1'b0;
      ctl_first_q <= 1'b0;
      ctl_close_q <= 1'b0;
      dr_req_q    <= 1'b0;
      dr_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q  <= '0;
    end else begin
      ctl_frame_q <= ctl_frame;
      ctl_first_q <= ctl_first;
      ctl_close_q <= ctl_close;
      dr_req_q    <= dr_req;
      dr_credit_q <= dr_credit;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q  <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    cfg_wdata_q <= cfg_wdata;
  end

  // ----------------------------------------------------------------------
  // Frame and slice sequencing
  // ----------------------------------------------------------------------

  logic        slice_open_q;
  logic        frame_pending_q;
  logic        pending_new_q;
  logic        close_mark_q;
  logic        close_deferred_q;
  logic        sweep_run_q;
  logic [10:0] sweep_index_q;
  logic        sweep_first_q;
  logic        bank_q;
  logic        flight_q;
  logic [1:0]  full_q;
  logic        oldest_q;
  logic        drain_done;

  logic frame_request;
  logic request_new;
  logic implicit_close;
  logic close_accept;
  logic start;
  logic close_done;
  logic sweep_end;

  logic frame_pending_next;
  logic close_mark_next;
  logic close_deferred_next;
  logic sweep_run_next;
  logic flight_next;

  // A frame opens a new slice on ctl_first, or when no slice is open. A
  // ctl_first that arrives with a slice still open closes that slice first.
  assign frame_request  = ctl_frame_q | frame_pending_q;
  assign request_new    = ctl_frame_q ? (ctl_first_q | ~slice_open_q) : pending_new_q;
  assign implicit_close = ctl_frame_q & ctl_first_q & slice_open_q;
  assign close_accept   = ctl_close_q & (slice_open_q | ctl_frame_q);

  // The first voxel of a new slice waits here until the other bank is free
  assign start = frame_request & ~sweep_run_q & ~flight_q & ~close_mark_q & ~implicit_close
               & (~request_new | ~full_q[~bank_q]);

  // A close completes once the last voxel write of its slice has been made
  assign close_done = close_mark_q & ~sweep_run_q & ~flight_q;
  assign sweep_end  = sweep_run_q & (sweep_index_q == 11'd2047);

  always_comb begin
    frame_pending_next  = frame_request & ~start;
    sweep_run_next      = start | (sweep_run_q & ~sweep_end);
    flight_next         = start | (flight_q & ~sweep_done);

    // A close that meets a waiting frame applies after that frame's sweep
    close_mark_next     = close_mark_q & ~close_done;
    close_deferred_next = close_deferred_q;
    if (implicit_close | (close_accept & ~frame_pending_next)) begin
      close_mark_next = 1'b1;
    end
    if (start & close_deferred_q) begin
      close_mark_next     = 1'b1;
      close_deferred_next = 1'b0;
    end
    if (close_accept & frame_pending_next) begin
      close_deferred_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_open_q     <= 1'b0;
      frame_pending_q  <= 1'b0;
      pending_new_q    <= 1'b0;
      close_mark_q     <= 1'b0;
      close_deferred_q <= 1'b0;
      sweep_run_q      <= 1'b0;
      sweep_index_q    <= '0;
      sweep_first_q    <= 1'b0;
      bank_q           <= 1'b1;
      flight_q         <= 1'b0;
    end else begin
      slice_open_q     <= ~close_accept & (slice_open_q | ctl_frame_q);
      frame_pending_q  <= frame_pending_next;
      pending_new_q    <= request_new;
      close_mark_q     <= close_mark_next;
      close_deferred_q <= close_deferred_next;
      sweep_run_q      <= sweep_run_next;
      flight_q         <= flight_next;

      if (start) begin
        sweep_index_q <= '0;
        sweep_first_q <= request_new;
        bank_q        <= bank_q ^ request_new;
      end else if (sweep_run_q) begin
        sweep_index_q <= sweep_index_q + 1'b1;
      end
    end
  end

  assign sweep_valid = sweep_run_q;
  assign sweep_index = sweep_index_q;
  assign sweep_first = sweep_first_q;
  assign sweep_bank  = bank_q;

  // ----------------------------------------------------------------------
  // Bank state
  // ----------------------------------------------------------------------

  logic [1:0] full_next;
  logic       oldest_next;

  // A closing bank is the oldest unless the other one still waits to drain
  always_comb begin
    full_next   = full_q;
    oldest_next = oldest_q;
    if (drain_done) begin
      full_next[oldest_q] = 1'b0;
      oldest_next         = ~oldest_q;
    end
    if (close_done) begin
      if (!full_next[~bank_q]) begin
        oldest_next = bank_q;
      end
      full_next[bank_q] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q   <= '0;
      oldest_q <= 1'b0;
    end else begin
      full_q   <= full_next;
      oldest_q <= oldest_next;
    end
  end

  // ----------------------------------------------------------------------
  // Drain
  // ----------------------------------------------------------------------

  logic       drain_request_q;
  logic       drain_active_q;
  logic [8:0] drain_word_q;
  logic [9:0] credit_q;
  logic       drain_start;

  assign drain_start = drain_request_q & ~drain_active_q & full_q[oldest_q];
  assign drain_read  = drain_active_q & (credit_q != '0);
  assign drain_done  = drain_read & (drain_word_q == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_request_q <= 1'b0;
      drain_active_q  <= 1'b0;
      drain_word_q    <= '0;
      credit_q        <= '0;
    end else begin
      if (dr_req_q) begin
        drain_request_q <= 1'b1;
      end else if (drain_start) begin
        drain_request_q <= 1'b0;
      end

      if (drain_start) begin
        drain_active_q <= 1'b1;
        drain_word_q   <= '0;
      end else if (drain_read) begin
        drain_word_q <= drain_word_q + 1'b1;
        if (drain_done) begin
          drain_active_q <= 1'b0;
        end
      end

      credit_q <= credit_q + 10'(dr_credit_q) - 10'(drain_read);
    end
  end

  assign drain_word = drain_word_q;
  assign drain_bank = oldest_q;
  assign drain_last = drain_done;

  // ----------------------------------------------------------------------
  // Status outputs
  // ----------------------------------------------------------------------

  logic st_ready_q;
  logic st_busy_q;
  logic st_closed_q;
  logic busy_next;

  assign busy_next = frame_pending_next | sweep_run_next | flight_next | close_mark_next
                   | close_deferred_next;

  // st_ready rises with the register that presents the last frame-store read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ready_q  <= 1'b0;
      st_busy_q   <= 1'b0;
      st_closed_q <= 1'b0;
    end else begin
      st_ready_q  <= read_valid & (read_index == 11'd2047);
      st_busy_q   <= busy_next;
      st_closed_q <= close_done;
    end
  end

  assign st_ready  = st_ready_q;
  assign st_busy   = st_busy_q;
  assign st_closed = st_closed_q;

  // ----------------------------------------------------------------------
  // Register bus
  // ----------------------------------------------------------------------

  localparam logic [7:0] PERR_COUNT = 8'h80;
  localparam logic [7:0] PERR_ADDR  = 8'h81;

  logic        perr_clear;
  logic [15:0] perr_count_q;
  logic        perr_seen_q;
  logic [15:0] read_value;
  logic        cfg_rvalid_q;
  logic [15:0] cfg_rdata_q;

  assign node_write   = cfg_valid_q & cfg_write_q & ~cfg_addr_q[7];
  assign node_address = cfg_addr_q[6:0];
  assign node_data    = cfg_wdata_q;
  assign perr_clear   = cfg_valid_q & cfg_write_q & (cfg_addr_q == PERR_COUNT);

  // An error counted in the cycle of a clearing write is kept, so none is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perr_count_q <= '0;
      perr_seen_q  <= 1'b0;
    end else begin
      if (perr_clear) begin
        perr_count_q <= 16'(parity_error);
      end else if (parity_error & (perr_count_q != 16'hffff)) begin
        perr_count_q <= perr_count_q + 1'b1;
      end
      if (parity_error) begin
        perr_seen_q <= 1'b1;
      end
    end
  end

  // A read is answered a cycle after the node table's registered
  // readback, so the request fields are held one cycle longer.
  logic       read_valid_q;
  logic       read_write_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_write_q <= 1'b0;
      read_addr_q  <= '0;
    end else begin
      read_valid_q <= cfg_valid_q;
      read_write_q <= cfg_write_q;
      read_addr_q  <= cfg_addr_q;
    end
  end

  always_comb begin
    if (!read_addr_q[7]) begin
      read_value = node_read_data;
    end else if (read_addr_q == PERR_COUNT) begin
      read_value = perr_count_q;
    end else if (read_addr_q == PERR_ADDR) begin
      read_value = {perr_seen_q, 4'd0, parity_index};
    end else begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid_q <= 1'b0;
      cfg_rdata_q  <= '0;
    end else begin
      cfg_rvalid_q <= read_valid_q;
      cfg_rdata_q  <= (read_valid_q & ~read_write_q) ? read_value : 16'd0;
    end
  end

  assign cfg_rvalid = cfg_rvalid_q;
  assign cfg_rdata  = cfg_rdata_q;

endmodule
