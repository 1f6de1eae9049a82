// ------------------------------------------------------------------
// qr_engine.sv  Flow-table update engine
// ------------------------------------------------------------------
module qr_engine
  import qr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            init_active,
  input  logic [10:0]                     init_addr,
  input  logic [TICK_W-1:0]               now,
  input  logic [RETRY_W-1:0]              retry_limit,

  input  logic                            request_valid,
  input  engine_req_t                     request,
  output logic                            request_ready,

  output logic                            walk_credit,
  input  logic [WALK_SLOTS-1:0]           slot_free,
  output logic [WALK_SLOTS:0]             walk_valid,
  output logic [WALK_SLOTS:0][CONN_W-1:0] walk_conn,

  output logic                            insert_valid,
  output insert_t                         insert,
  input  logic                            insert_ready,
  input  logic                            crowded,
  input  logic                            stale_high,
  input  logic                            credit_spent,

  output logic                            pc_valid,
  output pc_req_t                         pc,
  input  logic                            pc_ready,

  output logic                            count_expiry,
  output logic                            count_stale,
  output logic                            count_error,
  output logic                            stale_added,
  output logic                            credit_used,
  output logic                            stale_dropped,
  output logic                            busy
);

  localparam int INSERT_DEPTH = 2;
  localparam int PC_DEPTH     = 4;
  localparam int CHECK_BITS   = $bits(check_t);
  localparam int ACK_BITS     = $bits(ack_event_t);
  localparam int CHAIN_BITS   = $bits(chain_result_t);

  // ==================================================================
  // Grant
  // ==================================================================
  check_t            request_check;
  logic [CONN_W-1:0] request_conn;
  logic              grant;
  logic              request_walks;

  assign request_check = check_t'(request.payload[CHECK_BITS-1:0]);
  assign request_conn  = (request.kind == REQ_CHECK) ? request_check.conn : request.payload[CONN_W-1:0];
  assign grant         = request_valid && request_ready;
  assign request_walks = (request.kind == REQ_ACK) || (request.kind == REQ_CHECK);

  // ==================================================================
  // Flow-table macro
  // ==================================================================
  logic         write_pending;
  logic         wb_valid;
  logic [7:0]   wb_address;
  logic [127:0] wb_data;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  assign sram_write      = init_active || write_pending;
  assign sram_enable     = sram_write || grant;
  assign sram_write_data = init_active ? '0 : wb_data;

  always_comb begin
    if (init_active)
      sram_address = init_addr[7:0];
    else if (write_pending)
      sram_address = wb_address;
    else
      sram_address = request_conn[CONN_W-1:3];
  end

  qr_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ==================================================================
  // D stage: read in flight
  // ==================================================================
  logic              d_valid;
  req_kind_t         d_kind;
  logic [73:0]       d_payload;
  logic [CONN_W-1:0] d_conn;
  logic [TICK_W-1:0] d_now;

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= grant;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      d_kind    <= request.kind;
      d_payload <= request.payload;
      d_conn    <= request_conn;
      d_now     <= now;
    end
  end

  // Event RTO in 16-tick units
  tx_event_t        d_tx;
  ack_event_t       d_ack;
  logic [8:0]       tx_units;
  logic [RTO_W-1:0] tx_rto;
  logic [RTO_W-1:0] ack_rto;
  logic [RTO_W-1:0] d_event_rto;
  logic             d_keep_rto;

  assign d_tx  = tx_event_t'(d_payload);
  assign d_ack = ack_event_t'(d_payload[ACK_BITS-1:0]);

  assign tx_units = {1'b0, d_tx.rto_ticks[11:4]} + 9'(|d_tx.rto_ticks[3:0]);

  always_comb begin
    if (tx_units[8])
      tx_rto = RTO_CAP;
    else if (tx_units[7:0] < RTO_MIN)
      tx_rto = RTO_MIN;
    else
      tx_rto = tx_units[7:0];
  end

  assign ack_rto     = (d_ack.rto < RTO_MIN) ? RTO_MIN : d_ack.rto;
  assign d_event_rto = (d_kind == REQ_TX) ? tx_rto : ack_rto;
  assign d_keep_rto  = (d_kind == REQ_TX) ? (d_tx.rto_ticks == '0) : (d_ack.rto == '0);

  // Deadline and entry time for the event RTO
  logic [TICK_W-1:0] d_round_now;
  logic [TICK_W-1:0] d_event_deadline;
  logic [TICK_W-1:0] d_event_round;

  assign d_round_now      = d_now + TICK_W'(63);
  assign d_event_deadline = d_now + TICK_W'({d_event_rto, 4'b0});
  assign d_event_round    = d_round_now + TICK_W'({d_event_rto, 4'b0});

  // Word bypass
  // The write-back register cannot change on the edge that ends D, because
  // no event is in C while another is in D. The merge therefore sits in
  // front of the C registers and stays out of the C-stage loop.
  logic         d_hit;
  logic [127:0] d_word;
  logic [63:0]  d_record;
  logic [63:0]  d_other;

  assign d_hit    = wb_valid && (wb_address == d_conn[CONN_W-1:3]);
  assign d_word   = d_hit ? wb_data : sram_read_data;
  assign d_record = d_conn[2] ? d_word[127:64] : d_word[63:0];
  assign d_other  = d_conn[2] ? d_word[63:0] : d_word[127:64];

  // Walk slot lookup
  // Slots are only taken when an event leaves C, so the lookup made in D
  // still holds in C. A slot freed in between is simply taken again.
  logic [WALK_SLOTS-1:0] slot_valid;
  logic [CONN_W-1:0]     slot_conn [WALK_SLOTS];
  logic [WALK_SLOTS-1:0] slot_again;
  logic                  d_slot_held;
  logic [1:0]            d_slot;

  always_comb begin
    d_slot_held = 1'b0;
    d_slot      = '0;
    for (int i = WALK_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i])
        d_slot = 2'(i);
    end
    for (int i = 0; i < WALK_SLOTS; i++) begin
      if (slot_valid[i] && (slot_conn[i] == d_conn)) begin
        d_slot_held = 1'b1;
        d_slot      = 2'(i);
      end
    end
  end

  // ==================================================================
  // C stage: compare and next state
  // ==================================================================
  logic              c_valid;
  req_kind_t         c_kind;
  logic [73:0]       c_payload;
  logic [CONN_W-1:0] c_conn;
  logic [TICK_W-1:0] c_now;
  logic [TICK_W-1:0] c_round_now;
  logic [RTO_W-1:0]  c_event_rto;
  logic              c_keep_rto;
  logic [TICK_W-1:0] c_event_deadline;
  logic [6:0]        c_event_time;
  record_t           c_record;
  logic [63:0]       c_other;
  logic              c_slot_held;
  logic [1:0]        c_slot;

  always_ff @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      c_kind           <= d_kind;
      c_payload        <= d_payload;
      c_conn           <= d_conn;
      c_now            <= d_now;
      c_round_now      <= d_round_now;
      c_event_rto      <= d_event_rto;
      c_keep_rto       <= d_keep_rto;
      c_event_deadline <= d_event_deadline;
      c_event_time     <= d_event_round[TICK_W-1:6];
      c_record         <= record_t'(d_record);
      c_other          <= d_other;
      c_slot_held      <= d_slot_held;
      c_slot           <= d_slot;
    end
  end

  // Event fields
  tx_event_t     c_tx;
  ack_event_t    c_ack;
  check_t        c_check;
  chain_result_t c_chain;

  assign c_tx    = tx_event_t'(c_payload);
  assign c_ack   = ack_event_t'(c_payload[ACK_BITS-1:0]);
  assign c_check = check_t'(c_payload[CHECK_BITS-1:0]);
  assign c_chain = chain_result_t'(c_payload[CHAIN_BITS-1:0]);

  // Record arithmetic
  logic [RTO_W-1:0]  stored_rto;
  logic [RTO_W-1:0]  doubled_rto;
  logic [GEN_W-1:0]  next_gen;
  logic [TICK_W-1:0] kept_deadline;
  logic [TICK_W-1:0] kept_round;
  logic [TICK_W-1:0] doubled_deadline;
  logic [TICK_W-1:0] doubled_round;
  logic [6:0]        reinsert_time;
  logic              kept_before;
  logic              event_before;
  logic              deadline_due;

  assign stored_rto       = (c_record.rto == '0) ? RTO_MIN : c_record.rto;
  assign doubled_rto      = stored_rto[RTO_W-1] ? RTO_CAP : {stored_rto[RTO_W-2:0], 1'b0};
  assign next_gen         = (c_record.gen == '1) ? GEN_W'(1) : c_record.gen + GEN_W'(1);
  assign kept_deadline    = c_now + TICK_W'({stored_rto, 4'b0});
  assign kept_round       = c_round_now + TICK_W'({stored_rto, 4'b0});
  assign doubled_deadline = c_now + TICK_W'({doubled_rto, 4'b0});
  assign doubled_round    = c_round_now + TICK_W'({doubled_rto, 4'b0});
  assign reinsert_time    = c_record.deadline[TICK_W-1:6] + 7'(|c_record.deadline[5:0]);
  // Units of 64 ticks are compared, so a deadline that returns into the
  // unit of the current entry inserts nothing.
  assign kept_before      = unit_before(kept_round[TICK_W-1:6], c_record.entry_time);
  assign event_before     = unit_before(c_event_time, c_record.entry_time);
  assign deadline_due     = tick_due(c_now, c_record.deadline);

  // Restart target
  logic [TICK_W-1:0] restart_deadline;
  logic [6:0]        restart_time;
  logic              restart_before;

  assign restart_deadline = c_keep_rto ? kept_deadline : c_event_deadline;
  assign restart_time     = c_keep_rto ? kept_round[TICK_W-1:6] : c_event_time;
  assign restart_before   = c_keep_rto ? kept_before : event_before;

  // Next record and outputs
  record_t   next_record;
  logic      restart;
  logic      insert_push;
  insert_t   insert_entry;
  logic      pc_push;
  pc_req_t   pc_entry;
  logic      walk_used;
  logic      event_error;
  logic      event_expiry;
  logic      event_stale;
  logic      event_dropped;
  logic      event_leaves_stale;

  always_comb begin
    next_record           = c_record;
    restart               = 1'b0;
    insert_push           = 1'b0;
    insert_entry.conn     = c_conn;
    insert_entry.gen      = next_gen;
    insert_entry.deadline = restart_deadline;
    pc_push               = 1'b0;
    pc_entry              = '0;
    pc_entry.conn         = c_conn;
    pc_entry.slot         = c_slot;
    walk_used             = 1'b0;
    event_error           = 1'b0;
    event_expiry          = 1'b0;
    event_stale           = 1'b0;
    event_dropped         = 1'b0;
    event_leaves_stale    = 1'b0;

    case (c_kind)

      // TX arm
      REQ_TX: begin
        if (c_tx.cancel) begin
          next_record.armed = 1'b0;
        end else begin
          if (!c_keep_rto)
            next_record.rto = c_event_rto;
          restart = !c_record.armed || c_tx.restart;

          // An acknowledged single page is retired and the new page
          // starts the chain, so an expiry never refetches the old one.
          if (c_tx.append) begin
            pc_push             = 1'b1;
            pc_entry.op         = PC_APPEND;
            pc_entry.page       = c_tx.page;
            pc_entry.prev       = c_record.tail;
            pc_entry.prev_valid = c_record.chain_valid;
            pc_entry.seq        = c_tx.end_seq;
            pc_entry.flag       = c_record.chain_valid && c_record.acked;
            next_record.tail    = c_tx.page;
            next_record.acked   = 1'b0;
            if (c_record.chain_valid)
              event_error = (c_tx.tail != c_record.tail);
            if (!c_record.chain_valid || c_record.acked) begin
              next_record.head         = c_tx.page;
              next_record.chain_valid  = 1'b1;
              next_record.head_refetch = 1'b0;
            end
          end else if (c_record.chain_valid && (c_tx.page == c_record.tail)) begin
            // Only a head that may carry a refetch is read and written
            // back. Every other tail is written blind.
            pc_push           = 1'b1;
            pc_entry.op       = PC_EXTEND;
            pc_entry.page     = c_record.tail;
            pc_entry.seq      = c_tx.end_seq;
            pc_entry.flag     = (c_record.head == c_record.tail) && c_record.head_refetch;
            next_record.acked = 1'b0;
          end else begin
            event_error = 1'b1;
          end
        end
      end

      // ACK
      REQ_ACK: begin
        if (!c_keep_rto)
          next_record.rto = c_event_rto;

        // An acknowledged chain has nothing to walk unless it is closed
        if (c_record.chain_valid && (!c_record.acked || c_ack.close)) begin
          pc_push       = 1'b1;
          walk_used     = 1'b1;
          pc_entry.op   = PC_WALK;
          pc_entry.page = c_record.head;
          pc_entry.prev = c_record.tail;
          pc_entry.seq  = c_ack.seq;
          pc_entry.flag = c_ack.close;
        end

        if (c_ack.close) begin
          next_record.armed = 1'b0;
          next_record.retry = '0;
        end else begin
          restart = c_record.armed && c_ack.new_data;
        end
      end

      // Expiry check
      REQ_CHECK: begin
        insert_entry.gen      = c_record.gen;
        insert_entry.deadline = c_record.deadline;

        if ((c_check.gen != c_record.gen) || !c_record.pending) begin
          event_stale   = 1'b1;
          event_dropped = 1'b1;
        end else if (!c_record.armed) begin
          next_record.pending = 1'b0;
          event_stale         = 1'b1;
        end else if (!deadline_due) begin
          next_record.entry_time = reinsert_time;
          insert_push            = 1'b1;
        end else begin
          event_expiry        = 1'b1;
          next_record.pending = 1'b0;

          if (!c_record.chain_valid) begin
            next_record.armed = 1'b0;
          end else if (c_record.retry >= retry_limit) begin
            next_record.armed = 1'b0;
            next_record.retry = '0;
            pc_push           = 1'b1;
            walk_used         = 1'b1;
            pc_entry.op       = PC_ABORT;
            pc_entry.page     = c_record.head;
            pc_entry.prev     = c_record.tail;
            pc_entry.retry    = c_record.retry;
          end else begin
            next_record.retry        = c_record.retry + RETRY_W'(1);
            next_record.rto          = doubled_rto;
            next_record.deadline     = doubled_deadline;
            next_record.gen          = next_gen;
            next_record.pending      = 1'b1;
            next_record.entry_time   = doubled_round[TICK_W-1:6];
            next_record.head_refetch = 1'b1;
            insert_push              = 1'b1;
            insert_entry.gen         = next_gen;
            insert_entry.deadline    = doubled_deadline;
            pc_push                  = 1'b1;
            pc_entry.op              = PC_REFETCH;
            pc_entry.page            = c_record.head;
            pc_entry.retry           = c_record.retry + RETRY_W'(1);
          end
        end
      end

      // Chain result
      REQ_CHAIN: begin
        pc_push     = 1'b1;
        pc_entry.op = PC_CLOSE;
        if (!c_chain.empty) begin
          next_record.head = c_chain.head;
          if (c_chain.head != c_record.head)
            next_record.head_refetch = 1'b0;
          if (c_chain.covered) begin
            next_record.armed = 1'b0;
            next_record.acked = 1'b1;
          end
        end else if (c_chain.tail == c_record.tail) begin
          next_record.chain_valid  = 1'b0;
          next_record.armed        = 1'b0;
          next_record.acked        = 1'b0;
          next_record.head_refetch = 1'b0;
        end
      end

      default: ;
    endcase

    // Restart
    // While the wheel is crowded, or holds many stale entries while the
    // restart credit is spent and this engine's insert queue holds an
    // insert, a deadline moved earlier keeps the current, later entry,
    // which finds the deadline due when scanned.
    if (restart) begin
      next_record.armed    = 1'b1;
      next_record.deadline = restart_deadline;
      next_record.retry    = '0;
      if (!c_record.pending || (restart_before && !crowded && !(stale_high && credit_spent && insert_valid))) begin
        next_record.gen        = next_gen;
        next_record.pending    = 1'b1;
        next_record.entry_time = restart_time;
        insert_push            = 1'b1;
        event_leaves_stale     = c_record.pending;
      end
    end
  end

  // Outputs this event may produce, for the room check
  logic c_may_insert;
  logic c_may_pc;

  assign c_may_insert = c_valid && (((c_kind == REQ_TX) && !c_tx.cancel) ||
                                    ((c_kind == REQ_ACK) && c_ack.new_data && !c_ack.close) ||
                                    (c_kind == REQ_CHECK));
  assign c_may_pc     = c_valid && !((c_kind == REQ_TX) && c_tx.cancel);

  // ==================================================================
  // W stage: write-back register
  // ==================================================================
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      write_pending <= 1'b0;
      wb_valid      <= 1'b0;
    end else begin
      write_pending <= c_valid;
      if (c_valid)
        wb_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      wb_address <= c_conn[CONN_W-1:3];
      wb_data    <= c_conn[2] ? {next_record, c_other} : {c_other, next_record};
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_expiry <= 1'b0;
      count_stale  <= 1'b0;
      count_error  <= 1'b0;
    end else begin
      count_expiry <= c_valid && event_expiry;
      count_stale  <= c_valid && event_stale;
      count_error  <= c_valid && event_error;
    end
  end

  // Stale wheel entries left and dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_added   <= 1'b0;
      stale_dropped <= 1'b0;
    end else begin
      stale_added   <= c_valid && event_leaves_stale;
      stale_dropped <= c_valid && event_dropped;
    end
  end

  // Arms and restarts that move a deadline earlier, each of which uses a
  // restart credit; registered where they are counted
  assign credit_used = c_valid && restart && (!c_record.pending || restart_before);

  // ==================================================================
  // Walk slots
  // ==================================================================
  // A WALK or ABORT sent to a held slot may reach the page-chain unit after
  // the CLOSE that frees the entry, and then takes the entry again. The
  // again flag marks such a request since the last CLOSE, so the free that
  // follows keeps the slot.
  logic slot_walk;
  logic slot_close;
  logic c_walks;
  logic d_walks;
  int   slots_open;

  assign slot_walk  = c_valid && walk_used;
  assign slot_close = c_valid && (c_kind == REQ_CHAIN) && c_slot_held;
  assign c_walks    = c_valid && ((c_kind == REQ_ACK) || (c_kind == REQ_CHECK));
  assign d_walks    = d_valid && ((d_kind == REQ_ACK) || (d_kind == REQ_CHECK));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_again <= '0;
    end else begin
      for (int i = 0; i < WALK_SLOTS; i++) begin
        if (slot_walk && (c_slot == 2'(i))) begin
          slot_valid[i] <= 1'b1;
          slot_again[i] <= slot_valid[i] && !slot_free[i];
        end else if (slot_free[i]) begin
          slot_valid[i] <= slot_again[i];
          slot_again[i] <= 1'b0;
        end else if (slot_close && (c_slot == 2'(i))) begin
          slot_again[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_SLOTS; i++) begin
      if (slot_walk && (c_slot == 2'(i)))
        slot_conn[i] <= c_conn;
    end
  end

  // Free slots beyond those an ACK or CHECK in flight may take
  always_comb begin
    slots_open = 0;
    for (int i = 0; i < WALK_SLOTS; i++)
      slots_open = slots_open + int'(!slot_valid[i]);
  end

  assign walk_credit = slots_open > (int'(d_walks) + int'(c_walks));

  // Connections whose TX events and expiry checks the arbiter holds back
  always_comb begin
    for (int i = 0; i < WALK_SLOTS; i++) begin
      walk_valid[i] = slot_valid[i];
      walk_conn[i]  = slot_conn[i];
    end
    walk_valid[WALK_SLOTS] = c_walks;
    walk_conn[WALK_SLOTS]  = c_conn;
  end

  // ==================================================================
  // Insert FIFO
  // ==================================================================
  // An entry is written whenever an event leaves C. The room check at the
  // grant keeps the entry under the write pointer free at that time.
  insert_t                         insert_buffer [INSERT_DEPTH];
  logic [$clog2(INSERT_DEPTH)-1:0] insert_write;
  logic [$clog2(INSERT_DEPTH)-1:0] insert_read;
  logic [$clog2(INSERT_DEPTH):0]   insert_count;
  logic                            insert_pop;
  logic                            insert_add;

  assign insert_add   = c_valid && insert_push;

  assign insert_pop   = insert_valid && insert_ready;
  assign insert_valid = (insert_count != '0);
  assign insert       = insert_buffer[insert_read];

  always_ff @(posedge clk) begin
    if (c_valid)
      insert_buffer[insert_write] <= insert_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_write <= '0;
      insert_read  <= '0;
      insert_count <= '0;
    end else begin
      if (insert_add)
        insert_write <= insert_write + 1'b1;
      if (insert_pop)
        insert_read <= insert_read + 1'b1;
      insert_count <= insert_count + ($clog2(INSERT_DEPTH)+1)'(insert_add)
                                   - ($clog2(INSERT_DEPTH)+1)'(insert_pop);
    end
  end

  // ==================================================================
  // Page-chain request FIFO
  // ==================================================================
  pc_req_t                     pc_buffer [PC_DEPTH];
  logic [$clog2(PC_DEPTH)-1:0] pc_write;
  logic [$clog2(PC_DEPTH)-1:0] pc_read;
  logic [$clog2(PC_DEPTH):0]   pc_count;
  logic                        pc_pop;
  logic                        pc_add;

  assign pc_add   = c_valid && pc_push;
  assign pc_pop   = pc_valid && pc_ready;
  assign pc_valid = (pc_count != '0);
  assign pc       = pc_buffer[pc_read];

  always_ff @(posedge clk) begin
    if (c_valid)
      pc_buffer[pc_write] <= pc_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_write <= '0;
      pc_read  <= '0;
      pc_count <= '0;
    end else begin
      if (pc_add)
        pc_write <= pc_write + 1'b1;
      if (pc_pop)
        pc_read <= pc_read + 1'b1;
      pc_count <= pc_count + ($clog2(PC_DEPTH)+1)'(pc_add) - ($clog2(PC_DEPTH)+1)'(pc_pop);
    end
  end

  // ==================================================================
  // Ready and busy
  // ==================================================================
  // Room is counted for the event in C and the new one, each as if it
  // produced an insert and a request. Pops on the grant edge are not
  // counted, so ready stays a function of registers only.
  logic insert_room;
  logic pc_room;

  assign insert_room = (32'(insert_count) + 32'(c_may_insert)) <= (INSERT_DEPTH - 1);
  assign pc_room     = (32'(pc_count) + 32'(c_may_pc)) <= (PC_DEPTH - 1);

  assign request_ready = !rst && !init_active && !d_valid && !write_pending && insert_room && pc_room;

  assign busy = d_valid || c_valid || write_pending || insert_valid || pc_valid || (|slot_valid);

  // ==================================================================
  // Assertions
  // ==================================================================
  // Every grant writes its word back exactly three edges later, which
  // gives the six-cycle ACK commit with the pin register and bank queue.
  grant_to_write : assert property (
    @(posedge clk) disable iff (rst)
    ($past(grant, 3) && !$past(rst, 2) && !$past(rst, 1)) |->
      (sram_write && !init_active && (sram_address == $past(request_conn[CONN_W-1:3], 3)))
  );

  bank_match : assert property (
    @(posedge clk) disable iff (rst)
    grant |-> (request_conn[1:0] == BANK[1:0])
  );

  slot_held : assert property (
    @(posedge clk) disable iff (rst)
    (grant && request_walks) |-> walk_credit
  );

  slot_taken : assert property (
    @(posedge clk) disable iff (rst)
    slot_walk |-> (c_slot_held || !slot_valid[c_slot])
  );

endmodule
