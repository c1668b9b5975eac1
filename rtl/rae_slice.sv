// =============================================================================
// rae_slice.sv : remote atomic execution slice
// =============================================================================

module rae_slice
  import rae_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // request
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_BITS-1:0]       req_data,

  // response
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [RSP_BITS-1:0]       rsp_data,

  // line read
  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [LINE_BITS-1:0]      rd_line,
  output logic [ENTRY_BITS-1:0]     rd_tag,

  // fill
  input  logic                      fill_valid,
  input  logic [ENTRY_BITS-1:0]     fill_tag,
  input  logic                      fill_error,
  input  logic [LINE_DATA_BITS-1:0] fill_data,

  // write-through
  output logic                      wr_valid,
  input  logic                      wr_ready,
  output logic [WORD_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data,

  // write response
  input  logic                      wrsp_valid,
  input  logic                      wrsp_error,

  // invalidation
  input  logic                      inv_valid,
  output logic                      inv_ready,
  input  logic [LINE_BITS-1:0]      inv_line,

  // configuration
  input  logic                      cfg_replay_enable,
  input  logic                      cfg_flush,

  output logic                      idle
);

  localparam int IB          = ENTRY_INDEX_BITS;
  localparam int ITEM_BITS   = 2 + LINE_BITS + WORD_INDEX_BITS + 2 * WORD_BITS + QPN_BITS + PSN_BITS;
  localparam int RECORD_BITS = RSP_BITS - 8;
  localparam int IQ_BITS     = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam int RQ_BITS     = $clog2(RESPONSE_QUEUE_DEPTH + 1);

  // Scan chains are stitched after placement.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Port input registers
  // ---------------------------------------------------------------------------
  logic                      fill_valid_q;
  logic [ENTRY_BITS-1:0]     fill_tag_q;
  logic                      fill_error_q;
  logic [LINE_DATA_BITS-1:0] fill_data_q;
  logic                      wrsp_valid_q;
  logic                      wrsp_error_q;
  logic                      inv_valid_q;
  logic [LINE_BITS-1:0]      inv_line_q;
  logic                      replay_enable_q;
  logic                      flush_q;
  logic                      fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q    <= 1'b0;
      wrsp_valid_q    <= 1'b0;
      inv_valid_q     <= 1'b0;
      replay_enable_q <= 1'b1;
      flush_q         <= 1'b0;
    end else begin
      fill_valid_q    <= fill_valid;
      wrsp_valid_q    <= wrsp_valid;
      inv_valid_q     <= inv_valid;
      replay_enable_q <= cfg_replay_enable;
      flush_q         <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_q   <= fill_tag;
    fill_error_q <= fill_error;
    wrsp_error_q <= wrsp_error;
    inv_line_q   <= inv_line;
  end

  rae_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Request input register and queue
  // ---------------------------------------------------------------------------
  // The input register holds the oldest request and feeds the line CAM
  // directly. Later requests wait in the queue behind it.
  logic                 req_ready_q;
  logic                 request_transfer;
  logic [ITEM_BITS-1:0] port_item;
  logic                 in_reg_valid;
  logic [ITEM_BITS-1:0] in_reg_item;
  logic                 in_reg_free;
  logic                 in_reg_load;
  logic                 in_reg_clk;
  logic [ITEM_BITS-1:0] queue_head;
  logic [ITEM_BITS-1:0] unused_queue_last;
  logic [IQ_BITS-1:0]   queue_count;
  logic                 queue_empty;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 in_valid;
  logic [ITEM_BITS-1:0] in_item;
  logic                 in_accept;

  assign request_transfer = req_valid && req_ready_q;
  assign req_ready        = req_ready_q;

  // Only fetch-add (0x1) and compare-swap (0x2) reach a slice, so opcode bit 1
  // tells them apart.
  assign port_item = {req_data[REQ_OPCODE_LSB+1],
                      req_data[REQ_DUPLICATE_BIT],
                      req_data[REQ_ADDR_LSB+6 +: LINE_BITS],
                      req_data[REQ_ADDR_LSB+3 +: WORD_INDEX_BITS],
                      req_data[REQ_OPERAND_LSB +: WORD_BITS],
                      req_data[REQ_COMPARE_LSB +: WORD_BITS],
                      req_data[REQ_QPN_LSB +: QPN_BITS],
                      req_data[REQ_PSN_LSB +: PSN_BITS]};

  assign in_reg_free = !in_reg_valid || in_accept;
  assign in_reg_load = in_reg_free && (!queue_empty || request_transfer);
  assign queue_pop   = in_reg_free && !queue_empty;
  assign queue_push  = request_transfer && !(in_reg_free && queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reg_valid <= 1'b0;
    end else if (in_reg_free) begin
      in_reg_valid <= !queue_empty || request_transfer;
    end
  end

  rae_clock_gate u_in_reg_gate (
    .clk         (clk),
    .enable      (in_reg_load),
    .test_enable (scan_en),
    .gated_clk   (in_reg_clk)
  );

  always_ff @(posedge in_reg_clk) begin
    in_reg_item <= queue_empty ? port_item : queue_head;
  end

  rae_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (INPUT_QUEUE_DEPTH),
    .GATED (1'b1)
  ) u_input_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .replace_last (1'b0),
    .push_data    (port_item),
    .pop          (queue_pop),
    .head_data    (queue_head),
    .last_data    (unused_queue_last),
    .count        (queue_count),
    .empty        (queue_empty)
  );

  assign in_valid = in_reg_valid;
  assign in_item  = in_reg_item;

  // Ready leaves room for the requests held, one that may arrive at the next
  // edge and one at the edge after, since ready is registered and the
  // requests taken by the table are not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= (3'(queue_count) + 3'(in_reg_valid) + 3'(req_ready_q) + 3'd1) <= 3'(INPUT_QUEUE_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic                        in_is_compare_swap;
  logic                        in_duplicate;
  logic [LINE_BITS-1:0]        in_line;
  logic [WORD_INDEX_BITS-1:0]  in_word;
  logic [WORD_BITS-1:0]        in_operand;
  logic [WORD_BITS-1:0]        in_compare;
  logic [QPN_BITS-1:0]         in_qpn;
  logic [PSN_BITS-1:0]         in_psn;

  assign {in_is_compare_swap, in_duplicate, in_line, in_word, in_operand, in_compare, in_qpn, in_psn} = in_item;

  logic                        hold;
  logic                        room_q;
  logic                        tag_port_busy;
  logic                        owner_next;
  logic [IB-1:0]               owner_entry;
  logic                        inval_issue;
  logic [LINE_BITS-1:0]        inval_line;
  logic                        inval_apply;
  logic                        t_issue;
  logic [1:0]                  t_kind;
  logic [IB-1:0]               t_entry;
  logic [IB-1:0]               t_chain;
  logic [LINE_BITS-1:0]        t_line;
  logic [SET_BITS-1:0]         h_set;
  logic [WAYS-1:0]             held_ways;
  logic                        h_hit;
  logic                        h_miss;
  logic                        h_install;
  logic                        h_install_found;
  logic [WAY_BITS-1:0]         h_way;
  logic [IB-1:0]               h_entry;
  logic [IB-1:0]               h_chain;
  logic                        x_enter;
  logic [IB-1:0]               x_enter_entry;
  logic [IOT_DEPTH-1:0]        x_enter_chain_select;
  logic                        x_enter_is_compare_swap;
  logic                        x_enter_duplicate;
  logic                        x_enter_error;
  logic [LINE_BITS-1:0]        x_enter_line;
  logic [WORD_INDEX_BITS-1:0]  x_enter_word;
  logic [WORD_BITS-1:0]        x_enter_operand;
  logic [WORD_BITS-1:0]        x_enter_compare;
  logic [QPN_BITS-1:0]         x_enter_qpn;
  logic [PSN_BITS-1:0]         x_enter_psn;
  logic                        x_valid;
  logic [IB-1:0]               x_entry;
  logic [IOT_DEPTH-1:0]        x_chain_select;
  logic [IOT_DEPTH-1:0]        x_line_select [LINE_WORDS];
  logic [LINE_DATA_BITS-1:0]   x_chain_line;
  logic                        x_chain_installed;
  logic [WAY_BITS-1:0]         x_chain_way;
  logic                        w_update;
  logic [IOT_DEPTH-1:0]        w_chain_select;
  logic [LINE_DATA_BITS-1:0]   w_line_after;
  logic [IOT_DEPTH-1:0]        read_wanted;
  logic [LINE_BITS-1:0]        entry_line [IOT_DEPTH];
  logic [IOT_DEPTH-1:0]        read_pick;
  logic                        read_retry;
  logic [IB-1:0]               read_retry_entry;
  logic                        iot_busy;

  rae_iot u_iot (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .replay_enable           (replay_enable_q),
    .in_valid                (in_valid),
    .in_is_compare_swap      (in_is_compare_swap),
    .in_duplicate            (in_duplicate),
    .in_line                 (in_line),
    .in_word                 (in_word),
    .in_operand              (in_operand),
    .in_compare              (in_compare),
    .in_qpn                  (in_qpn),
    .in_psn                  (in_psn),
    .in_accept               (in_accept),
    .hold                    (hold),
    .room                    (room_q),
    .tag_port_busy           (tag_port_busy),
    .owner_next              (owner_next),
    .owner_entry             (owner_entry),
    .inval_issue             (inval_issue),
    .inval_line              (inval_line),
    .inval_apply             (inval_apply),
    .t_issue                 (t_issue),
    .t_kind                  (t_kind),
    .t_entry                 (t_entry),
    .t_chain                 (t_chain),
    .t_line                  (t_line),
    .h_set                   (h_set),
    .held_ways               (held_ways),
    .h_hit                   (h_hit),
    .h_miss                  (h_miss),
    .h_install               (h_install),
    .h_install_found         (h_install_found),
    .h_way                   (h_way),
    .h_entry                 (h_entry),
    .h_chain                 (h_chain),
    .x_enter                 (x_enter),
    .x_enter_entry           (x_enter_entry),
    .x_enter_chain_select    (x_enter_chain_select),
    .x_enter_is_compare_swap (x_enter_is_compare_swap),
    .x_enter_duplicate       (x_enter_duplicate),
    .x_enter_error           (x_enter_error),
    .x_enter_line            (x_enter_line),
    .x_enter_word            (x_enter_word),
    .x_enter_operand         (x_enter_operand),
    .x_enter_compare         (x_enter_compare),
    .x_enter_qpn             (x_enter_qpn),
    .x_enter_psn             (x_enter_psn),
    .x_valid                 (x_valid),
    .x_entry                 (x_entry),
    .x_chain_select          (x_chain_select),
    .x_line_select           (x_line_select),
    .x_chain_line            (x_chain_line),
    .x_chain_installed       (x_chain_installed),
    .x_chain_way             (x_chain_way),
    .w_update                (w_update),
    .w_chain_select          (w_chain_select),
    .w_line                  (w_line_after),
    .fill_valid              (fill_valid_q),
    .fill_tag                (fill_tag_q),
    .fill_error              (fill_error_q),
    .fill_data               (fill_data_q),
    .read_wanted             (read_wanted),
    .entry_line              (entry_line),
    .read_pick               (read_pick),
    .read_retry              (read_retry),
    .read_retry_entry        (read_retry_entry),
    .busy                    (iot_busy)
  );

  logic                          tag_chip_enable;
  logic                          tag_write_enable;
  logic [SET_BITS-1:0]           tag_address;
  logic [WAYS*TAG_FIELD_BITS-1:0] tag_write_data;
  logic [WAYS*TAG_FIELD_BITS-1:0] tag_read_data;
  logic [DATA_BANKS-1:0]         data_chip_enable;
  logic [DATA_BANKS-1:0]         data_write_enable;
  logic [DATA_ROW_BITS-1:0]      data_address;
  logic [LINE_DATA_BITS-1:0]     data_write_data;
  logic [LINE_DATA_BITS-1:0]     data_read_data;
  logic                          replay_access;
  logic                          replay_write;
  logic [QPN_BITS-1:0]           replay_qpn;
  logic [PSN_BITS-1:0]           replay_psn;
  logic [WORD_BITS-1:0]          replay_value;
  logic [QPN_BITS-1:0]           check_qpn;
  logic [PSN_BITS-1:0]           check_psn;
  logic                          replay_match;
  logic [WORD_BITS-1:0]          replay_stored_value;
  logic                          write_push;
  logic [WORD_ADDR_BITS-1:0]     write_address;
  logic [WORD_BITS-1:0]          write_data;
  logic                          response_push;
  logic [RSP_BITS-1:0]           response_record;
  logic [2:0]                    responses_in_flight;
  logic [2:0]                    writes_in_flight;
  logic                          front_empty;
  logic                          pipe_busy;

  rae_pipe u_pipe (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .flush                   (flush_q),
    .t_issue                 (t_issue),
    .t_kind                  (t_kind),
    .t_entry                 (t_entry),
    .t_chain                 (t_chain),
    .t_line                  (t_line),
    .tag_chip_enable         (tag_chip_enable),
    .tag_write_enable        (tag_write_enable),
    .tag_address             (tag_address),
    .tag_write_data          (tag_write_data),
    .tag_read_data           (tag_read_data),
    .h_set                   (h_set),
    .held_ways               (held_ways),
    .h_hit                   (h_hit),
    .h_miss                  (h_miss),
    .h_install               (h_install),
    .h_install_found         (h_install_found),
    .h_way                   (h_way),
    .h_entry                 (h_entry),
    .h_chain                 (h_chain),
    .h_inval_apply           (inval_apply),
    .tag_port_busy           (tag_port_busy),
    .owner_next              (owner_next),
    .owner_entry             (owner_entry),
    .x_enter                 (x_enter),
    .x_enter_entry           (x_enter_entry),
    .x_enter_chain_select    (x_enter_chain_select),
    .x_enter_is_compare_swap (x_enter_is_compare_swap),
    .x_enter_duplicate       (x_enter_duplicate),
    .x_enter_error           (x_enter_error),
    .x_enter_line            (x_enter_line),
    .x_enter_word            (x_enter_word),
    .x_enter_operand         (x_enter_operand),
    .x_enter_compare         (x_enter_compare),
    .x_enter_qpn             (x_enter_qpn),
    .x_enter_psn             (x_enter_psn),
    .x_valid                 (x_valid),
    .x_entry                 (x_entry),
    .x_chain_select          (x_chain_select),
    .x_line_select           (x_line_select),
    .x_chain_line            (x_chain_line),
    .x_chain_installed       (x_chain_installed),
    .x_chain_way             (x_chain_way),
    .data_chip_enable        (data_chip_enable),
    .data_write_enable       (data_write_enable),
    .data_address            (data_address),
    .data_write_data         (data_write_data),
    .data_read_data          (data_read_data),
    .w_update                (w_update),
    .w_chain_select          (w_chain_select),
    .w_line_after            (w_line_after),
    .replay_access           (replay_access),
    .replay_write            (replay_write),
    .replay_qpn              (replay_qpn),
    .replay_psn              (replay_psn),
    .replay_value            (replay_value),
    .check_qpn               (check_qpn),
    .check_psn               (check_psn),
    .replay_match            (replay_match),
    .replay_stored_value     (replay_stored_value),
    .write_push              (write_push),
    .write_address           (write_address),
    .write_data              (write_data),
    .response_push           (response_push),
    .response_record         (response_record),
    .responses_in_flight     (responses_in_flight),
    .writes_in_flight        (writes_in_flight),
    .front_empty             (front_empty),
    .busy                    (pipe_busy)
  );

  logic                           replay_chip_enable;
  logic                           replay_write_enable;
  logic [REPLAY_INDEX_BITS-1:0]   replay_address;
  logic [REPLAY_ROW_BITS-1:0]     replay_write_data;
  logic [REPLAY_ROW_BITS-1:0]     replay_read_data;

  rae_replay u_replay_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .replay_enable     (replay_enable_q),
    .access            (replay_access),
    .write             (replay_write),
    .qpn               (replay_qpn),
    .psn               (replay_psn),
    .value             (replay_value),
    .sram_chip_enable  (replay_chip_enable),
    .sram_write_enable (replay_write_enable),
    .sram_address      (replay_address),
    .sram_write_data   (replay_write_data),
    .sram_read_data    (replay_read_data),
    .check_qpn         (check_qpn),
    .check_psn         (check_psn),
    .match             (replay_match),
    .stored_value      (replay_stored_value)
  );

  logic                          error_pending;
  logic [LINE_BITS-1:0]          error_line;
  logic [TRACKER_INDEX_BITS-1:0] error_index;
  logic                          error_clear;
  logic [TRACKER_INDEX_BITS-1:0] error_clear_index;
  logic                          miss_room;
  logic                          miss_busy;

  rae_miss u_miss (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_wanted       (read_wanted),
    .entry_line        (entry_line),
    .read_pick         (read_pick),
    .read_retry        (read_retry),
    .read_retry_entry  (read_retry_entry),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_line           (rd_line),
    .rd_tag            (rd_tag),
    .write_push        (write_push),
    .write_address     (write_address),
    .write_data        (write_data),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wrsp_valid        (wrsp_valid_q),
    .wrsp_error        (wrsp_error_q),
    .error_pending     (error_pending),
    .error_line        (error_line),
    .error_index       (error_index),
    .error_clear       (error_clear),
    .error_clear_index (error_clear_index),
    .writes_in_flight  (writes_in_flight),
    .room              (miss_room),
    .busy              (miss_busy)
  );

  logic inval_busy;

  rae_invalidate u_invalidate (
    .clk               (clk),
    .rst_n             (rst_n),
    .inv_valid         (inv_valid_q),
    .inv_line          (inv_line_q),
    .inv_ready         (inv_ready),
    .error_pending     (error_pending),
    .error_line        (error_line),
    .error_index       (error_index),
    .error_clear       (error_clear),
    .error_clear_index (error_clear_index),
    .front_empty       (front_empty),
    .hold              (hold),
    .issue             (inval_issue),
    .line              (inval_line),
    .apply             (inval_apply),
    .busy              (inval_busy)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  rae_sram_64x256 u_tag (
    .clk          (clk),
    .chip_enable  (tag_chip_enable),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  rae_sram_256x128 u_data_0 (
    .clk          (clk),
    .chip_enable  (data_chip_enable[0]),
    .write_enable (data_write_enable[0]),
    .address      (data_address),
    .write_data   (data_write_data[0*BANK_BITS +: BANK_BITS]),
    .read_data    (data_read_data[0*BANK_BITS +: BANK_BITS])
  );

  rae_sram_256x128 u_data_1 (
    .clk          (clk),
    .chip_enable  (data_chip_enable[1]),
    .write_enable (data_write_enable[1]),
    .address      (data_address),
    .write_data   (data_write_data[1*BANK_BITS +: BANK_BITS]),
    .read_data    (data_read_data[1*BANK_BITS +: BANK_BITS])
  );

  rae_sram_256x128 u_data_2 (
    .clk          (clk),
    .chip_enable  (data_chip_enable[2]),
    .write_enable (data_write_enable[2]),
    .address      (data_address),
    .write_data   (data_write_data[2*BANK_BITS +: BANK_BITS]),
    .read_data    (data_read_data[2*BANK_BITS +: BANK_BITS])
  );

  rae_sram_256x128 u_data_3 (
    .clk          (clk),
    .chip_enable  (data_chip_enable[3]),
    .write_enable (data_write_enable[3]),
    .address      (data_address),
    .write_data   (data_write_data[3*BANK_BITS +: BANK_BITS]),
    .read_data    (data_read_data[3*BANK_BITS +: BANK_BITS])
  );

  rae_sram_256x128 u_replay (
    .clk          (clk),
    .chip_enable  (replay_chip_enable),
    .write_enable (replay_write_enable),
    .address      (replay_address),
    .write_data   (replay_write_data),
    .read_data    (replay_read_data)
  );

  // ---------------------------------------------------------------------------
  // Response queue and output register
  // ---------------------------------------------------------------------------
  logic                   rsp_valid_q;
  logic [RECORD_BITS-1:0] rsp_record_q;
  logic [RECORD_BITS-1:0] response_head;
  logic [RECORD_BITS-1:0] unused_response_last;
  logic [RQ_BITS-1:0]     response_count;
  logic                   response_empty;
  logic                   output_load;
  logic                   response_bypass;
  logic                   response_queue_push;
  logic                   response_queue_pop;
  logic                   rsp_clk;
  logic [7:0]             unused_response_reserved;

  assign unused_response_reserved = response_record[RSP_BITS-1:RECORD_BITS];

  assign output_load         = !rsp_valid_q || rsp_ready;
  assign response_queue_pop  = output_load && !response_empty;
  assign response_bypass     = output_load && response_empty && response_push;
  assign response_queue_push = response_push && !response_bypass;

  rae_fifo #(
    .WIDTH (RECORD_BITS),
    .DEPTH (RESPONSE_QUEUE_DEPTH),
    .GATED (1'b1)
  ) u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (response_queue_push),
    .replace_last (1'b0),
    .push_data    (response_record[RECORD_BITS-1:0]),
    .pop          (response_queue_pop),
    .head_data    (response_head),
    .last_data    (unused_response_last),
    .count        (response_count),
    .empty        (response_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (output_load) begin
      rsp_valid_q <= !response_empty || response_push;
    end
  end

  rae_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (response_queue_pop || response_bypass),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_record_q <= response_empty ? response_record[RECORD_BITS-1:0] : response_head;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = {8'b0, rsp_record_q};

  // ---------------------------------------------------------------------------
  // Issue room
  // ---------------------------------------------------------------------------
  // Every operation past the tag stage must find space in the response queue
  // and the write path, because the pipeline never stalls once it has read
  // the data banks. Room is registered, which covers two more issue cycles.
  logic response_room;

  assign response_room = (5'(response_count) + 5'(rsp_valid_q) + 5'(responses_in_flight) + 5'(ISSUE_RESERVE))
                       <= 5'(RESPONSE_QUEUE_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= response_room && miss_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(in_reg_valid || !queue_empty || iot_busy || pipe_busy || rsp_valid_q || !response_empty
                || miss_busy || inval_busy || inv_valid_q || fill_valid_q || wrsp_valid_q);
    end
  end

endmodule
