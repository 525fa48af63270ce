// ----------------------------------------------------------------------
// close_order_cover.sv: partition close order in the testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Reads the st_closed ports of the four partitions and drives nothing.
// Each partition pulses st_closed once per closed slice, so the k-th pulses
// of the four belong to the same slice.
module close_order_cover;

  longint closed_at [4][$];
  bit     open_window = 1'b0;

  function automatic void judge();
    int closings = closed_at[0].size();
    int spread = 0;
    bit distinct;

    for (int p = 1; p < 4; p++) begin
      if (closed_at[p].size() != closed_at[0].size()) begin
        vsa_tb.fail($sformatf("partition %0d reported %0d closings, partition 0 %0d", p,
                              closed_at[p].size(), closed_at[0].size()));
        if (closed_at[p].size() < closings) closings = closed_at[p].size();
      end
    end

    for (int k = 0; k < closings; k++) begin
      distinct = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          if (closed_at[p][k] == closed_at[q][k]) distinct = 1'b0;
        end
      end
      if (distinct) spread++;
      $display("closing %0d: st_closed at cycles %0d %0d %0d %0d", k, closed_at[0][k],
               closed_at[1][k], closed_at[2][k], closed_at[3][k]);
    end

    $display("COVER close_spread %0d of %0d closings", spread, closings);
    if (spread == 0) begin
      vsa_tb.fail("no closing of the phase had st_closed of the four partitions in four cycles");
    end
  endfunction

  always @(posedge vsa_tb.clk) begin
    if (vsa_tb.close_window) begin
      if (!open_window) begin
        for (int p = 0; p < 4; p++) closed_at[p].delete();
        open_window = 1'b1;
      end
      if (vsa_tb.dut.u_part0.st_closed === 1'b1) closed_at[0].push_back(vsa_tb.cycle);
      if (vsa_tb.dut.u_part1.st_closed === 1'b1) closed_at[1].push_back(vsa_tb.cycle);
      if (vsa_tb.dut.u_part2.st_closed === 1'b1) closed_at[2].push_back(vsa_tb.cycle);
      if (vsa_tb.dut.u_part3.st_closed === 1'b1) closed_at[3].push_back(vsa_tb.cycle);
    end else if (open_window) begin
      open_window = 1'b0;
      judge();
    end
  end

endmodule

bind vsa_tb close_order_cover u_close_order_cover ();
