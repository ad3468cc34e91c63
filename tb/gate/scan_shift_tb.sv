module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 10.0;       // shift clock, 100 MHz
  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;
  localparam int MARGIN = 64;              // compared bits beyond the longest chain

  // CHAINS UNDER TEST
  // Each word holds a chain's listed length in bits 15:0 and, in bit 16, whether the
  // netlist inverts the data from scan_in to scan_out.
  logic [31:0] expected [CHAINS];
  int listed_length [CHAINS];
  logic inverting [CHAINS];
  int longest = 0;
  int cycles;

  // CLOCKS AND MODES
  // pclk stays low because scan_mode moves the APB registers onto clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // FUNCTIONAL PORTS HELD IDLE
  wire h2d_req_ready;
  wire d2h_rsp_valid;
  wire [2:0] d2h_rsp_opcode;
  wire [11:0] d2h_rsp_tag;
  wire dc_req_ready;
  wire dc_binv_valid;
  wire [41:0] dc_binv_addr;
  wire [3:0] dc_binv_id;
  wire dma_req_ready;
  wire dma_done_ready;
  wire ats_inv_ready;
  wire ats_cpl_valid;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  snoop_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .h2d_req_valid(1'b0),
    .h2d_req_ready(h2d_req_ready),
    .h2d_req_opcode(3'b0),
    .h2d_req_addr(42'b0),
    .h2d_req_tag(12'b0),
    .d2h_rsp_valid(d2h_rsp_valid),
    .d2h_rsp_ready(1'b0),
    .d2h_rsp_opcode(d2h_rsp_opcode),
    .d2h_rsp_tag(d2h_rsp_tag),
    .dc_req_valid(1'b0),
    .dc_req_ready(dc_req_ready),
    .dc_req_op(1'b0),
    .dc_req_state(2'b0),
    .dc_req_addr(42'b0),
    .dc_req_index(14'b0),
    .dc_binv_valid(dc_binv_valid),
    .dc_binv_ready(1'b0),
    .dc_binv_addr(dc_binv_addr),
    .dc_binv_id(dc_binv_id),
    .dc_ack_valid(1'b0),
    .dc_ack_id(4'b0),
    .dma_req_valid(1'b0),
    .dma_req_ready(dma_req_ready),
    .dma_req_id(6'b0),
    .dma_req_addr(42'b0),
    .dma_done_valid(1'b0),
    .dma_done_ready(dma_done_ready),
    .dma_done_id(6'b0),
    .ats_inv_valid(1'b0),
    .ats_inv_ready(ats_inv_ready),
    .ats_inv_page(36'b0),
    .ats_inv_index(14'b0),
    .ats_cpl_valid(ats_cpl_valid),
    .ats_cpl_ready(1'b0),
    .apb_addr(12'b0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'b0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // A 32-bit xorshift generator per chain, seeded apart, gives each chain its own stream.
  logic [15:0] shifted_in [HISTORY];
  logic [15:0] shifted_out [HISTORY];
  logic [31:0] generator [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // MEASUREMENT
  // Bit t that leaves a chain of n flops must equal bit t - n that entered it, for
  // every t from n on. The measured length is the smallest delay for which every
  // compared bit matches, four-state, with the expected polarity.
  function automatic int measure(input int chain, input logic invert);
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      bit matched = 1'b1;
      for (int t = delay; t < cycles && matched; t++) begin
        if (shifted_out[t][chain] !== (shifted_in[t - delay][chain] ^ invert)) matched = 1'b0;
      end
      if (matched) return delay;
    end
    return 0;
  endfunction

  function automatic string length_text(input int length);
    return length == 0 ? "none" : $sformatf("%0d", length);
  endfunction

  // SHIFT
  int failures = 0;

  initial begin
    string expected_file;
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "scan shift: no +expected=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) expected[chain] = 'x;
    $readmemh(expected_file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain][15:0] == 0) begin
        $fatal(1, "scan shift: no length for chain %0d in %s", chain, expected_file);
      end
      listed_length[chain] = expected[chain][15:0];
      inverting[chain] = expected[chain][16];
      if (listed_length[chain] > longest) longest = listed_length[chain];
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > HISTORY) $fatal(1, "scan shift: chains of %0d flops exceed the history", longest);

    for (int chain = 0; chain < CHAINS; chain++) generator[chain] = 32'h9e3779b9 * (chain + 1);

    // scan_in changes and scan_out is sampled at the falling edge, half a period from the shift.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      shifted_out[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        generator[chain] = next_state(generator[chain]);
        shifted_in[t][chain] = generator[chain][0];
      end
      scan_in = shifted_in[t];
    end

    $display("scan shift: %0d shifts of %0d chains at %0.1f ns", cycles, CHAINS, CLK_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int opposite;
      measured = measure(chain, inverting[chain]);
      if (measured == listed_length[chain]) begin
        $display("chain %0d listed %0d measured %0d %s pass", chain, listed_length[chain], measured,
                 inverting[chain] ? "inverting" : "true");
      end
      else begin
        opposite = measure(chain, !inverting[chain]);
        $display("chain %0d listed %0d measured %s %s FAIL (with the opposite polarity: %s)", chain,
                 listed_length[chain], length_text(measured), inverting[chain] ? "inverting" : "true",
                 length_text(opposite));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
