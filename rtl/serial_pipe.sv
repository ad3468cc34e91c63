// Serialized lookup pipe S1 to S4 for snoops and walk lookups, with the hazard stall and credits.
module serial_pipe (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            s0_valid,
  input  logic            s0_walk,
  input  logic [2:0]      s0_opcode,
  input  logic [41:0]     s0_addr,
  input  logic [11:0]     s0_tag,
  output logic            s0_advance,
  output logic [41:0]     probe_line,                // line of the lookup entering S1
  output logic            probe_before_hold,         // that is S1's own lookup, older than the held registration
  input  logic            hold_new,                  // first cycle of the held registration
  input  logic            cq_match,
  input  logic            table_match,
  input  logic            ingress_match,
  input  logic            device_match,
  input  logic            d1_pending,
  input  logic [9:0]      d1_key,
  input  logic            d1_allocation,
  input  logic            d2_valid,
  input  logic [9:0]      d2_key,
  input  logic [3:0][2:0] wb_credits,
  input  logic [4:0]      table_credits,
  input  logic [3:0]      response_credits,
  output logic            s1_pending,                // S1 holds a lookup whose stall bit is clear
  output logic [41:0]     s1_line,
  output logic            s1_before_hold,            // S1 holds a lookup older than the held registration
  output logic            s1_needs_wb,
  output logic            s1_needs_table,
  output logic            s1_snoop,
  input  logic            s1_fire,
  output logic            s2_valid,
  output logic [41:0]     s2_line,
  output logic            s3_valid,
  output logic [41:0]     s3_line,
  output logic            s3_wb_return,              // write-buffer credit back in the decision cycle
  input  logic            result_hit,
  input  logic [1:0]      result_way,
  input  logic [1:0]      result_state,
  input  logic [63:0]     result_backptr,
  input  logic [13:0]     walk_index,
  output logic            s4_valid,
  output logic            s4_walk,
  output logic [41:0]     s4_line,
  output logic [11:0]     s4_tag,
  output logic [2:0]      s4_response_opcode,
  output logic            s4_rspi,
  output logic            s4_update,
  output logic [1:0]      s4_update_way,
  output logic [33:0]     s4_update_word,
  output logic            s4_binv,
  output logic            s4_table_return,
  output logic            s4_error_opcode,
  output logic            s4_error_parity
);

  localparam logic [2:0] SNP_DATA = 3'b001;
  localparam logic [2:0] SNP_INV = 3'b010;
  localparam logic [2:0] SNP_CUR = 3'b011;
  localparam logic [1:0] STATE_S = 2'b01;
  localparam logic [1:0] STATE_E = 2'b10;

  // STAGE REGISTERS
  logic        s1_valid;
  logic        s1_stall;
  logic        s1_walk;
  logic [2:0]  s1_opcode;
  logic [11:0] s1_tag;
  logic        s2_walk;
  logic [2:0]  s2_opcode;
  logic [11:0] s2_tag;
  logic        s2_took_wb;
  logic        s2_took_table;
  logic        s3_walk;
  logic [2:0]  s3_opcode;
  logic [11:0] s3_tag;
  logic        s3_took_wb;
  logic        s3_took_table;

  // ENTERING LOOKUP
  // A stalled S1 checks itself again, and otherwise S0 is checked for the next S1. The select comes
  // from two registered bits, so the compare of the hazard check starts early in the cycle.
  logic        hold;
  logic        take;
  logic        lost;
  logic        enter_walk;
  logic [2:0]  enter_opcode;
  logic [9:0]  enter_key;
  logic [1:0]  enter_bank;
  logic        enter_needs_wb;
  logic        enter_needs_table;
  logic        enter_snoop;

  assign hold = s1_valid & s1_stall;
  assign take = !s1_valid | s1_fire;
  assign lost = s1_pending & !s1_fire;
  assign s0_advance = s0_valid & take;
  assign s1_pending = s1_valid & !s1_stall;

  assign enter_walk = hold ? s1_walk : s0_walk;
  assign enter_opcode = hold ? s1_opcode : s0_opcode;
  assign probe_line = hold ? s1_line : s0_addr;
  assign enter_key = probe_line[9:0];
  assign enter_bank = probe_line[1:0];
  assign enter_snoop = !enter_walk;
  assign enter_needs_wb = enter_walk | (enter_opcode == SNP_DATA) | (enter_opcode == SNP_INV);
  assign enter_needs_table = enter_walk | (enter_opcode == SNP_INV);

  assign s1_snoop = !s1_walk;
  assign s1_needs_wb = s1_walk | (s1_opcode == SNP_DATA) | (s1_opcode == SNP_INV);
  assign s1_needs_table = s1_walk | (s1_opcode == SNP_INV);

  // HAZARD CHECK
  logic line_conflict;
  logic set_conflict;

  assign line_conflict = cq_match
                       | table_match
                       | ingress_match
                       | device_match
                       | (s3_valid & (s3_line == probe_line))
                       | (s4_valid & (s4_line == probe_line));

  assign set_conflict = (!hold & s1_valid & (s1_line[9:0] == enter_key))
                      | (s2_valid & (s2_line[9:0] == enter_key))
                      | (d1_pending & (d1_key == enter_key))
                      | (d2_valid & (d2_key == enter_key));

  // CREDITS
  // Lookups that may take the same credit in this cycle are counted against it, so the bit
  // registered now is still true when the lookup reads in the next cycle.
  logic [1:0] wb_others;
  logic [1:0] table_others;
  logic       response_others;
  logic       wb_short;
  logic       table_short;
  logic       response_short;

  assign wb_others = {1'b0, !hold & s1_valid & s1_needs_wb & (s1_line[1:0] == enter_bank)}
                   + {1'b0, d1_pending & (d1_key[1:0] == enter_bank)};
  assign table_others = {1'b0, !hold & s1_valid & s1_needs_table}
                      + {1'b0, d1_pending & d1_allocation};
  assign response_others = !hold & s1_valid & s1_snoop;

  assign wb_short = enter_needs_wb & (wb_credits[enter_bank] <= {1'b0, wb_others});
  assign table_short = enter_needs_table & (table_credits <= {3'b0, table_others});
  assign response_short = enter_snoop & (response_credits <= {3'b0, response_others});

  // STAGE S1
  logic s1_payload_clk;
  logic stall_next;
  logic s1_older;                                    // kept from the first cycle of the held registration
  logic older;

  assign stall_next = line_conflict | set_conflict | wb_short | table_short | response_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_stall <= 1'b0;
    end
    else if (take) begin
      s1_valid <= s0_valid;
      s1_stall <= s0_valid & stall_next;
    end
    else begin
      s1_stall <= lost | stall_next;
    end
  end

  // AGE AGAINST THE HELD REGISTRATION
  // The lookup at S1 in the first cycle of a held registration entered S1 no later than the edge
  // that took the dma_req, so it was checked without it and counts as older. A lookup that enters
  // S1 later is newer. The age comes from registers only.
  assign older = hold_new | s1_older;
  assign s1_before_hold = s1_valid & older;
  assign probe_before_hold = hold & older;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_older <= 1'b0;
    end
    else begin
      s1_older <= older & !take;
    end
  end

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_advance | rst),
    .test_enable(scan_en),
    .gated_clk(s1_payload_clk)
  );

  always_ff @(posedge s1_payload_clk) begin
    s1_walk <= s0_walk;
    s1_opcode <= s0_opcode;
    s1_line <= s0_addr;
    s1_tag <= s0_tag;
  end

  // STAGE S2, SRAM ACCESS
  logic s2_payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_fire;
    end
  end

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_fire | rst),
    .test_enable(scan_en),
    .gated_clk(s2_payload_clk)
  );

  always_ff @(posedge s2_payload_clk) begin
    s2_walk <= s1_walk;
    s2_opcode <= s1_opcode;
    s2_line <= s1_line;
    s2_tag <= s1_tag;
    s2_took_wb <= s1_needs_wb;
    s2_took_table <= s1_needs_table;
  end

  // STAGE S3, TAG COMPARE IN THE BANK
  logic s3_payload_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid | rst),
    .test_enable(scan_en),
    .gated_clk(s3_payload_clk)
  );

  always_ff @(posedge s3_payload_clk) begin
    s3_walk <= s2_walk;
    s3_opcode <= s2_opcode;
    s3_line <= s2_line;
    s3_tag <= s2_tag;
    s3_took_wb <= s2_took_wb;
    s3_took_table <= s2_took_table;
  end

  // DECISION
  logic        snp_data;
  logic        snp_inv;
  logic        snp_reserved;
  logic [15:0] backptr_field;
  logic [13:0] backptr_index;
  logic [1:0]  backptr_parity;
  logic        parity_fail;
  logic        walk_invalidate;
  logic        update;
  logic        binv;
  logic [2:0]  response_opcode;

  assign snp_data = !s3_walk & (s3_opcode == SNP_DATA);
  assign snp_inv = !s3_walk & (s3_opcode == SNP_INV);
  assign snp_reserved = !s3_walk & (s3_opcode != SNP_DATA) & (s3_opcode != SNP_INV) & (s3_opcode != SNP_CUR);

  assign backptr_field = result_backptr[16*result_way +: 16];
  assign backptr_index = backptr_field[13:0];
  assign backptr_parity = backptr_field[15:14];
  assign parity_fail = (backptr_parity[0] != ^backptr_index[6:0]) | (backptr_parity[1] != ^backptr_index[13:7]);
  assign walk_invalidate = s3_walk & result_hit & ((backptr_index == walk_index) | parity_fail);

  assign update = result_hit & (snp_inv | (snp_data & (result_state == STATE_E)) | walk_invalidate);
  assign binv = result_hit & (snp_inv | walk_invalidate);
  assign s3_wb_return = s3_valid & s3_took_wb & !update;

  always_comb begin
    if (!result_hit) begin
      response_opcode = 3'b000;
    end
    else if (snp_inv) begin
      response_opcode = 3'b001;
    end
    else if (snp_data) begin
      response_opcode = 3'b010;
    end
    else begin
      response_opcode = 3'b011;
    end
  end

  // STAGE S4
  logic s4_payload_clk;
  logic s4_update_flag;
  logic s4_binv_flag;
  logic s4_table_return_flag;
  logic s4_error_opcode_flag;
  logic s4_error_parity_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid | rst),
    .test_enable(scan_en),
    .gated_clk(s4_payload_clk)
  );

  always_ff @(posedge s4_payload_clk) begin
    s4_walk <= s3_walk;
    s4_line <= s3_line;
    s4_tag <= s3_tag;
    s4_response_opcode <= response_opcode;
    s4_rspi <= !result_hit | snp_inv;
    s4_update_flag <= update;
    s4_update_way <= result_way;
    s4_update_word <= snp_data ? {STATE_S, s3_line[41:10]} : 34'b0;
    s4_binv_flag <= binv;
    s4_table_return_flag <= s3_took_table & !binv;
    s4_error_opcode_flag <= snp_reserved;
    s4_error_parity_flag <= s3_walk & result_hit & parity_fail;
  end

  assign s4_update = s4_valid & s4_update_flag;
  assign s4_binv = s4_valid & s4_binv_flag;
  assign s4_table_return = s4_valid & s4_table_return_flag;
  assign s4_error_opcode = s4_valid & s4_error_opcode_flag;
  assign s4_error_parity = s4_valid & s4_error_parity_flag;

endmodule
