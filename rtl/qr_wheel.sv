// ------------------------------------------------------------------
// qr_wheel.sv  Timing wheel with insert and scan sequencer
// ------------------------------------------------------------------
module qr_wheel
  import qr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              init_active,
  input  logic [10:0]       init_addr,
  input  logic [TICK_W-1:0] now,
  input  logic              enable,

  // Inserts from the engines
  input  logic [3:0]        insert_valid,
  input  insert_t [3:0]     insert,
  output logic [3:0]        insert_ready,

  // Expiry checks to the bank arbiters
  output logic [3:0]        check_valid,
  output check_t [3:0]      check,
  input  logic [3:0]        check_ready,
  output logic [3:0]        check_pending,

  output logic              count_spill,
  output logic              busy
);

  typedef enum logic [2:0] {
    SEQ_IDLE  = 3'd0,
    SEQ_READ  = 3'd1,
    SEQ_LATCH = 3'd2,
    SEQ_EVAL  = 3'd3,
    SEQ_PICK  = 3'd4
  } sequence_state_t;

  // Insert search windows: buckets T to T+3, then T+4 with T-1 to T-3,
  // then the aligned groups of one zone, downward or upward
  typedef enum logic [1:0] {
    WINDOW_FIRST   = 2'd0,
    WINDOW_SECOND  = 2'd1,
    WINDOW_EARLIER = 2'd2,
    WINDOW_LATER   = 2'd3
  } window_t;

  // Zones that the next pick may still take
  typedef enum logic [1:0] {
    PICK_TARGET  = 2'd0,
    PICK_EARLIER = 2'd1,
    PICK_LATER   = 2'd2,
    PICK_NONE    = 2'd3
  } pick_phase_t;

  sequence_state_t   state;
  logic              scan_operation;
  window_t           window;
  logic [TICK_W-1:0] window_base;
  logic              zone_first_read;
  pick_phase_t       pick_phase;
  pick_phase_t       pick_fallback;
  logic [TICK_W-1:0] target;
  logic [TICK_W-1:0] scan;

  logic              hold_valid;
  insert_t           hold;
  logic [1:0]        round_robin;
  logic              hold_blocked;
  logic [TICK_W-1:0] blocked_scan;

  logic [63:0]       read_word [4];
  logic [3:0]        due_valid;
  check_t            due [4];

  // Macro ports
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [7:0]        macro_address [4];
  logic [63:0]       macro_write_data [4];
  logic [63:0]       macro_read_data [4];

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    qr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable[bank]),
      .write      (macro_write[bank]),
      .address    (macro_address[bank]),
      .write_data (macro_write_data[bank]),
      .read_data  (macro_read_data[bank])
    );
  end

  // ----------------------------------------------------------------
  // Insert intake
  // ----------------------------------------------------------------

  logic [3:0] grant;

  always_comb begin
    grant = '0;
    for (int step = 0; step < 4; step++) begin
      if (grant == '0 && insert_valid[2'(round_robin + 2'(step))]) begin
        grant[2'(round_robin + 2'(step))] = 1'b1;
      end
    end
  end

  assign insert_ready = (!hold_valid && !init_active) ? grant : 4'b0000;

  // ----------------------------------------------------------------
  // Free entries by zone
  // ----------------------------------------------------------------

  // A zone is 16 consecutive buckets (bucket[9:4]). The zone of scan is
  // split in two: its near part lies after scan and its far part, up to
  // and including scan, holds the last ticks of the wheel's turn.
  logic [6:0]  zone_free [ZONES];
  logic [6:0]  near_free;
  logic [6:0]  far_free;

  logic        update_valid;
  logic [5:0]  update_zone;
  logic [2:0]  update_added;
  logic        update_placed;
  logic        update_near;
  logic        update_far;
  logic        update_scan;
  logic        update_zone_start;
  logic [2:0]  update_scan_free;

  logic [6:0]  update_old;
  logic [6:0]  update_new;

  assign update_old = zone_free[update_zone];
  assign update_new = update_old + 7'(update_added) - 7'(update_placed);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int zone = 0; zone < ZONES; zone++) begin
        zone_free[zone] <= 7'(ZONE_ENTRIES);
      end
    end else if (update_valid) begin
      zone_free[update_zone] <= update_new;
    end
  end

  // After reset scan is 0, so bucket 0 is the far part of zone 0
  always_ff @(posedge clk) begin
    if (rst) begin
      near_free <= 7'(ZONE_ENTRIES - 4);
      far_free  <= 7'd4;
    end else if (update_valid && update_scan) begin
      if (update_zone_start) begin
        near_free <= update_new - 7'(update_scan_free);
        far_free  <= 7'(update_scan_free);
      end else begin
        near_free <= near_free + 7'(update_added) - 7'(update_scan_free);
        far_free  <= far_free + 7'(update_scan_free);
      end
    end else if (update_valid) begin
      if (update_near) near_free <= near_free - 7'd1;
      if (update_far)  far_free  <= far_free - 7'd1;
    end
  end

  logic [63:0] zone_open;

  always_comb begin
    for (int zone = 0; zone < ZONES; zone++) begin
      zone_open[zone] = (zone_free[zone] != '0);
    end
  end

  // ----------------------------------------------------------------
  // Search limits of the held insert
  // ----------------------------------------------------------------

  // Registered in the first read of an insert, from target, scan and the
  // counts, none of which change until the insert is placed
  logic [TICK_W-1:0] target_distance;
  logic [TICK_W-1:0] below_target;
  logic [TICK_W-1:0] above_target;
  logic [TICK_W-1:0] highest_tick;
  logic [TICK_W-1:0] scan_next;
  logic [TICK_W-1:0] wrap_lowest;
  logic              wrapped;

  assign target_distance = target - scan - TICK_W'(1);
  assign below_target    = target - TICK_W'(4);
  assign above_target    = target + TICK_W'(5);
  assign highest_tick    = scan + TICK_W'(1024);
  assign scan_next       = scan + TICK_W'(1);
  assign wrap_lowest     = target - TICK_W'(1023);
  assign wrapped         = (target_distance[TICK_W-1:10] != '0);

  // Zone of T and its neighbours
  // The neighbours are read from rotated copies of the vector, because the
  // simulator left them unknown when they were indexed by zone + 1 and
  // zone - 1 in a loop, and a held insert then found no free entry.
  logic [63:0] next_zone_open;
  logic [63:0] previous_zone_open;
  logic [2:0]  target_trio;
  logic        previous_open;
  logic        target_open;
  logic        next_open;

  assign next_zone_open     = {zone_open[0], zone_open[63:1]};
  assign previous_zone_open = {zone_open[62:0], zone_open[63]};
  assign target_trio        = {next_zone_open[target[9:4]], zone_open[target[9:4]], previous_zone_open[target[9:4]]};
  assign {next_open, target_open, previous_open} = target_trio;

  // The first two windows are skipped when the zones that hold them have
  // no free entry
  logic first_full;
  logic second_full;

  assign first_full  = !target_open && ((target[3:0] <= 4'd12) || !next_open);
  assign second_full = first_full && ((target[3:0] >= 4'd3) || !previous_open)
                                  && ((target[3:0] <= 4'd11) || !next_open);

  // Start zones of T-4 and T+5, in the zone of scan by the part that holds them
  logic earlier_plain;
  logic later_plain;
  logic earlier_first_open;
  logic later_first_open;

  assign earlier_plain = (target[3:0] >= 4'd4) ? target_open : previous_open;
  assign later_plain   = (target[3:0] <= 4'd10) ? target_open : next_open;

  always_comb begin
    earlier_first_open = earlier_plain;
    if (!wrapped && scan[3:0] != 4'hF && below_target[9:4] == scan[9:4]) begin
      earlier_first_open = (below_target[3:0] <= scan[3:0]) ? (far_free != '0) : (near_free != '0);
    end
    later_first_open = later_plain;
    if (!wrapped && scan[3:0] != 4'hF && above_target[9:4] == scan[9:4]) begin
      later_first_open = (above_target[3:0] <= scan[3:0]) ? (far_free != '0) : (near_free != '0);
    end
  end

  logic              earlier_exists;
  logic              later_exists;
  logic              scan_split;
  logic              earlier_start_open;
  logic              later_start_open;
  logic [TICK_W-1:0] earlier_base;
  logic [TICK_W-1:0] later_base;
  logic [6:0]        earlier_zones;
  logic [6:0]        later_zones;

  always_ff @(posedge clk) begin
    if (state == SEQ_READ && !scan_operation && window == WINDOW_FIRST) begin
      earlier_exists     <= (target_distance >= TICK_W'(4));
      later_exists       <= (target_distance <= TICK_W'(1018));
      scan_split         <= (scan[3:0] != 4'hF) && !wrapped;
      earlier_start_open <= earlier_first_open;
      later_start_open   <= later_first_open;
      earlier_base       <= {below_target[TICK_W-1:2], 2'b00};
      later_base         <= {above_target[TICK_W-1:2], 2'b00};
      earlier_zones      <= wrapped ? 7'(below_target[TICK_W-1:4] - wrap_lowest[TICK_W-1:4])
                                    : 7'(below_target[TICK_W-1:4] - scan_next[TICK_W-1:4]);
      later_zones        <= 7'(highest_tick[TICK_W-1:4] - above_target[TICK_W-1:4]);
    end
  end

  // ----------------------------------------------------------------
  // Zone pick
  // ----------------------------------------------------------------

  // Earlier zones are taken nearest first from the zone of T-4 down to
  // the zone of the lowest tick, later zones from the zone of T+5 up to
  // the zone of scan+1024. The zone of T-4 or T+5 is read from the group
  // of that tick on, every other zone whole. In the zone of scan only the
  // part that the search reaches there counts. One search unit serves
  // both directions, the earlier one on the reversed vector.
  logic        pick_later;
  logic [63:0] search_open;
  logic [63:0] search_vector;
  logic [5:0]  search_start;
  logic [6:0]  search_found;
  logic        search_pick;
  logic [5:0]  search_zone;

  assign pick_later = (pick_phase == PICK_LATER);

  always_comb begin
    search_open = zone_open;
    if (scan_split) begin
      search_open[scan[9:4]] = pick_later ? (far_free != '0) : (near_free != '0);
    end
    for (int zone = 0; zone < ZONES; zone++) begin
      search_vector[zone] = pick_later ? search_open[zone] : search_open[ZONES - 1 - zone];
    end
    search_start = pick_later ? later_base[9:4] + 6'd1 : ~(earlier_base[9:4] - 6'd1);
  end

  // The zone goes to window_base without the range compare, which only
  // steers the state
  logic [5:0] search_distance;

  assign search_found    = nearest_open(search_vector, search_start);
  assign search_zone     = pick_later ? search_found[5:0] : ~search_found[5:0];
  assign search_distance = search_found[5:0] - search_start;
  assign search_pick     = (pick_later ? later_exists : earlier_exists) && search_found[6]
                        && (7'(search_distance) < (pick_later ? later_zones : earlier_zones));

  logic       earlier_first;
  logic       later_first;
  logic [9:0] pick_bucket;

  assign earlier_first = (pick_phase == PICK_TARGET) && earlier_exists && earlier_start_open;
  assign later_first   = pick_later && later_exists && later_start_open;

  always_comb begin
    if (earlier_first) begin
      pick_bucket = {earlier_base[9:2], 2'b00};
    end else if (later_first) begin
      pick_bucket = {later_base[9:2], 2'b00};
    end else begin
      pick_bucket = {search_zone, pick_later ? 4'b0000 : 4'b1100};
    end
  end

  // ----------------------------------------------------------------
  // Candidate buckets of the current window
  // ----------------------------------------------------------------

  logic              window_down;
  logic [TICK_W-1:0] candidate_tick [4];
  logic [1:0]        candidate_offset [4];
  logic              candidate_allowed [4];
  logic [1:0]        candidate_rounds [4];
  logic [1:0]        rank_bank [4];

  assign window_down = (window == WINDOW_SECOND) || (window == WINDOW_EARLIER);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [TICK_W-1:0] distance;
      candidate_offset[bank] = 2'(bank) - window_base[1:0];
      candidate_tick[bank]   = window_base + TICK_W'(candidate_offset[bank]);
      if (window == WINDOW_SECOND && candidate_offset[bank] == 2'd3) begin
        candidate_tick[bank] = candidate_tick[bank] + TICK_W'(4);
      end
      distance = candidate_tick[bank] - scan - TICK_W'(1);

      // Earlier candidates only after scan, later ones up to scan+1024
      case (window)
        WINDOW_FIRST:   candidate_allowed[bank] = 1'b1;
        WINDOW_LATER:   candidate_allowed[bank] = (distance[TICK_W-1:10] == '0);
        WINDOW_SECOND:  candidate_allowed[bank] = (candidate_offset[bank] == 2'd3) || tick_before(scan, candidate_tick[bank]);
        default:        candidate_allowed[bank] = tick_before(scan, candidate_tick[bank]);
      endcase

      candidate_rounds[bank] = (distance[TICK_W-1:10] >= 3'd3) ? 2'd3 : distance[11:10];
    end

    // Search order: ascending forward, descending backward
    for (int rank = 0; rank < 4; rank++) begin
      if (window_down) begin
        rank_bank[rank] = window_base[1:0] + 2'(3 - rank);
      end else begin
        rank_bank[rank] = window_base[1:0] + 2'(rank);
      end
    end
  end

  // ----------------------------------------------------------------
  // Insert placement
  // ----------------------------------------------------------------

  logic [3:0]  bank_free;
  logic [1:0]  free_slot [4];
  logic        place_found;
  logic [1:0]  place_bank;
  logic [1:0]  place_rank;
  logic [63:0] place_word;
  logic [TICK_W-1:0] place_tick;
  logic        zone_more;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_free[bank] = 1'b0;
      free_slot[bank] = '0;
      for (int slot = 3; slot >= 0; slot--) begin
        if (read_word[bank][16*slot+11 +: GEN_W] == '0) begin
          bank_free[bank] = 1'b1;
          free_slot[bank] = 2'(slot);
        end
      end
    end

    place_found = 1'b0;
    place_bank  = '0;
    place_rank  = '0;
    for (int rank = 3; rank >= 0; rank--) begin
      if (bank_free[rank_bank[rank]] && candidate_allowed[rank_bank[rank]]) begin
        place_found = 1'b1;
        place_bank  = rank_bank[rank];
        place_rank  = 2'(rank);
      end
    end
    place_tick = candidate_tick[place_bank];

    // The free slot is written through a constant-index loop, because one
    // reading of the RTL took the variable part-select on the left wrongly.
    place_word = read_word[place_bank];
    for (int slot = 0; slot < 4; slot++) begin
      if (free_slot[place_bank] == 2'(slot)) begin
        place_word[16*slot +: 16] = {candidate_rounds[place_bank], hold.gen, hold.conn};
      end
    end

    // A zone is read group by group to its end in the search direction
    zone_more = (window == WINDOW_EARLIER) ? (window_base[3:2] != 2'd0) : (window_base[3:2] != 2'd3);
  end

  // ----------------------------------------------------------------
  // Scan of one bucket
  // ----------------------------------------------------------------

  logic [63:0] scan_word;
  logic [3:0]  scan_due;
  logic [3:0]  scan_empty;
  check_t      scan_check [4];
  logic        scan_write;

  always_comb begin
    scan_word  = read_word[window_base[1:0]];
    scan_write = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      wheel_entry_t entry;
      entry            = wheel_entry_t'(scan_word[16*slot +: 16]);
      scan_check[slot] = '{conn: entry.conn, gen: entry.gen};
      scan_due[slot]   = 1'b0;
      scan_empty[slot] = (entry.gen == '0);
      if (entry.gen != '0) begin
        scan_write = 1'b1;
        if (entry.rounds == 2'd0) begin
          scan_due[slot]            = 1'b1;
          scan_empty[slot]          = 1'b1;
          scan_word[16*slot +: 16] = '0;
        end else begin
          scan_word[16*slot + 14 +: 2] = entry.rounds - 2'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  logic              scan_go;
  logic              insert_go;
  logic              output_empty;
  logic [TICK_W-1:0] insert_target;

  logic [2:0]        scan_streak;
  logic              scan_first;

  assign output_empty  = (due_valid == '0) && (check_valid == '0);
  assign scan_go       = enable && !init_active && (scan != now) && output_empty;
  assign insert_go     = hold_valid && !(hold_blocked && blocked_scan == scan);

  // A scanner that catches up runs one scan after another. After four in
  // a row a held insert goes first, so that the engines' insert queues
  // keep draining and the arbiters keep granting while it catches up.
  assign scan_first    = scan_go && !(insert_go && scan_streak == 3'd4);
  assign insert_target = tick_before(scan, hold.deadline) ? hold.deadline : scan + TICK_W'(1);

  // Tick of the first group of a picked zone, from its bucket bits
  logic [TICK_W-1:0] zone_tick;

  always_comb begin
    if (window == WINDOW_EARLIER) begin
      zone_tick = earlier_base - TICK_W'(10'(earlier_base[9:0] - window_base[9:0]));
    end else begin
      zone_tick = later_base + TICK_W'(10'(window_base[9:0] - later_base[9:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= SEQ_IDLE;
      scan_operation  <= 1'b0;
      window          <= WINDOW_FIRST;
      window_base     <= '0;
      zone_first_read <= 1'b0;
      pick_phase      <= PICK_TARGET;
      pick_fallback   <= PICK_NONE;
      target          <= '0;
      scan            <= '0;
      hold_valid      <= 1'b0;
      hold_blocked    <= 1'b0;
      blocked_scan    <= '0;
      round_robin     <= '0;
    end else begin
      if (insert_ready != '0) begin
        for (int source = 0; source < 4; source++) begin
          if (grant[source]) begin
            hold        <= insert[source];
            round_robin <= 2'(source + 1);
          end
        end
        hold_valid   <= 1'b1;
        hold_blocked <= 1'b0;
      end

      case (state)
        SEQ_IDLE: begin
          if (init_active) begin
            state <= SEQ_IDLE;
          end else if (scan_first) begin
            scan_operation <= 1'b1;
            window_base    <= scan + TICK_W'(1);
            state          <= SEQ_READ;
          end else if (insert_go) begin
            scan_operation <= 1'b0;
            window         <= WINDOW_FIRST;
            window_base    <= insert_target;
            target         <= insert_target;
            blocked_scan   <= scan;
            pick_phase     <= PICK_TARGET;
            state          <= SEQ_READ;
          end
        end
        SEQ_READ: begin
          if (zone_first_read) begin
            window_base[TICK_W-1:10] <= zone_tick[TICK_W-1:10];
          end
          zone_first_read <= 1'b0;
          state           <= SEQ_LATCH;
          if (!scan_operation && window == WINDOW_FIRST && first_full) begin
            if (second_full) begin
              state <= SEQ_PICK;
            end else begin
              window      <= WINDOW_SECOND;
              window_base <= window_base - TICK_W'(3);
              state       <= SEQ_READ;
            end
          end
        end
        SEQ_LATCH: begin
          state <= SEQ_EVAL;
        end
        SEQ_PICK: begin
          window           <= pick_later ? WINDOW_LATER : WINDOW_EARLIER;
          window_base[9:0] <= pick_bucket;
          pick_fallback    <= earlier_first ? PICK_EARLIER : (pick_later ? PICK_NONE : PICK_LATER);
          if (earlier_first || later_first || (search_pick && pick_phase != PICK_NONE)) begin
            zone_first_read <= 1'b1;
            state           <= SEQ_READ;
          end else if (!pick_later && pick_phase != PICK_NONE) begin
            pick_phase <= PICK_LATER;
          end else begin
            state        <= SEQ_IDLE;
            hold_blocked <= 1'b1;
          end
        end
        default: begin
          state <= SEQ_IDLE;
          if (scan_operation) begin
            scan <= scan + TICK_W'(1);
          end else if (place_found) begin
            hold_valid <= 1'b0;
          end else if (window == WINDOW_FIRST) begin
            window      <= WINDOW_SECOND;
            window_base <= window_base - TICK_W'(3);
            state       <= SEQ_READ;
          end else if (window == WINDOW_SECOND) begin
            state <= SEQ_PICK;
          end else if (zone_more) begin
            window_base <= (window == WINDOW_EARLIER) ? window_base - TICK_W'(4) : window_base + TICK_W'(4);
            state       <= SEQ_READ;
          end else begin
            pick_phase <= pick_fallback;
            state      <= SEQ_PICK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_LATCH) begin
      read_word <= macro_read_data;
    end
  end

  assign count_spill = (state == SEQ_EVAL) && !scan_operation && place_found && !(window == WINDOW_FIRST && place_rank == 2'd0);

  // Zone count update, applied on the edge after the EVAL that placed an
  // entry or scanned a bucket
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= (state == SEQ_EVAL) && (scan_operation || place_found);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_EVAL) begin
      update_scan       <= scan_operation;
      update_zone_start <= (window_base[3:0] == 4'd0);
      update_scan_free  <= 3'(scan_empty[0]) + 3'(scan_empty[1]) + 3'(scan_empty[2]) + 3'(scan_empty[3]);
      if (scan_operation) begin
        update_zone   <= window_base[9:4];
        update_added  <= 3'(scan_due[0]) + 3'(scan_due[1]) + 3'(scan_due[2]) + 3'(scan_due[3]);
        update_placed <= 1'b0;
        update_near   <= 1'b0;
        update_far    <= 1'b0;
      end else begin
        update_zone   <= place_tick[9:4];
        update_added  <= '0;
        update_placed <= 1'b1;
        update_near   <= (place_tick[9:4] == scan[9:4]) && (place_tick[3:0] > scan[3:0]);
        update_far    <= (place_tick[9:4] == scan[9:4]) && (place_tick[3:0] <= scan[3:0]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Macro control
  // ----------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      macro_enable[bank]     = 1'b0;
      macro_write[bank]      = 1'b0;
      macro_address[bank]    = candidate_tick[bank][9:2];
      macro_write_data[bank] = place_word;
      if (init_active) begin
        macro_enable[bank]     = 1'b1;
        macro_write[bank]      = 1'b1;
        macro_address[bank]    = init_addr[7:0];
        macro_write_data[bank] = '0;
      end else if (state == SEQ_READ) begin
        macro_enable[bank] = !scan_operation || (window_base[1:0] == 2'(bank));
      end else if (state == SEQ_EVAL && scan_operation) begin
        macro_enable[bank]     = scan_write && (window_base[1:0] == 2'(bank));
        macro_write[bank]      = macro_enable[bank];
        macro_write_data[bank] = scan_word;
      end else if (state == SEQ_EVAL) begin
        macro_enable[bank] = place_found && (place_bank == 2'(bank));
        macro_write[bank]  = macro_enable[bank];
      end
    end
  end

  // ----------------------------------------------------------------
  // Due entries and check registers
  // ----------------------------------------------------------------

  // Several due entries of one word may belong to one bank, so the scanned
  // entries wait in four slots and move to the check registers one by one.
  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid   <= '0;
      check_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (check_valid[bank] && check_ready[bank]) begin
          check_valid[bank] <= 1'b0;
        end else if (!check_valid[bank]) begin
          for (int slot = 3; slot >= 0; slot--) begin
            if (due_valid[slot] && due[slot].conn[1:0] == 2'(bank)) begin
              check_valid[bank] <= 1'b1;
              check[bank]       <= due[slot];
            end
          end
        end
      end

      for (int slot = 0; slot < 4; slot++) begin
        if (due_valid[slot] && !check_valid[due[slot].conn[1:0]] && first_due_of_bank(slot)) begin
          due_valid[slot] <= 1'b0;
        end
      end

      // Slots are empty whenever a scan starts
      if (state == SEQ_EVAL && scan_operation) begin
        due_valid <= scan_due;
        due       <= scan_check;
      end
    end
  end

  function automatic logic first_due_of_bank(input int slot);
    logic first;
    first = 1'b1;
    for (int lower = 0; lower < slot; lower++) begin
      if (due_valid[lower] && due[lower].conn[1:0] == due[slot].conn[1:0]) begin
        first = 1'b0;
      end
    end
    return first;
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      check_pending[bank] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (due_valid[slot] && due[slot].conn[1:0] == 2'(bank)) begin
          check_pending[bank] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Zone search helpers
  // ----------------------------------------------------------------

  // Lowest set flag at or above start, circularly: found bit and index
  function automatic logic [6:0] nearest_open(input logic [63:0] flags, input logic [5:0] start);
    logic [63:0] upper;
    logic [6:0]  upper_first;
    upper       = flags & ({64{1'b1}} << start);
    upper_first = lowest_set(upper);
    return upper_first[6] ? upper_first : lowest_set(flags);
  endfunction

  function automatic logic [6:0] lowest_set(input logic [63:0] flags);
    logic [7:0] byte_open;
    logic [2:0] byte_first [8];
    logic [2:0] byte_index;
    for (int index = 0; index < 8; index++) begin
      byte_open[index]  = |flags[8*index +: 8];
      byte_first[index] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (flags[8*index + bit_index]) byte_first[index] = 3'(bit_index);
      end
    end
    byte_index = '0;
    for (int index = 7; index >= 0; index--) begin
      if (byte_open[index]) byte_index = 3'(index);
    end
    return {|byte_open, byte_index, byte_first[byte_index]};
  endfunction

  // ----------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------

  // The zone count update needs no term of its own, because the gate
  // enable is registered and so stays open for the edge after an EVAL.
  assign busy = hold_valid || (state != SEQ_IDLE) || (due_valid != '0) || (check_valid != '0)
             || (enable && !init_active && scan != now);

  // Scans started in a row
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_streak <= '0;
    end else if (state == SEQ_IDLE && !init_active && scan_first && scan_streak != 3'd4) begin
      scan_streak <= scan_streak + 3'd1;
    end else if (state == SEQ_IDLE && !init_active && !scan_first && insert_go) begin
      scan_streak <= '0;
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Cycles of the held insert, without those spent on scans
  logic [7:0] insert_cycles;

  always_ff @(posedge clk) begin
    if (rst || !hold_valid) begin
      insert_cycles <= '0;
    end else if (!(scan_operation && state != SEQ_IDLE) && !(state == SEQ_IDLE && scan_first)
                 && insert_cycles != '1) begin
      insert_cycles <= insert_cycles + 8'd1;
    end
  end

  insert_bounded : assert property (
    @(posedge clk) disable iff (rst)
    (state == SEQ_EVAL && !scan_operation && place_found) |-> (insert_cycles < 8'(INSERT_CYCLES))
  );

  insert_after_four_scans : assert property (
    @(posedge clk) disable iff (rst)
    (state == SEQ_IDLE && !init_active && insert_go && scan_streak == 3'd4) |-> !scan_first
  );

  insert_never_waits : assert property (
    @(posedge clk) disable iff (rst)
    !hold_blocked
  );

  zone_count_range : assert property (
    @(posedge clk) disable iff (rst)
    update_valid |-> ((update_placed ? (update_old != '0) : 1'b1) && (update_new <= 7'(ZONE_ENTRIES)))
  );

  scan_zone_split : assert property (
    @(posedge clk) disable iff (rst)
    !update_valid |-> (7'(near_free + far_free) == zone_free[scan[9:4]])
  );

endmodule
