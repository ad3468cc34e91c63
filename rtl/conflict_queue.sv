// DMA lines in flight, one entry per DMA id, with the two compare ports of the ordering rules.
module conflict_queue #(
  parameter int CQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic [5:0]  dma_req_id,
  input  logic [41:0] dma_req_addr,
  input  logic        dma_done_valid,
  output logic        dma_done_ready,
  input  logic [5:0]  dma_done_id,
  input  logic [41:0] probe_line,                    // serialized lookup entering S1
  input  logic        probe_before_hold,             // S1 checks again a lookup older than the held registration
  output logic        probe_match,
  input  logic [41:0] issue_line,                    // back-invalidate next to issue
  input  logic        issue_after_hold,              // decided after the held registration
  output logic        issue_blocked,
  input  logic        s1_before_hold,                // S1 holds a lookup older than the held registration
  input  logic [41:0] s1_line,
  input  logic        s2_valid,
  input  logic [41:0] s2_line,
  input  logic        s3_valid,
  input  logic [41:0] s3_line,
  input  logic        s4_valid,
  input  logic [41:0] s4_line,
  output logic        hold_valid,                    // a registration waits in its port register
  output logic        hold_accept,
  output logic        hold_new,                      // first cycle of the held registration
  output logic [41:0] hold_line,
  input  logic        table_match,                   // back-invalidate of the held line decided before it
  output logic        error_req_range,
  output logic        error_req_live,
  output logic        error_done_free,
  output logic        error_done_range,
  output logic [5:0]  live_count
);

  // ENTRIES
  logic [CQ_DEPTH-1:0] entry_valid;
  logic [41:0]         entry_line [CQ_DEPTH];
  logic [CQ_DEPTH-1:0] entry_write;
  logic [CQ_DEPTH-1:0] entry_free;
  logic [CQ_DEPTH-1:0] probe_hit;
  logic [CQ_DEPTH-1:0] issue_hit;

  // HELD REGISTRATION
  // A dma_req waits here while an older serialized lookup of its line is at S1 to S4, or while
  // its line has a back-invalidate decided before it. A lookup that enters S1 after the dma_req
  // sees it in the hazard check, and a back-invalidate decided after it waits for it. The older
  // lookup at S1 does not see it, or the two would wait on each other.
  logic [63:0] valid_by_id;                          // ids at or above CQ_DEPTH read as free
  logic [5:0]  hold_id;
  logic        hold_in_range;
  logic        hold_live;
  logic        hold_id_done;
  logic        hold_line_wait;
  logic        hold_register;
  logic        hold_drop;
  logic        hold_cancel;
  logic        hold_leave;
  logic        hold_line_clk;

  // HELD COMPLETION
  // A dma_done acts in the cycle after its acceptance. One of the held id that was accepted
  // before the dma_req, or at the same edge, acts first and the registration follows. One
  // accepted after the dma_req ends the held registration, which leaves without an entry and
  // without an error, because the registration may itself wait for a back-invalidate that
  // waits for another dma_done.
  logic       done_valid;
  logic [5:0] done_id;
  logic       done_after_hold;
  logic       done_in_range;
  logic       done_frees;

  logic       req_accept;
  logic       done_accept;

  assign valid_by_id = 64'(entry_valid);
  assign req_accept = dma_req_valid & dma_req_ready;
  assign done_accept = dma_done_valid & dma_done_ready;
  assign hold_accept = req_accept;

  assign hold_in_range = hold_id < 6'(CQ_DEPTH);
  assign hold_live = valid_by_id[hold_id];
  assign hold_id_done = done_valid & (done_id == hold_id);
  assign hold_line_wait = (s1_before_hold & (s1_line == hold_line))
                        | (s2_valid & (s2_line == hold_line))
                        | (s3_valid & (s3_line == hold_line))
                        | (s4_valid & (s4_line == hold_line))
                        | table_match;
  assign hold_drop = hold_valid & (!hold_in_range | (!hold_id_done & hold_live));
  assign hold_register = hold_valid & hold_in_range & !hold_id_done & !hold_live & !hold_line_wait;
  assign hold_cancel = hold_valid & hold_id_done & done_after_hold;
  assign hold_leave = hold_drop | hold_register | hold_cancel;

  assign error_req_range = hold_valid & !hold_in_range;
  assign error_req_live = hold_valid & hold_in_range & !hold_id_done & hold_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_new <= 1'b0;
      dma_req_ready <= 1'b0;
    end
    else begin
      hold_valid <= req_accept | (hold_valid & !hold_leave);
      hold_new <= req_accept;
      dma_req_ready <= clear_done & !req_accept & !(hold_valid & !hold_leave);
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(req_accept | rst),
    .test_enable(scan_en),
    .gated_clk(hold_line_clk)
  );

  always_ff @(posedge hold_line_clk) begin
    hold_id <= dma_req_id;
    hold_line <= dma_req_addr;
  end

  // COMPLETION
  // A dma_done never waits on device requests or on a held dma_req, because a device
  // allocation or the held registration may itself wait for a back-invalidate that waits for
  // this dma_done.
  assign done_in_range = done_id < 6'(CQ_DEPTH);
  assign done_frees = done_valid & valid_by_id[done_id];

  assign error_done_range = done_valid & !done_in_range;
  assign error_done_free = done_valid & done_in_range & !valid_by_id[done_id] & !hold_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_after_hold <= 1'b0;
      done_id <= '0;
      dma_done_ready <= 1'b0;
    end
    else begin
      done_valid <= done_accept;
      if (done_accept) begin
        done_id <= dma_done_id;
        done_after_hold <= hold_valid & !hold_leave;
      end
      dma_done_ready <= clear_done & !done_accept;
    end
  end

  for (genvar entry = 0; entry < CQ_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [41:0] line;

    assign entry_write[entry] = hold_register & (hold_id == 6'(entry));
    assign entry_free[entry] = done_valid & (done_id == 6'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
      end
      else if (entry_write[entry]) begin
        entry_valid[entry] <= 1'b1;
      end
      else if (entry_free[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry] | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= hold_line;
    end

    assign entry_line[entry] = line;

    assign probe_hit[entry] = entry_valid[entry] & (entry_line[entry] == probe_line);
    assign issue_hit[entry] = entry_valid[entry] & (entry_line[entry] == issue_line);
  end

  // COMPARE PORTS
  assign probe_match = (|probe_hit) | (hold_valid & !probe_before_hold & (hold_line == probe_line));
  assign issue_blocked = (|issue_hit) | (hold_valid & issue_after_hold & (hold_line == issue_line));

  // REGISTERED DMA IDS
  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
    end
    else begin
      live_count <= live_count + {5'b0, hold_register} - {5'b0, done_frees};
    end
  end

endmodule
