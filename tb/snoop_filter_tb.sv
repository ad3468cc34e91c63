module snoop_filter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import snoop_filter_tb_pkg::*;

  // The core leaves reset at the third edge after rst_n rises and then clears for 256 cycles. Counted
  // from the first edge that samples rst_n high, the ports open 258 or 259 edges later, depending on
  // whether that third edge is already a clear cycle.
  localparam int CLEAR_MIN = 258;        // edges after rst_n rises before any port may open
  localparam int CLEAR_MAX = 259;        // edges after rst_n rises by which every port is open
  localparam int RACE_WINDOW = 48;       // edges a set stays with the device stream after its request

  // CLOCKS AND RESETS
  real clk_period = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  bit clocks_stopped;                    // both clocks fall and stay low, for a change of scan_mode
  bit scan_phase;                        // the shift phase of the scan ports, judged at those ports only

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    forever #(clk_period / 2.0) if (!clocks_stopped || clk) clk = ~clk;
  end

  initial forever #5 if (!clocks_stopped || pclk) pclk = ~pclk;

  // PORTS
  logic h2d_req_valid = 0;
  wire h2d_req_ready;
  logic [2:0] h2d_req_opcode = 0;
  logic [41:0] h2d_req_addr = 0;
  logic [11:0] h2d_req_tag = 0;
  wire d2h_rsp_valid;
  logic d2h_rsp_ready = 0;
  wire [2:0] d2h_rsp_opcode;
  wire [11:0] d2h_rsp_tag;
  logic dc_req_valid = 0;
  wire dc_req_ready;
  logic dc_req_op = 0;
  logic [1:0] dc_req_state = 0;
  logic [41:0] dc_req_addr = 0;
  logic [13:0] dc_req_index = 0;
  wire dc_binv_valid;
  logic dc_binv_ready = 0;
  wire [41:0] dc_binv_addr;
  wire [3:0] dc_binv_id;
  logic dc_ack_valid = 0;
  logic [3:0] dc_ack_id = 0;
  logic dma_req_valid = 0;
  wire dma_req_ready;
  logic [5:0] dma_req_id = 0;
  logic [41:0] dma_req_addr = 0;
  logic dma_done_valid = 0;
  wire dma_done_ready;
  logic [5:0] dma_done_id = 0;
  logic ats_inv_valid = 0;
  wire ats_inv_ready;
  logic [35:0] ats_inv_page = 0;
  logic [13:0] ats_inv_index = 0;
  wire ats_cpl_valid;
  logic ats_cpl_ready = 0;
  logic [11:0] apb_addr = 0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [31:0] apb_wdata = 0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .h2d_req_valid(h2d_req_valid),
    .h2d_req_ready(h2d_req_ready),
    .h2d_req_opcode(h2d_req_opcode),
    .h2d_req_addr(h2d_req_addr),
    .h2d_req_tag(h2d_req_tag),
    .d2h_rsp_valid(d2h_rsp_valid),
    .d2h_rsp_ready(d2h_rsp_ready),
    .d2h_rsp_opcode(d2h_rsp_opcode),
    .d2h_rsp_tag(d2h_rsp_tag),
    .dc_req_valid(dc_req_valid),
    .dc_req_ready(dc_req_ready),
    .dc_req_op(dc_req_op),
    .dc_req_state(dc_req_state),
    .dc_req_addr(dc_req_addr),
    .dc_req_index(dc_req_index),
    .dc_binv_valid(dc_binv_valid),
    .dc_binv_ready(dc_binv_ready),
    .dc_binv_addr(dc_binv_addr),
    .dc_binv_id(dc_binv_id),
    .dc_ack_valid(dc_ack_valid),
    .dc_ack_id(dc_ack_id),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(dma_req_ready),
    .dma_req_id(dma_req_id),
    .dma_req_addr(dma_req_addr),
    .dma_done_valid(dma_done_valid),
    .dma_done_ready(dma_done_ready),
    .dma_done_id(dma_done_id),
    .ats_inv_valid(ats_inv_valid),
    .ats_inv_ready(ats_inv_ready),
    .ats_inv_page(ats_inv_page),
    .ats_inv_index(ats_inv_index),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_ready(ats_cpl_ready),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  // A private generator keeps runs identical across simulators and seeds.
  bit [63:0] prng_state;
  int seed = 1;

  function automatic bit [31:0] rand32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[47:16];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic void prng_start(longint stream);
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D) ^ (64'(stream) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++) void'(rand32());
  endfunction

  // BENCH STATE
  reference_model model = new;
  longint cycle;
  string test_name = "smoke";
  int failures;
  int fail_limit = 20;

  bit trace;
  bit port_dump;
  longint trace_from;

  function automatic void fail(string text);
    failures++;
    $display("ERROR at edge %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    if (trace) $display("%0d: %s", cycle, text);
  endfunction

  // AGENT QUEUES
  typedef struct packed {
    bit [2:0] opcode;
    bit [41:0] addr;
    bit [11:0] tag;
    bit [63:0] at;
  } snoop_item_t;

  typedef struct packed {
    bit op;
    bit [1:0] state;
    bit [41:0] addr;
    bit [13:0] index;
    bit bad;                             // deliberate protocol error, device holdings unchanged
    bit [63:0] at;
  } dev_item_t;

  typedef struct packed {
    bit [5:0] id;
    bit [41:0] addr;
    bit [63:0] at;
  } dma_item_t;

  typedef struct packed {
    bit [35:0] page;
    bit [13:0] index;
    bit [63:0] at;
  } ats_item_t;

  typedef struct packed {
    bit [3:0] id;
    bit [63:0] due;
  } ack_item_t;

  snoop_item_t host_q[$];
  dev_item_t dev_q[$];
  dma_item_t dma_req_q[$];
  dma_item_t dma_done_q[$];
  ats_item_t ats_q[$];
  ack_item_t ack_q[$];
  bit [11:0] next_tag;

  // Ready and delay settings of the bench's neighbours.
  int rsp_ready_pct = 100;
  longint rsp_ready_low_until;
  int binv_ready_pct = 100;
  longint binv_ready_low_until;
  int ack_delay_min = 1;
  int ack_delay_max = 4;
  int cpl_ready_pct = 100;
  bit ack_hold;                          // acknowledgements held back by the test
  bit exact_edges;                       // requests sent for an edge must be accepted at it

  // DEVICE CACHE MODEL
  typedef struct {
    bit [13:0] index;
    longint since;
    longint filled;                      // edge at which the host's data arrives
  } held_t;

  held_t dev_held[line_t];
  line_t dev_set_lines[1024][$];
  line_t dev_bank_lines[4][$];
  int dev_bank_pos[line_t];
  longint dev_released_at[line_t];
  bit dev_pending[line_t];
  int dev_inflight[1024];
  longint last_dev_edge[1024];
  int snoop_inflight[1024];
  bit walk_reserved[1024];
  int dev_target = 2400;
  int fill_min = 4;
  int fill_max = 40;
  int refill_pct = 50;
  line_t refill_q[$];                    // dropped fills, eviction owed before the next allocation
  line_t realloc_q[$];                   // lines allocated again once their eviction is sent
  bit refill_wanted[line_t];
  bit owe_evictions = 1;
  bit evictions_held;                    // owed evictions wait, and no line is allocated again
  int owed_evictions;
  int dropped_fills;
  longint set_lookup_edge[1024];

  function automatic void dev_hold(line_t line, bit [13:0] index);
    int s = set_of(line);
    int b = int'(line[1:0]);
    if (dev_held.exists(line)) return;
    dev_held[line] = '{index: index, since: cycle, filled: cycle + fill_min + rand_below(fill_max - fill_min + 1)};
    dev_set_lines[s].push_back(line);
    dev_bank_pos[line] = dev_bank_lines[b].size();
    dev_bank_lines[b].push_back(line);
  endfunction

  function automatic void dev_release(line_t line);
    int s = set_of(line);
    int b = int'(line[1:0]);
    int pos;
    line_t last;
    if (!dev_held.exists(line)) return;
    dev_held.delete(line);
    dev_released_at[line] = cycle;
    for (int i = 0; i < dev_set_lines[s].size(); i++) begin
      if (dev_set_lines[s][i] == line) begin
        dev_set_lines[s].delete(i);
        break;
      end
    end
    pos = dev_bank_pos[line];
    last = dev_bank_lines[b][dev_bank_lines[b].size() - 1];
    dev_bank_lines[b][pos] = last;
    dev_bank_pos[last] = pos;
    void'(dev_bank_lines[b].pop_back());
    dev_bank_pos.delete(line);
  endfunction

  function automatic void dev_forget_all();
    dev_held.delete();
    for (int s = 0; s < 1024; s++) begin
      dev_set_lines[s].delete();
      dev_inflight[s] = 0;
      snoop_inflight[s] = 0;
      walk_reserved[s] = 0;
      last_dev_edge[s] = -1000;
      set_lookup_edge[s] = -1000;
    end
    for (int b = 0; b < 4; b++) dev_bank_lines[b].delete();
    dev_bank_pos.delete();
    dev_pending.delete();
    dev_released_at.delete();
    refill_q.delete();
    realloc_q.delete();
    refill_wanted.delete();
  endfunction

  // The device drops a line on its back-invalidate, filled or still filling, and owes an eviction
  // of it before it may allocate the line again. A dropped fill is often wanted again.
  function automatic void dev_binv_taken(line_t line);
    if (dev_held.exists(line)) begin
      bit filling = cycle < dev_held[line].filled;
      if (filling) dropped_fills++;
      if (owe_evictions) begin
        refill_q.push_back(line);
        refill_wanted[line] = filling && chance(refill_pct);
      end
    end
    dev_release(line);
  endfunction

  // DMA ENGINE MODEL
  bit dma_open[64];
  line_t dma_open_line[64];
  longint dma_due[64];                   // edge at which the generator completes it
  bit dma_lost[64];                      // line lost before the registration, dma_done at once
  bit dma_line_open[line_t];
  int lost_registrations;

  function automatic bit line_has_dma(line_t line);
    for (int i = 0; i < 32; i++) if (dma_open[i] && dma_open_line[i] == line) return 1;
    return 0;
  endfunction

  function automatic bit dma_req_waiting(int id);
    foreach (dma_req_q[k]) if (dma_req_q[k].id == id) return 1;
    return 0;
  endfunction

  // A back-invalidate that the device takes while a DMA of its line is open ends that DMA as soon
  // as it is registered: the engine reads the line over the link without an id.
  function automatic void dma_line_lost(line_t line);
    for (int i = 0; i < 32; i++) begin
      if (dma_open[i] && dma_open_line[i] == line && !dma_lost[i]) begin
        dma_lost[i] = 1;
        lost_registrations++;
      end
    end
  endfunction

  // PAGE WALK STATE
  bit walk_open;
  longint walk_accept_edge;
  bit [35:0] walk_page;

  // MONITOR STATE
  bit in_reset = 1;
  bit rst_prev_low;
  int rst_low_edges;
  longint release_edge;
  bit [4:0] port_opened;
  longint open_edge;
  bit rsp_shown;
  bit [2:0] rsp_hold_opcode;
  bit [11:0] rsp_hold_tag;
  bit binv_shown;
  bit [41:0] binv_hold_addr;
  bit [3:0] binv_hold_id;
  bit cpl_shown;
  longint last_progress;

  // Measurements
  longint snoop_accepts;
  longint dev_accepts;
  longint lat_max;
  longint lat_last;
  longint last_snoop_accept_edge;
  longint last_dev_accept_edge;
  longint last_rsp_edge;
  longint last_dma_req_edge;
  longint last_dma_done_edge;
  longint last_binv_present_edge;
  longint last_ack_edge;
  longint rsp_present_at[bit [11:0]];    // first offer of each response tag
  longint cpl_present_edge;
  longint dma_req_edge_of[64];
  longint dma_done_edge_of[64];
  line_t binv_log[$];                    // lines in the order presented, while a test keeps it
  bit binv_logging;
  int loose_snoops;
  longint h2d_starved;
  longint h2d_stalled;
  longint dc_starved;
  longint dc_stalled;

  // Status history for register windows, indexed by edge modulo its size.
  localparam int HISTORY = 4096;
  int hist_out_low[HISTORY];
  int hist_out_high[HISTORY];
  int hist_dma[HISTORY];
  bit hist_walk[HISTORY];
  bit hist_dma_req_ready[HISTORY];
  bit hist_dma_done_ready[HISTORY];

  function automatic void reset_bench_state();
    model.reset();
    host_q.delete();
    dev_q.delete();
    dma_req_q.delete();
    dma_done_q.delete();
    ats_q.delete();
    ack_q.delete();
    dev_forget_all();
    for (int i = 0; i < 64; i++) begin
      dma_open[i] = 0;
      dma_lost[i] = 0;
    end
    dma_line_open.delete();
    walk_open = 0;
    rsp_shown = 0;
    binv_shown = 0;
    cpl_shown = 0;
  endfunction

  // GENERATOR SETTINGS
  bit gen_on;
  int gen_snoop_pct = 100;
  int gen_dev_pct = 100;
  int gen_hit_pct = 80;
  int gen_inv_pct = 20;
  int gen_data_pct = 40;
  int gen_reserved_pct = 0;
  int gen_dma_pct = 1;
  int gen_walk_pct = 0;
  int gen_err_pct = 0;
  int gen_mismatch_pct = 10;
  int gen_dma_max = 8;
  bit gen_rotate;
  bit gen_single_bank;
  int gen_evict_crossing_pct = 0;
  int gen_dma_snoop_pct = 0;             // snoops aimed at a line with a registered DMA
  int dma_length_min = 20;
  int dma_length_max = 170;
  int snoop_bank_next;
  longint swap_period = 512;
  int dev_bank_next = 2;

  // EDGE WORK
  // Everything of the clk domain runs in this one block, in a fixed order, so monitors, the
  // model and the generators never race each other within an edge.
  logic nx_h2d_valid;
  logic [2:0] nx_h2d_opcode;
  logic [41:0] nx_h2d_addr;
  logic [11:0] nx_h2d_tag;
  logic nx_rsp_ready;
  logic nx_dc_valid;
  logic nx_dc_op;
  logic [1:0] nx_dc_state;
  logic [41:0] nx_dc_addr;
  logic [13:0] nx_dc_index;
  logic nx_binv_ready;
  logic nx_ack_valid;
  logic [3:0] nx_ack_id;
  logic nx_dma_req_valid;
  logic [5:0] nx_dma_req_id;
  logic [41:0] nx_dma_req_addr;
  logic nx_dma_done_valid;
  logic [5:0] nx_dma_done_id;
  logic nx_ats_valid;
  logic [35:0] nx_ats_page;
  logic [13:0] nx_ats_index;
  logic nx_cpl_ready;

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    monitor_edge();
    generate_edge();
    drive_edge();
    if (model.errors + failures >= fail_limit) finish_fail("too many errors");
  end

  always @(negedge clk) begin
    h2d_req_valid <= nx_h2d_valid;
    h2d_req_opcode <= nx_h2d_opcode;
    h2d_req_addr <= nx_h2d_addr;
    h2d_req_tag <= nx_h2d_tag;
    d2h_rsp_ready <= nx_rsp_ready;
    dc_req_valid <= nx_dc_valid;
    dc_req_op <= nx_dc_op;
    dc_req_state <= nx_dc_state;
    dc_req_addr <= nx_dc_addr;
    dc_req_index <= nx_dc_index;
    dc_binv_ready <= nx_binv_ready;
    dc_ack_valid <= nx_ack_valid;
    dc_ack_id <= nx_ack_id;
    dma_req_valid <= nx_dma_req_valid;
    dma_req_id <= nx_dma_req_id;
    dma_req_addr <= nx_dma_req_addr;
    dma_done_valid <= nx_dma_done_valid;
    dma_done_id <= nx_dma_done_id;
    ats_inv_valid <= nx_ats_valid;
    ats_inv_page <= nx_ats_page;
    ats_inv_index <= nx_ats_index;
    ats_cpl_ready <= nx_cpl_ready;
  end

  function automatic bit any_ready();
    return h2d_req_ready === 1'b1 || dc_req_ready === 1'b1 || dma_req_ready === 1'b1 ||
           dma_done_ready === 1'b1 || ats_inv_ready === 1'b1;
  endfunction

  function automatic bit any_valid();
    return d2h_rsp_valid !== 1'b0 || dc_binv_valid !== 1'b0 || ats_cpl_valid !== 1'b0;
  endfunction

  task automatic monitor_edge();
    bit [4:0] readies;
    bit miss_return = 0;
    longint miss_accepted;
    readies = {ats_inv_ready === 1'b1, dma_done_ready === 1'b1, dma_req_ready === 1'b1,
               dc_req_ready === 1'b1, h2d_req_ready === 1'b1};

    if (port_dump)
      $display("P %0d %b%b%b%b%b %b%h%h %b%h%h %b %h%b%b", cycle, h2d_req_ready, dc_req_ready, dma_req_ready,
               dma_done_ready, ats_inv_ready, d2h_rsp_valid, d2h_rsp_opcode, d2h_rsp_tag, dc_binv_valid, dc_binv_addr,
               dc_binv_id, ats_cpl_valid, apb_rdata, apb_ready, apb_slverr);
    // The shift phase is judged at the scan ports alone.
    if (scan_phase) return;

    // CORE RESET AND CLEAR
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_bench_state();
      end
      // The reset may reach the core through the two synchronizer flops, so the ports close by
      // the fourth edge that samples rst_n low.
      rst_low_edges++;
      if (rst_low_edges >= 4) begin
        if (any_ready() || $isunknown(readies)) fail($sformatf("ready high during reset (%b)", readies));
        if (any_valid()) fail("valid output high during reset");
      end
      rst_prev_low = 1;
      port_opened = 0;
      record_history();
      return;
    end
    if (rst_prev_low) begin
      rst_prev_low = 0;
      release_edge = cycle;
      if (rst_low_edges < 4) fail($sformatf("bench fault: rst_n low for only %0d edges", rst_low_edges));
      rst_low_edges = 0;
    end
    if (in_reset || port_opened != 5'b11111) begin
      longint edges = cycle - release_edge;
      if (in_reset && any_valid()) fail("valid output high while the SRAMs are cleared");
      if ((readies & ~port_opened) != 0) begin
        if (edges < CLEAR_MIN) fail($sformatf("ready %b high %0d edges after reset release", readies, edges));
        if (in_reset) open_edge = edges;
        in_reset = 0;
        port_opened |= readies;
      end
      if (edges > CLEAR_MAX && port_opened != 5'b11111)
        fail($sformatf("ports %b still closed %0d edges after reset release", ~port_opened, edges));
      if (in_reset) begin
        record_history();
        return;
      end
    end
    check_known();

    // PRESENTATIONS
    if (dc_binv_valid) begin
      if (!binv_shown) begin
        binv_shown = 1;
        binv_hold_addr = dc_binv_addr;
        binv_hold_id = dc_binv_id;
        note($sformatf("binv %h id %0d presented", dc_binv_addr, dc_binv_id));
        last_binv_present_edge = cycle;
        if (binv_logging) binv_log.push_back(dc_binv_addr);
        check_binv_line(dc_binv_addr);
        model.binv_present(dc_binv_addr, dc_binv_id);
      end else if (dc_binv_addr !== binv_hold_addr || dc_binv_id !== binv_hold_id) begin
        fail("back-invalidate payload changed while waiting for ready");
      end
    end else if (binv_shown) begin
      fail("dc_binv_valid dropped before the transfer");
      binv_shown = 0;
    end

    if (d2h_rsp_valid) begin
      if (!rsp_shown) begin
        longint accepted;
        line_t line;
        rsp_shown = 1;
        rsp_hold_opcode = d2h_rsp_opcode;
        rsp_hold_tag = d2h_rsp_tag;
        rsp_present_at[d2h_rsp_tag] = cycle;
        line = model.rsp_present(d2h_rsp_opcode, d2h_rsp_tag, accepted);
        if (model.rsp_q.size() != 0 && model.rsp_q[0].kind == SNP_INV && d2h_rsp_opcode == RSP_IHITI) begin
          miss_return = 1;
          miss_accepted = accepted;
        end
        note($sformatf("response %0d tag %h for %h", d2h_rsp_opcode, d2h_rsp_tag, line));
        if (accepted >= 0) begin
          lat_last = cycle - accepted;
          if (is_rsp_i(d2h_rsp_opcode) && dev_held.exists(line)) begin
            if (dev_held[line].since < accepted)
              fail($sformatf("RspI for %h while the device cache still holds the line", line));
          end
        end
      end else if (d2h_rsp_opcode !== rsp_hold_opcode || d2h_rsp_tag !== rsp_hold_tag) begin
        fail("response payload changed while waiting for ready");
      end
    end else if (rsp_shown) begin
      fail("d2h_rsp_valid dropped before the transfer");
      rsp_shown = 0;
    end

    if (ats_cpl_valid) begin
      if (!cpl_shown) begin
        cpl_shown = 1;
        cpl_present_edge = cycle;
        model.cpl_present();
      end
    end else if (cpl_shown) begin
      fail("ats_cpl_valid dropped before the transfer");
      cpl_shown = 0;
    end

    if (walk_open && cycle > walk_accept_edge && ats_inv_ready) fail("ats_inv_ready high during a page walk");

    // TRANSFERS FROM THE BLOCK
    if (dc_binv_valid && dc_binv_ready) begin
      int delay = ack_delay_min + rand_below(ack_delay_max - ack_delay_min + 1);
      note($sformatf("binv %h id %0d accepted", dc_binv_addr, dc_binv_id));
      model.binv_accept(dc_binv_id);
      dma_line_lost(dc_binv_addr);
      dev_binv_taken(dc_binv_addr);
      insert_ack(dc_binv_id, cycle + delay);
      binv_shown = 0;
      last_progress = cycle;
    end
    if (dc_ack_valid) begin
      note($sformatf("ack %0d", dc_ack_id));
      last_ack_edge = cycle;
      model.ack(dc_ack_id);
    end
    if (d2h_rsp_valid && d2h_rsp_ready) begin
      if (model.rsp_q.size() != 0) begin
        int s = set_of(model.rsp_q[0].line);
        if (model.rsp_q[0].loose) loose_snoops++;
        if (snoop_inflight[s] > 0) snoop_inflight[s]--;
      end
      model.rsp_transfer();
      rsp_shown = 0;
      last_rsp_edge = cycle;
      last_progress = cycle;
    end
    if (ats_cpl_valid && ats_cpl_ready) begin
      model.cpl_transfer();
      cpl_shown = 0;
      walk_open = 0;
      for (int n = 0; n < 64; n++) walk_reserved[set_of({walk_page, n[5:0]})] = 0;
      last_progress = cycle;
    end

    // TRANSFERS INTO THE BLOCK
    if (trace_from != 0 && cycle >= trace_from && cycle < trace_from + 40)
      $display("%0d: h2d %b%b dc %b%b host_q %0d dev_q %0d gen %0d presetn %b rst_n %b", cycle, h2d_req_valid,
               h2d_req_ready, dc_req_valid, dc_req_ready, host_q.size(), dev_q.size(), gen_on, presetn, rst_n);
    if (!h2d_req_valid) h2d_starved++;
    else if (!h2d_req_ready) h2d_stalled++;
    if (!dc_req_valid) dc_starved++;
    else if (!dc_req_ready) dc_stalled++;
    if (dc_req_valid && dc_req_ready) begin
      dev_item_t d = dev_q.pop_front();
      int s = set_of(d.addr);
      check_payload(d.addr == dc_req_addr && d.op == dc_req_op, "device queue");
      if (exact_edges && d.at != 0 && cycle != d.at)
        fail($sformatf("bench fault: device request accepted at edge %0d, planned for %0d", cycle, d.at));
      if (!d.bad) begin
        if (!d.op) dev_hold(d.addr, d.index);
        else dev_release(d.addr);
      end
      dev_pending.delete(d.addr);
      if (dev_inflight[s] > 0) dev_inflight[s]--;
      last_dev_edge[s] = cycle;
      note($sformatf("device %s %h state %0d index %h", d.op ? "evict" : "alloc", d.addr, d.state, d.index));
      model.device_accept(d.op, d.state, d.addr, d.index);
      dev_accepts++;
      last_dev_accept_edge = cycle;
      last_progress = cycle;
    end
    if (h2d_req_valid && h2d_req_ready) begin
      snoop_item_t h = host_q.pop_front();
      check_payload(h.addr == h2d_req_addr && h.tag == h2d_req_tag, "snoop queue");
      if (exact_edges && h.at != 0 && cycle != h.at)
        fail($sformatf("bench fault: snoop accepted at edge %0d, planned for %0d", cycle, h.at));
      note($sformatf("snoop %0d %h tag %h", h.opcode, h.addr, h.tag));
      model.snoop_accept(h.tag, h.opcode, h.addr);
      snoop_accepts++;
      last_snoop_accept_edge = cycle;
      last_progress = cycle;
    end
    if (dma_done_valid && dma_done_ready) begin
      dma_item_t m = dma_done_q.pop_front();
      if (m.id < 64 && dma_open[m.id]) begin
        dma_open[m.id] = 0;
        dma_lost[m.id] = 0;
        if (!line_has_dma(dma_open_line[m.id])) dma_line_open.delete(dma_open_line[m.id]);
      end
      note($sformatf("dma_done %0d", m.id));
      if (last_dma_done_edge != 0 && cycle == last_dma_done_edge + 1)
        fail($sformatf("dma_done taken at edges %0d and %0d, where the port takes one transfer every two cycles",
                       last_dma_done_edge, cycle));
      dma_done_edge_of[m.id] = cycle;
      last_dma_done_edge = cycle;
      model.dma_done_accept(m.id);
      last_progress = cycle;
    end
    // A dma_done and a dma_req of one id at the same edge act in that order, so the id is registered again.
    if (dma_req_valid && dma_req_ready) begin
      dma_item_t m = dma_req_q.pop_front();
      if (m.id < 32 && !dma_open[m.id]) begin
        dma_open[m.id] = 1;
        dma_open_line[m.id] = m.addr;
        dma_line_open[m.addr] = 1;
      end
      note($sformatf("dma_req %0d %h", m.id, m.addr));
      if (last_dma_req_edge != 0 && cycle == last_dma_req_edge + 1)
        fail($sformatf("dma_req taken at edges %0d and %0d, where the port takes one transfer every two cycles",
                       last_dma_req_edge, cycle));
      dma_req_edge_of[m.id] = cycle;
      model.dma_req_accept(m.id, m.addr);
      last_dma_req_edge = cycle;
      last_progress = cycle;
    end
    if (ats_inv_valid && ats_inv_ready) begin
      ats_item_t a = ats_q.pop_front();
      note($sformatf("ats_inv %h index %h", a.page, a.index));
      model.ats_accept(a.page, a.index);
      walk_open = 1;
      walk_page = a.page;
      walk_accept_edge = cycle;
      last_progress = cycle;
    end
    turn_watch_edge(miss_return, miss_accepted);
    record_history();
  endtask

  function automatic void check_payload(bit same, string where);
    if (!same) fail($sformatf("bench fault: %s payload differs from its queue head", where));
  endfunction

  task automatic check_known();
    if ($isunknown({h2d_req_ready, d2h_rsp_valid, dc_req_ready, dc_binv_valid, dma_req_ready,
                    dma_done_ready, ats_inv_ready, ats_cpl_valid}))
      fail("control output unknown");
    if (d2h_rsp_valid === 1'b1 && $isunknown({d2h_rsp_opcode, d2h_rsp_tag})) fail("response payload unknown");
    if (dc_binv_valid === 1'b1 && $isunknown({dc_binv_addr, dc_binv_id})) fail("back-invalidate payload unknown");
  endtask

  // A back-invalidate may name only a line that the device cache holds, or one that it evicted
  // recently, since an eviction can cross the back-invalidate of its line.
  function automatic void check_binv_line(line_t line);
    if (dev_held.exists(line)) return;
    if (dev_released_at.exists(line)) begin
      if (cycle - dev_released_at[line] < 1000) return;
    end
    fail($sformatf("back-invalidate of %h, which the device cache does not hold", line));
  endfunction

  function automatic void insert_ack(bit [3:0] id, longint due);
    ack_item_t a;
    int pos = ack_q.size();
    a.id = id;
    a.due = due;
    while (pos > 0 && ack_q[pos - 1].due > due) pos--;
    ack_q.insert(pos, a);
  endfunction

  function automatic void record_history();
    int h = int'(cycle % HISTORY);
    hist_out_low[h] = model.outstanding_accepted();
    hist_out_high[h] = model.outstanding_any();
    hist_dma[h] = model.dma_count();
    hist_walk[h] = walk_open || cpl_shown;
    hist_dma_req_ready[h] = dma_req_ready === 1'b1;
    hist_dma_done_ready[h] = dma_done_ready === 1'b1;
  endfunction

  // TABLE TURN WATCH
  // The ports show neither the edge at which an allocation reaches the device issue stage nor the
  // edge at which it reads its bank, only their sum with the delay to the offer of its victim, which
  // an allocation alone gives. The watch tries every split of that sum that the pipeline allows, and
  // a wait fails only when it breaks the bound under each of them. This edge form of the bound is
  // stated for a stream of SnpInv hits, so it is checked only where a test sets turn_edge_bound.
  localparam int TURN_ACKS = 2;          // the first or second entry that frees
  localparam int TURN_READ_LIMIT = 4;    // edges from its acknowledgement to the bank read
  localparam int ISSUE_MIN = 1;          // acceptance to the issue stage
  localparam int OFFER_MIN = 4;          // bank read to the offer, as for a SnpInv hit
  localparam int UNJUDGED = -1000000;    // fewer acknowledgements passed than the bound allows
  bit turn_watch;
  bit turn_edge_bound;
  bit turn_waiting;
  int turn_bank;
  line_t turn_line;
  longint turn_accept_edge;
  longint turn_ack_edges[$];
  int turn_alone = -1;                   // acceptance to the victim's offer without contention
  int turn_last_delay;
  int turn_offer_run;                    // edges in a row, up to this one, with a new offer
  int turn_allocations;
  int turn_waits;
  int turn_worst_delay;
  int turn_worst_excess;

  // ENTRY COUNT
  // The bound itself, in table entries. A lookup that waits for an entry may see the other pipe take
  // at most one of the entries that free after it reaches its issue stage. Frees are the
  // acknowledgements and the entries that SnpInv misses return. The other pipe's takes show as its
  // back-invalidates and SnpInv misses. Every edge is bounded on the side that favours the block,
  // so the count never exceeds what happened. The lookup judged must reach its issue stage at a
  // known edge, so the tests send it with nothing of its own pipe ahead of it.
  localparam int ENTRY_BOUND = 1;        // entries the other pipe may take first
  // Offers and responses are counted at the edge that samples them, as everywhere in the bench.
  localparam int FREE_TO_GRANT = 2;      // acknowledgement to the first grant that can use its entry
  localparam int DEVICE_GRANT_TO_OFFER = 8;  // issue-stage grant to the victim's offer, allocation alone
  localparam int SERIAL_GRANT_TO_OFFER = 5;  // S1 grant to the offer of a SnpInv hit, or to a miss's response
  localparam int SERIAL_ARRIVAL = 2;     // acceptance of a snoop to S1
  localparam int MISS_RETURN = 5;        // acceptance of a SnpInv miss to its return, taken as an acknowledgement

  typedef struct {
    longint first;                       // earliest edge the ports allow
    longint last;                        // latest edge the ports allow
  } span_t;

  span_t table_frees[$];
  span_t serial_takes[$];
  span_t device_takes[$];
  int turn_missed;                       // entries missed by the last allocation judged
  int turn_worst_missed;
  int turn_frees;                        // frees counted for it
  bit serial_waiting;
  line_t serial_line;
  longint serial_accept_edge;
  int serial_missed = -1;
  int serial_frees;

  function automatic void table_count_clear();
    table_frees.delete();
    serial_takes.delete();
    device_takes.delete();
  endfunction

  // Entries that the other pipe took, of those that freed between the arrival and the grant.
  function automatic int entries_missed(longint arrival, longint grant_min, ref span_t takes[$], output int frees);
    int taken = 0;
    frees = 0;
    foreach (table_frees[i])
      if (table_frees[i].first >= arrival && table_frees[i].last + FREE_TO_GRANT <= grant_min) frees++;
    foreach (takes[i])
      if (takes[i].first >= arrival && takes[i].last < grant_min) taken++;
    if (frees == 0) return 0;
    return frees - 1 < taken ? frees - 1 : taken;
  endfunction

  // Edges by which an offer at edge offer, behind run offers in a row, is later than the bound
  // allows under the split kindest to the block. Zero or less keeps the bound.
  function automatic int turn_excess(longint offer, int run);
    int kindest = 1 << 30;
    for (int issue = ISSUE_MIN; issue <= turn_alone - 1 - OFFER_MIN; issue++) begin
      longint arrival = turn_accept_edge + issue;
      int after_read = turn_alone - 1 - issue + run;
      longint freeing = -1;
      int seen = 0;
      for (int i = 0; i < turn_ack_edges.size() && freeing < 0; i++) begin
        if (turn_ack_edges[i] > arrival) seen++;
        if (seen == TURN_ACKS) freeing = turn_ack_edges[i];
      end
      if (freeing < 0) return UNJUDGED;
      if (int'(offer - after_read - freeing) - TURN_READ_LIMIT < kindest)
        kindest = int'(offer - after_read - freeing) - TURN_READ_LIMIT;
    end
    return kindest;
  endfunction

  // Frees and takes seen at this edge, before the judgements.
  function automatic void table_count_edge(bit offered, int earlier_run, bit miss_return, longint miss_accepted);
    if (dc_ack_valid === 1'b1) table_frees.push_back('{first: cycle, last: cycle});
    if (miss_return) begin
      table_frees.push_back('{first: miss_accepted + MISS_RETURN, last: cycle - (SERIAL_ARRIVAL + SERIAL_GRANT_TO_OFFER - MISS_RETURN)});
      serial_takes.push_back('{first: miss_accepted + SERIAL_ARRIVAL, last: cycle - SERIAL_GRANT_TO_OFFER});
    end
    // A back-invalidate of a set that the model left open has no known source and counts for neither.
    if (offered && model.binv_of_line.exists(dc_binv_addr)) begin
      int source = model.binv_of_line[dc_binv_addr].source;
      if (source == SOURCE_VICTIM)
        device_takes.push_back('{first: cycle - DEVICE_GRANT_TO_OFFER - earlier_run, last: cycle - DEVICE_GRANT_TO_OFFER});
      else if (source != SOURCE_UNKNOWN)
        serial_takes.push_back('{first: cycle - SERIAL_GRANT_TO_OFFER - earlier_run, last: cycle - SERIAL_GRANT_TO_OFFER});
    end
  endfunction

  function automatic void turn_watch_edge(bit miss_return, longint miss_accepted);
    bit offered = last_binv_present_edge == cycle;
    int earlier_run = turn_offer_run;
    turn_offer_run = offered ? turn_offer_run + 1 : 0;
    if (!turn_watch) return;
    if (walk_open) fail("bench fault: a page walk hides table frees from the turn watch");
    table_count_edge(offered, earlier_run, miss_return, miss_accepted);
    if (turn_waiting) begin
      if (offered && int'(dc_binv_addr[1:0]) == turn_bank) begin
        turn_waiting = 0;
        turn_last_delay = int'(cycle - turn_accept_edge);
        if (turn_alone >= 0) begin
          int excess = turn_excess(cycle, earlier_run);
          turn_allocations++;
          if (turn_last_delay > turn_worst_delay) turn_worst_delay = turn_last_delay;
          if (turn_last_delay > turn_alone) turn_waits++;
          if (turn_edge_bound) begin
            if (excess > turn_worst_excess) turn_worst_excess = excess;
            if (excess > 0)
              fail($sformatf("victim of the allocation of %h offered %0d edges after its acceptance, %0d edges past the bound",
                             turn_line, turn_last_delay, excess));
          end
        end
        turn_missed = entries_missed(turn_accept_edge + ISSUE_MIN, cycle - DEVICE_GRANT_TO_OFFER - earlier_run,
                                     serial_takes, turn_frees);
        if (turn_missed > turn_worst_missed) turn_worst_missed = turn_missed;
        if (turn_missed > ENTRY_BOUND)
          fail($sformatf("allocation of %h missed %0d table entries of the %0d that freed while it waited, the bound is %0d",
                         turn_line, turn_missed, turn_frees, ENTRY_BOUND));
      end else begin
        if (dc_ack_valid === 1'b1) turn_ack_edges.push_back(cycle);
        if (turn_edge_bound && turn_alone >= 0 && turn_excess(cycle + 1, turn_offer_run) > 0) begin
          fail($sformatf("allocation of %h still waits %0d edges after its acceptance, and %0d acknowledgements came since",
                         turn_line, cycle - turn_accept_edge, turn_ack_edges.size()));
          turn_waiting = 0;
        end
      end
    end
    if (serial_waiting && offered && dc_binv_addr == serial_line) begin
      serial_waiting = 0;
      serial_missed = entries_missed(serial_accept_edge + SERIAL_ARRIVAL, cycle - SERIAL_GRANT_TO_OFFER - earlier_run,
                                     device_takes, serial_frees);
    end
    if (dc_req_valid === 1'b1 && dc_req_ready === 1'b1 && dc_req_op === 1'b0 && int'(dc_req_addr[1:0]) == turn_bank) begin
      turn_waiting = 1;
      turn_line = dc_req_addr;
      turn_accept_edge = cycle;
      turn_ack_edges.delete();
      if (!serial_waiting) table_count_clear();
    end
  endfunction
  // DRIVERS
  task automatic drive_edge();
    // Payloads of idle ports carry noise, because the block must sample them only at transfers.
    bit [63:0] noise;
    noise[63:32] = rand32();
    noise[31:0] = rand32();
    nx_h2d_valid = 0;
    nx_h2d_opcode = noise[2:0];
    nx_h2d_addr = {noise[41:0]};
    nx_h2d_tag = noise[63:52];
    if (host_q.size() != 0 && host_q[0].at <= cycle + 1) begin
      nx_h2d_valid = 1;
      nx_h2d_opcode = host_q[0].opcode;
      nx_h2d_addr = host_q[0].addr;
      nx_h2d_tag = host_q[0].tag;
    end

    nx_dc_valid = 0;
    nx_dc_op = noise[5];
    nx_dc_state = noise[7:6];
    nx_dc_addr = {noise[50:9]};
    nx_dc_index = noise[63:50];
    if (dev_q.size() != 0 && dev_q[0].at <= cycle + 1) begin
      nx_dc_valid = 1;
      nx_dc_op = dev_q[0].op;
      nx_dc_state = dev_q[0].state;
      nx_dc_addr = dev_q[0].addr;
      nx_dc_index = dev_q[0].index;
    end

    nx_dma_req_valid = 0;
    nx_dma_req_id = noise[13:8];
    nx_dma_req_addr = {noise[55:14]};
    if (dma_req_q.size() != 0 && dma_req_q[0].at <= cycle + 1) begin
      nx_dma_req_valid = 1;
      nx_dma_req_id = dma_req_q[0].id;
      nx_dma_req_addr = dma_req_q[0].addr;
    end

    nx_dma_done_valid = 0;
    nx_dma_done_id = noise[19:14];
    if (dma_done_q.size() != 0 && dma_done_q[0].at <= cycle + 1) begin
      nx_dma_done_valid = 1;
      nx_dma_done_id = dma_done_q[0].id;
    end

    nx_ats_valid = 0;
    nx_ats_page = {noise[35:0]};
    nx_ats_index = noise[49:36];
    if (ats_q.size() != 0 && ats_q[0].at <= cycle + 1) begin
      nx_ats_valid = 1;
      nx_ats_page = ats_q[0].page;
      nx_ats_index = ats_q[0].index;
    end

    nx_rsp_ready = cycle + 1 >= rsp_ready_low_until && chance(rsp_ready_pct);
    nx_binv_ready = cycle + 1 >= binv_ready_low_until && chance(binv_ready_pct);
    nx_cpl_ready = chance(cpl_ready_pct);

    nx_ack_valid = 0;
    nx_ack_id = noise[23:20];
    if (!ack_hold && ack_q.size() != 0 && ack_q[0].due <= cycle + 1) begin
      ack_item_t a = ack_q.pop_front();
      nx_ack_valid = 1;
      nx_ack_id = a.id;
    end
  endtask

  // STIMULUS TASKS
  function automatic bit [11:0] push_snoop(bit [2:0] opcode, line_t line, longint at = 0);
    snoop_item_t h;
    h.opcode = opcode;
    h.addr = line;
    h.tag = next_tag;
    h.at = at;
    next_tag++;
    host_q.push_back(h);
    snoop_inflight[set_of(line)]++;
    return h.tag;
  endfunction

  function automatic void push_dev(bit op, line_t line, bit [13:0] index, bit [1:0] state = STATE_E,
                                   bit bad = 0, longint at = 0);
    dev_item_t d;
    d.op = op;
    d.state = state;
    d.addr = line;
    d.index = index;
    d.bad = bad;
    d.at = at;
    dev_q.push_back(d);
    dev_pending[line] = 1;
    dev_inflight[set_of(line)]++;
  endfunction

  // Index and state of an eviction are ignored, so they carry noise. Draws are made one statement
  // at a time, because the order in which a call's arguments are evaluated differs between simulators.
  function automatic void push_eviction(line_t line);
    bit [31:0] index = rand32();
    bit [31:0] state = rand32();
    push_dev(1, line, 14'(index), 2'(state));
  endfunction

  function automatic void push_allocation(line_t line);
    bit [13:0] index = index_for(line);
    bit [1:0] state = chance(50) ? STATE_S : STATE_E;
    push_dev(0, line, index, state);
  endfunction

  function automatic void push_dma_req(bit [5:0] id, line_t line, longint at = 0);
    dma_item_t m;
    m.id = id;
    m.addr = line;
    m.at = at;
    dma_req_q.push_back(m);
    if (id < 32 && !dma_open[id]) begin
      dma_open[id] = 1;
      dma_open_line[id] = line;
      dma_line_open[line] = 1;
    end
  endfunction

  function automatic void push_dma_done(bit [5:0] id, longint at = 0);
    dma_item_t m;
    m.id = id;
    m.addr = '0;
    m.at = at;
    dma_done_q.push_back(m);
  endfunction

  function automatic void push_walk(bit [35:0] page, bit [13:0] index, longint at = 0);
    ats_item_t a;
    a.page = page;
    a.index = index;
    a.at = at;
    ats_q.push_back(a);
    for (int n = 0; n < 64; n++) walk_reserved[set_of({page, n[5:0]})] = 1;
  endfunction

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit queues_empty();
    return host_q.size() == 0 && dev_q.size() == 0 && dma_req_q.size() == 0 && dma_done_q.size() == 0 &&
           ats_q.size() == 0;
  endfunction

  function automatic bit block_quiet();
    return queues_empty() && model.idle_problems() == 0 && ack_q.size() == 0 && !walk_open &&
           !rsp_shown && !binv_shown && !cpl_shown && refill_q.size() == 0 && realloc_q.size() == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!block_quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("block not quiet after %0d cycles (queues %0d %0d %0d %0d %0d, acks %0d, walk %0d)", limit,
                       host_q.size(), dev_q.size(), dma_req_q.size(), dma_done_q.size(), ats_q.size(),
                       ack_q.size(), walk_open));
        model.report_idle();
        finish_fail("watchdog");
      end
    end
    tick(RACE_WINDOW);
  endtask

  // Lines of sets that the model had to leave open are taken from the device's holdings once
  // the sets are quiet.
  function automatic void resync_quiet_sets();
    for (int s = 0; s < 1024; s++) begin
      if (model.uncertain[s] && set_quiet(s)) resync_one(s);
    end
  endfunction

  function automatic void resync_one(int s);
    line_t lines[$];
    bit [13:0] indexes[$];
    lines = dev_set_lines[s];
    foreach (lines[i]) indexes.push_back(dev_held[lines[i]].index);
    model.resync_set(s, lines, indexes);
  endfunction

  function automatic bit set_quiet(int s);
    if (snoop_inflight[s] != 0 || dev_inflight[s] != 0 || walk_reserved[s]) return 0;
    if (cycle - last_dev_edge[s] <= RACE_WINDOW) return 0;
    foreach (model.rsp_q[i]) if (set_of(model.rsp_q[i].line) == s) return 0;
    foreach (model.table_id[i]) begin
      if (model.table_id[i] != null) begin
        if (set_of(model.table_id[i].line) == s) return 0;
      end
    end
    foreach (model.owed[i]) if (set_of(model.owed[i].line) == s) return 0;
    return 1;
  endfunction

  // Reads back every given line with SnpCur, checked by the model.
  task automatic readback(line_t lines[$]);
    foreach (lines[i]) void'(push_snoop(SNP_CUR, lines[i]));
    wait_quiet();
  endtask

  task automatic readback_set(int s, line_t extra[$] = {});
    line_t lines[$];
    lines = dev_set_lines[s];
    foreach (extra[i]) lines.push_back(extra[i]);
    readback(lines);
  endtask

  // ADDRESSES
  bit [35:0] pool_page[256];
  bit [13:0] pool_index[256];
  int page_slot[bit [35:0]];

  function automatic void make_pages();
    for (int p = 0; p < 256; p++) begin
      bit [35:0] page;
      do begin
        page[35:32] = 4'(rand32());
        page[31:0] = rand32();
      end while (page_slot.exists(page));
      // Pages 0 to 255 of the pool cover every set: bits [3:0] of the page select addr[9:6].
      page[3:0] = p[3:0];
      pool_page[p] = page;
      pool_index[p] = 14'(rand32());
      page_slot[page] = p;
    end
  endfunction

  function automatic line_t line_in(bit [35:0] page, int n);
    return {page, n[5:0]};
  endfunction

  // A line in the given bank and set: tag bits come from the caller.
  function automatic line_t line_at(int bank, int set, bit [31:0] tag);
    return {tag, set[7:0], bank[1:0]};
  endfunction

  // APB MASTER
  longint apb_start_edge;
  longint apb_end_edge;
  bit [63:0] apb_noise = 64'h2545_F491_4F6C_DD1D;

  // Address, direction and write data are free between accesses, so they carry noise there. It
  // has its own generator to leave the traffic of the runs as it is.
  task automatic apb_idle_noise();
    apb_noise = apb_noise * 64'd6364136223846793005 + 64'd1442695040888963407;
    apb_addr = apb_noise[63:52];
    apb_write = apb_noise[51];
    apb_wdata = apb_noise[47:16];
  endtask

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit slverr, output bit completed);
    int waited = 0;
    completed = 0;
    rdata = '0;
    slverr = 0;
    @(negedge pclk);
    apb_start_edge = cycle;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) break;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        completed = 1;
        if ($isunknown({apb_rdata, apb_slverr})) fail("APB read data or error unknown");
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    apb_end_edge = cycle;
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
    apb_idle_noise();
  endtask

  task automatic apb_read_reg(bit [11:0] addr, output bit [31:0] data, output bit slverr);
    bit completed;
    apb_access(0, addr, '0, data, slverr, completed);
  endtask

  task automatic apb_write_reg(bit [11:0] addr, bit [31:0] data, output bit slverr);
    bit [31:0] ignored;
    bit completed;
    apb_access(1, addr, data, ignored, slverr, completed);
  endtask

  // PRDATA is zero outside the cycle of PREADY.
  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_ready !== 1'b1 && apb_rdata !== '0) fail($sformatf("apb_rdata %h without apb_ready", apb_rdata));
    if (presetn === 1'b1 && $isunknown(apb_ready)) fail("apb_ready unknown");
  end

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h008;
  localparam bit [11:0] REG_ERR = 12'h010;

  task automatic expect_read(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    bit slverr;
    apb_read_reg(addr, data, slverr);
    if (slverr || data !== expected) fail($sformatf("%s reads %h error %0d, expected %h", what, data, slverr, expected));
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] value, bit expect_err = 0);
    bit slverr;
    apb_write_reg(addr, value, slverr);
    if (slverr !== expect_err) fail($sformatf("write of %h to %h ended with error %0d", value, addr, slverr));
  endtask

  task automatic check_counters();
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      bit slverr;
      int low;
      int high;
      apb_read_reg(REG_ERR + 12'(4 * k), data, slverr);
      model.counter_bounds(k, apb_start_edge - 40, apb_end_edge, low, high);
      if (slverr || data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high)
        fail($sformatf("error counter %0d reads %0d error %0d, expected %0d to %0d", k, data, slverr, low, high));
    end
  endtask

  function automatic void status_bounds(longint first, longint last, output int out_low, output int out_high,
                                        output int dma_low, output int dma_high, output bit walk_any,
                                        output bit walk_all);
    out_low = 99;
    out_high = 0;
    dma_low = 99;
    dma_high = 0;
    walk_any = 0;
    walk_all = 1;
    for (longint e = first; e <= last; e++) begin
      int h = int'(e % HISTORY);
      if (hist_out_low[h] < out_low) out_low = hist_out_low[h];
      if (hist_out_high[h] > out_high) out_high = hist_out_high[h];
      if (hist_dma[h] < dma_low) dma_low = hist_dma[h];
      if (hist_dma[h] > dma_high) dma_high = hist_dma[h];
      walk_any |= hist_walk[h];
      walk_all &= hist_walk[h];
    end
  endfunction

  task automatic check_status();
    bit [31:0] data;
    bit slverr;
    int out_low;
    int out_high;
    int dma_low;
    int dma_high;
    bit walk_any;
    bit walk_all;
    apb_read_reg(REG_STATUS, data, slverr);
    status_bounds(apb_start_edge - 8, apb_end_edge, out_low, out_high, dma_low, dma_high, walk_any, walk_all);
    if (out_high > 16) out_high = 16;
    if (slverr || data[0] !== 1'b1 || data[3:2] != 0 || data[15:9] != 0 || data[31:22] != 0 ||
        int'(data[8:4]) < out_low || int'(data[8:4]) > out_high || int'(data[21:16]) < dma_low ||
        int'(data[21:16]) > dma_high || (data[1] && !walk_any) || (!data[1] && walk_all))
      fail($sformatf("STATUS reads %h (outstanding %0d to %0d, DMA %0d to %0d, walk %0d%0d)", data, out_low,
                     out_high, dma_low, dma_high, walk_any, walk_all));
  endtask

  // RESETS
  task automatic core_reset(real low_ns = 20.0);
    #0.3;
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic wait_open();
    int waited = 0;
    while (in_reset || port_opened != 5'b11111) begin
      tick();
      waited++;
      if (waited > 2000) finish_fail("ports never opened after reset");
    end
  endtask

  function automatic bit set_free_for_snoop(int s);
    return dev_inflight[s] == 0 && cycle - last_dev_edge[s] > RACE_WINDOW && !model.set_unresolved(s) &&
           !model.uncertain[s] && !walk_reserved[s];
  endfunction

  function automatic bit set_free_for_device(int s);
    return snoop_inflight[s] == 0 && !model.set_unresolved(s) && !model.uncertain[s] && !walk_reserved[s];
  endfunction

  function automatic line_t pool_line(int bank);
    int p = rand_below(256);
    bit [31:0] r = rand32();
    return {pool_page[p], r[3:0], bank[1:0]};
  endfunction

  function automatic bit [13:0] index_for(line_t line);
    bit [35:0] page = line[41:6];
    if (page_slot.exists(page)) begin
      if (!chance(gen_mismatch_pct)) return pool_index[page_slot[page]];
    end
    return 14'(rand32());
  endfunction

  function automatic bit pick_snoop_line(int bank, output line_t line);
    for (int t = 0; t < 12; t++) begin
      if (chance(gen_hit_pct) && dev_bank_lines[bank].size() != 0)
        line = dev_bank_lines[bank][rand_below(dev_bank_lines[bank].size())];
      else
        line = pool_line(bank);
      if (set_free_for_snoop(set_of(line)) && !dma_line_open.exists(line) && !dev_pending.exists(line)) return 1;
    end
    return 0;
  endfunction

  // In rotation the snoops take one pair of banks and the device requests the other pair, and
  // the pairs swap every 512 cycles, which is the condition for two lookups a cycle.
  function automatic int rotation_bank(bit device, int step);
    int pair = int'((cycle / swap_period) % 2) * 2;
    if (device) pair = 2 - pair;
    return pair + step % 2;
  endfunction

  function automatic bit pick_dma_line(output line_t line);
    for (int i = 0; i < 32; i++) begin
      if (dma_open[i] && !dma_req_waiting(i) && set_free_for_snoop(set_of(dma_open_line[i]))) begin
        line = dma_open_line[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void gen_snoop();
    line_t line;
    bit [2:0] opcode;
    int bank = gen_rotate ? rotation_bank(0, snoop_bank_next) : rand_below(4);
    int r = rand_below(100);
    if (chance(gen_dma_snoop_pct) && pick_dma_line(line)) begin
      void'(push_snoop(chance(50) ? SNP_DATA : SNP_CUR, line));
      return;
    end
    if (!pick_snoop_line(bank, line)) return;
    snoop_bank_next = (snoop_bank_next + 1) % 4;
    if (r < gen_inv_pct) opcode = SNP_INV;
    else if (r < gen_inv_pct + gen_data_pct) opcode = SNP_DATA;
    else opcode = SNP_CUR;
    if (chance(gen_reserved_pct)) opcode = chance(50) ? 3'b000 : 3'(4 + rand_below(4));
    void'(push_snoop(opcode, line));
  endfunction

  function automatic bit binv_busy(line_t line);
    return model.binv_of_line.exists(line);
  endfunction

  function automatic void gen_device();
    int bank = gen_single_bank ? 0 : (gen_rotate ? rotation_bank(1, dev_bank_next) : rand_below(4));
    bit evict = dev_held.size() > dev_target ? chance(75) : chance(25);
    line_t line;
    if (dev_bank_lines[bank].size() == 0) evict = 0;
    for (int t = 0; t < 12; t++) begin
      if (evict) begin
        line = dev_bank_lines[bank][rand_below(dev_bank_lines[bank].size())];
        if (!set_free_for_device(set_of(line)) || dma_line_open.exists(line) || dev_pending.exists(line)) continue;
        if (binv_busy(line) && !chance(gen_evict_crossing_pct)) continue;
        push_eviction(line);
        dev_bank_next = (dev_bank_next + 1) % 4;
        return;
      end
      line = pool_line(bank);
      if (dev_held.exists(line) || dev_pending.exists(line) || binv_busy(line) || owes_eviction(line)) continue;
      if (!set_free_for_device(set_of(line))) continue;
      push_allocation(line);
      dev_bank_next = (dev_bank_next + 1) % 4;
      return;
    end
  endfunction

  function automatic void gen_dma();
    int id = -1;
    int open = 0;
    for (int i = 0; i < 32; i++) begin
      if (dma_open[i]) open++;
      else if (id < 0 && chance(30)) id = i;
    end
    if (id < 0 || open >= gen_dma_max || dev_held.size() == 0) return;
    for (int t = 0; t < 8; t++) begin
      int bank = rand_below(4);
      line_t line;
      if (dev_bank_lines[bank].size() == 0) continue;
      line = dev_bank_lines[bank][rand_below(dev_bank_lines[bank].size())];
      if (dma_line_open.exists(line) || dev_pending.exists(line) || snoop_inflight[set_of(line)] != 0) continue;
      push_dma_req(6'(id), line);
      dma_due[id] = cycle + dma_length_min + rand_below(dma_length_max - dma_length_min + 1);
      return;
    end
  endfunction

  function automatic void gen_walk();
    int p = rand_below(256);
    bit [35:0] page = pool_page[p];
    if (walk_open || ats_q.size() != 0) return;
    for (int n = 0; n < 64; n++) begin
      int s = set_of(line_in(page, n));
      if (!set_free_for_snoop(s) || snoop_inflight[s] != 0) return;
    end
    push_walk(page, chance(85) ? pool_index[p] : 14'(rand32()));
  endfunction

  function automatic void gen_errors();
    int r = rand_below(3);
    if (r == 0) begin
      int id = 32 + rand_below(32);
      push_dma_req(6'(id), pool_line(0));
    end
    if (r == 1) begin
      for (int i = 0; i < 32; i++) begin
        if (!dma_open[i] && !pending_done(i)) begin
          push_dma_done(6'(i));
          return;
        end
      end
    end
    if (r == 2) push_dma_done(6'(32 + rand_below(32)));
  endfunction

  function automatic bit pending_done(int id);
    foreach (dma_done_q[i]) if (dma_done_q[i].id == id) return 1;
    return 0;
  endfunction

  // STEADY ROTATION
  // Both streams step through the four banks one a cycle, the device stream two banks ahead of
  // the snoops. A request that waits keeps its bank, and the next one takes the bank of its own
  // edge again. Snoops are SnpData and SnpCur only, and no line meets a DMA or a back-invalidate.
  bit gen_steady;
  int steady_hit_pct = 70;
  int steady_data_pct = 50;
  int steady_spacing = 8;                // edges between two lookups of one set
  longint steady_snoop_hits;

  function automatic bit set_spaced(int s);
    return cycle - set_lookup_edge[s] >= steady_spacing;
  endfunction

  function automatic bit snoop_line_free(line_t line);
    int s = set_of(line);
    return set_free_for_snoop(s) && set_spaced(s) && snoop_inflight[s] == 0 && !dma_line_open.exists(line) &&
           !dev_pending.exists(line) && !binv_busy(line);
  endfunction

  function automatic bit device_line_free(line_t line);
    int s = set_of(line);
    return set_free_for_device(s) && set_spaced(s) && dev_inflight[s] == 0 && !dma_line_open.exists(line) &&
           !dev_pending.exists(line) && !binv_busy(line) && !owes_eviction(line);
  endfunction

  function automatic bit owes_eviction(line_t line);
    foreach (refill_q[i]) if (refill_q[i] == line) return 1;
    foreach (realloc_q[i]) if (realloc_q[i] == line) return 1;
    return 0;
  endfunction

  function automatic void steady_snoop(int bank);
    line_t line;
    int set;
    int tag;
    bit found = 0;
    bit hit = chance(steady_hit_pct) && dev_bank_lines[bank].size() != 0;
    for (int t = 0; t < 24 && !found; t++) begin
      if (hit) line = dev_bank_lines[bank][rand_below(dev_bank_lines[bank].size())];
      else line = pool_line(bank);
      found = snoop_line_free(line);
    end
    for (int t = 0; t < 512 && !found; t++) begin
      set = rand_below(256);
      tag = rand_below(65536);
      line = line_at(bank, set, 32'h6600_0000 + 32'(tag));
      found = snoop_line_free(line) && !dev_held.exists(line);
    end
    if (!found) return;
    set_lookup_edge[set_of(line)] = cycle;
    if (dev_held.exists(line)) steady_snoop_hits++;
    void'(push_snoop(chance(steady_data_pct) ? SNP_DATA : SNP_CUR, line));
  endfunction

  function automatic void steady_device(int bank);
    line_t line;
    int set;
    int tag;
    bit evict = dev_held.size() > dev_target ? chance(75) : chance(25);
    foreach (refill_q[i]) begin
      line = refill_q[i];
      if (int'(line[1:0]) == bank && device_line_free_owed(line)) begin
        send_owed_eviction(i);
        return;
      end
    end
    if (dev_bank_lines[bank].size() == 0) evict = 0;
    for (int t = 0; t < 24; t++) begin
      if (evict) begin
        line = dev_bank_lines[bank][rand_below(dev_bank_lines[bank].size())];
        if (!device_line_free(line) || cycle < dev_held[line].filled) continue;
        set_lookup_edge[set_of(line)] = cycle;
        push_eviction(line);
        return;
      end
      line = pool_line(bank);
      if (dev_held.exists(line) || !device_line_free(line)) continue;
      set_lookup_edge[set_of(line)] = cycle;
      push_allocation(line);
      return;
    end
    for (int t = 0; t < 512; t++) begin
      set = rand_below(256);
      tag = rand_below(65536);
      line = line_at(bank, set, 32'h6700_0000 + 32'(tag));
      if (dev_held.exists(line) || !device_line_free(line)) continue;
      set_lookup_edge[set_of(line)] = cycle;
      push_dev(0, line, index_for(line), STATE_E);
      return;
    end
  endfunction

  // DROPPED FILLS
  // An owed eviction misses in the directory, so only open snoops and walks of its set hold it.
  function automatic bit device_line_free_owed(line_t line);
    int s = set_of(line);
    return snoop_inflight[s] == 0 && !walk_reserved[s] && set_spaced(s) && !dma_line_open.exists(line) &&
           !dev_pending.exists(line);
  endfunction

  function automatic void send_owed_eviction(int position);
    line_t line = refill_q[position];
    refill_q.delete(position);
    set_lookup_edge[set_of(line)] = cycle;
    push_eviction(line);
    owed_evictions++;
    if (refill_wanted.exists(line)) begin
      if (refill_wanted[line]) realloc_q.push_back(line);
      refill_wanted.delete(line);
    end
  endfunction

  // The eviction goes out when its set is free; the new allocation waits for the acknowledgement.
  function automatic void device_refills();
    if (evictions_held || dev_q.size() >= 2) return;
    foreach (refill_q[i]) begin
      if (device_line_free_owed(refill_q[i])) begin
        send_owed_eviction(i);
        return;
      end
    end
    foreach (realloc_q[i]) begin
      line_t line = realloc_q[i];
      if (!binv_busy(line) && !dev_held.exists(line) && device_line_free_owed(line) &&
          !model.is_candidate(line)) begin
        realloc_q.delete(i);
        set_lookup_edge[set_of(line)] = cycle;
        push_dev(0, line, index_for(line), STATE_E);
        return;
      end
    end
  endfunction

  task automatic generate_edge();
    if (in_reset) return;
    // DMA completions of the engine model
    for (int i = 0; i < 32; i++) begin
      if (dma_open[i] && (dma_lost[i] || (dma_due[i] != 0 && cycle >= dma_due[i])) && !pending_done(i) &&
          !dma_req_waiting(i)) begin
        push_dma_done(6'(i));
        dma_due[i] = 0;
      end
    end
    if (gen_steady) begin
      // Requests made here are first offered at the next edge.
      if (host_q.size() == 0) steady_snoop(int'((cycle + 1) % 4));
      if (dev_q.size() == 0) steady_device(int'((cycle + 3) % 4));
      if (dma_req_q.size() == 0 && chance(gen_dma_pct)) gen_dma();
      if (cycle % 64 == 0) resync_quiet_sets();
      return;
    end
    turn_feed();
    device_refills();
    if (!gen_on) return;
    if (host_q.size() < 2 && chance(gen_snoop_pct)) gen_snoop();
    if (dev_q.size() < 2 && chance(gen_dev_pct)) gen_device();
    if (dma_req_q.size() == 0 && chance(gen_dma_pct)) gen_dma();
    if (gen_walk_pct != 0 && chance(gen_walk_pct)) gen_walk();
    if (gen_err_pct != 0 && dma_done_q.size() == 0 && dma_req_q.size() == 0 && chance(gen_err_pct)) gen_errors();
    if (cycle % 64 == 0) resync_quiet_sets();
  endtask

  // Stops the generators and lets every open request finish.
  task automatic drain();
    gen_on = 0;
    for (int i = 0; i < 32; i++) if (dma_open[i] && dma_due[i] > cycle) dma_due[i] = cycle;
    wait_quiet();
    resync_quiet_sets();
  endtask

  // Checks the whole directory against the device's holdings with one SnpCur a line, and some
  // lines that the device does not hold.
  task automatic full_readback(int misses = 64);
    line_t lines[$];
    foreach (dev_held[line]) lines.push_back(line);
    for (int i = 0; i < misses; i++) begin
      line_t line = pool_line(rand_below(4));
      if (!dev_held.exists(line)) lines.push_back(line);
    end
    readback(lines);
  endtask

  // WATCHDOG
  longint max_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > max_cycles) finish_fail($sformatf("watchdog: %0d cycles", cycle));
    if (in_reset || block_quiet()) last_progress = cycle;
    if (cycle - last_progress > 5000) begin
      model.report_idle();
      $display("readies h2d %b dc %b dma %b done %b ats %b, valids rsp %b binv %b cpl %b, queues %0d %0d %0d %0d %0d",
               h2d_req_ready, dc_req_ready, dma_req_ready, dma_done_ready, ats_inv_ready, d2h_rsp_valid,
               dc_binv_valid, ats_cpl_valid, host_q.size(), dev_q.size(), dma_req_q.size(), dma_done_q.size(),
               ats_q.size());
      $display("valid h2d %b next %b, edge %0d, in_reset %0d", h2d_req_valid, nx_h2d_valid, cycle, in_reset);
      if (host_q.size() != 0) $display("head at %0d", host_q[0].at);
      finish_fail("watchdog: no transfer for 5000 cycles with requests open");
    end
  end

  // END OF RUN
  task automatic finish_fail(string why);
    $display("BENCH FAIL %s: %s (%0d errors)", test_name, why, model.errors + failures);
    $error("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    wait_quiet();
    model.report_idle();
    if (model.errors + failures != 0) finish_fail("checks failed");
    $display("run %s: %0d edges, %0d snoops, %0d device requests, %0d back-invalidates, %0d loose snoops",
             test_name, cycle, snoop_accepts, dev_accepts, model.binv_accepted_count, loose_snoops);
    $display("run %s: %0d fills dropped, %0d owed evictions, %0d DMAs ended by a lost line", test_name, dropped_fills,
             owed_evictions, lost_registrations);
    $display("BENCH PASS");
    $finish;
  endtask

  // POWER-UP
  // Resets are timed in ns and so take a different number of clk edges at each period. Every test
  // therefore starts at a fixed edge after the reset began, with the generator started afresh, so
  // that its traffic is the same cycle for cycle at every period. The generator's stream is the
  // number of the start and not its edge, because a restart follows register reads on pclk, whose
  // length in clk edges also depends on the period.
  localparam int START_EDGES = 400;      // edges from the start of a reset to the test
  int starts;

  task automatic start_at(longint first);
    if (cycle > first + START_EDGES) finish_fail($sformatf("bench fault: reset and clear took %0d edges", cycle - first));
    while (cycle < first + START_EDGES) tick();
    prng_start(START_EDGES + starts);
    starts++;
  endtask

  task automatic power_up();
    longint first = cycle;
    rst_n = 0;
    presetn = 0;
    #23.3;
    presetn = 1;
    #10.1;
    rst_n = 1;
    wait_open();
    // The bridge learns that the clear is over through two pclk flops.
    #40;
    tick(4);
    start_at(first);
  endtask

  // SCAN PORTS
  // The interface gives scan_out as low in the RTL, and in the layout as the ends of 16 chains,
  // balanced within one flop, that each shift one bit a clk cycle from scan_in[n] in shift mode. The
  // core_reset run begins, before its power-up and with both resets low, with a shift phase as the
  // interface orders it: scan_mode set to 1 while the clocks are stopped, then scan_en set to 1 and
  // SCAN_EDGES edges of clk at 100 MHz with a pseudo-random pattern on scan_in, then both back to 0
  // the same way. Each scan_out bit must either be low at every edge (the RTL, whose chains are not
  // yet joined) or repeat its scan_in bit a fixed number of edges later, true or inverted (a stitched
  // netlist). All 16 must be of one kind, and stitched chains may differ in length by one flop at most.
  localparam int SCAN_EDGES = 2000;
  localparam int SCAN_LONGEST = 1200;    // longest chain looked for, leaving 800 edges to compare
  localparam real SCAN_PERIOD = 10.0;    // ns, the shift clock

  task automatic scan_ports();
    bit [15:0] pattern[SCAN_EDGES];
    logic [15:0] seen[SCAN_EDGES];
    bit [31:0] lfsr = 32'h5CA1_1E55;
    real functional_period;
    int low_chains;
    int lengths[$];
    int shortest;
    int longest;

    scan_phase = 1;
    clocks_stopped = 1;
    #20;
    functional_period = clk_period;
    clk_period = SCAN_PERIOD;
    scan_mode = 1;
    #20;
    clocks_stopped = 0;
    for (int k = 0; k < SCAN_EDGES; k++) begin
      lfsr ^= lfsr << 13;
      lfsr ^= lfsr >> 17;
      lfsr ^= lfsr << 5;
      pattern[k] = lfsr[23:8];
    end
    for (int k = 0; k < SCAN_EDGES; k++) begin
      @(negedge clk);
      seen[k] = scan_out;
      scan_en = 1;
      scan_in = pattern[k];
    end
    @(negedge clk);
    scan_en = 0;
    scan_in = 0;
    tick(2);
    clocks_stopped = 1;
    #20;
    scan_mode = 0;
    clk_period = functional_period;
    #20;
    clocks_stopped = 0;
    scan_phase = 0;

    for (int n = 0; n < 16; n++) begin
      bit low = 1;
      int length = 0;
      for (int k = 0; k < SCAN_EDGES; k++) begin
        if ($isunknown(seen[k][n])) begin
          fail($sformatf("scan_out[%0d] unknown at shift edge %0d", n, k));
          break;
        end
        if (seen[k][n] !== 1'b0) low = 0;
      end
      if (low) begin
        low_chains++;
        continue;
      end
      for (int d = 1; d <= SCAN_LONGEST && length == 0; d++) begin
        for (int invert = 0; invert < 2 && length == 0; invert++) begin
          bit same = 1;
          for (int k = d; k < SCAN_EDGES && same; k++)
            if (seen[k][n] !== (pattern[k - d][n] ^ 1'(invert))) same = 0;
          if (same) length = d;
        end
      end
      if (length == 0)
        fail($sformatf("scan_out[%0d] is neither low nor scan_in[%0d] delayed by up to %0d edges", n, n, SCAN_LONGEST));
      else
        lengths.push_back(length);
    end
    if (low_chains != 0 && low_chains != 16)
      fail($sformatf("%0d scan_out bits stay low in shift and the others do not", low_chains));
    if (lengths.size() != 0) begin
      shortest = lengths[0];
      longest = lengths[0];
      foreach (lengths[i]) begin
        if (lengths[i] < shortest) shortest = lengths[i];
        if (lengths[i] > longest) longest = lengths[i];
      end
      if (longest - shortest > 1) fail($sformatf("scan chains of %0d to %0d flops", shortest, longest));
      $display("scan ports: %0d chains shift, of %0d to %0d flops", lengths.size(), shortest, longest);
    end else begin
      $display("scan ports: %0d of 16 scan_out bits low in shift", low_chains);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------------------------

  localparam bit [31:0] ID_VALUE = 32'h5346_0120;

  // Allocates the lines one at a time and waits until the block is quiet.
  task automatic allocate(line_t lines[$], bit [13:0] index, bit [1:0] state = STATE_E, int gap = 0);
    foreach (lines[i]) begin
      push_dev(0, lines[i], index, state);
      if (gap != 0) tick(gap);
    end
    wait_quiet();
  endtask

  task automatic wait_accepts_dma(int limit = 200);
    int waited = 0;
    while (dma_req_q.size() != 0) begin
      tick();
      if (++waited > limit) finish_fail("registration never accepted");
    end
  endtask

  task automatic wait_accepts(longint snoops, longint devices, int limit = 5000);
    int waited = 0;
    while ((snoops != 0 && snoop_accepts < snoops) || (devices != 0 && dev_accepts < devices)) begin
      tick();
      if (++waited > limit) finish_fail("requests never accepted");
    end
  endtask

  // Fills a set with four lines in a fixed rhythm, so that two sets filled this way hold the
  // same replacement history.
  task automatic fill_set(int bank, int set, bit [31:0] tag_base, output line_t lines[$]);
    lines.delete();
    for (int w = 0; w < 4; w++) begin
      line_t line = line_at(bank, set, tag_base + w);
      lines.push_back(line);
      push_dev(0, line, 14'(set * 4 + w), STATE_E);
      tick(12);
    end
    wait_quiet();
  endtask

  // Learns which way of a freshly filled set the replacement picks, from a probe set. The
  // checks never rely on it; it only aims the races at the line that is likely the victim.
  task automatic probe_victim(int bank, int set, output int position);
    line_t lines[$];
    longint binvs_before = model.binv_accepted_count;
    fill_set(bank, set, 32'h7000_0000 + set, lines);
    push_dev(0, line_at(bank, set, 32'h7100_0000), 14'h3FF0, STATE_E);
    wait_quiet();
    position = 0;
    foreach (lines[i]) if (!dev_held.exists(lines[i])) position = i;
    if (model.binv_accepted_count != binvs_before + 1) fail("probe allocation into a full set gave no back-invalidate");
  endtask

  task automatic settle_set(int s);
    wait_quiet();
    if (model.uncertain[s]) resync_one(s);
  endtask

  function automatic line_t some_line(int bank, int set, int salt);
    return line_at(bank, set, 32'h4000_0000 + 32'(salt));
  endfunction

  // SMOKE
  task automatic test_smoke();
    line_t a = some_line(0, 1, 1);
    line_t b = some_line(1, 2, 2);
    expect_read(REG_ID, ID_VALUE, "ID");
    void'(push_snoop(SNP_CUR, a));
    wait_quiet();
    allocate('{a, b}, 14'h123);
    void'(push_snoop(SNP_DATA, a));
    void'(push_snoop(SNP_CUR, b));
    void'(push_snoop(SNP_INV, b));
    void'(push_snoop(SNP_CUR, b));
    wait_quiet();
    check_status();
    check_counters();
  endtask

  // 1. WORKLOAD
  task automatic window_start(output longint snoops, output longint devices, output longint start);
    snoops = snoop_accepts;
    devices = dev_accepts;
    start = cycle;
    h2d_starved = 0;
    h2d_stalled = 0;
    dc_starved = 0;
    dc_stalled = 0;
  endtask

  function automatic int window_figure(string name, longint snoops, longint devices, longint start);
    int figure = int'(((snoop_accepts - snoops) + (dev_accepts - devices)) * 1000 / (cycle - start));
    $display("%s: %0d snoops and %0d device requests in %0d cycles, %0d lines held", name, snoop_accepts - snoops,
             dev_accepts - devices, cycle - start, dev_held.size());
    $display("%s: snoop port idle %0d and held %0d cycles, device port idle %0d and held %0d cycles", name,
             h2d_starved, h2d_stalled, dc_starved, dc_stalled);
    return figure;
  endfunction

  task automatic test_workload();
    longint snoops;
    longint devices;
    longint start;
    longint hits;
    int figure;
    int steady_window = 4000;
    int mixed_window = 3000;
    void'($value$plusargs("window=%d", steady_window));
    ack_delay_min = 1;
    ack_delay_max = 3;
    dev_target = 1200;
    fill_min = 8;
    fill_max = 120;
    gen_dma_pct = 1;
    gen_dma_max = 4;

    // Sustained rotation, the specification's condition for two lookups a cycle
    gen_on = 1;
    gen_steady = 1;
    tick(2000);
    window_start(snoops, devices, start);
    hits = steady_snoop_hits;
    tick(steady_window);
    figure = window_figure("rotation", snoops, devices, start);
    $display("rotation: %0d of the snoops aimed at held lines", steady_snoop_hits - hits);
    if (h2d_stalled != 0 || dc_stalled != 0 || h2d_starved != 0 || dc_starved != 0)
      fail("two lookups a cycle not sustained under the specified rotation");
    $display("FIGURE lookups_per_kcycle %0d", figure);

    // Mixed traffic: SnpInv hits, snoops of registered lines, bank pairs swapping
    gen_steady = 0;
    gen_rotate = 1;
    swap_period = 512;
    gen_hit_pct = 75;
    gen_inv_pct = 7;
    gen_data_pct = 45;
    gen_dma_pct = 3;
    gen_dma_max = 6;
    gen_dma_snoop_pct = 2;
    dma_length_min = 10;
    dma_length_max = 60;
    tick(200);
    window_start(snoops, devices, start);
    tick(mixed_window);
    figure = window_figure("mixed", snoops, devices, start);
    $display("FIGURE mixed_lookups_per_kcycle %0d", figure);
    drain();
    full_readback(32);
    check_counters();
    check_status();
  endtask

  // 2. LATENCY
  task automatic measure(bit [2:0] opcode, line_t line, int expected);
    void'(push_snoop(opcode, line));
    wait_quiet();
    if (lat_last != expected) fail($sformatf("snoop %0d of %h answered after %0d edges, expected %0d", opcode, line, lat_last, expected));
    if (lat_last > lat_max) lat_max = lat_last;
  endtask

  task automatic test_latency();
    for (int bank = 0; bank < 4; bank++) begin
      line_t e_line = some_line(bank, 10 + bank, 1);
      line_t s_line = some_line(bank, 20 + bank, 2);
      line_t inv_line = some_line(bank, 30 + bank, 3);
      push_dev(0, e_line, 14'h0101, STATE_E);
      push_dev(0, s_line, 14'h0102, STATE_S);
      push_dev(0, inv_line, 14'h0103, STATE_E);
      wait_quiet();
      measure(SNP_CUR, some_line(bank, 40, 4), 7);
      measure(SNP_DATA, some_line(bank, 41, 5), 7);
      measure(SNP_INV, some_line(bank, 42, 6), 7);
      measure(SNP_DATA, e_line, 7);
      measure(SNP_DATA, s_line, 7);
      measure(SNP_CUR, e_line, 7);
      measure(3'b101, s_line, 7);
      measure(SNP_INV, inv_line, 9);
      measure(SNP_CUR, inv_line, 7);
    end
    $display("FIGURE snoop_latency_cycles %0d", lat_max);
    device_bank_wait();
    check_counters();
  endtask

  // Edges from the acceptance of an allocation into a full set to the offer of its victim's
  // back-invalidate, alone or against a stream of snoops that reads its bank in every cycle.
  task automatic victim_delay(int set, bit contended, output longint delay);
    line_t lines[$];
    longint presented = last_binv_present_edge;
    fill_set(2, set, 32'h7700_0000 + 32'(set), lines);
    if (contended) begin
      for (int i = 0; i < 40; i++) void'(push_snoop(i % 2 == 0 ? SNP_CUR : SNP_DATA, some_line(2, 100 + i, 50 + set)));
      tick(12);
    end
    push_dev(0, line_at(2, set, 32'h7800_0000), 14'h0E0E, STATE_E);
    for (int i = 0; i < 200 && last_binv_present_edge == presented; i++) tick();
    delay = last_binv_present_edge - last_dev_accept_edge;
    if (contended && host_q.size() == 0) fail("victim of an allocation not offered while the snoop stream to its bank ran");
    wait_quiet();
  endtask

  // The serialized lookup takes a contested bank first, and a device lookup takes it once it has
  // waited four cycles. So against a steady snoop stream to its bank the device lookup is exactly
  // four edges later than alone.
  task automatic device_bank_wait();
    longint alone;
    longint contended;
    victim_delay(60, 0, alone);
    for (int k = 0; k < 3; k++) begin
      victim_delay(61 + k, 1, contended);
      if (contended != alone + 4)
        fail($sformatf("allocation behind a snoop stream to its bank took %0d edges to its victim, alone %0d", contended, alone));
    end
    $display("victim back-invalidate %0d edges after the allocation alone, %0d against snoops", alone, contended);
  endtask

  // 3. SINGLE BANK
  task automatic test_single_bank();
    longint d0;
    longint c0;
    int window = 2000;
    int next_alloc = 0;
    int next_evict = 0;
    int figure;
    longint start = cycle;
    while (cycle - start < 600 + window + 200) begin
      if (dev_q.size() < 3) begin
        if (next_alloc - next_evict < 300 || next_alloc % 2 == 0) begin
          push_dev(0, line_at(0, next_alloc % 256, 32'h5000 + 32'(next_alloc / 256)), 14'(next_alloc), STATE_E);
          next_alloc++;
        end else begin
          push_dev(1, line_at(0, next_evict % 256, 32'h5000 + 32'(next_evict / 256)), 0, STATE_I);
          next_evict++;
        end
      end
      if (cycle - start == 600) begin
        d0 = dev_accepts;
        c0 = cycle;
      end
      if (cycle - start == 600 + window) begin
        figure = int'((dev_accepts - d0) * 1000 / (cycle - c0));
        $display("FIGURE single_bank_lookups_per_kcycle %0d", figure);
        if (figure < 495) fail($sformatf("updating device lookups in one bank ran at %0d per 1000 cycles, below one every two cycles", figure));
      end
      tick();
    end
    wait_quiet();
    readback_set(0);
    begin
      line_t lines[$];
      for (int i = next_evict; i < next_alloc; i += 7) lines.push_back(line_at(0, i % 256, 32'h5000 + 32'(i / 256)));
      for (int i = 0; i < next_evict; i += 5) lines.push_back(line_at(0, i % 256, 32'h5000 + 32'(i / 256)));
      readback(lines);
    end
  endtask

  // 4. CORE RESET
  task automatic test_core_reset();
    line_t dma_lines[$];
    line_t page_lines[$];
    bit [35:0] page = pool_page[17];
    line_t fresh = some_line(2, 77, 9);
    // Traffic, three DMA ids, a walk with slow acknowledgements and a stalled snoop.
    for (int n = 0; n < 64; n += 3) page_lines.push_back(line_in(page, n));
    allocate(page_lines, 14'h0AAA);
    for (int i = 0; i < 3; i++) dma_lines.push_back(some_line(i, 90 + i, 11 + i));
    allocate(dma_lines, 14'h0BBB);
    for (int i = 0; i < 3; i++) push_dma_req(6'(i + 4), dma_lines[i]);
    for (int i = 0; i < 3; i++) dma_due[i + 4] = 0;
    gen_hit_pct = 70;
    gen_dma_pct = 0;
    dev_target = 400;
    gen_on = 1;
    tick(600);
    ack_delay_min = 100;
    ack_delay_max = 100;
    push_walk(page, 14'h0AAA);
    for (int i = 0; i < 300 && model.outstanding_accepted() < 4; i++) tick();
    void'(push_snoop(SNP_DATA, dma_lines[0]));
    tick(20);
    if (!walk_open) fail("walk not open before the reset");
    if (model.outstanding_accepted() == 0) fail("no back-invalidate outstanding before the reset");
    if (model.rsp_q.size() == 0) fail("no snoop open before the reset");
    gen_on = 0;
    // Reset in mid-traffic, then requests waiting for the first open cycle.
    core_reset(20.0);
    void'(push_snoop(SNP_CUR, dma_lines[1]));
    push_dev(0, fresh, 14'h0CCC, STATE_E);
    push_dma_done(6'd4);
    push_walk(page, 14'h0AAA);
    wait_open();
    begin
      bit [31:0] status;
      bit status_err;
      apb_read_reg(REG_STATUS, status, status_err);
      if (!((status_err && status == 0) || (!status_err && status == 32'h1)))
        fail($sformatf("STATUS read just after the clear gave %h error %0d", status, status_err));
    end
    if (last_snoop_accept_edge != release_edge + open_edge || last_dev_accept_edge != release_edge + open_edge)
      fail("requests waiting during the clear were not taken in the first open cycle");
    $display("ports opened %0d edges after rst_n rose", open_edge);
    wait_quiet();
    ack_delay_min = 1;
    ack_delay_max = 4;
    // DMA lines registered before the reset answer at once, as misses.
    foreach (dma_lines[i]) measure(SNP_INV, dma_lines[i], 7);
    measure(SNP_CUR, fresh, 7);
    measure(SNP_CUR, page_lines[0], 7);
    check_status();
    check_counters();
    expect_read(REG_CONTROL, 32'h1, "CONTROL after reset");
    // An acknowledgement of an id issued before the reset is an error.
    insert_ack(4'd3, cycle + 2);
    wait_quiet();
    check_counters();
    // A reset with responses and back-invalidates waiting at the ports.
    allocate('{some_line(0, 5, 1), some_line(1, 5, 2)}, 14'h0DDD);
    rsp_ready_low_until = cycle + 100000;
    binv_ready_low_until = cycle + 100000;
    void'(push_snoop(SNP_INV, some_line(0, 5, 1)));
    void'(push_snoop(SNP_CUR, some_line(1, 5, 2)));
    tick(30);
    core_reset(5.0);
    rsp_ready_low_until = 0;
    binv_ready_low_until = 0;
    wait_open();
    tick(50);
    measure(SNP_CUR, some_line(1, 5, 2), 7);
    check_status();
    // A reset with DMA ids registered, then snoops of those lines.
    allocate(dma_lines, 14'h0EEE);
    for (int i = 0; i < 3; i++) push_dma_req(6'(i + 20), dma_lines[i]);
    for (int i = 0; i < 3; i++) dma_due[i + 20] = 0;
    tick(20);
    core_reset(5.0);
    wait_open();
    foreach (dma_lines[i]) measure(SNP_DATA, dma_lines[i], 7);
    check_status();
  endtask

  // 5. APB RESET
  task automatic test_apb_reset();
    bit [31:0] data;
    bit slverr;
    bit completed;
    int sweep;
    // Errors to count, then the coherent ports busy while the bridge is reset.
    for (int i = 0; i < 3; i++) void'(push_snoop(3'b111, some_line(i, 3, i)));
    wait_quiet();
    expect_read(REG_ERR + 12'h01C, 32'd3, "ERR_OPCODE");
    expect_write(REG_CONTROL, 32'h0);
    model.count_enable = 0;
    gen_hit_pct = 60;
    gen_on = 1;
    tick(200);
    fork
      apb_access(0, REG_ERR + 12'h01C, '0, data, slverr, completed);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.3;
        presetn = 0;
        #30.0;
        @(posedge pclk);
        #2.0;
        presetn = 1;
      end
    join
    // First access in the first pclk cycle after the reset.
    expect_read(REG_ERR + 12'h01C, 32'd3, "ERR_OPCODE after APB reset");
    expect_read(REG_CONTROL, 32'h0, "CONTROL after APB reset");
    // A write cut by the APB reset leaves the old or the new value.
    fork
      apb_access(1, REG_CONTROL, 32'h1, data, slverr, completed);
      begin
        @(posedge pclk);
        #3.3;
        presetn = 0;
        #20.0;
        @(posedge pclk);
        #2.0;
        presetn = 1;
      end
    join
    apb_read_reg(REG_CONTROL, data, slverr);
    if (slverr || !(data inside {32'h0, 32'h1})) fail($sformatf("CONTROL reads %h after a cut write", data));
    expect_write(REG_CONTROL, 32'h1);
    model.count_enable = 1;
    tick(200);
    drain();
    check_counters();
    // Core reset at 1 ns steps across a read of ID and a write of CONTROL.
    if (!$value$plusargs("sweep=%d", sweep)) sweep = 60;
    for (int d = 0; d < sweep; d++) begin
      fork
        apb_access(0, REG_ID, '0, data, slverr, completed);
        begin
          #(real'(d) + 0.3);
          rst_n = 0;
          #5.0;
          rst_n = 1;
        end
      join
      if (!((data == ID_VALUE && !slverr) || (data == 0 && slverr)))
        fail($sformatf("read of ID cut by a core reset at %0d ns returned %h error %0d", d, data, slverr));
      wait_open();
    end
    for (int d = 0; d < sweep; d++) begin
      bit write_err;
      fork
        apb_access(1, REG_CONTROL, 32'h0, data, write_err, completed);
        begin
          #(real'(d) + 0.3);
          rst_n = 0;
          #5.0;
          rst_n = 1;
        end
      join
      wait_open();
      #40;
      apb_read_reg(REG_CONTROL, data, slverr);
      if (slverr || !(data == 1 || (data == 0 && !write_err)))
        fail($sformatf("CONTROL reads %h error %0d after a write cut by a core reset at %0d ns (write error %0d)",
                       data, slverr, d, write_err));
      if (data == 0) expect_write(REG_CONTROL, 32'h1);
    end
    tick(20);
    expect_read(REG_ID, ID_VALUE, "ID after the sweep");
    measure(SNP_CUR, some_line(0, 3, 0), 7);
  endtask

  // 6. PAGE WALKS
  int sweep_pages = 64;                  // a variable, so that the simulator does not unroll the sweep

  task automatic test_walk();
    bit [35:0] full_page = pool_page[33];
    bit [35:0] mixed_page = pool_page[34];
    bit [35:0] other_page = pool_page[35];
    line_t full_lines[$];
    line_t matching[$];
    line_t others[$];
    line_t all[$];
    // Every way of every set takes a line, one page for each way and group of sets, each page with
    // its own index, and then two more pages replace the pseudo-LRU victims of every set. Each page
    // is walked with its own index, some with another's first.
    begin
      bit [35:0] sweep_page[96];
      bit [13:0] sweep_index[96];
      int pages = sweep_pages;
      for (int p = 0; p < pages + 32; p++) begin
        sweep_page[p] = {32'h05A5_0000 + 32'(p / 16), 4'(p)};
        sweep_index[p] = {p[6:0], ~p[6:0]};
        for (int n = 0; n < pages; n++) push_dev(0, line_in(sweep_page[p], n), sweep_index[p], n % 3 == 0 ? STATE_S : STATE_E);
      end
      wait_quiet();
      for (int p = 0; p < pages + 32; p++) begin
        if (p % 4 == 1) push_walk(sweep_page[p], sweep_index[(p + 16) % 64]);
        push_walk(sweep_page[p], sweep_index[p]);
      end
      wait_quiet();
      if (dev_held.size() != 0) fail($sformatf("%0d lines left after the walks of every page", dev_held.size()));
    end
    for (int n = 0; n < 64; n++) full_lines.push_back(line_in(full_page, n));
    for (int n = 0; n < 64; n += 2) matching.push_back(line_in(mixed_page, n));
    for (int n = 1; n < 64; n += 4) others.push_back(line_in(mixed_page, n));
    allocate(full_lines, 14'h1234);
    allocate(matching, 14'h1234, STATE_S);
    allocate(others, 14'h2345);
    allocate('{line_in(other_page, 5), line_in(other_page, 6)}, 14'h1234);
    // Fully cached page with acknowledgements 100 cycles late.
    ack_delay_min = 100;
    ack_delay_max = 100;
    push_walk(full_page, 14'h1234);
    tick(150);
    check_status();
    if (model.outstanding_accepted() != 16) fail($sformatf("%0d back-invalidates outstanding during the walk, expected 16", model.outstanding_accepted()));
    wait_quiet();
    ack_delay_min = 1;
    ack_delay_max = 8;
    // Back-pointer match and mismatch on one page, with a slow completion port.
    cpl_ready_pct = 10;
    push_walk(mixed_page, 14'h2346);
    wait_quiet();
    push_walk(mixed_page, 14'h1234);
    wait_quiet();
    cpl_ready_pct = 100;
    // Snoops and device requests of other pages during a walk.
    push_walk(other_page, 14'h1234);
    gen_hit_pct = 60;
    gen_on = 1;
    tick(300);
    gen_on = 0;
    drain();
    push_walk(mixed_page, 14'h2345);
    wait_quiet();
    push_walk(pool_page[36], 14'h0000);
    wait_quiet();
    all = full_lines;
    foreach (matching[i]) all.push_back(matching[i]);
    foreach (others[i]) all.push_back(others[i]);
    all.push_back(line_in(other_page, 5));
    readback(all);
    translation_moved();
    check_status();
    check_counters();
  endtask

  // A translation-cache entry replaced while lines of its page are cached. The translation cache
  // invalidates entry 5 before reusing it, the page is translated again into entry 9, and the
  // host's invalidation names index 9, so no line of the page is left. The same steps with a silent
  // replacement leave the line allocated under index 5, because the walk of index 9 skips a line
  // whose back-pointer differs.
  task automatic translation_moved();
    bit [35:0] page = {32'h0C1C_0000, 4'h7};
    bit [35:0] silent_page = {32'h0C1C_0001, 4'h8};
    line_t first[$];
    line_t second[$];
    line_t all[$];
    line_t old_line = line_in(silent_page, 7);
    line_t new_line = line_in(silent_page, 8);
    refill_pct = 0;
    for (int n = 0; n < 64; n += 5) first.push_back(line_in(page, n));
    allocate(first, 14'h0005);
    push_walk(page, 14'h0005);
    wait_quiet();
    for (int n = 0; n < 64; n += 3) second.push_back(line_in(page, n));
    allocate(second, 14'h0009);
    push_walk(page, 14'h0009);
    wait_quiet();
    all = first;
    foreach (second[i]) all.push_back(second[i]);
    foreach (all[i]) if (dev_held.exists(all[i])) fail($sformatf("%h left after the walks of both indexes", all[i]));
    readback(all);

    // Silent replacement
    allocate('{old_line}, 14'h0005);
    allocate('{new_line}, 14'h0009);
    push_walk(silent_page, 14'h0009);
    wait_quiet();
    if (!dev_held.exists(old_line) || dev_held.exists(new_line))
      fail("walk of index 9 did not take exactly the line allocated under it");
    measure(SNP_CUR, old_line, 7);
    push_walk(silent_page, 14'h0005);
    wait_quiet();
    readback('{old_line, new_line});
    refill_pct = 50;
  endtask

  // 7. DMA CONFLICTS
  task automatic test_dma();
    line_t a = some_line(0, 50, 1);
    line_t b = some_line(1, 51, 2);
    line_t c = some_line(2, 52, 3);
    line_t full[$];
    line_t newcomer = some_line(3, 60, 99);
    bit [35:0] page = pool_page[40];
    line_t page_lines[$];
    allocate('{a, b, c}, 14'h0555);
    // A snoop of a registered line waits for dma_done, and later snoops wait behind it.
    push_dma_req(6'd3, a);
    tick(10);
    void'(push_snoop(SNP_DATA, a));
    void'(push_snoop(SNP_CUR, b));
    void'(push_snoop(SNP_CUR, some_line(2, 9, 9)));
    tick(200);
    if (last_rsp_edge > last_dma_req_edge) fail("snoop behind a registered DMA answered early");
    check_status();
    push_dma_done(6'd3);
    wait_quiet();
    push_dma_req(6'd31, a);
    tick(10);
    void'(push_snoop(SNP_INV, a));
    tick(100);
    push_dma_done(6'd31);
    wait_quiet();
    // Victim of an allocation into a full set with every line registered.
    for (int w = 0; w < 4; w++) full.push_back(some_line(3, 60, w));
    allocate(full, 14'h0666);
    for (int w = 0; w < 4; w++) push_dma_req(6'(8 + w), full[w]);
    tick(20);
    push_dev(0, newcomer, 14'h0777, STATE_E);
    tick(30);
    void'(push_snoop(SNP_CUR, newcomer));
    for (int w = 0; w < 4; w++) begin
      tick(150);
      check_status();
      push_dma_done(6'(8 + w));
    end
    wait_quiet();
    readback_set(set_of(newcomer), full);
    // Registration of a line whose back-invalidate waits at the port.
    binv_ready_low_until = cycle + 60;
    void'(push_snoop(SNP_INV, b));
    tick(15);
    push_dma_req(6'd12, b);
    tick(80);
    if (dma_open[12] && !dma_lost[12]) push_dma_done(6'd12);
    wait_quiet();
    // dma_registration_lost_line: the victim's back-invalidate waits at the port when the
    // registration of its line is raised, and the device takes it first.
    begin
      int position;
      line_t lines[$];
      line_t lost;
      longint binv_edge;
      int lost_before = lost_registrations;
      probe_victim(2, 140, position);
      fill_set(2, 141, 32'h7000_0000 + 141, lines);
      lost = lines[position];
      binv_ready_low_until = cycle + 100000;
      push_dev(0, line_at(2, 141, 32'h7100_0000), 14'h3FF0, STATE_E);
      for (int i = 0; i < 200 && !(binv_shown && binv_hold_addr == lost); i++) tick();
      if (!(binv_shown && binv_hold_addr == lost)) fail($sformatf("victim %h was not offered as expected", lost));
      push_dma_req(6'd7, lost);
      dma_due[7] = 0;
      push_dma_req(6'd8, lines[(position + 1) % 4]);
      dma_due[8] = 0;
      tick(20);
      binv_ready_low_until = cycle + 2;
      binv_edge = cycle;
      tick(10);
      void'(push_snoop(SNP_DATA, lost));
      void'(push_snoop(SNP_CUR, some_line(1, 9, 9)));
      void'(push_snoop(SNP_CUR, lines[(position + 1) % 4]));
      tick(40);
      if (model.rsp_q.size() == 0) fail("snoop of a line registered behind another registration did not wait");
      push_dma_done(6'd8);
      wait_quiet();
      if (lost_registrations != lost_before + 1) fail("the DMA engine did not see its line lost");
      $display("lost line: dma_req accepted %0d edges after the back-invalidate was released", last_dma_req_edge - binv_edge);
      readback_set(set_of(lost), '{lost});
    end
    // A dma_done frees its id for a dma_req at the next edge.
    allocate('{some_line(0, 72, 1), some_line(1, 72, 2)}, 14'h0333);
    push_dma_req(6'd5, some_line(0, 72, 1));
    dma_due[5] = 0;
    wait_accepts_dma();
    tick(5);
    push_dma_done(6'd5);
    push_dma_req(6'd5, some_line(1, 72, 2), cycle + 3);
    dma_due[5] = 0;
    tick(6);
    void'(push_snoop(SNP_CUR, some_line(1, 72, 2)));
    tick(40);
    if (model.rsp_q.size() == 0) fail("snoop of a line registered right after the id was freed did not wait");
    check_status();
    push_dma_done(6'd5);
    wait_quiet();
    check_counters();
    // Walk hit on a registered line.
    for (int n = 0; n < 64; n += 8) page_lines.push_back(line_in(page, n));
    allocate(page_lines, 14'h0888);
    push_dma_req(6'd13, page_lines[2]);
    tick(10);
    push_walk(page, 14'h0888);
    tick(150);
    if (!walk_open) fail("walk completed while a back-invalidate waited for dma_done");
    push_dma_done(6'd13);
    wait_quiet();
    // A back-invalidate held for a DMA lets later ones pass.
    begin
      line_t lines[$];
      line_t other = some_line(2, 66, 4);
      fill_set(3, 64, 32'h7300_0000, lines);
      allocate('{other}, 14'h0123);
      for (int w = 0; w < 4; w++) begin
        push_dma_req(6'(w), lines[w]);
        dma_due[w] = 0;
      end
      tick(20);
      push_dev(0, line_at(3, 64, 32'h7400_0000), 14'h0124, STATE_E);
      tick(30);
      void'(push_snoop(SNP_INV, other));
      tick(40);
      if (model.rsp_q.size() != 0) fail("SnpInv hit held behind a back-invalidate that waits for a DMA");
      for (int w = 0; w < 4; w++) push_dma_done(6'(w));
      wait_quiet();
      readback_set(set_of(lines[0]), lines);
    end
    binv_order_after_hold();
    // dma_req and dma_done of one id close together, in both orders, with the line free or just
    // taken into the serialized pipe by a snoop.
    allocate('{some_line(3, 74, 1), some_line(2, 76, 1), some_line(2, 77, 1)}, 14'h0444);
    for (int offset = -3; offset < 3; offset++) begin
      if (offset > -3) dma_close_pair(1, offset, 0, some_line(2, 76, 1));
      if (offset > -3) dma_close_pair(1, offset, 1, some_line(2, 77, 1));
      if (offset < 0) dma_close_pair(0, offset, 0, some_line(2, 76, 1));
      if (offset < 0) dma_close_pair(0, offset, 1, some_line(2, 77, 1));
    end
    // Every table entry holding a victim of a registered line, one more victimizing allocation,
    // then the dma_done of each. The other sixteen ids register lines of the same sets that are
    // not victims, so that every id is live.
    begin
      int position;
      line_t held[$];
      line_t others[$];
      longint binvs_before;
      longint dones_from;
      probe_victim(1, 240, position);
      for (int k = 0; k < 17; k++) begin
        line_t lines[$];
        fill_set(1, 200 + k, 32'h7000_0000 + 32'(200 + k), lines);
        held.push_back(lines[position]);
        others.push_back(lines[(position + 1) % 4]);
      end
      for (int k = 0; k < 16; k++) push_dma_req(6'(14 + k), held[k]);
      for (int k = 0; k < 16; k++) begin
        int id = k < 14 ? k : k + 16;
        push_dma_req(6'(id), others[k]);
        dma_due[id] = 0;
      end
      tick(20);
      binvs_before = model.binv_accepted_count;
      for (int k = 0; k < 17; k++) push_dev(0, line_at(1, 200 + k, 32'h7100_0000), 14'h3FF0, STATE_E);
      tick(200);
      if (dev_q.size() != 0) fail("allocations behind the blocked victims were not accepted");
      if (model.binv_accepted_count != binvs_before) fail("a victim went out while every victim line had a DMA registered");
      check_status();
      // A snoop of another line still passes, since it needs no table entry.
      void'(push_snoop(SNP_CUR, some_line(0, 3, 3)));
      tick(20);
      if (model.rsp_q.size() != 0 || lat_last != 7) fail("snoop of a free line held by the full table");
      // Allocations queued behind the waiting one; a snoop of one of them waits for it.
      for (int k = 0; k < 3; k++) push_dev(0, some_line(0, 150 + k, 1), 14'h0150, STATE_E);
      for (int i = 0; i < 20 && dev_q.size() != 0; i++) tick();
      void'(push_snoop(SNP_CUR, some_line(0, 151, 1)));
      tick(20);
      if (model.rsp_q.size() == 0) fail("snoop of a queued allocation answered before the allocation was written");

      dones_from = cycle;
      for (int k = 0; k < 16; k++) push_dma_done(6'(14 + k));
      for (int i = 0; i < 60 && dma_done_q.size() != 0; i++) tick();
      if (dma_done_q.size() != 0) fail("dma_done held behind the allocation that waits for a table entry");
      $display("R14: sixteen dma_done accepted in %0d cycles", cycle - dones_from);
      for (int k = 0; k < 16; k++) push_dma_done(6'(k < 14 ? k : k + 16));
      wait_quiet();
      for (int k = 0; k < 17; k++) readback_set((200 + k) * 4 + 1, '{held[k]});
    end
    blocked_victim_at_head();
    registration_behind_binv();
    registration_behind_queued_victim();
    // DMA id errors leave the entries as they are.
    allocate('{some_line(0, 70, 1), some_line(1, 70, 2), some_line(2, 70, 3)}, 14'h0999);
    push_dma_req(6'd40, some_line(0, 70, 1));
    wait_quiet();
    measure(SNP_CUR, some_line(0, 70, 1), 7);
    push_dma_req(6'd10, some_line(1, 70, 2));
    tick(5);
    push_dma_req(6'd10, some_line(2, 70, 3));
    wait_quiet();
    measure(SNP_CUR, some_line(2, 70, 3), 7);
    push_dma_done(6'd11);
    push_dma_done(6'd50);
    wait_quiet();
    check_status();
    void'(push_snoop(SNP_CUR, some_line(1, 70, 2)));
    tick(50);
    push_dma_done(6'd10);
    wait_quiet();
    measure(SNP_CUR, some_line(1, 70, 2), 7);
    // Every id of the conflict queue registered at once.
    for (int i = 0; i < 32; i++) push_dma_req(6'(i), some_line(0, 70, 1));
    wait_quiet();
    check_status();
    for (int i = 0; i < 32; i++) push_dma_done(6'(i));
    wait_quiet();
    check_status();
    check_counters();
  endtask

  // A victim held for its DMA at the head of the issue queue, with fifteen back-invalidates decided
  // behind it while the port is stalled (eight SnpInv hits, three victims of other sets and four
  // walk hits) and one SnpInv hit more than the table holds. All of them complete, and the walk
  // and every snoop end, while the DMA stays open.
  task automatic blocked_victim_at_head();
    line_t blocked[$];
    line_t hits[$];
    line_t page_lines[$];
    line_t newcomers[$];
    line_t extra = some_line(1, 110, 21);
    bit [35:0] page = {32'h0D1D_0000, 4'h5};
    longint binvs_before;
    int waited = 0;
    fill_set(3, 96, 32'h7C00_0000, blocked);
    for (int k = 0; k < 8; k++) hits.push_back(some_line(k % 3, 97 + k, 20));
    hits.push_back(extra);
    allocate(hits, 14'h0C0C);
    for (int k = 0; k < 3; k++) begin
      line_t lines[$];
      fill_set(0, 105 + k, 32'h7C10_0000, lines);
      newcomers.push_back(line_at(0, 105 + k, 32'h7C20_0000));
    end
    for (int n = 0; n < 64; n += 16) page_lines.push_back(line_in(page, n));
    allocate(page_lines, 14'h0C0D);
    for (int w = 0; w < 4; w++) begin
      push_dma_req(6'(w), blocked[w]);
      dma_due[w] = 0;
    end
    tick(20);
    binvs_before = model.binv_accepted_count;
    push_dev(0, line_at(3, 96, 32'h7D00_0000), 14'h0C0E, STATE_E);
    tick(30);
    binv_ready_low_until = cycle + 40;
    for (int k = 0; k < 8; k++) void'(push_snoop(SNP_INV, hits[k]));
    foreach (newcomers[i]) push_dev(0, newcomers[i], 14'h0C0F, STATE_E);
    push_walk(page, 14'h0C0D);
    void'(push_snoop(SNP_INV, extra));
    while (waited < 1000 && (model.rsp_q.size() != 0 || walk_open || !queues_empty() || ack_q.size() != 0)) begin
      tick();
      waited++;
    end
    if (model.binv_accepted_count != binvs_before + 16)
      fail($sformatf("%0d back-invalidates behind a victim held for its DMA completed, expected 16",
                     model.binv_accepted_count - binvs_before));
    if (model.rsp_q.size() != 0 || walk_open) fail("snoops or the walk behind a victim held for its DMA did not end");
    check_status();
    for (int w = 0; w < 4; w++) push_dma_done(6'(w));
    wait_quiet();
    readback_set(set_of(blocked[0]), blocked);
  endtask

  // A dma_req raised for a held line while a back-invalidate of that line is being decided, by a
  // SnpInv hit, a page walk or a victim choice, at offsets across the serialized and device pipes.
  // Either the registration comes first and the back-invalidate waits for its dma_done, or the
  // device cache takes the back-invalidate first and the DMA engine ends the DMA without data once
  // its dma_req is accepted. Both orders must be seen for each source, and the line then misses.
  task automatic registration_behind_binv();
    string names[3] = '{"SnpInv", "walk", "victim"};
    int position;
    probe_victim(2, 150, position);
    ack_delay_min = 12;
    ack_delay_max = 12;
    for (int source = 0; source < 3; source++) begin
      int lost = 0;
      int offsets = 0;
      for (int offset = -1; offset < 10; offset++) begin
        line_t target;
        longint base;
        int lost_before = lost_registrations;
        bit [35:0] page = {32'h0E1E_0000 + 32'(16 * source + offset + 1), 4'h6};
        if (source == 0) begin
          target = some_line(1, 120 + offset + 1, 30);
          allocate('{target}, 14'h0E0D);
        end else if (source == 1) begin
          target = line_in(page, 2);
          allocate('{target}, 14'h0E0E);
        end else begin
          line_t lines[$];
          fill_set(2, 151 + offset + 1, 32'h7E00_0000, lines);
          target = lines[position];
        end
        base = cycle + 4;
        if (source == 0) void'(push_snoop(SNP_INV, target, base));
        if (source == 1) push_walk(page, 14'h0E0E, base);
        if (source == 2) push_dev(0, line_at(2, 151 + offset + 1, 32'h7F00_0000), 14'h0E0F, STATE_E, 0, base);
        push_dma_req(6'd20, target, base + offset);
        dma_due[20] = 0;
        tick(80);
        if (dma_open[20] && !dma_lost[20]) push_dma_done(6'd20);
        wait_quiet();
        if (lost_registrations != lost_before) lost++;
        offsets++;
        if (dev_held.exists(target)) fail($sformatf("%h still held after its back-invalidate", target));
        measure(SNP_CUR, target, 7);
      end
      $display("%s: %0d of %0d registrations found their line lost", names[source], lost, offsets);
      if (lost == 0 || lost == offsets) fail($sformatf("%s: only one order of registration and back-invalidate seen", names[source]));
    end
    ack_delay_min = 1;
    ack_delay_max = 4;
    check_status();
    check_counters();
  endtask

  // A victim's back-invalidate waits in the issue queue behind six SnpInv hits held at the port,
  // and the DMA engine registers the victim line. The back-invalidate was decided before the
  // dma_req, so no DMA rule holds it: it goes out after the six in the order decided, and the
  // registration is taken once it is acknowledged.
  task automatic registration_behind_queued_victim();
    line_t lines[$];
    line_t hits[$];
    line_t expected[$];
    line_t victim;
    int set;
    fill_set(0, 180, 32'h7F10_0000, lines);
    set = set_of(lines[0]);
    for (int k = 0; k < 6; k++) hits.push_back(some_line(1 + k % 3, 180 + k, 31));
    allocate(hits, 14'h0F0F);
    binv_log.delete();
    binv_logging = 1;
    binv_ready_low_until = cycle + 100000;
    foreach (hits[k]) void'(push_snoop(SNP_INV, hits[k]));
    tick(20);
    push_dev(0, line_at(0, 180, 32'h7F20_0000), 14'h0F10, STATE_E);
    wait_accepts(0, dev_accepts + 1);
    if (model.victims[set].size() != 1 || model.victims[set][0].candidates.size() != 1)
      finish_fail("bench fault: the model names no single victim of the full set");
    victim = model.victims[set][0].candidates[0];
    tick(20);
    push_dma_req(6'd21, victim);
    dma_due[21] = 0;
    wait_accepts_dma();
    tick(20);
    binv_ready_low_until = cycle + 2;
    tick(60);
    expected = hits;
    expected.push_back(victim);
    if (binv_log != expected)
      fail($sformatf("back-invalidates offered as %p, expected %p with the registered victim last", binv_log, expected));
    wait_quiet();
    binv_logging = 0;
    if (dma_open[21]) fail("registration of the victim line still open after its back-invalidate");
    readback_set(set, lines);
  endtask

  // Two victims held for their DMAs, then SnpInv hits b and c with the port stalled, so b waits at
  // the port and c behind it. The second victim's DMA ends first: it is older than c and goes before
  // it, and the first victim follows its own dma_done.
  task automatic binv_order_after_hold();
    line_t first[$];
    line_t second[$];
    line_t b = some_line(0, 90, 5);
    line_t c = some_line(1, 90, 5);
    fill_set(3, 68, 32'h7700_0000, first);
    fill_set(3, 69, 32'h7700_1000, second);
    allocate('{b, c}, 14'h0125);
    for (int w = 0; w < 4; w++) begin
      push_dma_req(6'(w), first[w]);
      push_dma_req(6'(4 + w), second[w]);
      dma_due[w] = 0;
      dma_due[4 + w] = 0;
    end
    tick(20);
    binv_log.delete();
    binv_logging = 1;
    binv_ready_low_until = cycle + 100000;
    push_dev(0, line_at(3, 68, 32'h7800_0000), 14'h0126, STATE_E);
    tick(30);
    push_dev(0, line_at(3, 69, 32'h7800_0000), 14'h0127, STATE_E);
    tick(30);
    void'(push_snoop(SNP_INV, b));
    tick(20);
    void'(push_snoop(SNP_INV, c));
    tick(20);
    for (int w = 0; w < 4; w++) push_dma_done(6'(4 + w));
    tick(30);
    binv_ready_low_until = cycle + 2;
    tick(40);
    for (int w = 0; w < 4; w++) push_dma_done(6'(w));
    wait_quiet();
    binv_logging = 0;
    // The order between the victim released by its dma_done and c, decided while it was held, is free.
    if (binv_log.size() != 4 || binv_log[0] != b || set_of(binv_log[3]) != set_of(first[0]) ||
        !((set_of(binv_log[1]) == set_of(second[0]) && binv_log[2] == c) ||
          (binv_log[1] == c && set_of(binv_log[2]) == set_of(second[0]))))
      fail($sformatf("back-invalidates after a DMA hold offered as %p, expected %h, then %h and a victim of set %0d in either order, then a victim of set %0d",
                     binv_log, b, c, set_of(second[0]), set_of(first[0])));
    readback_set(set_of(first[0]), first);
    readback_set(set_of(second[0]), second);
  endtask

  // The dma_done of id 6 is taken at base and its dma_req of line at base + offset, after a
  // registration of another line under id 6 when prior is set. A dma_req before the edge of its id's
  // dma_done finds the id live, and one taken at that edge or later registers line, so that a snoop
  // of line waits for the next dma_done.
  task automatic dma_close_pair(bit prior, int offset, bit busy, line_t line);
    longint base;
    if (prior) begin
      push_dma_req(6'd6, some_line(3, 74, 1));
      dma_due[6] = 0;
      wait_accepts_dma();
      tick(5);
    end
    base = cycle + 6;
    if (offset < 0) begin
      if (busy) void'(push_snoop(SNP_CUR, line, base + offset - 1));
      push_dma_req(6'd6, line, base + offset);
      push_dma_done(6'd6, base);
    end else begin
      push_dma_done(6'd6, base);
      if (busy) void'(push_snoop(SNP_CUR, line, base + offset - 1));
      push_dma_req(6'd6, line, base + offset);
    end
    dma_due[6] = 0;
    tick(12);
    if (last_dma_req_edge != base + offset || last_dma_done_edge != base)
      fail($sformatf("bench fault: dma_req taken at %0d and dma_done at %0d, planned %0d and %0d",
                     last_dma_req_edge, last_dma_done_edge, base + offset, base));
    // The snoop taken just before the dma_req may wait for the DMA, which ends without waiting on it.
    tick(40);
    check_status();
    check_counters();
    if (model.dma_live[6]) begin
      void'(push_snoop(SNP_CUR, line));
      tick(30);
      if (model.rsp_q.size() == 0) fail($sformatf("snoop of %h answered while its DMA was registered", line));
      push_dma_done(6'd6);
      wait_quiet();
    end else begin
      wait_quiet();
      measure(SNP_CUR, line, 7);
    end
  endtask

  // 8. ERRORS AND COUNTERS
  task automatic test_errors();
    line_t full[$];
    line_t a = some_line(1, 80, 1);
    line_t m = some_line(2, 81, 2);
    bit [31:0] data;
    bit slverr;
    int position;
    bit [11:0] unlisted[5] = '{12'h00C, 12'h030, 12'h040, 12'h100, 12'hFFC};
    bit [2:0] reserved[5] = '{3'b000, 3'b100, 3'b101, 3'b110, 3'b111};
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONTROL, 32'h1, "CONTROL");
    expect_read(12'h003, ID_VALUE, "ID at a byte address");
    foreach (unlisted[i]) begin
      bit [11:0] addr = unlisted[i];
      apb_read_reg(addr, data, slverr);
      if (!slverr || data != 0) fail($sformatf("read of unlisted %h gave %h error %0d", addr, data, slverr));
      apb_write_reg(addr, 32'hFFFF_FFFF, slverr);
      if (!slverr) fail($sformatf("write of unlisted %h completed OKAY", addr));
    end
    expect_write(REG_ID, 32'h0);
    expect_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_write(REG_ERR, 32'h1234);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    check_status();
    check_counters();
    // Allocation of a tracked line, also into a full set.
    allocate('{a}, 14'h0123);
    push_dev(0, a, 14'h0321, STATE_E, 1);
    wait_quiet();
    check_counters();
    push_walk(a[41:6], 14'h0321);
    wait_quiet();
    measure(SNP_CUR, a, 7);
    for (int w = 0; w < 4; w++) full.push_back(some_line(0, 82, w));
    allocate(full, 14'h0444);
    push_dev(0, full[2], 14'h0444, STATE_S, 1);
    push_dev(0, full[1], 14'h0446, STATE_I, 1);
    push_dev(0, full[3], 14'h0446, 2'b11, 1);
    push_dev(0, m, 14'h0555, STATE_I, 1);
    push_dev(0, some_line(0, 82, 7), 14'h0555, 2'b11, 1);
    push_dev(0, some_line(0, 82, 8), 14'h0555, STATE_I, 1);
    wait_quiet();
    check_counters();
    push_walk(full[1][41:6], 14'h0446);
    wait_quiet();
    // Allocations with state I or the reserved code into a set with free ways take no way.
    push_dev(0, some_line(3, 83, 1), 14'h0777, 2'b11, 1);
    push_dev(0, some_line(3, 83, 2), 14'h0778, STATE_I, 1);
    wait_quiet();
    check_counters();
    measure(SNP_INV, some_line(3, 83, 1), 7);
    measure(SNP_CUR, some_line(3, 83, 2), 7);
    push_walk(some_line(3, 83, 1) >> 6, 14'h0777);
    wait_quiet();
    begin
      line_t lines[$];
      for (int w = 0; w < 5; w++) lines.push_back(some_line(3, 83, 10 + w));
      allocate(lines, 14'h0779);
      readback_set(83 * 4 + 3, lines);
    end
    readback_set(set_of(full[0]), '{m, some_line(0, 82, 7), some_line(0, 82, 8)});
    // Acknowledgements with no outstanding back-invalidate.
    insert_ack(4'd5, cycle + 2);
    insert_ack(4'd15, cycle + 3);
    wait_quiet();
    check_counters();
    ack_hold = 1;
    void'(push_snoop(SNP_INV, a));
    tick(30);
    for (int i = 0; i < 16; i++) begin
      if (model.table_id[i] == null) begin
        insert_ack(4'(i), cycle);
        break;
      end
    end
    tick(10);
    ack_hold = 0;
    wait_quiet();
    check_counters();
    // Reserved snoop opcodes on a hit and on a miss.
    allocate('{a}, 14'h0124);
    foreach (reserved[i]) begin
      measure(reserved[i], a, 7);
      measure(reserved[i], m, 7);
    end
    check_counters();
    // DMA id errors.
    push_dma_req(6'd32, a);
    push_dma_req(6'd63, a);
    push_dma_req(6'd2, a);
    push_dma_req(6'd2, full[0]);
    wait_quiet();
    check_status();
    push_dma_done(6'd2);
    push_dma_done(6'd2);
    push_dma_done(6'd33);
    wait_quiet();
    check_counters();
    check_status();
    // Counting switched off, then cleared.
    expect_write(REG_CONTROL, 32'h0);
    model.count_enable = 0;
    expect_read(REG_CONTROL, 32'h0, "CONTROL");
    void'(push_snoop(3'b110, a));
    push_dma_done(6'd9);
    push_dev(0, a, 14'h0777, STATE_E, 1);
    insert_ack(4'd1, cycle + 2);
    wait_quiet();
    check_counters();
    expect_write(REG_CONTROL, 32'h1);
    model.count_enable = 1;
    void'(push_snoop(3'b110, a));
    wait_quiet();
    check_counters();
    expect_write(REG_CONTROL, 32'h3);
    model.clear_counters();
    expect_read(REG_CONTROL, 32'h1, "CONTROL after count_clear");
    check_counters();
    for (int k = 0; k < 8; k++) expect_read(REG_ERR + 12'(4 * k), 32'h0, "cleared counter");
    // tracked_allocation: B is the victim of A, B's eviction crosses it, and B is allocated again
    // while the old back-invalidate waits at the port. The device drops that fill when it takes the
    // back-invalidate, evicts B and allocates it a third time with a new index: nothing is counted
    // and B keeps the new index. The same sequence without the eviction is counted once and keeps
    // the second index.
    probe_victim(0, 84, position);
    for (int form = 0; form < 2; form++) begin
      line_t lines[$];
      line_t b;
      bit [13:0] third_index;
      int old_fill_min = fill_min;
      int old_fill_max = fill_max;
      int dropped_before = dropped_fills;
      fill_set(0, 85 + form, 32'h7000_0000 + 32'(85 + form), lines);
      b = lines[position];
      refill_pct = 100;
      owe_evictions = form == 0;
      binv_ready_low_until = cycle + 100000;
      push_dev(0, line_at(0, 85 + form, 32'h7200_0000), 14'h0A0A, STATE_E);
      for (int i = 0; i < 200 && !(binv_shown && binv_hold_addr == b); i++) tick();
      if (!(binv_shown && binv_hold_addr == b)) fail($sformatf("victim %h was not offered as expected", b));
      push_dev(1, b, 0, STATE_I);
      fill_min = 400;
      fill_max = 400;
      push_dev(0, b, 14'h0B0B, STATE_E);
      wait_accepts(0, dev_accepts + 2);
      fill_min = old_fill_min;
      fill_max = old_fill_max;
      tick(50);
      binv_ready_low_until = cycle + 2;
      if (form == 0) begin
        settle_set(set_of(b));
        if (dropped_fills != dropped_before + 1) fail("the device model dropped no fill of the victim line");
        if (!dev_held.exists(b)) fail("the device model did not allocate the victim line again");
        third_index = dev_held[b].index;
      end else begin
        for (int i = 0; i < 200 && binv_busy(b); i++) tick();
        third_index = 14'h0C0C;
        push_dev(0, b, third_index, STATE_E, 1);
        settle_set(set_of(b));
        check_counters();
        push_walk(b[41:6], 14'h0B0B);
        wait_quiet();
      end
      owe_evictions = 1;
      refill_pct = 50;
      push_walk(b[41:6], third_index);
      wait_quiet();
      readback_set(set_of(b), '{b});
    end
    expect_read(REG_ERR, 32'h1, "ERR_ALLOC_TRACKED after the allocation without its eviction");
    expect_write(REG_CONTROL, 32'h3);
    model.clear_counters();
    stale_binv_from_queue();
    // Evictions crossing a victim choice and a SnpInv hit count nothing.
    probe_victim(2, 100, position);
    begin
      line_t lines[$];
      line_t extra = line_at(2, 101, 32'h7100_0000);
      fill_set(2, 101, 32'h7000_0000 + 101, lines);
      push_dev(0, extra, 14'h3FF0, STATE_E);
      push_dev(1, lines[position], 0, STATE_I);
      settle_set(set_of(extra));
      readback_set(set_of(extra), lines);
      allocate('{some_line(3, 102, 1)}, 14'h0010);
      void'(push_snoop(SNP_INV, some_line(3, 102, 1)));
      tick(1);
      push_dev(1, some_line(3, 102, 1), 0, STATE_I);
      settle_set(102 * 4 + 3);
      readback_set(102 * 4 + 3, '{some_line(3, 102, 1)});
    end
    for (int k = 0; k < 8; k++) expect_read(REG_ERR + 12'(4 * k), 32'h0, "counter after crossing evictions");
  endtask

  // A victim's back-invalidate waits in the issue queue behind two SnpInv hits held at the port.
  // The device evicts the victim, allocates it again under index 5 and then takes the stale
  // back-invalidate, which drops the new copy, still filling or already filled. The device evicts
  // the line once more and allocates it under index 9. Nothing is counted, and only a walk of
  // index 9 finds the line.
  task automatic stale_binv_from_queue();
    int position;
    int old_fill_min = fill_min;
    int old_fill_max = fill_max;
    probe_victim(1, 86, position);
    refill_pct = 0;
    for (int form = 0; form < 2; form++) begin
      line_t lines[$];
      line_t ahead[$];
      line_t victim;
      longint realloc_edge;
      fill_set(1, 87 + form, 32'h7000_0000 + 32'(87 + form), lines);
      victim = lines[position];
      ahead = '{some_line(3, 88, 20 + form), some_line(0, 88, 20 + form)};
      allocate(ahead, 14'h0D0D);
      binv_ready_low_until = cycle + 100000;
      foreach (ahead[i]) void'(push_snoop(SNP_INV, ahead[i]));
      tick(20);
      push_dev(0, line_at(1, 87 + form, 32'h7200_0000), 14'h0A0A, STATE_E);
      tick(20);
      if (!(binv_shown && binv_hold_addr == ahead[0])) fail("SnpInv hit not waiting at the back-invalidate port");
      push_dev(1, victim, 0, STATE_I);
      fill_min = form == 0 ? 400 : 4;
      fill_max = fill_min;
      push_dev(0, victim, 14'h0005, STATE_E);
      wait_accepts(0, dev_accepts + 2);
      realloc_edge = last_dev_accept_edge;
      fill_min = old_fill_min;
      fill_max = old_fill_max;
      tick(30);
      binv_ready_low_until = cycle + 2;
      settle_set(set_of(victim));
      if (!model.last_binv_accept.exists(victim) || model.last_binv_accept[victim] <= realloc_edge)
        fail($sformatf("stale back-invalidate of %h taken before its new allocation", victim));
      if (dev_held.exists(victim) || owes_eviction(victim))
        fail($sformatf("device cache model kept or did not evict %h after its stale back-invalidate", victim));
      push_dev(0, victim, 14'h0009, STATE_E);
      wait_quiet();
      check_counters();
      push_walk(victim[41:6], 14'h0005);
      wait_quiet();
      if (!dev_held.exists(victim)) fail($sformatf("walk of index 5 took %h, allocated under index 9", victim));
      push_walk(victim[41:6], 14'h0009);
      wait_quiet();
      if (dev_held.exists(victim)) fail($sformatf("walk of index 9 left %h", victim));
      readback_set(set_of(victim), '{victim});
    end
    refill_pct = 50;
    for (int k = 0; k < 8; k++) expect_read(REG_ERR + 12'(4 * k), 32'h0, "counter after a stale back-invalidate");
  endtask

  // 9. SAME-SET LOOKUPS
  task automatic test_same_set();
    line_t lines[$];
    int position;
    // Two and three allocations of one set far apart, checked by walks of each back-pointer.
    begin
      bit [35:0] page_a = {28'h0F0_0000, 4'h3, 4'h0};
      bit [35:0] page_b = {28'h0F1_0000, 4'h3, 4'h0};
      bit [35:0] page_c = {28'h0F2_0000, 4'h3, 4'h0};
      allocate('{line_in(page_a, 9)}, 14'h1A1A);
      allocate('{line_in(page_b, 9)}, 14'h1B1B);
      push_walk(page_b, 14'h1B1B);
      wait_quiet();
      allocate('{line_in(page_c, 9)}, 14'h1C1C);
      push_walk(page_a, 14'h1A1A);
      wait_quiet();
      push_walk(page_c, 14'h1C1C);
      wait_quiet();
      readback('{line_in(page_a, 9), line_in(page_b, 9), line_in(page_c, 9)});
    end
    // Eviction then allocation in a full set, one cycle apart.
    for (int gap = 0; gap < 3; gap++) begin
      int set = 110 + gap;
      line_t extra = some_line(1, set, 9);
      longint binvs_before = model.binv_accepted_count;
      fill_set(1, set, 32'h6000_0000 + 32'(set), lines);
      push_dev(1, lines[1], 0, STATE_I);
      push_dev(0, extra, 14'h0abc, STATE_E, 0, cycle + 2 + gap);
      wait_quiet();
      if (model.binv_accepted_count != binvs_before) fail("eviction then allocation in a full set gave a back-invalidate");
      readback_set(set * 4 + 1, lines);
    end
    // Two allocations into a set with one free way.
    for (int gap = 0; gap < 3; gap++) begin
      int set = 120 + gap;
      longint binvs_before;
      lines = '{some_line(2, set, 1), some_line(2, set, 2), some_line(2, set, 3)};
      allocate(lines, 14'h0123);
      binvs_before = model.binv_accepted_count;
      push_dev(0, some_line(2, set, 4), 14'h0201, STATE_E);
      push_dev(0, some_line(2, set, 5), 14'h0202, STATE_E, 0, cycle + 2 + gap);
      wait_quiet();
      if (model.binv_accepted_count != binvs_before + 1) fail("two allocations into one free way did not give exactly one back-invalidate");
      readback_set(set * 4 + 2, '{some_line(2, set, 1), some_line(2, set, 2), some_line(2, set, 3), some_line(2, set, 4)});
    end
    // SnpData on the victim one cycle after the allocation that replaced it.
    probe_victim(3, 130, position);
    for (int gap = 0; gap < 4; gap++) begin
      int set = 131 + gap;
      line_t extra = line_at(3, set, 32'h7100_0000);
      fill_set(3, set, 32'h7000_0000 + 32'(set), lines);
      push_dev(0, extra, 14'h3FF0, STATE_E);
      void'(push_snoop(gap == 3 ? SNP_CUR : SNP_DATA, lines[position], cycle + 1 + gap));
      settle_set(set * 4 + 3);
      readback_set(set * 4 + 3, lines);
    end
    // Two and three allocations of one set within the back-pointer window, checked by walks.
    for (int gap = 0; gap < 3; gap++) begin
      bit [35:0] page_a = {28'h0A0_0000 + 28'(gap), 4'h5, 4'h0};
      bit [35:0] page_b = {28'h0B0_0000 + 28'(gap), 4'h5, 4'h0};
      bit [35:0] page_c = {28'h0C0_0000 + 28'(gap), 4'h5, 4'h0};
      line_t la = line_in(page_a, 13);
      line_t lb = line_in(page_b, 13);
      line_t lc = line_in(page_c, 13);
      push_dev(0, la, 14'h1111, STATE_E);
      push_dev(0, lb, 14'h2222, STATE_E, 0, cycle + 1 + gap);
      push_dev(0, lc, 14'h3333, STATE_S, 0, cycle + 2 + 2 * gap);
      wait_quiet();
      push_walk(page_a[35:0], 14'h2222);
      wait_quiet();
      push_walk(page_b, 14'h1111);
      wait_quiet();
      push_walk(page_b, 14'h2222);
      wait_quiet();
      push_walk(page_c, 14'h3333);
      wait_quiet();
      push_walk(page_a, 14'h1111);
      wait_quiet();
      readback('{la, lb, lc});
    end
    // Allocation into an empty set, then SnpData of it and an allocation of another line of the
    // set one cycle apart, checked by walks of both back-pointers.
    for (int gap = 0; gap < 3; gap++) begin
      bit [35:0] page_a = {28'h0D0_0000 + 28'(gap), 4'h9, 4'h0};
      bit [35:0] page_b = {28'h0E0_0000 + 28'(gap), 4'h9, 4'h0};
      line_t la = line_in(page_a, 22);
      line_t lb = line_in(page_b, 22);
      allocate('{la}, 14'h1515);
      void'(push_snoop(SNP_DATA, la, cycle + 2));
      push_dev(0, lb, 14'h1616, STATE_E, 0, cycle + 2 + gap);
      settle_set(set_of(la));
      push_walk(page_b, 14'h1616);
      wait_quiet();
      push_walk(page_a, 14'h1515);
      wait_quiet();
      readback('{la, lb});
    end
    plru_group(0, 80);
    plru_group(3, 192);
    // Allocation right after an eviction of the same line, and eviction right after allocation.
    allocate('{some_line(0, 140, 1)}, 14'h0101);
    push_dev(1, some_line(0, 140, 1), 0, STATE_I);
    push_dev(0, some_line(0, 140, 1), 14'h0102, STATE_E);
    push_dev(0, some_line(0, 140, 2), 14'h0103, STATE_E);
    push_dev(1, some_line(0, 140, 2), 0, STATE_I);
    wait_quiet();
    readback('{some_line(0, 140, 1), some_line(0, 140, 2)});
    check_counters();
  endtask

  // Allocations interleaved over four sets of one group of sixteen, which share their pseudo-LRU
  // flops' clock gate, filling them unevenly and then replacing in each. The model names every
  // victim exactly.
  task automatic plru_group(int bank, int first_set);
    int sets[4] = '{first_set, first_set + 5, first_set + 10, first_set + 15};
    int fills[4] = '{4, 3, 4, 2};
    int salt = 0;
    line_t lines[$];
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 4; k++) begin
        if (w < fills[k]) begin
          line_t line = line_at(bank, sets[k], 32'h7900_0000 + 32'(salt++));
          lines.push_back(line);
          push_dev(0, line, 14'(salt), STATE_E);
          tick(6);
        end
      end
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        line_t line = line_at(bank, sets[(k + round) % 4], 32'h7900_0000 + 32'(salt++));
        lines.push_back(line);
        push_dev(0, line, 14'(salt), STATE_E);
        tick(6);
      end
      wait_quiet();
    end
    readback(lines);
  endtask

  // 10. BACK-INVALIDATE ORDERING
  task automatic test_binv_order();
    line_t lines[$];
    int position;
    // SnpInv hits waiting while dc_binv_ready is low for 50 cycles.
    for (int i = 0; i < 6; i++) lines.push_back(some_line(i % 4, 150 + i, i));
    allocate(lines, 14'h0321);
    binv_ready_low_until = cycle + 52;
    foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
    void'(push_snoop(SNP_CUR, some_line(0, 160, 1)));
    tick(50);
    if (last_rsp_edge > last_snoop_accept_edge - 10 && snoop_accepts > 6) fail("responses left while dc_binv_ready was low");
    wait_quiet();
    readback(lines);
    // SnpInv on a victim whose back-invalidate is not yet in the table.
    probe_victim(1, 170, position);
    for (int gap = 0; gap < 4; gap++) begin
      int set = 171 + gap;
      line_t extra = line_at(1, set, 32'h7100_0000);
      fill_set(1, set, 32'h7000_0000 + 32'(set), lines);
      push_dev(0, extra, 14'h3FF0, STATE_E, 0, cycle + 2);
      void'(push_snoop(SNP_INV, lines[position], cycle + 2 + gap));
      settle_set(set * 4 + 1);
      readback_set(set * 4 + 1, lines);
    end
    // The same race with the back-invalidate port stalled.
    begin
      int set = 176;
      line_t extra = line_at(1, set, 32'h7100_0000);
      fill_set(1, set, 32'h7000_0000 + 32'(set), lines);
      binv_ready_low_until = cycle + 40;
      push_dev(0, extra, 14'h3FF0, STATE_E);
      void'(push_snoop(SNP_INV, lines[position], cycle + 2));
      void'(push_snoop(SNP_DATA, lines[(position + 1) % 4], cycle + 2));
      settle_set(set * 4 + 1);
      readback_set(set * 4 + 1, lines);
    end
    // An allocation held in the device queue by steady snoops to its bank.
    for (int round = 0; round < 3; round++) begin
      line_t target = some_line(2, 180 + round, 5);
      for (int i = 0; i < 40; i++) void'(push_snoop(SNP_CUR, some_line(2, i, 100 + i)));
      tick(5);
      push_dev(0, target, 14'h0456, STATE_E);
      tick(1 + round);
      void'(push_snoop(round == 1 ? SNP_DATA : SNP_INV, target));
      for (int i = 0; i < 20; i++) void'(push_snoop(SNP_CUR, some_line(2, 60 + i, 200 + i)));
      wait_quiet();
    end
    fill_overtaken();
    check_counters();
  endtask

  // Back-invalidates that overtake the fill of their line, from a victim choice, a SnpInv hit and
  // a page walk. The device cache cancels each fill and never installs its data. Once that data
  // would have arrived, each of these lines misses and the lines left alone still hit.
  task automatic fill_overtaken();
    line_t lines[$];
    line_t page_lines[$];
    line_t cancelled[$];
    line_t kept[$];
    line_t newcomer = line_at(3, 190, 32'h7B00_0000);
    line_t snooped = some_line(0, 191, 12);
    bit [35:0] page = {32'h0F1F_0000, 4'hC};
    int old_fill_min = fill_min;
    int old_fill_max = fill_max;
    int dropped_before = dropped_fills;
    fill_min = 300;
    fill_max = 300;
    refill_pct = 0;

    // Victim still filling
    fill_set(3, 190, 32'h7A00_0000, lines);
    push_dev(0, newcomer, 14'h0F0F, STATE_E);
    wait_quiet();
    foreach (lines[i]) begin
      if (dev_held.exists(lines[i])) kept.push_back(lines[i]);
      else cancelled.push_back(lines[i]);
    end
    kept.push_back(newcomer);
    if (cancelled.size() != 1) fail($sformatf("allocation into a full set dropped %0d lines, expected 1", cancelled.size()));

    // SnpInv hit while filling
    allocate('{snooped}, 14'h0F10);
    void'(push_snoop(SNP_INV, snooped));
    wait_quiet();
    cancelled.push_back(snooped);

    // Page walk while filling
    for (int n = 4; n < 24; n += 5) page_lines.push_back(line_in(page, n));
    allocate(page_lines, 14'h0F11);
    push_walk(page, 14'h0F11);
    wait_quiet();
    foreach (page_lines[i]) cancelled.push_back(page_lines[i]);

    if (dropped_fills != dropped_before + cancelled.size())
      fail($sformatf("%0d fills cancelled, expected %0d", dropped_fills - dropped_before, cancelled.size()));
    fill_min = old_fill_min;
    fill_max = old_fill_max;
    refill_pct = 50;
    tick(300);
    foreach (cancelled[i]) begin
      if (dev_held.exists(cancelled[i])) fail($sformatf("device cache model installed the cancelled fill of %h", cancelled[i]));
      measure(SNP_INV, cancelled[i], 7);
    end
    readback(kept);
  endtask

  // 11. CREDITS
  task automatic test_credits();
    line_t lines[$];
    for (int count = 5; count <= 6; count++) begin
      lines.delete();
      for (int i = 0; i < count; i++) lines.push_back(some_line(0, 190 + i, count));
      allocate(lines, 14'h0606);
      foreach (lines[i]) void'(push_snoop(SNP_DATA, lines[i]));
      wait_quiet();
      readback(lines);
      foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
      wait_quiet();
      readback(lines);
    end
    // SnpData and SnpInv hits to one bank in turn, one a cycle, with misses between them.
    lines.delete();
    for (int i = 0; i < 12; i++) lines.push_back(some_line(0, 160 + i, 5));
    allocate(lines, 14'h0505);
    foreach (lines[i]) begin
      void'(push_snoop(i % 2 == 0 ? SNP_DATA : SNP_INV, lines[i]));
      if (i % 3 == 2) void'(push_snoop(SNP_CUR, some_line(0, 180 + i, 6)));
    end
    wait_quiet();
    readback(lines);
    // SnpInv hits to one bank while the table fills and acknowledgements are late.
    lines.delete();
    for (int i = 0; i < 20; i++) lines.push_back(some_line(1, 200 + i, 7));
    allocate(lines, 14'h0707);
    ack_delay_min = 60;
    ack_delay_max = 80;
    foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
    wait_quiet();
    ack_delay_min = 1;
    ack_delay_max = 4;
    readback(lines);
    // Victimizing allocations with acknowledgements 100 cycles late.
    ack_delay_min = 100;
    ack_delay_max = 100;
    for (int set = 0; set < 20; set++) begin
      lines.delete();
      for (int w = 0; w < 4; w++) lines.push_back(some_line(3, 100 + set, w));
      foreach (lines[i]) push_dev(0, lines[i], 14'h0909, STATE_E);
    end
    wait_quiet();
    for (int set = 0; set < 20; set++) push_dev(0, some_line(3, 100 + set, 9), 14'h0A0A, STATE_E);
    wait_quiet();
    ack_delay_min = 1;
    ack_delay_max = 4;
    for (int set = 0; set < 20; set++) readback_set(100 * 4 + 3 + set * 4);
    // Five allocations to one bank back to back, read back by snoops and a walk.
    lines.delete();
    for (int i = 0; i < 5; i++) lines.push_back({pool_page[50 + i][35:4], 4'(2), 6'(4 * i + 3)});
    foreach (lines[i]) push_dev(0, lines[i], 14'(16'h0A00 + i), STATE_E);
    wait_quiet();
    readback(lines);
    foreach (lines[i]) begin
      push_walk(lines[i][41:6], 14'(16'h0A00 + i));
      wait_quiet();
    end
    readback(lines);
    // SnpInv hits to one bank back to back while snoop misses and allocations keep that bank busy,
    // so its write buffer gets no cycle to drain. The misses ahead let allocations fill the buffer.
    for (int round = 0; round < 3; round++) begin
      line_t allocated[$];
      lines.delete();
      for (int i = 0; i < 8; i++) lines.push_back(some_line(0, 40 + 8 * round + i, 42));
      allocate(lines, 14'h0D0D);
      for (int i = 0; i < 16; i++) begin
        allocated.push_back(some_line(0, 70 + 16 * round + i, 43));
        push_dev(0, allocated[i], 14'h0D0E, STATE_E);
      end
      for (int i = 0; i < 12 * round; i++) void'(push_snoop(SNP_CUR, some_line(0, 150 + i, 45 + round)));
      foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
      for (int i = 0; i < 8; i++) void'(push_snoop(SNP_CUR, some_line(0, 120 + 8 * round + i, 44)));
      wait_quiet();
      foreach (allocated[i]) lines.push_back(allocated[i]);
      readback(lines);
    end
    table_contest();
    // Responses held for 50 cycles while snoops keep coming.
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(some_line(i % 4, 230 + i, 8));
    allocate(lines, 14'h0808);
    rsp_ready_low_until = cycle + 50;
    for (int i = 0; i < 48; i++) void'(push_snoop(i % 3 == 0 ? SNP_DATA : SNP_CUR, lines[i % 8]));
    foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
    tick(50);
    if (h2d_req_ready === 1'b1) fail("snoop queue still open after 50 cycles without responses");
    wait_quiet();
    readback(lines);
    check_counters();
  endtask

  // Every table id outstanding with acknowledgements held, SnpInv hits and victimizing
  // allocations waiting for an entry, then the acknowledgements released one at a time, so that
  // both pipes contest each freed entry.
  task automatic release_acks(int count);
    repeat (count) begin
      ack_hold = 0;
      tick();
      ack_hold = 1;
    end
  endtask

  task automatic table_contest();
    line_t held[$];
    line_t targets[$];
    line_t newcomers[$];
    line_t lines[$];
    line_t all[$];
    for (int i = 0; i < 16; i++) held.push_back(some_line(1, 20 + i, 40));
    for (int k = 0; k < 4; k++) targets.push_back(some_line(0, 20 + k, 41));
    allocate(held, 14'h0B0B);
    allocate(targets, 14'h0B0C);
    for (int k = 0; k < 4; k++) begin
      fill_set(2, 20 + k, 32'h7500_0000 + 32'(k), lines);
      foreach (lines[i]) all.push_back(lines[i]);
      newcomers.push_back(line_at(2, 20 + k, 32'h7600_0000));
    end
    ack_hold = 1;
    foreach (held[i]) void'(push_snoop(SNP_INV, held[i]));
    for (int i = 0; i < 400 && (model.outstanding_accepted() < 16 || model.rsp_q.size() != 0); i++) tick();
    if (model.outstanding_accepted() != 16) fail($sformatf("%0d back-invalidates outstanding, expected 16", model.outstanding_accepted()));
    for (int k = 0; k < 4; k++) begin
      void'(push_snoop(SNP_INV, targets[k]));
      push_dev(0, newcomers[k], 14'h0C0C, STATE_E);
    end
    tick(40);
    if (model.rsp_q.size() != 4) fail("a SnpInv hit was answered while every table id was outstanding");
    for (int k = 0; k < 10; k++) begin
      release_acks(1);
      tick(30);
    end
    ack_hold = 0;
    wait_quiet();
    foreach (held[i]) all.push_back(held[i]);
    foreach (targets[i]) all.push_back(targets[i]);
    foreach (newcomers[i]) all.push_back(newcomers[i]);
    readback(all);
  endtask

  // 12. RANDOM
  task automatic test_random();
    int length;
    if (!$value$plusargs("cycles=%d", length)) length = 12000;
    gen_hit_pct = 70;
    gen_inv_pct = 25;
    gen_data_pct = 30;
    gen_reserved_pct = 2;
    gen_dma_pct = 3;
    gen_dma_max = 6;
    gen_walk_pct = 1;
    gen_err_pct = 1;
    gen_snoop_pct = 70;
    gen_dev_pct = 70;
    gen_evict_crossing_pct = 30;
    dev_target = 700;
    fill_min = 8;
    fill_max = 200;
    rsp_ready_pct = 85;
    binv_ready_pct = 75;
    cpl_ready_pct = 60;
    ack_delay_min = 1;
    ack_delay_max = 24;
    gen_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      tick(length / 4);
      check_status();
      check_counters();
      if (phase == 1) begin
        rsp_ready_low_until = cycle + 40;
        binv_ready_low_until = cycle + 30;
      end
    end
    drain();
    rsp_ready_pct = 100;
    binv_ready_pct = 100;
    full_readback(64);
    check_counters();
    check_status();
  endtask

  // The bench allows twelve runs, so the credits run also carries the table turn, the dma run the
  // DMA chains and the dma_done of a waiting registration, and the single_bank run the one-bank
  // streams, each from a fresh core reset.
  task automatic restart_core();
    longint first = cycle;
    core_reset(20.0);
    wait_open();
    #40;
    tick(4);
    start_at(first);
  endtask

  // 13. TABLE TURN
  // SnpInv hits in banks 1 to 3 contest every table entry that frees, with every acknowledgement a
  // fixed delay after its back-invalidate, while allocations into full sets of bank 0 wait one at a
  // time for an entry. The watch holds each to the bound of two acknowledgements. SnpInv hits answer
  // at most one every two cycles, so the table stays full only from about 30 edges of delay on.
  localparam int TURN_SETS = 48;
  localparam int TURN_ROUNDS = 16;
  bit turn_stream;
  line_t turn_stream_lines[$];
  int turn_stream_next;

  function automatic void turn_feed();
    if (!turn_stream) return;
    while (host_q.size() < 4 && turn_stream_next < turn_stream_lines.size()) begin
      line_t line = turn_stream_lines[turn_stream_next++];
      if (dev_held.exists(line) && !dev_pending.exists(line) && !binv_busy(line)) void'(push_snoop(SNP_INV, line));
    end
    if (host_q.size() == 0) begin
      fail("bench fault: the SnpInv stream ran out of held lines");
      turn_stream = 0;
    end
  endfunction

  task automatic turn_allocate(int n);
    int waited = 0;
    push_dev(0, line_at(turn_bank, n % TURN_SETS, 32'h6C00_0000 + 32'(n)), 14'(n), STATE_E);
    tick();
    while (dev_q.size() != 0 || turn_waiting) begin
      tick();
      if (++waited > 20000) finish_fail("allocation into a full set never offered its victim");
    end
  endtask

  task automatic test_table_turn();
    int delays[3] = '{20, 40, 100};
    int allocation = 0;
    int worst_delay = 0;
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 256; s++) begin
        for (int b = 1; b < 4; b++) begin
          line_t line = line_at(b, s, 32'h6A00_0000 + 32'(w));
          turn_stream_lines.push_back(line);
          push_dev(0, line, 14'(s), STATE_E);
        end
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < TURN_SETS; s++) push_dev(0, line_at(0, s, 32'h6B00_0000 + 32'(w)), 14'(s), STATE_E);
    end
    wait_quiet();
    refill_pct = 0;
    evictions_held = 1;
    turn_bank = 0;
    turn_watch = 1;
    turn_edge_bound = 1;

    // Alone
    turn_allocate(allocation++);
    turn_alone = turn_last_delay;
    turn_allocate(allocation++);
    if (turn_last_delay != turn_alone)
      fail($sformatf("victims of two allocations alone offered after %0d and %0d edges", turn_alone, turn_last_delay));
    if (turn_alone < ISSUE_MIN + 1 + OFFER_MIN) finish_fail($sformatf("victim offered %0d edges after an allocation alone", turn_alone));
    if (turn_alone != ISSUE_MIN + DEVICE_GRANT_TO_OFFER)
      fail($sformatf("bench fault: the entry count takes %0d edges from acceptance to the victim's offer, the block %0d",
                     ISSUE_MIN + DEVICE_GRANT_TO_OFFER, turn_alone));
    $display("table_turn: victim offered %0d edges after an allocation alone", turn_alone);

    // Against the SnpInv stream
    foreach (delays[d]) begin
      ack_delay_min = delays[d];
      ack_delay_max = delays[d];
      turn_allocations = 0;
      turn_waits = 0;
      turn_worst_delay = 0;
      turn_worst_excess = UNJUDGED;
      turn_worst_missed = 0;
      turn_stream = 1;
      for (int i = 0; i < 400 && model.outstanding_accepted() < 16; i++) tick();
      for (int k = 0; k < TURN_ROUNDS; k++) begin
        tick(rand_below(delays[d] / 2 + 1));
        turn_allocate(allocation++);
      end
      turn_stream = 0;
      if (turn_worst_excess == UNJUDGED) fail("bench fault: no allocation met two acknowledgements before its victim's offer");
      $display("table_turn: acknowledgements %0d edges late, %0d of %0d allocations waited, the longest %0d edges to its victim's offer, nearest %0d edges inside the bound",
               delays[d], turn_waits, turn_allocations, turn_worst_delay, -turn_worst_excess);
      $display("table_turn: acknowledgements %0d edges late, at most %0d entry taken by the serialized pipe before an allocation",
               delays[d], turn_worst_missed);
      if (turn_worst_delay > worst_delay) worst_delay = turn_worst_delay;
      for (int i = 0; i < 5000 && (model.outstanding_any() != 0 || host_q.size() != 0 || model.rsp_q.size() != 0); i++) tick();
    end
    turn_watch = 0;
    turn_edge_bound = 0;
    $display("table_turn: worst wait %0d cycles beyond the %0d edges alone", worst_delay - turn_alone, turn_alone);
    ack_delay_min = 1;
    ack_delay_max = 4;
    evictions_held = 0;
    refill_pct = 50;
    wait_quiet();
    full_readback(32);
    check_counters();
    check_status();
  endtask

  // ACKNOWLEDGEMENTS AT CHOSEN EDGES
  localparam int ACK_HELD = 1000000000;  // a delay that no run reaches

  function automatic bit ack_is_held(int position);
    return ack_q[position].due >= cycle + ACK_HELD / 2;
  endfunction

  // Moves the oldest held acknowledgement to the given due.
  function automatic void ack_at(longint due);
    foreach (ack_q[i]) begin
      if (ack_is_held(i)) begin
        bit [3:0] id = ack_q[i].id;
        ack_q.delete(i);
        insert_ack(id, due);
        return;
      end
    end
    fail("bench fault: no acknowledgement held");
  endfunction

  function automatic void acks_release();
    ack_item_t held[$];
    for (int i = ack_q.size() - 1; i >= 0; i--) begin
      if (ack_is_held(i)) begin
        held.push_front(ack_q[i]);
        ack_q.delete(i);
      end
    end
    foreach (held[i]) insert_ack(held[i].id, cycle + 2 + i);
    ack_delay_min = 1;
    ack_delay_max = 4;
  endfunction

  // Sixteen SnpInv hits of the given lines, acknowledgements held, so the table is full.
  task automatic table_fill(line_t lines[$]);
    int waited = 0;
    ack_delay_min = ACK_HELD;
    ack_delay_max = ACK_HELD;
    foreach (lines[i]) void'(push_snoop(SNP_INV, lines[i]));
    while (model.outstanding_accepted() < 16 || model.rsp_q.size() != 0 || host_q.size() != 0) begin
      tick();
      if (++waited > 400) finish_fail($sformatf("%0d back-invalidates outstanding, expected 16", model.outstanding_accepted()));
    end
    tick(8);
  endtask

  // 14. TABLE TURN AGAINST SNOOPS OF THE ALLOCATION'S SET
  // Allocation A into the full set S of bank 0 waits for a table entry, while SnpInv hits in banks
  // 1 to 3 hold all sixteen. For each acknowledgement the host sends a SnpCur of another line of S,
  // accepted the due before it so that it is at S1 when the entry shows, and a SnpInv hit in bank 1
  // at the due of the acknowledgement. The SnpCur holds A back by the same-set rule, and the SnpInv
  // reaches S1 with the entry free. Acknowledgements are far apart, so each entry lost is one whole
  // gap and no split of edges can hide it.
  localparam int TURN_GAP = 24;          // edges between acknowledgements
  localparam int TURN_CASE_ROUNDS = 3;

  task automatic turn_set_snoop();
    line_t stream[$];
    line_t set_lines[$];
    line_t others[$];
    line_t allocation = line_at(0, 90, 32'h6E10_0000);
    longint first;
    int waited = 0;
    for (int i = 0; i < 16 + TURN_CASE_ROUNDS; i++) stream.push_back(line_at(1 + i % 3, 80 + i, 32'h6D00_0000 + 32'(i)));
    allocate(stream, 14'h0D1D);
    fill_set(0, 90, 32'h6E00_0000, set_lines);
    evictions_held = 1;
    turn_bank = 0;
    turn_watch = 1;
    turn_edge_bound = 0;
    table_fill(stream[0:15]);

    exact_edges = 1;
    push_dev(0, allocation, 14'h0E0E, STATE_E, 0, cycle + 4);
    first = cycle + 4 + TURN_GAP;
    for (int k = 0; k < TURN_CASE_ROUNDS; k++) begin
      longint due = first + k * TURN_GAP;
      others.push_back(line_at(0, 90, 32'h6F00_0000 + 32'(k)));
      void'(push_snoop(SNP_CUR, others[k], due - 1));
      void'(push_snoop(SNP_INV, stream[16 + k], due));
      ack_at(due);
    end
    ack_at(first + TURN_CASE_ROUNDS * TURN_GAP);
    tick(8);
    while (turn_waiting || dev_q.size() != 0) begin
      tick();
      if (++waited > 2000) finish_fail("allocation against snoops of its set never offered its victim");
    end
    $display("turn_set_snoop: allocation of %h offered its victim %0d edges after its acceptance, %0d of the %0d entries that freed meanwhile taken by the serialized pipe first",
             turn_line, turn_last_delay, turn_missed, turn_frees);
    // The first SnpInv takes the first entry in both releases, as soon as it shows.
    if (!model.binv_of_line.exists(stream[16]))
      fail("bench fault: the first SnpInv of the rounds gave no back-invalidate");
    else if (model.binv_of_line[stream[16]].presented != first + FREE_TO_GRANT + SERIAL_GRANT_TO_OFFER)
      fail($sformatf("bench fault: the first SnpInv of the rounds offered at edge %0d, the count takes %0d",
                     model.binv_of_line[stream[16]].presented, first + FREE_TO_GRANT + SERIAL_GRANT_TO_OFFER));
    if (turn_frees < TURN_ACKS) fail($sformatf("bench fault: the allocation met %0d entries that freed", turn_frees));
    exact_edges = 0;
    turn_watch = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    foreach (set_lines[i]) stream.push_back(set_lines[i]);
    foreach (others[i]) stream.push_back(others[i]);
    stream.push_back(allocation);
    readback(stream);
    check_counters();
    check_status();
  endtask

  // 15. SERIALIZED LOOKUP AGAINST EVICTIONS OF ITS SET
  // SnpInv X of bank 1, set T, waits at S1 for a table entry. For each acknowledgement the device
  // sends an eviction of another line of T, accepted at the due of the acknowledgement so that it
  // is at the issue stage when the entry shows, and an allocation into a full set of bank 2 behind
  // it. The eviction holds X back by the same-set rule and the allocation takes the entry. The
  // specification bounds the wait of allocations only and lists this case as open, so the entries
  // that X missed are printed and not judged. X must still be answered, as the model expects.
  task automatic turn_serial_evictions();
    line_t stream[$];
    line_t set_lines[$];
    line_t lines[$];
    line_t newcomers[$];
    line_t snoop;
    longint accept;
    longint first;
    int waited = 0;
    for (int i = 0; i < 16; i++) stream.push_back(line_at(1 + i % 3, 120 + i, 32'h7900_0000 + 32'(i)));
    allocate(stream, 14'h0F1F);
    fill_set(1, 100, 32'h7A00_0000, set_lines);
    snoop = set_lines[0];
    for (int k = 0; k < TURN_CASE_ROUNDS; k++) begin
      fill_set(2, 110 + k, 32'h7B00_0000 + 32'(16 * k), lines);
      foreach (lines[i]) stream.push_back(lines[i]);
      newcomers.push_back(line_at(2, 110 + k, 32'h7C00_0000 + 32'(k)));
    end
    evictions_held = 1;
    turn_bank = 0;
    turn_watch = 1;
    turn_edge_bound = 0;
    table_fill(stream[0:15]);

    exact_edges = 1;
    accept = cycle + 4;
    table_count_clear();
    serial_waiting = 1;
    serial_line = snoop;
    serial_accept_edge = accept;
    serial_missed = -1;
    void'(push_snoop(SNP_INV, snoop, accept));
    first = accept + TURN_GAP;
    for (int k = 0; k < TURN_CASE_ROUNDS; k++) begin
      longint due = first + k * TURN_GAP;
      push_dev(1, set_lines[1 + k], 14'h0, STATE_E, 0, due);
      push_dev(0, newcomers[k], 14'(16'h0F20 + k), STATE_E, 0, due + 1);
      ack_at(due);
    end
    ack_at(first + TURN_CASE_ROUNDS * TURN_GAP);
    while (serial_waiting) begin
      tick();
      if (++waited > 2000) finish_fail($sformatf("SnpInv of %h never took a table entry", snoop));
    end
    $display("turn_serial: SnpInv of %h missed %0d of the %0d entries that freed while it waited, not judged, because the specification bounds allocations only",
             snoop, serial_missed, serial_frees);
    if (serial_frees != TURN_CASE_ROUNDS + 1) fail($sformatf("bench fault: the SnpInv met %0d entries that freed", serial_frees));
    exact_edges = 0;
    turn_watch = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    foreach (set_lines[i]) stream.push_back(set_lines[i]);
    foreach (newcomers[i]) stream.push_back(newcomers[i]);
    readback(stream);
    check_counters();
    check_status();
  endtask

  // 16. TABLE TURN WITH ENTRIES THAT FREE TOGETHER
  // As case 14, with acknowledgements on consecutive edges and one SnpCur of the set ahead of
  // them. The SnpInv hits behind it reach S1 one a cycle while the same-set rule holds the
  // allocation back, the first ones with more than one entry free.
  task automatic turn_close_frees(int frees);
    line_t stream[$];
    line_t set_lines[$];
    line_t other = line_at(0, 92, 32'h6F10_0000);
    line_t allocation = line_at(0, 92, 32'h6E30_0000);
    longint first;
    int waited = 0;
    for (int i = 0; i < 16 + frees; i++) stream.push_back(line_at(1 + i % 3, 140 + i, 32'h6D40_0000 + 32'(i)));
    allocate(stream, 14'h0D2D);
    fill_set(0, 92, 32'h6E20_0000, set_lines);
    evictions_held = 1;
    turn_bank = 0;
    turn_watch = 1;
    turn_edge_bound = 0;
    table_fill(stream[0:15]);

    exact_edges = 1;
    push_dev(0, allocation, 14'h0E1E, STATE_E, 0, cycle + 4);
    first = cycle + 4 + TURN_GAP;
    void'(push_snoop(SNP_CUR, other, first - 1));
    for (int k = 0; k < frees; k++) begin
      void'(push_snoop(SNP_INV, stream[16 + k], first + k));
      ack_at(first + k);
    end
    ack_at(first + TURN_GAP);
    tick(8);
    while (turn_waiting || dev_q.size() != 0) begin
      tick();
      if (++waited > 2000) finish_fail("allocation against entries freed together never offered its victim");
    end
    $display("turn_close_frees: %0d entries freed on consecutive edges, allocation of %h offered its victim %0d edges after its acceptance, %0d of the %0d entries that freed meanwhile taken by the serialized pipe first",
             frees, turn_line, turn_last_delay, turn_missed, turn_frees);
    exact_edges = 0;
    turn_watch = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    foreach (set_lines[i]) stream.push_back(set_lines[i]);
    stream.push_back(other);
    stream.push_back(allocation);
    readback(stream);
    check_counters();
    check_status();
  endtask

  // 17. TABLE TURN RETURNS TO THE SERIALIZED PIPE
  // Allocation A into a full set of bank 0 waits for a table entry with SnpInv hit X1 (bank 2), and
  // allocation B into a full set of bank 1 waits behind A. X1 takes the first entry, so the turn
  // passes to the device, and A takes the second. A SnpCur of a free line, which needs no entry,
  // is answered in its seven edges while the turn is the device's. SnpInv hit X2 (bank 3) reaches
  // S1 after A took its entry, and B reaches the issue stage. The turn is the serialized pipe's
  // again, so X2 takes the third entry and B the fourth. A turn that stayed with the device would
  // give the third to B. Then SnpInv X3 takes the fifth entry in the cycle that an eviction E
  // reaches the issue stage, which passes no turn, so SnpInv X4 takes the sixth ahead of
  // allocation C, which waits with it.
  localparam int FREE_SNOOP_EDGES = 7;   // acceptance to the response of a snoop of a free line

  // Waits for the victim of an allocation into the given lines' set, and returns its offer edge.
  task automatic victim_offer(line_t lines[$], output longint offer);
    offer = -1;
    for (int i = 0; i < 200 && offer < 0; i++) begin
      foreach (lines[k])
        if (model.binv_of_line.exists(lines[k]) && model.binv_of_line[lines[k]].presented >= 0)
          offer = model.binv_of_line[lines[k]].presented;
      if (offer < 0) tick();
    end
  endtask

  // A serialized lookup that must take the first entry that frees after it reaches S1, ahead of an
  // allocation that waits with it. The allocation's victim must come after it, or the case shows
  // no contest.
  function automatic void judge_serial_first(string name, line_t snoop, longint allocation_offer);
    if (serial_frees < 1) fail($sformatf("bench fault: %s met %0d entries that freed", name, serial_frees));
    else if (serial_missed != 0)
      fail($sformatf("%s of %h missed %0d of the %0d entries that freed while the turn was the serialized pipe's",
                     name, snoop, serial_missed, serial_frees));
    else if (allocation_offer < 0 || !model.binv_of_line.exists(snoop) || allocation_offer <= model.binv_of_line[snoop].presented)
      fail($sformatf("bench fault: no allocation was waiting for an entry after %s took one", name));
  endfunction

  task automatic turn_returns();
    line_t stream[$];
    line_t set_a[$];
    line_t set_b[$];
    line_t candidates[$];
    line_t allocation_a = line_at(0, 94, 32'h6E50_0000);
    line_t allocation_b = line_at(1, 220, 32'h6E70_0000);
    line_t allocation_c = line_at(1, 220, 32'h6E70_0001);
    line_t free_line = line_at(3, 230, 32'h6E90_0000);
    longint first;
    longint free_accept;
    longint offer;
    int waited = 0;
    for (int i = 0; i < 21; i++) stream.push_back(line_at(1 + i % 3, 160 + i, 32'h6D60_0000 + 32'(i)));
    allocate(stream, 14'h0D3D);
    fill_set(0, 94, 32'h6E40_0000, set_a);
    fill_set(1, 220, 32'h6E60_0000, set_b);
    evictions_held = 1;
    turn_bank = 0;
    turn_watch = 1;
    turn_edge_bound = 0;
    table_fill(stream[0:15]);

    // Turn passes and returns
    exact_edges = 1;
    push_dev(0, allocation_a, 14'h0E2E, STATE_E, 0, cycle + 4);
    push_dev(0, allocation_b, 14'h0E3E, STATE_E, 0, cycle + 5);
    void'(push_snoop(SNP_INV, stream[16], cycle + 6));
    first = cycle + 4 + TURN_GAP;
    free_accept = first + 12;
    void'(push_snoop(SNP_CUR, free_line, free_accept));
    ack_at(first);
    ack_at(first + TURN_GAP);
    serial_line = stream[17];
    serial_accept_edge = first + TURN_GAP + 4;
    serial_missed = -1;
    void'(push_snoop(SNP_INV, stream[17], serial_accept_edge));
    ack_at(first + 2 * TURN_GAP);
    ack_at(first + 3 * TURN_GAP);
    while (cycle < free_accept + FREE_SNOOP_EDGES + 2) tick();
    if (model.binv_of_line.exists(set_a[0]) || model.binv_of_line.exists(set_a[1]) ||
        model.binv_of_line.exists(set_a[2]) || model.binv_of_line.exists(set_a[3]))
      fail("bench fault: allocation A took its entry before the SnpCur of a free line");
    else if (lat_last != FREE_SNOOP_EDGES)
      fail($sformatf("SnpCur of free line %h answered after %0d edges while an allocation had the turn, alone %0d",
                     free_line, lat_last, FREE_SNOOP_EDGES));
    while (cycle < serial_accept_edge) tick();
    serial_waiting = 1;
    while (serial_waiting || turn_waiting || dev_q.size() != 0) begin
      tick();
      if (++waited > 2000) finish_fail("SnpInv or allocations of the returned turn never took a table entry");
    end
    $display("turn_returns: allocation of %h offered its victim %0d edges after its acceptance, %0d of the %0d entries that freed meanwhile taken by the serialized pipe first",
             turn_line, turn_last_delay, turn_missed, turn_frees);
    $display("turn_returns: SnpInv of %h, which reached S1 after that allocation took its entry, missed %0d of the %0d entries that freed while it waited",
             stream[17], serial_missed, serial_frees);
    victim_offer(set_b, offer);
    judge_serial_first("the SnpInv after the allocation's entry", stream[17], offer);

    // An eviction at the issue stage passes no turn
    candidates = {};
    foreach (set_b[i]) if (!model.binv_of_line.exists(set_b[i])) candidates.push_back(set_b[i]);
    candidates.push_back(allocation_b);
    first = cycle + 2 * TURN_GAP;
    void'(push_snoop(SNP_INV, stream[19], first - 14));
    push_dev(1, allocation_a, 14'h0, STATE_E, 0, first + ISSUE_MIN);
    push_dev(0, allocation_c, 14'h0E4E, STATE_E, 0, first + 10);
    serial_line = stream[20];
    serial_accept_edge = first + 12;
    serial_missed = -1;
    void'(push_snoop(SNP_INV, stream[20], serial_accept_edge));
    ack_at(first);
    ack_at(first + TURN_GAP);
    ack_at(first + 2 * TURN_GAP);
    while (cycle < serial_accept_edge) tick();
    serial_waiting = 1;
    waited = 0;
    while (serial_waiting || dev_q.size() != 0) begin
      tick();
      if (++waited > 2000) finish_fail("SnpInv after an eviction at the issue stage never took a table entry");
    end
    $display("turn_returns: SnpInv of %h, after an eviction reached the issue stage as the serialized pipe took an entry, missed %0d of the %0d entries that freed while it waited",
             stream[20], serial_missed, serial_frees);
    // X3 must read its bank in the cycle that E reaches the issue stage.
    if (!model.binv_of_line.exists(stream[19]) || model.binv_of_line[stream[19]].presented != first + FREE_TO_GRANT + SERIAL_GRANT_TO_OFFER)
      fail($sformatf("bench fault: the SnpInv ahead of the eviction did not take its entry at edge %0d", first + FREE_TO_GRANT));
    victim_offer(candidates, offer);
    judge_serial_first("the SnpInv after the eviction", stream[20], offer);

    exact_edges = 0;
    turn_watch = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    foreach (set_a[i]) stream.push_back(set_a[i]);
    foreach (set_b[i]) stream.push_back(set_b[i]);
    stream.push_back(allocation_a);
    stream.push_back(allocation_c);
    stream.push_back(free_line);
    readback(stream);
    check_counters();
    check_status();
  endtask

  // 18. TABLE TURN WITH AN ALLOCATION THAT WAITS ON ITS OWN LINE
  // A SnpInv hit of line L of bank 0 leaves L's back-invalidate outstanding, acknowledgement held,
  // and the device allocates L again, so the allocation waits at the issue stage on L's entry. A
  // SnpInv hit Z takes an entry while it waits, which passes the turn to the device. The
  // allocation waits on its own line, so a later SnpInv hit Y must still be answered in its nine
  // edges, and not wait for L's acknowledgement.
  localparam int INV_HIT_EDGES = 9;      // acceptance to the response of a SnpInv hit, alone
  localparam int OWN_LINE_WAIT = 100;    // edges for which L's acknowledgement is held

  task automatic turn_own_line();
    line_t stream[$];
    line_t set_lines[$];
    line_t own;
    longint start;
    longint y_accept;
    int waited = 0;
    for (int i = 0; i < 2; i++) stream.push_back(line_at(1 + i, 180 + i, 32'h6DA0_0000 + 32'(i)));
    allocate(stream, 14'h0D4D);
    fill_set(0, 96, 32'h6EA0_0000, set_lines);
    own = set_lines[0];
    evictions_held = 1;
    ack_delay_min = ACK_HELD;
    ack_delay_max = ACK_HELD;

    exact_edges = 1;
    start = cycle + 4;
    void'(push_snoop(SNP_INV, own, start));
    push_dev(0, own, 14'h0E5E, STATE_E, 0, start + 20);
    void'(push_snoop(SNP_INV, stream[0], start + 24));
    y_accept = start + 40;
    void'(push_snoop(SNP_INV, stream[1], y_accept));
    while (cycle < start + 20) tick();
    ack_at(start + OWN_LINE_WAIT);
    while (cycle < start + 24 + INV_HIT_EDGES + 1) tick();
    if (model.rsp_q.size() != 0 || lat_last != INV_HIT_EDGES)
      fail($sformatf("bench fault: SnpInv of %h, which passes the turn, was not answered in %0d edges", stream[0], INV_HIT_EDGES));
    while (cycle < y_accept + INV_HIT_EDGES + 1) tick();
    if (model.rsp_q.size() != 0)
      fail($sformatf("SnpInv of %h not answered %0d edges after its acceptance while the allocation of %h waited on its own line with the turn, alone %0d",
                     stream[1], cycle - y_accept, own, INV_HIT_EDGES));
    else if (lat_last != INV_HIT_EDGES)
      fail($sformatf("SnpInv of %h answered after %0d edges while the allocation of %h waited on its own line with the turn, alone %0d",
                     stream[1], lat_last, own, INV_HIT_EDGES));
    while (dev_q.size() != 0) begin
      tick();
      if (++waited > 2000) finish_fail($sformatf("allocation of %h never went through after its own acknowledgement", own));
    end
    $display("turn_own_line: allocation of %h held for its own line's acknowledgement until edge %0d, SnpInv behind the turn answered in %0d edges",
             own, start + OWN_LINE_WAIT, INV_HIT_EDGES);
    exact_edges = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    foreach (set_lines[i]) stream.push_back(set_lines[i]);
    readback(stream);
    check_counters();
    check_status();
  endtask

  // 19. ALLOCATION'S ISSUE AFTER THE FREEING ACKNOWLEDGEMENT
  // The table stays full through every round. Allocation A into a full set waits at the issue
  // stage for an entry. SnpInv hit X1 of another bank takes the entry of the first acknowledgement
  // while A waits, which passes the turn to the device. SnpInv hit X2 of a bank other than A's
  // waits in the serialized pipe for an entry behind the turn, accepted some edges before or after
  // the second acknowledgement. A must take the entry of the second acknowledgement, and the round
  // measures the edges from that acknowledgement to the first offer of A's victim. X2 takes the
  // entry of a third one. In the later rounds a SnpCur of another line of A's set is accepted near
  // the second acknowledgement, the only snoop of A's bank. Rounds without X2 give the same edge
  // with no serialized lookup waiting, and X2 must not move it.
  localparam int ISSUE_ROUNDS = 22;
  localparam int ISSUE_GAP = 24;         // edges between the acknowledgements of a round
  localparam int ISSUE_NONE = -1000;
  localparam int ISSUE_EDGES = 10;       // acknowledgement to the victim's offer
  localparam int ISSUE_SET_EDGES = 13;   // SnpCur of the set to the victim's offer, where it holds the allocation

  // Allocation's bank, the offsets of X1's and X2's banks from it, and the edges before the second
  // acknowledgement at which X2 and the SnpCur of A's set are accepted (negative: after it).
  localparam int ISSUE_BANK[ISSUE_ROUNDS] = '{0, 0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 3, 0, 0, 1, 1, 2, 2, 3, 3, 0, 0};
  localparam int ISSUE_FIRST[ISSUE_ROUNDS] = '{1, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 1, 2, 2, 3, 3, 1, 1, 2, 2, 3, 3};
  localparam int ISSUE_SECOND[ISSUE_ROUNDS] = '{1, 2, 1, 2, 3, 1, 2, 3, 1, 2, 1, 1, 2, 2, 3, 3, 1, 1, 2, 2, 3, 3};
  localparam int ISSUE_LEAD[ISSUE_ROUNDS] = '{ISSUE_NONE, 3, 4, 5, 6, 8, 12, 20, -1, -3,
                                             ISSUE_NONE, 2, ISSUE_NONE, 1, 0, ISSUE_NONE, 0, -1, ISSUE_NONE, -1,
                                             ISSUE_NONE, -2};
  localparam int ISSUE_SET_LEAD[ISSUE_ROUNDS] = '{ISSUE_NONE, ISSUE_NONE, ISSUE_NONE, ISSUE_NONE, ISSUE_NONE,
                                                 ISSUE_NONE, ISSUE_NONE, ISSUE_NONE, ISSUE_NONE, ISSUE_NONE,
                                                 3, 3, 2, 2, 2, 1, 1, 1, 0, 0, -1, -1};

  // Edges from the acknowledgement E to the victim's offer that the specification gives. A SnpCur of
  // the set accepted at T = E - 2 or T = E - 1 moves the offer to T + 13, and every other round keeps
  // E + 10. T is the edge of the snoop's handshake, which the latency table counts from too.
  function automatic int issue_expected(int set_lead);
    if (set_lead == 2 || set_lead == 1) return ISSUE_SET_EDGES - set_lead;
    return ISSUE_EDGES;
  endfunction

  // An edge named by its distance from the acknowledgement, as the specification counts it
  function automatic string issue_edge(int lead);
    if (lead > 0) return $sformatf("E - %0d", lead);
    if (lead < 0) return $sformatf("E + %0d", -lead);
    return "E";
  endfunction

  // Every snoop open in the round's window is X2 or the SnpCur of the allocation's set.
  function automatic void issue_snoops_open(int round, line_t second_snoop, line_t set_snoop);
    foreach (model.rsp_q[i])
      if (model.rsp_q[i].line != second_snoop && model.rsp_q[i].line != set_snoop)
        fail($sformatf("bench fault: round %0d, snoop of %h open at edge %0d", round, model.rsp_q[i].line, cycle));
  endfunction

  task automatic issue_round(int round, line_t set_lines[$], line_t allocation, line_t first_snoop,
                             line_t second_snoop, line_t set_snoop, output int delay);
    int lead = ISSUE_LEAD[round];
    int set_lead = ISSUE_SET_LEAD[round];
    longint start = cycle + 4;
    longint first = start + ISSUE_GAP;
    longint second = first + ISSUE_GAP;
    longint offer;
    delay = -1;
    // The snoop queue is in order, so an X2 ahead of the SnpCur would keep it from S1.
    if (set_lead != ISSUE_NONE && lead != ISSUE_NONE && lead >= set_lead)
      fail($sformatf("bench fault: round %0d sends X2 ahead of the SnpCur of the allocation's set", round));
    push_dev(0, allocation, 14'(16'h0F40 + round), STATE_E, 0, start);
    void'(push_snoop(SNP_INV, first_snoop, start + 2));
    ack_at(first);
    ack_at(second);
    if (set_lead != ISSUE_NONE) void'(push_snoop(SNP_CUR, set_snoop, second - set_lead));
    if (lead != ISSUE_NONE) begin
      void'(push_snoop(SNP_INV, second_snoop, second - lead));
      ack_at(second + ISSUE_GAP);
    end

    // The situation, from eight edges before the acknowledgement
    while (cycle < second - 8) tick();
    issue_snoops_open(round, second_snoop, set_snoop);
    while (cycle < second - 1) tick();
    issue_snoops_open(round, second_snoop, set_snoop);
    if (model.outstanding_accepted() != 16)
      fail($sformatf("bench fault: round %0d, %0d back-invalidates outstanding before the acknowledgement, expected 16",
                     round, model.outstanding_accepted()));
    if (!model.binv_of_line.exists(first_snoop) ||
        model.binv_of_line[first_snoop].presented != first + FREE_TO_GRANT + SERIAL_GRANT_TO_OFFER)
      fail($sformatf("bench fault: round %0d, SnpInv of %h did not take the first entry as soon as it showed", round, first_snoop));
    foreach (set_lines[i])
      if (model.binv_of_line.exists(set_lines[i]))
        fail($sformatf("bench fault: round %0d, allocation of %h took an entry before the measured acknowledgement", round, allocation));
    while (cycle < second) tick();
    if (last_ack_edge != second)
      fail($sformatf("bench fault: round %0d, acknowledgement accepted at edge %0d, planned for %0d", round, last_ack_edge, second));

    // Allocation's victim
    victim_offer(set_lines, offer);
    if (offer < 0) begin
      fail($sformatf("round %0d: allocation of %h offered no victim within 200 edges of the acknowledgement", round, allocation));
      return;
    end
    delay = int'(offer - second);
    if (lead == ISSUE_NONE) return;
    for (int i = 0; i < 200 && !(model.binv_of_line.exists(second_snoop) && model.binv_of_line[second_snoop].presented >= 0); i++) tick();
    if (!model.binv_of_line.exists(second_snoop) || model.binv_of_line[second_snoop].presented < 0)
      fail($sformatf("round %0d: SnpInv of %h never took a table entry", round, second_snoop));
    else if (model.binv_of_line[second_snoop].presented < offer)
      fail($sformatf("round %0d: SnpInv of %h took the entry for which the allocation of %h held the turn", round, second_snoop, allocation));
  endtask

  task automatic turn_issue();
    line_t stream[$];
    line_t set_lines[ISSUE_ROUNDS][$];
    line_t allocations[$];
    line_t first_snoops[$];
    line_t second_snoops[$];
    line_t set_snoops[$];
    line_t lines[$];
    int without = ISSUE_NONE;
    int worst = ISSUE_NONE;
    int worst_excess = ISSUE_NONE;
    int worst_moved = ISSUE_NONE;
    int late = 0;
    int early = 0;
    for (int i = 0; i < 16; i++) stream.push_back(line_at(1 + i % 3, 60 + i, 32'h7D00_0000 + 32'(i)));
    for (int r = 0; r < ISSUE_ROUNDS; r++) begin
      int bank = ISSUE_BANK[r];
      allocations.push_back(line_at(bank, 200 + r, 32'h7E00_0000 + 32'(r)));
      first_snoops.push_back(line_at((bank + ISSUE_FIRST[r]) % 4, 120 + r, 32'h7E10_0000 + 32'(r)));
      second_snoops.push_back(line_at((bank + ISSUE_SECOND[r]) % 4, 150 + r, 32'h7E20_0000 + 32'(r)));
      set_snoops.push_back(line_at(bank, 200 + r, 32'h7E30_0000 + 32'(r)));
    end
    lines = stream;
    foreach (first_snoops[r]) lines.push_back(first_snoops[r]);
    foreach (second_snoops[r]) if (ISSUE_LEAD[r] != ISSUE_NONE) lines.push_back(second_snoops[r]);
    allocate(lines, 14'h0F3F);
    for (int r = 0; r < ISSUE_ROUNDS; r++) fill_set(ISSUE_BANK[r], 200 + r, 32'h7E40_0000 + 32'(16 * r), set_lines[r]);
    evictions_held = 1;
    table_fill(stream);

    // Each round with X2 is compared with the last round without it, which has the same timing.
    exact_edges = 1;
    for (int r = 0; r < ISSUE_ROUNDS; r++) begin
      int delay;
      int expected = issue_expected(ISSUE_SET_LEAD[r]);
      string held = ISSUE_SET_LEAD[r] == ISSUE_NONE ? "" : {", SnpCur of its set accepted at ", issue_edge(ISSUE_SET_LEAD[r])};
      string waiting = ISSUE_LEAD[r] == ISSUE_NONE ? "no SnpInv waiting" :
                       $sformatf("SnpInv hit in bank %0d accepted at %s", (ISSUE_BANK[r] + ISSUE_SECOND[r]) % 4, issue_edge(ISSUE_LEAD[r]));
      issue_round(r, set_lines[r], allocations[r], first_snoops[r], second_snoops[r], set_snoops[r], delay);
      if (delay < 0) continue;
      $display("turn_issue: round %0d, allocation in bank %0d%s, %s: victim offered at E+%0d, the specification gives E+%0d",
               r, ISSUE_BANK[r], held, waiting, delay, expected);
      if (delay > expected) late++;
      if (delay < expected) early++;
      if (delay > worst) worst = delay;
      if (delay - expected > worst_excess) worst_excess = delay - expected;
      if (ISSUE_LEAD[r] == ISSUE_NONE) without = delay;
      else if (delay - without > worst_moved) worst_moved = delay - without;
      tick(8);
    end
    $display("turn_issue: victim offered at worst %0d edges after the freeing acknowledgement, %0d past the specification's edge; %0d of %0d rounds late and %0d early",
             worst, worst_excess, late, ISSUE_ROUNDS, early);
    $display("turn_issue: a waiting SnpInv moved the offer by at most %0d edges, the specification allows none", worst_moved);
    if (late + early != 0)
      fail($sformatf("victims offered off the specification's edge after the freeing acknowledgement, %0d rounds late by up to %0d edges and %0d early",
                     late, worst_excess, early));
    if (worst_moved > 0)
      fail($sformatf("a SnpInv waiting for an entry behind the turn moved the allocation's victim by %0d edges", worst_moved));
    exact_edges = 0;
    acks_release();
    evictions_held = 0;
    wait_quiet();
    for (int r = 0; r < ISSUE_ROUNDS; r++) begin
      for (int i = 0; i < set_lines[r].size(); i++) lines.push_back(set_lines[r][i]);
      lines.push_back(allocations[r]);
      if (ISSUE_SET_LEAD[r] != ISSUE_NONE) lines.push_back(set_snoops[r]);
    end
    readback(lines);
    check_counters();
    check_status();
  endtask

  // 20. DMA CHAINS
  // The DMA engine keeps one line busy with a chain of DMAs under new ids, each opened while the one
  // before is still open. A lookup stalled behind the first DMA must resume after that DMA's
  // dma_done, and the next registration of the line waits in the port register meanwhile. The held
  // lookup leaves S1 no later than a lookup of the line accepted at the dma_done's edge would. A
  // snoop's response is then sampled within the seven edges of a snoop without contention, and a
  // walk whose first lookup was held completes no later than the same walk alone, measured first.
  localparam int CHAIN_LINKS = 10;
  localparam int CHAIN_SPACING = 40;     // edges between the dma_req of two links
  localparam int CHAIN_DONE = 20;        // a link's dma_req to the dma_done of the link before
  localparam int SNOOP_RESUME = 7;       // dma_done to the host's sample of the snoop it releases
  localparam int REGISTER_SETTLE = 3;    // dma_req to the first edge that must show the register taken

  function automatic void clear_dma_edges();
    for (int id = 0; id < 64; id++) begin
      dma_req_edge_of[id] = -1;
      dma_done_edge_of[id] = -1;
    end
  endfunction

  // The registration of id, taken while a lookup of its line is stalled in the serialized pipe,
  // holds the port register until that lookup is released.
  function automatic void expect_registration_waits(int id, longint freed, string lookup);
    longint first = dma_req_edge_of[id] + REGISTER_SETTLE;
    int open = 0;
    if (dma_req_edge_of[id] < 0 || dma_req_edge_of[id] >= freed) begin
      fail($sformatf("dma_req of id %0d not taken before the stalled %s was released at edge %0d", id, lookup, freed));
      return;
    end
    for (longint e = first; e <= freed; e++) if (hist_dma_req_ready[int'(e % HISTORY)]) open++;
    if (open != 0)
      fail($sformatf("dma_req_ready high at %0d of edges %0d to %0d, while the registration of id %0d should wait behind the stalled %s of its line",
                     open, first, freed, id, lookup));
  endfunction

  function automatic longint planned_done(int id, longint planned);
    if (dma_done_edge_of[id] < 0)
      fail($sformatf("dma_done of id %0d offered from edge %0d, not taken by edge %0d", id, planned, cycle));
    else if (dma_done_edge_of[id] != planned)
      fail($sformatf("dma_done of id %0d offered from edge %0d, taken at edge %0d", id, planned, dma_done_edge_of[id]));
    return dma_done_edge_of[id] < 0 ? planned : dma_done_edge_of[id];
  endfunction

  function automatic void expect_answer(bit [11:0] tag, string what, longint freed, int bound);
    if (!rsp_present_at.exists(tag))
      fail($sformatf("%s not answered by edge %0d, %0d edges after the dma_done of id 0", what, cycle, cycle - freed));
    else if (rsp_present_at[tag] > freed + bound)
      fail($sformatf("%s answered at edge %0d, %0d edges after the dma_done of id 0, the bound is %0d", what,
                     rsp_present_at[tag], rsp_present_at[tag] - freed, bound));
  endfunction

  task automatic dma_chain();
    line_t line = some_line(1, 33, 7);
    line_t other = some_line(3, 34, 7);
    bit [35:0] page = {32'h0A2A_0000, 4'h3};
    bit [35:0] alone_page = {32'h0A2B_0000, 4'h3};
    line_t walked = line_in(page, 0);
    bit [13:0] index = 14'h0A2A;
    bit [11:0] line_tag;
    bit [11:0] other_tag;
    longint base;
    longint freed;
    longint last_done;
    int alone;
    allocate('{line, other, walked, line_in(alone_page, 0)}, index);
    clear_dma_edges();
    rsp_present_at.delete();

    // SnpCur of the line behind its first DMA, and a SnpCur of another line behind that
    exact_edges = 1;
    base = cycle + 4;
    last_done = base + CHAIN_SPACING * (CHAIN_LINKS + 1);
    push_dma_req(6'd0, line, base);
    dma_due[0] = 0;
    line_tag = push_snoop(SNP_CUR, line, base + 5);
    other_tag = push_snoop(SNP_CUR, other, base + 6);
    for (int k = 1; k <= CHAIN_LINKS; k++) begin
      push_dma_req(6'(k), line, base + CHAIN_SPACING * k);
      dma_due[k] = 0;
      push_dma_done(6'(k - 1), base + CHAIN_SPACING * k + CHAIN_DONE);
    end
    push_dma_done(6'(CHAIN_LINKS), last_done);
    while (cycle < last_done + 20) tick();
    exact_edges = 0;
    freed = planned_done(0, base + CHAIN_SPACING + CHAIN_DONE);
    expect_answer(line_tag, $sformatf("SnpCur of %h", line), freed, SNOOP_RESUME);
    expect_answer(other_tag, $sformatf("SnpCur of %h behind it", other), freed, SNOOP_RESUME + 1);
    if (rsp_present_at.exists(line_tag))
      $display("dma_chain: SnpCur of the line answered %0d edges after the dma_done of id 0, the bound is %0d",
               rsp_present_at[line_tag] - freed, SNOOP_RESUME);
    expect_registration_waits(1, freed, "SnpCur");
    wait_quiet();

    // The same walk alone, on a page of its own
    ack_delay_min = 4;
    ack_delay_max = 4;
    cpl_present_edge = -1;
    push_walk(alone_page, index);
    wait_quiet();
    alone = int'(cpl_present_edge - walk_accept_edge);
    $display("dma_chain: walk alone complete %0d edges after its ats_inv", alone);

    // Walk whose first lookup meets the chain. The engine sends a dma_req of the line only while
    // the device cache holds it, and ends a DMA whose line it lost as the DMA rule asks.
    clear_dma_edges();
    cpl_present_edge = -1;
    base = cycle + 4;
    last_done = base + CHAIN_SPACING * (CHAIN_LINKS + 1);
    push_dma_req(6'd11, walked, base);
    dma_due[11] = 0;
    push_walk(page, index, base + 5);
    for (int k = 1; k <= CHAIN_LINKS; k++) begin
      int id = 11 + k;
      while (cycle < base + CHAIN_SPACING * k - 2) tick();
      if (dev_held.exists(walked)) begin
        push_dma_req(6'(id), walked, base + CHAIN_SPACING * k);
        dma_due[id] = 0;
      end
      while (cycle < base + CHAIN_SPACING * k + CHAIN_DONE - 2) tick();
      if (dma_open[id - 1] && !dma_lost[id - 1] && !pending_done(id - 1))
        push_dma_done(6'(id - 1), base + CHAIN_SPACING * k + CHAIN_DONE);
    end
    while (cycle < last_done - 2) tick();
    if (dma_open[21] && !dma_lost[21] && !pending_done(21)) push_dma_done(6'd21, last_done);
    while (cycle < last_done + 80 && cpl_present_edge < 0) tick();
    freed = planned_done(11, base + CHAIN_SPACING + CHAIN_DONE);
    if (cpl_present_edge < 0)
      fail($sformatf("walk behind a DMA chain not complete %0d edges after the dma_done of id 11", cycle - freed));
    else begin
      $display("dma_chain: walk complete %0d edges after the dma_done of id 11, the bound is %0d", cpl_present_edge - freed,
               alone);
      if (cpl_present_edge > freed + alone)
        fail($sformatf("walk completed at edge %0d, %0d edges after the dma_done of id 11, the bound is %0d", cpl_present_edge,
                       cpl_present_edge - freed, alone));
    end
    expect_registration_waits(12, freed, "walk lookup");
    wait_quiet();
    ack_delay_min = 1;
    ack_delay_max = 4;
    readback('{line, other, walked});
    check_counters();
    check_status();
  endtask

  // 21. DMA_DONE OF A WAITING REGISTRATION
  // A full set's victim A has DMA id 1 registered, so its back-invalidate waits for that dma_done. A
  // second registration of A, id 2, waits in the port register behind the back-invalidate, and its
  // DMA ends before id 1's. Both dma_done are taken at once and count nothing, A's back-invalidate
  // follows id 1's dma_done, and both DMA ports open again.
  localparam int HOLD_WINDOW = 60;       // edges after id 1's dma_done until the ports must be open

  task automatic dma_done_hold();
    line_t lines[$];
    line_t victim;
    line_t newcomer = line_at(2, 44, 32'h7B00_0000);
    line_t spare = some_line(1, 45, 3);
    int set;
    int failures_at_start = failures;
    longint base;
    longint freed;
    longint offered = -1;
    longint reopen;
    fill_set(2, 44, 32'h7A00_0000, lines);
    allocate('{spare}, 14'h0B0C);
    set = set_of(lines[0]);
    // Ways filled from 0 to 3 in turn leave the pseudo-LRU bits pointing at way 0.
    victim = lines[0];
    clear_dma_edges();
    exact_edges = 1;
    base = cycle + 4;
    push_dma_req(6'd1, victim, base);
    push_dev(0, newcomer, 14'h0B0D, STATE_E, 0, base + 4);
    push_dma_req(6'd2, victim, base + 20);
    push_dma_done(6'd2, base + 30);
    push_dma_done(6'd1, base + 40);
    dma_due[1] = 0;
    dma_due[2] = 0;
    while (cycle < base + 40 + HOLD_WINDOW) begin
      tick();
      if (cycle == base + 6 && !(model.victims[set].size() == 1 && model.victims[set][0].candidates.size() == 1 &&
                                 model.victims[set][0].candidates[0] == victim))
        fail($sformatf("bench fault: the model does not name %h as the victim of set %0d", victim, set));
      if (offered < 0 && last_binv_present_edge == cycle && binv_hold_addr == victim) offered = cycle;
    end
    exact_edges = 0;
    void'(planned_done(2, base + 30));
    freed = planned_done(1, base + 40);
    if (offered < 0)
      fail($sformatf("back-invalidate of victim %h not offered in the %0d edges after the dma_done of id 1 was offered",
                     victim, HOLD_WINDOW));
    else if (offered <= freed)
      fail($sformatf("back-invalidate of victim %h offered at edge %0d, before the dma_done of id 1 at edge %0d", victim,
                     offered, freed));
    else
      $display("dma_done_hold: victim offered %0d edges after the dma_done of id 1", offered - freed);
    if (!hist_dma_req_ready[int'(cycle % HISTORY)] || !hist_dma_done_ready[int'(cycle % HISTORY)])
      fail($sformatf("DMA ports still closed %0d edges after the dma_done of id 1 was offered (dma_req_ready %b, dma_done_ready %b)",
                     cycle - (base + 40), dma_req_ready, dma_done_ready));
    check_counters();
    if (failures != failures_at_start) begin
      // A DMA port that stays closed leaves requests that nothing completes, so the core is reset to
      // let the run end with its verdict.
      restart_core();
      return;
    end

    // A fresh registration and its completion on the reopened ports
    tick();
    reopen = cycle + 4;
    push_dma_req(6'd3, spare, reopen);
    push_dma_done(6'd3, reopen + 10);
    dma_due[3] = 0;
    while (cycle < reopen + 12) tick();
    if (dma_req_edge_of[3] != reopen) fail($sformatf("dma_req offered at edge %0d taken at %0d", reopen, dma_req_edge_of[3]));
    void'(planned_done(3, reopen + 10));
    wait_quiet();
    readback_set(set, lines);
    check_counters();
    check_status();
  endtask

  // 22. ONE-BANK STREAMS
  // Lookups that update nothing hold no write-buffer entry, so a stream that reads one bank in
  // every cycle meets the condition for two lookups a cycle: SnpData misses in bank 0 beside
  // eviction misses in bank 2, and then SnpInv misses alone in bank 1.
  localparam int RATE_WARMUP = 300;
  localparam int RATE_WINDOW = 2000;

  task automatic one_bank_rate();
    longint snoops;
    longint devices;
    longint start;
    longint first = cycle;
    int snoop_rate;
    int device_rate;
    int next_snoop = 0;
    int next_eviction = 0;
    rsp_ready_pct = 100;
    binv_ready_pct = 100;
    while (cycle - first < RATE_WARMUP + RATE_WINDOW) begin
      while (host_q.size() < 4) begin
        void'(push_snoop(SNP_DATA, line_at(0, next_snoop % 128, 32'h6A00_0000 + 32'(next_snoop / 128))));
        next_snoop++;
      end
      while (dev_q.size() < 4) begin
        push_eviction(line_at(2, 128 + next_eviction % 128, 32'h6B00_0000 + 32'(next_eviction / 128)));
        next_eviction++;
      end
      if (cycle - first == RATE_WARMUP) window_start(snoops, devices, start);
      tick();
    end
    void'(window_figure("one_bank_rate", snoops, devices, start));
    snoop_rate = int'((snoop_accepts - snoops) * 1000 / (cycle - start));
    device_rate = int'((dev_accepts - devices) * 1000 / (cycle - start));
    $display("one_bank_rate: %0d SnpData misses in bank 0 and %0d eviction misses in bank 2 per 1000 cycles",
             snoop_rate, device_rate);
    if (snoop_rate < 1000 || device_rate < 1000)
      fail($sformatf("SnpData misses in one bank and eviction misses in another ran at %0d and %0d per 1000 cycles, not 1000 and 1000",
                     snoop_rate, device_rate));
    wait_quiet();

    next_snoop = 0;
    first = cycle;
    while (cycle - first < RATE_WARMUP + RATE_WINDOW) begin
      while (host_q.size() < 4) begin
        void'(push_snoop(SNP_INV, line_at(1, next_snoop % 256, 32'h6C80_0000 + 32'(next_snoop / 256))));
        next_snoop++;
      end
      if (cycle - first == RATE_WARMUP) window_start(snoops, devices, start);
      tick();
    end
    void'(window_figure("one_bank_rate", snoops, devices, start));
    snoop_rate = int'((snoop_accepts - snoops) * 1000 / (cycle - start));
    $display("one_bank_rate: %0d SnpInv misses in bank 1 per 1000 cycles", snoop_rate);
    if (snoop_rate < 1000)
      fail($sformatf("SnpInv misses in one bank ran at %0d per 1000 cycles, not 1000", snoop_rate));
    wait_quiet();
    check_counters();
    check_status();
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "single_bank": begin
        test_single_bank();
        restart_core();
        one_bank_rate();
      end
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "walk": test_walk();
      "dma": begin
        test_dma();
        restart_core();
        dma_chain();
        restart_core();
        dma_done_hold();
      end
      "errors": test_errors();
      "same_set": test_same_set();
      "binv_order": test_binv_order();
      "credits": begin
        test_credits();
        restart_core();
        test_table_turn();
        restart_core();
        turn_set_snoop();
        restart_core();
        turn_serial_evictions();
        restart_core();
        turn_close_frees(2);
        restart_core();
        turn_close_frees(3);
        restart_core();
        turn_returns();
        restart_core();
        turn_own_line();
        restart_core();
        turn_issue();
      end
      "random": test_random();
      "table_turn": test_table_turn();
      "turn_close": begin
        turn_close_frees(2);
        restart_core();
        turn_close_frees(3);
      end
      "turn_cases": begin
        turn_set_snoop();
        restart_core();
        turn_serial_evictions();
      end
      "turn_returns": begin
        turn_returns();
        restart_core();
        turn_own_line();
      end
      "turn_issue": turn_issue();
      "dma_chain": dma_chain();
      "dma_done_hold": dma_done_hold();
      "one_bank_rate": one_bank_rate();
      default: finish_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    trace = $test$plusargs("trace_all");
    port_dump = $test$plusargs("port_dump");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_start(0);
    for (int s = 0; s < 1024; s++) begin
      last_dev_edge[s] = -1000;
      set_lookup_edge[s] = -1000;
    end
    make_pages();
    if (test_name == "core_reset") scan_ports();
    power_up();
    run_test(test_name);
    finish_run();
  end

endmodule
