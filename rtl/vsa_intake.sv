// ----------------------------------------------------------------------
// vsa_intake.sv: frame link receiver and clock-crossing FIFO
// ----------------------------------------------------------------------

module vsa_intake #(
  parameter int DEPTH = 8
) (
  input  logic        test_mode,

  // link side
  input  logic        fl_clk,
  input  logic        link_rst_n,
  input  logic        fl_valid,
  output logic        fl_ready,
  input  logic [63:0] fl_data,
  input  logic        fl_last,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic [15:0] bin,
  input  logic        ring_free,
  output logic        ring_write,
  output logic [8:0]  ring_addr,
  output logic [63:0] ring_data,
  output logic        ring_commit,
  output logic [15:0] ring_bin,
  output logic        link_error
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Handshake flags between the two sides
  logic writer_running;
  logic reader_running;
  logic reader_live;
  logic writer_live;
  logic link_up;

  // Crossing pointers and events
  logic [AW:0] write_gray;
  logic [AW:0] read_gray;
  logic [AW:0] write_gray_core;
  logic [AW:0] read_gray_link;
  logic        start_toggle;
  logic        start_toggle_core;
  logic        ack_toggle;
  logic        ack_toggle_link;

  // ======================================================================
  // Link side (fl_clk)
  // ======================================================================

  // ----------------------------------------------------------------------
  // Reader state seen from the link side
  // ----------------------------------------------------------------------

  // These synchronizers run through the link reset, so that the write
  // pointer can be cleared once the reader has stopped.
  vsa_sync u_reader_live (
    .clk   (fl_clk),
    .rst_n (1'b1),
    .d     (reader_running),
    .q     (reader_live)
  );

  vsa_sync u_ack_link (
    .clk   (fl_clk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_toggle_link)
  );

  // The write pointer is cleared only after the reader has stopped, so the
  // reader never samples a pointer jump while it runs.
  logic write_clear;

  assign write_clear = !reader_live;

  vsa_sync #(
    .WIDTH (AW + 1)
  ) u_read_gray (
    .clk   (fl_clk),
    .rst_n (1'b1),
    .d     (write_clear ? '0 : read_gray),
    .q     (read_gray_link)
  );

  // ----------------------------------------------------------------------
  // Start-up after either reset
  // ----------------------------------------------------------------------

  // Tells the core side that the link side is out of reset
  logic link_alive;

  always_ff @(posedge fl_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  logic [1:0] writer_settle;
  logic       writer_running_next;

  assign writer_running_next = reader_live && (writer_settle == 2'd3);

  always_ff @(posedge fl_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      writer_settle  <= 2'd0;
      writer_running <= 1'b0;
    end else begin
      writer_running <= writer_running_next;
      if (!reader_live) begin
        writer_settle <= 2'd0;
      end else if (writer_settle != 2'd3) begin
        writer_settle <= writer_settle + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame length and resynchronization
  // ----------------------------------------------------------------------

  logic       accept;
  logic       store;
  logic       frame_start;
  logic       discard;
  logic       discard_next;
  logic [8:0] link_count;
  logic [8:0] link_count_next;

  assign accept      = fl_valid && fl_ready;
  assign store       = accept && !discard;
  assign frame_start = store && (link_count == 9'd0);

  always_comb begin
    discard_next    = discard;
    link_count_next = link_count;
    if (!writer_running_next) begin
      discard_next    = 1'b1;
      link_count_next = 9'd0;
    end else if (accept) begin
      if (discard) begin
        discard_next = !fl_last;
      end else if (fl_last) begin
        link_count_next = 9'd0;
      end else if (link_count == 9'd511) begin
        discard_next    = 1'b1;
        link_count_next = 9'd0;
      end else begin
        link_count_next = link_count + 9'd1;
      end
    end
  end

  always_ff @(posedge fl_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      discard    <= 1'b1;
      link_count <= 9'd0;
    end else begin
      discard    <= discard_next;
      link_count <= link_count_next;
    end
  end

  // ----------------------------------------------------------------------
  // Write pointer and frame-start toggle
  // ----------------------------------------------------------------------

  // No asynchronous reset here, since the core side samples these.
  logic [AW:0] write_ptr;
  logic [AW:0] write_ptr_next;

  assign write_ptr_next = write_clear ? '0 : (store ? write_ptr + 1'b1 : write_ptr);

  always_ff @(posedge fl_clk) begin
    write_ptr  <= write_ptr_next;
    write_gray <= to_gray(write_ptr_next);
    if (write_clear) begin
      start_toggle <= 1'b0;
    end else if (frame_start) begin
      start_toggle <= !start_toggle;
    end
  end

  // ----------------------------------------------------------------------
  // Open tags
  // ----------------------------------------------------------------------

  // At most two frame starts may wait for their tag at the core side,
  // which bounds the tag queue when the link sends short frames.
  logic       ack_previous;
  logic       ack_event;
  logic [1:0] tags_open;
  logic [1:0] tags_open_next;

  assign ack_event = (ack_toggle_link != ack_previous);

  always_comb begin
    tags_open_next = tags_open;
    if (!writer_running_next) begin
      tags_open_next = 2'd0;
    end else if (frame_start && !ack_event) begin
      tags_open_next = tags_open + 2'd1;
    end else if (!frame_start && ack_event) begin
      tags_open_next = tags_open - 2'd1;
    end
  end

  always_ff @(posedge fl_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_previous <= 1'b0;
      tags_open    <= 2'd0;
    end else begin
      ack_previous <= ack_toggle_link;
      tags_open    <= tags_open_next;
    end
  end

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  logic [AW:0] used_next;
  logic        space_next;
  logic        tag_room_next;

  assign used_next     = write_ptr_next - from_gray(read_gray_link);
  assign space_next    = (used_next < (AW + 1)'(DEPTH));
  assign tag_room_next = (link_count_next != 9'd0) || (tags_open_next < 2'd2);

  always_ff @(posedge fl_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fl_ready <= 1'b0;
    end else begin
      fl_ready <= writer_running_next && (discard_next || (space_next && tag_room_next));
    end
  end

  // ----------------------------------------------------------------------
  // FIFO storage
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0][64:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [64:0] word_q;

    vsa_clkgate u_gate (
      .clk     (fl_clk),
      .en      (store && (write_ptr[AW-1:0] == AW'(i))),
      .test_en (test_mode),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= {fl_last, fl_data};
    end

    assign entries[i] = word_q;
  end

  // ======================================================================
  // Core side (clk)
  // ======================================================================

  // ----------------------------------------------------------------------
  // Link state seen from the core side
  // ----------------------------------------------------------------------

  vsa_sync u_link_up (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (link_alive),
    .q     (link_up)
  );

  vsa_sync u_writer_live (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (writer_running),
    .q     (writer_live)
  );

  vsa_sync u_start_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_toggle),
    .q     (start_toggle_core)
  );

  logic reader_halted;
  logic read_clear;

  // The read pointer is cleared only after the writer has stopped.
  assign read_clear = reader_halted && !writer_live;

  vsa_sync #(
    .WIDTH (AW + 1)
  ) u_write_gray (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_clear ? '0 : write_gray),
    .q     (write_gray_core)
  );

  // ----------------------------------------------------------------------
  // Start-up after either reset
  // ----------------------------------------------------------------------

  logic [1:0] reader_settle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reader_halted  <= 1'b1;
      reader_settle  <= 2'd0;
      reader_running <= 1'b0;
    end else begin
      reader_halted  <= !link_up;
      reader_running <= !reader_halted && (reader_settle == 2'd3);
      if (reader_halted) begin
        reader_settle <= 2'd0;
      end else if (reader_settle != 2'd3) begin
        reader_settle <= reader_settle + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Encoder tags
  // ----------------------------------------------------------------------

  logic        start_previous;
  logic        tag_event;
  logic [1:0]  tag_count;
  logic        tag_head;
  logic        tag_tail;
  logic [15:0] tag_bins [2];
  logic        tag_take;

  assign tag_event = reader_running && (start_toggle_core != start_previous);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_previous <= 1'b0;
      tag_count      <= 2'd0;
      tag_head       <= 1'b0;
      tag_tail       <= 1'b0;
    end else begin
      start_previous <= start_toggle_core;
      if (!reader_running) begin
        tag_count <= 2'd0;
        tag_head  <= 1'b0;
        tag_tail  <= 1'b0;
      end else begin
        tag_count <= tag_count + {1'b0, tag_event} - {1'b0, tag_take};
        if (tag_event) begin
          tag_tail <= !tag_tail;
        end
        if (tag_take) begin
          tag_head <= !tag_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_event) begin
      tag_bins[tag_tail] <= bin;
    end
  end

  // ----------------------------------------------------------------------
  // FIFO read
  // ----------------------------------------------------------------------

  logic [AW:0] read_ptr;
  logic [AW:0] read_ptr_next;
  logic        empty;
  logic        pop;
  logic [64:0] head;

  assign empty = (read_gray == write_gray_core);
  assign head  = entries[read_ptr[AW-1:0]];

  assign read_ptr_next = read_clear ? '0 : (pop ? read_ptr + 1'b1 : read_ptr);

  always_ff @(posedge clk) begin
    read_ptr  <= read_ptr_next;
    read_gray <= to_gray(read_ptr_next);
    if (read_clear) begin
      ack_toggle <= 1'b0;
    end else if (tag_take) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // ----------------------------------------------------------------------
  // Frame into the ring
  // ----------------------------------------------------------------------

  logic [8:0]  word_index;
  logic        skip;
  logic        skip_word;
  logic        at_start;
  logic        frame_end;
  logic        complete;
  logic [15:0] frame_bin;

  assign at_start  = (word_index == 9'd0);
  // A frame starts only once the commit of the one before has reached
  // the ring, whose count is then up to date.
  assign pop       = reader_running && !empty && (!at_start || ((tag_count != 2'd0) && (!enable || (ring_free && !ring_commit))));
  assign tag_take  = pop && at_start;
  assign skip_word = at_start ? !enable : skip;
  assign frame_end = head[64] || (word_index == 9'd511);
  assign complete  = head[64] && (word_index == 9'd511);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_index <= 9'd0;
      skip       <= 1'b0;
      frame_bin  <= 16'd0;
    end else if (!reader_running) begin
      word_index <= 9'd0;
      skip       <= 1'b0;
    end else if (pop) begin
      if (at_start) begin
        skip      <= !enable;
        frame_bin <= tag_bins[tag_head];
      end
      word_index <= frame_end ? 9'd0 : word_index + 9'd1;
    end
  end

  // The ring port is registered, because the ring SRAMs lie across the
  // southeast region from the intake.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_write  <= 1'b0;
      ring_commit <= 1'b0;
    end else begin
      ring_write  <= pop && !skip_word;
      ring_commit <= pop && !skip_word && frame_end && complete;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ring_addr <= word_index;
      ring_data <= head[63:0];
    end
    ring_bin <= frame_bin;
  end

  // A dropped frame is counted unless it was discarded for ENABLE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_error <= 1'b0;
    end else begin
      link_error <= pop && !skip_word && frame_end && !complete;
    end
  end

endmodule
