// Control, status and event-counter registers in the core clock domain, read by snapshot.
module rpm_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [1:0]  access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error,
  input  logic [3:0]  lookup_accepted,
  input  logic [3:0]  present_response,
  input  logic        fill_accepted,
  input  logic        evict_accepted,
  input  logic        inv_sent,
  input  logic        note_error,
  input  logic        credit_error,
  input  logic        init_all,
  input  logic [4:0]  inv_credits_held
);

  localparam logic [9:0]  WORD_ID            = 10'd0;
  localparam logic [9:0]  WORD_CTRL          = 10'd1;
  localparam logic [9:0]  WORD_STATUS        = 10'd2;
  localparam logic [9:0]  WORD_COUNT_CLEAR   = 10'd3;
  localparam logic [9:0]  WORD_LOOKUP_COUNT  = 10'd4;
  localparam logic [9:0]  WORD_PRESENT_COUNT = 10'd5;
  localparam logic [9:0]  WORD_FILL_COUNT    = 10'd6;
  localparam logic [9:0]  WORD_EVICT_COUNT   = 10'd7;
  localparam logic [9:0]  WORD_INV_COUNT     = 10'd8;
  localparam logic [9:0]  WORD_ERROR_LOG     = 10'd9;
  localparam logic [31:0] ID_VALUE           = 32'h5250_4D01;

  logic        request_seen;
  logic        start;
  logic        write_strobe;
  logic        count_clear;
  logic [1:0]  error_clear;
  logic        mapped;
  logic [31:0] read_value;

  logic [3:0]  lookup_event_q;
  logic [3:0]  present_event_q;
  logic        fill_event_q;
  logic        evict_event_q;
  logic        inv_event_q;
  logic        note_error_q;
  logic        credit_error_q;
  logic [2:0]  lookup_step;
  logic [2:0]  present_step;

  logic        count_enable_q;
  logic [31:0] lookup_count_q;
  logic [31:0] present_count_q;
  logic [31:0] fill_count_q;
  logic [31:0] evict_count_q;
  logic [31:0] inv_count_q;
  logic [1:0]  error_log_q;

  // REQUEST SYNCHRONISER
  rpm_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (access_req),
    .q   (request_seen)
  );

  // A request is taken once, and only while the core logic is out of reset. The acknowledge stays up,
  // through a core reset too, until the request has fallen, so from the acknowledge until then the
  // snapshot and its error bit hold the value that the APB side samples.
  assign start = rst_n & request_seen & ~access_ack;
  assign write_strobe = start & access_write;
  assign count_clear = write_strobe & (access_addr == WORD_COUNT_CLEAR) & access_wdata[0];
  assign error_clear = (write_strobe && access_addr == WORD_ERROR_LOG) ? access_wdata[1:0] : 2'b00;

  // READ SNAPSHOT
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CTRL:          read_value = {31'd0, count_enable_q};
      WORD_STATUS:        read_value = {19'd0, inv_credits_held, 7'd0, init_all};
      WORD_COUNT_CLEAR:   read_value = 32'd0;
      WORD_LOOKUP_COUNT:  read_value = lookup_count_q;
      WORD_PRESENT_COUNT: read_value = present_count_q;
      WORD_FILL_COUNT:    read_value = fill_count_q;
      WORD_EVICT_COUNT:   read_value = evict_count_q;
      WORD_INV_COUNT:     read_value = inv_count_q;
      WORD_ERROR_LOG:     read_value = {30'd0, error_log_q};
      default:            mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      access_ack <= 1'b0;
    end else if (start) begin
      access_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_rdata <= read_value;
      access_error <= ~mapped;
    end
  end

  // CONTROL AND ERROR LOG
  // An error in the same cycle as its clear stays logged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable_q <= 1'b1;
      error_log_q <= 2'b00;
    end else begin
      if (write_strobe && access_addr == WORD_CTRL) begin
        count_enable_q <= access_wdata[0];
      end
      error_log_q <= (error_log_q & ~error_clear) | {credit_error_q, note_error_q};
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event_q <= '0;
      present_event_q <= '0;
      fill_event_q <= 1'b0;
      evict_event_q <= 1'b0;
      inv_event_q <= 1'b0;
      note_error_q <= 1'b0;
      credit_error_q <= 1'b0;
    end else begin
      lookup_event_q <= lookup_accepted;
      present_event_q <= present_response;
      fill_event_q <= fill_accepted;
      evict_event_q <= evict_accepted;
      inv_event_q <= inv_sent;
      note_error_q <= note_error;
      credit_error_q <= credit_error;
    end
  end

  assign lookup_step = {2'd0, lookup_event_q[0]} + {2'd0, lookup_event_q[1]} + {2'd0, lookup_event_q[2]} + {2'd0, lookup_event_q[3]};
  assign present_step = {2'd0, present_event_q[0]} + {2'd0, present_event_q[1]} + {2'd0, present_event_q[2]} + {2'd0, present_event_q[3]};

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      lookup_count_q <= '0;
      present_count_q <= '0;
      fill_count_q <= '0;
      evict_count_q <= '0;
      inv_count_q <= '0;
    end else if (count_enable_q) begin
      lookup_count_q <= lookup_count_q + {29'd0, lookup_step};
      present_count_q <= present_count_q + {29'd0, present_step};
      fill_count_q <= fill_count_q + {31'd0, fill_event_q};
      evict_count_q <= evict_count_q + {31'd0, evict_event_q};
      inv_count_q <= inv_count_q + {31'd0, inv_event_q};
    end
  end

endmodule
