// CXL.cache snoop filter of the SmartNIC's device cache, keyed by translated host line address.
module snoop_filter #(
  parameter int CQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        h2d_req_valid,
  output logic        h2d_req_ready,
  input  logic [2:0]  h2d_req_opcode,
  input  logic [41:0] h2d_req_addr,
  input  logic [11:0] h2d_req_tag,
  output logic        d2h_rsp_valid,
  input  logic        d2h_rsp_ready,
  output logic [2:0]  d2h_rsp_opcode,
  output logic [11:0] d2h_rsp_tag,
  input  logic        dc_req_valid,
  output logic        dc_req_ready,
  input  logic        dc_req_op,
  input  logic [1:0]  dc_req_state,
  input  logic [41:0] dc_req_addr,
  input  logic [13:0] dc_req_index,
  output logic        dc_binv_valid,
  input  logic        dc_binv_ready,
  output logic [41:0] dc_binv_addr,
  output logic [3:0]  dc_binv_id,
  input  logic        dc_ack_valid,
  input  logic [3:0]  dc_ack_id,
  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic [5:0]  dma_req_id,
  input  logic [41:0] dma_req_addr,
  input  logic        dma_done_valid,
  output logic        dma_done_ready,
  input  logic [5:0]  dma_done_id,
  input  logic        ats_inv_valid,
  output logic        ats_inv_ready,
  input  logic [35:0] ats_inv_page,
  input  logic [13:0] ats_inv_index,
  output logic        ats_cpl_valid,
  input  logic        ats_cpl_ready,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic apb_clk;
  logic rst;
  logic prst;

  clock_mux u_clock_mux (
    .clk(clk),
    .pclk(pclk),
    .scan_mode(scan_mode),
    .clk_out(apb_clk)
  );

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .rst(rst)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_in_n(presetn),
    .rst(prst)
  );

  // The chains are joined by the layout flow.
  assign scan_out = 16'b0;

  // SRAM CLEAR
  logic       clear_active;
  logic [7:0] clear_set;
  logic       clear_done;

  sram_clear u_sram_clear (
    .clk(clk),
    .rst(rst),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .clear_done(clear_done)
  );

  // SIGNALS BETWEEN THE UNITS
  logic             snoop_head_valid;
  logic [2:0]       snoop_head_opcode;
  logic [41:0]      snoop_head_addr;
  logic [11:0]      snoop_head_tag;
  logic             snoop_head_pop;
  logic             walk_lookup_valid;
  logic [41:0]      walk_lookup_addr;
  logic             walk_lookup_pop;
  logic [13:0]      walk_index;
  logic             walk_busy;
  logic             s0_valid;
  logic             s0_walk;
  logic [2:0]       s0_opcode;
  logic [41:0]      s0_addr;
  logic [11:0]      s0_tag;
  logic             s0_advance;
  logic [41:0]      serial_probe_line;
  logic             serial_cq_match;
  logic             serial_table_match;
  logic             serial_ingress_match;
  logic             serial_device_match;
  logic             s1_pending;
  logic [41:0]      s1_line;
  logic             s1_needs_wb;
  logic             s1_needs_table;
  logic             s1_snoop;
  logic             s1_fire;
  logic             s2_valid;
  logic [41:0]      s2_line;
  logic             s3_valid;
  logic [41:0]      s3_line;
  logic             s3_hit;
  logic [1:0]       s3_way;
  logic [1:0]       s3_state;
  logic [63:0]      s3_backptr;
  logic             s4_valid;
  logic             s4_walk;
  logic [41:0]      s4_line;
  logic [11:0]      s4_tag;
  logic [2:0]       s4_response_opcode;
  logic             s4_rspi;
  logic             s4_update;
  logic [1:0]       s4_update_way;
  logic [33:0]      s4_update_word;
  logic             s4_binv;
  logic             s4_wb_return;
  logic             s4_table_return;
  logic             s4_error_opcode;
  logic             s4_error_parity;
  logic             device_head_valid;
  logic             device_head_op;
  logic [1:0]       device_head_state;
  logic [41:0]      device_head_addr;
  logic [13:0]      device_head_index;
  logic             device_head_pop;
  logic [41:0]      device_probe_line;
  logic             device_table_match;
  logic             device_retire;
  logic [3:0]       device_inflight;
  logic             d1_pending;
  logic [41:0]      d1_line;
  logic             d1_allocation;
  logic             d1_valid;
  logic             d1_table_claim;
  logic             d1_urgent;
  logic             d1_fire;
  logic             d2_valid;
  logic [41:0]      d2_line;
  logic [41:0]      d3_line;
  logic             d3_hit;
  logic [1:0]       d3_way;
  logic [1:0]       d3_fill_way;
  logic             d3_victim_valid;
  logic [31:0]      d3_victim_tag;
  logic [63:0]      d3_backptr;
  logic [2:0]       d3_lru;
  logic             d4_valid;
  logic [41:0]      d4_line;
  logic             d4_update;
  logic [1:0]       d4_update_way;
  logic [33:0]      d4_update_word;
  logic             d4_backptr_write;
  logic [63:0]      d4_backptr_word;
  logic [2:0]       d4_lru;
  logic             d4_binv;
  logic [41:0]      d4_binv_line;
  logic             d4_wb_return;
  logic             d4_table_return;
  logic             d4_error_tracked;
  logic             d4_error_state;
  logic [3:0][2:0]  wb_credits;
  logic [4:0]       table_credits;
  logic [3:0]       response_credits;
  logic [41:0]      response_probe_line;
  logic             response_probe_match;
  logic [41:0]      issue_line;
  logic             issue_after_hold;
  logic             issue_blocked;
  logic             hold_valid;
  logic             hold_accept;
  logic [41:0]      hold_line;
  logic             hold_table_match;
  logic             binv_walk_pending;
  logic [4:0]       binv_outstanding;
  logic [5:0]       dma_live_count;
  logic [8:0]       error_event;
  logic             error_ack;
  logic             error_req_range;
  logic             error_req_live;
  logic             error_done_free;
  logic             error_done_range;

  // BANK PORTS
  logic [3:0]       bank_read_valid;
  logic [3:0][7:0]  bank_read_set;
  logic [3:0][31:0] bank_read_tag;
  logic [3:0]       bank_result_hit;
  logic [3:0][1:0]  bank_result_way;
  logic [3:0][1:0]  bank_result_state;
  logic [3:0][1:0]  bank_result_fill_way;
  logic [3:0]       bank_result_victim_valid;
  logic [3:0][31:0] bank_result_victim_tag;
  logic [3:0][63:0] bank_result_backptr;
  logic [3:0][2:0]  bank_result_lru;
  logic [3:0]       bank_update_valid;
  logic [3:0][7:0]  bank_update_set;
  logic [3:0][1:0]  bank_update_way;
  logic [3:0][33:0] bank_update_word;
  logic [3:0]       bank_update_backptr_write;
  logic [3:0][63:0] bank_update_backptr_word;
  logic [3:0][2:0]  bank_update_lru;
  logic [3:0]       bank_credit_take;
  logic [3:0]       bank_credit_return;
  logic [3:0]       bank_wb_full;

  // SNOOP INGRESS
  snoop_ingress u_snoop_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .h2d_req_valid(h2d_req_valid),
    .h2d_req_ready(h2d_req_ready),
    .h2d_req_opcode(h2d_req_opcode),
    .h2d_req_addr(h2d_req_addr),
    .h2d_req_tag(h2d_req_tag),
    .head_valid(snoop_head_valid),
    .head_opcode(snoop_head_opcode),
    .head_addr(snoop_head_addr),
    .head_tag(snoop_head_tag),
    .head_pop(snoop_head_pop)
  );

  // PAGE WALKER
  ats_walker u_ats_walker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .ats_inv_valid(ats_inv_valid),
    .ats_inv_ready(ats_inv_ready),
    .ats_inv_page(ats_inv_page),
    .ats_inv_index(ats_inv_index),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_ready(ats_cpl_ready),
    .device_inflight(device_inflight),
    .device_retire(device_retire),
    .lookup_valid(walk_lookup_valid),
    .lookup_addr(walk_lookup_addr),
    .lookup_pop(walk_lookup_pop),
    .lookup_decided(s4_valid & s4_walk),
    .binv_pending(binv_walk_pending),
    .walk_index(walk_index),
    .walk_busy(walk_busy)
  );

  // SERIALIZED PIPE
  serial_arbiter u_serial_arbiter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .snoop_valid(snoop_head_valid),
    .snoop_opcode(snoop_head_opcode),
    .snoop_addr(snoop_head_addr),
    .snoop_tag(snoop_head_tag),
    .snoop_pop(snoop_head_pop),
    .walk_valid(walk_lookup_valid),
    .walk_addr(walk_lookup_addr),
    .walk_pop(walk_lookup_pop),
    .s0_valid(s0_valid),
    .s0_walk(s0_walk),
    .s0_opcode(s0_opcode),
    .s0_addr(s0_addr),
    .s0_tag(s0_tag),
    .s0_advance(s0_advance)
  );

  serial_pipe u_serial_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s0_valid(s0_valid),
    .s0_walk(s0_walk),
    .s0_opcode(s0_opcode),
    .s0_addr(s0_addr),
    .s0_tag(s0_tag),
    .s0_advance(s0_advance),
    .probe_line(serial_probe_line),
    .cq_match(serial_cq_match),
    .table_match(serial_table_match),
    .ingress_match(serial_ingress_match),
    .device_match(serial_device_match),
    .d1_pending(d1_pending),
    .d1_key(d1_line[9:0]),
    .d1_allocation(d1_allocation),
    .d2_valid(d2_valid),
    .d2_key(d2_line[9:0]),
    .wb_credits(wb_credits),
    .table_credits(table_credits),
    .response_credits(response_credits),
    .s1_pending(s1_pending),
    .s1_line(s1_line),
    .s1_needs_wb(s1_needs_wb),
    .s1_needs_table(s1_needs_table),
    .s1_snoop(s1_snoop),
    .s1_fire(s1_fire),
    .s2_valid(s2_valid),
    .s2_line(s2_line),
    .s3_valid(s3_valid),
    .s3_line(s3_line),
    .result_hit(s3_hit),
    .result_way(s3_way),
    .result_state(s3_state),
    .result_backptr(s3_backptr),
    .walk_index(walk_index),
    .s4_valid(s4_valid),
    .s4_walk(s4_walk),
    .s4_line(s4_line),
    .s4_tag(s4_tag),
    .s4_response_opcode(s4_response_opcode),
    .s4_rspi(s4_rspi),
    .s4_update(s4_update),
    .s4_update_way(s4_update_way),
    .s4_update_word(s4_update_word),
    .s4_binv(s4_binv),
    .s4_wb_return(s4_wb_return),
    .s4_table_return(s4_table_return),
    .s4_error_opcode(s4_error_opcode),
    .s4_error_parity(s4_error_parity)
  );

  // DEVICE PIPE
  device_ingress u_device_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .dc_req_valid(dc_req_valid),
    .dc_req_ready(dc_req_ready),
    .dc_req_op(dc_req_op),
    .dc_req_state(dc_req_state),
    .dc_req_addr(dc_req_addr),
    .dc_req_index(dc_req_index),
    .head_valid(device_head_valid),
    .head_op(device_head_op),
    .head_state(device_head_state),
    .head_addr(device_head_addr),
    .head_index(device_head_index),
    .head_pop(device_head_pop),
    .probe_line(serial_probe_line),
    .probe_match(serial_ingress_match),
    .retire(device_retire),
    .inflight(device_inflight)
  );

  device_pipe u_device_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(device_head_valid),
    .head_op(device_head_op),
    .head_state(device_head_state),
    .head_addr(device_head_addr),
    .head_index(device_head_index),
    .head_pop(device_head_pop),
    .probe_line(device_probe_line),
    .table_match(device_table_match),
    .serial_line(serial_probe_line),
    .serial_match(serial_device_match),
    .s1_pending(s1_pending),
    .s1_line(s1_line),
    .s1_needs_wb(s1_needs_wb),
    .s1_needs_table(s1_needs_table),
    .s2_valid(s2_valid),
    .s2_line(s2_line),
    .wb_credits(wb_credits),
    .table_credits(table_credits),
    .d1_valid(d1_valid),
    .d1_pending(d1_pending),
    .d1_line(d1_line),
    .d1_allocation(d1_allocation),
    .d1_table_claim(d1_table_claim),
    .d1_urgent(d1_urgent),
    .d1_fire(d1_fire),
    .d2_valid(d2_valid),
    .d2_line(d2_line),
    .d3_line(d3_line),
    .result_hit(d3_hit),
    .result_way(d3_way),
    .result_fill_way(d3_fill_way),
    .result_victim_valid(d3_victim_valid),
    .result_victim_tag(d3_victim_tag),
    .result_backptr(d3_backptr),
    .result_lru(d3_lru),
    .d4_valid(d4_valid),
    .d4_line(d4_line),
    .d4_update(d4_update),
    .d4_update_way(d4_update_way),
    .d4_update_word(d4_update_word),
    .d4_backptr_write(d4_backptr_write),
    .d4_backptr_word(d4_backptr_word),
    .d4_lru(d4_lru),
    .d4_binv(d4_binv),
    .d4_binv_line(d4_binv_line),
    .d4_wb_return(d4_wb_return),
    .d4_table_return(d4_table_return),
    .d4_error_tracked(d4_error_tracked),
    .d4_error_state(d4_error_state)
  );

  assign device_retire = d4_valid;

  // CONFLICT QUEUE
  conflict_queue #(
    .CQ_DEPTH(CQ_DEPTH)
  ) u_conflict_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(dma_req_ready),
    .dma_req_id(dma_req_id),
    .dma_req_addr(dma_req_addr),
    .dma_done_valid(dma_done_valid),
    .dma_done_ready(dma_done_ready),
    .dma_done_id(dma_done_id),
    .probe_line(serial_probe_line),
    .probe_match(serial_cq_match),
    .issue_line(issue_line),
    .issue_after_hold(issue_after_hold),
    .issue_blocked(issue_blocked),
    .s1_pending(s1_pending),
    .s1_line(s1_line),
    .s2_valid(s2_valid),
    .s2_line(s2_line),
    .s3_valid(s3_valid),
    .s3_line(s3_line),
    .s4_valid(s4_valid),
    .s4_line(s4_line),
    .hold_valid(hold_valid),
    .hold_accept(hold_accept),
    .hold_line(hold_line),
    .table_match(hold_table_match),
    .error_req_range(error_req_range),
    .error_req_live(error_req_live),
    .error_done_free(error_done_free),
    .error_done_range(error_done_range),
    .live_count(dma_live_count)
  );

  // BACK-INVALIDATES
  binv_tracker u_binv_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .serial_alloc(s4_binv),
    .serial_alloc_line(s4_line),
    .serial_alloc_walk(s4_walk),
    .device_alloc(d4_binv),
    .device_alloc_line(d4_binv_line),
    .take_serial(s1_fire & s1_needs_table),
    .take_device(d1_fire & d1_allocation),
    .return_serial(s4_table_return),
    .return_device(d4_table_return),
    .credits(table_credits),
    .serial_line(serial_probe_line),
    .serial_match(serial_table_match),
    .device_line(device_probe_line),
    .device_match(device_table_match),
    .response_line(response_probe_line),
    .response_match(response_probe_match),
    .hold_valid(hold_valid),
    .hold_accept(hold_accept),
    .hold_line(hold_line),
    .hold_match(hold_table_match),
    .issue_line(issue_line),
    .issue_after_hold(issue_after_hold),
    .issue_blocked(issue_blocked),
    .dc_binv_valid(dc_binv_valid),
    .dc_binv_ready(dc_binv_ready),
    .dc_binv_addr(dc_binv_addr),
    .dc_binv_id(dc_binv_id),
    .dc_ack_valid(dc_ack_valid),
    .dc_ack_id(dc_ack_id),
    .error_ack(error_ack),
    .outstanding(binv_outstanding),
    .walk_pending(binv_walk_pending)
  );

  // RESPONSES
  snoop_response u_snoop_response (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s4_response(s4_valid & !s4_walk),
    .s4_opcode(s4_response_opcode),
    .s4_tag(s4_tag),
    .s4_rspi(s4_rspi),
    .s4_line(s4_line),
    .s4_binv(s4_binv),
    .credit_take(s1_fire & s1_snoop),
    .credits(response_credits),
    .probe_line(response_probe_line),
    .probe_match(response_probe_match),
    .d2h_rsp_valid(d2h_rsp_valid),
    .d2h_rsp_ready(d2h_rsp_ready),
    .d2h_rsp_opcode(d2h_rsp_opcode),
    .d2h_rsp_tag(d2h_rsp_tag)
  );

  // CROSSBAR AND BANKS
  bank_crossbar u_bank_crossbar (
    .clk(clk),
    .rst(rst),
    .s1_pending(s1_pending),
    .s1_line(s1_line),
    .s1_needs_wb(s1_needs_wb),
    .s1_needs_table(s1_needs_table),
    .s1_fire(s1_fire),
    .d1_valid(d1_valid),
    .d1_pending(d1_pending),
    .d1_line(d1_line),
    .d1_allocation(d1_allocation),
    .d1_table_claim(d1_table_claim),
    .d1_urgent(d1_urgent),
    .d1_fire(d1_fire),
    .table_credits(table_credits),
    .bank_wb_full(bank_wb_full),
    .bank_read_valid(bank_read_valid),
    .bank_read_set(bank_read_set),
    .bank_read_tag(bank_read_tag),
    .bank_credit_take(bank_credit_take),
    .bank_credit_return(bank_credit_return),
    .bank_result_hit(bank_result_hit),
    .bank_result_way(bank_result_way),
    .bank_result_state(bank_result_state),
    .bank_result_fill_way(bank_result_fill_way),
    .bank_result_victim_valid(bank_result_victim_valid),
    .bank_result_victim_tag(bank_result_victim_tag),
    .bank_result_backptr(bank_result_backptr),
    .bank_result_lru(bank_result_lru),
    .bank_update_valid(bank_update_valid),
    .bank_update_set(bank_update_set),
    .bank_update_way(bank_update_way),
    .bank_update_word(bank_update_word),
    .bank_update_backptr_write(bank_update_backptr_write),
    .bank_update_backptr_word(bank_update_backptr_word),
    .bank_update_lru(bank_update_lru),
    .s3_bank(s3_line[1:0]),
    .s3_hit(s3_hit),
    .s3_way(s3_way),
    .s3_state(s3_state),
    .s3_backptr(s3_backptr),
    .d3_bank(d3_line[1:0]),
    .d3_hit(d3_hit),
    .d3_way(d3_way),
    .d3_fill_way(d3_fill_way),
    .d3_victim_valid(d3_victim_valid),
    .d3_victim_tag(d3_victim_tag),
    .d3_backptr(d3_backptr),
    .d3_lru(d3_lru),
    .s4_update(s4_update),
    .s4_line(s4_line),
    .s4_update_way(s4_update_way),
    .s4_update_word(s4_update_word),
    .s4_wb_return(s4_wb_return),
    .d4_update(d4_update),
    .d4_line(d4_line),
    .d4_update_way(d4_update_way),
    .d4_update_word(d4_update_word),
    .d4_backptr_write(d4_backptr_write),
    .d4_backptr_word(d4_backptr_word),
    .d4_lru(d4_lru),
    .d4_wb_return(d4_wb_return)
  );

  tag_bank u_bank0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .read_valid(bank_read_valid[0]),
    .read_set(bank_read_set[0]),
    .read_tag(bank_read_tag[0]),
    .result_hit(bank_result_hit[0]),
    .result_way(bank_result_way[0]),
    .result_state(bank_result_state[0]),
    .result_fill_way(bank_result_fill_way[0]),
    .result_victim_valid(bank_result_victim_valid[0]),
    .result_victim_tag(bank_result_victim_tag[0]),
    .result_backptr(bank_result_backptr[0]),
    .result_lru(bank_result_lru[0]),
    .update_valid(bank_update_valid[0]),
    .update_set(bank_update_set[0]),
    .update_way(bank_update_way[0]),
    .update_word(bank_update_word[0]),
    .update_backptr_write(bank_update_backptr_write[0]),
    .update_backptr_word(bank_update_backptr_word[0]),
    .update_lru(bank_update_lru[0]),
    .credit_take(bank_credit_take[0]),
    .credit_return(bank_credit_return[0]),
    .credits(wb_credits[0]),
    .wb_full(bank_wb_full[0])
  );

  tag_bank u_bank1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .read_valid(bank_read_valid[1]),
    .read_set(bank_read_set[1]),
    .read_tag(bank_read_tag[1]),
    .result_hit(bank_result_hit[1]),
    .result_way(bank_result_way[1]),
    .result_state(bank_result_state[1]),
    .result_fill_way(bank_result_fill_way[1]),
    .result_victim_valid(bank_result_victim_valid[1]),
    .result_victim_tag(bank_result_victim_tag[1]),
    .result_backptr(bank_result_backptr[1]),
    .result_lru(bank_result_lru[1]),
    .update_valid(bank_update_valid[1]),
    .update_set(bank_update_set[1]),
    .update_way(bank_update_way[1]),
    .update_word(bank_update_word[1]),
    .update_backptr_write(bank_update_backptr_write[1]),
    .update_backptr_word(bank_update_backptr_word[1]),
    .update_lru(bank_update_lru[1]),
    .credit_take(bank_credit_take[1]),
    .credit_return(bank_credit_return[1]),
    .credits(wb_credits[1]),
    .wb_full(bank_wb_full[1])
  );

  tag_bank u_bank2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .read_valid(bank_read_valid[2]),
    .read_set(bank_read_set[2]),
    .read_tag(bank_read_tag[2]),
    .result_hit(bank_result_hit[2]),
    .result_way(bank_result_way[2]),
    .result_state(bank_result_state[2]),
    .result_fill_way(bank_result_fill_way[2]),
    .result_victim_valid(bank_result_victim_valid[2]),
    .result_victim_tag(bank_result_victim_tag[2]),
    .result_backptr(bank_result_backptr[2]),
    .result_lru(bank_result_lru[2]),
    .update_valid(bank_update_valid[2]),
    .update_set(bank_update_set[2]),
    .update_way(bank_update_way[2]),
    .update_word(bank_update_word[2]),
    .update_backptr_write(bank_update_backptr_write[2]),
    .update_backptr_word(bank_update_backptr_word[2]),
    .update_lru(bank_update_lru[2]),
    .credit_take(bank_credit_take[2]),
    .credit_return(bank_credit_return[2]),
    .credits(wb_credits[2]),
    .wb_full(bank_wb_full[2])
  );

  tag_bank u_bank3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear_active(clear_active),
    .clear_set(clear_set),
    .read_valid(bank_read_valid[3]),
    .read_set(bank_read_set[3]),
    .read_tag(bank_read_tag[3]),
    .result_hit(bank_result_hit[3]),
    .result_way(bank_result_way[3]),
    .result_state(bank_result_state[3]),
    .result_fill_way(bank_result_fill_way[3]),
    .result_victim_valid(bank_result_victim_valid[3]),
    .result_victim_tag(bank_result_victim_tag[3]),
    .result_backptr(bank_result_backptr[3]),
    .result_lru(bank_result_lru[3]),
    .update_valid(bank_update_valid[3]),
    .update_set(bank_update_set[3]),
    .update_way(bank_update_way[3]),
    .update_word(bank_update_word[3]),
    .update_backptr_write(bank_update_backptr_write[3]),
    .update_backptr_word(bank_update_backptr_word[3]),
    .update_lru(bank_update_lru[3]),
    .credit_take(bank_credit_take[3]),
    .credit_return(bank_credit_return[3]),
    .credits(wb_credits[3]),
    .wb_full(bank_wb_full[3])
  );

  // CONFIGURATION
  logic        cfg_request;
  logic        cfg_write;
  logic [9:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;
  logic        cfg_error;
  logic        core_ready;

  assign error_event = {error_done_range,
                        s4_error_opcode,
                        error_done_free,
                        error_req_live,
                        error_req_range,
                        s4_error_parity,
                        error_ack,
                        d4_error_state,
                        d4_error_tracked};

  apb_bridge u_apb_bridge (
    .pclk(apb_clk),
    .prst(prst),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_acknowledge(cfg_acknowledge),
    .cfg_read_data(cfg_read_data),
    .cfg_error(cfg_error),
    .core_ready(core_ready)
  );

  csr #(
    .CQ_DEPTH(CQ_DEPTH)
  ) u_csr (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_acknowledge(cfg_acknowledge),
    .cfg_read_data(cfg_read_data),
    .cfg_error(cfg_error),
    .core_ready(core_ready),
    .error_event(error_event),
    .clear_done(clear_done),
    .walk_busy(walk_busy),
    .binv_outstanding(binv_outstanding),
    .dma_live_count(dma_live_count)
  );

endmodule
