`timescale 1ns/10ps
// The simulator's top name is shared with the slice's bench, so the module keeps that name.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 200000;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // 100 MHz shift clock
  always #5 scan_clk = ~scan_clk;

  rpm_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .apb_pclk(1'b0),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_req_valid(4'd0),
    .lk_req_ready(),
    .lk_req_addr(184'd0),
    .lk_req_id(32'd0),
    .lk_rsp_valid(),
    .lk_rsp_id(),
    .lk_rsp_present(),
    .dc_note_valid(1'b0),
    .dc_note_fill(1'b0),
    .dc_note_addr(46'd0),
    .dc_note_credit(),
    .dc_inv_valid(),
    .dc_inv_addr(),
    .dc_inv_credit(1'b0)
  );

  logic driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // STIMULUS
  // Each phase lasts one bound, longer than any chain: zeros, ones, then a pseudo-random
  // pattern. Every chain has its own seed, so a short between two chains shows as wrong data.
  int bound;
  int total;
  logic [15:0] lfsr [CHAINS];

  function automatic logic stimulus(int chain, int cycle);
    if (cycle < bound) return 1'b0;
    if (cycle < 2 * bound) return 1'b1;
    return lfsr[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("shift_cycles=%d", bound)) begin
      $display("scan_shift: no +shift_cycles given");
      $finish;
    end
    total = 4 * bound;
    if (total > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the testbench's %0d", total, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hace1 ^ (16'h1f35 * (chain + 1));

    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle - 1] = scan_out[chain];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
        driven[chain][cycle] = scan_in[chain];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
    @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][total - 1] = scan_out[chain];

    // CHECK
    // A bit driven in cycle c reaches the output in cycle c + length - 1, so the length is
    // measured at the step from zeros to ones, and the polarity from the end of the zeros.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      int mismatches;
      int unknown;
      int checked;
      length = -1;
      polarity = -1;
      mismatches = 0;
      unknown = 0;
      checked = 0;
      if (seen[chain][bound - 1] === 1'b0 || seen[chain][bound - 1] === 1'b1) begin
        polarity = seen[chain][bound - 1];
        for (int cycle = bound; cycle < 2 * bound; cycle++) begin
          if (seen[chain][cycle] !== polarity[0]) begin
            length = cycle - bound + 1;
            break;
          end
        end
      end
      if (length > 0) begin
        for (int cycle = length - 1; cycle < total; cycle++) begin
          checked++;
          if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown++;
          else if (seen[chain][cycle] !== (driven[chain][cycle - length + 1] ^ polarity[0])) mismatches++;
        end
      end
      $display("scan_shift: chain %0d length %0d polarity %0d checked %0d mismatches %0d unknown %0d",
               chain, length, polarity, checked, mismatches, unknown);
    end
    $display("scan_shift: done after %0d cycles", total);
    $finish;
  end

endmodule
