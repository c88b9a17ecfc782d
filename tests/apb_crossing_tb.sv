`timescale 1ns/1ps
module apb_crossing_tb;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam int REPORT_LIMIT = 5;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.4445 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // APB PORT
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // CROSSING
  wire core_rst_n;
  wire core_active;
  wire apb_rst_n;
  wire access_req;
  wire access_write;
  wire [9:0] access_addr;
  wire [1:0] access_wdata;
  wire access_ack;
  wire [31:0] access_rdata;
  wire access_error;

  rpm_top_reset u_reset (
    .clk          (clk),
    .apb_clk      (apb_pclk),
    .rst_n        (rst_n),
    .apb_presetn  (apb_presetn),
    .scan_mode    (1'b0),
    .init_done    (8'hFF),
    .core_rst_n   (core_rst_n),
    .core_active  (core_active),
    .slice_rst_n  (),
    .lookup_allow (),
    .init_all     (),
    .apb_rst_n    (apb_rst_n)
  );

  rpm_top_apb u_apb (
    .apb_clk      (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .core_active  (core_active)
  );

  rpm_top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .lookup_accepted  (4'd0),
    .present_response (4'd0),
    .fill_accepted    (1'b0),
    .evict_accepted   (1'b0),
    .inv_sent         (1'b0),
    .note_error       (1'b0),
    .credit_error     (1'b0),
    .init_all         (1'b1),
    .inv_credits_held (5'd16)
  );

  // CHECKS AT THE CROSSING
  // From the clock edge at which the acknowledge rises until the request has fallen, the snapshot
  // and its error bit keep the value taken at that edge, and a request is acknowledged once.
  int snapshot_faults = 0;
  int repeat_faults = 0;
  int cases = 0;
  int acknowledged = 0;
  bit held = 1'b0;
  bit request_q = 1'b0;
  bit ack_q = 1'b0;
  int acks = 0;
  logic [32:0] taken;

  always @(posedge clk) begin
    if (access_req === 1'b1 && request_q == 1'b0) acks = 0;
    if (access_ack === 1'b1 && ack_q == 1'b0) begin
      acks++;
      acknowledged++;
      if (acks > 1) begin
        repeat_faults++;
        if (repeat_faults <= REPORT_LIMIT)
          $display("FAIL acknowledge: request acknowledged %0d times (at %0t)", acks, $time);
      end
      if (access_req === 1'b1) begin
        held = 1'b1;
        taken = {access_error, access_rdata};
      end
    end else if (held && access_req === 1'b1 && {access_error, access_rdata} !== taken) begin
      snapshot_faults++;
      if (snapshot_faults <= REPORT_LIMIT)
        $display("FAIL snapshot: %h/%b became %h/%b with the request and the acknowledge up (at %0t)",
                 taken[31:0], taken[32], access_rdata, access_error, $time);
      taken = {access_error, access_rdata};
    end
    if (access_req !== 1'b1) held = 1'b0;
    request_q = (access_req === 1'b1);
    ack_q = (access_ack === 1'b1);
  end

  // APB MASTER
  task automatic apb_setup(bit write, bit [11:0] addr, bit [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
  endtask

  task automatic apb_complete(output bit [31:0] data, output bit err);
    int waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(posedge apb_pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) $display("FAIL apb: access not completed within 200 APB cycles");
    data = apb_prdata;
    err = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] data, output bit err);
    apb_setup(write, addr, wdata);
    @(posedge apb_pclk);
    #0.01;
    apb_complete(data, err);
  endtask

  // One access of CTRL with rst_n low for `length` core cycles, falling `offset` clock edges plus
  // `fraction` ns after the APB edge that raises the request. A read of CTRL (0) ends with 0, with
  // PSLVERR low or high. A write of 0, taken before the reset, is not taken again after it.
  int outcome_faults = 0;
  int errors_seen = 0;

  task automatic access_case(bit write, int offset, real fraction, int length);
    bit [31:0] data;
    bit err;
    cases++;
    if (!write) begin
      apb_access(1'b1, REG_CTRL, 32'd0, data, err);
      if (err) $display("FAIL apb: write of CTRL before the case ended with PSLVERR");
    end
    apb_setup(write, REG_CTRL, 32'd0);
    @(posedge apb_pclk);
    repeat (offset) @(posedge clk);
    #(fraction);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    apb_complete(data, err);
    if (err) errors_seen++;
    repeat (8) @(posedge clk);
    if (!write && data !== 32'd0) begin
      outcome_faults++;
      if (outcome_faults <= REPORT_LIMIT)
        $display("FAIL outcome: read of CTRL (0), reset of %0d cycles at offset %0d+%0.2f ns: PRDATA %h PSLVERR %b",
                 length, offset, fraction, data, err);
    end
    if (write) begin
      apb_access(1'b0, REG_CTRL, 32'd0, data, err);
      if (err || data !== 32'd1) begin
        outcome_faults++;
        if (outcome_faults <= REPORT_LIMIT)
          $display("FAIL outcome: CTRL %h PSLVERR %b after a write of 0 across a reset of %0d cycles at offset %0d+%0.2f ns",
                   data, err, length, offset, fraction);
      end
    end
  endtask

  initial begin
    bit [31:0] data;
    bit err;
    #(20.2);
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (int write = 0; write <= 1; write++) begin
      for (int length = 4; length <= 40; length += 36) begin
        for (int offset = 0; offset <= 40; offset++) begin
          access_case(write[0], offset, 0.1, length);
          access_case(write[0], offset, 0.5, length);
        end
      end
    end
    apb_access(1'b0, 12'h000, 32'd0, data, err);
    if (err || data !== 32'h5250_4D01) begin
      outcome_faults++;
      $display("FAIL outcome: ID %h PSLVERR %b after the cases", data, err);
    end
    $display("apb_crossing: %0d cases, %0d acknowledges, %0d ended with PSLVERR", cases, acknowledged, errors_seen);
    if (snapshot_faults == 0) $display("PASS snapshot: held from the acknowledge until the request fell");
    else $display("FAIL snapshot: %0d changes while the request and the acknowledge were up", snapshot_faults);
    if (repeat_faults == 0) $display("PASS acknowledge: every request acknowledged at most once");
    else $display("FAIL acknowledge: %0d requests acknowledged again", repeat_faults);
    if (outcome_faults == 0) $display("PASS outcome: every access ended with its snapshot or PSLVERR");
    else $display("FAIL outcome: %0d accesses", outcome_faults);
    if (snapshot_faults == 0 && repeat_faults == 0 && outcome_faults == 0) $display("apb_crossing: PASS");
    else $display("apb_crossing: FAIL");
    $finish;
  end

endmodule
