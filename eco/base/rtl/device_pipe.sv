// Device lookup pipe for allocations and evictions: issue stage D1, access, compare and decision.
module device_pipe (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            head_valid,
  input  logic            head_op,
  input  logic [1:0]      head_state,
  input  logic [41:0]     head_addr,
  input  logic [13:0]     head_index,
  output logic            head_pop,
  output logic [41:0]     probe_line,                // line of the request entering D1
  input  logic            table_match,               // that line has a back-invalidate in the table
  input  logic [41:0]     serial_line,               // serialized lookup entering S1
  output logic            serial_match,              // an allocation of that line is before D4
  input  logic            s1_pending,
  input  logic [41:0]     s1_line,
  input  logic            s1_needs_wb,
  input  logic            s1_needs_table,
  input  logic            s2_valid,
  input  logic [41:0]     s2_line,
  input  logic [3:0][2:0] wb_credits,
  input  logic [4:0]      table_credits,
  output logic            d1_valid,
  output logic            d1_pending,                // D1 holds a request whose stall bit is clear
  output logic [41:0]     d1_line,
  output logic            d1_allocation,
  output logic            d1_table_claim,            // an allocation at D1 that waits on nothing of its own line
  output logic            d1_urgent,                 // waited four cycles for its bank
  input  logic            d1_fire,
  output logic            d2_valid,
  output logic [41:0]     d2_line,
  output logic [41:0]     d3_line,
  input  logic            result_hit,
  input  logic [1:0]      result_way,
  input  logic [1:0]      result_fill_way,
  input  logic            result_victim_valid,
  input  logic [31:0]     result_victim_tag,
  input  logic [63:0]     result_backptr,
  input  logic [2:0]      result_lru,
  output logic            d4_valid,
  output logic [41:0]     d4_line,
  output logic            d4_update,
  output logic [1:0]      d4_update_way,
  output logic [33:0]     d4_update_word,
  output logic            d4_backptr_write,
  output logic [63:0]     d4_backptr_word,
  output logic [2:0]      d4_lru,
  output logic            d4_binv,
  output logic [41:0]     d4_binv_line,
  output logic            d4_wb_return,
  output logic            d4_table_return,
  output logic            d4_error_tracked,
  output logic            d4_error_state
);

  localparam logic [1:0] STATE_I = 2'b00;
  localparam logic [1:0] STATE_RESERVED = 2'b11;

  // STAGE REGISTERS
  logic        d1_stall;
  logic        d1_line_wait;
  logic        d1_op;
  logic [1:0]  d1_state;
  logic [13:0] d1_index;
  logic [2:0]  d1_bank_waits;
  logic        d2_op;
  logic [1:0]  d2_state;
  logic [13:0] d2_index;
  logic        d3_valid;
  logic        d3_op;
  logic [1:0]  d3_state;
  logic [13:0] d3_index;

  // ENTERING REQUEST
  // As in the serialized pipe, a stalled D1 checks itself again and otherwise the queue head is
  // checked, so the select comes from registered bits only.
  logic        hold;
  logic        take;
  logic        lost;
  logic        enter_op;
  logic [9:0]  enter_key;
  logic [1:0]  enter_bank;

  assign hold = d1_valid & d1_stall;
  assign take = !d1_valid | d1_fire;
  assign lost = d1_pending & !d1_fire;
  assign head_pop = head_valid & take;
  assign d1_pending = d1_valid & !d1_stall;
  assign d1_allocation = !d1_op;
  assign d1_table_claim = d1_valid & !d1_op & !d1_line_wait;
  assign d1_urgent = d1_bank_waits == 3'd4;

  assign enter_op = hold ? d1_op : head_op;
  assign probe_line = hold ? d1_line : head_addr;
  assign enter_key = probe_line[9:0];
  assign enter_bank = probe_line[1:0];

  // HAZARD CHECK
  logic set_conflict;
  logic line_conflict;

  assign set_conflict = (s1_pending & (s1_line[9:0] == enter_key))
                      | (s2_valid & (s2_line[9:0] == enter_key))
                      | (!hold & d1_valid & (d1_line[9:0] == enter_key))
                      | (d2_valid & (d2_line[9:0] == enter_key));
  assign line_conflict = !enter_op & table_match;

  // CREDITS
  logic [1:0] wb_others;
  logic [1:0] table_others;
  logic       wb_short;
  logic       table_short;
  logic       stall_next;

  assign wb_others = {1'b0, s1_pending & s1_needs_wb & (s1_line[1:0] == enter_bank)}
                   + {1'b0, !hold & d1_valid & (d1_line[1:0] == enter_bank)};
  assign table_others = {1'b0, s1_pending & s1_needs_table}
                      + {1'b0, !hold & d1_valid & d1_allocation};
  assign wb_short = wb_credits[enter_bank] <= {1'b0, wb_others};
  assign table_short = !enter_op & (table_credits <= {3'b0, table_others});

  assign stall_next = set_conflict | line_conflict | wb_short | table_short;

  // STAGE D1, ISSUE
  logic d1_payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d1_stall <= 1'b0;
      d1_line_wait <= 1'b0;
      d1_bank_waits <= '0;
    end
    else if (take) begin
      d1_valid <= head_valid;
      d1_stall <= head_valid & stall_next;
      d1_line_wait <= head_valid & line_conflict;
      d1_bank_waits <= '0;
    end
    else begin
      d1_stall <= lost | stall_next;

      // After a lost grant the check was of the queue head, so the wait of D1 is kept.
      if (hold) begin
        d1_line_wait <= line_conflict;
      end

      // Every cycle at D1 counts toward the bank priority, same-set and credit waits too,
      // so the wait is bounded in cycles and not in lost grants.
      if (!d1_urgent) begin
        d1_bank_waits <= d1_bank_waits + 3'd1;
      end
    end
  end

  clock_gate u_d1_gate (
    .clk(clk),
    .enable(head_pop | rst),
    .test_enable(scan_en),
    .gated_clk(d1_payload_clk)
  );

  always_ff @(posedge d1_payload_clk) begin
    d1_op <= head_op;
    d1_state <= head_state;
    d1_line <= head_addr;
    d1_index <= head_index;
  end

  // STAGE D2, SRAM ACCESS
  logic d2_payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end
    else begin
      d2_valid <= d1_fire;
    end
  end

  clock_gate u_d2_gate (
    .clk(clk),
    .enable(d1_fire | rst),
    .test_enable(scan_en),
    .gated_clk(d2_payload_clk)
  );

  always_ff @(posedge d2_payload_clk) begin
    d2_op <= d1_op;
    d2_state <= d1_state;
    d2_line <= d1_line;
    d2_index <= d1_index;
  end

  // STAGE D3, TAG COMPARE IN THE BANK
  logic d3_payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
    end
    else begin
      d3_valid <= d2_valid;
    end
  end

  clock_gate u_d3_gate (
    .clk(clk),
    .enable(d2_valid | rst),
    .test_enable(scan_en),
    .gated_clk(d3_payload_clk)
  );

  always_ff @(posedge d3_payload_clk) begin
    d3_op <= d2_op;
    d3_state <= d2_state;
    d3_line <= d2_line;
    d3_index <= d2_index;
  end

  // ALLOCATIONS BEFORE THEIR WRITE-BUFFER ENTRY
  // D4 is left out, because it enters the write buffer before a lookup checked now can read.
  assign serial_match = (d1_valid & !d1_op & (d1_line == serial_line))
                      | (d2_valid & !d2_op & (d2_line == serial_line))
                      | (d3_valid & !d3_op & (d3_line == serial_line));

  // DECISION
  logic        state_error;
  logic        allocate;
  logic        evict;
  logic [1:0]  parity;
  logic [63:0] backptr_word;
  logic [2:0]  lru_touched;

  assign state_error = !d3_op & ((d3_state == STATE_I) | (d3_state == STATE_RESERVED));
  assign allocate = !d3_op & !state_error & !result_hit;
  assign evict = d3_op & result_hit;

  // Even parity, so each half of the index holds an even count of ones together with its bit.
  assign parity = {^d3_index[13:7], ^d3_index[6:0]};

  // Each field is chosen with a constant select. A variable base here becomes a negative-base
  // part-select in the netlist form that the mutant check simulates, which Verilator misreads.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (result_fill_way == 2'(way)) begin
        backptr_word[16*way +: 16] = {parity, d3_index};
      end
      else begin
        backptr_word[16*way +: 16] = result_backptr[16*way +: 16];
      end
    end
  end

  // Tree bit 0 points at the pair to replace next, bits 1 and 2 at the way within each pair.
  always_comb begin
    lru_touched = result_lru;
    lru_touched[0] = !result_fill_way[1];
    if (result_fill_way[1]) begin
      lru_touched[2] = !result_fill_way[0];
    end
    else begin
      lru_touched[1] = !result_fill_way[0];
    end
  end

  // STAGE D4
  logic d4_payload_clk;
  logic d4_update_flag;
  logic d4_backptr_flag;
  logic d4_binv_flag;
  logic d4_error_tracked_flag;
  logic d4_error_state_flag;
  logic d4_table_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      d4_valid <= 1'b0;
    end
    else begin
      d4_valid <= d3_valid;
    end
  end

  clock_gate u_d4_gate (
    .clk(clk),
    .enable(d3_valid | rst),
    .test_enable(scan_en),
    .gated_clk(d4_payload_clk)
  );

  always_ff @(posedge d4_payload_clk) begin
    d4_line <= d3_line;
    d4_update_flag <= allocate | evict;
    d4_update_way <= allocate ? result_fill_way : result_way;
    d4_update_word <= allocate ? {d3_state, d3_line[41:10]} : 34'b0;
    d4_backptr_flag <= allocate;
    d4_backptr_word <= backptr_word;
    d4_lru <= lru_touched;
    d4_binv_flag <= allocate & result_victim_valid;
    d4_binv_line <= {result_victim_tag, d3_line[9:0]};
    d4_table_flag <= !d3_op & !(allocate & result_victim_valid);
    d4_error_tracked_flag <= !d3_op & !state_error & result_hit;
    d4_error_state_flag <= state_error;
  end

  assign d4_update = d4_valid & d4_update_flag;
  assign d4_backptr_write = d4_valid & d4_backptr_flag;
  assign d4_binv = d4_valid & d4_binv_flag;
  assign d4_wb_return = d4_valid & !d4_update_flag;
  assign d4_table_return = d4_valid & d4_table_flag;
  assign d4_error_tracked = d4_valid & d4_error_tracked_flag;
  assign d4_error_state = d4_valid & d4_error_state_flag;

endmodule
