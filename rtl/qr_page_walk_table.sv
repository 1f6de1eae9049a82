// ------------------------------------------------------------------
// qr_page_walk_table.sv  Walk table, walkers and chain results
// ------------------------------------------------------------------
module qr_page_walk_table
  import qr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Executor commands, one port per engine
  input  logic [3:0]           command_valid,
  input  logic [3:0][2:0]      command_op,
  input  logic [3:0]           command_slot,
  input  logic [3:0][10:0]     command_conn,
  input  logic [3:0][11:0]     command_head,
  input  logic [3:0][11:0]     command_tail,
  input  logic [3:0][23:0]     command_seq,
  input  logic [3:0]           command_flush,
  output logic [3:0]           entry_freed,

  // Entry view for the executors
  output logic [7:0][1:0]      view_state,
  output logic [7:0][10:0]     view_conn,
  output logic [7:0][11:0]     view_head,
  output logic [7:0]           view_empty,
  output logic [7:0]           view_open,

  // Walk steps
  output logic [7:0]           step_valid,
  output logic [7:0][11:0]     step_page,
  input  logic [7:0]           step_grant,
  input  logic [1:0]           response_valid,
  input  logic [1:0][2:0]      response_entry,
  input  logic [1:0][11:0]     response_page,
  input  link_t [1:0]          response_link,
  output logic [1:0]           walk_hold,

  // Chain results, one FIFO per engine
  output logic [3:0]           chain_valid,
  output chain_result_t        chain [4],
  input  logic [3:0]           chain_ready,

  // Released pages
  output logic [7:0]           release_pending,
  output logic [7:0][11:0]     release_page,
  input  logic [7:0]           release_taken,

  output logic                 busy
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
  logic [1:0]    state  [8];
  logic [10:0]   conn   [8];
  logic [11:0]   head   [8];
  logic [11:0]   tail   [8];
  logic [23:0]   seq    [8];
  logic [7:0]    flush;
  logic [7:0]    empty;
  logic [7:0]    open;
  logic [7:0]    resume;
  logic [7:0]    stepping;
  logic [7:0]    late_merge;
  logic [7:0]    seq_none;
  logic [7:0]    result_due;

  logic [7:0]    result_valid;
  chain_result_t result [8];

  logic [7:0]    release_valid;
  logic [11:0]   release_held [8];

  logic [1:0]    state_next  [8];
  logic [10:0]   conn_next   [8];
  logic [11:0]   head_next   [8];
  logic [11:0]   tail_next   [8];
  logic [23:0]   seq_next    [8];
  logic [7:0]    flush_next;
  logic [7:0]    empty_next;
  logic [7:0]    open_next;
  logic [7:0]    resume_next;
  logic [7:0]    stepping_next;
  logic [7:0]    late_merge_next;
  logic [7:0]    seq_none_next;
  logic [7:0]    result_due_next;
  logic [7:0]    result_set;
  chain_result_t result_next [8];
  logic [7:0]    release_set;
  logic [7:0]    freed;

  // ------------------------------------------------------------------
  // Walk step decision, one per link bank
  // ------------------------------------------------------------------
  // A covered tail stays in the chain unless the walk flushes, because a
  // TX event may still extend it. Its refetch and held bits are left alone.
  logic [1:0] covered;
  logic [1:0] at_tail;
  logic [1:0] retain;
  logic [1:0] leave;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      covered[b]   = flush[response_entry[b]]
                  || seq_covers(seq[response_entry[b]], response_link[b].end_seq);
      at_tail[b]   = (response_page[b] == tail[response_entry[b]]);
      retain[b]    = at_tail[b] && !flush[response_entry[b]];
      leave[b]     = covered[b] && !retain[b];
      walk_hold[b] = leave[b] && response_link[b].refetch;
    end
  end

  // ------------------------------------------------------------------
  // Entry next state
  // ------------------------------------------------------------------
  // A merge that meets a step result on the same edge is noted and, if
  // that step stopped the walk short of emptying it, sets the resume flag,
  // because the step was decided with the sequence from before the merge.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      automatic int   engine   = i / 2;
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
      seq_none_next[i]   = seq_none[i];
      result_due_next[i] = result_due[i];

      // Merge noted on the last step result
      if (late_merge[i] && (state[i] == ENTRY_STOPPED) && !empty[i])
        resume_next[i] = 1'b1;

      // Step result
      for (int b = 0; b < 2; b++) begin
        if (response_valid[b] && (response_entry[b] == 3'(i))) begin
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
      if (command_valid[engine] && (command_slot[engine] == 1'(i % 2))) begin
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
            late_merge_next[i] = (response_valid[0] && (response_entry[0] == 3'(i)))
                              || (response_valid[1] && (response_entry[1] == 3'(i)));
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

  always_comb begin
    for (int e = 0; e < 4; e++)
      entry_freed[e] = freed[2*e] || freed[2*e+1];
  end

  // ------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++)
        state[i] <= ENTRY_FREE;
      open       <= '0;
      resume     <= '0;
      stepping   <= '0;
      late_merge <= '0;
      result_due <= '0;
    end else begin
      for (int i = 0; i < 8; i++)
        state[i] <= state_next[i];
      open       <= open_next;
      resume     <= resume_next;
      stepping   <= stepping_next;
      late_merge <= late_merge_next;
      result_due <= result_due_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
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
    for (int i = 0; i < 8; i++) begin
      step_valid[i] = (state[i] == ENTRY_WALKING) && !stepping[i] && !release_valid[i];
      step_page[i]  = head[i];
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
    for (int i = 0; i < 8; i++) begin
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
    for (int i = 0; i < 8; i++) begin
      release_pending[i] = release_valid[i];
      release_page[i]    = release_held[i];
    end
  end

  // ------------------------------------------------------------------
  // Chain result FIFOs
  // ------------------------------------------------------------------
  // Each engine's FIFO is one slot per entry, since an entry has at most
  // one open result. The output moves to the other slot once its own slot
  // is empty, so a presented result never changes before it is taken.
  logic [3:0] select;
  logic [7:0] result_taken;
  logic [7:0] result_valid_next;

  assign result_valid_next = (result_valid & ~result_taken) | result_set;

  always_comb begin
    result_taken = '0;
    for (int e = 0; e < 4; e++) begin
      chain_valid[e] = result_valid[2*e + int'(select[e])];
      chain[e]       = result[2*e + int'(select[e])];
      if (chain_valid[e] && chain_ready[e])
        result_taken[2*e + int'(select[e])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select       <= '0;
      result_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (!result_valid_next[2*e + int'(select[e])] && result_valid_next[2*e + int'(!select[e])])
          select[e] <= !select[e];
      end
      result_valid <= result_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (result_set[i])
        result[i] <= result_next[i];
    end
  end

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------
  always_comb begin
    busy = |result_valid || |release_valid || |late_merge;
    for (int i = 0; i < 8; i++)
      busy = busy || (state[i] != ENTRY_FREE);
  end

endmodule
