// ------------------------------------------------------------------
// quirpon_rts_probes.sv  Walk-slot and flow-table write probes
// ------------------------------------------------------------------
`timescale 1ns/1ps

module quirpon_rts_probes;

  localparam int BANKS    = 4;
  localparam int SLOTS    = 3;
  localparam int MIXES    = 3;
  localparam int IDLE_GAP = 32;
  localparam int HOLD_MAX = 4095;

  string   mix_suffix [MIXES] = '{"", "_2to1", "_saturation"};
  string   mix_label  [MIXES] = '{"mix 1:1", "mix 2:1", "saturation"};
  int      commit_bound = 6;

  // Walk-slot holds
  logic [SLOTS-1:0] slot_valid [BANKS];
  longint  hold_count  [MIXES][HOLD_MAX+1];
  longint  hold_start  [BANKS][SLOTS];
  int      hold_mix    [BANKS][SLOTS];

  // ACK commits
  longint  last_transfer = -1000;
  longint  ack_edge [$];
  int      ack_conn [$];
  bit      ack_lone [$];
  int      commit_cycles [BANKS][2];
  bit      commit_reported = 1'b0;

  initial begin
    void'($value$plusargs("ack_commit_bound=%d", commit_bound));
    foreach (hold_mix[b, i]) begin
      hold_mix[b][i]   = -1;
      hold_start[b][i] = -1;
    end
    foreach (commit_cycles[b, h])
      commit_cycles[b][h] = -1;
    foreach (hold_count[m, n])
      hold_count[m][n] = 0;
  end

  function automatic int mix_of_shares();
    if (quirpon_rts_tb.test_name != "workload")
      return -1;
    if (quirpon_rts_tb.mix_tx_share == 1 && quirpon_rts_tb.mix_ack_share == 1)
      return 0;
    if (quirpon_rts_tb.mix_tx_share == 2 && quirpon_rts_tb.mix_ack_share == 1)
      return 1;
    if (quirpon_rts_tb.mix_tx_share == 0)
      return 2;
    return -1;
  endfunction

  // ================================================================
  // Edges of clk
  // ================================================================
  // The edges are counted here rather than taken from the time, because
  // the half period is rounded to the time precision. A gated clock rises
  // in the same time step as clk, before or after the count moves.
  longint  clk_edges = 0;
  realtime clk_edge_time = -1.0;

  function automatic longint edge_now();
    return (clk_edge_time == $realtime) ? clk_edges : clk_edges + 1;
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot
    assign slot_valid[bank] = quirpon_rts_tb.dut.g_bank[bank].u_engine.slot_valid;
  end

  always @(posedge quirpon_rts_tb.clk) begin
    int mix;
    bit tx_taken;
    bit ack_taken;
    bit rfd_taken;
    clk_edges++;
    clk_edge_time = $realtime;

    // Walk slots, from the edge where slot_valid is first seen high to the
    // edge where it is first seen low
    mix = quirpon_rts_tb.measuring ? mix_of_shares() : -1;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_valid[b][i] === 1'b1 && hold_start[b][i] < 0) begin
          hold_start[b][i] = clk_edges;
          hold_mix[b][i]   = mix;
        end else if (slot_valid[b][i] !== 1'b1 && hold_start[b][i] >= 0) begin
          if (hold_mix[b][i] >= 0)
            hold_count[hold_mix[b][i]][(clk_edges - hold_start[b][i] > HOLD_MAX) ? HOLD_MAX :
                                       clk_edges - hold_start[b][i]]++;
          hold_start[b][i] = -1;
          hold_mix[b][i]   = -1;
        end
      end
    end

    // Input transfers. Any transfer within IDLE_GAP edges of an ACK makes
    // that ACK contended.
    tx_taken  = quirpon_rts_tb.tx_valid && quirpon_rts_tb.tx_ready === 1'b1;
    ack_taken = quirpon_rts_tb.ack_valid && quirpon_rts_tb.ack_ready === 1'b1;
    rfd_taken = quirpon_rts_tb.rfd_valid && quirpon_rts_tb.rfd_ready === 1'b1;
    if (tx_taken || ack_taken || rfd_taken) begin
      foreach (ack_edge[i])
        if (clk_edges - ack_edge[i] <= IDLE_GAP)
          ack_lone[i] = 1'b0;
    end
    if (ack_taken) begin
      ack_edge.push_back(clk_edges);
      ack_conn.push_back(int'(quirpon_rts_tb.ack_data[10:0]));
      ack_lone.push_back(!tx_taken && !rfd_taken && clk_edges - last_transfer > IDLE_GAP);
    end
    if (tx_taken || ack_taken || rfd_taken)
      last_transfer = clk_edges;
  end

  // ================================================================
  // Walk-slot hold report
  // ================================================================
  // A hold belongs to the window in which its slot was taken. The report
  // waits until the holds taken late in the window have ended.
  always @(negedge quirpon_rts_tb.measuring) begin
    int m;
    longint holds;
    longint sum;
    longint below;
    longint shortest;
    longint longest;
    longint p99;
    m = mix_of_shares();
    if (m >= 0) begin
      repeat (2000) @(posedge quirpon_rts_tb.clk);
      holds    = 0;
      sum      = 0;
      shortest = -1;
      longest  = 0;
      for (int n = 0; n <= HOLD_MAX; n++) begin
        holds += hold_count[m][n];
        sum   += n * hold_count[m][n];
        if (hold_count[m][n] > 0) begin
          if (shortest < 0)
            shortest = n;
          longest = n;
        end
      end
      below = 0;
      p99   = 0;
      for (int n = 0; n <= HOLD_MAX; n++) begin
        below += hold_count[m][n];
        if (100 * below >= 99 * holds) begin
          p99 = n;
          break;
        end
      end
      if (holds == 0) begin
        quirpon_rts_tb.fail($sformatf("%s: no walk slot was taken in the window", mix_label[m]));
      end else begin
        $display("FIGURE walk_hold_mean_cycles%s %0.1f", mix_suffix[m], real'(sum) / real'(holds));
        $display("FIGURE walk_hold_p99_cycles%s %0d", mix_suffix[m], p99);
        $display("%s: %0d walk-slot holds, shortest %0d cycles, longest %0d", mix_label[m], holds, shortest,
                 longest);
      end
    end
  end

  // ================================================================
  // ACK commit
  // ================================================================
  // The commit of an ACK is the first write of its row into the macro of
  // its bank. Counted in cycles, an ACK accepted on edge t and written on
  // edge t + 5 takes 6, the cycle at the pin included.
  function automatic void report_commit();
    int largest;
    largest = -1;
    foreach (commit_cycles[b, h]) begin
      if (commit_cycles[b][h] < 0)
        return;
      if (commit_cycles[b][h] > largest)
        largest = commit_cycles[b][h];
    end
    if (!commit_reported)
      $display("FIGURE ack_commit_cycles %0d", largest);
    commit_reported = 1'b1;
  endfunction

  function automatic void note_write(input int bank, input logic [7:0] address);
    longint edge_index;
    int c;
    int half;
    int cycles;
    edge_index = edge_now();
    for (int i = 0; i < ack_edge.size(); i++) begin
      c = ack_conn[i];
      if (c % 4 == bank && 8'(c >> 3) == address) begin
        if (ack_lone[i]) begin
          half   = (c >> 2) % 2;
          cycles = int'(edge_index - ack_edge[i]) + 1;
          $display("ACK commit: bank %0d half %0d conn %0d accepted on edge %0d, written on edge %0d, %0d cycles",
                   bank, half, c, ack_edge[i], edge_index, cycles);
          if (cycles > commit_cycles[bank][half])
            commit_cycles[bank][half] = cycles;
          if (cycles > commit_bound)
            quirpon_rts_tb.fail($sformatf("ACK to conn %0d committed after %0d cycles, above the bound of %0d",
                                          c, cycles, commit_bound));
          report_commit();
        end
        ack_edge.delete(i);
        ack_conn.delete(i);
        ack_lone.delete(i);
        return;
      end
    end
  endfunction

  // Writes are sampled on the macro's own gated clock
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_commit
    always @(posedge quirpon_rts_tb.dut.g_bank[bank].u_engine.u_sram.clk) begin
      if (quirpon_rts_tb.dut.g_bank[bank].u_engine.u_sram.enable === 1'b1 &&
          quirpon_rts_tb.dut.g_bank[bank].u_engine.u_sram.write === 1'b1 &&
          quirpon_rts_tb.dut.init_active !== 1'b1)
        note_write(bank, quirpon_rts_tb.dut.g_bank[bank].u_engine.u_sram.address);
    end
  end

  // The registers run must have measured every bank and record half
  final begin
    if (quirpon_rts_tb.test_name == "registers" && !commit_reported) begin
      $display("ERROR ACK commit: not every bank and record half was measured");
      $display("BENCH FAIL");
    end
  end

endmodule

bind quirpon_rts_tb quirpon_rts_probes u_probes ();
