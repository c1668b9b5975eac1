// =============================================================================
// rae_iot.sv : in-flight operation table and chain scheduler
// =============================================================================

module rae_iot
  import rae_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        replay_enable,

  // new request
  input  logic                        in_valid,
  input  logic                        in_is_compare_swap,
  input  logic                        in_duplicate,
  input  logic [LINE_BITS-1:0]        in_line,
  input  logic [WORD_INDEX_BITS-1:0]  in_word,
  input  logic [WORD_BITS-1:0]        in_operand,
  input  logic [WORD_BITS-1:0]        in_compare,
  input  logic [QPN_BITS-1:0]         in_qpn,
  input  logic [PSN_BITS-1:0]         in_psn,
  output logic                        in_accept,

  // issue conditions
  input  logic                        hold,
  input  logic                        room,
  input  logic                        tag_port_busy,
  input  logic                        owner_next,
  input  logic [ENTRY_INDEX_BITS-1:0] owner_entry,

  // invalidation lookup
  input  logic                        inval_issue,
  input  logic [LINE_BITS-1:0]        inval_line,
  input  logic                        inval_apply,

  // tag stage issue
  output logic                        t_issue,
  output logic [1:0]                  t_kind,
  output logic [ENTRY_INDEX_BITS-1:0] t_entry,
  output logic [ENTRY_INDEX_BITS-1:0] t_chain,
  output logic [LINE_BITS-1:0]        t_line,

  // hit stage
  input  logic [SET_BITS-1:0]         h_set,
  output logic [WAYS-1:0]             held_ways,
  input  logic                        h_hit,
  input  logic                        h_miss,
  input  logic                        h_install,
  input  logic                        h_install_found,
  input  logic [WAY_BITS-1:0]         h_way,
  input  logic [ENTRY_INDEX_BITS-1:0] h_entry,
  input  logic [ENTRY_INDEX_BITS-1:0] h_chain,

  // execute stage entry
  output logic                        x_enter,
  output logic [ENTRY_INDEX_BITS-1:0] x_enter_entry,
  output logic [IOT_DEPTH-1:0]        x_enter_chain_select,
  output logic                        x_enter_is_compare_swap,
  output logic                        x_enter_duplicate,
  output logic                        x_enter_error,
  output logic [LINE_BITS-1:0]        x_enter_line,
  output logic [WORD_INDEX_BITS-1:0]  x_enter_word,
  output logic [WORD_BITS-1:0]        x_enter_operand,
  output logic [WORD_BITS-1:0]        x_enter_compare,
  output logic [QPN_BITS-1:0]         x_enter_qpn,
  output logic [PSN_BITS-1:0]         x_enter_psn,

  // execute stage
  input  logic                        x_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] x_entry,
  input  logic [IOT_DEPTH-1:0]        x_chain_select,
  input  logic [IOT_DEPTH-1:0]        x_line_select [LINE_WORDS],
  output logic [LINE_DATA_BITS-1:0]   x_chain_line,
  output logic                        x_chain_installed,
  output logic [WAY_BITS-1:0]         x_chain_way,

  // write-back into the chain buffer
  input  logic                        w_update,
  input  logic [IOT_DEPTH-1:0]        w_chain_select,
  input  logic [LINE_DATA_BITS-1:0]   w_line,

  // fills
  input  logic                        fill_valid,
  input  logic [ENTRY_BITS-1:0]       fill_tag,
  input  logic                        fill_error,
  input  logic [LINE_DATA_BITS-1:0]   fill_data,

  // line reads
  output logic [IOT_DEPTH-1:0]        read_wanted,
  output logic [LINE_BITS-1:0]        entry_line [IOT_DEPTH],
  input  logic [IOT_DEPTH-1:0]        read_pick,
  input  logic                        read_retry,
  input  logic [ENTRY_INDEX_BITS-1:0] read_retry_entry,

  output logic                        busy
);

  localparam int IB = ENTRY_INDEX_BITS;

  localparam logic [2:0] STATE_LINKED      = 3'd0;
  localparam logic [2:0] STATE_LOOKUP      = 3'd1;
  localparam logic [2:0] STATE_PIPELINE    = 3'd2;
  localparam logic [2:0] STATE_READ        = 3'd3;
  localparam logic [2:0] STATE_READ_ISSUED = 3'd4;
  localparam logic [2:0] STATE_INSTALL     = 3'd5;

  function automatic logic [IOT_DEPTH-1:0] lowest_one(input logic [IOT_DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [IB-1:0] index_of(input logic [IOT_DEPTH-1:0] onehot);
    logic [IB-1:0] index;
    index = '0;
    for (int i = 0; i < IOT_DEPTH; i++) begin
      index = index | ({IB{onehot[i]}} & IB'(i));
    end
    return index;
  endfunction

  function automatic logic [IOT_DEPTH-1:0] decode(input logic [IB-1:0] index);
    logic [IOT_DEPTH-1:0] onehot;
    for (int i = 0; i < IOT_DEPTH; i++) begin
      onehot[i] = (index == IB'(i));
    end
    return onehot;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry and chain storage
  // ---------------------------------------------------------------------------
  logic [IOT_DEPTH-1:0]       entry_valid;
  logic [IOT_DEPTH-1:0]       entry_tail;
  logic [IOT_DEPTH-1:0]       entry_wait;
  logic [IOT_DEPTH-1:0]       entry_discard;
  logic [IOT_DEPTH-1:0]       entry_error;
  logic [2:0]                 entry_state [IOT_DEPTH];
  logic [IB-1:0]              entry_pred [IOT_DEPTH];
  logic [IB-1:0]              entry_chain [IOT_DEPTH];

  logic [IOT_DEPTH-1:0]       entry_is_compare_swap;
  logic [IOT_DEPTH-1:0]       entry_duplicate;
  logic [WORD_INDEX_BITS-1:0] entry_word [IOT_DEPTH];
  logic [WORD_BITS-1:0]       entry_operand [IOT_DEPTH];
  logic [WORD_BITS-1:0]       entry_compare [IOT_DEPTH];
  logic [QPN_BITS-1:0]        entry_qpn [IOT_DEPTH];
  logic [PSN_BITS-1:0]        entry_psn [IOT_DEPTH];

  logic [IOT_DEPTH-1:0]       chain_busy;
  logic [IOT_DEPTH-1:0]       chain_present;
  logic [IOT_DEPTH-1:0]       chain_installed;
  logic [WAY_BITS-1:0]        chain_way [IOT_DEPTH];
  logic [SET_BITS-1:0]        chain_set [IOT_DEPTH];
  logic [LINE_DATA_BITS-1:0]  chain_buffer [IOT_DEPTH];

  // ---------------------------------------------------------------------------
  // Line CAM
  // ---------------------------------------------------------------------------
  // The invalidation borrows the comparators while new requests are held.
  logic [LINE_BITS-1:0] cam_line;
  logic [IOT_DEPTH-1:0] line_equal;
  logic [IOT_DEPTH-1:0] link_match;
  logic [IOT_DEPTH-1:0] inval_match;
  logic [IOT_DEPTH-1:0] inval_here;

  assign cam_line = hold ? inval_line : in_line;

  always_comb begin
    for (int e = 0; e < IOT_DEPTH; e++) begin
      line_equal[e] = entry_valid[e] && (entry_line[e] == cam_line);
    end
  end

  assign link_match = line_equal & entry_tail & {IOT_DEPTH{in_valid}};
  assign inval_here = inval_match & {IOT_DEPTH{inval_apply}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_match <= '0;
    end else if (inval_issue) begin
      inval_match <= line_equal;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  logic [IOT_DEPTH-1:0] free_entry;
  logic [IOT_DEPTH-1:0] free_chain;
  logic                 link;
  logic                 new_duplicate;
  logic                 head_allocate;
  logic [IOT_DEPTH-1:0] allocate;
  logic [IOT_DEPTH-1:0] chain_allocate;
  logic [IOT_DEPTH-1:0] link_to;
  logic [IB-1:0]        link_chain;
  logic [IB-1:0]        new_chain;

  assign free_entry    = lowest_one(~entry_valid);
  assign free_chain    = lowest_one(~chain_busy);
  assign in_accept     = in_valid && !hold && !(&entry_valid);
  assign link          = |link_match;
  assign new_duplicate = in_duplicate && replay_enable;
  assign head_allocate = in_accept && !link;
  assign allocate      = free_entry & {IOT_DEPTH{in_accept}};
  assign chain_allocate = free_chain & {IOT_DEPTH{head_allocate}};
  assign link_to       = link_match & {IOT_DEPTH{in_accept}};

  always_comb begin
    link_chain = '0;
    for (int e = 0; e < IOT_DEPTH; e++) begin
      link_chain = link_chain | ({IB{link_match[e]}} & entry_chain[e]);
    end
  end

  assign new_chain = link ? link_chain : index_of(free_chain);

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------
  logic [IOT_DEPTH-1:0] entry_present;
  logic [IOT_DEPTH-1:0] turn;
  logic [IOT_DEPTH-1:0] exec_eligible;
  logic [IOT_DEPTH-1:0] lookup_eligible;
  logic [IOT_DEPTH-1:0] install_eligible;

  always_comb begin
    for (int e = 0; e < IOT_DEPTH; e++) begin
      entry_present[e]    = |(decode(entry_chain[e]) & chain_present);
      turn[e]             = entry_valid[e] && !entry_wait[e] && entry_state[e] == STATE_LINKED;
      exec_eligible[e]    = turn[e] && (entry_duplicate[e] || entry_error[e] || entry_present[e]);
      lookup_eligible[e]  = (entry_valid[e] && entry_state[e] == STATE_LOOKUP)
                          || (turn[e] && !entry_duplicate[e] && !entry_error[e] && !entry_present[e]);
      install_eligible[e] = entry_valid[e] && entry_state[e] == STATE_INSTALL;
    end
  end

  // ---------------------------------------------------------------------------
  // Execute slot
  // ---------------------------------------------------------------------------
  // An owner (a hit or install past the hit stage) always takes its slot, so
  // the chain scheduler only fills the cycles that no owner claims.
  logic                 exec_allowed;
  logic [IOT_DEPTH-1:0] exec_request;
  logic [IOT_DEPTH-1:0] exec_grant;
  logic                 exec_any;
  logic [IOT_DEPTH-1:0] x_enter_select;
  logic [IOT_DEPTH-1:0] x_here;

  assign exec_allowed = !owner_next && !hold && room;
  assign exec_request = exec_eligible & {IOT_DEPTH{exec_allowed}};
  assign exec_any     = |exec_request;

  rae_arbiter #(
    .N (IOT_DEPTH)
  ) u_exec_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (exec_request),
    .advance (exec_any),
    .grant   (exec_grant)
  );

  assign x_enter_select = (decode(owner_entry) & {IOT_DEPTH{owner_next}}) | (exec_grant & {IOT_DEPTH{exec_any}});
  assign x_enter        = owner_next || exec_any;
  assign x_here         = decode(x_entry) & {IOT_DEPTH{x_valid}};

  // one-hot chain of the entering operation, for the execute stage selects
  always_comb begin
    x_enter_chain_select = '0;
    for (int e = 0; e < IOT_DEPTH; e++) begin
      x_enter_chain_select = x_enter_chain_select | (decode(entry_chain[e]) & {IOT_DEPTH{x_enter_select[e]}});
    end
  end

  always_comb begin
    x_enter_entry           = '0;
    x_enter_is_compare_swap = 1'b0;
    x_enter_duplicate       = 1'b0;
    x_enter_error           = 1'b0;
    x_enter_line            = '0;
    x_enter_word            = '0;
    x_enter_operand         = '0;
    x_enter_compare         = '0;
    x_enter_qpn             = '0;
    x_enter_psn             = '0;
    for (int e = 0; e < IOT_DEPTH; e++) begin
      x_enter_entry           = x_enter_entry | ({IB{x_enter_select[e]}} & IB'(e));
      x_enter_is_compare_swap = x_enter_is_compare_swap | (x_enter_select[e] & entry_is_compare_swap[e]);
      x_enter_duplicate       = x_enter_duplicate | (x_enter_select[e] & entry_duplicate[e]);
      x_enter_error           = x_enter_error | (x_enter_select[e] & entry_error[e]);
      x_enter_line            = x_enter_line | ({LINE_BITS{x_enter_select[e]}} & entry_line[e]);
      x_enter_word            = x_enter_word | ({WORD_INDEX_BITS{x_enter_select[e]}} & entry_word[e]);
      x_enter_operand         = x_enter_operand | ({WORD_BITS{x_enter_select[e]}} & entry_operand[e]);
      x_enter_compare         = x_enter_compare | ({WORD_BITS{x_enter_select[e]}} & entry_compare[e]);
      x_enter_qpn             = x_enter_qpn | ({QPN_BITS{x_enter_select[e]}} & entry_qpn[e]);
      x_enter_psn             = x_enter_psn | ({PSN_BITS{x_enter_select[e]}} & entry_psn[e]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag slot
  // ---------------------------------------------------------------------------
  // A lookup may hit, and its data read two cycles later must not meet the
  // bank write of the operation that executes next cycle. A lookup therefore
  // waits while an owner or a chained operation takes the next execute slot.
  logic                 lookup_allowed;
  logic                 install_allowed;
  logic [IOT_DEPTH-1:0] tag_request;
  logic [IOT_DEPTH-1:0] tag_grant;
  logic                 tag_from_table;
  logic                 tag_from_input;
  logic [IB-1:0]        tag_grant_index;

  assign lookup_allowed  = !tag_port_busy && !owner_next && !exec_any && !hold && room;
  assign install_allowed = !tag_port_busy && !hold && room;
  assign tag_request     = (lookup_eligible & {IOT_DEPTH{lookup_allowed}})
                         | (install_eligible & {IOT_DEPTH{install_allowed}});
  assign tag_from_table  = |tag_request;
  assign tag_from_input  = head_allocate && !new_duplicate && lookup_allowed && !tag_from_table;
  assign tag_grant_index = index_of(tag_grant);

  rae_arbiter #(
    .N (IOT_DEPTH)
  ) u_tag_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (tag_request),
    .advance (tag_from_table),
    .grant   (tag_grant)
  );

  assign t_issue = inval_issue || tag_from_table || tag_from_input;

  always_comb begin
    if (inval_issue) begin
      t_kind  = KIND_INVALIDATE;
      t_entry = '0;
      t_chain = '0;
      t_line  = inval_line;
    end else if (tag_from_table) begin
      t_kind  = (|(tag_grant & install_eligible)) ? KIND_INSTALL : KIND_LOOKUP;
      t_entry = tag_grant_index;
      t_chain = '0;
      t_line  = '0;
      for (int e = 0; e < IOT_DEPTH; e++) begin
        t_chain = t_chain | ({IB{tag_grant[e]}} & entry_chain[e]);
        t_line  = t_line | ({LINE_BITS{tag_grant[e]}} & entry_line[e]);
      end
    end else begin
      t_kind  = KIND_LOOKUP;
      t_entry = index_of(free_entry);
      t_chain = new_chain;
      t_line  = in_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill, read and invalidation events
  // ---------------------------------------------------------------------------
  logic [IOT_DEPTH-1:0] fill_here;
  logic [IOT_DEPTH-1:0] fill_dropped;
  logic [IOT_DEPTH-1:0] fill_good;
  logic [IOT_DEPTH-1:0] fill_failed;
  logic [IOT_DEPTH-1:0] failed_chain;
  logic [IOT_DEPTH-1:0] filled_chain;
  logic [IOT_DEPTH-1:0] inval_chain;
  logic [IOT_DEPTH-1:0] released_chain;
  logic [IOT_DEPTH-1:0] retry_here;
  logic [IOT_DEPTH-1:0] h_hit_chain;
  logic [IOT_DEPTH-1:0] h_install_chain;
  logic [IOT_DEPTH-1:0] h_miss_entry;
  logic [IOT_DEPTH-1:0] tag_taken;

  assign retry_here      = decode(read_retry_entry) & {IOT_DEPTH{read_retry}};
  assign h_hit_chain     = decode(h_chain) & {IOT_DEPTH{h_hit}};
  assign h_install_chain = decode(h_chain) & {IOT_DEPTH{h_install}};
  assign h_miss_entry    = decode(h_entry) & {IOT_DEPTH{h_miss}};
  assign tag_taken       = (tag_grant & {IOT_DEPTH{tag_from_table}}) | (allocate & {IOT_DEPTH{tag_from_input}});

  always_comb begin
    for (int e = 0; e < IOT_DEPTH; e++) begin
      fill_here[e]    = fill_valid && fill_tag == ENTRY_BITS'(e) && entry_state[e] == STATE_READ_ISSUED;
      fill_dropped[e] = fill_here[e] && (entry_discard[e] || inval_here[e]);
      fill_good[e]    = fill_here[e] && !fill_dropped[e] && !fill_error;
      fill_failed[e]  = fill_here[e] && !fill_dropped[e] && fill_error;
    end
  end

  always_comb begin
    failed_chain   = '0;
    filled_chain   = '0;
    inval_chain    = '0;
    released_chain = '0;
    for (int e = 0; e < IOT_DEPTH; e++) begin
      failed_chain   = failed_chain | (decode(entry_chain[e]) & {IOT_DEPTH{fill_failed[e]}});
      filled_chain   = filled_chain | (decode(entry_chain[e]) & {IOT_DEPTH{fill_good[e]}});
      inval_chain    = inval_chain | (decode(entry_chain[e]) & {IOT_DEPTH{inval_here[e]}});
      released_chain = released_chain
                     | (decode(entry_chain[e]) & {IOT_DEPTH{x_here[e] && entry_tail[e] && !link_to[e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic new_wait;

  // A successor of an operation that is executing now, or enters execution at
  // this edge, starts with its turn already taken.
  assign new_wait = link && !(|(link_match & (x_here | x_enter_select)));

  for (genvar e = 0; e < IOT_DEPTH; e++) begin : gen_entry
    logic fields_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]   <= 1'b0;
        entry_tail[e]    <= 1'b0;
        entry_wait[e]    <= 1'b0;
        entry_discard[e] <= 1'b0;
        entry_error[e]   <= 1'b0;
        entry_state[e]   <= STATE_LINKED;
        entry_pred[e]    <= '0;
        entry_chain[e]   <= '0;
      end else if (allocate[e]) begin
        entry_valid[e]   <= 1'b1;
        entry_tail[e]    <= 1'b1;
        entry_wait[e]    <= new_wait;
        entry_discard[e] <= 1'b0;
        entry_error[e]   <= 1'b0;
        entry_pred[e]    <= index_of(link_match);
        entry_chain[e]   <= new_chain;
        if (tag_from_input) begin
          entry_state[e] <= STATE_PIPELINE;
        end else if (!link && !new_duplicate) begin
          entry_state[e] <= STATE_LOOKUP;
        end else begin
          entry_state[e] <= STATE_LINKED;
        end
      end else if (x_here[e]) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_valid[e]) begin
        if (link_to[e]) begin
          entry_tail[e] <= 1'b0;
        end
        if (|(decode(entry_pred[e]) & x_enter_select)) begin
          entry_wait[e] <= 1'b0;
        end
        if (|(decode(entry_chain[e]) & failed_chain)) begin
          entry_error[e] <= 1'b1;
        end

        if (x_enter_select[e] || tag_taken[e]) begin
          entry_state[e] <= STATE_PIPELINE;
        end else if (h_miss_entry[e]) begin
          entry_state[e] <= STATE_READ;
        end else if (read_pick[e]) begin
          entry_state[e] <= STATE_READ_ISSUED;
        end else if (retry_here[e]) begin
          entry_state[e] <= STATE_READ;
        end else if (fill_dropped[e]) begin
          entry_state[e] <= STATE_READ;
        end else if (fill_failed[e]) begin
          entry_state[e] <= STATE_LINKED;
        end else if (fill_good[e]) begin
          entry_state[e] <= STATE_INSTALL;
        end else if (inval_here[e] && entry_state[e] == STATE_INSTALL) begin
          entry_state[e] <= STATE_READ;
        end

        // A read sent before the invalidation returns a stale line, which is
        // dropped on arrival and read again.
        if (retry_here[e] || fill_here[e]) begin
          entry_discard[e] <= 1'b0;
        end else if (inval_here[e] && entry_state[e] == STATE_READ_ISSUED) begin
          entry_discard[e] <= 1'b1;
        end
      end
    end

    // request fields
    rae_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    logic                       is_compare_swap_q;
    logic                       duplicate_q;
    logic [LINE_BITS-1:0]       line_q;
    logic [WORD_INDEX_BITS-1:0] word_q;
    logic [WORD_BITS-1:0]       operand_q;
    logic [WORD_BITS-1:0]       compare_q;
    logic [QPN_BITS-1:0]        qpn_q;
    logic [PSN_BITS-1:0]        psn_q;

    always_ff @(posedge fields_clk) begin
      is_compare_swap_q <= in_is_compare_swap;
      duplicate_q       <= new_duplicate;
      line_q            <= in_line;
      word_q            <= in_word;
      operand_q         <= in_operand;
      compare_q         <= in_compare;
      qpn_q             <= in_qpn;
      psn_q             <= in_psn;
    end

    assign entry_is_compare_swap[e] = is_compare_swap_q;
    assign entry_duplicate[e]       = duplicate_q;
    assign entry_line[e]            = line_q;
    assign entry_word[e]            = word_q;
    assign entry_operand[e]         = operand_q;
    assign entry_compare[e]         = compare_q;
    assign entry_qpn[e]             = qpn_q;
    assign entry_psn[e]             = psn_q;
  end

  // ---------------------------------------------------------------------------
  // Chain records and line buffers
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < IOT_DEPTH; c++) begin : gen_chain
    logic buffer_clk;
    logic buffer_write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_busy[c]      <= 1'b0;
        chain_present[c]   <= 1'b0;
        chain_installed[c] <= 1'b0;
        chain_way[c]       <= '0;
        chain_set[c]       <= '0;
      end else if (chain_allocate[c]) begin
        chain_busy[c]      <= 1'b1;
        chain_present[c]   <= 1'b0;
        chain_installed[c] <= 1'b0;
        chain_set[c]       <= in_line[SET_BITS:1];
      end else if (released_chain[c]) begin
        chain_busy[c]      <= 1'b0;
        chain_present[c]   <= 1'b0;
        chain_installed[c] <= 1'b0;
      end else if (inval_chain[c]) begin
        chain_present[c]   <= 1'b0;
        chain_installed[c] <= 1'b0;
      end else begin
        if (h_hit_chain[c]) begin
          chain_present[c]   <= 1'b1;
          chain_installed[c] <= 1'b1;
          chain_way[c]       <= h_way;
        end
        if (h_install_chain[c]) begin
          chain_installed[c] <= h_install_found;
          chain_way[c]       <= h_way;
        end
        if (filled_chain[c]) begin
          chain_present[c] <= 1'b1;
        end
      end
    end

    // A fill and a write-back never target the same chain in one cycle,
    // because a chain waiting for its fill has nothing executing.
    assign buffer_write = filled_chain[c] || (w_update && w_chain_select[c]);

    rae_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_write),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    logic [LINE_DATA_BITS-1:0] buffer_q;

    always_ff @(posedge buffer_clk) begin
      buffer_q <= filled_chain[c] ? fill_data : w_line;
    end

    assign chain_buffer[c] = buffer_q;
  end

  // ---------------------------------------------------------------------------
  // Execute stage line select
  // ---------------------------------------------------------------------------
  always_comb begin
    x_chain_line      = '0;
    x_chain_installed = 1'b0;
    x_chain_way       = '0;
    for (int c = 0; c < IOT_DEPTH; c++) begin
      for (int w = 0; w < LINE_WORDS; w++) begin
        x_chain_line[w*WORD_BITS +: WORD_BITS] = x_chain_line[w*WORD_BITS +: WORD_BITS]
                                               | ({WORD_BITS{x_line_select[w][c]}} & chain_buffer[c][w*WORD_BITS +: WORD_BITS]);
      end
      x_chain_installed = x_chain_installed | (x_chain_select[c] & chain_installed[c]);
      x_chain_way       = x_chain_way | ({WAY_BITS{x_chain_select[c]}} & chain_way[c]);
    end
  end

  // ---------------------------------------------------------------------------
  // Ways held against eviction
  // ---------------------------------------------------------------------------
  always_comb begin
    held_ways = '0;
    for (int c = 0; c < IOT_DEPTH; c++) begin
      for (int w = 0; w < WAYS; w++) begin
        held_ways[w] = held_ways[w]
                     | (chain_busy[c] & chain_installed[c] & (chain_set[c] == h_set) & (chain_way[c] == WAY_BITS'(w)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < IOT_DEPTH; e++) begin
      read_wanted[e] = entry_valid[e] && entry_state[e] == STATE_READ;
    end
  end

  assign busy = |entry_valid;

endmodule
