// ----------------------------------------------------------------------
// vsa_bcast.sv: frame broadcast, stations and slice control
// ----------------------------------------------------------------------

module vsa_bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // register file
  input  logic             enable,
  input  logic             close_request,
  output logic             paused,
  output logic             slice_open,
  output logic             closing,

  // ring
  input  logic             ring_full,
  input  logic [1:0]       ring_head_slot,
  input  logic [15:0]      ring_head_bin,
  input  logic [3:0][63:0] ring_capture,
  output logic             ring_read,
  output logic [8:0]       ring_read_addr,
  output logic             ring_release,

  // partitions
  output logic [3:0]       bc_valid,
  output logic [3:0][8:0]  bc_addr,
  output logic [3:0][63:0] bc_data,
  output logic [3:0]       ctl_frame,
  output logic [3:0]       ctl_first,
  output logic [3:0]       ctl_close,
  input  logic [3:0]       st_ready,
  input  logic [3:0]       st_busy,
  input  logic [3:0]       st_closed,
  input  logic [3:0]       st_perr,

  // closed slices toward the drain
  output logic             slice_valid,
  input  logic             slice_ready,
  output logic [15:0]      slice_bin,
  output logic [15:0]      slice_seq,
  output logic [15:0]      slice_frames,
  output logic             slice_perr
);

  // A ctl_ pulse takes two cycles to reach the partition's input register,
  // and st_busy must rise within five cycles after that.
  localparam int GUARD = 8;

  // ----------------------------------------------------------------------
  // Status receivers
  // ----------------------------------------------------------------------

  logic [3:0] st_ready_q;
  logic [3:0] st_busy_q;
  logic [3:0] st_closed_q;
  logic [3:0] st_perr_q;

  for (genvar p = 0; p < 4; p++) begin : g_status
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        st_ready_q[p]  <= 1'b0;
        st_busy_q[p]   <= 1'b0;
        st_closed_q[p] <= 1'b0;
        st_perr_q[p]   <= 1'b0;
      end else begin
        st_ready_q[p]  <= st_ready[p];
        st_busy_q[p]   <= st_busy[p];
        st_closed_q[p] <= st_closed[p];
        st_perr_q[p]   <= st_perr[p];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame boundary decisions
  // ----------------------------------------------------------------------

  logic        busy;
  logic [3:0]  ready_seen;
  logic        ready_all;
  logic        close_pending;
  logic [15:0] open_bin;
  logic        new_bin;
  logic        do_close;
  logic        do_start;

  assign ready_all = &(ready_seen | st_ready_q);
  assign new_bin   = slice_open && (ring_head_bin != open_bin);
  assign do_close  = !busy && !closing && slice_open && (close_pending || (enable && ring_full && new_bin));
  assign do_start  = !busy && enable && ring_full && ready_all && !close_pending && !new_bin;

  // ----------------------------------------------------------------------
  // Ring reads
  // ----------------------------------------------------------------------

  // The first read is issued in the cycle of the decision, so that the
  // ring SRAM samples word 0 three cycles after st_ready leaves a partition.
  logic       reading;
  logic [8:0] read_index;
  logic       frame_first;

  assign ring_read      = do_start || reading;
  assign ring_read_addr = reading ? read_index : 9'd0;
  assign ring_release   = reading && (read_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_index <= 9'd0;
    end else if (do_start) begin
      reading    <= 1'b1;
      read_index <= 9'd1;
    end else if (reading) begin
      reading    <= (read_index != 9'd511);
      read_index <= read_index + 9'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Read pipeline beside the ring
  // ----------------------------------------------------------------------

  // Stages 1 to 3 follow the SRAM input register, the SRAM and the DOUT
  // capture register of the slot.
  logic [2:0]       pipe_valid;
  logic [2:0][8:0]  pipe_addr;
  logic [2:0][1:0]  pipe_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      pipe_addr  <= '0;
      pipe_slot  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], ring_read};
      pipe_addr  <= {pipe_addr[1:0], ring_read_addr};
      pipe_slot  <= {pipe_slot[1:0], ring_head_slot};
    end
  end

  // ----------------------------------------------------------------------
  // Station S1, spine east end
  // ----------------------------------------------------------------------

  logic        bc_s1_valid_q;
  logic [8:0]  bc_s1_addr_q;
  logic [63:0] bc_s1_data_q;
  logic        bc_s1_frame_q;
  logic        bc_s1_first_q;
  logic        bc_s1_close_q;
  logic        s1_clk;
  logic        frame_done;

  assign frame_done = bc_s1_valid_q && (bc_s1_addr_q == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_s1_valid_q <= 1'b0;
      bc_s1_frame_q <= 1'b0;
      bc_s1_first_q <= 1'b0;
      bc_s1_close_q <= 1'b0;
    end else begin
      bc_s1_valid_q <= pipe_valid[2];
      bc_s1_frame_q <= frame_done;
      bc_s1_first_q <= frame_done && frame_first;
      bc_s1_close_q <= do_close;
    end
  end

  vsa_clkgate u_s1_gate (
    .clk     (clk),
    .en      (pipe_valid[2]),
    .test_en (test_mode),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    bc_s1_addr_q <= pipe_addr[2];
    bc_s1_data_q <= ring_capture[pipe_slot[2]];
  end

  // ----------------------------------------------------------------------
  // Station S2, one copy beside each partition
  // ----------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic        bc_s2_valid_q;
    logic [8:0]  bc_s2_addr_q;
    logic [63:0] bc_s2_data_q;
    logic        bc_s2_frame_q;
    logic        bc_s2_first_q;
    logic        bc_s2_close_q;
    logic        s2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_s2_valid_q <= 1'b0;
        bc_s2_frame_q <= 1'b0;
        bc_s2_first_q <= 1'b0;
        bc_s2_close_q <= 1'b0;
      end else begin
        bc_s2_valid_q <= bc_s1_valid_q;
        bc_s2_frame_q <= bc_s1_frame_q;
        bc_s2_first_q <= bc_s1_first_q;
        bc_s2_close_q <= bc_s1_close_q;
      end
    end

    vsa_clkgate u_s2_gate (
      .clk     (clk),
      .en      (bc_s1_valid_q),
      .test_en (test_mode),
      .gclk    (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
      bc_s2_addr_q <= bc_s1_addr_q;
      bc_s2_data_q <= bc_s1_data_q;
    end

    assign bc_valid[p]  = bc_s2_valid_q;
    assign bc_addr[p]   = bc_s2_addr_q;
    assign bc_data[p]   = bc_s2_data_q;
    assign ctl_frame[p] = bc_s2_frame_q;
    assign ctl_first[p] = bc_s2_first_q;
    assign ctl_close[p] = bc_s2_close_q;
  end

  // ----------------------------------------------------------------------
  // Frame and slice state
  // ----------------------------------------------------------------------

  logic [15:0] open_seq;
  logic [15:0] open_frames;
  logic        open_perr;
  logic        perr_any;

  assign perr_any = |st_perr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      ready_seen    <= 4'hf;
      frame_first   <= 1'b0;
      close_pending <= 1'b0;
      slice_open    <= 1'b0;
      open_bin      <= 16'd0;
      open_seq      <= 16'd0;
      open_frames   <= 16'd0;
      open_perr     <= 1'b0;
    end else begin
      if (do_start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end

      if (do_start) begin
        ready_seen <= 4'h0;
      end else begin
        ready_seen <= ready_seen | st_ready_q;
      end

      if (do_close) begin
        close_pending <= 1'b0;
      end else if (close_request && slice_open) begin
        close_pending <= 1'b1;
      end

      // Frames saturate at the width of the header field
      if (do_close) begin
        slice_open  <= 1'b0;
        open_seq    <= open_seq + 16'd1;
        open_frames <= 16'd0;
        open_perr   <= 1'b0;
      end else if (do_start) begin
        slice_open  <= 1'b1;
        frame_first <= !slice_open;
        open_bin    <= ring_head_bin;
        if (open_frames != 16'hffff) begin
          open_frames <= open_frames + 16'd1;
        end
        if (perr_any && !closing) begin
          open_perr <= 1'b1;
        end
      end else if (perr_any && !closing) begin
        open_perr <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Closing slice
  // ----------------------------------------------------------------------

  // Parity events between ctl_close and the last st_closed belong to the
  // closing slice, because the next slice's sweep cannot start before them.
  logic [3:0] closed_seen;

  assign slice_valid = closing && (&closed_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing      <= 1'b0;
      closed_seen  <= 4'h0;
      slice_bin    <= 16'd0;
      slice_seq    <= 16'd0;
      slice_frames <= 16'd0;
      slice_perr   <= 1'b0;
    end else if (do_close) begin
      closing      <= 1'b1;
      closed_seen  <= 4'h0;
      slice_bin    <= open_bin;
      slice_seq    <= open_seq;
      slice_frames <= open_frames;
      slice_perr   <= open_perr || perr_any;
    end else if (closing) begin
      closed_seen <= closed_seen | st_closed_q;
      if (perr_any) begin
        slice_perr <= 1'b1;
      end
      if (slice_valid && slice_ready) begin
        closing <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pause acknowledge
  // ----------------------------------------------------------------------

  logic [3:0] guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard  <= 4'd0;
      paused <= 1'b1;
    end else begin
      if (bc_s1_frame_q || bc_s1_close_q) begin
        guard <= 4'(GUARD);
      end else if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end
      paused <= !enable && !busy && (guard == 4'd0) && !(bc_s1_frame_q || bc_s1_close_q) && !(|st_busy_q);
    end
  end

endmodule
