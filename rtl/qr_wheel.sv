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

  typedef enum logic [1:0] {
    SEQ_IDLE  = 2'd0,
    SEQ_READ  = 2'd1,
    SEQ_LATCH = 2'd2,
    SEQ_EVAL  = 2'd3
  } sequence_state_t;

  // Insert search windows: buckets T to T+3, then T+4 with T-1 to T-3,
  // then four at a time down to scan+1, then four at a time from T+5 on
  typedef enum logic [1:0] {
    WINDOW_FIRST    = 2'd0,
    WINDOW_SECOND   = 2'd1,
    WINDOW_BACKWARD = 2'd2,
    WINDOW_FAR      = 2'd3
  } window_t;

  sequence_state_t   state;
  logic              scan_operation;
  window_t           window;
  logic [TICK_W-1:0] window_base;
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
  // Candidate buckets of the current window
  // ----------------------------------------------------------------

  logic [TICK_W-1:0] candidate_tick [4];
  logic [1:0]        candidate_offset [4];
  logic              candidate_allowed [4];
  logic [1:0]        candidate_rounds [4];
  logic [1:0]        rank_bank [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [TICK_W-1:0] distance;
      candidate_offset[bank] = 2'(bank) - window_base[1:0];
      candidate_tick[bank]   = window_base + TICK_W'(candidate_offset[bank]);
      if (window == WINDOW_SECOND && candidate_offset[bank] == 2'd3) begin
        candidate_tick[bank] = candidate_tick[bank] + TICK_W'(4);
      end

      // Forward candidates always qualify, backward ones only after scan
      candidate_allowed[bank] = tick_before(scan, candidate_tick[bank]);
      if (window == WINDOW_FIRST || window == WINDOW_FAR) begin
        candidate_allowed[bank] = 1'b1;
      end
      if (window == WINDOW_SECOND && candidate_offset[bank] == 2'd3) begin
        candidate_allowed[bank] = 1'b1;
      end

      distance = candidate_tick[bank] - scan - TICK_W'(1);
      candidate_rounds[bank] = (distance[TICK_W-1:10] >= 3'd3) ? 2'd3 : distance[11:10];
    end

    // Search order: ascending forward, descending backward
    for (int rank = 0; rank < 4; rank++) begin
      if (window == WINDOW_FIRST || window == WINDOW_FAR) begin
        rank_bank[rank] = window_base[1:0] + 2'(rank);
      end else begin
        rank_bank[rank] = window_base[1:0] + 2'(3 - rank);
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
  logic        search_back;
  logic        search_far;
  logic [TICK_W-1:0] far_base;
  logic [TICK_W-1:0] far_distance;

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

    // The free slot is written through a constant-index loop, because one
    // reading of the RTL took the variable part-select on the left wrongly.
    place_word = read_word[place_bank];
    for (int slot = 0; slot < 4; slot++) begin
      if (free_slot[place_bank] == 2'(slot)) begin
        place_word[16*slot +: 16] = {candidate_rounds[place_bank], hold.gen, hold.conn};
      end
    end

    // Backward windows go on while their top bucket lies after scan. Far
    // windows go on until every bucket up to scan+1024 has been read.
    search_back  = (window == WINDOW_FIRST) || ((window != WINDOW_FAR) && tick_before(scan, window_base - TICK_W'(1)));
    far_base     = (window == WINDOW_FAR) ? window_base + TICK_W'(4) : target + TICK_W'(5);
    far_distance = far_base - scan - TICK_W'(1);
    search_far   = (far_distance < TICK_W'(1024));
  end

  // ----------------------------------------------------------------
  // Scan of one bucket
  // ----------------------------------------------------------------

  logic [63:0] scan_word;
  logic [3:0]  scan_due;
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
      if (entry.gen != '0) begin
        scan_write = 1'b1;
        if (entry.rounds == 2'd0) begin
          scan_due[slot]            = 1'b1;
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

  assign output_empty  = (due_valid == '0) && (check_valid == '0);
  assign scan_go       = enable && !init_active && (scan != now) && output_empty;
  assign insert_go     = hold_valid && !(hold_blocked && blocked_scan == scan);
  assign insert_target = tick_before(scan, hold.deadline) ? hold.deadline : scan + TICK_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= SEQ_IDLE;
      scan_operation <= 1'b0;
      window         <= WINDOW_FIRST;
      window_base    <= '0;
      target         <= '0;
      scan           <= '0;
      hold_valid     <= 1'b0;
      hold_blocked   <= 1'b0;
      blocked_scan   <= '0;
      round_robin    <= '0;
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
          end else if (scan_go) begin
            scan_operation <= 1'b1;
            window_base    <= scan + TICK_W'(1);
            state          <= SEQ_READ;
          end else if (insert_go) begin
            scan_operation <= 1'b0;
            window         <= WINDOW_FIRST;
            window_base    <= insert_target;
            target         <= insert_target;
            state          <= SEQ_READ;
          end
        end
        SEQ_READ: begin
          state <= SEQ_LATCH;
        end
        SEQ_LATCH: begin
          state <= SEQ_EVAL;
        end
        default: begin
          state <= SEQ_IDLE;
          if (scan_operation) begin
            scan <= scan + TICK_W'(1);
          end else if (place_found) begin
            hold_valid <= 1'b0;
          end else if (search_back) begin
            window      <= (window == WINDOW_FIRST) ? WINDOW_SECOND : WINDOW_BACKWARD;
            window_base <= window_base - ((window == WINDOW_FIRST) ? TICK_W'(3) : TICK_W'(4));
            state       <= SEQ_READ;
          end else if (search_far) begin
            window      <= WINDOW_FAR;
            window_base <= far_base;
            state       <= SEQ_READ;
          end else begin
            hold_blocked <= 1'b1;
            blocked_scan <= scan;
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
  // Busy
  // ----------------------------------------------------------------

  assign busy = hold_valid || (state != SEQ_IDLE) || (due_valid != '0) || (check_valid != '0) || (enable && !init_active && scan != now);

endmodule
