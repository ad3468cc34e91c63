module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 16;   // both resets low this long, 136 clk cycles
  localparam int RUN_CLK_CYCLES = 400;     // past the 256-cycle SRAM clear
  localparam int CONTROL_COUNT = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // PORTS
  logic h2d_req_valid = 1'b0;
  wire h2d_req_ready;
  logic [2:0] h2d_req_opcode = '0;
  logic [41:0] h2d_req_addr = '0;
  logic [11:0] h2d_req_tag = '0;
  wire d2h_rsp_valid;
  logic d2h_rsp_ready = 1'b1;
  wire [2:0] d2h_rsp_opcode;
  wire [11:0] d2h_rsp_tag;
  logic dc_req_valid = 1'b0;
  wire dc_req_ready;
  logic dc_req_op = 1'b0;
  logic [1:0] dc_req_state = '0;
  logic [41:0] dc_req_addr = '0;
  logic [13:0] dc_req_index = '0;
  wire dc_binv_valid;
  logic dc_binv_ready = 1'b1;
  wire [41:0] dc_binv_addr;
  wire [3:0] dc_binv_id;
  logic dc_ack_valid = 1'b0;
  logic [3:0] dc_ack_id = '0;
  logic dma_req_valid = 1'b0;
  wire dma_req_ready;
  logic [5:0] dma_req_id = '0;
  logic [41:0] dma_req_addr = '0;
  logic dma_done_valid = 1'b0;
  wire dma_done_ready;
  logic [5:0] dma_done_id = '0;
  logic ats_inv_valid = 1'b0;
  wire ats_inv_ready;
  logic [35:0] ats_inv_page = '0;
  logic [13:0] ats_inv_index = '0;
  wire ats_cpl_valid;
  logic ats_cpl_ready = 1'b1;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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

  // CONTROL OUTPUTS
  // The first eight are in the clk domain, the last two in the pclk domain.
  string control_name [CONTROL_COUNT] = '{
    "h2d_req_ready", "d2h_rsp_valid", "dc_req_ready", "dc_binv_valid", "dma_req_ready",
    "dma_done_ready", "ats_inv_ready", "ats_cpl_valid", "apb_ready", "apb_slverr"
  };
  wire [CONTROL_COUNT-1:0] control = {
    apb_slverr, apb_ready, ats_cpl_valid, ats_inv_ready, dma_done_ready,
    dma_req_ready, dc_binv_valid, dc_req_ready, d2h_rsp_valid, h2d_req_ready
  };

  // SAMPLING
  // Every control output is sampled at each falling edge of its clock from power-up on. The
  // edges are counted, so the report shows from which edge each output is known.
  logic released = 1'b0;
  int clk_edges = 0;
  int pclk_edges = 0;
  int last_unknown_edge [CONTROL_COUNT];
  int unknown_after_release [CONTROL_COUNT];
  logic [CONTROL_COUNT-1:0] in_reset;
  int data_unknown_samples = 0;
  int clk_samples_after_release = 0;

  task automatic sample_control(input int first, input int last, input int edge_count);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(control[index])) begin
        last_unknown_edge[index] = edge_count;
        if (released) unknown_after_release[index]++;
      end
    end
  endtask

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Response and back-invalidate fields must be known whenever their valid is high.
  always @(negedge clk) begin
    sample_control(0, 7, clk_edges);
    if (released) begin
      clk_samples_after_release++;
      if (d2h_rsp_valid === 1'b1 && $isunknown({d2h_rsp_opcode, d2h_rsp_tag})) data_unknown_samples++;
      if (dc_binv_valid === 1'b1 && $isunknown({dc_binv_addr, dc_binv_id})) data_unknown_samples++;
    end
  end

  always @(negedge pclk) sample_control(8, 9, pclk_edges);

  // FIRST ACCESSES
  // One snoop and one read of STATUS after the clear show that the state behind the
  // ports was reset as well, in particular the conflict-queue entries behind clock gates.
  localparam logic [2:0] SNP_CUR = 3'b011;
  localparam logic [2:0] RSP_I_HIT_I = 3'b000;
  localparam logic [11:0] SNOOP_TAG = 12'h5a3;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0001;   // ready, nothing outstanding
  localparam int CLEAR_LIMIT = 300;        // clk edges after release by which the ports open
  localparam int RESPONSE_LIMIT = 50;
  localparam int APB_LIMIT = 20;

  int failures = 0;

  task automatic snoop_once();
    int waited = 0;
    h2d_req_valid = 1'b1;
    h2d_req_opcode = SNP_CUR;
    h2d_req_addr = 42'h0123_4567_89a;
    h2d_req_tag = SNOOP_TAG;
    while (h2d_req_ready !== 1'b1 && waited < RESPONSE_LIMIT) begin
      waited++;
      @(negedge clk);
    end
    @(negedge clk);
    h2d_req_valid = 1'b0;
    while (d2h_rsp_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      waited++;
      @(negedge clk);
    end
    if (d2h_rsp_valid === 1'b1 && d2h_rsp_opcode === RSP_I_HIT_I && d2h_rsp_tag === SNOOP_TAG) begin
      $display("reset check: first snoop answered RspIHitI, tag %h: pass", d2h_rsp_tag);
    end
    else begin
      $display("reset check: first snoop gave valid %b, opcode %b, tag %h after %0d edges: FAIL",
               d2h_rsp_valid, d2h_rsp_opcode, d2h_rsp_tag, waited);
      failures++;
    end
  endtask

  task automatic read_status();
    int waited = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = STATUS_ADDRESS;
    apb_write = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(negedge pclk);
    while (apb_ready !== 1'b1 && waited < APB_LIMIT) begin
      waited++;
      @(negedge pclk);
    end
    if (apb_ready === 1'b1 && apb_slverr === 1'b0 && apb_rdata === STATUS_AFTER_RESET) begin
      $display("reset check: first read of STATUS gave %h: pass", apb_rdata);
    end
    else begin
      $display("reset check: first read of STATUS gave ready %b, error %b, data %h: FAIL",
               apb_ready, apb_slverr, apb_rdata);
      failures++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // SEQUENCE
  // Registered outputs are read at falling edges, where they hold what the next rising edge sees.
  initial begin
    int released_at;
    $timeformat(-9, 1, " ns", 0);
    foreach (last_unknown_edge[index]) begin
      last_unknown_edge[index] = -1;
      unknown_after_release[index] = 0;
    end

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    in_reset = control;
    released = 1'b1;
    rst_n = 1'b1;
    released_at = clk_edges;
    @(negedge pclk);
    in_reset[9:8] = control[9:8];
    presetn = 1'b1;
    $display("reset check: rst_n released at %t after %0d clk edges, presetn after %0d pclk edges",
             $realtime, clk_edges, pclk_edges);

    while (h2d_req_ready !== 1'b1 && clk_edges - released_at < CLEAR_LIMIT) @(negedge clk);
    if (h2d_req_ready === 1'b1) begin
      $display("reset check: h2d_req_ready high %0d clk edges after rst_n rose", clk_edges - released_at);
      snoop_once();
    end
    else begin
      $display("reset check: h2d_req_ready not high %0d clk edges after rst_n rose: FAIL", CLEAR_LIMIT);
      failures++;
    end
    read_status();
    while (clk_edges - released_at < RUN_CLK_CYCLES) @(negedge clk);
    @(negedge pclk);

    $display("reset check: control outputs in reset and at %t", $realtime);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      string clock_name;
      string known_from;
      logic passed;
      clock_name = index < 8 ? "clk" : "pclk";
      if (last_unknown_edge[index] < 0) known_from = "known from power-up";
      else if ($isunknown(control[index])) known_from = "never known";
      else known_from = $sformatf("known from %s edge %0d", clock_name, last_unknown_edge[index] + 1);
      passed = unknown_after_release[index] == 0 && in_reset[index] === 1'b0;
      $display("  %s in reset %b, after reset %b, %s, unknown in %0d samples after release: %s",
               control_name[index], in_reset[index], control[index], known_from,
               unknown_after_release[index], passed ? "pass" : "FAIL");
      if (!passed) failures++;
    end
    $display("reset check: response or back-invalidate fields unknown while valid in %0d of %0d clk samples: %s",
             data_unknown_samples, clk_samples_after_release, data_unknown_samples == 0 ? "pass" : "FAIL");
    if (data_unknown_samples != 0) failures++;

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end
    else begin
      $error("RESET CHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
