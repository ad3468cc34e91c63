// Bank grant and the 2x4 crossbar between the two lookup pipes and the four tag banks.
module bank_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             s1_pending,
  input  logic [41:0]      s1_line,
  input  logic             s1_needs_wb,
  input  logic             s1_needs_table,
  output logic             s1_fire,
  input  logic             d1_valid,
  input  logic             d1_pending,
  input  logic [41:0]      d1_line,
  input  logic             d1_allocation,
  input  logic             d1_table_claim,
  input  logic             d1_urgent,
  output logic             d1_fire,
  input  logic [4:0]       table_credits,
  input  logic [3:0]       bank_wb_full,
  output logic [3:0]       bank_read_valid,
  output logic [3:0][7:0]  bank_read_set,
  output logic [3:0][31:0] bank_read_tag,
  output logic [3:0]       bank_credit_take,
  output logic [3:0]       bank_credit_return,
  input  logic [3:0]       bank_result_hit,
  input  logic [3:0][1:0]  bank_result_way,
  input  logic [3:0][1:0]  bank_result_state,
  input  logic [3:0][1:0]  bank_result_fill_way,
  input  logic [3:0]       bank_result_victim_valid,
  input  logic [3:0][31:0] bank_result_victim_tag,
  input  logic [3:0][63:0] bank_result_backptr,
  input  logic [3:0][2:0]  bank_result_lru,
  output logic [3:0]       bank_update_valid,
  output logic [3:0][7:0]  bank_update_set,
  output logic [3:0][1:0]  bank_update_way,
  output logic [3:0][33:0] bank_update_word,
  output logic [3:0]       bank_update_backptr_write,
  output logic [3:0][63:0] bank_update_backptr_word,
  output logic [3:0][2:0]  bank_update_lru,
  input  logic [1:0]       s3_bank,
  output logic             s3_hit,
  output logic [1:0]       s3_way,
  output logic [1:0]       s3_state,
  output logic [63:0]      s3_backptr,
  input  logic [1:0]       d3_bank,
  output logic             d3_hit,
  output logic [1:0]       d3_way,
  output logic [1:0]       d3_fill_way,
  output logic             d3_victim_valid,
  output logic [31:0]      d3_victim_tag,
  output logic [63:0]      d3_backptr,
  output logic [2:0]       d3_lru,
  input  logic             s4_update,
  input  logic [41:0]      s4_line,
  input  logic [1:0]       s4_update_way,
  input  logic [33:0]      s4_update_word,
  input  logic             s4_wb_return,
  input  logic             d4_update,
  input  logic [41:0]      d4_line,
  input  logic [1:0]       d4_update_way,
  input  logic [33:0]      d4_update_word,
  input  logic             d4_backptr_write,
  input  logic [63:0]      d4_backptr_word,
  input  logic [2:0]       d4_lru,
  input  logic             d4_wb_return
);

  // BANK GRANT
  // The serialized lookup has the bank unless the device request has waited its four cycles.
  // When the serialized pipe takes a table entry while an allocation waits at D1, the turn passes
  // to the device, and S1 takes no further entry until that allocation has taken one, whatever
  // stalls it, unless it waits on its own line's back-invalidate. A SnpInv stream in other banks
  // therefore cannot hold an allocation for ever.
  logic [1:0] s1_bank;
  logic [1:0] d1_bank;
  logic       same_bank;
  logic       table_last;
  logic       table_contest;
  logic       device_turn;
  logic       table_kept;

  assign s1_bank = s1_line[1:0];
  assign d1_bank = d1_line[1:0];
  assign same_bank = s1_bank == d1_bank;
  assign table_last = table_credits < 5'd2;
  assign table_contest = s1_needs_table & d1_allocation & table_last;
  assign table_kept = s1_needs_table & device_turn & d1_table_claim;

  assign s1_fire = s1_pending & !bank_wb_full[s1_bank] & !(d1_pending & d1_urgent & same_bank) & !table_kept;
  assign d1_fire = d1_pending & !bank_wb_full[d1_bank] & !(s1_fire & (same_bank | table_contest));

  // TABLE TURN
  always_ff @(posedge clk) begin
    if (rst) begin
      device_turn <= 1'b0;
    end
    else if (d1_fire & d1_allocation) begin
      device_turn <= 1'b0;
    end
    else if (s1_fire & s1_needs_table & d1_valid & d1_allocation) begin
      device_turn <= 1'b1;
    end
  end

  // READ REQUESTS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_valid[bank] = (s1_fire & (s1_bank == 2'(bank))) | (d1_fire & (d1_bank == 2'(bank)));
      bank_read_set[bank] = (s1_fire & (s1_bank == 2'(bank))) ? s1_line[9:2] : d1_line[9:2];
      bank_read_tag[bank] = (s1_fire & (s1_bank == 2'(bank))) ? s1_line[41:10] : d1_line[41:10];
      bank_credit_take[bank] = (s1_fire & s1_needs_wb & (s1_bank == 2'(bank))) | (d1_fire & (d1_bank == 2'(bank)));
    end
  end

  // RESULTS BACK TO THE PIPES
  assign s3_hit = bank_result_hit[s3_bank];
  assign s3_way = bank_result_way[s3_bank];
  assign s3_state = bank_result_state[s3_bank];
  assign s3_backptr = bank_result_backptr[s3_bank];

  assign d3_hit = bank_result_hit[d3_bank];
  assign d3_way = bank_result_way[d3_bank];
  assign d3_fill_way = bank_result_fill_way[d3_bank];
  assign d3_victim_valid = bank_result_victim_valid[d3_bank];
  assign d3_victim_tag = bank_result_victim_tag[d3_bank];
  assign d3_backptr = bank_result_backptr[d3_bank];
  assign d3_lru = bank_result_lru[d3_bank];

  // UPDATES INTO THE WRITE BUFFERS
  // Both pipes are equally deep from read to update, so a bank never gets two in one cycle.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_update_valid[bank] = (s4_update & (s4_line[1:0] == 2'(bank))) | (d4_update & (d4_line[1:0] == 2'(bank)));
      bank_update_set[bank] = (s4_update & (s4_line[1:0] == 2'(bank))) ? s4_line[9:2] : d4_line[9:2];
      bank_update_way[bank] = (s4_update & (s4_line[1:0] == 2'(bank))) ? s4_update_way : d4_update_way;
      bank_update_word[bank] = (s4_update & (s4_line[1:0] == 2'(bank))) ? s4_update_word : d4_update_word;
      bank_update_backptr_write[bank] = d4_backptr_write & (d4_line[1:0] == 2'(bank));
      bank_update_backptr_word[bank] = d4_backptr_word;
      bank_update_lru[bank] = d4_lru;
      bank_credit_return[bank] = (s4_wb_return & (s4_line[1:0] == 2'(bank))) | (d4_wb_return & (d4_line[1:0] == 2'(bank)));
    end
  end

endmodule
