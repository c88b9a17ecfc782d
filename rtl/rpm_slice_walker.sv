// Eviction walker: victim regions, their invalidations, pending fills and credit acknowledgements.
module rpm_slice_walker #(
  parameter int WALK_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [7:0]              probe_set,
  input  logic [28:0]             probe_tag,
  input  logic [5:0]              lookup_line,
  output logic [WALK_ENTRIES-1:0] probe_match,
  output logic                    probe_hit,
  output logic                    probe_present,
  output logic                    has_free,
  output logic                    install_request,
  output logic [WALK_ENTRIES-1:0] install_entry,
  output logic [7:0]              install_set,
  output logic [28:0]             install_tag,
  input  logic                    op_prepare,
  input  logic [WALK_ENTRIES-1:0] op_entry,
  input  logic [7:0]              op_set,
  input  logic [5:0]              op_line,
  input  logic                    op_capture,
  input  logic                    op_reuse,
  input  logic                    op_free,
  input  logic                    op_pend,
  input  logic                    op_evict,
  input  logic [28:0]             victim_tag,
  input  logic [63:0]             victim_vector,
  output logic [63:0]             op_pend_vector,
  output logic [WALK_ENTRIES-1:0] pend_nonzero,
  input  logic                    inv_credit_pulse,
  input  logic                    inv_ack_pulse,
  output logic                    inv_valid,
  output logic [7:0]              inv_set,
  output logic [28:0]             inv_tag,
  output logic [5:0]              inv_line
);

  localparam int ENTRIES = WALK_ENTRIES;
  localparam int INDEX_BITS = (ENTRIES > 8) ? 4 : (ENTRIES > 4) ? 3 : 2;
  // Acknowledgements owed: 16 commands held by the controller and 2 still in the top's buffer for this slice.
  localparam int ACK_DEPTH = 18;

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_set [ENTRIES];
  logic [28:0]        entry_tag [ENTRIES];
  logic [63:0]        unsent [ENTRIES];
  logic [63:0]        pend [ENTRIES];

  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] capture_target;   // entry that takes a victim in the coming write cycle
  logic [ENTRIES-1:0] has_unsent;
  logic [ENTRIES-1:0] walk_done;
  logic [ENTRIES-1:0] install_ready;
  logic [ENTRIES-1:0] install_next;
  logic [7:0]         install_set_next;
  logic [28:0]        install_tag_next;
  logic [ENTRIES-1:0] probe_bit;
  logic [ENTRIES-1:0] capture;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0] ack_entry;
  logic [63:0]        op_mask;

  logic [ENTRIES-1:0]    current;
  logic                  current_active;
  logic [63:0]           current_unsent;
  logic [7:0]            current_set;
  logic [28:0]           current_tag;
  logic [INDEX_BITS-1:0] current_index;
  logic [ENTRIES-1:0]    next_current;
  logic [7:0]            group_any;
  logic [2:0]            group_low [8];
  logic [2:0]            send_group;
  logic [5:0]            send_line;
  logic [63:0]           send_mask;
  logic                  send;
  logic [1:0]            credits;

  logic [INDEX_BITS-1:0] ack_fifo [ACK_DEPTH];
  logic [4:0]            ack_write;
  logic [4:0]            ack_read;
  logic [4:0]            ack_count;
  logic                  ack_pop;
  logic [INDEX_BITS-1:0] ack_head;

  // LOWEST FREE ENTRY
  always_comb begin
    free_entry = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_entry = '0;
        free_entry[index] = 1'b1;
      end
    end
  end

  assign has_free = ~&entry_valid;
  assign op_mask = 64'd1 << op_line;

  // CAPTURE TARGET
  // The free entries and the install entry hold from the read cycle to the write cycle, so the target is taken
  // a cycle early.
  always_ff @(posedge clk) begin
    if (op_prepare) begin
      capture_target <= op_reuse ? op_entry : free_entry;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        key_clock;
    logic        vector_clock;
    logic        pend_change;
    logic        evict_change;
    logic        send_change;
    logic [63:0] evict_mask;
    logic [63:0] send_clear;
    logic [7:0]  set_q;
    logic [28:0] tag_q;
    logic [63:0] present_q;
    logic [63:0] unsent_q;
    logic [63:0] pend_q;
    logic        valid_q;
    logic [63:0] visible;
    logic [4:0]  outstanding_q;

    assign capture[index] = op_capture && capture_target[index];
    assign release_entry[index] = op_free && op_entry[index];
    assign pend_change = op_pend && op_entry[index];
    assign evict_change = op_evict && op_entry[index];
    assign send_change = send && current[index];
    assign evict_mask = evict_change ? op_mask : 64'd0;
    assign send_clear = send_change ? send_mask : 64'd0;
    assign ack_entry[index] = ack_pop && ack_head == INDEX_BITS'(index);

    rpm_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (capture[index]),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    rpm_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (capture[index] || pend_change || evict_change || send_change),
      .test_enable (scan_en),
      .gated_clk   (vector_clock)
    );

    always_ff @(posedge key_clock) begin
      set_q <= op_set;
      tag_q <= victim_tag;
    end

    // An evict clears the line in all three vectors, whether or not its invalidation has gone out.
    always_ff @(posedge vector_clock) begin
      if (capture[index]) begin
        present_q <= victim_vector;
        unsent_q <= victim_vector;
        pend_q <= 64'd0;
      end else begin
        present_q <= present_q & ~evict_mask;
        unsent_q <= unsent_q & ~evict_mask & ~send_clear;
        pend_q <= (pend_q & ~evict_mask) | (pend_change ? op_mask : 64'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        outstanding_q <= 5'd0;
      end else begin
        if (capture[index]) begin
          valid_q <= 1'b1;
        end else if (release_entry[index]) begin
          valid_q <= 1'b0;
        end
        outstanding_q <= outstanding_q + {4'd0, send_change} - {4'd0, ack_entry[index]};
      end
    end

    assign entry_valid[index] = valid_q;
    assign entry_set[index] = set_q;
    assign entry_tag[index] = tag_q;
    assign unsent[index] = unsent_q;
    assign pend[index] = pend_q;

    assign has_unsent[index] = valid_q && |unsent_q;
    assign walk_done[index] = valid_q && ~|unsent_q && outstanding_q == 5'd0;

    // LOOKUP AND UPDATE PROBE
    assign pend_nonzero[index] = |pend_q;
    assign probe_match[index] = valid_q && set_q == probe_set && tag_q == probe_tag;
    assign visible = present_q | pend_q;
    assign probe_bit[index] = visible[lookup_line];
  end

  assign probe_hit = |probe_match;
  assign probe_present = |(probe_match & probe_bit);

  // INSTALL REQUEST
  // Registered to keep the walker out of the macro address path. An entry that is installed or recaptured in
  // this cycle is left out, so a stale copy never starts a second install. Set and tag of an entry change only
  // at its capture, so the registered copies stay true while the choice stands.
  always_comb begin
    install_ready = walk_done & ~capture & ~release_entry;
    install_next = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (install_ready[index]) begin
        install_next = '0;
        install_next[index] = 1'b1;
      end
    end
    install_set_next = 8'd0;
    install_tag_next = 29'd0;
    op_pend_vector = 64'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      install_set_next = install_set_next | ({8{install_next[index]}} & entry_set[index]);
      install_tag_next = install_tag_next | ({29{install_next[index]}} & entry_tag[index]);
      op_pend_vector = op_pend_vector | ({64{op_entry[index]}} & pend[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_request <= 1'b0;
      install_entry <= '0;
    end else begin
      install_request <= |install_ready;
      install_entry <= install_next;
    end
  end

  always_ff @(posedge clk) begin
    install_set <= install_set_next;
    install_tag <= install_tag_next;
  end

  // SEND SELECT
  // One entry is walked at a time. The next one, lowest index first, is chosen in the cycle after it runs dry.
  always_comb begin
    next_current = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (has_unsent[index]) begin
        next_current = '0;
        next_current[index] = 1'b1;
      end
    end
  end

  assign current_active = |(current & has_unsent);

  always_comb begin
    current_unsent = 64'd0;
    current_set = 8'd0;
    current_tag = 29'd0;
    current_index = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (current[index]) begin
        current_unsent = current_unsent | unsent[index];
        current_set = current_set | entry_set[index];
        current_tag = current_tag | entry_tag[index];
        current_index = current_index | INDEX_BITS'(index);
      end
    end
  end

  // LOWEST UNSENT LINE
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |current_unsent[8*group +: 8];
      group_low[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (current_unsent[8*group+bit_index]) begin
          group_low[group] = 3'(bit_index);
        end
      end
    end
    send_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        send_group = 3'(group);
      end
    end
  end

  assign send_line = {send_group, group_low[send_group]};
  assign send_mask = 64'd1 << send_line;
  // A send also needs a free acknowledge place, since acknowledges can lag the top's credits.
  assign send = current_active && credits != 2'd0 && ack_count != 5'(ACK_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      credits <= 2'd2;
      inv_valid <= 1'b0;
    end else begin
      if (!current_active) begin
        current <= next_current;
      end
      credits <= credits + {1'b0, inv_credit_pulse} - {1'b0, send};
      inv_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      inv_set <= current_set;
      inv_tag <= current_tag;
      inv_line <= send_line;
    end
  end

  // ACKNOWLEDGE FIFO
  assign ack_pop = inv_ack_pulse && ack_count != 5'd0;

  always_comb begin
    ack_head = ack_fifo[0];
    for (int index = 1; index < ACK_DEPTH; index++) begin
      if (ack_read == 5'(index)) begin
        ack_head = ack_fifo[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ACK_DEPTH; index++) begin
      if (send && ack_write == 5'(index)) begin
        ack_fifo[index] <= current_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_write <= 5'd0;
      ack_read <= 5'd0;
      ack_count <= 5'd0;
    end else begin
      if (send) begin
        ack_write <= (ack_write == 5'(ACK_DEPTH - 1)) ? 5'd0 : ack_write + 5'd1;
      end
      if (ack_pop) begin
        ack_read <= (ack_read == 5'(ACK_DEPTH - 1)) ? 5'd0 : ack_read + 5'd1;
      end
      ack_count <= ack_count + {4'd0, send} - {4'd0, ack_pop};
    end
  end

  // The state before the first reset is arbitrary, so the checks wait for one. Only assertions read
  // the flag, so synthesis keeps no register for it.
  bit reset_seen = 1'b0;

  // The top holds 16 invalidation credits in all and two buffer slots for the slice, so neither count can
  // overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(inv_credit_pulse && credits == 2'd2 && !send));
      assert (!(send && ack_count == 5'(ACK_DEPTH) && !ack_pop));
      assert (!(inv_ack_pulse && ack_count == 5'd0));
    end
  end

endmodule
