// ----------------------------------------------------------------------
// vsa_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module vsa_tb;

  import vsa_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Command set, as written by model/gen_cases.py
  // ----------------------------------------------------------------------

  localparam int OP_END            = 'h00;
  localparam int OP_WRITE          = 'h01;
  localparam int OP_READ           = 'h02;
  localparam int OP_ENCODER        = 'h03;
  localparam int OP_FRAME          = 'h04;
  localparam int OP_SYNC           = 'h05;
  localparam int OP_WAIT           = 'h06;
  localparam int OP_OUTPUT         = 'h07;
  localparam int OP_RESET          = 'h08;
  localparam int OP_INJECT         = 'h09;
  localparam int OP_WAIT_OUT       = 'h0A;
  localparam int OP_FIGURE         = 'h0B;
  localparam int OP_START          = 'h0C;
  localparam int OP_GEOMETRY       = 'h0D;
  localparam int OP_GEOMETRY_CHECK = 'h0E;
  localparam int OP_POLL           = 'h0F;
  localparam int OP_NODE_READ      = 'h10;
  localparam int OP_NODE_WRITE     = 'h11;
  localparam int OP_WAIT_WORD      = 'h12;
  localparam int OP_FOLLOW         = 'h13;
  localparam int OP_CLOSE_WINDOW   = 'h14;

  localparam int EXPECT_ERROR = 1;
  localparam int DONT_CARE    = 2;
  localparam int IMMEDIATE    = 4;
  localparam int SIZE_GIVEN   = 8;

  localparam int SLICE_WORDS  = 2049;
  localparam int POOL_WORDS   = 16 * 512;
  localparam int CMD_WORDS    = 8192;
  localparam int EXP_WORDS    = 16 * 2049 + 64;
  localparam int GEOM_WORDS   = 16 * 4 * 64 * 2;
  localparam int STATUS       = 32'h0004;
  localparam int POSITION     = 32'h0010;
  localparam int BIN          = 32'h0014;
  localparam int REPORT_LIMIT = 8;

  // Limits of the specification
  localparam int TOP_WAITS       = 1;
  localparam int PARTITION_WAITS = 16;
  localparam int DRAIN_CYCLES    = 2097;
  localparam int BIN_LAG         = 2;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real     period_ns = 8.5;
  realtime last_rise = 0.0;
  logic    clk = 1'b0;
  logic    fl_clk = 1'b0;
  longint  cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.5;
    end
    #1.3;
    forever begin
      clk = 1'b1;
      last_rise = $realtime;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #0.4;
    forever begin
      fl_clk = 1'b1;
      #6.25;
      fl_clk = 1'b0;
      #6.25;
    end
  end

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic        rst_n = 1'b1;
  logic        fl_rst_n = 1'b1;
  logic        fl_valid = 1'b0;
  logic        fl_ready;
  logic [63:0] fl_data = '0;
  logic        fl_last = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic        hsel = 1'b0;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        vo_valid;
  logic        vo_ready = 1'b0;
  logic [63:0] vo_data;
  logic        vo_last;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  // ----------------------------------------------------------------------
  // Partition at its own ports
  // ----------------------------------------------------------------------

  // With +part_ports a partition of its own runs beside the top's run.
  // It is declared ahead of dut: the partition's power and IR checks
  // took the activity of the last partition copy elaborated, and with
  // this one last they found its clock standing (release build's first
  // sign-off).
  logic part_done;
  int   part_errors;

  vsa_part_ports u_part_ports (
    .clk    (clk),
    .done   (part_done),
    .errors (part_errors)
  );

  vsa_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fl_clk    (fl_clk),
    .fl_rst_n  (fl_rst_n),
    .fl_valid  (fl_valid),
    .fl_ready  (fl_ready),
    .fl_data   (fl_data),
    .fl_last   (fl_last),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hsel      (hsel),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .vo_valid  (vo_valid),
    .vo_ready  (vo_ready),
    .vo_data   (vo_data),
    .vo_last   (vo_last),
    .enc_a     (enc_a),
    .enc_b     (enc_b),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Vectors and run state
  // ----------------------------------------------------------------------

  logic [63:0] frame_mem [0:POOL_WORDS-1];
  logic [63:0] cmd_mem   [0:CMD_WORDS-1];
  logic [63:0] exp_mem   [0:EXP_WORDS-1];
  logic [31:0] geom_mem  [0:GEOM_WORDS-1];

  string test_name;
  int    errors = 0;
  int    geom_nodes = 0;
  int    command_index = 0;
  bit    checking = 1'b0;
  bit    ahb_active = 1'b0;
  int    reset_events = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR at %0t, cycle %0d, command %0d: %s",
               $realtime, cycle, command_index, message);
    end
  endfunction

  task automatic finish_run();
    report_figures();
    if (errors == 0 && part_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors + part_errors);
    end
    $finish;
  endtask

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Volume output checker
  // ----------------------------------------------------------------------

  int          descriptor_count = 0;
  int          descriptor = 0;
  int          word_index = 0;
  int          headers = 0;
  bit          mismatch_first;
  bit          mismatch_second;
  int          reported;
  string       first_difference;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          ready_mode = 0;
  int          ready_chance = 0;
  bit          dump = 1'b0;
  int          wrong_words [4];

  // Drain time of slices that met vo_ready at 1 throughout
  longint      drain_start;
  bit          drain_stalled;
  int          drain_slices = 0;
  int          drain_max = 0;

  function automatic int block_base(int block);
    return 1 + descriptor_count + block * SLICE_WORDS;
  endfunction

  function automatic string describe(int index);
    int partition;
    int word;
    if (index == 0) begin
      return "header";
    end
    partition = (index - 1) / 512;
    word = (index - 1) % 512;
    return $sformatf("voxel word %0d (partition %0d, column %0d, rows %0d-%0d)", index - 1,
                     partition, 16 * partition + word / 32, 4 * (word % 32), 4 * (word % 32) + 3);
  endfunction

  task automatic take_word(logic [63:0] data, logic last);
    logic [63:0] entry;
    logic [63:0] first;
    logic [63:0] second;
    int          drain_cycles;
    if (descriptor >= descriptor_count) begin
      fail($sformatf("unexpected volume word %h after the last expected slice", data));
      return;
    end
    entry  = exp_mem[1 + descriptor];
    first  = exp_mem[block_base(int'(entry[15:0])) + word_index];
    second = exp_mem[block_base(int'(entry[31:16])) + word_index];
    if (word_index == 0) begin
      headers++;
      mismatch_first = 1'b0;
      mismatch_second = 1'b0;
      reported = 0;
      first_difference = "";
      for (int p = 0; p < 4; p++) wrong_words[p] = 0;
      $display("slice %0d: header %h at cycle %0d", descriptor, data, cycle);
      drain_start = cycle;
      drain_stalled = 1'b0;
    end
    if (dump) begin
      $display("VO %0d %0d %h", descriptor, word_index, data);
    end
    if (data !== first) begin
      if (!mismatch_first) begin
        first_difference = $sformatf("%s: expected %h, seen %h", describe(word_index), first, data);
      end
      mismatch_first = 1'b1;
      if (word_index > 0) begin
        wrong_words[(word_index - 1) / 512]++;
      end
      if (entry[15:0] == entry[31:16] && reported < REPORT_LIMIT) begin
        reported++;
        fail($sformatf("slice %0d, %s: expected %h, seen %h", descriptor, describe(word_index),
                       first, data));
      end
    end
    if (data !== second) begin
      mismatch_second = 1'b1;
    end
    if (last !== (word_index == SLICE_WORDS - 1)) begin
      fail($sformatf("slice %0d, %s: vo_last is %b", descriptor, describe(word_index), last));
    end
    if (word_index == SLICE_WORDS - 1 && !drain_stalled) begin
      drain_cycles = int'(cycle - drain_start) + 1;
      drain_slices++;
      if (drain_cycles > drain_max) begin
        drain_max = drain_cycles;
      end
      $display("slice %0d: drained in %0d cycles with vo_ready at 1", descriptor, drain_cycles);
      if (drain_cycles > DRAIN_CYCLES) begin
        fail($sformatf("slice %0d took %0d cycles from header to last word, limit %0d",
                       descriptor, drain_cycles, DRAIN_CYCLES));
      end
    end
    word_index++;
    if (word_index == SLICE_WORDS) begin
      if (mismatch_first && entry[15:0] == entry[31:16]) begin
        $display("slice %0d: wrong voxel words per partition %0d %0d %0d %0d", descriptor,
                 wrong_words[0], wrong_words[1], wrong_words[2], wrong_words[3]);
      end
      if (entry[15:0] != entry[31:16] && !mismatch_first) begin
        $display("slice %0d: swept with the old table", descriptor);
      end else if (entry[15:0] != entry[31:16] && !mismatch_second) begin
        $display("slice %0d: swept with the new table", descriptor);
      end
      if (mismatch_first && mismatch_second) begin
        if (entry[15:0] != entry[31:16]) begin
          fail($sformatf("slice %0d matches neither the old nor the new table, first at %s",
                         descriptor, first_difference));
        end
      end
      descriptor++;
      word_index = 0;
    end
  endtask

  // A core reset may cut only the slice that the run marked
  task automatic core_reset_cut();
    logic [63:0] entry;
    held = 1'b0;
    if (!checking || descriptor >= descriptor_count) begin
      return;
    end
    entry = exp_mem[1 + descriptor];
    if (entry[32]) begin
      if (word_index == 0) begin
        fail($sformatf("slice %0d had not started when rst_n was asserted", descriptor));
      end
      $display("slice %0d: cut by rst_n after %0d words", descriptor, word_index);
      descriptor++;
      word_index = 0;
    end else if (word_index != 0) begin
      fail($sformatf("slice %0d cut by rst_n after %0d words", descriptor, word_index));
      descriptor++;
      word_index = 0;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if (!rst_n && $realtime > core_judged_from) begin
        if (vo_valid !== 1'b0) begin
          fail("vo_valid is not 0 while rst_n is asserted");
        end
        held = 1'b0;
      end else if (rst_n) begin
        if (held && (vo_valid !== 1'b1 || vo_data !== held_data || vo_last !== held_last)) begin
          fail("volume word changed or withdrawn before its transfer");
        end
        if (word_index > 0 && vo_ready !== 1'b1) begin
          drain_stalled = 1'b1;
        end
        if (vo_valid === 1'b1 && vo_ready) begin
          take_word(vo_data, vo_last);
        end
        held = vo_valid === 1'b1 && !vo_ready;
        held_data = vo_data;
        held_last = vo_last;
      end
    end
  end

  // Ready pattern
  initial begin
    forever begin
      @(posedge clk);
      #1;
      case (ready_mode)
        0:       vo_ready = 1'b1;
        1:       vo_ready = $urandom_range(255) < ready_chance;
        default: vo_ready = 1'b0;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Reset monitors
  // ----------------------------------------------------------------------

  // A reset asserted on an edge is judged from the next one
  int      core_low_edges = 0;
  realtime core_judged_from = 0.0;
  realtime link_judged_from = 0.0;

  always @(posedge fl_clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (checking && !fl_rst_n && $realtime > link_judged_from && fl_ready !== 1'b0) begin
      fail("fl_ready is not 0 while fl_rst_n is asserted");
    end
    if (checking && core_low_edges >= 4 && fl_ready !== 1'b0) begin
      fail("fl_ready is not 0 while rst_n is asserted");
    end
  end

  always @(posedge clk) begin
    if (checking && !rst_n && $realtime > core_judged_from && !ahb_active
        && hreadyout !== 1'b1) begin
      fail("hreadyout is not 1 while rst_n is asserted and no access is pending");
    end
  end

  // ----------------------------------------------------------------------
  // AHB-Lite master
  // ----------------------------------------------------------------------

  task automatic ahb(input bit write, input logic [31:0] address, input logic [31:0] data,
                     input logic [2:0] size, input bit immediate,
                     output logic [31:0] read_data, output bit error);
    int  waits = 0;
    bit  error_first = 1'b0;
    if (!immediate) begin
      @(posedge clk);
      #1;
    end
    ahb_active = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    hsel   = 1'b1;
    do begin
      @(posedge clk);
    end while (hreadyout !== 1'b1);
    #1;
    htrans = 2'b00;
    hsel   = 1'b0;
    hwdata = write ? data : 32'h0;
    forever begin
      @(posedge clk);
      if (hreadyout === 1'b1) begin
        break;
      end
      if (hresp === 1'b1) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail("ERROR response withdrawn in its second cycle");
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("access to %h never completes", address));
        break;
      end
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    if (error && !error_first) begin
      fail($sformatf("ERROR response to %h without its first cycle", address));
    end
    if (hresp !== 1'b0 && hresp !== 1'b1) begin
      fail($sformatf("hresp unknown for %h", address));
    end
    ahb_active = 1'b0;
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, int flags,
                           logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb(1'b1, address, data, size, (flags & IMMEDIATE) != 0, unused, error);
    if ((flags & DONT_CARE) != 0) begin
      if (error) begin
        $display("write %h to %h at cycle %0d: ERROR", data, address, cycle);
      end else begin
        $display("write %h to %h at cycle %0d: OKAY", data, address, cycle);
      end
    end
    if ((flags & DONT_CARE) == 0 && error != ((flags & EXPECT_ERROR) != 0)) begin
      fail($sformatf("write %h to %h: %s response, expected %s", data, address,
                     error ? "ERROR" : "OKAY", error ? "OKAY" : "ERROR"));
    end
  endtask

  task automatic ahb_read(logic [31:0] address, logic [31:0] expected, logic [31:0] mask,
                          int flags);
    logic [31:0] data;
    bit error;
    ahb(1'b0, address, 32'h0, 3'd2, (flags & IMMEDIATE) != 0, data, error);
    if (error != ((flags & EXPECT_ERROR) != 0)) begin
      fail($sformatf("read of %h: %s response, expected %s", address,
                     error ? "ERROR" : "OKAY", error ? "OKAY" : "ERROR"));
    end else if (!error && (data & mask) !== expected) begin
      fail($sformatf("read of %h: expected %h under mask %h, seen %h", address, expected, mask,
                     data));
    end
  endtask

  task automatic ahb_poll(logic [31:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      ahb(1'b0, address, 32'h0, 3'd2, 1'b0, data, error);
      if (!error && (data & mask) === expected) begin
        return;
      end
    end
    fail($sformatf("register %h never reached %h under mask %h (last %h)", address, expected,
                   mask, data));
  endtask

  // Back-to-back reads in pipeline, alternating between two registers. Each
  // address phase falls in the last data cycle of the read before.
  localparam int STREAM_READS = 16;

  logic [31:0] stream_data [STREAM_READS];

  task automatic ahb_read_stream(logic [31:0] even_address, logic [31:0] odd_address);
    int waits = 0;
    @(posedge clk);
    #1;
    ahb_active = 1'b1;
    haddr  = even_address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hsel   = 1'b1;
    do begin
      @(posedge clk);
    end while (hreadyout !== 1'b1);
    for (int k = 0; k < STREAM_READS; k++) begin
      #1;
      if (k + 1 < STREAM_READS) begin
        haddr = k % 2 == 0 ? odd_address : even_address;
      end else begin
        htrans = 2'b00;
        hsel   = 1'b0;
      end
      do begin
        @(posedge clk);
        waits++;
      end while (hreadyout !== 1'b1 && waits < 2000);
      stream_data[k] = hrdata;
      if (hresp !== 1'b0) begin
        fail($sformatf("read %0d of a pipelined stream: ERROR response", k));
      end
    end
    if (waits >= 2000) begin
      fail("pipelined stream of reads never completes");
    end
    ahb_active = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // AHB-Lite monitor
  // ----------------------------------------------------------------------

  // An address phase within 8 edges of the end of rst_n may be held for the
  // internal reset, so its wait states are not judged.
  int          edges_since_reset = 0;
  bit          phase_pending = 1'b0;
  bit          phase_judged;
  logic [15:0] phase_offset;
  bit          phase_write;
  int          phase_waits;
  int          top_reads = 0;
  int          top_writes = 0;
  int          top_waits_min = 1 << 30;
  int          top_waits_max = 0;
  int          partition_accesses = 0;
  int          partition_waits_max = 0;

  function automatic void judge_access();
    string kind = phase_write ? "write" : "read";
    if (phase_offset < 16'h0020) begin
      if (phase_write) top_writes++;
      else top_reads++;
      if (phase_waits < top_waits_min) top_waits_min = phase_waits;
      if (phase_waits > top_waits_max) top_waits_max = phase_waits;
      if (phase_waits != TOP_WAITS) begin
        fail($sformatf("%s of top register %h took %0d wait states, expected %0d", kind,
                       phase_offset, phase_waits, TOP_WAITS));
      end
    end else if (phase_offset[15:12] == 4'h1) begin
      partition_accesses++;
      if (phase_waits > partition_waits_max) partition_waits_max = phase_waits;
      if (phase_waits > PARTITION_WAITS) begin
        fail($sformatf("%s of partition register %h took %0d wait states, limit %0d", kind,
                       phase_offset, phase_waits, PARTITION_WAITS));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset = 0;
      phase_pending = 1'b0;
    end else begin
      if (phase_pending) begin
        if (hreadyout === 1'b1) begin
          phase_pending = 1'b0;
          if (phase_judged && hresp === 1'b0) begin
            judge_access();
          end
        end else begin
          phase_waits++;
        end
      end
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1) begin
        phase_pending = 1'b1;
        phase_judged  = edges_since_reset >= 8;
        phase_offset  = haddr[15:0];
        phase_write   = hwrite;
        phase_waits   = 0;
      end
      edges_since_reset++;
    end
  end

  // ----------------------------------------------------------------------
  // Geometry tables
  // ----------------------------------------------------------------------

  function automatic int node_law_address(int partition, int node);
    return 32'h1000 + 32'h400 * partition + 8 * node;
  endfunction

  function automatic int geom_entry(int table_index, int partition, int node);
    return ((table_index * 4 + partition) * 64 + node) * 2;
  endfunction

  task automatic node_write(int table_index, int partition, int node, int flags);
    int entry = geom_entry(table_index, partition, node);
    ahb_write(node_law_address(partition, node), geom_mem[entry], flags);
    ahb_write(node_law_address(partition, node) + 4, geom_mem[entry + 1], flags);
  endtask

  task automatic node_read(int table_index, int partition, int node);
    int entry = geom_entry(table_index, partition, node);
    ahb_read(node_law_address(partition, node), geom_mem[entry], 32'hFFFFFFFF, 0);
    ahb_read(node_law_address(partition, node) + 4, geom_mem[entry + 1], 32'hFFFFFFFF, 0);
  endtask

  // Unmapped nodes answer ERROR, which gives the table size
  task automatic probe_geometry();
    logic [31:0] data;
    bit error;
    ahb(1'b0, node_law_address(0, 27), 32'h0, 3'd2, 1'b0, data, error);
    if (error) begin
      geom_nodes = 27;
    end else begin
      ahb(1'b0, node_law_address(0, 34), 32'h0, 3'd2, 1'b0, data, error);
      geom_nodes = error ? 34 : 51;
    end
    $display("GEOM_NODES %0d", geom_nodes);
  endtask

  // ----------------------------------------------------------------------
  // Frame link
  // ----------------------------------------------------------------------

  bit     link_busy = 1'b0;
  int     link_words = 0;
  int     frame_number = 0;
  longint accepted [int];

  task automatic send_frame(int number, int pool, int words, int gaps, int pause_word,
                            int pause_cycles);
    int resets_seen;
    link_words = 0;
    @(posedge fl_clk);
    #1;
    for (int k = 0; k < words; k++) begin
      if (k == pause_word) begin
        resets_seen = reset_events;
        for (int idle = 0; idle < pause_cycles && reset_events == resets_seen; idle++) begin
          @(posedge fl_clk);
          #1;
        end
      end
      while (gaps != 0 && $urandom_range(255) < gaps) begin
        @(posedge fl_clk);
        #1;
      end
      fl_data  = frame_mem[pool * 512 + k % 512];
      fl_last  = k == words - 1;
      fl_valid = 1'b1;
      do begin
        @(posedge fl_clk);
      end while (fl_ready !== 1'b1);
      if (k == 0) begin
        accepted[number] = cycle;
      end
      link_words = k + 1;
      #1;
      fl_valid = 1'b0;
      fl_last  = 1'b0;
    end
    link_busy = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Encoder
  // ----------------------------------------------------------------------

  int encoder_state = 0;
  bit encoder_moved = 1'b0;
  int follow_checks = 0;

  task automatic encoder_apply();
    @(posedge clk);
    #3.3;
    case (encoder_state)
      0:       {enc_a, enc_b} = 2'b00;
      1:       {enc_a, enc_b} = 2'b10;
      2:       {enc_a, enc_b} = 2'b11;
      default: {enc_a, enc_b} = 2'b01;
    endcase
    repeat (6) @(posedge clk);
    encoder_moved = 1'b1;
  endtask

  task automatic encoder_move(int steps, bit illegal);
    if (illegal) begin
      encoder_state = (encoder_state + 2) % 4;
      encoder_apply();
    end
    for (int k = 0; k < (steps < 0 ? -steps : steps); k++) begin
      encoder_state = (encoder_state + (steps < 0 ? 3 : 1)) % 4;
      encoder_apply();
    end
  endtask

  // One step, then position and bin read alternately, each bin 2 cycles
  // after a position. The delay before the reads sets where the first read
  // of the new position falls, so four delays find its first cycle.
  task automatic encoder_follow(int direction, int delay, logic [31:0] position,
                                logic [31:0] bin_value);
    int first = -1;
    encoder_state = (encoder_state + (direction < 0 ? 3 : 1)) % 4;
    @(posedge clk);
    #3.3;
    case (encoder_state)
      0:       {enc_a, enc_b} = 2'b00;
      1:       {enc_a, enc_b} = 2'b10;
      2:       {enc_a, enc_b} = 2'b11;
      default: {enc_a, enc_b} = 2'b01;
    endcase
    repeat (delay) @(posedge clk);
    ahb_read_stream(POSITION, BIN);
    for (int k = 0; k + 1 < STREAM_READS && first < 0; k += 2) begin
      if (stream_data[k] === position) begin
        first = k;
      end
    end
    if (first < 0) begin
      fail($sformatf("position never read as %0d after an encoder step", $signed(position)));
    end else begin
      follow_checks++;
      $display("position %0d in read %0d after a delay of %0d, then bin %0d", $signed(position),
               first, delay, $signed(stream_data[first + 1]));
      if (stream_data[first + 1] !== bin_value) begin
        fail($sformatf("bin %0d read %0d cycles after position %0d, expected %0d",
                       $signed(stream_data[first + 1]), BIN_LAG, $signed(position),
                       $signed(bin_value)));
      end
    end
    encoder_moved = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Partition close order
  // ----------------------------------------------------------------------

  // The window marks a phase in which the four partitions should close each
  // slice in different cycles. The sign-off bench may not read the partition
  // ports, so tests/close_order_cover.sv judges the window where
  // tests/run_bench.sh binds it in.
  bit close_window = 1'b0;

  // ----------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------

  function automatic void report_figures();
    if (top_reads + top_writes == 0) begin
      fail("no top register access was timed");
    end else begin
      $display("top registers: %0d reads and %0d writes with %0d to %0d wait states", top_reads,
               top_writes, top_waits_min, top_waits_max);
      $display("FIGURE top_register_wait_states %0d", top_waits_max);
    end
    if (partition_accesses > 0) begin
      $display("FIGURE partition_register_wait_states %0d", partition_waits_max);
    end
    if (drain_slices > 0) begin
      $display("FIGURE drain_cycles_per_slice %0d", drain_max);
    end else if (test_name == "workload") begin
      fail("no slice was drained with vo_ready held at 1");
    end
    if (test_name == "encoder" && follow_checks == 0) begin
      fail("the bin was never read right behind the position");
    end
  endfunction

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic apply_reset(bit core, bit link, int length_ps, int trigger, int delay_ps);
    realtime since;
    if (trigger != 'hFFFF) begin
      wait (link_words > trigger);
    end
    if (delay_ps != 0) begin
      #(delay_ps / 1000.0);
    end
    if (core) begin
      core_reset_cut();
      rst_n = 1'b0;
      core_judged_from = $realtime + 0.01;
    end
    if (link) begin
      fl_rst_n = 1'b0;
      link_judged_from = $realtime + 0.01;
    end
    reset_events++;
    #(length_ps / 1000.0);

    // Keep the release clear of a clk edge so that the next access has a defined first cycle
    since = $realtime - last_rise;
    if (since < 0.3 || since > period_ns - 0.3) begin
      #0.6;
    end
    rst_n = 1'b1;
    fl_rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  longint watchdog = 400000;

  initial begin
    wait (cycle > 0);
    while (cycle < watchdog) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles: descriptor %0d, word %0d", watchdog,
                   descriptor, word_index));
    finish_run();
  end

  // ----------------------------------------------------------------------
  // Command processor
  // ----------------------------------------------------------------------

  initial begin
    string       name;
    logic [63:0] word;
    logic [63:0] argument;
    int          op;
    int          flags;
    int          field;
    int          data;
    bit          per_config;
    int          seed;
    int          last_frame;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    dump = $test$plusargs("dump");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // Vectors
    for (int i = 0; i < CMD_WORDS; i++) cmd_mem[i] = '0;
    for (int i = 0; i < EXP_WORDS; i++) exp_mem[i] = '0;
    for (int i = 0; i < POOL_WORDS; i++) frame_mem[i] = '0;
    for (int i = 0; i < GEOM_WORDS; i++) geom_mem[i] = '0;
    name = $sformatf("tests/cases/%s.cmd.hex", test_name);
    if (!file_exists(name) || !file_exists("tests/cases/frames.hex")) begin
      fail($sformatf("vectors for run %s not found", test_name));
      finish_run();
    end
    $readmemh(name, cmd_mem);
    $readmemh("tests/cases/frames.hex", frame_mem);
    if (int'(cmd_mem[0][63:56]) != OP_START) begin
      fail($sformatf("%s does not begin with a start command", name));
      finish_run();
    end
    per_config = cmd_mem[0][0];
    watchdog = longint'(cmd_mem[1]);

    // Power-up reset at the minimum length, from whatever state the registers hold.
    // Simulation applies an asynchronous reset on its edge, and a register that
    // starts at its reset value sees no edge, so outputs are judged from the
    // second clock edge on.
    #0.3;
    rst_n = 1'b0;
    fl_rst_n = 1'b0;
    core_judged_from = 1.3 + period_ns;
    link_judged_from = 0.4 + 12.5;
    #1;
    checking = 1'b1;
    #199;
    rst_n = 1'b1;
    fl_rst_n = 1'b1;

    for (command_index = 1; command_index < CMD_WORDS / 2; command_index++) begin
      word     = cmd_mem[2 * command_index];
      argument = cmd_mem[2 * command_index + 1];
      op       = int'(word[63:56]);
      flags    = int'(word[55:48]);
      field    = int'(word[47:32]);
      data     = int'(word[31:0]);

      // Table size and expected volume, once the first ordinary command is due
      if (geom_nodes == 0 && !((op == OP_WRITE || op == OP_READ) && (flags & IMMEDIATE) != 0)) begin
        probe_geometry();
        name = per_config ? $sformatf("tests/cases/%s_g%0d.exp.hex", test_name, geom_nodes)
                          : $sformatf("tests/cases/%s.exp.hex", test_name);
        if (!file_exists(name) || !file_exists($sformatf("tests/cases/geometry_g%0d.hex",
                                                          geom_nodes))) begin
          fail($sformatf("expected volume %s or its geometry not found", name));
          finish_run();
        end
        $readmemh(name, exp_mem);
        $readmemh($sformatf("tests/cases/geometry_g%0d.hex", geom_nodes), geom_mem);
        descriptor_count = int'(exp_mem[0]);
      end

      case (op)
        OP_END: begin
          wait (descriptor >= descriptor_count);
          repeat (300) @(posedge clk);
          if (upsets_armed != 0) begin
            fail($sformatf("%0d requested upsets were never read", upsets_armed));
          end
          break;
        end

        OP_WRITE: begin
          ahb_write(field, data, flags, (flags & SIZE_GIVEN) != 0 ? argument[2:0] : 3'd2);
        end

        OP_READ: begin
          ahb_read(field, data, argument[31:0], flags);
        end

        OP_ENCODER: begin
          encoder_move(data, (flags & 1) != 0);
        end

        OP_FRAME: begin
          wait (!link_busy);
          if (encoder_moved) begin
            repeat (16) @(posedge clk);
            encoder_moved = 1'b0;
          end
          link_busy = 1'b1;
          link_words = 0;
          fork
            automatic int number = frame_number;
            automatic int pool = field;
            automatic int words = data;
            automatic logic [63:0] shape = argument;
            send_frame(number, pool, words, int'(shape[7:0]), int'(shape[23:8]),
                       int'(shape[39:24]));
          join_none
          frame_number++;
          if ((flags & 1) != 0) begin
            wait (link_words > 0);
            repeat (8) @(posedge clk);
          end else begin
            wait (!link_busy);
          end
        end

        OP_SYNC: begin
          wait (!link_busy);
          wait (headers >= data);

          // Let the last link words cross into the ring before its count is read
          repeat (24) @(posedge clk);
          if ((flags & 1) == 0) begin
            ahb_poll(STATUS, 32'h0, 32'h1C);
          end
          repeat (700) @(posedge clk);
        end

        OP_WAIT: begin
          repeat (data) @(posedge clk);
        end

        OP_WAIT_WORD: begin
          wait (link_words > data);
        end

        OP_OUTPUT: begin
          ready_mode = data;
          ready_chance = int'(argument[8:0]);
        end

        OP_RESET: begin
          apply_reset((flags & 1) != 0, (flags & 2) != 0, data, int'(argument[15:0]),
                      int'(argument[47:16]));
        end

        OP_INJECT: begin
          // Any 512x64 under the partition: only the accumulating voxel bank reads then
          request_upset($sformatf("u_part%0d.*", field), 512, data, int'(argument[5:0]));
        end

        OP_WAIT_OUT: begin
          wait (descriptor >= data || (descriptor == data - 1 && word_index >= int'(argument)));
        end

        // Throughput from the spacing of accepted link frames. The link delivers a
        // frame in about 750 cycles, so the ring fills and each frame waits for a
        // free slot, and in steady state the spacing of word 0 transfers equals
        // the time that the core takes per frame.
        OP_FIGURE: begin
          last_frame = int'(argument);
          if (!accepted.exists(data) || !accepted.exists(last_frame)) begin
            fail("workload frames were not all accepted");
          end else begin
            $display("FIGURE cycles_per_frame %0d",
                     (accepted[last_frame] - accepted[data] + longint'((last_frame - data) / 2))
                     / longint'(last_frame - data));
          end
        end

        OP_GEOMETRY: begin
          for (int partition = 0; partition < 4; partition++) begin
            if (field[partition]) begin
              for (int node = 0; node < geom_nodes; node++) begin
                node_write(data, partition, node, flags);
              end
            end
          end
        end

        OP_GEOMETRY_CHECK: begin
          for (int partition = 0; partition < 4; partition++) begin
            if (field[partition]) begin
              for (int node = 0; node < geom_nodes; node++) begin
                node_read(data, partition, node);
              end
            end
          end
        end

        OP_POLL: begin
          ahb_poll(field, data, argument[31:0]);
        end

        OP_NODE_READ: begin
          node_read(data, field, int'(argument));
        end

        OP_NODE_WRITE: begin
          node_write(data, field, int'(argument), flags);
        end

        OP_FOLLOW: begin
          encoder_follow(data, field, argument[31:0], argument[63:32]);
        end

        OP_CLOSE_WINDOW: begin
          close_window = data != 0;
          repeat (4) @(posedge clk);
        end

        default: begin
          fail($sformatf("unknown command %h", op));
          break;
        end
      endcase
    end

    if (descriptor != descriptor_count) begin
      fail($sformatf("%0d of %0d slices received", descriptor, descriptor_count));
    end
    wait (part_done);
    finish_run();
  end

endmodule
