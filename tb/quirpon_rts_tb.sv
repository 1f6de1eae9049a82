// ------------------------------------------------------------------
// quirpon_rts_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module quirpon_rts_tb;

  // ================================================================
  // Constants
  // ================================================================
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_TICK        = 12'h004;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_EVENTS      = 12'h010;
  localparam logic [11:0] REG_EXPIRIES    = 12'h014;
  localparam logic [11:0] REG_STALE       = 12'h018;
  localparam logic [11:0] REG_SPILLS      = 12'h01C;
  localparam logic [11:0] REG_ERRORS      = 12'h020;
  localparam logic [11:0] REG_RELEASES    = 12'h024;
  localparam logic [11:0] REG_SCRATCH     = 12'h028;

  localparam int     CONNS   = 2048;
  localparam int     PAGES   = 4096;
  localparam int     SETTLE  = 300;
  localparam longint NEVER   = 64'sd1 << 50;
  localparam int     MAX_ERRORS = 20;
  localparam int     SWEEP_POINTS = 20;

  // Bounds of the cases below, in cycles
  localparam int     TX_WALK_WAIT_MAX     = 200;   // TX behind a walk of its connection
  localparam int     ACK_AHEAD_RELEASE    = 40;    // ACK acceptance to release, TX stream behind it
  localparam int     WHEEL_STALL_MAX      = 880;   // input valid offered with nothing accepted
  localparam int     WHEEL_IDLE_MAX       = 2000;  // pattern end to idle with both readies high
  localparam int     CROWDED_ACK_HOLD_MAX = 880;   // ack_ready low under ack_valid, crowded deadlines

  // Edges from rst_n rising to the first input transfer: 2 synchronizer
  // edges and 2,048 initialization writes come first, so the ready flops
  // can be seen high no earlier than edge 2,051. The readies are registered
  // behind the end of initialization, which gives 2,052 when the
  // configuration has crossed in time.
  localparam int     INIT_EDGES_MIN = 2 + 2048 + 1;
  localparam int     INIT_EDGES     = 2 + 2048 + 2;

  // An access set up in the first pclk cycle after presetn rises waits
  // for the release to pass both synchronizer stages and is then answered
  // from a flop
  localparam int     APB_RELEASE_WAITS = 2;

  // Revision of the arbiter under test. The ECO revision grants an ACK
  // that restarts or closes the timer ahead of its connection's check.
  localparam bit     ECO_REVISION = 1'b0;

  // Lead of an ACK at the pins over the rtx edge of an idle expiry from
  // which the ACK is served first, in cycles
  localparam int     CROSSOVER_BASE = 14;
  localparam int     CROSSOVER_ECO  = 13;

  // Largest lateness, in cycles past the nominal deadline, of an expiry
  // that falls due just after a check of another bank was let go
  localparam int     ORDERING_LATENESS = 2 * 16 + 48;

  // Revision of the tick counter. The metal revision takes a TICK value
  // below 32 as 32, the older revisions take one below 16 as 16.
  localparam bit     METAL_REVISION = 1'b0;
  localparam int     TICK_MIN       = METAL_REVISION ? 32 : 16;

  // ================================================================
  // Clocks and pins
  // ================================================================
  real          period_ns = 1.111;
  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         presetn = 1'b1;

  logic         tx_valid  = 1'b0;
  logic         tx_ready;
  logic [73:0]  tx_data   = '0;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [44:0]  ack_data  = '0;
  logic         rfd_valid = 1'b0;
  logic         rfd_ready;
  logic [11:0]  rfd_page  = '0;
  logic         rtx_valid;
  logic         rtx_ready = 1'b1;
  logic [27:0]  rtx_data;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [11:0]  rel_page;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;

  quirpon_rts dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready),
    .ack_data  (ack_data),
    .rfd_valid (rfd_valid),
    .rfd_ready (rfd_ready),
    .rfd_page  (rfd_page),
    .rtx_valid (rtx_valid),
    .rtx_ready (rtx_ready),
    .rtx_data  (rtx_data),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_page  (rel_page),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Core clock from +period_ns, APB clock on an odd phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // ================================================================
  // Run control
  // ================================================================
  string        test_name = "workload";
  int unsigned  seed = 1;
  int unsigned  random_state = 32'h1234_5678;
  longint       cycle = 0;
  longint       watchdog_cycles = 200000;
  int           error_count = 0;
  bit           run_done = 1'b0;
  bit           verbose = 1'b0;
  int           apb_first_gap = 0;
  int           apb_waits = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // ================================================================
  // Scoreboard state
  // ================================================================
  int           tick_period = 128;
  int           retry_limit = 7;
  int           lat_in  = 16;
  int           lat_out = 48;
  int           late_allow = 0;
  int           tol_extra = 0;
  bit           tick_unknown = 1'b0;

  // Pages
  int           page_owner    [PAGES];
  logic [23:0]  page_end      [PAGES];
  bit           page_refetch  [PAGES];
  bit           page_flush    [PAGES];
  bit           page_optional [PAGES];
  bit           page_reserved [PAGES];
  int           page_next     [PAGES];
  longint       page_released_at [PAGES];
  int           free_pages[$];

  // Sender view of each connection
  logic [23:0]  snd_end   [CONNS];
  logic [23:0]  ack_sent  [CONNS];
  logic [23:0]  ack_acc   [CONNS];
  int           tail_page [CONNS];
  int           sv_head   [CONNS];
  int           sv_tail   [CONNS];
  bit           sv_acked  [CONNS];
  int           acc_tail  [CONNS];
  int           conn_rto  [CONNS];
  int           conn_pages[CONNS][$];
  bit           tx_busy   [CONNS];
  bit           ack_busy  [CONNS];
  longint       tx_acc_time [CONNS];
  longint       last_event  [CONNS];

  // Timer of each connection: 0 off, 1 armed, 2 disarm pending
  int           t_state   [CONNS];
  int           t_rto     [CONNS];
  int           t_units   [CONNS];
  int           t_retry   [CONNS];
  int           t_retry_alt [CONNS];
  longint       t_start   [CONNS];
  longint       e_lo      [CONNS];
  longint       e_hi      [CONNS];
  longint       e_nom     [CONNS];
  longint       race_until[CONNS];
  int           race_retry[CONNS];
  bit           race_abort[CONNS];
  bit           close_on_rtx [CONNS];
  bit           rfd_hold  [CONNS];
  int           rtx_count [CONNS];
  longint       rtx_first [CONNS];
  longint       rtx_last  [CONNS];
  logic [27:0]  rtx_first_word [CONNS];
  bit           rtx_judged [CONNS];

  // Wheel entries as the bench expects them, for the insert estimate
  bit           w_pending [CONNS];
  longint       w_fire    [CONNS];
  longint       w_deadline[CONNS];
  longint       w_tick;
  longint       w_next_tick;

  // Counts
  longint       events_accepted;
  longint       releases_seen;
  longint       rtx_seen;
  longint       aborts_seen;
  longint       silent_expiries;
  longint       maybe_expiries;
  longint       errors_expected;
  longint       link_accesses;
  longint       inserts_estimate;
  int           lateness_max;
  int           lateness_samples;

  // Throughput window
  bit           measuring = 1'b0;
  longint       window_events;
  longint       window_cycles;
  longint       window_links;
  longint       window_tx_ready;
  longint       window_ack_ready;
  longint       window_tx;
  longint       window_ack;
  longint       window_inserts;
  longint       window_tx_stall;
  longint       window_ack_stall;
  longint       window_tx_walking;
  longint       window_rel;
  longint       window_rtx;
  longint       window_rfd_stall;
  longint       window_tx_bank_stall [4];
  longint       window_ack_bank_stall[4];
  longint       last_ack_of [CONNS];
  longint       window_walk_sum;
  longint       window_walk_count;
  longint       window_walk_max;
  int           last_tx_conn  = 0;
  int           last_ack_conn = 0;

  // ================================================================
  // Helpers on sequences and fields
  // ================================================================
  function automatic bit covers(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] diff;
    diff = a - b;
    return ~diff[23];
  endfunction

  function automatic int clamp_units(input int units);
    if (units < 64)
      return 64;
    if (units > 255)
      return 255;
    return units;
  endfunction

  function automatic logic [73:0] tx_word(input int conn, input int page, input logic [23:0] end_seq,
                                          input int rto_ticks, input bit append, input bit cancel,
                                          input int tail, input bit restart);
    logic [73:0] word;
    word = '0;
    word[10:0]  = conn[10:0];
    word[22:11] = page[11:0];
    word[46:23] = end_seq;
    word[58:47] = rto_ticks[11:0];
    word[59]    = append;
    word[60]    = cancel;
    word[72:61] = tail[11:0];
    word[73]    = restart;
    return word;
  endfunction

  function automatic logic [44:0] ack_word(input int conn, input logic [23:0] seq, input int rto,
                                           input bit new_data, input bit close);
    logic [44:0] word;
    word = '0;
    word[10:0]  = conn[10:0];
    word[34:11] = seq;
    word[42:35] = rto[7:0];
    word[43]    = new_data;
    word[44]    = close;
    return word;
  endfunction

  // ================================================================
  // Model reset
  // ================================================================
  function automatic void model_reset();
    int start;
    free_pages.delete();
    start = rnd_range(0, PAGES - 1);
    for (int i = 0; i < PAGES; i++) begin
      int p;
      p = (start + i * 7) % PAGES;
      page_owner[p]       = -1;
      page_end[p]         = '0;
      page_refetch[p]     = 1'b0;
      page_flush[p]       = 1'b0;
      page_optional[p]    = 1'b0;
      page_reserved[p]    = 1'b0;
      page_next[p]        = -1;
      page_released_at[p] = -1;
      free_pages.push_back(p);
    end
    for (int c = 0; c < CONNS; c++) begin
      logic [23:0] base;
      base = 24'(rnd());
      snd_end[c]     = base;
      ack_sent[c]    = base;
      ack_acc[c]     = base;
      tail_page[c]   = 0;
      sv_head[c]     = -1;
      sv_tail[c]     = -1;
      sv_acked[c]    = 1'b0;
      acc_tail[c]    = -1;
      conn_rto[c]    = rnd_range(1024, 4095);
      conn_pages[c].delete();
      tx_busy[c]     = 1'b0;
      ack_busy[c]    = 1'b0;
      tx_acc_time[c] = -NEVER;
      last_event[c]  = -NEVER;
      t_state[c]     = 0;
      t_rto[c]       = 64;
      t_units[c]     = 64;
      t_retry[c]     = 0;
      t_retry_alt[c] = -1;
      t_start[c]     = 0;
      e_lo[c]        = NEVER;
      e_hi[c]        = NEVER;
      e_nom[c]       = NEVER;
      race_until[c]  = -1;
      race_retry[c]  = 0;
      race_abort[c]  = 1'b0;
      close_on_rtx[c] = 1'b0;
      rfd_hold[c]    = 1'b0;
      rtx_count[c]   = 0;
      rtx_first[c]   = -1;
      rtx_last[c]    = -1;
      rtx_first_word[c] = '0;
      rtx_judged[c]  = 1'b0;
      w_pending[c]   = 1'b0;
      w_fire[c]      = 0;
      w_deadline[c]  = 0;
      last_ack_of[c] = -NEVER;
    end
    w_tick      = 0;
    w_next_tick = 0;
    events_accepted  = 0;
    releases_seen    = 0;
    rtx_seen         = 0;
    aborts_seen      = 0;
    silent_expiries  = 0;
    maybe_expiries   = 0;
    errors_expected  = 0;
    link_accesses    = 0;
    inserts_estimate = 0;
  endfunction

  initial model_reset();

  // ================================================================
  // Sender view, updated when an event is put on the pins
  // ================================================================
  function automatic int alloc_page();
    if (free_pages.size() == 0)
      return -1;
    return free_pages.pop_front();
  endfunction

  // An append to an acknowledged chain retires the old tail instead of
  // linking behind it, so the new page starts the chain
  function automatic void sv_append(input int c, input int p, input logic [23:0] end_seq);
    if (sv_head[c] < 0)
      link_accesses += 1;
    else if (sv_acked[c])
      link_accesses += 2;
    else
      link_accesses += 3;
    page_owner[p]    = c;
    page_end[p]      = end_seq;
    page_refetch[p]  = 1'b0;
    page_flush[p]    = 1'b0;
    page_optional[p] = 1'b0;
    page_next[p]     = -1;
    conn_pages[c].push_back(p);
    if (sv_head[c] < 0 || sv_acked[c])
      sv_head[c] = p;
    else
      page_next[sv_tail[c]] = p;
    sv_tail[c]   = p;
    sv_acked[c]  = 1'b0;
    tail_page[c] = p;
    snd_end[c]   = end_seq;
  endfunction

  function automatic void sv_extend(input int c, input logic [23:0] end_seq);
    int p;
    p = sv_tail[c];
    // A head page with a refetch in flight is read and written back
    link_accesses += (p == sv_head[c] && page_refetch[p]) ? 2 : 1;
    page_end[p] = end_seq;
    snd_end[c]  = end_seq;
    sv_acked[c] = 1'b0;
  endfunction

  // The walk keeps the tail even when the ACK covers it
  function automatic void sv_ack(input int c, input logic [23:0] seq);
    ack_sent[c] = seq;
    if (sv_head[c] < 0 || sv_acked[c])
      return;
    while (sv_head[c] != sv_tail[c] && covers(seq, page_end[sv_head[c]]))
      sv_head[c] = page_next[sv_head[c]];
    link_accesses += 1;
    sv_acked[c] = covers(seq, page_end[sv_tail[c]]);
  endfunction

  function automatic void sv_close(input int c);
    sv_head[c]  = -1;
    sv_tail[c]  = -1;
    sv_acked[c] = 1'b0;
  endfunction

  // ================================================================
  // Timer model
  // ================================================================
  function automatic void set_window(input int c, input longint start, input int units);
    t_units[c] = units;
    t_start[c] = start;
    e_lo[c]    = start + longint'(16 * units - 1) * tick_period - tol_extra;
    e_hi[c]    = start + lat_in + longint'(16 * units + 8) * tick_period + lat_out + tol_extra + late_allow;
    e_nom[c]   = start + longint'(16 * units) * tick_period;
    if (tick_unknown)
      e_hi[c] = NEVER;
  endfunction

  // An expiry already due may still be served ahead of the event now accepted
  function automatic void note_race(input int c);
    if (t_state[c] != 0 && cycle + lat_in + 2 * tick_period >= e_lo[c]) begin
      race_until[c] = e_hi[c];
      race_abort[c] = (t_retry[c] >= retry_limit);
      race_retry[c] = race_abort[c] ? t_retry[c] : (t_retry[c] + 1) % 16;
    end
  endfunction

  // A restart inserts only when no entry is pending or the new deadline
  // lies before the pending entry's rounded time
  function automatic void wheel_arm(input int c, input int units);
    longint deadline;
    deadline = w_tick + 16 * units;
    w_deadline[c] = deadline;
    if (!w_pending[c] || deadline < ((w_fire[c] + 31) / 32) * 32) begin
      w_pending[c] = 1'b1;
      w_fire[c]    = deadline;
      inserts_estimate++;
    end
  endfunction

  function automatic void timer_restart(input int c);
    note_race(c);
    t_state[c]     = 1;
    t_retry[c]     = 0;
    t_retry_alt[c] = -1;
    set_window(c, cycle, t_rto[c]);
    wheel_arm(c, t_rto[c]);
  endfunction

  // Either the old deadline stands or the event restarted the timer
  function automatic void timer_union(input int c);
    longint old_lo;
    longint old_hi;
    old_lo = e_lo[c];
    old_hi = e_hi[c];
    note_race(c);
    set_window(c, cycle, t_rto[c]);
    if (old_lo < e_lo[c])
      e_lo[c] = old_lo;
    if (old_hi > e_hi[c] && old_hi < NEVER)
      e_hi[c] = old_hi;
    if (t_retry[c] != 0)
      t_retry_alt[c] = 0;
  endfunction

  function automatic void timer_disarm(input int c);
    note_race(c);
    t_state[c] = 0;
  endfunction

  function automatic bit page_covered(input int p);
    return page_flush[p] || covers(ack_acc[page_owner[p]], page_end[p]);
  endfunction

  // Tail of its chain as accepted at the pins, which no walk releases
  function automatic bit page_kept_tail(input int p);
    return page_owner[p] >= 0 && acc_tail[page_owner[p]] == p && !page_flush[p];
  endfunction

  // Head as the flow table should hold it once every walk has settled
  function automatic int model_head(input int c);
    for (int i = 0; i < conn_pages[c].size(); i++) begin
      if (!page_covered(conn_pages[c][i]))
        return conn_pages[c][i];
    end
    return -1;
  endfunction

  function automatic bit page_of_conn(input int c, input int p);
    for (int i = 0; i < conn_pages[c].size(); i++) begin
      if (conn_pages[c][i] == p)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void flush_conn(input int c);
    for (int i = 0; i < conn_pages[c].size(); i++)
      page_flush[conn_pages[c][i]] = 1'b1;
  endfunction

  // ================================================================
  // Stimulus queues
  // ================================================================
  logic [73:0]  tx_q[$];
  int           tx_gap_q[$];
  logic [44:0]  ack_q[$];
  int           ack_gap_q[$];
  int           rfd_sched_page[$];
  longint       rfd_sched_time[$];
  int           close_sched_conn[$];
  longint       close_sched_time[$];
  longint       tx_q_pushed = 0;
  longint       tx_q_taken  = 0;
  longint       ack_q_pushed = 0;
  longint       ack_q_taken  = 0;
  bit           tx_from_q  = 1'b0;
  bit           ack_from_q = 1'b0;
  bit           tx_took  = 1'b0;
  bit           ack_took = 1'b0;
  bit           rfd_took = 1'b0;
  bit           tx_auto  = 1'b0;
  bit           ack_auto = 1'b0;
  bit           rfd_auto = 1'b1;
  bit           regenerate = 1'b0;
  int           out_backpressure = 0;
  bit           rtx_hold = 1'b0;
  bit           rel_hold = 1'b0;
  int           rfd_delay_max = 300;
  longint       last_tx_accept = -1;
  longint       last_ack_accept = -1;
  longint       last_rel_accept = -1;
  longint       ack_offer_cycle = -1;

  // Offered mix of the generated streams. With shares of zero both streams
  // are offered in every cycle and the block picks the mix.
  int           mix_tx_share  = 0;
  int           mix_ack_share = 0;
  longint       mix_tx_taken  = 0;
  longint       mix_ack_taken = 0;

  // A new event is offered only while its stream is at most one share
  // ahead of the mix, so a stalled stream holds the other back
  function automatic bit tx_offer_open();
    return (mix_tx_share == 0) ||
           (mix_tx_taken * mix_ack_share <= mix_ack_taken * mix_tx_share + mix_tx_share);
  endfunction

  function automatic bit ack_offer_open();
    return (mix_ack_share == 0) ||
           (mix_ack_taken * mix_tx_share <= mix_tx_taken * mix_ack_share + mix_tx_share);
  endfunction

  function automatic void set_mix(input int tx_share, input int ack_share);
    mix_tx_share  = tx_share;
    mix_ack_share = ack_share;
    mix_tx_taken  = 0;
    mix_ack_taken = 0;
  endfunction

  function automatic void tx_push(input logic [73:0] word, input int gap);
    tx_q.push_back(word);
    tx_gap_q.push_back(gap);
    tx_q_pushed++;
  endfunction

  function automatic void ack_push(input logic [44:0] word, input int gap);
    ack_q.push_back(word);
    ack_gap_q.push_back(gap);
    ack_q_pushed++;
  endfunction

  function automatic void rfd_schedule(input int p, input longint when);
    rfd_sched_page.push_back(p);
    rfd_sched_time.push_back(when);
  endfunction

  // Directed events
  function automatic int do_append(input int c, input int rto_ticks, input int length, input int gap);
    int p;
    logic [23:0] end_seq;
    p = alloc_page();
    if (p < 0) begin
      fail("page pool empty in a directed test");
      return -1;
    end
    end_seq = snd_end[c] + 24'(length);
    tx_push(tx_word(c, p, end_seq, rto_ticks, 1'b1, 1'b0, tail_page[c], 1'b0), gap);
    sv_append(c, p, end_seq);
    tx_busy[c] = 1'b1;
    return p;
  endfunction

  function automatic void do_extend(input int c, input int length, input bit restart, input int rto_ticks,
                                    input int gap);
    logic [23:0] end_seq;
    end_seq = snd_end[c] + 24'(length);
    tx_push(tx_word(c, sv_tail[c], end_seq, rto_ticks, 1'b0, 1'b0, tail_page[c], restart), gap);
    sv_extend(c, end_seq);
    tx_busy[c] = 1'b1;
  endfunction

  function automatic void do_cancel(input int c, input int gap);
    tx_push(tx_word(c, tail_page[c], snd_end[c], 0, 1'b0, 1'b1, tail_page[c], 1'b0), gap);
    tx_busy[c] = 1'b1;
  endfunction

  function automatic void do_ack(input int c, input logic [23:0] seq, input bit new_data, input int rto,
                                 input int gap);
    ack_push(ack_word(c, seq, rto, new_data, 1'b0), gap);
    sv_ack(c, seq);
    ack_busy[c] = 1'b1;
  endfunction

  function automatic void do_close(input int c, input int gap);
    ack_push(ack_word(c, ack_sent[c], 0, 1'b0, 1'b1), gap);
    sv_close(c);
    ack_busy[c] = 1'b1;
  endfunction

  // ================================================================
  // Workload generators
  // ================================================================
  // Each connection keeps one RTO, drawn over 1,024 to 4,095 ticks, so its
  // restarts never move a deadline earlier and the deadlines spread over
  // far more than 512 buckets.
  function automatic logic [73:0] gen_tx();
    int c;
    int p;
    bit append;
    int rto_ticks;
    logic [23:0] end_seq;
    c = rnd_range(0, CONNS - 1);
    append = (sv_head[c] < 0) || (rnd() % 4 == 0);
    if (append && free_pages.size() == 0) begin
      if (sv_head[c] < 0) begin
        tx_busy[c] = 1'b1;
        return tx_word(c, tail_page[c], snd_end[c], 0, 1'b0, 1'b1, tail_page[c], 1'b0);
      end
      append = 1'b0;
    end
    end_seq = snd_end[c] + 24'(rnd_range(64, 1460));
    rto_ticks = conn_rto[c];
    tx_busy[c] = 1'b1;
    if (append) begin
      int tail;
      tail = tail_page[c];
      p = alloc_page();
      sv_append(c, p, end_seq);
      return tx_word(c, p, end_seq, rto_ticks, 1'b1, 1'b0, tail, 1'b0);
    end
    p = sv_tail[c];
    sv_extend(c, end_seq);
    return tx_word(c, p, end_seq, rto_ticks, 1'b0, 1'b0, tail_page[c], 1'b0);
  endfunction

  function automatic logic [73:0] gen_tx_for(input int c);
    int p;
    logic [23:0] end_seq;
    p = alloc_page();
    end_seq = snd_end[c] + 24'(rnd_range(64, 1460));
    tx_busy[c] = 1'b1;
    sv_append(c, p, end_seq);
    return tx_word(c, p, end_seq, conn_rto[c], 1'b1, 1'b0, tail_page[c], 1'b0);
  endfunction

  // An ACK covers only data whose TX has settled, so no extend can race it
  function automatic logic [44:0] gen_ack();
    int c;
    logic [23:0] seq;
    c = rnd_range(0, CONNS - 1);
    seq = ack_sent[c];
    if (!tx_busy[c] && cycle - tx_acc_time[c] >= SETTLE && sv_head[c] >= 0) begin
      if (rnd() % 8 == 0) begin
        seq = snd_end[c];
      end else begin
        logic [23:0] candidate;
        candidate = snd_end[c] - 24'(rnd_range(1, 32));
        if (covers(candidate, ack_sent[c]))
          seq = candidate;
      end
    end
    sv_ack(c, seq);
    ack_busy[c] = 1'b1;
    return ack_word(c, seq, 0, 1'b1, 1'b0);
  endfunction

  // ================================================================
  // Drivers, on the falling edge
  // ================================================================
  always @(negedge clk) begin
    // TX
    if (tx_valid && tx_took)
      tx_valid = 1'b0;
    tx_took = 1'b0;
    if (tx_valid && regenerate && !tx_from_q && rst_n !== 1'b1)
      tx_data = gen_tx();
    if (!tx_valid) begin
      if (tx_q.size() > 0) begin
        if (tx_gap_q[0] > 0) begin
          tx_gap_q[0]--;
        end else begin
          tx_data = tx_q.pop_front();
          void'(tx_gap_q.pop_front());
          tx_valid  = 1'b1;
          tx_from_q = 1'b1;
        end
      end else if (tx_auto && tx_offer_open()) begin
        tx_data   = gen_tx();
        tx_valid  = 1'b1;
        tx_from_q = 1'b0;
      end
    end

    // ACK
    if (ack_valid && ack_took)
      ack_valid = 1'b0;
    ack_took = 1'b0;
    if (ack_valid && regenerate && !ack_from_q && rst_n !== 1'b1)
      ack_data = gen_ack();
    regenerate = 1'b0;
    if (!ack_valid) begin
      if (ack_q.size() > 0) begin
        if (ack_gap_q[0] > 0) begin
          ack_gap_q[0]--;
        end else begin
          ack_data = ack_q.pop_front();
          void'(ack_gap_q.pop_front());
          ack_valid  = 1'b1;
          ack_from_q = 1'b1;
          ack_offer_cycle = cycle;
        end
      end else if (ack_auto && ack_offer_open()) begin
        ack_data   = gen_ack();
        ack_valid  = 1'b1;
        ack_from_q = 1'b0;
      end
    end

    // Refetch-done
    if (rfd_valid && rfd_took)
      rfd_valid = 1'b0;
    rfd_took = 1'b0;
    if (!rfd_valid) begin
      for (int i = 0; i < rfd_sched_page.size(); i++) begin
        if (rfd_sched_time[i] <= cycle) begin
          rfd_page  = rfd_sched_page[i][11:0];
          rfd_valid = 1'b1;
          rfd_sched_page.delete(i);
          rfd_sched_time.delete(i);
          break;
        end
      end
    end

    // Scheduled closes
    for (int i = 0; i < close_sched_conn.size(); i++) begin
      if (close_sched_time[i] <= cycle) begin
        do_close(close_sched_conn[i], 0);
        close_sched_conn.delete(i);
        close_sched_time.delete(i);
        break;
      end
    end

    // Output readies
    if (out_backpressure != 0) begin
      rtx_ready = (rnd() % 100) >= 40;
      rel_ready = (rnd() % 100) >= 40;
    end else begin
      rtx_ready = !rtx_hold;
      rel_ready = !rel_hold;
    end
  end

  // ================================================================
  // Acceptance at the pins
  // ================================================================
  function automatic void on_tx(input logic [73:0] word);
    int c;
    int units;
    c = int'(word[10:0]);
    if (verbose)
      $display("tx cycle %0d conn %0d page %0d end %06h rto_ticks %0d append %0d cancel %0d tail %0d restart %0d",
               cycle, c, word[22:11], word[46:23], word[58:47], word[59], word[60], word[72:61], word[73]);
    events_accepted++;
    if (measuring)
      window_events++;
    tx_busy[c]     = 1'b0;
    tx_acc_time[c] = cycle;
    last_event[c]  = cycle;
    if (word[60]) begin
      timer_disarm(c);
      return;
    end
    if (word[59])
      acc_tail[c] = int'(word[22:11]);
    if (word[58:47] != 0) begin
      units = (int'(word[58:47]) + 15) / 16;
      t_rto[c] = clamp_units(units);
    end
    if (t_state[c] == 0 || word[73]) begin
      timer_restart(c);
    end else if (t_state[c] == 2) begin
      timer_union(c);
      t_state[c] = 1;
    end
  endfunction

  // A chain whose every byte is acknowledged disarms the timer through
  // its chain result; an armed timer without a chain runs on
  function automatic void on_ack(input logic [44:0] word);
    int c;
    c = int'(word[10:0]);
    if (verbose)
      $display("ack cycle %0d conn %0d seq %06h rto %0d new_data %0d close %0d", cycle, c, word[34:11],
               word[42:35], word[43], word[44]);
    events_accepted++;
    if (measuring)
      window_events++;
    ack_busy[c]    = 1'b0;
    last_event[c]  = cycle;
    last_ack_of[c] = cycle;
    if (covers(word[34:11], ack_acc[c]))
      ack_acc[c] = word[34:11];
    if (word[42:35] != 0)
      t_rto[c] = clamp_units(int'(word[42:35]));
    if (word[44]) begin
      flush_conn(c);
      acc_tail[c] = -1;
      timer_disarm(c);
      return;
    end
    if (word[43]) begin
      if (t_state[c] == 1)
        timer_restart(c);
      else if (t_state[c] == 2)
        timer_union(c);
    end
    if (t_state[c] != 0 && acc_tail[c] >= 0 && model_head(c) < 0) begin
      note_race(c);
      t_state[c] = 2;
    end
  endfunction

  function automatic void on_rfd(input int p);
    if (verbose)
      $display("rfd cycle %0d page %0d refetch %0d", cycle, p, page_refetch[p]);
    if (page_refetch[p]) begin
      page_refetch[p] = 1'b0;
      link_accesses += 2;
    end else begin
      errors_expected++;
    end
  endfunction

  // An abort carries the retry count at its expiry and flushes the chain
  function automatic void on_rtx(input logic [27:0] word);
    int c;
    int p;
    int retry;
    bit abort;
    bit race;
    bit abort_due;
    bit abort_alt;
    c     = int'(word[10:0]);
    p     = int'(word[22:11]);
    retry = int'(word[26:23]);
    abort = word[27];
    if (verbose)
      $display("rtx cycle %0d conn %0d page %0d retry %0d abort %0d state %0d window %0d..%0d race %0d",
               cycle, c, p, retry, abort, t_state[c], e_lo[c], e_hi[c], race_until[c]);
    rtx_seen++;
    rtx_count[c]++;
    if (rtx_first[c] < 0) begin
      rtx_first[c] = cycle;
      rtx_first_word[c] = word;
    end
    rtx_last[c] = cycle;

    // A case that judges its own requests only records them
    if (rtx_judged[c]) begin
      if (abort) begin
        aborts_seen++;
        flush_conn(c);
        sv_close(c);
        acc_tail[c] = -1;
      end
      return;
    end
    race = (race_until[c] >= cycle);
    race_until[c] = -1;

    if (race) begin
      if (abort != race_abort[c])
        fail($sformatf("rtx conn %0d abort %0d, expected %0d for the expiry that met an event", c, abort, race_abort[c]));
      else if (retry != race_retry[c])
        fail($sformatf("rtx conn %0d abort %0d retry %0d, expected %0d", c, abort, retry, race_retry[c]));
      t_rto[c] = (2 * t_rto[c] > 255) ? 255 : 2 * t_rto[c];
      if (t_state[c] != 0)
        e_hi[c] = t_start[c] + lat_in + longint'(16 * t_rto[c] + 8) * tick_period + lat_out + tol_extra + late_allow;
    end else begin
      if (t_state[c] != 1) begin
        fail($sformatf("rtx conn %0d page %0d retry %0d abort %0d while its timer is not armed (state %0d)",
                       c, p, retry, abort, t_state[c]));
      end else begin
        int late;
        if (cycle < e_lo[c])
          fail($sformatf("rtx conn %0d %0d cycles before its deadline window", c, e_lo[c] - cycle));
        if (cycle > e_hi[c])
          fail($sformatf("rtx conn %0d %0d cycles after its lateness bound", c, cycle - e_hi[c]));
        late = int'((cycle - e_nom[c]) / tick_period);
        if (late > lateness_max)
          lateness_max = late;
        lateness_samples++;
        abort_due = (t_retry[c] >= retry_limit);
        abort_alt = (t_retry_alt[c] >= 0) && (t_retry_alt[c] >= retry_limit);
        if (abort != abort_due && !(t_retry_alt[c] >= 0 && abort == abort_alt))
          fail($sformatf("rtx conn %0d abort %0d with retry %0d and limit %0d", c, abort, t_retry[c], retry_limit));
        else if (abort && retry != t_retry[c] && !(t_retry_alt[c] >= 0 && retry == t_retry_alt[c]))
          fail($sformatf("abort conn %0d retry %0d, expected the count at the expiry, %0d", c, retry, t_retry[c]));
        else if (!abort && retry != (t_retry[c] + 1) % 16 && !(t_retry_alt[c] >= 0 && retry == t_retry_alt[c] + 1))
          fail($sformatf("rtx conn %0d retry %0d, expected %0d", c, retry, (t_retry[c] + 1) % 16));
        if (cycle - last_event[c] > SETTLE && model_head(c) != p)
          fail($sformatf("rtx conn %0d page %0d, head page is %0d", c, p, model_head(c)));
      end
      if (abort) begin
        t_state[c] = 0;
        t_retry[c] = 0;
      end else if (t_state[c] == 1) begin
        t_retry[c]     = (t_retry[c] + 1) % 16;
        t_retry_alt[c] = -1;
        t_rto[c]       = (2 * t_rto[c] > 255) ? 255 : 2 * t_rto[c];
        set_window(c, cycle - lat_out, t_rto[c]);
        e_nom[c] = cycle + longint'(16 * t_rto[c]) * tick_period;
        w_pending[c] = 1'b0;
        wheel_arm(c, t_rto[c]);
      end
    end

    if (!page_of_conn(c, p))
      fail($sformatf("rtx conn %0d names page %0d, which the connection does not hold", c, p));
    if (abort) begin
      aborts_seen++;
      flush_conn(c);
      sv_close(c);
      acc_tail[c] = -1;
    end else begin
      if (page_refetch[p])
        fail($sformatf("rtx conn %0d page %0d while a refetch of the page is in flight", c, p));
      page_refetch[p] = 1'b1;
      link_accesses += 2;
      if (rfd_auto && !rfd_hold[c])
        rfd_schedule(p, cycle + rnd_range(16, rfd_delay_max));
      if (close_on_rtx[c]) begin
        close_on_rtx[c] = 1'b0;
        close_sched_conn.push_back(c);
        close_sched_time.push_back(cycle + 100);
      end
    end
  endfunction

  // The tail of a chain stays until a later page is appended or a flush
  // takes it, even when every byte in it is acknowledged
  function automatic void on_release(input int p);
    int c;
    c = page_owner[p];
    if (verbose)
      $display("rel cycle %0d page %0d conn %0d end %06h ack %06h flush %0d", cycle, p, c, page_end[p],
               (c >= 0) ? ack_acc[c] : 24'h0, page_flush[p]);
    releases_seen++;
    link_accesses += 1;
    if (measuring) begin
      window_rel++;
      if (c >= 0 && !page_refetch[p] && last_ack_of[c] >= 0 && tx_acc_time[c] < last_ack_of[c]) begin
        window_walk_sum += cycle - last_ack_of[c];
        window_walk_count++;
        if (cycle - last_ack_of[c] > window_walk_max)
          window_walk_max = cycle - last_ack_of[c];
      end
    end
    if (c < 0) begin
      fail($sformatf("page %0d released but not in use (last released at cycle %0d)", p, page_released_at[p]));
      return;
    end
    if (page_refetch[p])
      fail($sformatf("page %0d of conn %0d released while its refetch is in flight", p, c));
    if (!page_covered(p))
      fail($sformatf("page %0d of conn %0d released, end %06h not covered by ACK %06h", p, c, page_end[p], ack_acc[c]));
    else if (page_kept_tail(p) && !page_optional[p])
      fail($sformatf("page %0d of conn %0d released while it is the tail of its chain and not flushed", p, c));
    for (int i = 0; i < conn_pages[c].size(); i++) begin
      if (conn_pages[c][i] == p) begin
        conn_pages[c].delete(i);
        break;
      end
    end
    page_owner[p]       = -1;
    page_released_at[p] = cycle;
    if (!page_reserved[p])
      free_pages.push_back(p);
  endfunction

  // ================================================================
  // Monitor, on the rising edge
  // ================================================================
  bit           x_check = 1'b0;
  int           reset_low_cycles = 0;
  bit           init_phase = 1'b0;
  longint       first_ready_cycle = -1;
  longint       release_cycle = -1;
  int           init_edges = -1;
  bit           init_config_early = 1'b0;
  realtime      first_ready_ns = 0;
  logic         rtx_valid_q = 1'b0;
  logic         rtx_ready_q = 1'b0;
  logic [27:0]  rtx_data_q;
  logic         rel_valid_q = 1'b0;
  logic         rel_ready_q = 1'b0;
  logic [11:0]  rel_page_q;

  always @(posedge clk) begin
    cycle++;

    if (x_check) begin
      if ($isunknown({tx_ready, ack_ready, rfd_ready, rtx_valid, rel_valid}))
        fail($sformatf("unknown on a valid or ready: tx_ready %b ack_ready %b rfd_ready %b rtx_valid %b rel_valid %b",
                       tx_ready, ack_ready, rfd_ready, rtx_valid, rel_valid));
      else if ((rtx_valid && $isunknown(rtx_data)) || (rel_valid && $isunknown(rel_page)))
        fail("unknown on rtx_data or rel_page while valid");
    end

    if (rst_n !== 1'b1) begin
      reset_low_cycles++;
      if (tx_ready === 1'b1 || ack_ready === 1'b1 || rfd_ready === 1'b1)
        fail("an input ready is high while rst_n is low");
      if (reset_low_cycles > 3 && (rtx_valid === 1'b1 || rel_valid === 1'b1))
        fail("an output valid is high during core reset");
      rtx_valid_q = 1'b0;
      rel_valid_q = 1'b0;
    end else begin
      if (reset_low_cycles > 0)
        release_cycle = cycle;
      reset_low_cycles = 0;
      if (init_phase) begin
        if (tx_ready === 1'b1) begin
          init_phase = 1'b0;
          first_ready_cycle = cycle;
          first_ready_ns = $realtime;
          init_edges = int'(cycle - release_cycle) + 1;
          $display("initialization: first ready edge is edge %0d after rst_n rose", init_edges);
          if (init_edges < INIT_EDGES_MIN)
            fail($sformatf("readies rose %0d edges after rst_n, before initialization could end (%0d)",
                           init_edges, INIT_EDGES_MIN));
          else if (init_config_early && init_edges > INIT_EDGES)
            fail($sformatf("readies rose %0d edges after rst_n with the configuration in time, expected %0d",
                           init_edges, INIT_EDGES));
        end else if (rtx_valid === 1'b1 || rel_valid === 1'b1) begin
          fail("an output valid is high during initialization");
        end
      end

      // Outputs hold while stalled
      if (rtx_valid_q && !rtx_ready_q && (rtx_valid !== 1'b1 || rtx_data !== rtx_data_q))
        fail("rtx changed or dropped while stalled");
      if (rel_valid_q && !rel_ready_q && (rel_valid !== 1'b1 || rel_page !== rel_page_q))
        fail("rel changed or dropped while stalled");
      rtx_valid_q = rtx_valid;
      rtx_ready_q = rtx_ready;
      rtx_data_q  = rtx_data;
      rel_valid_q = rel_valid;
      rel_ready_q = rel_ready;
      rel_page_q  = rel_page;

      if (tx_valid && tx_ready === 1'b1) begin
        last_tx_conn = int'(tx_data[10:0]);
        on_tx(tx_data);
        tx_took = 1'b1;
        last_tx_accept = cycle;
        if (tx_from_q)
          tx_q_taken++;
        else
          mix_tx_taken++;
      end
      if (ack_valid && ack_ready === 1'b1) begin
        last_ack_conn = int'(ack_data[10:0]);
        on_ack(ack_data);
        ack_took = 1'b1;
        last_ack_accept = cycle;
        if (ack_from_q)
          ack_q_taken++;
        else
          mix_ack_taken++;
      end
      if (rfd_valid && rfd_ready === 1'b1) begin
        on_rfd(int'(rfd_page));
        rfd_took = 1'b1;
      end
      if (rtx_valid === 1'b1 && rtx_ready)
        on_rtx(rtx_data);
      if (rel_valid === 1'b1 && rel_ready) begin
        on_release(int'(rel_page));
        last_rel_accept = cycle;
      end
    end

    if (measuring) begin
      window_cycles++;
      window_tx_ready  += (tx_ready === 1'b1);
      window_ack_ready += (ack_ready === 1'b1);
      window_tx        += (tx_valid && tx_ready === 1'b1);
      window_ack       += (ack_valid && ack_ready === 1'b1);
      window_rtx       += (rtx_valid === 1'b1 && rtx_ready);
      window_rfd_stall += (rfd_valid && rfd_ready !== 1'b1);
      // A low ready means the event taken last still waits in its pin register
      if (tx_valid && tx_ready !== 1'b1) begin
        window_tx_stall++;
        window_tx_bank_stall[last_tx_conn % 4]++;
        if (cycle - last_ack_of[last_tx_conn] < 40)
          window_tx_walking++;
      end
      if (ack_valid && ack_ready !== 1'b1) begin
        window_ack_stall++;
        window_ack_bank_stall[last_ack_conn % 4]++;
      end
    end
  end

  // APB outputs are never unknown once the APB reset has acted, and
  // pready is low from the first pclk edge of an APB reset
  int apb_reset_low = 0;
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_low++;
      apb_reset_edges++;
      if (apb_reset_edges > 1 && pready === 1'b1)
        fail("pready high while presetn is low");
    end else begin
      apb_reset_edges = 0;
      if (x_check && apb_reset_low > 3 && $isunknown({pready, pslverr}))
        fail("pready or pslverr unknown");
    end
  end

  // Wheel entries of the insert estimate, once a tick
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle >= w_next_tick) begin
      w_tick++;
      w_next_tick = cycle + tick_period;
      for (int c = 0; c < CONNS; c++) begin
        if (w_pending[c] && w_fire[c] <= w_tick) begin
          if (t_state[c] == 0) begin
            w_pending[c] = 1'b0;
          end else if (w_deadline[c] > w_tick) begin
            w_fire[c] = w_deadline[c];
            inserts_estimate++;
          end
        end
      end
    end
  end

  // Timer sweep: missing, silent and settled expiries
  always @(posedge clk) begin
    if (cycle % 32 == 0 && rst_n === 1'b1) begin
      for (int c = 0; c < CONNS; c++) begin
        if (t_state[c] == 2 && cycle > last_event[c] + SETTLE) begin
          t_state[c] = 0;
        end else if (t_state[c] == 1 && cycle > e_hi[c]) begin
          int head;
          head = model_head(c);
          if (head < 0) begin
            t_state[c] = 0;
            maybe_expiries++;
          end else if (page_refetch[head] && t_retry[c] < retry_limit) begin
            silent_expiries++;
            t_retry[c] = (t_retry[c] + 1) % 16;
            t_rto[c]   = (2 * t_rto[c] > 255) ? 255 : 2 * t_rto[c];
            e_lo[c]    = e_lo[c] + longint'(16 * t_rto[c] - 1) * tick_period;
            e_hi[c]    = e_hi[c] + lat_in + longint'(16 * t_rto[c] + 8) * tick_period + lat_out;
            e_nom[c]   = e_nom[c] + longint'(16 * t_rto[c]) * tick_period;
            w_pending[c] = 1'b0;
            wheel_arm(c, t_rto[c]);
          end else begin
            fail($sformatf("conn %0d: no %s by its lateness bound (head page %0d, retry %0d)",
                           c, (t_retry[c] >= retry_limit) ? "abort" : "retransmit request", head, t_retry[c]));
            t_state[c] = 0;
          end
        end
      end
    end
  end

  // ================================================================
  // APB master
  // ================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    done   = 1'b0;
    slverr = 1'b0;
    rdata  = '0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    while (!done) begin
      @(posedge pclk);
      if (presetn !== 1'b1)
        break;
      if ($isunknown(pready)) begin
        fail($sformatf("pready unknown during access to %03h", address));
        break;
      end
      if (pready === 1'b1) begin
        done   = 1'b1;
        apb_waits = waited;
        rdata  = prdata;
        slverr = pslverr;
        if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
          fail($sformatf("unknown pslverr or prdata from %03h", address));
      end else if (++waited > 5000) begin
        fail($sformatf("APB access to %03h did not complete", address));
        break;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    bit done;
    apb_access(1'b1, address, value, unused, slverr, done);
    if (!done || slverr)
      fail($sformatf("APB write %03h = %08h: done %0d pslverr %0d", address, value, done, slverr));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, value, slverr, done);
    if (!done || slverr)
      fail($sformatf("APB read %03h: done %0d pslverr %0d", address, done, slverr));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    apb_access(write, address, 32'hDEAD_BEEF, value, slverr, done);
    if (!done || !slverr)
      fail($sformatf("%s %s %03h: done %0d pslverr %0d, expected pslverr", what, write ? "write" : "read",
                     address, done, slverr));
  endtask

  task automatic check_release_waits();
    $display("first APB access after presetn: %0d wait states", apb_waits);
    if (apb_first_gap == 0 && apb_waits != APB_RELEASE_WAITS)
      fail($sformatf("access set up in the first pclk cycle after presetn rose took %0d wait states, expected %0d",
                     apb_waits, APB_RELEASE_WAITS));
  endtask

  // First core-side read after initialization, with the delay of its crossing
  task automatic read_after_init(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    int attempts;
    logic [31:0] status;
    attempts = 0;
    do begin
      apb_access(1'b0, address, '0, value, slverr, done);
      attempts++;
    end while (done && slverr && attempts < 50);
    $display("core-side read after initialization: %0d attempts, answered %0.1f ns after the first ready edge",
             attempts, $realtime - first_ready_ns);
    if (!done || slverr)
      fail($sformatf("core-side read of %03h still refused 50 accesses after initialization", address));
    else if (attempts > 3)
      fail($sformatf("core-side read of %03h refused for %0d accesses after initialization", address, attempts - 1));
    apb_read(REG_STATUS, status);
    if (!status[0])
      fail("STATUS core ready clear after initialization");
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, status);
      tries++;
    end while (status[1] && tries < 200);
    if (status[1])
      fail("configuration transfer still in flight after 200 reads");
  endtask

  task automatic configure(input int tick, input int limit);
    apb_write(REG_TICK, tick);
    apb_write(REG_RETRY_LIMIT, limit);
    wait_config();
    tick_period = (tick < TICK_MIN) ? TICK_MIN : tick;
    retry_limit = limit;
    wait_cycles(4 * 128);
  endtask

  // Counters against the bench's own counts
  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] word;
    apb_read(address, word);
    value = word;
  endtask

  // Timers may still expire while the counters are read, so each count is
  // held between the bench's figures from before and after its read
  task automatic check_counters(input bit exact_expiries);
    longint events;
    longint expiries;
    longint stale;
    longint spills;
    longint errors;
    longint releases;
    longint expiries_low;
    longint errors_low;
    longint releases_low;
    read_counter(REG_EVENTS, events);
    expiries_low = rtx_seen + silent_expiries;
    read_counter(REG_EXPIRIES, expiries);
    read_counter(REG_STALE, stale);
    read_counter(REG_SPILLS, spills);
    errors_low = errors_expected;
    read_counter(REG_ERRORS, errors);
    releases_low = releases_seen;
    read_counter(REG_RELEASES, releases);
    $display("counters: EVENTS %0d (bench %0d)  EXPIRIES %0d (bench %0d + %0d silent + up to %0d unseen)",
             events, events_accepted, expiries, rtx_seen, silent_expiries, maybe_expiries);
    $display("counters: STALE %0d  SPILLS %0d  ERRORS %0d (bench %0d)  RELEASES %0d (bench %0d)",
             stale, spills, errors, errors_expected, releases, releases_seen);
    if (events != events_accepted)
      fail($sformatf("EVENTS %0d, bench accepted %0d", events, events_accepted));
    if (releases < releases_low || releases > releases_seen)
      fail($sformatf("RELEASES %0d, bench saw %0d to %0d", releases, releases_low, releases_seen));
    if (errors < errors_low || errors > errors_expected)
      fail($sformatf("ERRORS %0d, bench expects %0d to %0d", errors, errors_low, errors_expected));
    if (expiries < expiries_low ||
        (exact_expiries && expiries > rtx_seen + silent_expiries + maybe_expiries))
      fail($sformatf("EXPIRIES %0d, bench expects %0d to %0d", expiries, expiries_low,
                     rtx_seen + silent_expiries + maybe_expiries));
  endtask

  // ================================================================
  // Sequencing helpers
  // ================================================================
  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_inputs_idle();
    int guard;
    guard = 0;
    while ((tx_q.size() > 0 || ack_q.size() > 0 || tx_valid || ack_valid) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200000)
      fail("stimulus queues did not drain");
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    do begin
      @(negedge clk);
      count++;
    end while (tx_ready !== 1'b1 && count < 20000);
    if (count >= 20000)
      fail("input readies never rose after reset");
  endtask

  // Wait for an rtx of one connection. Limits are written for the
  // shortest tick of 16 cycles and stretch with a longer shortest tick.
  task automatic wait_rtx(input int c, input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit * TICK_MIN / 16;
    while (rtx_count[c] < count && cycle < deadline)
      @(negedge clk);
    if (rtx_count[c] < count)
      fail($sformatf("conn %0d: %0d retransmit requests seen, %0d expected", c, rtx_count[c], count));
  endtask

  // Quiesce, then every page that is covered must be gone
  task automatic drain_check(input int quiet_cycles);
    int guard;
    bit seen_optional;
    tx_auto  = 1'b0;
    ack_auto = 1'b0;
    wait_inputs_idle();
    guard = 0;
    while ((rfd_sched_page.size() > 0 || close_sched_conn.size() > 0 || rfd_valid) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    wait_inputs_idle();
    wait_cycles(quiet_cycles);
    for (int p = 0; p < PAGES; p++) begin
      if (page_owner[p] >= 0 && !page_optional[p] && page_covered(p) && !page_refetch[p] && !page_kept_tail(p))
        fail($sformatf("page %0d of conn %0d covered (end %06h, ack %06h, flush %0d) but never released",
                       p, page_owner[p], page_end[p], ack_acc[page_owner[p]], page_flush[p]));
    end
  endtask

  task automatic close_all();
    for (int c = 0; c < CONNS; c++) begin
      if (conn_pages[c].size() > 0 || t_state[c] != 0)
        do_close(c, 0);
    end
    wait_inputs_idle();
  endtask

  task automatic power_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    x_check = 1'b1;
    #(period_ns * 0.3);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    init_phase = 1'b1;
    init_config_early = 1'b1;
    wait_ready();
  endtask

  // The bench forgets the core's state and every event queued for it
  function automatic void core_reset_assert();
    rst_n = 1'b0;
    model_reset();
    tx_q.delete();
    tx_gap_q.delete();
    ack_q.delete();
    ack_gap_q.delete();
    rfd_sched_page.delete();
    rfd_sched_time.delete();
    close_sched_conn.delete();
    close_sched_time.delete();
    tx_q_pushed  = 0;
    tx_q_taken   = 0;
    ack_q_pushed = 0;
    ack_q_taken  = 0;
    if (tx_valid && tx_from_q)
      tx_valid = 1'b0;
    if (ack_valid && ack_from_q)
      ack_valid = 1'b0;
    rfd_valid  = 1'b0;
    regenerate = 1'b1;
  endfunction

  task automatic core_reset(input int hold);
    @(posedge clk);
    #(period_ns * 0.37);
    core_reset_assert();
    repeat (hold) @(posedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    init_phase = 1'b1;
    init_config_early = 1'b1;
  endtask

  task automatic report_wheel(input string label);
    longint spills;
    longint stale;
    longint expiries;
    read_counter(REG_SPILLS, spills);
    read_counter(REG_STALE, stale);
    read_counter(REG_EXPIRIES, expiries);
    $display("%s: inserts about %0d (bench), spills %0d, stale %0d, expiries %0d, largest lateness %0d ticks over %0d expiries",
             label, inserts_estimate, spills, stale, expiries, lateness_max, lateness_samples);
  endtask

  // ================================================================
  // Test: sustained workload
  // ================================================================
  // One measurement window at the mix in force. With a fixed mix the
  // accepted counts must keep to it within 1%.
  task automatic measure_window(input string label, input string suffix, input int window,
                                input bit figures, input bit power_window);
    real rate;
    real first_half;
    real links;
    real share_error;
    longint spills_before;
    longint spills_after;
    longint half_events;
    longint half_cycles;
    longint inserts_before;
    int bank;

    // Counters
    read_counter(REG_SPILLS, spills_before);
    if (power_window)
      $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_events     = 0;
    window_cycles     = 0;
    window_links      = link_accesses;
    window_tx_ready   = 0;
    window_ack_ready  = 0;
    window_tx         = 0;
    window_ack        = 0;
    lateness_max      = 0;
    lateness_samples  = 0;
    window_tx_stall   = 0;
    window_ack_stall  = 0;
    window_tx_walking = 0;
    window_rel        = 0;
    window_rtx        = 0;
    window_rfd_stall  = 0;
    window_walk_sum   = 0;
    window_walk_count = 0;
    window_walk_max   = 0;
    foreach (window_tx_bank_stall[i]) begin
      window_tx_bank_stall[i]  = 0;
      window_ack_bank_stall[i] = 0;
    end
    inserts_before = inserts_estimate;

    // Window
    @(negedge clk);
    measuring = 1'b1;
    wait_cycles(window / 2);
    half_events = window_events;
    half_cycles = window_cycles;
    wait_cycles(window - window / 2);
    measuring = 1'b0;
    if (power_window)
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    read_counter(REG_SPILLS, spills_after);

    // Figures
    rate       = real'(window_events) / real'(window_cycles);
    first_half = real'(half_events) / real'(half_cycles);
    links      = real'(link_accesses - window_links) / real'(window_cycles);
    if (figures) begin
      $display("FIGURE events_per_cycle%s %0.3f", suffix, rate);
      $display("FIGURE link_accesses_per_cycle%s %0.3f", suffix, links);
    end
    $display("%s: %0.3f events per cycle, %0.3f in the first half, %0.3f in the second", label, rate,
             first_half, real'(window_events - half_events) / real'(window_cycles - half_cycles));
    $display("%s: TX %0d ACK %0d in %0d cycles, tx_ready high %0.1f%%, ack_ready high %0.1f%%", label,
             window_tx, window_ack, window_cycles, 100.0 * window_tx_ready / window_cycles,
             100.0 * window_ack_ready / window_cycles);
    $display("%s: TX stalled %0d cycles (%0d of them on a connection with an ACK in the last 40 cycles), ACK stalled %0d cycles",
             label, window_tx_stall, window_tx_walking, window_ack_stall);
    for (bank = 0; bank < 4; bank++)
      $display("%s: bank %0d stalled TX %0d cycles, ACK %0d cycles", label, bank, window_tx_bank_stall[bank],
               window_ack_bank_stall[bank]);
    $display("%s: releases %0d, retransmit requests %0d, refetch-done stalled %0d cycles", label, window_rel,
             window_rtx, window_rfd_stall);
    $display("%s: page-link load estimate %0.2f accesses per cycle (%0d in %0d cycles)", label, links,
             link_accesses - window_links, window_cycles);
    if (window_walk_count > 0)
      $display("%s: ACK acceptance to release, average %0.1f cycles, largest %0d, over %0d releases", label,
               real'(window_walk_sum) / real'(window_walk_count), window_walk_max, window_walk_count);
    $display("%s: wheel inserts about %0d (bench), spills %0d, largest lateness %0d ticks over %0d expiries",
             label, inserts_estimate - inserts_before, spills_after - spills_before, lateness_max,
             lateness_samples);

    // Mix
    if (mix_tx_share != 0 && window_tx == 0) begin
      fail($sformatf("%s: no TX accepted in the window", label));
    end else if (mix_tx_share != 0) begin
      share_error = real'(window_ack * mix_tx_share - window_tx * mix_ack_share) /
                    real'(window_tx * mix_ack_share);
      if (share_error > 0.01 || share_error < -0.01)
        fail($sformatf("%s: TX %0d and ACK %0d are %0.2f%% off the mix of %0d:%0d", label, window_tx, window_ack,
                       100.0 * share_error, mix_tx_share, mix_ack_share));
    end
  endtask

  // The three mixes share one arming and run one after another, each
  // after its own settling time. The saturated window comes last and
  // gives the activity at full load. It starts with fewer free pages than
  // a fresh run would.
  task automatic test_workload(input bit stress);
    longint arm_start;

    power_up();
    if (stress) begin
      configure(16, 7);
      out_backpressure = 1;
      lat_in  = 600;
      lat_out = 600;
    end

    // Warm-up: arm every connection once
    arm_start = cycle;
    for (int c = 0; c < CONNS; c++)
      tx_push(gen_tx_for(c), 0);
    wait_inputs_idle();
    $display("arming: 2048 first TX events accepted in %0d cycles", cycle - arm_start);
    wait_cycles(2000);
    tx_auto  = 1'b1;
    ack_auto = 1'b1;

    // Mixes
    if (stress) begin
      wait_cycles(4000);
      measure_window("stress", "", 20000, 1'b0, 1'b0);
    end else begin
      set_mix(1, 1);
      wait_cycles(8000);
      measure_window("mix 1:1", "", 40000, 1'b1, 1'b0);
      set_mix(2, 1);
      wait_cycles(16000);
      measure_window("mix 2:1", "_2to1", 30000, 1'b1, 1'b0);
      set_mix(0, 0);
      wait_cycles(16000);
      measure_window("saturation", "_saturation", 30000, 1'b1, 1'b1);
    end

    drain_check(3000);
    report_wheel("wheel");
    check_counters(1'b0);
  endtask

  // ================================================================
  // Test: idle, for power
  // ================================================================
  // The parked window follows traffic that leaves the connections armed,
  // as on a NIC whose hosts have parked them. RTOs above 1,040 ticks give
  // every entry rounds to decrement, and no timer falls due before the run
  // ends. One expiry in each bank comes first, because only an expiry and
  // its refetch-done load the check, retransmit and refetch registers,
  // which would otherwise stay unknown.
  task automatic test_idle();
    longint parked_tick;
    longint events_read;
    longint earliest;
    longint rtx_before;
    longint releases_before;
    int armed;
    int rounds_left;

    power_up();
    wait_cycles(1000);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(20000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (rtx_seen != 0 || releases_seen != 0)
      fail("output requests while idle");

    // One expiry in each bank, on connections 0 to 3
    configure(16, 7);
    for (int c = 0; c < 4; c++)
      void'(do_append(c, 1024, 1000, 0));
    wait_inputs_idle();
    for (int c = 0; c < 4; c++)
      wait_rtx(c, 1, 1100 * tick_period);
    for (int c = 0; c < 4; c++)
      do_close(c, 0);
    drain_check(500);
    configure(128, 7);

    // Traffic that arms every connection
    for (int c = 0; c < CONNS; c++) begin
      conn_rto[c] = rnd_range(1041, 4080);
      tx_push(gen_tx_for(c), 0);
    end
    wait_inputs_idle();
    set_mix(1, 1);
    tx_auto  = 1'b1;
    ack_auto = 1'b1;
    wait_cycles(4000);
    drain_check(2000);

    // A counter read loads the counter crossing's held request and
    // response data, which have no reset and would otherwise stay unknown
    read_counter(REG_EVENTS, events_read);

    // Parked window
    rtx_before      = rtx_seen;
    releases_before = releases_seen;
    parked_tick     = w_tick;
    $display("FIGURE parked_start_ns %0.1f", $realtime);
    wait_cycles(20000);
    $display("FIGURE parked_end_ns %0.1f", $realtime);
    if (rtx_seen != rtx_before || releases_seen != releases_before)
      fail("output requests in the parked window");

    // Armed timers and scanned entries
    armed       = 0;
    rounds_left = 0;
    earliest    = NEVER;
    for (int c = 0; c < CONNS; c++) begin
      if (t_state[c] == 0)
        continue;
      armed++;
      if (e_lo[c] < earliest)
        earliest = e_lo[c];
      if (w_pending[c] && w_fire[c] > w_tick && (w_fire[c] - parked_tick - 1) % 1024 < w_tick - parked_tick)
        rounds_left++;
    end
    $display("parked: %0d timers armed, about %0d wheel entries with rounds left in the %0d buckets scanned, earliest deadline %0d cycles after the window",
             armed, rounds_left, w_tick - parked_tick, earliest - cycle);
    if (earliest <= cycle)
      fail("a timer fell due in the parked window");
    if (rounds_left == 0)
      fail("the parked window scanned no occupied bucket");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: timers
  // ================================================================
  task automatic test_timers();
    int c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;
    int p;
    int q;
    int units_seen;
    logic [23:0] first_end;
    logic [23:0] third_end;
    int sweep[SWEEP_POINTS];
    longint accepted_at[SWEEP_POINTS];
    longint base_rtx;
    int outcome[SWEEP_POINTS];
    int delta[SWEEP_POINTS];
    int threshold;
    int crossover;
    bit monotone;
    int early[16];
    longint early_armed_at[16];
    bit early_moved[16];
    longint early_start;
    int held[4];
    longint hold_end;

    power_up();
    configure(16, 7);
    lat_in  = 16;
    lat_out = 48;

    // ACK to release latency on an idle block, covered tail kept
    c10 = 3 + 4 * 1;
    p = do_append(c10, 1024, 1000, 0);
    q = do_append(c10, 0, 1000, 0);
    wait_inputs_idle();
    wait_cycles(400);
    do_ack(c10, snd_end[c10], 1'b1, 0, 0);
    wait_inputs_idle();
    while (page_owner[p] >= 0 && cycle < last_ack_accept + 2000)
      @(negedge clk);
    if (page_owner[p] >= 0)
      fail("covered head page not released on an idle block");
    else
      $display("ack_to_release_cycles %0d (ACK pin acceptance to release on rel_page, idle block)",
               page_released_at[p] - last_ack_accept);
    wait_cycles(400);
    if (page_owner[q] != c10)
      fail("covered tail page left its chain without a later page or a flush");

    // Arm one connection per case
    c1 = 1 + 4 * 1;
    c2 = 0 + 4 * 2;
    c3 = 2 + 4 * 2;
    c4 = 3 + 4 * 2;
    c5 = 0 + 4 * 3;
    c6 = 2 + 4 * 3;
    c7 = 3 + 4 * 3;
    c8 = 0 + 4 * 4;
    c9 = 2 + 4 * 4;
    void'(do_append(c1, 1024, 700, 0));
    void'(do_append(c2, 1024, 700, 0));
    first_end = snd_end[c2];
    void'(do_append(c2, 0, 900, 0));
    void'(do_append(c3, 1024, 700, 0));
    third_end = snd_end[c3];
    void'(do_append(c3, 0, 900, 0));
    void'(do_append(c4, 1024, 700, 0));
    void'(do_append(c5, 1024, 700, 0));
    void'(do_append(c6, 2000, 700, 0));
    void'(do_append(c7, 100, 700, 0));
    void'(do_append(c8, 4095, 700, 0));
    void'(do_append(c9, 1024, 700, 0));
    foreach (close_on_rtx[c])
      close_on_rtx[c] = (c == c1 || c == c2 || c == c3 || c == c5 || c == c6 || c == c7 || c == c8 || c == c9);
    wait_inputs_idle();

    wait_cycles(1000);
    do_ack(c9, ack_sent[c9], 1'b1, 200, 0);
    wait_cycles(1000);
    do_cancel(c4, 0);
    wait_cycles(1000);
    do_extend(c5, 100, 1'b1, 0, 0);
    wait_cycles(1000);
    do_ack(c2, first_end, 1'b0, 0, 0);
    do_ack(c3, third_end, 1'b1, 0, 0);
    wait_inputs_idle();

    // Idle bank 1 expiry, then the ordering sweep on the same bank. Each
    // sweep ACK restarts a timer whose check is about to be served, with
    // one cycle more lead for each point. The points lie two ticks apart,
    // so the wheel insert that follows each check is over before the next
    // point's scan. The crossover is the lead, at the pins, that an ACK
    // needs over the edge of the expiry's rtx to reach its engine first.
    // Below the crossover of its revision the check is served first and
    // retransmits. From it upward the ACK restarts the timer and no rtx
    // follows. Between the two crossovers the ACK and the check meet in
    // one arbitration slot.
    wait_rtx(c1, 1, 30000);
    wait_cycles(600);
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      sweep[i] = 1 + 4 * (20 + i);
      void'(do_append(sweep[i], 1024, 500, (i == 0) ? 0 : 2 * tick_period - 1));
    end
    wait_inputs_idle();
    for (int i = 0; i < SWEEP_POINTS; i++)
      accepted_at[i] = tx_acc_time[sweep[i]];
    close_on_rtx[sweep[0]] = 1'b1;
    wait_rtx(sweep[0], 1, 30000);
    base_rtx = rtx_first[sweep[0]];
    for (int i = 1; i < SWEEP_POINTS; i++) begin
      longint target;
      delta[i] = i + 4;
      target = base_rtx + (accepted_at[i] - accepted_at[0]) - delta[i];
      while (cycle < target - 1)
        @(negedge clk);
      do_ack(sweep[i], ack_sent[sweep[i]], 1'b1, 0, 0);
      wait_inputs_idle();
      delta[i] = int'(base_rtx + (accepted_at[i] - accepted_at[0]) - last_ack_accept);
    end
    wait_cycles(40 * tick_period);

    // Outcomes against the crossover of the revision
    crossover = ECO_REVISION ? CROSSOVER_ECO : CROSSOVER_BASE;
    threshold = -1;
    monotone  = 1'b1;
    for (int i = 1; i < SWEEP_POINTS; i++) begin
      longint expected;
      string  slot;
      expected = base_rtx + (accepted_at[i] - accepted_at[0]);
      outcome[i] = (rtx_first[sweep[i]] >= 0 && rtx_first[sweep[i]] < expected + 8 * tick_period) ? 1 : 0;
      if (delta[i] >= CROSSOVER_BASE)
        slot = "ACK a slot or more ahead";
      else if (delta[i] >= CROSSOVER_ECO)
        slot = "same slot";
      else
        slot = "check a slot or more ahead";
      $display("ack against expiry: ACK %0d cycles before the expected rtx edge (%s) -> %s", delta[i], slot,
               outcome[i] ? "expiry served first, rtx issued" : "ACK served first, no rtx");
      if (outcome[i] == 0 && threshold < 0)
        threshold = delta[i];
      if (outcome[i] == 1 && threshold >= 0)
        monotone = 1'b0;
      if (outcome[i] != ((delta[i] < crossover) ? 1 : 0))
        fail($sformatf("ACK %0d cycles before the rtx edge: %s, expected %s in the %s revision", delta[i],
                       outcome[i] ? "rtx issued" : "no rtx", outcome[i] ? "no rtx" : "an rtx",
                       ECO_REVISION ? "ECO" : "base"));
    end
    if (!monotone)
      fail("ACK against expiry outcomes are not ordered by arrival time");
    if (threshold < 0 || outcome[1] == 0)
      fail("the sweep did not bracket the ACK-expiry crossover");
    else
      $display("ack against expiry crossover: an ACK accepted %0d or more cycles before the rtx edge wins (%s revision, expected %0d)",
               threshold, ECO_REVISION ? "ECO" : "base", crossover);
    for (int i = 1; i < SWEEP_POINTS; i++)
      do_close(sweep[i], 0);
    wait_inputs_idle();

    // Remaining timers
    wait_rtx(c2, 1, 80000);
    wait_rtx(c3, 1, 80000);
    wait_rtx(c5, 1, 80000);
    wait_rtx(c6, 1, 80000);
    wait_rtx(c7, 1, 80000);
    wait_rtx(c9, 1, 80000);
    wait_rtx(c8, 1, 80000);
    if (rtx_count[c4] != 0)
      fail("retransmit request after a cancel");

    // Restarts that move a deadline two 64-tick units earlier, by a lower
    // RTO on an ACK or on a TX with restart, 128 ticks after the arm. The
    // arms lie 40 ticks apart and 160 ticks apart in each bank, so in every
    // bank the arm and its restart round their entry times from both halves
    // of a 256-tick span.
    foreach (early[i]) begin
      early[i] = i % 4 + 4 * (130 + i);
      early_armed_at[i] = -1;
      early_moved[i] = 1'b0;
    end
    early_start = cycle;
    while (!early_moved[15]) begin
      @(negedge clk);
      foreach (early[i]) begin
        int c;
        c = early[i];
        if (early_armed_at[i] < 0 && !tx_busy[c] && cycle >= early_start + longint'(40 * i) * tick_period) begin
          void'(do_append(c, 1280, 600, 0));
          close_on_rtx[c] = 1'b1;
          early_armed_at[i] = 0;
        end else if (early_armed_at[i] == 0 && !tx_busy[c]) begin
          early_armed_at[i] = tx_acc_time[c];
        end else if (early_armed_at[i] > 0 && !early_moved[i] && cycle >= early_armed_at[i] + 128 * tick_period) begin
          if ((i / 4) % 2 == 0)
            do_ack(c, ack_sent[c], 1'b1, 64, 0);
          else
            do_extend(c, 200, 1'b1, 1024, 0);
          early_moved[i] = 1'b1;
        end
      end
    end
    wait_inputs_idle();
    foreach (early[i]) begin
      wait_rtx(early[i], 1, 30000);
      if (rtx_first[early[i]] >= 0 && rtx_first[early[i]] >= early_armed_at[i] + 1216 * tick_period)
        fail($sformatf("conn %0d: retransmit request %0d ticks after the arm, at the deadline from before the restart",
                       early[i], (rtx_first[early[i]] - early_armed_at[i]) / tick_period));
    end

    // Four retransmit requests of one bank, 2 ticks apart, held at the pins
    foreach (held[i]) begin
      held[i] = 2 + 4 * (150 + i);
      void'(do_append(held[i], 1024, 500, (i == 0) ? 0 : 2 * tick_period));
      close_on_rtx[held[i]] = 1'b1;
    end
    wait_inputs_idle();
    while (cycle < e_nom[held[0]] - 20 * tick_period)
      @(negedge clk);
    rtx_hold = 1'b1;
    hold_end = e_nom[held[3]] + 40 * tick_period;
    foreach (held[i])
      e_hi[held[i]] += hold_end - cycle;
    while (cycle < hold_end)
      @(negedge clk);
    if (rtx_valid !== 1'b1 || rtx_data[10:0] !== 11'(held[0]))
      fail($sformatf("held retransmit request of conn %0d not shown at the pins (valid %b, conn %0d)", held[0],
                     rtx_valid, rtx_data[10:0]));
    rtx_hold = 1'b0;
    foreach (held[i])
      wait_rtx(held[i], 1, 4000);
    for (int i = 1; i < 4; i++) begin
      if (rtx_first[held[i]] <= rtx_first[held[i - 1]])
        fail($sformatf("held retransmit requests out of order: conn %0d at cycle %0d, conn %0d at cycle %0d",
                       held[i - 1], rtx_first[held[i - 1]], held[i], rtx_first[held[i]]));
    end
    drain_check(1000);
    foreach (rtx_count[c]) begin
      if (rtx_count[c] > 1)
        fail($sformatf("conn %0d: %0d retransmit requests, one expected", c, rtx_count[c]));
    end
    report_wheel("timers");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: ACK against expiry check at the bank arbiter
  // ================================================================
  localparam int MEET_NEW_DATA  = 0;
  localparam int MEET_DUPLICATE = 1;
  localparam int MEET_BEHIND    = 2;
  localparam int MEET_CLOSE     = 3;

  function automatic int by_revision(input int base_value, input int eco_value);
    return ECO_REVISION ? eco_value : base_value;
  endfunction

  function automatic string revision_name();
    return ECO_REVISION ? "ECO" : "base";
  endfunction

  function automatic void build_chain(input int c, input int pages, input int rto_ticks);
    for (int i = 0; i < pages; i++)
      void'(do_append(c, (i == 0) ? rto_ticks : 0, 300, 0));
  endfunction

  function automatic logic [23:0] page_end_of(input int c, input int index);
    return page_end[conn_pages[c][index]];
  endfunction

  // A walk that releases pages stalls while rel_ready is low, so three
  // such walks hold every walk slot of their engine. Each blocker ACK
  // covers all but its tail page. The first ones fill the release
  // registers, so a later blocker stalls on its first page.
  task automatic stall_walks(input int blockers[3]);
    rel_hold = 1'b1;
    foreach (blockers[j]) begin
      do_ack(blockers[j], page_end_of(blockers[j], conn_pages[blockers[j]].size() - 2), 1'b1, 0, 0);
      wait_inputs_idle();
      wait_cycles(40);
    end
  endtask

  // The check of x comes due while every walk slot of its bank is held,
  // and waits in its register with the ACKs of the case at the queue
  // head. Freeing the slots lets the arbiter choose between them.
  longint slots_freed_at;

  task automatic meet_check(input string label, input int kind, input int x, input int blockers[3],
                            input int other, input int late_conn,
                            input int rtx_base, input int rtx_eco,
                            input int expiries_base, input int expiries_eco,
                            input int stale_base, input int stale_eco);
    longint expiries_before;
    longint expiries_after;
    longint stale_before;
    longint stale_after;
    longint release_at;
    int rtx_expected;
    int expiries_expected;
    int stale_expected;
    int retry_before;
    longint due;
    longint late_due;

    // Slots held, ACKs queued
    due = e_nom[x];
    while (cycle < due - 400)
      @(negedge clk);
    if (rtx_count[x] != 0)
      fail($sformatf("%s: conn %0d retransmitted before the case started", label, x));
    stall_walks(blockers);
    retry_before = t_retry[x];
    case (kind)
      MEET_NEW_DATA:
        do_ack(x, ack_sent[x], 1'b1, 0, 0);
      MEET_DUPLICATE: begin
        do_ack(x, ack_sent[x], 1'b0, 0, 0);
        do_ack(x, ack_sent[x], 1'b1, 0, 0);
      end
      MEET_BEHIND: begin
        do_ack(other, ack_sent[other], 1'b1, 0, 0);
        do_ack(x, ack_sent[x], 1'b1, 0, 0);
      end
      default:
        do_close(x, 0);
    endcase
    wait_inputs_idle();

    // Either order is legal to the bench's timer model, and the case
    // decides which one the revision must show
    race_until[x] = NEVER;
    race_abort[x] = 1'b0;
    race_retry[x] = retry_before + 1;
    read_counter(REG_EXPIRIES, expiries_before);
    read_counter(REG_STALE, stale_before);

    // Check waits in its register
    while (cycle < due + 4 * tick_period)
      @(negedge clk);
    if (rtx_count[x] != 0)
      fail($sformatf("%s: conn %0d retransmitted while no walk slot was free", label, x));

    // Slots freed
    late_due = (late_conn >= 0) ? e_nom[late_conn] : 0;
    release_at = cycle;
    slots_freed_at = release_at;
    rel_hold = 1'b0;
    wait_cycles(30 * tick_period);
    read_counter(REG_EXPIRIES, expiries_after);
    read_counter(REG_STALE, stale_after);
    race_until[x] = -1;

    // The case ACK restarted the timer when it was granted, after the
    // slots were freed, not when it was accepted
    if (t_state[x] == 1)
      set_window(x, release_at, t_rto[x]);

    // Outcome of the revision
    rtx_expected      = by_revision(rtx_base, rtx_eco);
    expiries_expected = by_revision(expiries_base, expiries_eco);
    stale_expected    = by_revision(stale_base, stale_eco);
    $display("ordering: %s: conn %0d rtx %0d, EXPIRIES +%0d, STALE +%0d (%s revision expects %0d, +%0d, +%0d)",
             label, x, rtx_count[x], expiries_after - expiries_before, stale_after - stale_before,
             revision_name(), rtx_expected, expiries_expected, stale_expected);
    if (rtx_count[x] != rtx_expected)
      fail($sformatf("%s: conn %0d sent %0d retransmit requests, the %s revision sends %0d", label, x,
                     rtx_count[x], revision_name(), rtx_expected));
    if (expiries_after - expiries_before != expiries_expected)
      fail($sformatf("%s: EXPIRIES rose by %0d, the %s revision counts %0d", label,
                     expiries_after - expiries_before, revision_name(), expiries_expected));
    if (stale_after - stale_before != stale_expected)
      fail($sformatf("%s: STALE rose by %0d, the %s revision counts %0d", label, stale_after - stale_before,
                     revision_name(), stale_expected));

    // Lateness of an expiry of another bank that falls due just after the
    // slots are freed, while the scanner waits for this check
    if (late_conn >= 0) begin
      longint lateness;
      wait_rtx(late_conn, 1, 4000);
      lateness = rtx_first[late_conn] - late_due;
      $display("ordering: %s: conn %0d due %0d cycles after the slots were freed, rtx %0d cycles after its nominal deadline",
               label, late_conn, late_due - release_at, lateness);
      if (lateness > ORDERING_LATENESS)
        fail($sformatf("%s: conn %0d retransmitted %0d cycles after its nominal deadline, bound %0d", label,
                       late_conn, lateness, ORDERING_LATENESS));
    end
  endtask

  task automatic test_ordering();
    int x[4];
    int blockers[4][3];
    int behind;
    int late;
    int x_reset;
    int reset_blockers[3];
    int fillers[6];
    int tx_blockers[3][3];
    longint tx_taken;
    int first_conn;
    longint follow_until;
    longint armed_at;
    longint taken_before;
    longint taken_after;
    longint due;
    int rtx_after_meeting;
    logic [31:0] value;

    power_up();
    configure(16, 7);
    lat_in  = 16;
    lat_out = 48;

    // Case connections. Each case uses bank k and its own blockers, which
    // run at the largest RTO and never expire within the run.
    foreach (x[k]) begin
      x[k] = k + 4 * 10;
      for (int j = 0; j < 3; j++) begin
        blockers[k][j] = k + 4 * (20 + 3 * k + j);
        build_chain(blockers[k][j], 6, 4095);
      end
    end
    behind = 2 + 4 * 40;
    late   = 0 + 4 * 41;
    build_chain(behind, 2, 4095);
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 3; k++) begin
        tx_blockers[j][k] = 3 + 4 * (100 + 3 * j + k);
        build_chain(tx_blockers[j][k], 6, 4095);
      end
    end
    wait_inputs_idle();

    // Cases 100 ticks apart. The 64-page chain is built early and its
    // timer restarted in place, and the late connection is armed 6 ticks
    // after that restart, so it falls due while the chain is flushed.
    armed_at = cycle;
    foreach (x[k]) begin
      if (k == MEET_CLOSE) begin
        while (cycle < armed_at + longint'(100 * k - 60) * tick_period)
          @(negedge clk);
        build_chain(x[k], 64, 1024);
        wait_inputs_idle();
      end
      while (cycle < armed_at + longint'(100 * k) * tick_period)
        @(negedge clk);
      if (k == MEET_CLOSE)
        do_extend(x[k], 100, 1'b1, 0, 0);
      else
        build_chain(x[k], 1, 1024);
      wait_inputs_idle();
    end
    while (cycle < t_start[x[MEET_CLOSE]] + 6 * tick_period - 1)
      @(negedge clk);
    void'(do_append(late, 1024, 300, 0));
    close_on_rtx[late] = 1'b1;
    wait_inputs_idle();

    // Expected outcomes, each as base then ECO revision: retransmit
    // requests of the case connection, step of EXPIRIES, step of STALE.
    // The close case also counts the late connection's expiry.
    meet_check("new_data ACK and check in one slot", MEET_NEW_DATA, x[0], blockers[0], -1, -1,
               1, 0,  1, 0,  0, 0);
    follow_until = slots_freed_at + longint'(16 * 64 + 12) * tick_period;
    rtx_after_meeting = rtx_count[x[0]];
    meet_check("duplicate ACK then new_data ACK", MEET_DUPLICATE, x[1], blockers[1], -1, -1,
               1, 1,  1, 1,  0, 0);
    meet_check("ACK behind another connection's ACK", MEET_BEHIND, x[2], blockers[2], behind, -1,
               1, 1,  1, 1,  0, 0);
    meet_check("close ACK of a 64-page chain", MEET_CLOSE, x[3], blockers[3], -1, late,
               1, 0,  2, 1,  0, 1);

    // TX of a walking connection, once for each walk slot of bank 3. The
    // held TX stops its queue, so only the first six of eight TX events
    // are accepted while the walks stall.
    for (int j = 0; j < 3; j++) begin
      stall_walks(tx_blockers[j]);
      tx_taken = tx_q_taken;
      do_extend(tx_blockers[j][j], 100, 1'b0, 0, 0);
      for (int f = 0; f < 7; f++)
        void'(do_append(3 + 4 * (130 + 8 * j + f), 4095, 300, 0));
      wait_cycles(200);
      $display("ordering: TX behind the walk in slot %0d: %0d of 8 TX events accepted while the walks stall", j,
               tx_q_taken - tx_taken);
      if (tx_q_taken - tx_taken != 6)
        fail($sformatf("TX behind the walk in slot %0d: %0d of 8 TX events accepted, expected 6", j,
                       tx_q_taken - tx_taken));
      rel_hold = 1'b0;
      wait_inputs_idle();
      wait_cycles(200);
    end

    // Reset case: two long blockers and a short one, so a short pulse of
    // rel_ready frees exactly one slot. The case ACK covers three pages
    // of four, and its own walk then stalls with the last slot.
    x_reset = 0 + 4 * 50;
    foreach (reset_blockers[j]) begin
      reset_blockers[j] = 0 + 4 * (51 + j);
      build_chain(reset_blockers[j], (j == 2) ? 2 : 24, 4095);
    end
    foreach (fillers[j])
      fillers[j] = 0 + 4 * (60 + j);
    build_chain(x_reset, 4, 1024);
    wait_inputs_idle();

    // Restarted timer of the first case: the ECO revision expires one
    // RTO after the ACK, the base revision has already retransmitted and
    // restarted on the doubled RTO
    while (cycle < follow_until)
      @(negedge clk);
    $display("ordering: restarted timer of conn %0d: %0d rtx in %0d ticks after the meeting (%s revision expects %0d)",
             x[0], rtx_count[x[0]] - rtx_after_meeting, 16 * 64 + 12, revision_name(), by_revision(0, 1));
    if (rtx_count[x[0]] - rtx_after_meeting != by_revision(0, 1))
      fail($sformatf("conn %0d: %0d retransmit requests one RTO after the meeting, the %s revision sends %0d",
                     x[0], rtx_count[x[0]] - rtx_after_meeting, revision_name(), by_revision(0, 1)));

    // Slots held, then the case ACK and six filler ACKs of the bank. Six
    // ACKs fill the bank's ACK path up to the pins, so the last filler is
    // accepted only once an ACK of the bank has been granted.
    due = e_nom[x_reset];
    while (cycle < due - 400)
      @(negedge clk);
    stall_walks(reset_blockers);
    do_ack(x_reset, page_end_of(x_reset, 2), 1'b1, 0, 0);
    foreach (fillers[j])
      do_ack(fillers[j], ack_sent[fillers[j]], 1'b0, 0, 0);
    while (ack_q.size() > 0)
      @(negedge clk);
    race_until[x_reset] = NEVER;
    race_abort[x_reset] = 1'b0;
    race_retry[x_reset] = 1;
    while (cycle < due + 4 * tick_period)
      @(negedge clk);
    taken_before = ack_q_taken;
    if (rtx_count[x_reset] != 0 || ack_valid !== 1'b1)
      fail($sformatf("reset case: setup, conn %0d rtx %0d, last filler waiting %b", x_reset, rtx_count[x_reset],
                     ack_valid));

    // One slot freed
    rel_hold = 1'b0;
    wait_cycles(10);
    rel_hold = 1'b1;
    wait_cycles(200);
    taken_after = ack_q_taken;
    $display("ordering: reset case: conn %0d rtx %0d, ACKs of the bank accepted %0d after one slot was freed (%s revision expects %0d and %0d)",
             x_reset, rtx_count[x_reset], taken_after - taken_before, revision_name(), by_revision(1, 0), 1);
    if (rtx_count[x_reset] != by_revision(1, 0))
      fail($sformatf("reset case: conn %0d sent %0d retransmit requests, the %s revision sends %0d", x_reset,
                     rtx_count[x_reset], revision_name(), by_revision(1, 0)));
    if (taken_after - taken_before != 1)
      fail($sformatf("reset case: %0d ACKs accepted after one slot was freed, expected 1",
                     taken_after - taken_before));

    // Core reset while the check waits, with events on the pins through
    // initialization. Nothing of the old state may reach the outputs.
    core_reset(12);
    rel_hold = 1'b0;
    first_conn = 1 + 4 * 70;
    void'(do_append(first_conn, 1024, 700, 0));
    wait_ready();
    @(negedge clk);
    if (last_tx_accept != first_ready_cycle)
      fail("TX held on the pins was not accepted on the first ready edge after initialization");
    read_after_init(REG_EXPIRIES, value);
    if (value != 0)
      fail($sformatf("EXPIRIES reads %0d after the core reset", value));
    wait_rtx(first_conn, 1, longint'(16 * 64 + 40) * tick_period);
    if (rtx_seen != 1)
      fail($sformatf("%0d retransmit requests after the core reset, expected only conn %0d's", rtx_seen, first_conn));
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: TX events ahead of later ACKs of their connection
  // ================================================================
  // Directed pages come out of the free pool by number
  function automatic bit claim_page(input int p);
    foreach (free_pages[i]) begin
      if (free_pages[i] == p) begin
        free_pages.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void append_page(input int c, input int p, input logic [23:0] end_seq, input int rto_ticks,
                                      input int gap);
    if (!claim_page(p)) begin
      fail($sformatf("setup: page %0d is not free", p));
      return;
    end
    tx_push(tx_word(c, p, end_seq, rto_ticks, 1'b1, 1'b0, tail_page[c], 1'b0), gap);
    sv_append(c, p, end_seq);
    tx_busy[c] = 1'b1;
  endfunction

  function automatic void zero_sequence(input int c);
    snd_end[c]  = '0;
    ack_sent[c] = '0;
    ack_acc[c]  = '0;
  endfunction

  // An event offered now is accepted on the edge given when its ready is high
  task automatic wait_edge(input longint target);
    while (cycle < target - 1)
      @(negedge clk);
  endtask

  function automatic string rtx_text(input int c);
    logic [27:0] word;
    word = rtx_first_word[c];
    return $sformatf("{conn %0d, page %0d, retry %0d, abort %0d}", word[10:0], word[22:11], word[26:23], word[27]);
  endfunction

  // No request may follow for a connection whose every byte sent has
  // been acknowledged, and its last page stays as the covered tail
  task automatic expect_covered_tail(input string label, input int c, input int tail, input longint since);
    $display("tx ahead: %s: conn %0d, %0d retransmit requests in %0d ticks, page %0d %s", label, c, rtx_count[c],
             (cycle - since) / tick_period, tail, (page_owner[tail] == c) ? "kept as the tail" : "gone");
    if (rtx_count[c] != 0)
      fail($sformatf("%s: retransmit request %0d ticks after every byte sent was acknowledged: %s", label,
                     (rtx_first[c] - since) / tick_period, rtx_text(c)));
    if (page_owner[tail] != c)
      fail($sformatf("%s: covered tail page %0d of conn %0d left its chain", label, tail, c));
  endtask

  task automatic test_tx_ahead();
    int walking_pages[9];
    int c;
    int x;
    int y;
    int w;
    int v;
    int fillers[8];
    int head;
    longint t;
    longint first_release;
    longint second_release;
    longint tx_taken_at;
    longint wait_cycles_seen;
    longint ack_at;

    close_all();
    drain_check(1000);
    configure(0, 1);
    lat_in  = 16;
    lat_out = 48;

    // Covering ACK behind a TX that waits for the walk of its connection
    c = 221;
    zero_sequence(c);
    walking_pages = '{4092, 4023, 794, 1638, 1272, 3885, 896, 2738, 595};
    foreach (walking_pages[i])
      append_page(c, walking_pages[i], 24'(1000 * (i + 1)), (i == 0) ? 1024 : 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    rel_hold = 1'b1;
    do_ack(c, 24'd8010, 1'b1, 0, 0);
    wait_inputs_idle();
    t = last_ack_accept;
    wait_edge(t + 22);
    append_page(c, 505, 24'd10000, 0, 0);
    wait_inputs_idle();
    wait_edge(t + 124);
    do_ack(c, 24'd10000, 1'b1, 0, 0);
    wait_inputs_idle();
    wait_edge(t + 224);
    rel_hold = 1'b0;
    first_release = cycle;
    $display("tx ahead: conn %0d: ACK 8010 on edge t, TX of page 505 on t+%0d, ACK 10000 on t+%0d, rel_ready high from t+%0d",
             c, tx_acc_time[c] - t, last_ack_accept - t, first_release + 1 - t);

    // Two TX events of bank 2 put that bank's queue pointer two entries
    // off bank 0's, so the ACK's count below must be taken in bank 0's
    // own queue order
    do_cancel(2, 0);
    do_cancel(6, 0);
    wait_inputs_idle();

    // ACK of X behind X's TX, which waits behind a held TX of Y
    y = 1160;
    x = 244;
    build_chain(y, 12, 4095);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    rel_hold = 1'b1;
    do_ack(y, page_end_of(y, 10), 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(40);
    do_extend(y, 100, 1'b0, 0, 0);
    zero_sequence(x);
    append_page(x, 3225, 24'd1000, 1024, 0);
    wait_inputs_idle();
    wait_edge(tx_acc_time[x] + 62);
    do_ack(x, 24'd1000, 1'b1, 0, 0);
    wait_inputs_idle();
    $display("tx ahead: conn %0d: TX of Y on edge %0d, TX of X on %0d, ACK of X on %0d", x, tx_acc_time[y],
             tx_acc_time[x], last_ack_accept);
    wait_cycles(100);
    rel_hold = 1'b0;
    second_release = cycle;

    // One RTO and more after the last release
    wait_cycles(longint'(1100) * tick_period);
    expect_covered_tail("TX accepted before the ACK, same walk", c, 505, first_release);
    expect_covered_tail("TX queued behind another connection's held TX", x, 3225, second_release);
    do_close(c, 0);
    do_close(x, 0);
    do_close(y, 0);
    wait_inputs_idle();
    drain_check(500);

    // Wait of a TX behind its connection's walk, with an ACK of the
    // connection every 8 cycles. The TX comes after the third ACK. Eight TX
    // events of the bank follow it, more than its pin register and queue
    // hold, so the last one is accepted only once the held TX is granted.
    w = 2 + 4 * 300;
    build_chain(w, 402, 4095);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    for (int k = 0; k < 400; k++)
      do_ack(w, page_end_of(w, k), 1'b1, 0, (k == 0) ? 0 : 7);
    while (ack_q_taken < ack_q_pushed - 397)
      @(negedge clk);
    wait_cycles(4);
    do_extend(w, 100, 1'b0, 0, 0);
    foreach (fillers[i]) begin
      fillers[i] = 2 + 4 * (310 + i);
      do_cancel(fillers[i], 0);
    end
    wait_inputs_idle();
    tx_taken_at = tx_acc_time[w];
    wait_cycles_seen = tx_acc_time[fillers[7]] - tx_taken_at;
    $display("tx ahead: TX of conn %0d behind its walk with an ACK every 8 cycles: the TX events behind it waited %0d cycles (bound %0d)",
             w, wait_cycles_seen, TX_WALK_WAIT_MAX);
    if (wait_cycles_seen > TX_WALK_WAIT_MAX)
      fail($sformatf("TX of conn %0d held %0d cycles behind the walks of its later ACKs, bound %0d", w,
                     wait_cycles_seen, TX_WALK_WAIT_MAX));
    do_close(w, 0);
    wait_inputs_idle();
    drain_check(500);

    // An ACK is not held back by TX events of its connection that follow it
    v = 3 + 4 * 300;
    build_chain(v, 3, 4095);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_ack(v, page_end_of(v, 0), 1'b1, 0, 0);
    wait_inputs_idle();
    ack_at = last_ack_accept;
    head = conn_pages[v][0];
    for (int i = 0; i < 40; i++)
      do_extend(v, 10, 1'b0, 0, 0);
    while (page_owner[head] == v && cycle < ack_at + 2000)
      @(negedge clk);
    wait_inputs_idle();
    if (page_owner[head] == v) begin
      fail($sformatf("ACK of conn %0d with TX events behind it: covered page %0d not released", v, head));
    end else begin
      $display("tx ahead: ACK of conn %0d with 40 TX events of the connection behind it: release %0d cycles after its acceptance (bound %0d)",
               v, page_released_at[head] - ack_at, ACK_AHEAD_RELEASE);
      if (page_released_at[head] - ack_at > ACK_AHEAD_RELEASE)
        fail($sformatf("ACK of conn %0d waited for the TX events accepted after it: release %0d cycles after its acceptance, bound %0d",
                       v, page_released_at[head] - ack_at, ACK_AHEAD_RELEASE));
    end
    wait_cycles(SETTLE);
    do_close(v, 0);
    wait_inputs_idle();
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: ACKs ahead of later TX events of their connection
  // ================================================================
  // A TX that waits behind an earlier ACK is granted after rel_ready
  // rises at earliest, and soon after the ACK's walk releases its last
  // page at latest, so its restart lies between the two
  function automatic void restart_between(input int c, input longint earliest, input longint latest);
    set_window(c, earliest, t_rto[c]);
    e_hi[c] = latest + lat_in + longint'(16 * t_rto[c] + 8) * tick_period + lat_out;
  endfunction

  // The first request of the connection must name the page with retry 1
  // and come inside the window of the TX's restart
  task automatic expect_restart_request(input string label, input int c, input int page, input longint rose_at);
    longint low;
    longint high;
    int ticks;
    low   = e_lo[c];
    high  = e_hi[c];
    ticks = 16 * t_units[c];
    while (rtx_count[c] == 0 && cycle < high + 64 * tick_period)
      @(negedge clk);
    if (rtx_count[c] == 0) begin
      fail($sformatf("%s: no retransmit request by %0d ticks after rel_ready rose, expected {conn %0d, page %0d, retry 1, abort 0} %0d ticks after the TX",
                     label, (cycle - rose_at) / tick_period, c, page, ticks));
      return;
    end
    $display("ack ahead: %s: request %s %0d ticks after rel_ready rose (expected %0d to %0d)", label, rtx_text(c),
             (rtx_first[c] - rose_at) / tick_period, (low - rose_at) / tick_period, (high - rose_at) / tick_period);
    if (rtx_first[c] < low)
      fail($sformatf("%s: request %s %0d ticks before the deadline that the TX set, %0d ticks after it", label,
                     rtx_text(c), (low - rtx_first[c]) / tick_period, ticks));
    else if (rtx_first[c] > high)
      fail($sformatf("%s: request %s %0d ticks after the 8-tick bound of the deadline that the TX set", label,
                     rtx_text(c), (rtx_first[c] - high) / tick_period));
    if (rtx_first_word[c] !== {1'b0, 4'd1, 12'(page), 11'(c)})
      fail($sformatf("%s: request %s, expected {conn %0d, page %0d, retry 1, abort 0}", label, rtx_text(c), c, page));
  endtask

  task automatic test_ack_ahead();
    int c;
    int blockers[3];
    int closed[2];
    int head;
    int tail;
    longint t;
    longint released_at;
    longint walk_end;

    close_all();
    drain_check(1000);
    configure(0, 7);
    lat_in  = 16;
    lat_out = 48;

    // Close that waits for a walk slot, then the TX that starts the
    // connection's next chain. Page 515 stays out of the pool until then.
    c = 1676;
    blockers = '{132, 564, 792};
    closed   = '{78, 2546};
    zero_sequence(c);
    rtx_count[c] = 0;
    rtx_first[c] = -1;
    if (!claim_page(515))
      fail("setup: page 515 is not free");
    append_page(c, closed[0], 24'd1000, 4080, 0);
    append_page(c, closed[1], 24'd2000, 0, 0);
    foreach (blockers[j]) begin
      for (int k = 0; k < 6; k++)
        void'(do_append(blockers[j], (k == 0) ? 4080 : 0, 100, 0));
    end
    wait_inputs_idle();
    wait_cycles(SETTLE);
    stall_walks(blockers);
    ack_push(ack_word(c, 24'd2000, 0, 1'b1, 1'b1), 0);
    sv_ack(c, 24'd2000);
    sv_close(c);
    ack_busy[c] = 1'b1;
    wait_inputs_idle();
    t = last_ack_accept;
    wait_edge(t + 12);
    free_pages.push_back(515);
    append_page(c, 515, 24'd2500, 1024, 0);
    wait_inputs_idle();
    wait_cycles(200);
    rel_hold = 1'b0;
    released_at = cycle;
    $display("ack ahead: conn %0d: close on edge t, TX of page 515 on t+%0d, rel_ready high from t+%0d", c,
             tx_acc_time[c] - t, released_at + 1 - t);

    // Close releases the old chain only
    while ((page_owner[closed[0]] == c || page_owner[closed[1]] == c) && cycle < released_at + 400)
      @(negedge clk);
    wait_cycles(100);
    walk_end = released_at;
    foreach (closed[i]) begin
      if (page_owner[closed[i]] == c)
        fail($sformatf("close then TX: page %0d of conn %0d not released by the close", closed[i], c));
      else if (page_released_at[closed[i]] > walk_end)
        walk_end = page_released_at[closed[i]];
    end
    if (page_owner[515] != c)
      fail($sformatf("close then TX: page 515 released %0d cycles after rel_ready rose, with the chain that the earlier close flushed",
                     page_released_at[515] - released_at));
    foreach (blockers[j])
      do_close(blockers[j], 0);
    restart_between(c, released_at, walk_end);
    expect_restart_request("close then TX", c, 515, released_at);
    do_close(c, 0);
    wait_inputs_idle();
    drain_check(500);

    // Covering ACK that waits for a walk slot, then an extend of the
    // covered tail 2 cycles later
    c = 1677;
    blockers = '{133, 565, 793};
    zero_sequence(c);
    rtx_count[c] = 0;
    rtx_first[c] = -1;
    head = do_append(c, 4080, 1000, 0);
    tail = do_append(c, 0, 1844, 0);
    foreach (blockers[j]) begin
      for (int k = 0; k < 6; k++)
        void'(do_append(blockers[j], (k == 0) ? 4080 : 0, 100, 0));
    end
    wait_inputs_idle();
    wait_cycles(SETTLE);
    stall_walks(blockers);
    do_ack(c, 24'd2844, 1'b1, 40, 0);
    wait_inputs_idle();
    t = last_ack_accept;
    wait_edge(t + 2);
    do_extend(c, 532, 1'b0, 2262, 0);
    wait_inputs_idle();
    wait_cycles(200);
    rel_hold = 1'b0;
    released_at = cycle;
    $display("ack ahead: conn %0d: ACK 2844 on edge t, extend to 3376 on t+%0d, rel_ready high from t+%0d", c,
             tx_acc_time[c] - t, released_at + 1 - t);
    while (page_owner[head] == c && cycle < released_at + 400)
      @(negedge clk);
    if (page_owner[head] == c) begin
      fail($sformatf("covering ACK then extend: head page %0d of conn %0d not released by the ACK", head, c));
      walk_end = cycle;
    end else begin
      walk_end = page_released_at[head];
    end
    foreach (blockers[j])
      do_close(blockers[j], 0);
    restart_between(c, released_at, walk_end);
    expect_restart_request("covering ACK then extend", c, tail, released_at);
    do_close(c, 0);
    wait_inputs_idle();
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: wheel burst, spills and re-arm churn
  // ================================================================
  task automatic test_wheel();
    longint spills_before;
    longint spills_after;
    int burst[32];
    int churn[64];
    longint next_action[64];
    longint churn_end;
    int same[20];
    longint group_start;

    power_up();
    configure(16, 7);
    lat_in  = 32;
    lat_out = 64;
    read_counter(REG_SPILLS, spills_before);

    // Same-RTO arming burst, back to back
    late_allow = (32 / 4 + 4) * tick_period;
    for (int i = 0; i < 32; i++) begin
      burst[i] = (i % 4) + 4 * (100 + i / 4);
      void'(do_append(burst[i], 1024, 800, 0));
      close_on_rtx[burst[i]] = 1'b1;
    end
    wait_inputs_idle();
    late_allow = 0;
    $display("arming burst accepted over %0d cycles", tx_acc_time[burst[31]] - tx_acc_time[burst[0]] + 1);
    wait_cycles(200);
    read_counter(REG_SPILLS, spills_after);
    $display("arming burst of 32: %0d spills", spills_after - spills_before);
    foreach (burst[i])
      wait_rtx(burst[i], 1, 40000);
    report_wheel("burst");
    lateness_max = 0;
    lateness_samples = 0;

    // One deadline from arms 16 ticks apart, one RTO unit shorter each.
    // The burst above cannot bound its spills, because the inserts it
    // queues delay the later grants and so spread the deadlines. The last
    // four arms find the deadline's first window of four buckets full, so
    // their inserts search the second window and land four ticks late.
    late_allow = (20 / 4 + 4) * tick_period;
    read_counter(REG_SPILLS, spills_before);
    group_start = cycle;
    for (int i = 0; i < 20; i++) begin
      same[i] = (i % 4) + 4 * (200 + i / 4);
      while (cycle < group_start + i * 16 * tick_period)
        @(negedge clk);
      void'(do_append(same[i], 16 * (83 - i), 800, 0));
      close_on_rtx[same[i]] = 1'b1;
      wait_inputs_idle();
      if (i == 0)
        group_start = tx_acc_time[same[0]];
    end
    late_allow = 0;
    wait_cycles(200);
    read_counter(REG_SPILLS, spills_after);
    $display("20 arms on one deadline: %0d spills", spills_after - spills_before);
    if (spills_after - spills_before < 8)
      fail($sformatf("20 arms on two deadline ticks gave %0d spills, at least 8 expected",
                     spills_after - spills_before));
    foreach (same[i])
      wait_rtx(same[i], 1, 40000);
    report_wheel("one deadline");
    lateness_max = 0;
    lateness_samples = 0;

    // Re-arm churn: append, ACK everything, append again
    foreach (churn[i]) begin
      churn[i] = (i % 4) + 4 * (300 + i / 4);
      next_action[i] = cycle + rnd_range(0, 400);
    end
    churn_end = cycle + 25000;
    while (cycle < churn_end) begin
      @(negedge clk);
      foreach (churn[i]) begin
        int c;
        c = churn[i];
        if (cycle >= next_action[i] && !tx_busy[c] && !ack_busy[c]) begin
          if (sv_head[c] < 0 || sv_acked[c]) begin
            void'(do_append(c, 1024, rnd_range(100, 1400), 0));
            next_action[i] = cycle + rnd_range(SETTLE + 20, 800);
          end else begin
            do_ack(c, snd_end[c], 1'b1, 0, 0);
            next_action[i] = cycle + rnd_range(100, 500);
          end
        end
      end
    end
    wait_inputs_idle();
    if (rtx_seen != 52)
      fail($sformatf("%0d retransmit requests during churn, none expected", rtx_seen - 52));

    // Leave every churn connection armed, then all must expire on time
    foreach (churn[i]) begin
      if (sv_head[churn[i]] < 0 || sv_acked[churn[i]])
        void'(do_append(churn[i], 1024, 300, rnd_range(0, 30)));
      close_on_rtx[churn[i]] = 1'b1;
    end
    wait_inputs_idle();
    foreach (churn[i])
      wait_rtx(churn[i], 1, 40000);
    drain_check(1000);
    report_wheel("churn");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: nearly full wheel and crowded deadlines
  // ================================================================
  // Longest run of edges with an input valid offered and none accepted,
  // and longest run with ack_valid high and ack_ready low
  bit           stall_watch = 1'b0;
  longint       stall_run;
  longint       stall_longest;
  longint       ack_hold_run;
  longint       ack_hold_longest;

  always @(posedge clk) begin
    if (stall_watch && rst_n === 1'b1) begin
      if ((tx_valid || ack_valid) && !(tx_valid && tx_ready === 1'b1) && !(ack_valid && ack_ready === 1'b1))
        stall_run++;
      else
        stall_run = 0;
      if (ack_valid && ack_ready !== 1'b1)
        ack_hold_run++;
      else
        ack_hold_run = 0;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
      if (ack_hold_run > ack_hold_longest)
        ack_hold_longest = ack_hold_run;
    end
  end

  task automatic start_stall_watch();
    stall_run        = 0;
    stall_longest    = 0;
    ack_hold_run     = 0;
    ack_hold_longest = 0;
    stall_watch      = 1'b1;
  endtask

  // TX without append on a connection without a chain. It arms a
  // disarmed timer and is counted in ERRORS.
  function automatic void arm_without_chain(input int c, input int rto_ticks);
    tx_push(tx_word(c, 0, snd_end[c], rto_ticks, 1'b0, 1'b0, tail_page[c], 1'b0), 0);
    tx_busy[c] = 1'b1;
    errors_expected++;
  endfunction

  // Cycles until every offered event is accepted and both readies are
  // high, or -1 after the limit
  task automatic wait_idle_readies(input longint limit, output longint waited);
    longint from;
    from = cycle;
    while (cycle < from + limit) begin
      if (tx_q.size() == 0 && ack_q.size() == 0 && !tx_valid && !ack_valid && tx_ready === 1'b1 &&
          ack_ready === 1'b1) begin
        waited = cycle - from;
        return;
      end
      @(negedge clk);
    end
    waited = -1;
  endtask

  // Each connection takes a TX at a random tick within the first 256,
  // an ACK with RTO 64 two ticks later, and then, every 1,044 ticks, an
  // ACK with RTO 255 and one with RTO 64 70 ticks after it. The first
  // moves the deadline about 3,000 ticks earlier, and so does every ACK
  // with RTO 64 after one with RTO 255, each leaving a stale entry. Every
  // ACK restarts its timer before the deadline, and no chain exists, so
  // no retransmit request is due.
  localparam int PATTERN_TICKS = 3200;
  localparam int PATTERN_CYCLE = 1044;
  localparam int PATTERN_FAR   = 974;
  localparam int IDLE_WAIT_LIMIT = 100000 * TICK_MIN / 16;

  task automatic wheel_pattern();
    int offset[CONNS];
    int by_offset[CONNS];
    int group_first[257];
    int fill[256];
    longint start;
    longint pattern_end;
    longint idle_after;
    longint rtx_before;
    longint stale;
    longint spills;
    longint expiries;

    close_all();
    drain_check(1000);
    configure(0, 7);
    lat_in  = 32;
    lat_out = 64;

    // Connections grouped by their first tick
    foreach (group_first[r])
      group_first[r] = 0;
    for (int c = 0; c < CONNS; c++) begin
      offset[c] = rnd_range(0, 255);
      group_first[offset[c] + 1]++;
    end
    for (int r = 1; r <= 256; r++)
      group_first[r] += group_first[r - 1];
    foreach (fill[r])
      fill[r] = group_first[r];
    for (int c = 0; c < CONNS; c++) begin
      by_offset[fill[offset[c]]] = c;
      fill[offset[c]]++;
    end

    // Pattern
    rtx_before = rtx_seen;
    lateness_max     = 0;
    lateness_samples = 0;
    start_stall_watch();
    start = cycle;
    for (int tick = 0; tick < PATTERN_TICKS; tick++) begin
      int near_group;
      int far_group;
      while (cycle < start + longint'(tick) * tick_period)
        @(negedge clk);
      near_group = (tick >= 2) ? (tick - 2) % PATTERN_CYCLE : -1;
      far_group  = (tick >= 2 + PATTERN_FAR) ? (tick - 2 - PATTERN_FAR) % PATTERN_CYCLE : -1;
      if (tick < 256) begin
        for (int i = group_first[tick]; i < group_first[tick + 1]; i++)
          arm_without_chain(by_offset[i], 4080);
      end
      if (far_group >= 0 && far_group < 256) begin
        for (int i = group_first[far_group]; i < group_first[far_group + 1]; i++)
          do_ack(by_offset[i], 24'd0, 1'b1, 255, 0);
      end
      if (near_group >= 0 && near_group < 256) begin
        for (int i = group_first[near_group]; i < group_first[near_group + 1]; i++)
          do_ack(by_offset[i], 24'd0, 1'b1, 64, 0);
      end
    end
    while (cycle < start + longint'(PATTERN_TICKS) * tick_period)
      @(negedge clk);
    pattern_end = cycle;
    wait_idle_readies(IDLE_WAIT_LIMIT, idle_after);
    stall_watch = 1'b0;

    // Figures
    read_counter(REG_SPILLS, spills);
    read_counter(REG_STALE, stale);
    read_counter(REG_EXPIRIES, expiries);
    $display("full wheel: %0d events offered over %0d ticks of %0d cycles, %0d still offered at the end",
             tx_q_pushed + ack_q_pushed, PATTERN_TICKS, tick_period, tx_q.size() + ack_q.size());
    $display("full wheel: longest stretch with an input offered and none accepted %0d cycles (bound %0d), longest ack_ready hold %0d cycles",
             stall_longest, WHEEL_STALL_MAX, ack_hold_longest);
    $display("full wheel: SPILLS %0d, STALE %0d, EXPIRIES %0d, retransmit requests %0d, largest lateness %0d ticks",
             spills, stale, expiries, rtx_seen - rtx_before, lateness_max);
    $display("full wheel: idle with both readies high %0d cycles after the pattern ended (bound %0d)", idle_after,
             WHEEL_IDLE_MAX);
    if (stall_longest > WHEEL_STALL_MAX)
      fail($sformatf("full wheel: no event accepted for %0d cycles with an input offered, bound %0d", stall_longest,
                     WHEEL_STALL_MAX));
    if (rtx_seen != rtx_before)
      fail($sformatf("full wheel: %0d retransmit requests, none due without a chain", rtx_seen - rtx_before));
    if (idle_after < 0)
      fail($sformatf("full wheel: not idle with both readies high %0d cycles after the pattern ended",
                     IDLE_WAIT_LIMIT));
    else if (idle_after > WHEEL_IDLE_MAX)
      fail($sformatf("full wheel: idle with both readies high only %0d cycles after the pattern ended, bound %0d",
                     idle_after, WHEEL_IDLE_MAX));

    // Counters are checked only once every offered event has been taken.
    // A core reset then empties the wheel for the next case.
    if (idle_after >= 0) begin
      close_all();
      drain_check(1000);
      check_counters(1'b0);
    end
    core_reset(12);
    wait_ready();
  endtask

  // Deadlines of 2,000 connections crowd 500 ticks, 4 to a tick, with
  // the smallest RTO. Every 500 ticks from then on, a stream of new_data
  // ACKs, one for each connection and offered back to back, restarts
  // the timers before their deadlines.
  localparam int CROWDED_CONNS       = 2000;
  localparam int CROWDED_ROUNDS      = 4;
  localparam int CROWDED_ROUND_TICKS = 500;

  task automatic crowded_deadlines();
    longint start;
    longint rtx_before;
    longint spills_before;
    longint spills;
    longint idle_after;

    configure(0, 7);
    read_counter(REG_SPILLS, spills_before);
    rtx_before = rtx_seen;
    start_stall_watch();
    start = cycle;
    for (int c = 0; c < CROWDED_CONNS; c++) begin
      while (cycle < start + longint'(c / 4) * tick_period)
        @(negedge clk);
      arm_without_chain(c, 1024);
    end
    for (int round = 1; round <= CROWDED_ROUNDS; round++) begin
      while (cycle < start + longint'(CROWDED_ROUND_TICKS * round) * tick_period)
        @(negedge clk);
      for (int c = 0; c < CROWDED_CONNS; c++)
        do_ack(c, 24'd0, 1'b1, 0, 0);
    end
    wait_idle_readies(IDLE_WAIT_LIMIT, idle_after);
    stall_watch = 1'b0;
    read_counter(REG_SPILLS, spills);
    $display("crowded deadlines: longest ack_ready hold %0d cycles (bound %0d), longest stretch with nothing accepted %0d cycles, SPILLS +%0d, retransmit requests %0d",
             ack_hold_longest, CROWDED_ACK_HOLD_MAX, stall_longest, spills - spills_before, rtx_seen - rtx_before);
    if (ack_hold_longest > CROWDED_ACK_HOLD_MAX)
      fail($sformatf("crowded deadlines: ack_ready held an offered ACK for %0d cycles, bound %0d", ack_hold_longest,
                     CROWDED_ACK_HOLD_MAX));
    if (rtx_seen != rtx_before)
      fail($sformatf("crowded deadlines: %0d retransmit requests, none due without a chain", rtx_seen - rtx_before));
    wait_inputs_idle();
    close_all();
    drain_check(1000);
    report_wheel("crowded deadlines");
    check_counters(1'b0);
  endtask

  // ================================================================
  // Test: restarts that move deadlines earlier, wheel with room
  // ================================================================
  // Connection i is armed at tick i with the largest RTO and restarted at
  // tick 1,200 + i with the smallest, 1,856 ticks earlier, which leaves
  // its first entry stale. Up to 1,150 stale entries are pending, far
  // fewer than the wheel holds. Each request is followed by its
  // refetch-done and a close.
  localparam int STALE_CONNS      = 1150;
  localparam int STALE_RESTART_AT = 1200;

  task automatic stale_restarts();
    longint restart_at[STALE_CONNS];
    longint start;
    longint limit;
    longint lateness;
    longint worst;
    int worst_conn;
    int tick;
    int pushed;
    int noted;
    int late_count;
    int missing;

    // Empty wheel and stale count
    core_reset(12);
    wait_ready();
    configure(0, 7);
    lat_in  = 32;
    lat_out = 64;
    lateness_max     = 0;
    lateness_samples = 0;

    // The model's bound is widened by a wheel turn, and the 8-tick bound
    // is judged below instead, so each late expiry is counted once
    late_allow = 4096 * tick_period;
    for (int c = 0; c < STALE_CONNS; c++) begin
      zero_sequence(c);
      close_on_rtx[c] = 1'b1;
    end

    // Arms, restarts and expiries
    start  = cycle;
    limit  = start + longint'(STALE_CONNS + 4096) * tick_period;
    tick   = 0;
    pushed = 0;
    noted  = 0;
    while ((noted < STALE_CONNS || rtx_seen < STALE_CONNS) && cycle < limit) begin
      while (cycle < start + longint'(tick) * tick_period)
        @(negedge clk);
      if (tick < STALE_CONNS)
        void'(do_append(tick, 4080, 1000, 0));
      if (tick >= STALE_RESTART_AT && pushed < STALE_CONNS) begin
        do_ack(pushed, 24'd0, 1'b1, 64, 0);
        pushed++;
      end
      while (noted < pushed && last_ack_of[noted] > tx_acc_time[noted]) begin
        restart_at[noted] = last_ack_of[noted];
        noted++;
      end
      tick++;
    end
    late_allow = 0;

    // Lateness of each expiry against its restart
    late_count = 0;
    missing    = 0;
    worst      = 0;
    worst_conn = -1;
    for (int c = 0; c < STALE_CONNS; c++) begin
      if (c >= noted || rtx_count[c] == 0) begin
        missing++;
        continue;
      end
      lateness = rtx_first[c] - restart_at[c] - longint'(16 * 64) * tick_period;
      if (worst_conn < 0 || lateness > worst) begin
        worst      = lateness;
        worst_conn = c;
      end
      if (lateness > lat_in + 8 * tick_period + lat_out)
        late_count++;
    end
    $display("stale restarts: %0d of %0d connections expired, %0d more than 8 ticks after their deadlines, the latest %0d ticks after its deadline (conn %0d)",
             STALE_CONNS - missing, STALE_CONNS, late_count, worst / tick_period, worst_conn);
    if (late_count > 0)
      fail($sformatf("stale restarts: %0d of %0d expiries more than 8 ticks after their deadlines, the latest %0d ticks (conn %0d), each expected within 8 ticks",
                     late_count, STALE_CONNS, worst / tick_period, worst_conn));
    if (missing > 0)
      fail($sformatf("stale restarts: %0d of %0d connections sent no retransmit request within %0d ticks of the first arm",
                     missing, STALE_CONNS, (limit - start) / tick_period));
    close_all();
    drain_check(1000);
    report_wheel("stale restarts");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: restarts inside the wheel-rate budget beside waiting inserts
  // ================================================================
  // Group S leaves 1,050 stale entries: its connections are armed with
  // the largest RTO and restarted later with an RTO of 2,048 ticks. Then,
  // on every second tick of 200 pairs, three connections of group R expire
  // in three banks and their re-inserts wait for the sequencer, one behind
  // the other and the scan. Around the same cycles an ACK moves the
  // deadline of a connection of group X from 2,000 to 2,800 ticks ahead to
  // 1,024 ticks ahead, in the bank of one of the three (the bank and the
  // ACK's cycle swept over the pairs). Arms and restarts that move a
  // deadline earlier come one a tick at most, and every two ticks take
  // four inserts, so the wheel-rate budget holds and every deadline must
  // expire within 8 ticks. Each request is followed by its refetch-done
  // and a close. The case follows the stale-restart case in the wheel run.
  localparam int BUDGET_PAIRS  = 200;   // pairs of ticks with three expiries and a restart
  localparam int BUDGET_STALE  = 1050;  // connections of group S
  localparam int BUDGET_BLOCKS = (BUDGET_PAIRS + 7) / 8;
  localparam int BUDGET_T0     = 2928;  // deadline tick of the first pair, a multiple of 16
  localparam int BUDGET_LIMIT  = 6000;  // ticks until a missing request fails
  localparam int BUDGET_CONNS  = 4 * BUDGET_PAIRS + BUDGET_STALE;

  // The time from which each connection's deadline counts: the
  // acceptance of its last TX or ACK before its first request
  function automatic void budget_note(ref int conns [$], ref longint from [CONNS]);
    foreach (conns[a]) begin
      int c;
      c = conns[a];
      if (rtx_count[c] == 0 && !ack_busy[c] && !tx_busy[c])
        from[c] = (last_ack_of[c] > tx_acc_time[c]) ? last_ack_of[c] : tx_acc_time[c];
    end
  endfunction

  // Deadline tick of the R connections of pair p
  function automatic int budget_tick(input int p);
    return BUDGET_T0 + 32 * (p / 8) + 2 * (p % 8);
  endfunction

  task automatic budget_restarts();
    int     r_conn [BUDGET_PAIRS][3];
    int     x_conn [BUDGET_PAIRS];
    int     s_conn [BUDGET_STALE];
    int     next_in_bank [4];
    bit     used [CONNS];
    int     all_conns [$];
    int     expect_ticks [CONNS];
    longint from [CONNS];
    int     group [CONNS];
    longint ev_time [$];
    int     ev_kind [$];
    int     ev_conn [$];
    int     ev_rto [$];
    int     s_index;
    int     arm_tick;
    longint start;
    longint limit;
    longint lateness;
    int     late_count [3];
    longint worst [3];
    int     worst_conn [3];
    int     missing;
    int     expired;
    string  group_name [3];

    // Empty wheel and stale count
    core_reset(12);
    wait_ready();
    configure(0, 7);
    lat_in  = 32;
    lat_out = 64;
    lateness_max     = 0;
    lateness_samples = 0;
    late_allow = 4096 * tick_period;

    // Connections: R and X by bank, S from the rest
    foreach (next_in_bank[b])
      next_in_bank[b] = b;
    foreach (used[c])
      used[c] = 1'b0;
    for (int p = 0; p < BUDGET_PAIRS; p++) begin
      for (int m = 0; m < 3; m++) begin
        int b;
        b = (p + m) % 4;
        r_conn[p][m] = next_in_bank[b];
        next_in_bank[b] += 4;
      end
      x_conn[p] = next_in_bank[(p + p % 3) % 4];
      next_in_bank[(p + p % 3) % 4] += 4;
    end
    for (int p = 0; p < BUDGET_PAIRS; p++) begin
      used[x_conn[p]]  = 1'b1;
      group[x_conn[p]] = 1;
      for (int m = 0; m < 3; m++) begin
        used[r_conn[p][m]]  = 1'b1;
        group[r_conn[p][m]] = 0;
      end
    end
    s_index = 0;
    for (int c = 0; c < CONNS && s_index < BUDGET_STALE; c++) begin
      if (!used[c]) begin
        s_conn[s_index] = c;
        s_index++;
        used[c]  = 1'b1;
        group[c] = 2;
      end
    end
    foreach (used[c]) begin
      if (used[c]) begin
        zero_sequence(c);
        close_on_rtx[c] = 1'b1;
        from[c]         = 0;
        all_conns.push_back(c);
      end
    end

    // Schedule, kind 0 an arm, 1 a restart, in ticks from the start plus
    // cycles. Block k of 48 ticks arms the R connections of pairs 8k to
    // 8k + 7 on its even ticks, member m of pair 8k + j on tick
    // 48k + 2j + 16m with an RTO that ends on tick T0 + 32k + 2j. S takes
    // the other ticks, then X, then the S restarts follow.
    s_index = 0;
    for (int t = 0; t < 48 * BUDGET_BLOCKS; t++) begin
      int k;
      int j;
      int m;
      int p;
      k = t / 48;
      j = ((t % 48) % 16) / 2;
      m = (t % 48) / 16;
      p = 8 * k + j;
      if ((t % 2) == 0 && p < BUDGET_PAIRS) begin
        ev_time.push_back(longint'(t) * tick_period);
        ev_kind.push_back(0);
        ev_conn.push_back(r_conn[p][m]);
        ev_rto.push_back(budget_tick(p) - t);
      end else begin
        ev_time.push_back(longint'(t) * tick_period);
        ev_kind.push_back(0);
        ev_conn.push_back(s_conn[s_index]);
        ev_rto.push_back(4080);
        s_index++;
      end
    end
    arm_tick = 48 * BUDGET_BLOCKS;
    while (s_index < BUDGET_STALE) begin
      ev_time.push_back(longint'(arm_tick) * tick_period);
      ev_kind.push_back(0);
      ev_conn.push_back(s_conn[s_index]);
      ev_rto.push_back(4080);
      s_index++;
      arm_tick++;
    end
    for (int p = 0; p < BUDGET_PAIRS; p++) begin
      ev_time.push_back(longint'(arm_tick) * tick_period);
      ev_kind.push_back(0);
      ev_conn.push_back(x_conn[p]);
      ev_rto.push_back(4080);
      arm_tick++;
    end
    for (int i = 0; i < BUDGET_STALE; i++) begin
      ev_time.push_back(longint'(arm_tick) * tick_period);
      ev_kind.push_back(1);
      ev_conn.push_back(s_conn[i]);
      ev_rto.push_back(128);
      arm_tick++;
    end
    if (arm_tick > BUDGET_T0 - 16)
      fail($sformatf("budget restarts: the arms and S restarts end on tick %0d, after the first pair's", arm_tick));
    // Run the schedule, then wait for every request. A restart's deadline
    // is taken from the cycle its ACK was accepted.
    start = cycle;
    limit = start + longint'(BUDGET_LIMIT) * tick_period;
    for (int i = 0; i < ev_time.size(); i++) begin
      while (cycle < start + ev_time[i])
        @(negedge clk);
      if (ev_kind[i] == 0) begin
        void'(do_append(ev_conn[i], ev_rto[i], 1000, 0));
        expect_ticks[ev_conn[i]] = ev_rto[i];
      end else begin
        do_ack(ev_conn[i], 24'd0, 1'b1, ev_rto[i], 0);
        expect_ticks[ev_conn[i]] = 16 * ev_rto[i];
      end
      budget_note(all_conns, from);
    end

    // The restarts of X. The first request of each pair comes at a fixed
    // phase of its tick, a few cycles off, so the ACK of pair p is pushed
    // 0 to 10 cycles before the first request of pair p - 1 plus the
    // ticks between the two pairs: the ACK then meets the re-inserts of R
    // while they wait for the sequencer.
    for (int p = 0; p < BUDGET_PAIRS; p++) begin
      longint target;
      longint seen;
      target = start + longint'(budget_tick(p)) * tick_period;
      if (p > 0) begin
        while (cycle < target - tick_period)
          @(negedge clk);
        seen = -1;
        for (int m = 0; m < 3; m++)
          if (rtx_first[r_conn[p - 1][m]] >= 0 && (seen < 0 || rtx_first[r_conn[p - 1][m]] < seen))
            seen = rtx_first[r_conn[p - 1][m]];
        if (seen >= 0)
          target = seen + longint'(budget_tick(p) - budget_tick(p - 1)) * tick_period - longint'((p / 3) % (tick_period - 5));
      end
      while (cycle < target)
        @(negedge clk);
      do_ack(x_conn[p], 24'd0, 1'b1, 64, 0);
      expect_ticks[x_conn[p]] = 16 * 64;
      budget_note(all_conns, from);
    end
    expired = 0;
    while (cycle < limit) begin
      expired = 0;
      foreach (all_conns[a])
        if (rtx_count[all_conns[a]] > 0)
          expired++;
      if (expired == all_conns.size())
        break;
      repeat (tick_period) @(negedge clk);
      budget_note(all_conns, from);
    end
    late_allow = 0;

    // Lateness of each expiry against its deadline
    group_name[0] = "R";
    group_name[1] = "X";
    group_name[2] = "S";
    foreach (late_count[g]) begin
      late_count[g] = 0;
      worst[g]      = 0;
      worst_conn[g] = -1;
    end
    missing = 0;
    foreach (all_conns[a]) begin
      int c;
      int g;
      c = all_conns[a];
      g = group[c];
      if (rtx_count[c] == 0) begin
        missing++;
        continue;
      end
      lateness = rtx_first[c] - from[c] - longint'(expect_ticks[c]) * tick_period;
      if (worst_conn[g] < 0 || lateness > worst[g]) begin
        worst[g]      = lateness;
        worst_conn[g] = c;
      end
      if (lateness > lat_in + 8 * tick_period + lat_out)
        late_count[g]++;
    end
    for (int g = 0; g < 3; g++) begin
      $display("budget restarts: group %s, %0d more than 8 ticks after their deadlines, the latest %0d ticks after its deadline (conn %0d)",
               group_name[g], late_count[g], worst[g] / tick_period, worst_conn[g]);
      if (late_count[g] > 0)
        fail($sformatf("budget restarts: %0d expiries of group %s more than 8 ticks after their deadlines, the latest %0d ticks (conn %0d), each expected within 8 ticks",
                       late_count[g], group_name[g], worst[g] / tick_period, worst_conn[g]));
    end
    if (missing > 0)
      fail($sformatf("budget restarts: %0d of %0d connections sent no retransmit request within %0d ticks of the start",
                     missing, BUDGET_CONNS, BUDGET_LIMIT));
    close_all();
    drain_check(1000);
    report_wheel("budget restarts");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: page chains, refetch-done and abort
  // ================================================================
  task automatic test_chains();
    int pair[12];
    int pages[12][3];
    logic [23:0] ends[12][3];
    int late_append[8];
    int first_page[8];
    int second_page[8];
    int ce1, ce2, cr1, cr2, cr3, cr4, cc, ct, ca;
    int p;
    int q;
    int r;
    int tail_bad;
    logic [23:0] e1;
    logic [23:0] e2;
    int held_page;
    int released_page;
    int cw;
    int walk_pages[6];

    power_up();
    configure(16, 7);
    lat_in  = 32;
    lat_out = 64;

    // Two ACKs of one connection inside the chain-result round trip
    for (int i = 0; i < 12; i++) begin
      pair[i] = (i % 4) + 4 * (40 + i);
      for (int k = 0; k < 3; k++) begin
        pages[i][k] = do_append(pair[i], 1024, 1000, 0);
        ends[i][k]  = snd_end[pair[i]];
      end
    end
    wait_inputs_idle();
    wait_cycles(SETTLE + 50);
    for (int i = 0; i < 12; i++) begin
      do_ack(pair[i], ends[i][0] + 24'd500, 1'b1, 0, 40);
      do_ack(pair[i], ends[i][2], 1'b1, 0, i);
    end
    wait_inputs_idle();

    // Append a few cycles behind an ACK that covers the tail. The TX waits
    // for the walk's slot, so the old page is retired in either order.
    for (int i = 0; i < 8; i++) begin
      late_append[i] = (i % 4) + 4 * (60 + i);
      first_page[i] = do_append(late_append[i], 1024, 800, 0);
    end
    wait_inputs_idle();
    wait_cycles(SETTLE + 50);
    for (int i = 0; i < 8; i++) begin
      do_ack(late_append[i], snd_end[late_append[i]], 1'b1, 0, 40);
      wait_inputs_idle();
      if (i > 0)
        wait_cycles(i - 1);
      second_page[i] = do_append(late_append[i], 1024, 600, 0);
      wait_inputs_idle();
    end
    wait_cycles(SETTLE + 50);
    for (int i = 0; i < 8; i++) begin
      if (page_owner[first_page[i]] >= 0)
        fail($sformatf("conn %0d: acknowledged page %0d not retired by the append behind it", late_append[i],
                       first_page[i]));
    end
    for (int i = 0; i < 8; i += 2)
      do_ack(late_append[i], snd_end[late_append[i]], 1'b1, 0, 0);
    for (int i = 1; i < 8; i += 2)
      close_on_rtx[late_append[i]] = 1'b1;
    wait_inputs_idle();

    // Continuing TX extends the tail page
    ce1 = 0 + 4 * 80;
    ce2 = 1 + 4 * 80;
    void'(do_append(ce1, 1024, 1000, 0));
    e1 = snd_end[ce1];
    do_extend(ce1, 500, 1'b0, 0, 0);
    void'(do_append(ce2, 1024, 1000, 0));
    void'(do_append(ce2, 0, 1000, 0));
    e2 = snd_end[ce2];
    do_extend(ce2, 500, 1'b0, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE + 50);
    do_ack(ce1, e1, 1'b1, 0, 0);
    do_ack(ce2, e2, 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    if (conn_pages[ce1].size() != 1 || conn_pages[ce2].size() != 1)
      fail("an ACK of a page's old end released the extended page, or the earlier page stayed");
    do_ack(ce1, snd_end[ce1], 1'b1, 0, 0);
    do_ack(ce2, snd_end[ce2], 1'b1, 0, 0);
    wait_inputs_idle();

    // Refetch-done against each page state
    cr1 = 2 + 4 * 81;
    cr2 = 3 + 4 * 81;
    cr3 = 0 + 4 * 82;
    p = do_append(cr1, 1024, 700, 0);
    held_page = do_append(cr2, 1024, 700, 0);
    void'(do_append(cr2, 0, 700, 0));
    q = do_append(cr3, 1024, 700, 0);
    wait_inputs_idle();
    rfd_schedule(p, cycle);
    rfd_hold[cr2] = 1'b1;

    // Refetch-done for a page already released
    released_page = pages[0][0];
    wait_cycles(SETTLE);
    if (page_owner[released_page] >= 0) begin
      fail("setup: page of the ACK pair test still in use");
    end else begin
      page_reserved[released_page] = 1'b1;
      foreach (free_pages[i]) begin
        if (free_pages[i] == released_page) begin
          free_pages.delete(i);
          break;
        end
      end
      rfd_schedule(released_page, cycle);
    end

    // Close flushes every page
    cc = 1 + 4 * 82;
    void'(do_append(cc, 1024, 700, 0));
    void'(do_append(cc, 0, 700, 0));
    void'(do_append(cc, 0, 700, 0));
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_close(cc, 0);

    // Tail mismatch on an append: counted, and the append still applies
    ct = 2 + 4 * 82;
    void'(do_append(ct, 1024, 700, 0));
    wait_inputs_idle();
    wait_cycles(SETTLE);
    r = alloc_page();
    tail_bad = (tail_page[ct] + 5) % PAGES;
    tx_push(tx_word(ct, r, snd_end[ct] + 24'd300, 0, 1'b1, 1'b0, tail_bad, 1'b0), 0);
    sv_append(ct, r, snd_end[ct] + 24'd300);
    errors_expected++;
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_close(ct, 0);
    wait_inputs_idle();

    // Expiries: cr1 after its early refetch-done, cr2 held back, cr3 in chain
    close_on_rtx[cr1] = 1'b1;
    wait_rtx(cr1, 1, 30000);
    wait_rtx(cr3, 1, 30000);
    wait_rtx(cr2, 1, 30000);
    wait_cycles(SETTLE);
    do_ack(cr2, page_end[held_page], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(2000);
    if (page_owner[held_page] != cr2)
      fail("held-back page left before its refetch-done");
    rfd_schedule(held_page, cycle);
    wait_cycles(SETTLE);
    if (page_owner[held_page] >= 0)
      fail("held-back page not released after its refetch-done");
    do_close(cr2, 0);
    wait_cycles(SETTLE);
    do_ack(cr3, snd_end[cr3], 1'b1, 0, 0);
    wait_inputs_idle();
    for (int i = 1; i < 8; i += 2)
      wait_rtx(late_append[i], 1, 30000);
    drain_check(1000);
    check_counters(1'b1);

    // Five releases of one walk held at the pins, then given in chain order
    cw = 1 + 4 * 84;
    foreach (walk_pages[k])
      walk_pages[k] = do_append(cw, 1024, 400, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    rel_hold = 1'b1;
    do_ack(cw, page_end[walk_pages[4]], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    if (rel_valid !== 1'b1 || rel_page !== 12'(walk_pages[0]))
      fail($sformatf("held release of page %0d not shown at the pins (valid %b, page %0d)", walk_pages[0],
                     rel_valid, rel_page));
    rel_hold = 1'b0;
    wait_cycles(SETTLE);
    for (int k = 0; k < 5; k++) begin
      if (page_owner[walk_pages[k]] >= 0)
        fail($sformatf("page %0d not released after the pins were freed", walk_pages[k]));
      else if (k > 0 && page_released_at[walk_pages[k]] <= page_released_at[walk_pages[k - 1]])
        fail($sformatf("pages %0d and %0d released out of chain order", walk_pages[k - 1], walk_pages[k]));
    end
    do_close(cw, 0);
    wait_inputs_idle();
    drain_check(500);

    // Abort with limit 0, flush, then reuse the connection
    configure(16, 0);
    ca = 3 + 4 * 83;
    void'(do_append(ca, 1024, 700, 0));
    void'(do_append(ca, 0, 700, 0));
    void'(do_append(ca, 0, 700, 0));
    wait_inputs_idle();
    wait_rtx(ca, 1, 30000);
    if (aborts_seen != 1)
      fail("retry limit 0: the first expiry did not abort");
    wait_cycles(2000);
    if (conn_pages[ca].size() != 0)
      fail("abort left pages in the chain");
    void'(do_append(ca, 1024, 700, 0));
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_ack(ca, snd_end[ca], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    void'(do_append(ca, 1024, 700, 0));
    wait_inputs_idle();
    wait_rtx(ca, 2, 30000);
    if (aborts_seen != 2)
      fail("reused connection did not abort at limit 0");
    drain_check(2000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: kept tails, acknowledged chains and connection reuse
  // ================================================================
  task automatic test_tails();
    int reuse;
    int again;
    int extend_acked;
    int append_acked;
    int retire_held;
    int walk_extend[3];
    int p1;
    int p2;
    int p3;
    int old_tail;
    int retired;
    int kept[3];

    power_up();
    configure(16, 7);
    lat_in  = 32;
    lat_out = 64;

    reuse        = 0 + 4 * 90;
    again        = 1 + 4 * 90;
    extend_acked = 2 + 4 * 90;
    append_acked = 3 + 4 * 90;
    retire_held  = 0 + 4 * 91;
    foreach (walk_extend[i])
      walk_extend[i] = (i + 1) + 4 * 91;

    // Connection reuse after a close
    p1 = do_append(reuse, 1024, 700, 0);
    p2 = do_append(reuse, 0, 700, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_close(reuse, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    if (page_owner[p1] >= 0 || page_owner[p2] >= 0)
      fail("close left a page in the chain");
    old_tail = tail_page[reuse];
    p3 = do_append(reuse, 1024, 700, 0);
    if (old_tail != p2)
      fail("setup: the reused connection's tail field does not name the flushed tail");
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_ack(reuse, snd_end[reuse], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    if (page_owner[p3] != reuse)
      fail("page appended after a close left its chain when acknowledged");

    // ACK on an acknowledged chain: no walk, no restart
    kept[0] = do_append(again, 1024, 700, 0);
    kept[1] = do_append(extend_acked, 1024, 700, 0);
    kept[2] = do_append(append_acked, 1024, 700, 0);
    p1 = do_append(retire_held, 1024, 700, 0);
    rfd_hold[retire_held] = 1'b1;
    foreach (walk_extend[i])
      void'(do_append(walk_extend[i], 1024, 700, 0));
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_ack(again, snd_end[again], 1'b1, 0, 0);
    do_ack(extend_acked, snd_end[extend_acked], 1'b1, 0, 0);
    do_ack(append_acked, snd_end[append_acked], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    do_ack(again, snd_end[again], 1'b1, 0, 0);
    do_ack(again, snd_end[again], 1'b0, 100, 0);
    wait_inputs_idle();

    // Extend of an acknowledged tail re-arms the timer
    do_extend(extend_acked, 400, 1'b0, 0, 0);
    close_on_rtx[extend_acked] = 1'b1;

    // Append to an acknowledged chain retires the old page
    p2 = do_append(append_acked, 1024, 500, 0);
    close_on_rtx[append_acked] = 1'b1;
    wait_inputs_idle();
    wait_cycles(SETTLE);
    if (page_owner[kept[2]] >= 0)
      fail("acknowledged page not retired by the append behind it");
    if (page_owner[kept[0]] != again || page_owner[kept[1]] != extend_acked)
      fail("an acknowledged tail left its chain without an append or a flush");

    // TX behind an ACK whose walk covers the tail
    foreach (walk_extend[i]) begin
      do_ack(walk_extend[i], snd_end[walk_extend[i]], 1'b1, 0, 0);
      do_extend(walk_extend[i], 300, 1'b0, 0, 2 * i);
      close_on_rtx[walk_extend[i]] = 1'b1;
      wait_inputs_idle();
      wait_cycles(SETTLE);
    end

    // Only the re-armed timers expire
    wait_rtx(retire_held, 1, 30000);
    wait_rtx(extend_acked, 1, 30000);
    wait_rtx(append_acked, 1, 30000);
    foreach (walk_extend[i])
      wait_rtx(walk_extend[i], 1, 30000);
    if (rtx_count[again] != 0 || rtx_count[reuse] != 0)
      fail("retransmit request for a connection whose every byte was acknowledged");

    // Retire of a page whose refetch is in flight
    wait_cycles(SETTLE);
    do_ack(retire_held, snd_end[retire_held], 1'b1, 0, 0);
    wait_inputs_idle();
    wait_cycles(SETTLE);
    retired = p1;
    p2 = do_append(retire_held, 1024, 500, 0);
    wait_inputs_idle();
    wait_cycles(2000);
    if (page_owner[retired] != retire_held)
      fail("retired page left before its refetch-done");
    rfd_schedule(retired, cycle);
    wait_cycles(SETTLE);
    if (page_owner[retired] >= 0)
      fail("retired page not released after its refetch-done");
    rfd_hold[retire_held] = 1'b0;

    // Close every connection, then every page must be gone
    do_close(again, 0);
    do_close(reuse, 0);
    do_close(retire_held, 0);
    wait_inputs_idle();
    drain_check(1000);
    for (int p = 0; p < PAGES; p++) begin
      if (page_owner[p] >= 0 && !page_refetch[p])
        fail($sformatf("page %0d of conn %0d still held after its connection closed", p, page_owner[p]));
    end
    report_wheel("tails");
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: retry limit 15 and a second expiry during a refetch
  // ================================================================
  task automatic test_retry();
    int ca;
    int cb;
    int cz;
    int pb;
    power_up();
    configure(16, 15);
    lat_in  = 16;
    lat_out = 48;
    ca = 0;
    cb = 1;
    void'(do_append(ca, 1024, 700, 0));
    pb = do_append(cb, 1024, 700, 0);
    rfd_hold[cb] = 1'b1;
    wait_inputs_idle();

    fork
      // Second expiry of cb falls while its first refetch is out
      begin
        wait_rtx(cb, 1, 30000);
        while (silent_expiries == 0 && cycle < rtx_first[cb] + 60000 * TICK_MIN / 16)
          @(negedge clk);
        if (silent_expiries == 0)
          fail("second expiry of cb never came due");
        rfd_schedule(pb, cycle + 10);
        rfd_hold[cb] = 1'b0;
        wait_rtx(cb, 2, 90000);
        do_close(cb, 0);
      end

      // Keep the RTO at its smallest between expiries of ca
      begin
        for (int n = 1; n <= 15; n++) begin
          wait_rtx(ca, n, 60000);
          wait_cycles(SETTLE);
          do_extend(ca, 10, 1'b0, 1024, 0);
        end
        wait_rtx(ca, 16, 60000);
      end
    join
    if (aborts_seen != 1)
      fail("retry limit 15: sixteenth expiry did not abort");

    // Limit lowered under the retry count: the next expiry aborts
    cz = 2;
    void'(do_append(cz, 1024, 700, 0));
    wait_inputs_idle();
    wait_rtx(cz, 1, 30000);
    wait_cycles(SETTLE);
    do_extend(cz, 10, 1'b0, 1024, 0);
    wait_rtx(cz, 2, 60000);
    configure(16, 1);
    wait_rtx(cz, 3, 60000);
    if (aborts_seen != 2)
      fail("retry count 2 over a limit of 1: the expiry did not abort");
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: resets
  // ================================================================
  task automatic test_resets();
    logic [31:0] value;
    bit slverr;
    bit done;
    int c_first;
    int c_cfg;
    longint accepted_first;
    bit early_ready;

    // Events wait on the pins through reset and initialization
    rst_n   = 1'b0;
    presetn = 1'b0;
    c_first = 9;
    void'(do_append(c_first, 1024, 700, 0));
    do_ack(10, ack_sent[10], 1'b1, 0, 0);
    rfd_schedule(77, 0);
    repeat (6) @(posedge clk);
    x_check = 1'b1;

    // Initialization waits for the configuration
    #(period_ns * 0.3);
    rst_n = 1'b1;
    init_phase = 1'b1;
    early_ready = 1'b0;
    repeat (3000) begin
      @(negedge clk);
      early_ready |= (tx_ready === 1'b1 || ack_ready === 1'b1 || rfd_ready === 1'b1);
    end
    if (early_ready)
      fail("an input ready rose while the APB reset held the configuration back");

    // APB access in the first cycle after the APB reset
    @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    repeat (apb_first_gap) @(posedge pclk);
    apb_write(REG_SCRATCH, 32'h0BAD_F00D);
    check_release_waits();
    apb_expect(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after the first access");
    wait_ready();
    @(negedge clk);
    if (last_tx_accept != first_ready_cycle || last_ack_accept != first_ready_cycle)
      fail($sformatf("events waiting at init end accepted at %0d and %0d, first ready edge %0d",
                     last_tx_accept, last_ack_accept, first_ready_cycle));
    read_after_init(REG_EVENTS, value);
    if (value != 2)
      fail($sformatf("EVENTS reads %0d just after initialization, expected 2", value));
    configure(16, 0);
    tol_extra = 0;
    do_close(c_first, 0);
    wait_inputs_idle();

    // Traffic, then a core reset alone while valid is high
    lat_in  = 600;
    lat_out = 600;
    tx_auto  = 1'b1;
    ack_auto = 1'b1;
    wait_cycles(3000);
    if (!(tx_valid && ack_valid))
      fail("setup: valids low before the core reset");
    core_reset(12);
    apb_expect_error(1'b0, REG_EVENTS, "first access after core reset release");
    apb_write(REG_SCRATCH, 32'h1357_9BDF);
    apb_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH during core initialization");
    tol_extra = 3 * 128;
    wait_ready();
    @(negedge clk);
    if (last_tx_accept != first_ready_cycle)
      fail("TX held on the pins was not accepted on the first ready edge after initialization");
    wait_cycles(2000);
    tx_auto  = 1'b0;
    ack_auto = 1'b0;
    wait_inputs_idle();
    close_all();
    tol_extra = 0;
    drain_check(1000);
    apb_expect(REG_TICK, 32'd16, "TICK after core reset");
    apb_expect(REG_RETRY_LIMIT, 32'd0, "RETRY_LIMIT after core reset");
    check_counters(1'b0);

    // Core reset with the APB side idle, which must send the configuration unasked
    core_reset(8);
    wait_ready();

    // Configuration sent again: limit 0 and 16-cycle ticks must hold in the core
    lat_in  = 16;
    lat_out = 48;
    c_cfg = 2 + 4 * 7;
    void'(do_append(c_cfg, 1024, 700, 0));
    wait_inputs_idle();
    wait_rtx(c_cfg, 1, 30000);
    if (aborts_seen != 1)
      fail("retry limit 0 was not sent to the core again after its reset");
    drain_check(500);

    // APB reset alone in mid-traffic, core keeps running
    lat_in  = 600;
    lat_out = 600;
    tx_auto  = 1'b1;
    ack_auto = 1'b1;
    wait_cycles(1500);
    @(posedge pclk);
    #0.9;
    presetn = 1'b0;
    tick_unknown = 1'b1;
    foreach (e_hi[c])
      if (t_state[c] != 0)
        e_hi[c] = NEVER;
    repeat (5) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    retry_limit = 7;
    repeat (apb_first_gap) @(posedge pclk);
    apb_write(REG_SCRATCH, 32'h2468_ACE0);
    check_release_waits();
    apb_expect(REG_SCRATCH, 32'h2468_ACE0, "SCRATCH written in the first cycle after APB reset");
    apb_expect(REG_CTRL, 32'h1, "CTRL after APB reset");
    apb_expect(REG_TICK, 32'h80, "TICK after APB reset");
    apb_expect(REG_RETRY_LIMIT, 32'h7, "RETRY_LIMIT after APB reset");
    wait_config();
    tick_period = 128;
    wait_cycles(2000);
    tick_unknown = 1'b0;
    tx_auto  = 1'b0;
    ack_auto = 1'b0;
    wait_inputs_idle();
    close_all();
    drain_check(1000);
    check_counters(1'b0);
  endtask

  // ----------------------------------------------------------------
  // Counter read met by a core reset
  // ----------------------------------------------------------------
  // EVENTS holds 3 when each read starts, and rst_n falls at a swept
  // time after the setup phase began. The read must complete with
  // pslverr or with 3, never with a count that the core did not hold.
  localparam int  READ_RESET_POINTS  = 110;
  localparam real READ_RESET_STEP_NS = 0.4;

  task automatic counter_read_at_reset();
    logic [31:0] value;
    bit slverr;
    bit done;
    real offset_ns;
    real first_wrong_ns;
    int refused;
    int counted;
    int wrong;

    refused = 0;
    counted = 0;
    wrong   = 0;
    first_wrong_ns = -1.0;
    for (int i = 0; i < READ_RESET_POINTS; i++) begin
      offset_ns = READ_RESET_STEP_NS * i;
      for (int k = 0; k < 3; k++)
        do_cancel(4 * k + 1, 0);
      wait_inputs_idle();
      wait_cycles(40);
      fork
        apb_access(1'b0, REG_EVENTS, '0, value, slverr, done);
        begin
          @(negedge pclk);
          #(offset_ns);
          core_reset_assert();
        end
      join
      if (!done) begin
        fail($sformatf("counter read with rst_n falling %0.1f ns into it did not complete", offset_ns));
      end else if (slverr) begin
        refused++;
      end else if (value == 32'd3) begin
        counted++;
      end else begin
        wrong++;
        if (first_wrong_ns < 0.0)
          first_wrong_ns = offset_ns;
        $display("counter read at core reset: rst_n fell %0.1f ns after the setup phase began, prdata %0d with pslverr low",
                 offset_ns, value);
      end
      repeat (4) @(posedge clk);
      #(period_ns * 0.21);
      rst_n = 1'b1;
      init_phase = 1'b1;
      init_config_early = 1'b1;
      wait_ready();
    end
    $display("counter read at core reset: %0d reset times %0.1f to %0.1f ns after the setup phase: %0d pslverr, %0d read 3, %0d other values%s",
             READ_RESET_POINTS, 0.0, READ_RESET_STEP_NS * (READ_RESET_POINTS - 1), refused, counted, wrong,
             (wrong > 0) ? $sformatf(" (first at %0.1f ns)", first_wrong_ns) : "");
    if (wrong > 0)
      fail($sformatf("%0d counter reads met by a core reset returned a count other than 3 without pslverr", wrong));
  endtask

  // ----------------------------------------------------------------
  // APB reset while a core reset holds the configuration back
  // ----------------------------------------------------------------
  // The configuration is programmed to the least tick and a retry limit
  // of 0, against the reset word's 128 cycles and 7. rst_n falls, presetn
  // falls 11 to 23 pclk cycles later while the APB side resends the word,
  // and rst_n rises 2 to 3 core cycles after that. Where initialization
  // ends with presetn still low, a probe timer shows the word in force:
  // an abort at the least tick for the programmed word, nothing within
  // 1,100 least ticks for the reset word. Once presetn rises the reset
  // word must be in force.
  localparam int CROSSED_RESET_POINTS = 13;
  localparam int CROSSED_PROBE        = 1 + 4 * 90;

  task automatic crossed_resets();
    real apb_delay_ns;
    real release_ns;
    longint released_at;
    longint armed_at;
    longint limit;
    int during;
    int programmed;
    int reset_word;

    during     = 0;
    programmed = 0;
    reset_word = 0;
    for (int j = 0; j < CROSSED_RESET_POINTS; j++) begin
      apb_delay_ns = 55.0 + 5.2 * j;
      release_ns   = period_ns * (2.0 + 0.25 * (j % 5));
      configure(0, 0);

      // rst_n, presetn, rst_n released
      @(posedge clk);
      #(period_ns * 0.37);
      core_reset_assert();
      #(apb_delay_ns);
      presetn = 1'b0;
      tick_unknown = 1'b1;
      #(release_ns);
      rst_n = 1'b1;
      init_phase = 1'b1;
      init_config_early = 1'b0;
      released_at = cycle;
      while (tx_ready !== 1'b1 && cycle < released_at + INIT_EDGES + 200)
        @(negedge clk);

      // Word in force under the APB reset
      if (tx_ready === 1'b1) begin
        during++;
        tick_period = TICK_MIN;
        retry_limit = 0;
        rtx_judged[CROSSED_PROBE] = 1'b1;
        void'(do_append(CROSSED_PROBE, 1024, 700, 0));
        wait_inputs_idle();
        armed_at = tx_acc_time[CROSSED_PROBE];
        limit = armed_at + longint'(1100) * TICK_MIN;
        while (rtx_count[CROSSED_PROBE] == 0 && cycle < limit)
          @(negedge clk);
        if (rtx_count[CROSSED_PROBE] == 0) begin
          reset_word++;
        end else if (rtx_first_word[CROSSED_PROBE][27] &&
                     (rtx_first[CROSSED_PROBE] - armed_at + 512) / 1024 == TICK_MIN) begin
          programmed++;
        end else begin
          fail($sformatf("APB reset %0.1f ns after rst_n: the core runs under neither word, request %s %0d cycles after the arm",
                         apb_delay_ns, rtx_text(CROSSED_PROBE), rtx_first[CROSSED_PROBE] - armed_at));
        end
      end

      // Reset word once presetn rises
      @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      tick_period = 128;
      retry_limit = 7;
      wait_ready();
      apb_expect(REG_CTRL, 32'h1, "CTRL after the crossed resets");
      apb_expect(REG_TICK, 32'h80, "TICK after the crossed resets");
      apb_expect(REG_RETRY_LIMIT, 32'h7, "RETRY_LIMIT after the crossed resets");
      wait_config();
      tick_unknown = 1'b0;
    end
    $display("crossed resets: %0d points, initialization ended under the APB reset at %0d: %0d under the programmed word, %0d under the reset word",
             CROSSED_RESET_POINTS, during, programmed, reset_word);
    core_reset(12);
    wait_ready();
  endtask

  // ================================================================
  // Test: registers, enable and engine rate
  // ================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns[6];
    logic [11:0] bad_addresses[10];
    longint start_events;
    longint start_cycle;
    real rate;
    int c;
    int p;
    bit ro_error;
    bit ro_done;
    longint held_deadline;

    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    x_check = 1'b1;
    #(period_ns * 0.3);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    init_phase = 1'b1;
    init_config_early = 1'b1;
    repeat (apb_first_gap) @(posedge pclk);

    // Core state answers with an error until initialization ends
    apb_expect_error(1'b0, REG_RELEASES, "during initialization");
    apb_read(REG_STATUS, value);
    if (value[0] && tx_ready !== 1'b1)
      fail("STATUS reports core ready during initialization");
    wait_ready();
    wait_config();

    // Reset values
    apb_expect(REG_CTRL,        32'h1,  "CTRL reset value");
    apb_expect(REG_TICK,        32'h80, "TICK reset value");
    apb_expect(REG_RETRY_LIMIT, 32'h7,  "RETRY_LIMIT reset value");
    apb_expect(REG_STATUS,      32'h1,  "STATUS after initialization");
    apb_expect(REG_EVENTS,      32'h0,  "EVENTS reset value");
    apb_expect(REG_EXPIRIES,    32'h0,  "EXPIRIES reset value");
    apb_expect(REG_STALE,       32'h0,  "STALE reset value");
    apb_expect(REG_SPILLS,      32'h0,  "SPILLS reset value");
    apb_expect(REG_ERRORS,      32'h0,  "ERRORS reset value");
    apb_expect(REG_RELEASES,    32'h0,  "RELEASES reset value");
    apb_expect(REG_SCRATCH,     32'h0,  "SCRATCH reset value");

    // Scratch patterns
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, 32'h1234_5678};
    foreach (patterns[i]) begin
      apb_write(REG_SCRATCH, patterns[i]);
      apb_expect(REG_SCRATCH, patterns[i], "SCRATCH pattern");
    end
    for (int b = 0; b < 32; b += 5) begin
      apb_write(REG_SCRATCH, 32'h1 << b);
      apb_expect(REG_SCRATCH, 32'h1 << b, "SCRATCH walking one");
    end

    // Field widths
    apb_write(REG_TICK, 32'hFFFF_FFFF);
    apb_expect(REG_TICK, 32'h0000_FFFF, "TICK field");
    apb_write(REG_RETRY_LIMIT, 32'hFFFF_FFF5);
    apb_expect(REG_RETRY_LIMIT, 32'h5, "RETRY_LIMIT field");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, "CTRL field");
    apb_write(REG_TICK, 32'h80);
    apb_write(REG_RETRY_LIMIT, 32'h7);
    wait_config();

    // Read-only registers keep their values
    apb_access(1'b1, REG_EVENTS, 32'h55, value, ro_error, ro_done);
    apb_expect(REG_EVENTS, 32'h0, "EVENTS after a write");
    apb_access(1'b1, REG_STATUS, 32'h2, value, ro_error, ro_done);
    apb_expect(REG_STATUS, 32'h1, "STATUS after a write");

    // Unmapped and misaligned addresses
    bad_addresses = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h006, 12'h029};
    apb_write(REG_SCRATCH, 32'hCAFE_0001);
    foreach (bad_addresses[i]) begin
      apb_expect_error(1'b0, bad_addresses[i], "unmapped or misaligned");
      apb_expect_error(1'b1, bad_addresses[i], "unmapped or misaligned");
    end
    apb_expect(REG_SCRATCH, 32'hCAFE_0001, "SCRATCH after writes to bad addresses");
    apb_expect(REG_CTRL, 32'h1, "CTRL after writes to bad addresses");

    // Tick period below the shortest acts as the shortest
    apb_write(REG_TICK, 32'd5);
    apb_expect(REG_TICK, 32'd5, "TICK below 16");
    wait_config();
    tick_period = TICK_MIN;
    lat_in  = 16;
    lat_out = 48;
    wait_cycles(512);

    // One engine takes one event every two cycles
    start_events = events_accepted;
    for (int i = 0; i < 600; i++)
      do_cancel(4 * (i % 512), 0);
    wait_cycles(100);
    start_cycle  = cycle;
    start_events = events_accepted;
    wait_cycles(400);
    rate = real'(events_accepted - start_events) / real'(cycle - start_cycle);
    $display("one bank: %0.3f events per cycle", rate);
    if (rate > 0.505 || rate < 0.45)
      fail($sformatf("one engine accepted %0.3f events per cycle, expected one per two cycles", rate));
    wait_inputs_idle();
    for (int i = 0; i < 800; i++)
      do_cancel(i, 0);
    wait_cycles(100);
    start_cycle  = cycle;
    start_events = events_accepted;
    wait_cycles(400);
    rate = real'(events_accepted - start_events) / real'(cycle - start_cycle);
    $display("four banks, TX only: %0.3f events per cycle", rate);
    if (rate < 0.95)
      fail($sformatf("four engines accepted %0.3f TX per cycle", rate));
    wait_inputs_idle();

    // Lone ACKs, one for each bank and record half
    wait_cycles(200);
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        c = 8 * (96 + 2 * bank + half) + 4 * half + bank;
        do_ack(c, ack_sent[c], 1'b0, 40 + 2 * bank + half, 0);
        wait_inputs_idle();
        $display("lone ACK: bank %0d half %0d conn %0d offered on edge %0d, accepted on edge %0d", bank, half, c,
                 ack_offer_cycle + 1, last_ack_accept);
        if (last_ack_accept != ack_offer_cycle + 1)
          fail($sformatf("lone ACK to conn %0d waited %0d cycles on an idle block", c,
                         last_ack_accept - ack_offer_cycle - 1));
        wait_cycles(64);
      end
    end

    // Counter reads against exact counts over a range of values
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 1 + 45 * k * k; i++)
        do_cancel((7 * i + k) % CONNS, 0);
      for (int i = 0; i < k; i++)
        rfd_schedule(3000 + 16 * k + i, cycle);
      wait_inputs_idle();
      wait_cycles(200);
      apb_expect(REG_EVENTS, 32'(events_accepted), "EVENTS after a batch");
      apb_expect(REG_ERRORS, 32'(errors_expected), "ERRORS after a batch");
      apb_expect(REG_EXPIRIES, 32'(rtx_seen), "EXPIRIES after a batch");
      apb_expect(REG_EVENTS, 32'(events_accepted), "EVENTS read again");
    end

    // Disabled block takes no event, and its scanner stops
    c = 5;
    p = do_append(c, 1024, 700, 0);
    wait_inputs_idle();
    close_on_rtx[c] = 1'b1;
    while (cycle < e_nom[c] - 40 * tick_period)
      @(negedge clk);
    e_hi[c] += 200 * tick_period;
    held_deadline = e_nom[c];
    apb_write(REG_CTRL, 32'h0);
    wait_config();
    wait_cycles(20);
    void'(do_append(6, 1024, 700, 0));
    wait_cycles(80 * tick_period);
    if (tx_q_taken != tx_q_pushed - 1)
      fail("a TX was accepted while CTRL.enable is 0");
    if (rtx_count[c] != 0)
      fail("an expiry fired while the scanner is stopped");
    apb_write(REG_CTRL, 32'h1);
    wait_config();
    wait_inputs_idle();
    close_on_rtx[6] = 1'b1;
    wait_rtx(c, 1, 4000);
    if (rtx_first[c] >= 0) begin
      $display("expiry held by the stopped scanner came %0d ticks after its deadline",
               (rtx_first[c] - held_deadline) / tick_period);
      if (rtx_first[c] - held_deadline > 200 * tick_period)
        fail("held expiry came far too late");
    end
    wait_rtx(6, 1, 40000);

    // Error counter: refetch-done without a refetch
    rfd_schedule(4000, cycle);
    wait_cycles(200);
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Test: tick period against TICK
  // ================================================================
  // One timer at the shortest RTO, 1,024 ticks, is armed for each TICK
  // value. Its retransmit request comes 1,023 to 1,024 ticks after the
  // grant plus a latency of tens of cycles, so the nearest whole number
  // of cycles per tick is the period. +other_revision expects the other
  // revision's periods, and the run must then fail.
  localparam int TICK_RTO_TICKS = 1024;

  function automatic int tick_expected(input int value, input bit metal);
    int shortest;
    shortest = metal ? 32 : 16;
    return (value < shortest) ? shortest : value;
  endfunction

  task automatic test_tick();
    int values[5];
    bit metal;
    int c;
    longint elapsed;
    int measured;
    int expected;
    string revision;

    power_up();
    lat_in  = 16;
    lat_out = 48;
    metal = METAL_REVISION ^ $test$plusargs("other_revision");
    revision = metal ? "metal" : "base and ECO";
    values = '{16, 24, 31, 32, 33};
    foreach (values[i]) begin
      configure(values[i], 7);
      tick_period = tick_expected(values[i], metal);
      c = 1 + 4 * (10 + i);
      void'(do_append(c, TICK_RTO_TICKS, 500, 0));
      close_on_rtx[c] = 1'b1;
      wait_inputs_idle();
      wait_rtx(c, 1, longint'(TICK_RTO_TICKS + 8) * 33);
      elapsed  = rtx_first[c] - tx_acc_time[c];
      measured = int'((elapsed + TICK_RTO_TICKS / 2) / TICK_RTO_TICKS);
      expected = tick_expected(values[i], metal);
      $display("tick: TICK %0d: rtx %0d cycles after the arm, %0d cycles a tick (%s revision expects %0d)",
               values[i], elapsed, measured, revision, expected);
      if (rtx_first[c] < 0 || measured != expected)
        fail($sformatf("TICK %0d gives %0d-cycle ticks, the %s revision gives %0d", values[i], measured,
                       revision, expected));
      wait_cycles(300);
      wait_inputs_idle();
    end
    drain_check(1000);
    check_counters(1'b1);
  endtask

  // ================================================================
  // Main
  // ================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("apb_first_gap=%d", apb_first_gap));

    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    model_reset();
    case (test_name)
      "workload":  watchdog_cycles = 210000;
      "stress":    watchdog_cycles = 80000;
      "idle":      watchdog_cycles = 110000;
      "timers":    watchdog_cycles = 160000;
      "ordering":  watchdog_cycles = 200000;
      "wheel":     watchdog_cycles = 600000;
      "chains":    watchdog_cycles = 160000;
      "tails":     watchdog_cycles = 120000;
      "retry":     watchdog_cycles = 800000;
      "resets":    watchdog_cycles = 700000;
      "registers": watchdog_cycles = 120000;
      "tick":      watchdog_cycles = 180000;
      default:     watchdog_cycles = 1000;
    endcase
    watchdog_cycles = watchdog_cycles * TICK_MIN / 16;
    $display("quirpon_rts_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // Resets fall after time zero so that asynchronous clears see an edge
    #0.2;
    case (test_name)
      "workload":  test_workload(1'b0);
      "stress":    test_workload(1'b1);
      "idle":      test_idle();
      "timers":    test_timers();
      "ordering":  begin
        test_ordering();
        test_tx_ahead();
        test_ack_ahead();
      end
      "wheel":     begin
        test_wheel();
        wheel_pattern();
        crowded_deadlines();
        stale_restarts();
        budget_restarts();
      end
      "chains":    test_chains();
      "tails":     test_tails();
      "retry":     test_retry();
      "resets":    begin
        test_resets();
        counter_read_at_reset();
        crossed_resets();
      end
      "registers": test_registers();
      "tick":      test_tick();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog and error limit
  initial begin
    wait (cycle > 10);
    wait (cycle > watchdog_cycles || error_count >= MAX_ERRORS);
    if (!run_done) begin
      if (error_count < MAX_ERRORS)
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      else
        $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  task automatic finish_run();
    run_done = 1'b1;
    $display("cycles %0d, events %0d, releases %0d, rtx %0d (aborts %0d), silent expiries %0d",
             cycle, events_accepted, releases_seen, rtx_seen, aborts_seen, silent_expiries);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", error_count);
    end
    $finish;
  endtask

endmodule
