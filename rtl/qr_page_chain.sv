// ------------------------------------------------------------------
// qr_page_chain.sv  Page-chain unit
// ------------------------------------------------------------------
module qr_page_chain
  import qr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       init_active,
  input  logic [10:0]                init_addr,

  input  logic [3:0]                 pc_valid,
  input  pc_req_t [3:0]              pc,
  output logic [3:0]                 pc_ready,
  output logic [3:0][WALK_SLOTS-1:0] slot_free,

  output logic [3:0]                 chain_valid,
  output chain_result_t [3:0]        chain,
  input  logic [3:0]                 chain_ready,

  input  logic                       rfd_valid,
  input  logic [11:0]                rfd_page,
  output logic                       rfd_ready,

  output logic                       rtx_valid,
  output rtx_request_t               rtx,
  input  logic                       rtx_ready,

  output logic                       release_valid,
  output logic [11:0]                release_page,
  input  logic                       release_ready,

  output logic                       count_error,
  output logic                       count_release,
  output logic                       busy
);

  // ------------------------------------------------------------------
  // Link requesters
  // ------------------------------------------------------------------
  // Walkers come first, then one executor per engine and refetch-done.
  // The executors and refetch-done go ahead of the walkers at the port on
  // two cycles of three, because each executor holds up every request of
  // its engine.
  localparam int ENTRIES       = 4 * WALK_SLOTS;
  localparam int EXECUTOR_BASE = ENTRIES;
  localparam int RFD_INDEX     = ENTRIES + 4;
  localparam int REQUESTERS    = ENTRIES + 5;
  localparam int TAG_W         = $clog2(REQUESTERS);
  localparam int AUX_W         = SEQ_W + 2;

  localparam logic [2:0] KIND_WALK    = 3'd1;
  localparam logic [2:0] KIND_REFETCH = 3'd4;
  localparam logic [2:0] KIND_RFD     = 3'd5;
  localparam logic [2:0] KIND_RETIRE  = 3'd6;

  logic [REQUESTERS-1:0]            request_valid;
  logic [REQUESTERS-1:0][11:0]      request_page;
  logic [REQUESTERS-1:0]            request_write;
  logic [REQUESTERS-1:0][38:0]      request_data;
  logic [REQUESTERS-1:0][2:0]       request_kind;
  logic [REQUESTERS-1:0][AUX_W-1:0] request_aux;
  logic [REQUESTERS-1:0]            request_grant;

  logic [1:0][REQUESTERS-1:0]  bank_valid;
  logic [1:0][REQUESTERS-1:0]  bank_grant;
  logic [REQUESTERS-1:0][10:0] request_address;

  // Bank responses
  logic [1:0]                  response_valid;
  logic [1:0][2:0]             response_kind;
  logic [1:0][TAG_W-1:0]       response_tag;
  logic [1:0][10:0]            response_address;
  logic [1:0][AUX_W-1:0]       response_aux;
  link_t [1:0]                 response_link;
  logic [1:0]                  walk_hold;
  logic [1:0]                  bank_access;
  logic [1:0]                  bank_busy;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      request_address[i] = request_page[i][10:0];
      for (int b = 0; b < 2; b++)
        bank_valid[b][i] = request_valid[i] && (request_page[i][11] == 1'(b));
    end
    request_grant = bank_grant[0] | bank_grant[1];
  end

  // ------------------------------------------------------------------
  // Link banks
  // ------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    qr_page_link_bank #(
      .REQUESTERS (REQUESTERS),
      .AUX_W      (AUX_W),
      .FIRST      (REQUESTERS'({5'b11111, ENTRIES'(0)}))
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .init_active      (init_active),
      .init_addr        (init_addr),
      .request_valid    (bank_valid[b]),
      .request_address  (request_address),
      .request_write    (request_write),
      .request_data     (request_data),
      .request_kind     (request_kind),
      .request_aux      (request_aux),
      .grant            (bank_grant[b]),
      .response_valid   (response_valid[b]),
      .response_kind    (response_kind[b]),
      .response_tag     (response_tag[b]),
      .response_address (response_address[b]),
      .response_aux     (response_aux[b]),
      .response_link    (response_link[b]),
      .walk_hold        (walk_hold[b]),
      .access           (bank_access[b]),
      .busy             (bank_busy[b])
    );
  end

  // ------------------------------------------------------------------
  // Walk table
  // ------------------------------------------------------------------
  logic [3:0]            command_valid;
  logic [3:0][2:0]       command_op;
  logic [3:0][1:0]       command_slot;
  logic [3:0][10:0]      command_conn;
  logic [3:0][11:0]      command_head;
  logic [3:0][11:0]      command_tail;
  logic [3:0][23:0]      command_seq;
  logic [3:0]            command_flush;

  logic [ENTRIES-1:0][1:0]  view_state;
  logic [ENTRIES-1:0][10:0] view_conn;
  logic [ENTRIES-1:0][11:0] view_head;
  logic [ENTRIES-1:0]       view_empty;
  logic [ENTRIES-1:0]       view_open;

  logic [ENTRIES-1:0]       step_valid;
  logic [ENTRIES-1:0][11:0] step_page;
  logic [ENTRIES-1:0][AUX_W-1:0] step_aux;
  logic [1:0]               walk_response;
  logic [1:0][3:0]          walk_entry;
  logic [1:0][11:0]         walk_page;
  logic [1:0][AUX_W-1:0]    walk_aux;

  logic [ENTRIES-1:0]       entry_release;
  logic [ENTRIES-1:0][11:0] entry_release_page;
  logic [ENTRIES+4:0]       release_taken;
  logic                     walk_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      walk_response[b] = response_valid[b] && (response_kind[b] == KIND_WALK);
      walk_entry[b]    = response_tag[b][3:0];
      walk_page[b]     = {1'(b), response_address[b]};
      walk_aux[b]      = response_aux[b];
    end
  end

  qr_page_walk_table #(
    .ENTRIES (ENTRIES)
  ) u_walk_table (
    .clk             (clk),
    .rst             (rst),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .command_slot    (command_slot),
    .command_conn    (command_conn),
    .command_head    (command_head),
    .command_tail    (command_tail),
    .command_seq     (command_seq),
    .command_flush   (command_flush),
    .slot_free       (slot_free),
    .view_state      (view_state),
    .view_conn       (view_conn),
    .view_head       (view_head),
    .view_empty      (view_empty),
    .view_open       (view_open),
    .step_valid      (step_valid),
    .step_page       (step_page),
    .step_aux        (step_aux),
    .step_grant      (request_grant[ENTRIES-1:0]),
    .response_valid  (walk_response),
    .response_entry  (walk_entry),
    .response_page   (walk_page),
    .response_aux    (walk_aux),
    .response_link   (response_link),
    .walk_hold       (walk_hold),
    .chain_valid     (chain_valid),
    .chain           (chain),
    .chain_ready     (chain_ready),
    .release_pending (entry_release),
    .release_page    (entry_release_page),
    .release_taken   (release_taken[ENTRIES-1:0]),
    .busy            (walk_busy)
  );

  // ------------------------------------------------------------------
  // Executors
  // ------------------------------------------------------------------
  logic [3:0]            executor_error;
  logic [3:0]            executor_busy;
  logic [3:0]            refetch_valid;
  logic [3:0]            refetch_issue;
  logic [3:0]            rtx_request;
  rtx_request_t          rtx_data [4];
  logic [3:0]            rtx_grant;

  logic [3:0]            access_valid;
  logic [3:0][11:0]      access_page;
  logic [3:0]            access_write;
  logic [3:0][38:0]      access_data;
  logic [3:0][2:0]       access_kind;
  logic [3:0][23:0]      access_aux;
  logic [3:0][10:0]      access_conn;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      refetch_valid[e] = 1'b0;
      refetch_issue[e] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (response_valid[b] && (response_kind[b] == KIND_REFETCH)
            && (response_tag[b] == TAG_W'(EXECUTOR_BASE + e))) begin
          refetch_valid[e] = 1'b1;
          refetch_issue[e] = !response_link[b].refetch;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_executor
    qr_page_executor u_executor (
      .clk           (clk),
      .rst           (rst),
      .init_active   (init_active),
      .pc_valid      (pc_valid[e]),
      .pc            (pc[e]),
      .pc_ready      (pc_ready[e]),
      .entry_state   (view_state[e*WALK_SLOTS +: WALK_SLOTS]),
      .entry_conn    (view_conn[e*WALK_SLOTS +: WALK_SLOTS]),
      .entry_head    (view_head[e*WALK_SLOTS +: WALK_SLOTS]),
      .entry_empty   (view_empty[e*WALK_SLOTS +: WALK_SLOTS]),
      .entry_open    (view_open[e*WALK_SLOTS +: WALK_SLOTS]),
      .command_valid (command_valid[e]),
      .command_op    (command_op[e]),
      .command_slot  (command_slot[e]),
      .command_conn  (command_conn[e]),
      .command_head  (command_head[e]),
      .command_tail  (command_tail[e]),
      .command_seq   (command_seq[e]),
      .command_flush (command_flush[e]),
      .error         (executor_error[e]),
      .access_valid  (access_valid[e]),
      .access_page   (access_page[e]),
      .access_write  (access_write[e]),
      .access_data   (access_data[e]),
      .access_kind   (access_kind[e]),
      .access_aux    (access_aux[e]),
      .access_conn   (access_conn[e]),
      .access_grant  (request_grant[EXECUTOR_BASE+e]),
      .refetch_valid (refetch_valid[e]),
      .refetch_issue (refetch_issue[e]),
      .rtx_request   (rtx_request[e]),
      .rtx_data      (rtx_data[e]),
      .rtx_grant     (rtx_grant[e]),
      .busy          (executor_busy[e])
    );
  end

  // ------------------------------------------------------------------
  // Refetch-done
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    RFD_IDLE,
    RFD_READ,
    RFD_WAIT
  } rfd_step_t;

  rfd_step_t   rfd_step;
  logic [11:0] rfd_held_page;
  logic        rfd_response;
  logic        rfd_refetch;
  logic        rfd_held;
  logic        rfd_release;
  logic [11:0] rfd_release_page;
  logic        rfd_error;


  always_comb begin
    rfd_response = 1'b0;
    rfd_refetch  = 1'b0;
    rfd_held     = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (response_valid[b] && (response_kind[b] == KIND_RFD)) begin
        rfd_response = 1'b1;
        rfd_refetch  = response_link[b].refetch;
        rfd_held     = response_link[b].held;
      end
    end
    rfd_error = rfd_response && !rfd_refetch;
  end

  // A read waits for the release slot, so its release always has room
  logic rfd_request;

  assign rfd_request = (rfd_step == RFD_READ) && !rfd_release;

  rfd_step_t rfd_step_next;

  always_comb begin
    rfd_step_next = rfd_step;
    unique case (rfd_step)
      RFD_IDLE: if (rfd_valid && rfd_ready) rfd_step_next = RFD_READ;
      RFD_READ: if (request_grant[RFD_INDEX]) rfd_step_next = RFD_WAIT;
      RFD_WAIT: if (rfd_response) rfd_step_next = RFD_IDLE;
      default:  rfd_step_next = RFD_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rfd_step    <= RFD_IDLE;
      rfd_ready   <= 1'b0;
      rfd_release <= 1'b0;
    end else begin
      rfd_step  <= rfd_step_next;
      rfd_ready <= !init_active && (rfd_step_next == RFD_IDLE);
      if (rfd_response && rfd_refetch && rfd_held)
        rfd_release <= 1'b1;
      else if (release_taken[ENTRIES])
        rfd_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rfd_valid && rfd_ready)
      rfd_held_page <= rfd_page;
    if (rfd_response)
      rfd_release_page <= rfd_held_page;
  end

  // ------------------------------------------------------------------
  // Retired pages
  // ------------------------------------------------------------------
  // Each executor has one release slot for the page that its APPEND
  // retires. The retire read waits while a read of the executor is in
  // flight or its slot is full, so a release always has room.
  logic [3:0]       retire_wait;
  logic [3:0]       retire_release;
  logic [3:0][11:0] retire_page;
  logic [3:0]       retire_response;
  logic [3:0]       retire_free;
  logic [3:0][11:0] retire_response_page;
  logic [3:0]       retire_blocked;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      retire_response[e]      = 1'b0;
      retire_free[e]          = 1'b0;
      retire_response_page[e] = '0;
      for (int b = 0; b < 2; b++) begin
        if (response_valid[b] && (response_kind[b] == KIND_RETIRE)
            && (response_tag[b] == TAG_W'(EXECUTOR_BASE + e))) begin
          retire_response[e]      = 1'b1;
          retire_free[e]          = !response_link[b].refetch;
          retire_response_page[e] = {1'(b), response_address[b]};
        end
      end
      retire_blocked[e] = (access_kind[e] == KIND_RETIRE) && (retire_wait[e] || retire_release[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_wait    <= '0;
      retire_release <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (request_grant[EXECUTOR_BASE+e] && (access_kind[e] == KIND_RETIRE))
          retire_wait[e] <= 1'b1;
        else if (retire_response[e])
          retire_wait[e] <= 1'b0;
        if (retire_response[e] && retire_free[e])
          retire_release[e] <= 1'b1;
        else if (release_taken[ENTRIES+1+e])
          retire_release[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (retire_response[e])
        retire_page[e] <= retire_response_page[e];
    end
  end

  // ------------------------------------------------------------------
  // Requester assembly
  // ------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request_valid[i] = step_valid[i] && !(access_valid[i / WALK_SLOTS]
                                           && (view_conn[i] == access_conn[i / WALK_SLOTS]));
      request_page[i]  = step_page[i];
      request_write[i] = 1'b0;
      request_data[i]  = '0;
      request_kind[i]  = KIND_WALK;
      request_aux[i]   = step_aux[i];
    end
    for (int e = 0; e < 4; e++) begin
      request_valid[EXECUTOR_BASE+e] = access_valid[e] && !retire_blocked[e];
      request_page[EXECUTOR_BASE+e]  = access_page[e];
      request_write[EXECUTOR_BASE+e] = access_write[e];
      request_data[EXECUTOR_BASE+e]  = access_data[e];
      request_kind[EXECUTOR_BASE+e]  = access_kind[e];
      request_aux[EXECUTOR_BASE+e]   = AUX_W'(access_aux[e]);
    end
    request_valid[RFD_INDEX] = rfd_request;
    request_page[RFD_INDEX]  = rfd_held_page;
    request_write[RFD_INDEX] = 1'b0;
    request_data[RFD_INDEX]  = '0;
    request_kind[RFD_INDEX]  = KIND_RFD;
    request_aux[RFD_INDEX]   = '0;
  end

  // ------------------------------------------------------------------
  // Release output
  // ------------------------------------------------------------------
  logic [ENTRIES+4:0] release_source;
  logic [ENTRIES+4:0] release_above;
  logic [ENTRIES+4:0] release_upper;
  logic [ENTRIES+4:0] release_pick;
  logic [11:0]        release_pick_page;
  logic               release_load;

  assign release_source = {retire_release, rfd_release, entry_release};
  assign release_upper  = release_source & release_above;
  assign release_pick   = (|release_upper) ? (release_upper & (~release_upper + 1'b1))
                                           : (release_source & (~release_source + 1'b1));
  assign release_load   = !release_valid || release_ready;
  assign release_taken  = release_load ? release_pick : '0;

  always_comb begin
    release_pick_page = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (release_pick[i])
        release_pick_page = release_pick_page | entry_release_page[i];
    end
    if (release_pick[ENTRIES])
      release_pick_page = release_pick_page | rfd_release_page;
    for (int e = 0; e < 4; e++) begin
      if (release_pick[ENTRIES+1+e])
        release_pick_page = release_pick_page | retire_page[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_above <= '0;
      count_release <= 1'b0;
    end else begin
      count_release <= release_valid && release_ready;
      if (release_load)
        release_valid <= |release_source;
      if (|release_taken)
        release_above <= ~((release_taken << 1) - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (release_load && |release_source)
      release_page <= release_pick_page;
  end

  // ------------------------------------------------------------------
  // Retransmit output
  // ------------------------------------------------------------------
  logic [3:0] rtx_above;
  logic [3:0] rtx_upper;
  logic [3:0] rtx_pick;
  logic       rtx_load;

  assign rtx_upper = rtx_request & rtx_above;
  assign rtx_pick  = (|rtx_upper) ? (rtx_upper & (~rtx_upper + 1'b1))
                                  : (rtx_request & (~rtx_request + 1'b1));
  assign rtx_load  = !rtx_valid || rtx_ready;
  assign rtx_grant = rtx_load ? rtx_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rtx_valid <= 1'b0;
      rtx_above <= '0;
    end else begin
      if (rtx_load)
        rtx_valid <= |rtx_request;
      if (|rtx_grant)
        rtx_above <= ~((rtx_grant << 1) - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rtx_grant[e])
        rtx <= rtx_data[e];
    end
  end

  // ------------------------------------------------------------------
  // Error count
  // ------------------------------------------------------------------
  logic [3:0] error_pending;

  always_ff @(posedge clk) begin
    automatic logic [4:0] total = 5'(error_pending) + 5'(rfd_error)
                                + 5'(executor_error[0]) + 5'(executor_error[1])
                                + 5'(executor_error[2]) + 5'(executor_error[3]);
    if (rst) begin
      error_pending <= '0;
      count_error   <= 1'b0;
    end else begin
      count_error   <= (total != 5'd0);
      error_pending <= (total == 5'd0) ? 4'd0
                     : (total > 5'd15) ? 4'd15
                     : 4'(total - 5'd1);
    end
  end

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------
  assign busy = |bank_busy || walk_busy || |executor_busy
             || (rfd_step != RFD_IDLE) || rfd_release
             || |retire_wait || |retire_release
             || release_valid || rtx_valid
             || (error_pending != '0) || count_error;

endmodule
