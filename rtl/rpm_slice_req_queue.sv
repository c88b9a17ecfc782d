// Lookup request queue of a slice: an input register and six entries.
module rpm_slice_req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [7:0]  req_set,
  input  logic [28:0] req_tag,
  input  logic [5:0]  req_line,
  input  logic [1:0]  req_port,
  input  logic [7:0]  req_id,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_set,
  output logic [28:0] head_tag,
  output logic [5:0]  head_line,
  output logic [1:0]  head_port,
  output logic [7:0]  head_id,
  output logic        req_credit
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 53;

  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       next_read;
  logic [WIDTH-1:0] next_head;
  logic [WIDTH-1:0] head_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {req_set, req_tag, req_line, req_port, req_id};
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clock[index]) begin
      data_q <= in_data;
    end

    assign entry[index] = data_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
      req_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      read_pointer <= next_read;
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      req_credit <= pop;
    end
  end

  // The state before the first reset is arbitrary, so the checks wait for one. Only assertions read
  // the flag, so synthesis keeps no register for it.
  bit reset_seen = 1'b0;

  // The top sends only with a credit, so the queue can never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(in_valid && count == 3'(DEPTH)));
      assert (!(pop && count == 3'd0));
    end
  end

  // HEAD REGISTER
  // The head is kept in a register of its own so the stage-3 compares and the macro address start at a flop.
  always_comb begin
    next_read = read_pointer;
    if (pop) begin
      next_read = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
    end
    next_head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (next_read == 3'(index)) begin
        next_head = entry[index];
      end
    end
    if (in_valid && write_pointer == next_read) begin
      next_head = in_data;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= next_head;
  end

  assign head_valid = count != 3'd0;
  assign {head_set, head_tag, head_line, head_port, head_id} = head_data;

endmodule
