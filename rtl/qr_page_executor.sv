// ------------------------------------------------------------------
// qr_page_executor.sv  In-order executor of one engine's requests
// ------------------------------------------------------------------
module qr_page_executor
  import qr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          init_active,

  input  logic                          pc_valid,
  input  pc_req_t                       pc,
  output logic                          pc_ready,

  // This engine's walk-table entries, one per walk slot
  input  logic [WALK_SLOTS-1:0][1:0]    entry_state,
  input  logic [WALK_SLOTS-1:0][10:0]   entry_conn,
  input  logic [WALK_SLOTS-1:0][11:0]   entry_head,
  input  logic [WALK_SLOTS-1:0]         entry_empty,
  input  logic [WALK_SLOTS-1:0]         entry_open,

  output logic                          command_valid,
  output logic [2:0]                    command_op,
  output logic [1:0]                    command_slot,
  output logic [10:0]                   command_conn,
  output logic [11:0]                   command_head,
  output logic [11:0]                   command_tail,
  output logic [23:0]                   command_seq,
  output logic                          command_flush,
  output logic                          error,

  output logic                          access_valid,
  output logic [11:0]                   access_page,
  output logic                          access_write,
  output link_t                         access_data,
  output logic [2:0]                    access_kind,
  output logic [23:0]                   access_aux,
  output logic [10:0]                   access_conn,
  input  logic                          access_grant,

  input  logic                          refetch_valid,
  input  logic                          refetch_issue,

  output logic                          rtx_request,
  output rtx_request_t                  rtx_data,
  input  logic                          rtx_grant,

  output logic                          busy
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
  localparam logic [2:0] KIND_RETIRE  = 3'd6;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_APPEND_NEW,
    STEP_APPEND_PREV,
    STEP_APPEND_FINISH,
    STEP_REFETCH_READ,
    STEP_REFETCH_WAIT,
    STEP_RTX,
    STEP_ABORT_FLUSH
  } step_t;

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------
  // The head of the queue has a register of its own, so the decode
  // starts from flops without a read-pointer multiplexer.
  pc_req_t request;
  logic    request_valid;
  pc_req_t spare;
  logic    spare_valid;
  logic    queue_pop;
  logic    queue_push;
  logic    head_load;
  logic    request_valid_next;
  logic    spare_valid_next;

  assign queue_push = pc_valid && pc_ready;
  assign head_load  = !request_valid || queue_pop;

  always_comb begin
    request_valid_next = request_valid && !queue_pop;
    spare_valid_next   = spare_valid;
    if (head_load) begin
      request_valid_next = spare_valid || queue_push;
      spare_valid_next   = spare_valid && queue_push;
    end else if (queue_push) begin
      spare_valid_next   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      spare_valid   <= 1'b0;
      pc_ready      <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      spare_valid   <= spare_valid_next;
      pc_ready      <= !init_active && !(request_valid_next && spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || queue_push))
      request <= spare_valid ? spare : pc;
    if (queue_push && (spare_valid || !head_load))
      spare <= pc;
  end

  // ------------------------------------------------------------------
  // Entry match
  // ------------------------------------------------------------------
  // Requests of this engine carry conn[1:0] equal to the engine number, so
  // only the engine's own entries can hold their connection. WALK and
  // ABORT name their entry by slot, the others find it by connection.
  logic [WALK_SLOTS-1:0] match;
  logic                  matched;
  logic [1:0]            match_slot;
  logic                  walking;
  logic                  stopped;
  logic                  stopped_empty;
  logic [1:0]            named_state;
  logic                  named_used;

  always_comb begin
    match_slot = '0;
    for (int k = 0; k < WALK_SLOTS; k++) begin
      match[k] = (entry_state[k] != ENTRY_FREE) && (entry_conn[k] == request.conn);
      if (match[k])
        match_slot = 2'(k);
    end
    matched       = |match;
    walking       = matched && (entry_state[match_slot] == ENTRY_WALKING);
    stopped       = matched && (entry_state[match_slot] == ENTRY_STOPPED);
    stopped_empty = stopped && entry_empty[match_slot];
    named_state   = entry_state[request.slot];
    named_used    = (named_state != ENTRY_FREE);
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
  logic               plan_prev_valid;
  logic               plan_retire;
  logic [23:0]        plan_seq;
  logic [3:0]         plan_retry;
  logic               plan_matched;
  logic [1:0]         plan_slot;
  logic               plan_empty;

  step_t              step_next;
  logic               plan_load;
  logic [11:0]        load_page;
  logic               extend_rmw;
  logic [11:0]        refetch_page;
  link_t              new_link;

  logic               access_load;
  logic               access_valid_next;
  logic [11:0]        access_page_next;
  logic               access_write_next;
  logic [2:0]         access_kind_next;
  logic [23:0]        access_aux_next;

  assign extend_rmw   = request.flag || (stopped && (entry_head[match_slot] == request.page));
  assign refetch_page = stopped ? entry_head[match_slot] : request.page;

  always_comb begin
    new_link         = '0;
    new_link.end_seq = request.seq;
  end

  // ------------------------------------------------------------------
  // Decode and sequencing
  // ------------------------------------------------------------------
  always_comb begin
    step_next         = step;
    queue_pop         = 1'b0;
    plan_load         = 1'b0;
    load_page         = request.page;
    command_valid     = 1'b0;
    command_op        = COMMAND_ALLOC;
    command_slot      = request.slot;
    command_conn      = request.conn;
    command_head      = request.page;
    command_tail      = request.prev;
    command_seq       = request.seq;
    command_flush     = request.flag;
    error             = 1'b0;
    access_load       = 1'b0;
    access_valid_next = 1'b0;
    access_page_next  = request.page;
    access_write_next = 1'b0;
    access_kind_next  = KIND_WRITE;
    access_aux_next   = request.seq;

    unique case (step)

      STEP_IDLE: begin
        if (request_valid) begin
          unique case (request.op)

            // WALK merges into its slot's entry or allocates it
            PC_WALK: begin
              queue_pop     = 1'b1;
              command_valid = 1'b1;
              command_op    = named_used ? COMMAND_MERGE : COMMAND_ALLOC;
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
              if (!walking && !access_valid) begin
                queue_pop         = 1'b1;
                plan_load         = 1'b1;
                access_load       = 1'b1;
                access_valid_next = 1'b1;
                access_write_next = 1'b1;
                step_next         = STEP_APPEND_NEW;
              end
            end

            // EXTEND, read-modify-write when the page can hold a refetch.
            // The access is left pending while later requests go on.
            PC_EXTEND: begin
              if (stopped_empty) begin
                queue_pop = 1'b1;
                error     = 1'b1;
              end else if (!walking && !access_valid) begin
                queue_pop         = 1'b1;
                access_load       = 1'b1;
                access_valid_next = 1'b1;
                access_write_next = !extend_rmw;
                access_kind_next  = extend_rmw ? KIND_EXTEND : KIND_WRITE;
              end
            end

            // REFETCH of the entry's head when stopped
            PC_REFETCH: begin
              if (stopped_empty) begin
                queue_pop = 1'b1;
              end else if (!walking && !access_valid) begin
                queue_pop         = 1'b1;
                plan_load         = 1'b1;
                load_page         = refetch_page;
                access_load       = 1'b1;
                access_valid_next = 1'b1;
                access_page_next  = refetch_page;
                access_kind_next  = KIND_REFETCH;
                step_next         = STEP_REFETCH_READ;
              end
            end

            // ABORT issues first and flushes after. An empty entry's head
            // has been released, so the request's own page is reported.
            PC_ABORT: begin
              if (named_state != ENTRY_WALKING) begin
                queue_pop = 1'b1;
                plan_load = 1'b1;
                if ((named_state == ENTRY_STOPPED) && !entry_empty[request.slot])
                  load_page = entry_head[request.slot];
                step_next = STEP_RTX;
              end
            end

            default: queue_pop = 1'b1;
          endcase
        end
      end

      // APPEND links behind prev unless the entry is empty. Without an
      // entry the link of prev is left pending like an EXTEND. A retired
      // prev is read instead and released or held by the link bank.
      STEP_APPEND_NEW: begin
        if (access_grant) begin
          access_load = 1'b1;
          if (plan_retire) begin
            access_valid_next = 1'b1;
            access_page_next  = plan_prev;
            access_kind_next  = KIND_RETIRE;
            step_next         = STEP_IDLE;
          end else if (plan_matched && plan_empty) begin
            step_next = STEP_APPEND_FINISH;
          end else if (plan_prev_valid) begin
            access_valid_next = 1'b1;
            access_page_next  = plan_prev;
            access_kind_next  = KIND_APPEND;
            access_aux_next   = {12'd0, plan_new_page};
            step_next         = plan_matched ? STEP_APPEND_PREV : STEP_IDLE;
          end else begin
            step_next = plan_matched ? STEP_APPEND_FINISH : STEP_IDLE;
          end
        end
      end

      STEP_APPEND_PREV: begin
        if (access_grant) begin
          access_load = 1'b1;
          step_next   = STEP_APPEND_FINISH;
        end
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
        if (access_grant) begin
          access_load = 1'b1;
          step_next   = STEP_REFETCH_WAIT;
        end
      end

      STEP_REFETCH_WAIT: begin
        if (refetch_valid)
          step_next = refetch_issue ? STEP_RTX : STEP_IDLE;
      end

      STEP_RTX: begin
        if (rtx_grant)
          step_next = (plan_op == PC_ABORT) ? STEP_ABORT_FLUSH : STEP_IDLE;
      end

      // ABORT flush, as a WALK with flush. Only this executor changes the
      // entry's state between the ABORT and here, so the plan still holds.
      STEP_ABORT_FLUSH: begin
        command_valid = 1'b1;
        command_op    = plan_matched ? COMMAND_MERGE : COMMAND_ALLOC;
        command_slot  = plan_slot;
        command_conn  = plan_conn;
        command_head  = plan_page;
        command_tail  = plan_prev;
        command_seq   = plan_seq;
        command_flush = 1'b1;
        step_next     = STEP_IDLE;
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
      plan_prev_valid <= request.prev_valid;
      plan_retire     <= (request.op == PC_APPEND) && request.flag;
      plan_seq        <= request.seq;
      plan_retry      <= request.retry;
      if (request.op == PC_ABORT) begin
        plan_matched <= named_used;
        plan_slot    <= request.slot;
        plan_empty   <= named_used && entry_empty[request.slot];
      end else begin
        plan_matched <= matched;
        plan_slot    <= match_slot;
        plan_empty   <= matched && entry_empty[match_slot];
      end
    end
  end

  // ------------------------------------------------------------------
  // Link access
  // ------------------------------------------------------------------
  // Each access is presented from registers, so the port arbiter sees
  // flops only. A walk step of the same connection waits while an access
  // is pending, because the step may read the page that it writes.
  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else if (access_load)
      access_valid <= access_valid_next;
    else if (access_grant)
      access_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (access_load && access_valid_next) begin
      access_page  <= access_page_next;
      access_write <= access_write_next;
      access_data  <= new_link;
      access_kind  <= access_kind_next;
      access_aux   <= access_aux_next;
      access_conn  <= (step == STEP_IDLE) ? request.conn : plan_conn;
    end
  end

  // ------------------------------------------------------------------
  // Retransmit request
  // ------------------------------------------------------------------
  assign rtx_request    = (step == STEP_RTX);
  assign rtx_data.conn  = plan_conn;
  assign rtx_data.page  = plan_page;
  assign rtx_data.retry = plan_retry;
  assign rtx_data.abort = (plan_op == PC_ABORT);

  assign busy = (step != STEP_IDLE) || request_valid || spare_valid || access_valid;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The engine names a slot in use only for the connection that holds it.
  always_ff @(posedge clk) begin
    if (!rst && request_valid && (step == STEP_IDLE)
        && ((request.op == PC_WALK) || (request.op == PC_ABORT))) begin
      slot_in_range : assert (request.slot < 2'(WALK_SLOTS));
      slot_owner    : assert (!named_used || (entry_conn[request.slot] == request.conn));
    end
  end

  // A retiring APPEND comes from a connection without a walk slot, so no
  // entry can hold its connection.
  always_ff @(posedge clk) begin
    if (!rst && request_valid && (step == STEP_IDLE) && (request.op == PC_APPEND) && request.flag)
      retire_unwalked : assert (!matched && request.prev_valid);
  end

endmodule
