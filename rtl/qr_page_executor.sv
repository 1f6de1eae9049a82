// ------------------------------------------------------------------
// qr_page_executor.sv  In-order executor of one engine's requests
// ------------------------------------------------------------------
module qr_page_executor
  import qr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              init_active,

  input  logic              pc_valid,
  input  pc_req_t           pc,
  output logic              pc_ready,

  // This engine's two walk-table entries
  input  logic [1:0][1:0]   entry_state,
  input  logic [1:0][10:0]  entry_conn,
  input  logic [1:0][11:0]  entry_head,
  input  logic [1:0]        entry_empty,
  input  logic [1:0]        entry_open,

  output logic              command_valid,
  output logic [2:0]        command_op,
  output logic              command_slot,
  output logic [10:0]       command_conn,
  output logic [11:0]       command_head,
  output logic [11:0]       command_tail,
  output logic [23:0]       command_seq,
  output logic              command_flush,
  output logic              credit,
  output logic              error,

  output logic              access_valid,
  output logic [11:0]       access_page,
  output logic              access_write,
  output link_t             access_data,
  output logic [2:0]        access_kind,
  output logic [23:0]       access_aux,
  input  logic              access_grant,

  input  logic              refetch_valid,
  input  logic              refetch_issue,

  output logic              rtx_request,
  output rtx_request_t      rtx_data,
  input  logic              rtx_grant,

  output logic              busy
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

  localparam logic [2:0] KIND_WRITE   = 3'd0;
  localparam logic [2:0] KIND_APPEND  = 3'd2;
  localparam logic [2:0] KIND_EXTEND  = 3'd3;
  localparam logic [2:0] KIND_REFETCH = 3'd4;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_APPEND_PREV,
    STEP_APPEND_FINISH,
    STEP_REFETCH_READ,
    STEP_REFETCH_WAIT,
    STEP_RTX,
    STEP_ABORT_FLUSH
  } step_t;

  // ------------------------------------------------------------------
  // Request FIFO
  // ------------------------------------------------------------------
  pc_req_t    queue [2];
  logic       queue_read;
  logic       queue_write;
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       queue_push;
  pc_req_t    request;

  assign pc_ready   = !init_active && (queue_count != 2'd2);
  assign queue_push = pc_valid && pc_ready;
  assign request    = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= pc;
  end

  // ------------------------------------------------------------------
  // Entry match
  // ------------------------------------------------------------------
  // Requests of this engine carry conn[1:0] equal to the engine number, so
  // only the engine's own two entries can hold their connection.
  logic [1:0] match;
  logic       matched;
  logic       match_slot;
  logic       walking;
  logic       stopped;
  logic       stopped_empty;
  logic       any_free;
  logic       free_slot;

  always_comb begin
    for (int k = 0; k < 2; k++)
      match[k] = (entry_state[k] != ENTRY_FREE) && (entry_conn[k] == request.conn);
    matched       = |match;
    match_slot    = match[1];
    walking       = matched && (entry_state[match_slot] == ENTRY_WALKING);
    stopped       = matched && (entry_state[match_slot] == ENTRY_STOPPED);
    stopped_empty = stopped && entry_empty[match_slot];
    any_free      = (entry_state[0] == ENTRY_FREE) || (entry_state[1] == ENTRY_FREE);
    free_slot     = (entry_state[0] != ENTRY_FREE);
  end

  // ------------------------------------------------------------------
  // Current request
  // ------------------------------------------------------------------
  step_t              step;
  pc_op_t             plan_op;
  logic [10:0]        plan_conn;
  logic [11:0]        plan_page;
  logic [11:0]        plan_new_page;
  logic [11:0]        plan_prev;
  logic [23:0]        plan_seq;
  logic [3:0]         plan_retry;
  logic               plan_matched;
  logic               plan_slot;
  logic               plan_empty;

  step_t              step_next;
  logic               plan_load;
  logic [11:0]        load_page;
  logic               extend_rmw;
  logic [11:0]        refetch_page;

  // ------------------------------------------------------------------
  // Decode and sequencing
  // ------------------------------------------------------------------
  always_comb begin
    step_next     = step;
    queue_pop     = 1'b0;
    plan_load     = 1'b0;
    load_page     = request.page;
    command_valid = 1'b0;
    command_op    = COMMAND_ALLOC;
    command_slot  = 1'b0;
    command_conn  = request.conn;
    command_head  = request.page;
    command_tail  = request.prev;
    command_seq   = request.seq;
    command_flush = request.flag;
    credit        = 1'b0;
    error         = 1'b0;

    unique case (step)

      STEP_IDLE: begin
        if (queue_count != 2'd0) begin
          unique case (request.op)

            // WALK merges or takes a free entry
            PC_WALK: begin
              if (matched) begin
                queue_pop     = 1'b1;
                command_valid = 1'b1;
                command_op    = COMMAND_MERGE;
                command_slot  = match_slot;
                credit        = 1'b1;
              end else if (any_free) begin
                queue_pop     = 1'b1;
                command_valid = 1'b1;
                command_op    = COMMAND_ALLOC;
                command_slot  = free_slot;
              end
            end

            // CLOSE
            PC_CLOSE: begin
              queue_pop = 1'b1;
              if (stopped && entry_open[match_slot]) begin
                command_valid = 1'b1;
                command_op    = COMMAND_CLOSE;
                command_slot  = match_slot;
              end
            end

            // APPEND, new link first
            PC_APPEND: begin
              if (access_grant) begin
                queue_pop = 1'b1;
                plan_load = 1'b1;
                if (stopped_empty)
                  step_next = STEP_APPEND_FINISH;
                else if (request.prev_valid)
                  step_next = STEP_APPEND_PREV;
                else if (matched)
                  step_next = STEP_APPEND_FINISH;
              end
            end

            // EXTEND, read-modify-write when the page can hold a refetch
            PC_EXTEND: begin
              if (stopped_empty) begin
                queue_pop = 1'b1;
                error     = 1'b1;
              end else if (access_grant) begin
                queue_pop = 1'b1;
              end
            end

            // REFETCH of the entry's head when stopped
            PC_REFETCH: begin
              if (stopped_empty) begin
                queue_pop = 1'b1;
              end else if (!walking) begin
                queue_pop = 1'b1;
                plan_load = 1'b1;
                load_page = refetch_page;
                step_next = STEP_REFETCH_READ;
              end
            end

            // ABORT issues first and flushes after. An empty entry's head
            // has been released, so the request's own page is reported.
            PC_ABORT: begin
              if (!walking) begin
                queue_pop = 1'b1;
                plan_load = 1'b1;
                if (stopped && !stopped_empty)
                  load_page = entry_head[match_slot];
                step_next = STEP_RTX;
              end
            end

            default: queue_pop = 1'b1;
          endcase
        end
      end

      STEP_APPEND_PREV: begin
        if (access_grant)
          step_next = plan_matched ? STEP_APPEND_FINISH : STEP_IDLE;
      end

      STEP_APPEND_FINISH: begin
        command_valid = 1'b1;
        command_op    = plan_empty ? COMMAND_APPEND_EMPTY : COMMAND_APPEND_TAIL;
        command_slot  = plan_slot;
        command_head  = plan_new_page;
        step_next     = STEP_IDLE;
      end

      // REFETCH
      STEP_REFETCH_READ: begin
        if (access_grant)
          step_next = STEP_REFETCH_WAIT;
      end

      STEP_REFETCH_WAIT: begin
        if (refetch_valid)
          step_next = refetch_issue ? STEP_RTX : STEP_IDLE;
      end

      STEP_RTX: begin
        if (rtx_grant)
          step_next = (plan_op == PC_ABORT) ? STEP_ABORT_FLUSH : STEP_IDLE;
      end

      // ABORT flush, as a WALK with flush
      STEP_ABORT_FLUSH: begin
        command_conn  = plan_conn;
        command_head  = plan_page;
        command_tail  = plan_prev;
        command_seq   = plan_seq;
        command_flush = 1'b1;
        if (plan_matched) begin
          command_valid = 1'b1;
          command_op    = COMMAND_MERGE;
          command_slot  = plan_slot;
          credit        = 1'b1;
          step_next     = STEP_IDLE;
        end else if (any_free) begin
          command_valid = 1'b1;
          command_op    = COMMAND_ALLOC;
          command_slot  = free_slot;
          step_next     = STEP_IDLE;
        end
      end

      default: step_next = STEP_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= STEP_IDLE;
    else
      step <= step_next;
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_op         <= request.op;
      plan_conn       <= request.conn;
      plan_page       <= load_page;
      plan_new_page   <= request.page;
      plan_prev       <= request.prev;
      plan_seq        <= request.seq;
      plan_retry      <= request.retry;
      plan_matched    <= matched;
      plan_slot       <= match_slot;
      plan_empty      <= matched && entry_empty[match_slot];
    end
  end

  // ------------------------------------------------------------------
  // Link access
  // ------------------------------------------------------------------
  // The first access of APPEND and EXTEND goes straight from the queue
  // head, and a request of a walking connection waits.
  link_t new_link;

  assign extend_rmw   = request.flag || (stopped && (entry_head[match_slot] == request.page));
  assign refetch_page = stopped ? entry_head[match_slot] : request.page;

  always_comb begin
    new_link         = '0;
    new_link.end_seq = request.seq;
  end

  always_comb begin
    access_valid = 1'b0;
    access_page  = request.page;
    access_write = 1'b0;
    access_data  = new_link;
    access_kind  = KIND_WRITE;
    access_aux   = request.seq;
    unique case (step)
      STEP_IDLE: begin
        if ((queue_count != 2'd0) && !walking) begin
          unique case (request.op)
            PC_APPEND: begin
              access_valid = 1'b1;
              access_write = 1'b1;
            end
            PC_EXTEND: begin
              access_valid = !stopped_empty;
              access_write = !extend_rmw;
              access_kind  = extend_rmw ? KIND_EXTEND : KIND_WRITE;
            end
            default: ;
          endcase
        end
      end
      STEP_REFETCH_READ: begin
        access_valid = 1'b1;
        access_page  = plan_page;
        access_kind  = KIND_REFETCH;
      end
      STEP_APPEND_PREV: begin
        access_valid = 1'b1;
        access_page  = plan_prev;
        access_kind  = KIND_APPEND;
        access_aux   = {12'd0, plan_new_page};
      end
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Retransmit request
  // ------------------------------------------------------------------
  assign rtx_request    = (step == STEP_RTX);
  assign rtx_data.conn  = plan_conn;
  assign rtx_data.page  = plan_page;
  assign rtx_data.retry = plan_retry;
  assign rtx_data.abort = (plan_op == PC_ABORT);

  assign busy = (step != STEP_IDLE) || (queue_count != 2'd0);

endmodule
