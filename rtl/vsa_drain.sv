// ----------------------------------------------------------------------
// vsa_drain.sv: slice drain, merge and volume output
// ----------------------------------------------------------------------

module vsa_drain #(
  parameter int DEPTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // closed slices from the broadcast
  input  logic             slice_valid,
  output logic             slice_ready,
  input  logic [15:0]      slice_bin,
  input  logic [15:0]      slice_seq,
  input  logic [15:0]      slice_frames,
  input  logic             slice_perr,

  // error events since the last header
  input  logic             link_counted,
  input  logic             encoder_counted,
  output logic             draining,

  // partitions
  output logic [3:0]       dr_req,
  output logic [3:0]       dr_credit,
  input  logic [3:0]       dr_valid,
  input  logic [3:0]       dr_last,
  input  logic [3:0][63:0] dr_data,

  // volume output
  output logic             vo_valid,
  input  logic             vo_ready,
  output logic [63:0]      vo_data,
  output logic             vo_last
);

  localparam int AW = $clog2(DEPTH);

  // ----------------------------------------------------------------------
  // Slice record and header
  // ----------------------------------------------------------------------

  logic        active;
  logic        accept;
  logic        header_pending;
  logic [15:0] record_bin;
  logic [15:0] record_seq;
  logic [15:0] record_frames;
  logic        record_perr;
  logic        link_flag;
  logic        encoder_flag;
  logic        header_take;
  logic [63:0] header;

  assign slice_ready = !active;
  assign accept      = slice_valid && !active;

  assign header = {13'd0, encoder_flag || encoder_counted, link_flag || link_counted,
                   record_perr, record_frames, record_seq, record_bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_bin    <= 16'd0;
      record_seq    <= 16'd0;
      record_frames <= 16'd0;
      record_perr   <= 1'b0;
    end else if (accept) begin
      record_bin    <= slice_bin;
      record_seq    <= slice_seq;
      record_frames <= slice_frames;
      record_perr   <= slice_perr;
    end
  end

  // The error flags are taken when the header enters the output pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_flag    <= 1'b0;
      encoder_flag <= 1'b0;
    end else if (header_take) begin
      link_flag    <= 1'b0;
      encoder_flag <= 1'b0;
    end else begin
      link_flag    <= link_flag || link_counted;
      encoder_flag <= encoder_flag || encoder_counted;
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  // One receiver serves the partitions in turn. The next partition gets
  // its first credit only once the last word of the one before has
  // arrived, so words of two partitions never meet at the receiver. The
  // credit round trip is 11 cycles (5 in the top, 6 in the partition
  // from dr_credit to dr_valid), and 14 entries keep vo_ at one word per
  // cycle within a partition. Credits in flight plus words held never
  // exceed the depth.
  logic [1:0]  source;
  logic        merge_load;
  logic [1:0]  credit_source;
  logic [9:0]  credits_left;
  logic        credit_wait;
  logic [AW:0] room;
  logic        issue;
  logic        pop;
  logic        receive_valid;
  logic        receive_last;
  logic        dr_req_q;
  logic [3:0]  dr_credit_q;

  assign issue = (room != '0) && (credits_left != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_source <= 2'd0;
      credits_left  <= 10'd0;
      credit_wait   <= 1'b0;
      room          <= (AW + 1)'(DEPTH);
      dr_req_q      <= 1'b0;
      dr_credit_q   <= 4'd0;
    end else begin
      dr_req_q    <= accept;
      dr_credit_q <= issue ? 4'(1) << credit_source : 4'd0;
      room        <= room - {{AW{1'b0}}, issue} + {{AW{1'b0}}, pop};
      if (accept) begin
        credit_source <= 2'd0;
        credits_left  <= 10'd512;
      end else if (credit_wait && receive_valid && receive_last) begin
        credit_source <= credit_source + 2'd1;
        credits_left  <= 10'd512;
        credit_wait   <= 1'b0;
      end else if (issue) begin
        credits_left <= credits_left - 10'd1;
        if ((credits_left == 10'd1) && (credit_source != 2'd3)) begin
          credit_wait <= 1'b1;
        end
      end
    end
  end

  assign dr_req    = {4{dr_req_q}};
  assign dr_credit = dr_credit_q;

  // ----------------------------------------------------------------------
  // Receiver
  // ----------------------------------------------------------------------

  // The two partitions of a column pair face each other across the spine
  // (u_part0 and u_part2, u_part1 and u_part3) and share one station
  // register there. Only the partition that holds credits sends, so the
  // station takes whichever of the two is valid, and the two stations
  // are merged by an OR of their valid-masked words. The spine then
  // carries one word from each pair to the receiver, not one from each
  // partition.
  logic [1:0]       station_valid;
  logic [1:0][64:0] station_word;
  logic [64:0]      receive_word;

  for (genvar s = 0; s < 2; s++) begin : g_pair
    logic        valid_q;
    logic [64:0] word_q;
    logic        arrive;

    assign arrive = dr_valid[s] || dr_valid[s + 2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= arrive;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        word_q <= dr_valid[s] ? {dr_last[s], dr_data[s]} : {dr_last[s + 2], dr_data[s + 2]};
      end
    end

    assign station_valid[s] = valid_q;
    assign station_word[s]  = valid_q ? word_q : 65'd0;
  end

  assign receive_valid = |station_valid;
  assign receive_word  = station_word[0] | station_word[1];
  assign receive_last  = receive_word[64];

  logic [AW-1:0]          write_ptr;
  logic [AW-1:0]          read_ptr;
  logic [AW:0]            held;
  logic [DEPTH-1:0][64:0] entries;
  logic                   fifo_empty;
  logic [64:0]            fifo_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      held      <= '0;
    end else begin
      if (receive_valid) begin
        write_ptr <= (write_ptr == AW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == AW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      held <= held + {{AW{1'b0}}, receive_valid} - {{AW{1'b0}}, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [64:0] word_q;

    vsa_clkgate u_gate (
      .clk     (clk),
      .en      (receive_valid && (write_ptr == AW'(i))),
      .test_en (test_mode),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= receive_word;
    end

    assign entries[i] = word_q;
  end

  assign fifo_empty = (held == '0);
  assign fifo_head  = entries[read_ptr];
  assign pop        = merge_load && !header_pending && active && !fifo_empty;

  // ----------------------------------------------------------------------
  // Merge in partition order
  // ----------------------------------------------------------------------

  logic        merge_valid;
  logic [63:0] merge_data;
  logic        merge_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        word_take;
  logic [64:0] word;

  assign merge_load  = !merge_valid || !skid_valid;
  assign header_take = merge_load && header_pending;
  assign word        = fifo_head;
  assign word_take   = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      header_pending <= 1'b0;
      source         <= 2'd0;
      merge_valid    <= 1'b0;
      merge_data     <= 64'd0;
      merge_last     <= 1'b0;
    end else begin
      if (accept) begin
        active         <= 1'b1;
        header_pending <= 1'b1;
        source         <= 2'd0;
      end else if (header_take) begin
        header_pending <= 1'b0;
      end else if (word_take && word[64]) begin
        source <= source + 2'd1;
        if (source == 2'd3) begin
          active <= 1'b0;
        end
      end

      if (merge_load) begin
        merge_valid <= header_take || word_take;
        merge_data  <= header_take ? header : word[63:0];
        merge_last  <= word_take && word[64] && (source == 2'd3);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output register and skid buffer
  // ----------------------------------------------------------------------

  // vo_ready only steers these registers, and the merge above sees the
  // registered skid state, so the port has a short path.
  logic output_load;
  logic merge_move;

  assign output_load = !vo_valid || vo_ready;
  assign merge_move  = merge_valid && !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vo_valid   <= 1'b0;
      vo_data    <= 64'd0;
      vo_last    <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= 64'd0;
      skid_last  <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        vo_valid   <= 1'b1;
        vo_data    <= skid_data;
        vo_last    <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        vo_valid <= merge_move;
        if (merge_move) begin
          vo_data <= merge_data;
          vo_last <= merge_last;
        end
      end
    end else if (merge_move) begin
      skid_valid <= 1'b1;
      skid_data  <= merge_data;
      skid_last  <= merge_last;
    end
  end

  assign draining = active || merge_valid || skid_valid || vo_valid;

endmodule
