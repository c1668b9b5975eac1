// =============================================================================
// rae_pipe.sv : tag, data, execute and write-back stages
// =============================================================================

module rae_pipe
  import rae_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        flush,

  // tag stage issue
  input  logic                        t_issue,
  input  logic [1:0]                  t_kind,
  input  logic [ENTRY_INDEX_BITS-1:0] t_entry,
  input  logic [ENTRY_INDEX_BITS-1:0] t_chain,
  input  logic [LINE_BITS-1:0]        t_line,

  // tag SRAM
  output logic                        tag_chip_enable,
  output logic                        tag_write_enable,
  output logic [SET_BITS-1:0]         tag_address,
  output logic [WAYS*TAG_FIELD_BITS-1:0] tag_write_data,
  input  logic [WAYS*TAG_FIELD_BITS-1:0] tag_read_data,

  // hit stage
  output logic [SET_BITS-1:0]         h_set,
  input  logic [WAYS-1:0]             held_ways,
  output logic                        h_hit,
  output logic                        h_miss,
  output logic                        h_install,
  output logic                        h_install_found,
  output logic [WAY_BITS-1:0]         h_way,
  output logic [ENTRY_INDEX_BITS-1:0] h_entry,
  output logic [ENTRY_INDEX_BITS-1:0] h_chain,
  output logic                        h_inval_apply,
  output logic                        tag_port_busy,

  // execute slot owner
  output logic                        owner_next,
  output logic [ENTRY_INDEX_BITS-1:0] owner_entry,

  // execute stage entry
  input  logic                        x_enter,
  input  logic [ENTRY_INDEX_BITS-1:0] x_enter_entry,
  input  logic [IOT_DEPTH-1:0]        x_enter_chain_select,
  input  logic                        x_enter_is_compare_swap,
  input  logic                        x_enter_duplicate,
  input  logic                        x_enter_error,
  input  logic [LINE_BITS-1:0]        x_enter_line,
  input  logic [WORD_INDEX_BITS-1:0]  x_enter_word,
  input  logic [WORD_BITS-1:0]        x_enter_operand,
  input  logic [WORD_BITS-1:0]        x_enter_compare,
  input  logic [QPN_BITS-1:0]         x_enter_qpn,
  input  logic [PSN_BITS-1:0]         x_enter_psn,

  // execute stage
  output logic                        x_valid,
  output logic [ENTRY_INDEX_BITS-1:0] x_entry,
  output logic [IOT_DEPTH-1:0]        x_chain_select,
  output logic [IOT_DEPTH-1:0]        x_line_select [LINE_WORDS],
  input  logic [LINE_DATA_BITS-1:0]   x_chain_line,
  input  logic                        x_chain_installed,
  input  logic [WAY_BITS-1:0]         x_chain_way,

  // data SRAM banks
  output logic [DATA_BANKS-1:0]       data_chip_enable,
  output logic [DATA_BANKS-1:0]       data_write_enable,
  output logic [DATA_ROW_BITS-1:0]    data_address,
  output logic [LINE_DATA_BITS-1:0]   data_write_data,
  input  logic [LINE_DATA_BITS-1:0]   data_read_data,

  // write-back into the chain buffer
  output logic                        w_update,
  output logic [IOT_DEPTH-1:0]        w_chain_select,
  output logic [LINE_DATA_BITS-1:0]   w_line_after,

  // replay access
  output logic                        replay_access,
  output logic                        replay_write,
  output logic [QPN_BITS-1:0]         replay_qpn,
  output logic [PSN_BITS-1:0]         replay_psn,
  output logic [WORD_BITS-1:0]        replay_value,
  output logic [QPN_BITS-1:0]         check_qpn,
  output logic [PSN_BITS-1:0]         check_psn,
  input  logic                        replay_match,
  input  logic [WORD_BITS-1:0]        replay_stored_value,

  // write-through
  output logic                        write_push,
  output logic [WORD_ADDR_BITS-1:0]   write_address,
  output logic [WORD_BITS-1:0]        write_data,

  // response
  output logic                        response_push,
  output logic [RSP_BITS-1:0]         response_record,

  // occupancy
  output logic [2:0]                  responses_in_flight,
  output logic [2:0]                  writes_in_flight,
  output logic                        front_empty,
  output logic                        busy
);

  localparam int IB = ENTRY_INDEX_BITS;

  // ---------------------------------------------------------------------------
  // Tag stage register
  // ---------------------------------------------------------------------------
  logic                 t_valid;
  logic [1:0]           t_kind_q;
  logic [IB-1:0]        t_entry_q;
  logic [IB-1:0]        t_chain_q;
  logic [LINE_BITS-1:0] t_line_q;
  logic [SET_BITS-1:0]  t_held_set_q;
  logic [SETS-1:0]      t_set_select_q;
  logic                 t_clk;

  rae_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (t_issue),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= t_issue;
    end
  end

  always_ff @(posedge t_clk) begin
    t_kind_q  <= t_kind;
    t_entry_q <= t_entry;
    t_chain_q <= t_chain;
    t_line_q  <= t_line;
  end

  // A copy of the set feeds the held-way compare in the table, apart from the
  // valid and pseudo-LRU reads.
  always_ff @(posedge t_clk) begin
    t_held_set_q <= t_line[SET_BITS:1];
    for (int set = 0; set < SETS; set++) begin
      t_set_select_q[set] <= t_line[SET_BITS:1] == SET_BITS'(set);
    end
  end

  // ---------------------------------------------------------------------------
  // Hit stage
  // ---------------------------------------------------------------------------
  logic [TAG_BITS-1:0]   h_tag;
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_valid;
  logic [2:0]            way_lru;
  logic                  hit_any;
  logic [WAY_BITS-1:0]   hit_way;
  logic                  victim_found;
  logic [WAY_BITS-1:0]   victim;
  logic                  is_lookup;
  logic                  is_install;
  logic                  is_inval;
  logic                  tag_write;
  logic [WAYS-1:0]       valid_bits [SETS];
  logic [2:0]            lru_bits [SETS];

  logic [SET_BITS-1:0]   hit_set;
  logic                  touch_q;
  logic                  set_valid_q;
  logic                  clear_valid_q;
  logic [SETS-1:0]       update_set_q;
  logic [WAY_BITS-1:0]   update_way_q;
  logic [WAYS-1:0]       update_way_select_q;
  logic [WAYS-1:0]       set_valid_bits;
  logic [2:0]            set_lru_bits;

  function automatic logic [2:0] touched(input logic [2:0] lru, input logic [WAY_BITS-1:0] way);
    logic [2:0] after;
    after    = lru;
    after[0] = !way[1];
    if (way[1]) begin
      after[2] = !way[0];
    end else begin
      after[1] = !way[0];
    end
    return after;
  endfunction

  assign hit_set    = t_line_q[SET_BITS:1];
  assign h_set      = t_held_set_q;
  assign h_tag      = {t_line_q[LINE_BITS-1:SET_BITS+1], t_line_q[0]};
  assign way_valid  = set_valid_bits;
  assign way_lru    = (touch_q && |(update_set_q & t_set_select_q)) ? touched(set_lru_bits, update_way_q) : set_lru_bits;

  always_comb begin
    set_valid_bits = '0;
    set_lru_bits   = '0;
    for (int set = 0; set < SETS; set++) begin
      set_valid_bits = set_valid_bits | ({WAYS{t_set_select_q[set]}} & valid_bits[set]);
      set_lru_bits   = set_lru_bits | ({3{t_set_select_q[set]}} & lru_bits[set]);
    end
  end
  assign is_lookup  = t_valid && t_kind_q == KIND_LOOKUP;
  assign is_install = t_valid && t_kind_q == KIND_INSTALL;
  assign is_inval   = t_valid && t_kind_q == KIND_INVALIDATE;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = way_valid[w] && (tag_read_data[w*TAG_FIELD_BITS +: TAG_BITS] == h_tag);
    end
  end

  assign hit_any = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // victim choice
  // Ways held by a chain are never evicted. An invalid way goes first, then
  // the pseudo-LRU way, its neighbour, and the other pair in LRU order.
  always_comb begin
    logic [WAY_BITS-1:0] lru_way;
    logic [WAY_BITS-1:0] other_way;
    logic [WAYS-1:0]     free_invalid;

    lru_way      = way_lru[0] ? {1'b1, way_lru[2]} : {1'b0, way_lru[1]};
    other_way    = way_lru[0] ? {1'b0, way_lru[1]} : {1'b1, way_lru[2]};
    free_invalid = ~way_valid & ~held_ways;
    victim_found = 1'b1;
    if (free_invalid[0]) begin
      victim = 2'd0;
    end else if (free_invalid[1]) begin
      victim = 2'd1;
    end else if (free_invalid[2]) begin
      victim = 2'd2;
    end else if (free_invalid[3]) begin
      victim = 2'd3;
    end else if (!held_ways[lru_way]) begin
      victim = lru_way;
    end else if (!held_ways[lru_way ^ 2'd1]) begin
      victim = lru_way ^ 2'd1;
    end else if (!held_ways[other_way]) begin
      victim = other_way;
    end else begin
      victim       = other_way ^ 2'd1;
      victim_found = !held_ways[other_way ^ 2'd1];
    end
  end

  assign tag_write       = is_install && victim_found;
  assign tag_port_busy   = is_install;
  assign h_hit           = is_lookup && hit_any;
  assign h_miss          = is_lookup && !hit_any;
  assign h_install       = is_install;
  assign h_install_found = victim_found;
  assign h_way           = is_install ? victim : hit_way;
  assign h_entry         = t_entry_q;
  assign h_chain         = t_chain_q;
  assign h_inval_apply   = is_inval;

  // The install writes its row back in the hit cycle, so the tag stage is
  // kept free in that cycle and a lookup behind it reads the new row.
  always_comb begin
    tag_write_data = tag_read_data;
    for (int way = 0; way < WAYS; way++) begin
      if (victim == WAY_BITS'(way)) begin
        tag_write_data[way*TAG_FIELD_BITS +: TAG_FIELD_BITS] = {{(TAG_FIELD_BITS-TAG_BITS){1'b0}}, h_tag};
      end
    end
  end

  assign tag_chip_enable  = t_issue || tag_write;
  assign tag_write_enable = tag_write;
  assign tag_address      = tag_write ? hit_set : t_line[SET_BITS:1];

  // ---------------------------------------------------------------------------
  // Valid bits and pseudo-LRU
  // ---------------------------------------------------------------------------
  // The hit stage registers its update, which is applied to the set one cycle
  // later, so the way choice does not reach the 64 sets in the same cycle. The
  // valid bits need no bypass, because no operation is in the hit stage in the
  // cycle after an install or an invalidation. A hit can be followed by an
  // install of the same set, so the pseudo-LRU read takes the pending touch.
  logic touch;

  assign touch = h_hit || tag_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q       <= 1'b0;
      set_valid_q   <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      touch_q       <= touch;
      set_valid_q   <= tag_write && !flush;
      clear_valid_q <= is_inval && hit_any;
    end
  end

  always_ff @(posedge clk) begin
    update_set_q <= t_set_select_q;
    update_way_q <= h_way;
    for (int w = 0; w < WAYS; w++) begin
      update_way_select_q[w] <= h_way == WAY_BITS'(w);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!rst_n || flush) begin
          valid_bits[s][w] <= 1'b0;
        end else if (update_set_q[s] && update_way_select_q[w]) begin
          if (set_valid_q) begin
            valid_bits[s][w] <= 1'b1;
          end else if (clear_valid_q) begin
            valid_bits[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n) begin
        lru_bits[s] <= '0;
      end else if (touch_q && update_set_q[s]) begin
        lru_bits[s] <= touched(lru_bits[s], update_way_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data read stage
  // ---------------------------------------------------------------------------
  logic                r_valid;
  logic                r_read;
  logic                r_install;
  logic [IB-1:0]       r_entry;
  logic [SET_BITS-1:0] r_set;
  logic [WAY_BITS-1:0] r_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= h_hit || h_install;
    end
  end

  always_ff @(posedge clk) begin
    r_read    <= h_hit;
    r_install <= tag_write;
    r_entry   <= t_entry_q;
    r_set     <= hit_set;
    r_way     <= h_way;
  end

  // ---------------------------------------------------------------------------
  // Line register stage
  // ---------------------------------------------------------------------------
  logic                      b_valid;
  logic                      b_read;
  logic                      b_install;
  logic [IB-1:0]             b_entry;
  logic [LINE_DATA_BITS-1:0] b_line;
  logic                      b_line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_read    <= r_valid && r_read;
    b_install <= r_install;
    b_entry   <= r_entry;
  end

  rae_clock_gate u_b_line_gate (
    .clk         (clk),
    .enable      (b_valid && b_read),
    .test_enable (scan_en),
    .gated_clk   (b_line_clk)
  );

  always_ff @(posedge b_line_clk) begin
    b_line <= data_read_data;
  end

  assign owner_next  = b_valid;
  assign owner_entry = b_entry;

  // ---------------------------------------------------------------------------
  // Execute stage register
  // ---------------------------------------------------------------------------
  logic                       x_is_compare_swap;
  logic                       x_duplicate;
  logic                       x_error;
  logic                       x_install;
  logic [LINE_BITS-1:0]       x_line_address;
  logic [WORD_INDEX_BITS-1:0] x_word;
  logic [WORD_BITS-1:0]       x_operand;
  logic [WORD_BITS-1:0]       x_compare;
  logic [QPN_BITS-1:0]        x_qpn;
  logic [PSN_BITS-1:0]        x_psn;
  logic                       x_clk;
  logic                       x_forward_wrote;
  logic                       x_forward_word;
  logic [LINE_WORDS-1:0]      x_sram_select;
  logic [LINE_WORDS-1:0]      x_buffer_select;
  logic [LINE_WORDS-1:0]      x_word_select;
  logic                       enter_from_sram;
  logic                       enter_forward;
  logic [IOT_DEPTH-1:0]       forward_chains;
  logic                       x_executes;
  logic                       alu_write;

  rae_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_enter),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= x_enter;
    end
  end

  // The operation now in X is in W when the new one executes, so the line
  // source and the forwarding of its word are known at entry. The selects are
  // registered one-hot with a copy for every word of the line, which keeps
  // their fanout low on the path into the adder.
  assign enter_from_sram = owner_next && b_read;
  assign forward_chains  = x_chain_select & {IOT_DEPTH{x_valid && x_executes}};
  assign enter_forward   = |(forward_chains & x_enter_chain_select);

  always_ff @(posedge x_clk) begin
    x_forward_wrote <= enter_forward && alu_write;
    x_forward_word  <= enter_forward && alu_write && x_word == x_enter_word;
    for (int w = 0; w < LINE_WORDS; w++) begin
      x_sram_select[w]   <= enter_from_sram;
      x_buffer_select[w] <= !enter_from_sram && enter_forward;
      x_word_select[w]   <= x_enter_word == WORD_INDEX_BITS'(w);
      for (int c = 0; c < IOT_DEPTH; c++) begin
        x_line_select[w][c] <= !enter_from_sram && !enter_forward && x_enter_chain_select[c];
      end
    end
  end

  always_ff @(posedge x_clk) begin
    x_entry           <= x_enter_entry;
    x_is_compare_swap <= x_enter_is_compare_swap;
    x_duplicate       <= x_enter_duplicate;
    x_error           <= x_enter_error;
    x_install         <= owner_next && b_install;
    x_line_address    <= x_enter_line;
    x_word            <= x_enter_word;
    x_operand         <= x_enter_operand;
    x_compare         <= x_enter_compare;
    x_qpn             <= x_enter_qpn;
    x_psn             <= x_enter_psn;
    x_chain_select    <= x_enter_chain_select;
  end

  // ---------------------------------------------------------------------------
  // Execute stage
  // ---------------------------------------------------------------------------
  // The operation in write-back has not yet reached the chain buffer, so its
  // line and result are forwarded to a successor on the same chain.
  logic                      w_valid;
  logic                      w_has_line;
  logic                      w_wrote;
  logic [WORD_INDEX_BITS-1:0] w_word;
  logic [WORD_BITS-1:0]      w_new;
  logic [LINE_DATA_BITS-1:0] w_line;
  logic [LINE_DATA_BITS-1:0] line_source;
  logic [LINE_DATA_BITS-1:0] x_line;
  logic [WORD_BITS-1:0]      source_word;
  logic [WORD_BITS-1:0]      x_old;
  logic [WORD_BITS-1:0]      alu_new;

  // line and word select
  always_comb begin
    source_word = '0;
    for (int w = 0; w < LINE_WORDS; w++) begin
      line_source[w*WORD_BITS +: WORD_BITS] = ({WORD_BITS{x_sram_select[w]}} & b_line[w*WORD_BITS +: WORD_BITS])
                                            | ({WORD_BITS{x_buffer_select[w]}} & w_line[w*WORD_BITS +: WORD_BITS])
                                            | x_chain_line[w*WORD_BITS +: WORD_BITS];
      source_word = source_word | ({WORD_BITS{x_word_select[w]}} & line_source[w*WORD_BITS +: WORD_BITS]);
    end
  end

  assign x_old = x_forward_word ? w_new : source_word;

  always_comb begin
    x_line = line_source;
    for (int word = 0; word < LINE_WORDS; word++) begin
      if (x_forward_wrote && w_word == WORD_INDEX_BITS'(word)) begin
        x_line[word*WORD_BITS +: WORD_BITS] = w_new;
      end
    end
  end

  rae_alu u_alu (
    .is_compare_swap (x_is_compare_swap),
    .old_value       (x_old),
    .operand         (x_operand),
    .compare_value   (x_compare),
    .new_value       (alu_new),
    .write           (alu_write)
  );

  assign x_executes = !x_duplicate && !x_error;

  // ---------------------------------------------------------------------------
  // Write-back stage register
  // ---------------------------------------------------------------------------
  logic                      w_duplicate;
  logic                      w_error;
  logic                      w_is_compare_swap;
  logic                      w_installed;
  logic                      w_install;
  logic [WAY_BITS-1:0]       w_way;
  logic [LINE_BITS-1:0]      w_line_address;
  logic [WORD_BITS-1:0]      w_old;
  logic [QPN_BITS-1:0]       w_qpn;
  logic [PSN_BITS-1:0]       w_psn;
  logic                      w_clk;

  rae_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= x_valid;
    end
  end

  always_ff @(posedge w_clk) begin
    w_chain_select    <= x_chain_select;
    w_has_line        <= x_executes;
    w_wrote           <= x_executes && alu_write;
    w_word            <= x_word;
    w_new             <= alu_new;
    w_old             <= x_old;
    w_line            <= x_line;
    w_duplicate       <= x_duplicate;
    w_error           <= x_error;
    w_is_compare_swap <= x_is_compare_swap;
    w_installed       <= x_chain_installed;
    w_install         <= x_install;
    w_way             <= x_chain_way;
    w_line_address    <= x_line_address;
    w_qpn             <= x_qpn;
    w_psn             <= x_psn;
  end

  // ---------------------------------------------------------------------------
  // Write-back stage
  // ---------------------------------------------------------------------------
  logic [DATA_BANKS-1:0] bank_write;
  logic                  bank_read;

  always_comb begin
    w_line_after = w_line;
    for (int word = 0; word < LINE_WORDS; word++) begin
      if (w_wrote && w_word == WORD_INDEX_BITS'(word)) begin
        w_line_after[word*WORD_BITS +: WORD_BITS] = w_new;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DATA_BANKS; k++) begin
      bank_write[k] = w_valid && w_has_line
                    && (w_install || (w_installed && w_wrote && w_word[2:1] == 2'(k)));
    end
  end

  // A read never meets a write: the issue rules keep the execute slot before
  // a hit's data read empty.
  assign bank_read         = r_valid && r_read;
  assign data_chip_enable  = bank_write | {DATA_BANKS{bank_read}};
  assign data_write_enable = bank_write;
  assign data_address      = (|bank_write) ? {w_line_address[SET_BITS:1], w_way} : {r_set, r_way};
  assign data_write_data   = w_line_after;

  assign w_update      = w_valid && w_has_line;
  assign write_push    = w_valid && w_wrote;
  assign write_address = {w_line_address, w_word};
  assign write_data    = w_new;

  assign replay_access = w_valid && (w_duplicate || w_has_line);
  assign replay_write  = !w_duplicate;
  assign replay_qpn    = w_qpn;
  assign replay_psn    = w_psn;
  assign replay_value  = w_old;

  // ---------------------------------------------------------------------------
  // Response stage
  // ---------------------------------------------------------------------------
  logic                 s_valid;
  logic                 s_duplicate;
  logic                 s_error;
  logic                 s_is_compare_swap;
  logic [WORD_BITS-1:0] s_old;
  logic [QPN_BITS-1:0]  s_qpn;
  logic [PSN_BITS-1:0]  s_psn;
  logic [3:0]           s_status;
  logic [WORD_BITS-1:0] s_value;
  logic                 s_clk;

  rae_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= w_valid;
    end
  end

  always_ff @(posedge s_clk) begin
    s_duplicate       <= w_duplicate;
    s_error           <= w_error;
    s_is_compare_swap <= w_is_compare_swap;
    s_old             <= w_old;
    s_qpn             <= w_qpn;
    s_psn             <= w_psn;
  end

  always_comb begin
    if (s_duplicate) begin
      s_status = replay_match ? STATUS_REPLAYED : STATUS_REPLAY_MISS;
      s_value  = replay_match ? replay_stored_value : '0;
    end else if (s_error) begin
      s_status = STATUS_MEMORY_ERROR;
      s_value  = '0;
    end else begin
      s_status = STATUS_OK;
      s_value  = s_old;
    end
  end

  assign check_qpn       = s_qpn;
  assign check_psn       = s_psn;
  assign response_push   = s_valid;
  assign response_record = {8'b0, s_value, s_psn, s_qpn, s_status,
                            s_is_compare_swap ? OP_COMPARE_SWAP : OP_FETCH_ADD};

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign writes_in_flight    = 3'(t_valid) + 3'(r_valid) + 3'(b_valid) + 3'(x_valid) + 3'(w_valid);
  assign responses_in_flight = writes_in_flight + 3'(s_valid);
  assign front_empty         = !(t_valid || r_valid || b_valid || x_valid);
  assign busy                = !front_empty || w_valid || s_valid;

endmodule
