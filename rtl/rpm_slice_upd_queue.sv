// Update queue of a slice: an input register and sixteen held notifications.
module rpm_slice_upd_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic        upd_fill,
  input  logic [7:0]  upd_set,
  input  logic [28:0] upd_tag,
  input  logic [5:0]  upd_line,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_fill,
  output logic [7:0]  head_set,
  output logic [28:0] head_tag,
  output logic [5:0]  head_line,
  input  logic [7:0]  lookup_set,
  input  logic [28:0] lookup_tag,
  input  logic [5:0]  lookup_line,
  output logic        lookup_match,
  output logic        lookup_fill,
  output logic        upd_credit
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 44;

  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_valid;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] recent;
  logic [DEPTH-1:0] candidates;
  logic [3:0]       next_read;
  logic [DEPTH-1:0] next_valid;
  logic [WIDTH-1:0] next_head;
  logic [WIDTH-1:0] head_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {upd_fill, upd_set, upd_tag, upd_line};
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clock[index]) begin
      data_q <= in_data;
    end

    assign entry[index] = data_q;

    assign match[index] = entry_valid[index] && entry[index][42:0] == {lookup_set, lookup_tag, lookup_line};
    assign recent[index] = index < write_pointer;
  end

  // POINTERS
  always_comb begin
    next_read = pop ? read_pointer + 4'd1 : read_pointer;
    next_valid = entry_valid;
    if (pop) begin
      next_valid[read_pointer] = 1'b0;
    end
    if (in_valid) begin
      next_valid[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      entry_valid <= '0;
      head_valid <= 1'b0;
      upd_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      read_pointer <= next_read;
      entry_valid <= next_valid;
      head_valid <= next_valid[next_read];
      upd_credit <= pop;
    end
  end

  // The state before the first reset is arbitrary, so the checks wait for one. Only assertions read
  // the flag, so synthesis keeps no register for it.
  bit reset_seen = 1'b0;

  // The queue is the whole notification credit pool, so a push always finds a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(in_valid && entry_valid[write_pointer] && !(pop && read_pointer == write_pointer)));
    end
  end

  // HEAD REGISTER
  // A copy of the head entry, so the update address and the arbiter start at a flop.
  always_comb begin
    next_head = entry[next_read];
    if (in_valid && write_pointer == next_read) begin
      next_head = in_data;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= next_head;
  end

  assign {head_fill, head_set, head_tag, head_line} = head_data;

  // YOUNGEST MATCH
  // Live entries run from the read pointer up to the write pointer and may wrap, so the youngest match is the
  // highest one below the write pointer if there is one, else the highest one overall.
  always_comb begin
    candidates = (|(match & recent)) ? (match & recent) : match;
    lookup_fill = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (candidates[index]) begin
        lookup_fill = entry[index][43];
      end
    end
  end

  assign lookup_match = |match;

endmodule
