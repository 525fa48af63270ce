// ----------------------------------------------------------------------
// vsa_part_ports.sv: partition driven and checked at its own ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module vsa_part_ports (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int VOXELS       = 2048;
  localparam int BANK_WORDS   = 512;
  localparam int FRAME_WORDS  = 512;
  localparam int POOL_WORDS   = 16 * 512;
  localparam int MAX_NODES    = 64;
  localparam int FRAMES       = 8;
  localparam int CASE_WORDS   = 2 * MAX_NODES + FRAMES * VOXELS;
  localparam int SLICES       = 16;
  localparam int PERR_COUNT   = 'h80;
  localparam int PERR_ADDR    = 'h81;
  localparam int WATCHDOG     = 60000;

  // Latencies of the interface definition
  localparam int CFG_LATENCY    = 3;
  localparam int CREDIT_LATENCY = 6;
  localparam int BUSY_RISE      = 2;
  localparam int BUSY_FALL      = 5;
  localparam int CREDIT_LIMIT   = 1023;

  // ----------------------------------------------------------------------
  // Clock and partition
  // ----------------------------------------------------------------------

  // The clock stays low unless +part_ports is given, so other runs pay nothing
  bit   running = 1'b0;
  logic part_clk;

  assign part_clk = clk & running;

  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [8:0]  bc_addr = '0;
  logic [63:0] bc_data = '0;
  logic        ctl_frame = 1'b0;
  logic        ctl_first = 1'b0;
  logic        ctl_close = 1'b0;
  logic        st_ready;
  logic        st_busy;
  logic        st_closed;
  logic        st_perr;
  logic        dr_req = 1'b0;
  logic        dr_credit = 1'b0;
  logic        dr_valid;
  logic        dr_last;
  logic [63:0] dr_data;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic [1:0]  scan_out;

  vsa_part u_part (
    .clk        (part_clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data),
    .ctl_frame  (ctl_frame),
    .ctl_first  (ctl_first),
    .ctl_close  (ctl_close),
    .st_ready   (st_ready),
    .st_busy    (st_busy),
    .st_closed  (st_closed),
    .st_perr    (st_perr),
    .dr_req     (dr_req),
    .dr_credit  (dr_credit),
    .dr_valid   (dr_valid),
    .dr_last    (dr_last),
    .dr_data    (dr_data),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Vectors and reporting
  // ----------------------------------------------------------------------

  logic [63:0] frame_mem [0:POOL_WORDS-1];
  logic [16:0] case_mem  [0:CASE_WORDS-1];

  longint cycle = 0;
  int     geom_nodes = 0;
  string  step = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR at %0t, partition cycle %0d, %s: %s", $realtime, cycle, step,
               message);
    end
  endfunction

  function automatic logic [15:0] node_word(int address);
    return case_mem[address][15:0];
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(posedge part_clk);
    #1;
  endtask

  // ----------------------------------------------------------------------
  // Slice model
  // ----------------------------------------------------------------------

  // Each slice holds what the interface definition says its bank must
  // drain: the first frame writes, later frames keep the peak.
  logic [15:0] slice_voxel [SLICES][VOXELS];
  int          slice_frames [SLICES];
  int          slices_opened = 0;
  int          open_slice = -1;
  int          closed_slices [$];

  function automatic void model_close();
    if (open_slice >= 0) begin
      closed_slices.push_back(open_slice);
      $display("part_ports: slice %0d closed with %0d frames", open_slice,
               slice_frames[open_slice]);
      open_slice = -1;
    end
  endfunction

  function automatic void model_frame(int pool, bit first);
    logic [16:0] entry;
    logic [15:0] old;
    bit          opens;
    int          base = 2 * MAX_NODES + pool * VOXELS;

    if (first) begin
      model_close();
    end
    opens = open_slice < 0;
    if (opens) begin
      open_slice = slices_opened;
      slices_opened++;
      slice_frames[open_slice] = 0;
    end

    for (int voxel = 0; voxel < VOXELS; voxel++) begin
      entry = case_mem[base + voxel];
      old = slice_voxel[open_slice][voxel];
      if (opens) begin
        slice_voxel[open_slice][voxel] = entry[16] ? entry[15:0] : 16'd0;
      end else if (entry[16] && entry[15:8] > old[15:8]) begin
        slice_voxel[open_slice][voxel] = entry[15:0];
      end
    end
    slice_frames[open_slice]++;
  endfunction

  function automatic logic [63:0] expected_word(int slice, int word);
    int column = word / 32;
    int row = 4 * (word % 32);
    logic [63:0] value;
    for (int m = 0; m < 4; m++) begin
      value[16*m +: 16] = slice_voxel[slice][128 * column + row + m];
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Output monitors
  // ----------------------------------------------------------------------

  int     readies = 0;
  int     closings = 0;
  int     frame_pins = 0;
  longint busy_due [$];
  longint ready_at [$];
  bit     busy_before = 1'b0;

  // Set by the driver for the cycle in which a ctl_close reaches the pin
  bit     close_counts = 1'b0;

  always @(posedge part_clk) begin
    cycle++;
    if (rst_n) begin
      if ($isunknown({st_ready, st_busy, st_closed, st_perr, dr_valid, dr_last, cfg_rvalid})) begin
        fail("a control output is unknown");
      end

      if (st_ready === 1'b1) begin
        readies++;
        ready_at.push_back(cycle);
        if (readies > frame_pins) begin
          fail($sformatf("st_ready %0d with %0d frames sent", readies, frame_pins));
        end
      end
      if (st_closed === 1'b1) begin
        closings++;
        if (closings > closed_slices.size()) begin
          fail($sformatf("st_closed %0d with %0d slices closed", closings,
                         closed_slices.size()));
        end
      end
      if (st_perr === 1'b1) begin
        fail("st_perr without an upset");
      end

      // st_busy rises two cycles after a frame or an accepted close
      if (ctl_frame === 1'b1) begin
        frame_pins++;
      end
      if (ctl_frame === 1'b1 || (ctl_close === 1'b1 && close_counts)) begin
        busy_due.push_back(cycle + BUSY_RISE);
      end
      while (busy_due.size() > 0 && busy_due[0] < cycle) begin
        void'(busy_due.pop_front());
      end
      if (busy_due.size() > 0 && busy_due[0] == cycle && st_busy !== 1'b1) begin
        fail("st_busy did not rise two cycles after ctl_frame or ctl_close");
      end
      if (!busy_before && st_busy === 1'b1
          && !(busy_due.size() > 0 && busy_due[0] == cycle)) begin
        fail("st_busy rose with no frame or close");
      end

      // and falls with st_closed, or five cycles after st_ready
      while (ready_at.size() > 0 && ready_at[0] < cycle - BUSY_FALL) begin
        void'(ready_at.pop_front());
      end
      if (busy_before && st_busy === 1'b0 && st_closed !== 1'b1
          && !(ready_at.size() > 0 && ready_at[0] == cycle - BUSY_FALL)) begin
        fail("st_busy fell neither with st_closed nor five cycles after st_ready");
      end
      busy_before = st_busy === 1'b1;
    end else begin
      busy_before = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Drain monitor
  // ----------------------------------------------------------------------

  // Credits and words are numbered from reset, so word k uses credit k
  int          credits_sent = 0;
  longint      credit_at [$];
  int          words_seen = 0;
  longint      last_word_at = 0;
  int          drain_requests = 0;
  int          drains_started = 0;
  int          drains_done = 0;
  int          drain_word = 0;
  int          timed_words = 0;
  logic [63:0] expected;

  always @(posedge part_clk) begin
    if (rst_n && dr_credit === 1'b1) begin
      credit_at.push_back(cycle);
    end
    if (rst_n && dr_valid === 1'b1) begin
      if (drain_word == 0) begin
        drains_started++;
        if (drains_started > drain_requests) begin
          fail("a drain started with no dr_req");
        end
      end
      if (credit_at.size() == 0) begin
        fail("drain word with no credit");
      end else begin
        if (cycle - credit_at[0] < CREDIT_LATENCY) begin
          fail($sformatf("drain word %0d came %0d cycles after its credit", words_seen,
                         cycle - credit_at[0]));
        end

        // A credit that meets a drain waiting for it must give its word in six cycles
        if (drain_word > 0 && last_word_at < credit_at[0]) begin
          timed_words++;
          if (cycle - credit_at[0] != CREDIT_LATENCY) begin
            fail($sformatf("drain word %0d came %0d cycles after its credit, expected %0d",
                           words_seen, cycle - credit_at[0], CREDIT_LATENCY));
          end
        end
        void'(credit_at.pop_front());
      end

      if (drains_done >= closed_slices.size()) begin
        fail($sformatf("drain word %h with no closed slice left", dr_data));
      end else begin
        expected = expected_word(closed_slices[drains_done], drain_word);
        if (dr_data !== expected) begin
          fail($sformatf("slice %0d, drain word %0d: expected %h, seen %h",
                         closed_slices[drains_done], drain_word, expected, dr_data));
        end
      end
      if (dr_last !== (drain_word == BANK_WORDS - 1)) begin
        fail($sformatf("dr_last is %b on drain word %0d", dr_last, drain_word));
      end

      words_seen++;
      last_word_at = cycle;
      drain_word++;
      if (drain_word == BANK_WORDS) begin
        $display("part_ports: slice %0d drained at cycle %0d", closed_slices[drains_done],
                 cycle);
        drains_done++;
        drain_word = 0;
      end
    end else if (rst_n && dr_last === 1'b1) begin
      fail("dr_last without dr_valid");
    end
  end

  // ----------------------------------------------------------------------
  // Credits and drain requests
  // ----------------------------------------------------------------------

  // One credit every credit_spacing cycles while fewer than credit_cap are
  // outstanding. Words in flight count as outstanding, so the partition's own
  // count never passes the limit.
  int credit_cap = 0;
  int credit_spacing = 1;
  int credit_peak = 0;

  initial begin
    int idle = 0;
    wait (running);
    forever begin
      tick();
      dr_credit = 1'b0;
      idle++;
      if (rst_n && idle >= credit_spacing && credits_sent - words_seen < credit_cap
          && credits_sent - words_seen < CREDIT_LIMIT) begin
        dr_credit = 1'b1;
        credits_sent++;
        idle = 0;
        if (credits_sent - words_seen > credit_peak) credit_peak = credits_sent - words_seen;
      end
    end
  end

  // A request is made once the previous one has started, so one is held at
  // most. The first is made before any bank is closed, and the next ones
  // while a drain is under way.
  initial begin
    wait (running);
    forever begin
      tick();
      dr_req = 1'b0;
      if (rst_n && drain_requests == drains_started
          && drain_requests <= closed_slices.size() && drain_requests < SLICES) begin
        dr_req = 1'b1;
        drain_requests++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Register bus
  // ----------------------------------------------------------------------

  int cfg_pending = 0;

  always @(posedge part_clk) begin
    if (rst_n) begin
      if (cfg_valid === 1'b1) cfg_pending++;
      if (cfg_rvalid === 1'b1) begin
        if (cfg_pending == 0) fail("cfg_rvalid with no request");
        else cfg_pending--;
      end
    end
  end

  // One request, then its response exactly three cycles later. Idle fields
  // carry noise, because the partition reads them only with cfg_valid.
  logic [15:0] last_rdata;

  task automatic cfg_access(bit write, int address, logic [15:0] data, logic [15:0] expect_data,
                            bit judge = 1'b1);
    int waited = 0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = 8'(address);
    cfg_wdata = write ? data : 16'($urandom);
    tick();
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = 16'($urandom);
    do begin
      @(posedge part_clk);
      waited++;
    end while (cfg_rvalid !== 1'b1 && waited < 20);
    if (waited != CFG_LATENCY) begin
      fail($sformatf("cfg_rvalid %0d cycles after the request to %h, expected %0d", waited,
                     address, CFG_LATENCY));
    end
    last_rdata = cfg_rdata;
    if (write && cfg_rdata !== 16'd0) begin
      fail($sformatf("write of %h: cfg_rdata %h, expected 0", address, cfg_rdata));
    end else if (!write && judge && cfg_rdata !== expect_data) begin
      fail($sformatf("read of %h: cfg_rdata %h, expected %h", address, cfg_rdata, expect_data));
    end
    #1;
  endtask

  task automatic cfg_read(int address, logic [15:0] expect_data);
    cfg_access(1'b0, address, 16'd0, expect_data);
  endtask

  task automatic cfg_write_word(int address, logic [15:0] data);
    cfg_access(1'b1, address, data, 16'd0);
  endtask

  // A read whose value the caller judges
  task automatic cfg_probe(int address, output logic [15:0] data);
    cfg_access(1'b0, address, 16'd0, 16'd0, 1'b0);
    data = last_rdata;
  endtask

  // Register traffic while frames and drains run
  bit traffic = 1'b0;
  bit traffic_idle = 1'b1;
  int traffic_accesses = 0;

  initial begin
    int address;
    wait (running);
    forever begin
      wait (traffic);
      traffic_idle = 1'b0;
      while (traffic) begin
        case ($urandom_range(7))
          0:       cfg_read(PERR_COUNT, 16'd0);
          1:       cfg_read(PERR_ADDR, 16'd0);
          2:       cfg_write_word(PERR_COUNT, 16'($urandom));
          3:       cfg_write_word(PERR_ADDR, 16'($urandom));
          default: begin
            address = $urandom_range(2 * geom_nodes - 1);
            cfg_read(address, node_word(address));
          end
        endcase
        traffic_accesses++;
        tick($urandom_range(3));
      end
      traffic_idle = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Frames and closes
  // ----------------------------------------------------------------------

  int frames_sent = 0;

  task automatic until_ready();
    while (readies != frames_sent) tick();
  endtask

  // The first word follows st_ready of the frame before, and ctl_frame
  // follows the last word after gap idle cycles
  task automatic send_frame(string name, int pool, bit first, bit close_too, int gap);
    until_ready();
    for (int word = 0; word < FRAME_WORDS; word++) begin
      bc_valid = 1'b1;
      bc_addr  = 9'(word);
      bc_data  = frame_mem[pool * FRAME_WORDS + word];
      ctl_first = 1'($urandom);
      tick();
    end
    bc_valid = 1'b0;
    bc_addr  = 9'($urandom);
    bc_data  = {$urandom, $urandom};
    ctl_first = 1'b0;
    tick(gap);

    // Every close asked for so far has completed before the next frame
    if (closings != closed_slices.size()) begin
      fail($sformatf("ctl_frame due with %0d of %0d closings reported", closings,
                     closed_slices.size()));
    end
    step = name;
    $display("part_ports: frame %0d (%s), pool %0d, ctl_first %0d, ctl_close %0d at cycle %0d",
             frames_sent, name, pool, first, close_too, cycle);
    model_frame(pool, first);
    ctl_frame    = 1'b1;
    ctl_first    = first;
    ctl_close    = close_too;
    close_counts = close_too;
    frames_sent++;
    tick();
    ctl_frame    = 1'b0;
    ctl_first    = 1'b0;
    ctl_close    = 1'b0;
    close_counts = 1'b0;
    if (close_too) begin
      model_close();
    end
  endtask

  task automatic send_close(string name, int delay);
    tick(delay);
    step = name;
    close_counts = open_slice >= 0;
    $display("part_ports: ctl_close (%s) at cycle %0d, %0d slice open", name, cycle,
             close_counts);
    ctl_close = 1'b1;
    tick();
    ctl_close = 1'b0;
    close_counts = 1'b0;
    model_close();
  endtask

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  initial begin
    done = 1'b0;
    errors = 0;
    running = $test$plusargs("part_ports");
    if (!running) begin
      done = 1'b1;
    end else begin
      wait (cycle >= WATCHDOG || done);
      if (!done) begin
        fail($sformatf("watchdog after %0d cycles: %0d frames sent, %0d st_ready, %0d of %0d slices drained",
                       WATCHDOG, frames_sent, readies, drains_done, closed_slices.size()));
        done = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    string       name;
    int          handle;
    logic [15:0] probe;

    wait (running);
    for (int i = 0; i < POOL_WORDS; i++) frame_mem[i] = '0;
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh("tests/cases/frames.hex", frame_mem);

    // Reset, released just after an edge as the top's reset register does
    rst_n = 1'b0;
    tick(30);
    rst_n = 1'b1;
    tick(4);

    // Node table after reset, then its size from the first node that keeps a write
    step = "register bus";
    for (int address = 0; address < 54; address++) begin
      cfg_read(address, 16'd0);
    end
    cfg_write_word(54, 16'h8155);
    cfg_probe(54, probe);
    geom_nodes = 27;
    if (probe === 16'h8155) begin
      cfg_write_word(68, 16'h8155);
      cfg_probe(68, probe);
      geom_nodes = probe === 16'h8155 ? 51 : 34;
    end
    $display("part_ports: GEOM_NODES %0d", geom_nodes);

    name = $sformatf("tests/cases/part_ports_g%0d.hex", geom_nodes);
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("vectors %s not found", name));
      done = 1'b1;
    end else begin
      $fclose(handle);
      $readmemh(name, case_mem);

      // Table load and read-back, and both parity registers at reset
      for (int address = 0; address < 2 * geom_nodes; address++) begin
        cfg_write_word(address, node_word(address));
      end
      for (int address = 0; address < 2 * geom_nodes; address++) begin
        cfg_read(address, node_word(address));
      end
      cfg_read(PERR_COUNT, 16'd0);
      cfg_read(PERR_ADDR, 16'd0);
      traffic = 1'b1;

      // Credits sent before any drain carry over to it
      credit_cap = 300;
      credit_spacing = 1;

      send_frame("first after reset without ctl_first", 0, 1'b0, 1'b0, 0);
      send_frame("second of slice 0", 1, 1'b0, 1'b0, 3);

      // Slice 0 drains on the held request, then a credit every nine cycles
      send_frame("ctl_first into open slice 0", 2, 1'b1, 1'b0, 1);
      credit_cap = 310;
      credit_spacing = 9;

      until_ready();
      send_close("close of slice 1", 2);
      send_close("close with no slice open", 40);
      credit_cap = 400;
      credit_spacing = 1;

      send_frame("first after a close without ctl_first", 3, 1'b0, 1'b0, 0);

      // Credits stop, so slice 2 stalls in its drain and holds its bank
      while (drains_done < 2) tick();
      credit_cap = 0;
      send_frame("ctl_first with ctl_close", 4, 1'b1, 1'b1, 2);

      send_frame("first waiting for its bank", 5, 1'b1, 1'b0, 0);
      send_close("close while the first frame waits", 6);
      tick(300);
      credit_cap = CREDIT_LIMIT;
      until_ready();
      if (drains_done < 3) begin
        fail("the first frame of slice 4 was swept before slice 2 had drained");
      end

      // Back-to-back first frames, then one more into the last slice
      send_frame("first with no slice open", 6, 1'b1, 1'b0, 5);
      send_frame("ctl_first into open slice 5", 7, 1'b1, 1'b0, 0);
      send_frame("second of slice 6", 0, 1'b0, 1'b0, 1);
      until_ready();
      send_close("close of slice 6", 0);

      // Everything drained and reported, then the register bus once more
      step = "final drain";
      while (drains_done != closed_slices.size()) tick();
      traffic = 1'b0;
      while (!traffic_idle) tick();
      tick(20);
      cfg_read(PERR_COUNT, 16'd0);
      cfg_read(PERR_ADDR, 16'd0);
      if (st_busy !== 1'b0) fail("st_busy still set with every frame and close done");
      if (closings != closed_slices.size()) begin
        fail($sformatf("%0d st_closed pulses for %0d closed slices", closings,
                       closed_slices.size()));
      end
      if (readies != frames_sent) begin
        fail($sformatf("%0d st_ready pulses for %0d frames", readies, frames_sent));
      end
      if (timed_words == 0) fail("no drain word waited for its credit");
      if (traffic_accesses == 0) fail("no register access ran beside the frames");
      $display("part_ports: %0d frames, %0d slices closed and drained, %0d words timed from their credit, up to %0d credits outstanding, %0d register accesses beside them, %0d errors",
               frames_sent, drains_done, timed_words, credit_peak, traffic_accesses, errors);
      done = 1'b1;
    end
    running = 1'b0;
  end

endmodule
