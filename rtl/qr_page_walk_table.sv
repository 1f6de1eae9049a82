// ------------------------------------------------------------------
// qr_page_walk_table.sv  Walk table, walkers and chain results
// ------------------------------------------------------------------
module qr_page_walk_table
  import qr_pkg::*;
#(
  parameter int ENTRIES = 4 * WALK_SLOTS
) (
  input  logic                            clk,
  input  logic                            rst,

  // Executor commands, one port per engine
  input  logic [3:0]                      command_valid,
  input  logic [3:0][2:0]                 command_op,
  input  logic [3:0][1:0]                 command_slot,
  input  logic [3:0][10:0]                command_conn,
  input  logic [3:0][11:0]                command_head,
  input  logic [3:0][11:0]                command_tail,
  input  logic [3:0][23:0]                command_seq,
  input  logic [3:0]                      command_flush,
  output logic [3:0][WALK_SLOTS-1:0]      slot_free,

  // Entry view for the executors
  output logic [ENTRIES-1:0][1:0]         view_state,
  output logic [ENTRIES-1:0][10:0]        view_conn,
  output logic [ENTRIES-1:0][11:0]        view_head,
  output logic [ENTRIES-1:0]              view_empty,
  output logic [ENTRIES-1:0]              view_open,

  // Walk steps
  output logic [ENTRIES-1:0]              step_valid,
  output logic [ENTRIES-1:0][11:0]        step_page,
  output logic [ENTRIES-1:0][SEQ_W+1:0]   step_aux,
  input  logic [ENTRIES-1:0]              step_grant,
  input  logic [1:0]                      response_valid,
  input  logic [1:0][3:0]                 response_entry,
  input  logic [1:0][11:0]                response_page,
  input  logic [1:0][SEQ_W+1:0]           response_aux,
  input  link_t [1:0]                     response_link,
  output logic [1:0]                      walk_hold,

  // Chain results, one output register per engine
  output logic [3:0]                      chain_valid,
  output chain_result_t [3:0]             chain,
  input  logic [3:0]                      chain_ready,

  // Released pages
  output logic [ENTRIES-1:0]              release_pending,
  output logic [ENTRIES-1:0][11:0]        release_page,
  input  logic [ENTRIES-1:0]              release_taken,

  output logic                            busy
);

  // ------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------
  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_WALKING = 2'd1;
  localparam logic [1:0] ENTRY_STOPPED = 2'd2;

  localparam logic [2:0] COMMAND_ALLOC        = 3'd0;
  localparam logic [2:0] COMMAND_MERGE        = 3'd1;
  localparam logic [2:0] COMMAND_CLOSE        = 3'd2;
  localparam logic [2:0] COMMAND_APPEND_EMPTY = 3'd3;
  localparam logic [2:0] COMMAND_APPEND_TAIL  = 3'd4;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------
  logic [1:0]         state            [ENTRIES];
  logic [10:0]        conn             [ENTRIES];
  logic [11:0]        head             [ENTRIES];
  logic [11:0]        tail             [ENTRIES];
  logic [23:0]        seq              [ENTRIES];
  logic [ENTRIES-1:0] flush;
  logic [ENTRIES-1:0] empty;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] resume;
  logic [ENTRIES-1:0] stepping;
  logic [ENTRIES-1:0] late_merge;
  logic [ENTRIES-1:0] step_stale;
  logic [ENTRIES-1:0] seq_none;
  logic [ENTRIES-1:0] result_due;

  logic [ENTRIES-1:0] result_valid;
  chain_result_t      result           [ENTRIES];

  logic [ENTRIES-1:0] release_valid;
  logic [11:0]        release_held     [ENTRIES];

  logic [1:0]         state_next       [ENTRIES];
  logic [10:0]        conn_next        [ENTRIES];
  logic [11:0]        head_next        [ENTRIES];
  logic [11:0]        tail_next        [ENTRIES];
  logic [23:0]        seq_next         [ENTRIES];
  logic [ENTRIES-1:0] flush_next;
  logic [ENTRIES-1:0] empty_next;
  logic [ENTRIES-1:0] open_next;
  logic [ENTRIES-1:0] resume_next;
  logic [ENTRIES-1:0] stepping_next;
  logic [ENTRIES-1:0] late_merge_next;
  logic [ENTRIES-1:0] step_stale_next;
  logic [ENTRIES-1:0] seq_none_next;
  logic [ENTRIES-1:0] result_due_next;
  logic [ENTRIES-1:0] result_set;
  chain_result_t      result_next      [ENTRIES];
  logic [ENTRIES-1:0] release_set;
  logic [ENTRIES-1:0] freed;

  // ------------------------------------------------------------------
  // Walk step decision, one per link bank
  // ------------------------------------------------------------------
  // A covered tail stays in the chain unless the walk flushes, because a
  // TX event may still extend it. Its refetch and held bits are left alone.
  // The step carries the entry's seq, flush and head-is-tail through the
  // bank, so no entry is selected after the read register.
  logic [1:0] covered;
  logic [1:0] at_tail;
  logic [1:0] retain;
  logic [1:0] leave;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      covered[b]   = response_aux[b][SEQ_W]
                  || seq_covers(response_aux[b][SEQ_W-1:0], response_link[b].end_seq);
      at_tail[b]   = response_aux[b][SEQ_W+1];
      retain[b]    = at_tail[b] && !response_aux[b][SEQ_W];
      leave[b]     = covered[b] && !retain[b];
      walk_hold[b] = leave[b] && response_link[b].refetch;
    end
  end

  // ------------------------------------------------------------------
  // Entry next state
  // ------------------------------------------------------------------
  // A merge between a step's grant and its result makes the step stale,
  // because the step was decided with the entry as it was at the grant.
  // The merge is noted on the result and, if that step stopped the walk
  // short of emptying it, sets the resume flag.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      automatic int   engine   = i / WALK_SLOTS;
      automatic logic start    = 1'b0;
      automatic logic free     = 1'b0;
      automatic logic announce = 1'b0;

      state_next[i]      = state[i];
      conn_next[i]       = conn[i];
      head_next[i]       = head[i];
      tail_next[i]       = tail[i];
      seq_next[i]        = seq[i];
      flush_next[i]      = flush[i];
      empty_next[i]      = empty[i];
      open_next[i]       = open[i];
      resume_next[i]     = resume[i];
      stepping_next[i]   = stepping[i] || step_grant[i];
      result_set[i]      = 1'b0;
      result_next[i]     = result[i];
      release_set[i]     = 1'b0;
      late_merge_next[i] = 1'b0;
      step_stale_next[i] = step_stale[i];
      seq_none_next[i]   = seq_none[i];
      result_due_next[i] = result_due[i];

      // Merge noted on the last step result
      if (late_merge[i] && (state[i] == ENTRY_STOPPED) && !empty[i])
        resume_next[i] = 1'b1;

      // Step result
      for (int b = 0; b < 2; b++) begin
        if (response_valid[b] && (response_entry[b] == 4'(i))) begin
          stepping_next[i] = 1'b0;
          release_set[i]   = leave[b] && !response_link[b].refetch;
          if (!covered[b] || at_tail[b]) begin
            state_next[i]          = ENTRY_STOPPED;
            open_next[i]           = 1'b1;
            empty_next[i]          = leave[b];
            result_set[i]          = 1'b1;
            result_next[i].conn    = conn[i];
            result_next[i].head    = response_page[b];
            result_next[i].tail    = tail[i];
            result_next[i].empty   = leave[b];
            result_next[i].covered = covered[b] && retain[b];
          end else begin
            head_next[i] = response_link[b].next;
          end
        end
      end

      // Executor command
      if (command_valid[engine] && (command_slot[engine] == 2'(i % WALK_SLOTS))) begin
        unique case (command_op[engine])
          COMMAND_ALLOC: begin
            state_next[i]      = ENTRY_WALKING;
            conn_next[i]       = command_conn[engine];
            head_next[i]       = command_head[engine];
            tail_next[i]       = command_tail[engine];
            seq_next[i]        = command_seq[engine];
            flush_next[i]      = command_flush[engine];
            empty_next[i]      = 1'b0;
            open_next[i]       = 1'b0;
            resume_next[i]     = 1'b0;
            seq_none_next[i]   = 1'b0;
            result_due_next[i] = 1'b0;
          end
          COMMAND_MERGE: begin
            if (seq_none[i] || seq_covers(command_seq[engine], seq[i]))
              seq_next[i] = command_seq[engine];
            seq_none_next[i]   = 1'b0;
            flush_next[i]      = flush[i] || command_flush[engine];
            tail_next[i]       = command_tail[engine];
            step_stale_next[i] = step_stale[i] || stepping[i] || step_grant[i];
            if ((state[i] == ENTRY_STOPPED) && !empty[i]) begin
              if (open[i])
                resume_next[i] = 1'b1;
              else
                start = 1'b1;
            end
          end
          COMMAND_CLOSE: begin
            open_next[i] = 1'b0;
            if (resume[i]) begin
              resume_next[i]     = 1'b0;
              result_due_next[i] = 1'b0;
              start              = 1'b1;
            end else if (result_due[i]) begin
              result_due_next[i] = 1'b0;
              announce           = 1'b1;
            end else begin
              free = 1'b1;
            end
          end
          COMMAND_APPEND_EMPTY: begin
            head_next[i]     = command_head[engine];
            tail_next[i]     = command_head[engine];
            empty_next[i]    = 1'b0;
            flush_next[i]    = 1'b0;
            seq_none_next[i] = 1'b1;
            if (open[i])
              result_due_next[i] = 1'b1;
            else
              announce = 1'b1;
          end
          COMMAND_APPEND_TAIL: begin
            tail_next[i] = command_head[engine];
          end
          default: ;
        endcase
      end

      // Result of an appended page, sent without a walk step
      if (announce) begin
        open_next[i]           = 1'b1;
        result_set[i]          = 1'b1;
        result_next[i].conn    = conn[i];
        result_next[i].head    = head_next[i];
        result_next[i].tail    = tail_next[i];
        result_next[i].empty   = 1'b0;
        result_next[i].covered = 1'b0;
      end

      // Step result against the entry as merged
      for (int b = 0; b < 2; b++) begin
        if (response_valid[b] && (response_entry[b] == 4'(i))) begin
          late_merge_next[i] = step_stale_next[i];
          step_stale_next[i] = 1'b0;
        end
      end

      if (start)
        state_next[i] = ENTRY_WALKING;
      if (free) begin
        state_next[i]      = ENTRY_FREE;
        resume_next[i]     = 1'b0;
        open_next[i]       = 1'b0;
        result_due_next[i] = 1'b0;
      end
      freed[i] = free;
    end
  end

  // ------------------------------------------------------------------
  // Slot frees
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst)
      slot_free <= '0;
    else
      slot_free <= freed;
  end

  // ------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++)
        state[i] <= ENTRY_FREE;
      open       <= '0;
      resume     <= '0;
      stepping   <= '0;
      late_merge <= '0;
      step_stale <= '0;
      result_due <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++)
        state[i] <= state_next[i];
      open       <= open_next;
      resume     <= resume_next;
      stepping   <= stepping_next;
      late_merge <= late_merge_next;
      step_stale <= step_stale_next;
      result_due <= result_due_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      conn[i] <= conn_next[i];
      head[i] <= head_next[i];
      tail[i] <= tail_next[i];
      seq[i]  <= seq_next[i];
    end
    flush    <= flush_next;
    empty    <= empty_next;
    seq_none <= seq_none_next;
  end

  // ------------------------------------------------------------------
  // Walk step requests
  // ------------------------------------------------------------------
  // A step waits until the page released by the last step has left, so
  // every step has room for its release.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      step_valid[i] = (state[i] == ENTRY_WALKING) && !stepping[i] && !release_valid[i];
      step_page[i]  = head[i];
      step_aux[i]   = {head[i] == tail[i], flush[i], seq[i]};
      view_state[i] = state[i];
      view_conn[i]  = conn[i];
      view_head[i]  = head[i];
      view_empty[i] = empty[i];
      view_open[i]  = open[i];
    end
  end

  // ------------------------------------------------------------------
  // Release slots
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst)
        release_valid[i] <= 1'b0;
      else if (release_set[i])
        release_valid[i] <= 1'b1;
      else if (release_taken[i])
        release_valid[i] <= 1'b0;
      if (release_set[i])
        release_held[i] <= head[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_pending[i] = release_valid[i];
      release_page[i]    = release_held[i];
    end
  end

  // ------------------------------------------------------------------
  // Chain result outputs
  // ------------------------------------------------------------------
  // An entry holds at most one open result, so a fixed priority among an
  // engine's own entries cannot starve any of them.
  logic [ENTRIES-1:0] result_taken;
  logic [3:0]         chain_load;
  logic [3:0]         chain_pending;
  chain_result_t      chain_pick [4];

  always_comb begin
    result_taken = '0;
    for (int e = 0; e < 4; e++) begin
      chain_load[e]    = !chain_valid[e] || chain_ready[e];
      chain_pending[e] = 1'b0;
      chain_pick[e]    = result[e*WALK_SLOTS];
      for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
        if (result_valid[e*WALK_SLOTS + s]) begin
          chain_pending[e] = 1'b1;
          chain_pick[e]    = result[e*WALK_SLOTS + s];
        end
      end
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (chain_load[e] && result_valid[e*WALK_SLOTS + s]
            && !(|(result_valid[e*WALK_SLOTS +: WALK_SLOTS] & ((WALK_SLOTS'(1) << s) - 1'b1))))
          result_taken[e*WALK_SLOTS + s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
      chain_valid  <= '0;
    end else begin
      result_valid <= (result_valid & ~result_taken) | result_set;
      for (int e = 0; e < 4; e++) begin
        if (chain_load[e])
          chain_valid[e] <= chain_pending[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (result_set[i])
        result[i] <= result_next[i];
    end
    for (int e = 0; e < 4; e++) begin
      if (chain_load[e] && chain_pending[e])
        chain[e] <= chain_pick[e];
    end
  end

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------
  always_comb begin
    busy = |result_valid || |chain_valid || |release_valid || |late_merge || |slot_free;
    for (int i = 0; i < ENTRIES; i++)
      busy = busy || (state[i] != ENTRY_FREE);
  end

endmodule
