`timescale 1ns/1ps

module rpm_tb;
  import rpm_ref_model_pkg::*;

  // LANE MODES
  localparam int LANE_OFF = 0;
  localparam int LANE_OWN = 1;     // own slice (lane_slice), known and random lines
  localparam int LANE_KNOWN = 2;   // lines notified since reset, some pool lines
  localparam int LANE_ANY = 3;     // any address
  localparam int LANE_RECENT = 4;  // the last few notified lines

  // REGISTERS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_COUNT_CLEAR = 12'h00C;
  localparam bit [11:0] REG_LOOKUP_COUNT = 12'h010;
  localparam bit [11:0] REG_PRESENT_COUNT = 12'h014;
  localparam bit [11:0] REG_FILL_COUNT = 12'h018;
  localparam bit [11:0] REG_EVICT_COUNT = 12'h01C;
  localparam bit [11:0] REG_INV_COUNT = 12'h020;
  localparam bit [11:0] REG_ERROR_LOG = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h5250_4D01;
  // The logic behind the ports enters a core reset at the third clock edge after rst_n falls: two
  // synchroniser flops and the reset register (specification, Resets). lk_req_ready must be low from
  // that cycle on, and a lookup taken before it is in flight and dropped.
  localparam int LOGIC_RESET_CYCLES = 3;

  // CLOCKS AND RESETS
  real period_ns = 0.889;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // DUT PORTS
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [3:0] lk_req_valid = '0;
  wire [3:0] lk_req_ready;
  logic [183:0] lk_req_addr = '0;
  logic [31:0] lk_req_id = '0;
  wire [3:0] lk_rsp_valid;
  wire [31:0] lk_rsp_id;
  wire [3:0] lk_rsp_present;
  logic dc_note_valid = 1'b0;
  logic dc_note_fill = 1'b0;
  logic [45:0] dc_note_addr = '0;
  wire dc_note_credit;
  wire dc_inv_valid;
  wire [45:0] dc_inv_addr;
  logic dc_inv_credit = 1'b0;

  rpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_addr(lk_req_addr),
    .lk_req_id(lk_req_id),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_id(lk_rsp_id),
    .lk_rsp_present(lk_rsp_present),
    .dc_note_valid(dc_note_valid),
    .dc_note_fill(dc_note_fill),
    .dc_note_addr(dc_note_addr),
    .dc_note_credit(dc_note_credit),
    .dc_inv_valid(dc_inv_valid),
    .dc_inv_addr(dc_inv_addr),
    .dc_inv_credit(dc_inv_credit)
  );

  // RUN STATE
  longint cyc = 0;                 // core cycle in progress
  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  bit [63:0] rng = 64'h2545_F491_4F6C_DD1D;
  rpm_map_model map = new();
  rpm_dram_cache_model dram = new();

  // LANES
  typedef struct {
    longint at;
    bit [45:0] addr;
    longint check_at;
    int max_latency;               // 0: no bound of its own
  } lookup_item_t;

  typedef struct {
    bit valid;
    bit [45:0] addr;
    longint accepted;
    int slice;
    answer_t answer;
    bit exact;
    bit contended;
    bit orphan;                    // accepted before a core reset: may be lost, answer not judged
    int max_latency;
  } pending_t;

  bit lane_busy [4];
  bit [45:0] lane_addr [4];
  bit [7:0] lane_id [4];
  longint lane_check_at [4];
  int lane_max_latency [4];
  int lane_mode [4];
  int lane_rate [4];
  int lane_slice [4];
  bit [7:0] next_id [4];
  bit id_busy [4][256];
  lookup_item_t lane_queue [4][$];
  pending_t pending [4][256];
  bit [7:0] order_q [4][8][$];
  int pending_total = 0;
  int lane_pending [4];             // lookups of the lane waiting for their response
  longint last_lookup_accept [4][8];
  longint lane_first_accept [4];
  bit exact_phase = 1'b0;
  bit measuring = 1'b0;
  longint measured_responses = 0;
  longint responses_total = 0;
  longint judged_present = 0;
  longint judged_absent = 0;
  longint judged_exact = 0;        // latency required to be exactly 8
  longint judged_bound = 0;        // latency held to the bound of 9
  longint inv_exact = 0;           // invalidations checked against a predicted walk
  longint judged_model = 0;        // final sweep answers compared with the model
  longint bounded_worst = 0;       // worst latency of the lookups with a round-robin bound
  bit final_sweep = 1'b0;

  // CONTROLLER
  typedef struct {
    longint at;
    bit fill;
    bit [45:0] addr;
    bit without_credit;
    int quiet;                     // cycles without a credit pulse before a notification without credit
    bit probe;
    longint check_at;
  } note_item_t;

  typedef struct {
    bit [45:0] addr;
    int walk;
    longint ready;
  } return_t;

  bit ctrl_reset = 1'b1;
  int note_credits = 0;
  note_item_t note_queue [$];
  bit note_sent = 1'b0;            // notification driven in this cycle
  bit note_counted = 1'b0;         // sent with a credit
  bit note_probe = 1'b0;
  longint note_check_at = 0;
  int note_rate = 0;
  int fill_bias = 60;
  bit note_exact = 1'b1;
  int note_reserve = 2;
  bit [7:0] note_slices = 8'hFF;
  int pool_set_base = 0;
  int pool_sets = 4;
  int pool_tags = 4;
  int pool_lines = 16;
  int burn_slice = 1;
  int burn_count = 0;
  longint last_note_accept = -1000;
  longint last_note_credit = -1000;
  longint last_note_slice [8];
  longint note_accept_total = 0;
  longint note_accept_slice [8];
  bit [45:0] recent [$];
  bit [45:0] known_slice [8][$];
  int dropped_notes = 0;

  return_t return_queue [$];
  bit inv_hold = 1'b0;
  longint inv_hold_until = 0;
  int return_min = 0;
  int return_max = 8;
  longint extra_credit_at = -1;
  bit credit_sent = 1'b0;
  int credit_walk = -1;
  int credit_slice = 0;
  longint last_credit_slice [8];    // last credit returned for a walk of the slice: an install follows
  int inv_outstanding = 0;
  longint last_inv_cycle = -1000;
  longint last_inv_slice [8];
  longint inv_total = 0;

  // COUNTS FOR THE REGISTERS
  bit count_enabled = 1'b1;
  longint count_lookups = 0;
  longint count_present = 0;
  longint count_fills = 0;
  longint count_evicts = 0;
  longint count_invs = 0;

  // RESET TRACKING
  bit reset_low_seen = 1'b0;
  longint reset_low = 0;            // cycle at whose closing edge rst_n was first sampled low
  longint reset_high = -1;          // cycle at whose closing edge rst_n was first sampled high again
  bit x_armed = 1'b0;
  longint first_ready = -1;
  longint first_credit = -1;

  // APB
  int apb_state = 0;                // 0 idle, 1 setup, 2 access, 3 completed
  bit apb_go = 1'b0;
  bit apb_req_write = 1'b0;
  bit [11:0] apb_req_addr = '0;
  bit [31:0] apb_req_wdata = '0;
  bit apb_done = 1'b0;
  bit apb_aborted = 1'b0;
  bit [31:0] apb_result = '0;
  bit apb_result_err = 1'b0;
  longint apb_cyc = 0;
  bit apb_low_seen = 1'b0;
  longint apb_reset_low = 0;
  longint apb_reset_high = -1;
  bit apb_x_armed = 1'b0;

  // TRACE OF ONE REGION (+watch=ADDRESS)
  bit watching = 1'b0;
  bit [45:0] watch_addr = '0;
  bit watch_set = 1'b0;

  function automatic void trace(bit [45:0] addr, string what);
    if (watching && (region_of(addr) == region_of(watch_addr)
        || (watch_set && slice_of(addr) == slice_of(watch_addr) && set_of(addr) == set_of(watch_addr))))
      $display("TRACE cycle %0d tag %h line %0d: %s", cyc, tag_of(addr), line_of(addr), what);
  endfunction

  // RANDOM NUMBERS
  function automatic bit [63:0] rand64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int pick(int n);
    if (n <= 1) return 0;
    return int'(rand64() % 64'(n));
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0t): %s", cyc, $time, msg);
    if (errors == 41) $display("ERROR further errors not printed");
  endfunction

  function automatic string where(bit [45:0] addr);
    return $sformatf("%h (slice %0d set %0d tag %h line %0d)", addr, slice_of(addr), set_of(addr),
                     tag_of(addr), line_of(addr));
  endfunction

  // ADDRESS POOLS
  function automatic bit [28:0] pool_tag(int slice, int set, int index);
    bit [31:0] value;
    value = (32'(index) + 32'd1) * 32'h00B5_3C5B;
    value = value ^ (32'(slice) << 24) ^ (32'(set) << 12);
    return value[28:0];
  endfunction

  function automatic int pool_slice();
    int choices [$];
    for (int s = 0; s < 8; s++) if (note_slices[s]) choices.push_back(s);
    if (choices.size() == 0) return 0;
    return choices[pick(choices.size())];
  endfunction

  function automatic bit [45:0] pool_addr();
    int s;
    int x;
    s = pool_slice();
    x = (pool_set_base + pick(pool_sets)) % 256;
    return make_addr(s, x, pool_tag(s, x, pick(pool_tags)), pick(pool_lines));
  endfunction

  function automatic bit [45:0] random_addr(int slice);
    bit [63:0] r;
    r = rand64();
    return make_addr(slice, int'(r[7:0]), r[36:8], int'(r[42:37]));
  endfunction

  // RESET WINDOWS (cycles counted from the pin)
  function automatic bit ready_must_be_low(longint c);
    if (c < reset_low + LOGIC_RESET_CYCLES) return 1'b0;
    if (reset_high < 0) return 1'b1;
    return c <= reset_high + 257;
  endfunction

  // The bench allows a few cycles of reset distribution before it requires quiet outputs.
  function automatic bit outputs_held_in_reset(longint c);
    if (c < reset_low + 8) return 1'b0;
    if (reset_high < 0) return 1'b1;
    return c <= reset_high + 1;
  endfunction

  function automatic bit credits_held_in_reset(longint c);
    if (c < reset_low + 8) return 1'b0;
    if (reset_high < 0) return 1'b1;
    return c <= reset_high + 257;
  endfunction

  function automatic bit block_running(longint c);
    return reset_high >= 0 && c >= reset_high + 2;
  endfunction

  // LANE DRIVER
  function automatic int alloc_id(int k);
    bit [7:0] id;
    for (int i = 0; i < 256; i++) begin
      id = next_id[k] + 8'(i);
      if (!id_busy[k][id]) begin
        id_busy[k][id] = 1'b1;
        next_id[k] = id + 8'd1;
        return int'(id);
      end
    end
    return -1;
  endfunction

  function automatic bit [45:0] lookup_addr(int k);
    int s;
    case (lane_mode[k])
      LANE_OWN: begin
        s = lane_slice[k];
        if (known_slice[s].size() > 0 && pick(2) == 0) return known_slice[s][pick(known_slice[s].size())];
        return random_addr(s);
      end
      LANE_KNOWN: begin
        if (dram.known.size() > 0 && pick(4) != 0) return dram.known[pick(dram.known.size())];
        return pool_addr();
      end
      LANE_RECENT: begin
        if (recent.size() > 0 && pick(8) != 0) return recent[pick(recent.size())];
        if (dram.known.size() > 0) return dram.known[pick(dram.known.size())];
        return pool_addr();
      end
      default: return random_addr(pick(8));
    endcase
  endfunction

  function automatic void drive_lane(int k);
    bit have;
    bit queued;
    int id;
    bit [45:0] a;
    longint check;
    int bound;
    have = 1'b0;
    queued = 1'b0;
    check = 0;
    bound = 0;
    if (!lane_busy[k]) begin
      if (lane_queue[k].size() > 0) begin
        if (lane_queue[k][0].at <= cyc) begin
          a = lane_queue[k][0].addr;
          check = lane_queue[k][0].check_at;
          bound = lane_queue[k][0].max_latency;
          have = 1'b1;
          queued = 1'b1;
        end
      end else if (lane_mode[k] != LANE_OFF && pick(100) < lane_rate[k]) begin
        a = lookup_addr(k);
        have = 1'b1;
      end
      if (have) begin
        id = alloc_id(k);
        if (id >= 0) begin
          if (queued) void'(lane_queue[k].pop_front());
          lane_busy[k] = 1'b1;
          lane_addr[k] = a;
          lane_id[k] = 8'(id);
          lane_check_at[k] = check;
          lane_max_latency[k] = bound;
        end
      end
    end
    lk_req_valid[k] = lane_busy[k];
    lk_req_addr[46*k +: 46] = lane_addr[k];
    lk_req_id[8*k +: 8] = lane_id[k];
  endfunction

  // CONTROLLER DRIVER
  function automatic bit region_free(bit [45:0] a);
    if (!note_exact) return 1'b1;
    return !map.region_busy(region_of(a), cyc);
  endfunction

  function automatic bit generate_note(output bit fill, output bit [45:0] a);
    bit [45:0] candidate;
    fill = pick(100) < fill_bias;
    if (!fill) begin
      for (int i = 0; i < 8 && dram.held_list.size() > 0; i++) begin
        candidate = dram.held_list[pick(dram.held_list.size())];
        if (note_slices[slice_of(candidate)] && region_free(candidate)) begin
          a = candidate;
          return 1'b1;
        end
      end
      fill = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      candidate = pool_addr();
      if (!dram.holds(candidate) && region_free(candidate)) begin
        a = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_note();
    bit send;
    bit fill;
    bit counted;
    bit probe;
    longint check;
    bit [45:0] a;
    note_item_t item;
    send = 1'b0;
    counted = 1'b1;
    probe = 1'b0;
    check = 0;
    if (!ctrl_reset) begin
      if (note_queue.size() > 0) begin
        item = note_queue[0];
        if (item.at <= cyc) begin
          if (item.without_credit) begin
            if (note_credits == 0 && dc_note_credit !== 1'b1 && cyc - last_note_credit > item.quiet) begin
              send = 1'b1;
              counted = 1'b0;
            end else if (note_credits > 0) begin
              // use up the credits first, with fills of fresh lines
              burn_count++;
              item.fill = 1'b1;
              item.addr = make_addr(burn_slice, 250, 29'h1F00_0000 + 29'(burn_count >> 6), burn_count & 63);
              item.probe = 1'b0;
              item.check_at = 0;
              send = 1'b1;
            end
          end else if (note_credits > 0) begin
            send = 1'b1;
          end
          if (send) begin
            fill = item.fill;
            a = item.addr;
            probe = item.probe;
            check = item.check_at;
            if (!(item.without_credit && counted)) void'(note_queue.pop_front());
            if (counted && fill && dram.holds(a)) fail($sformatf("bench: directed fill of a held line %s", where(a)));
            if (counted && !fill && !dram.holds(a)) fail($sformatf("bench: directed evict of a line not held %s", where(a)));
          end
        end
      end else if (note_rate > 0 && note_credits > note_reserve && pick(100) < note_rate) begin
        send = generate_note(fill, a);
      end
    end
    if (send && counted) begin
      note_credits--;
      if (fill) dram.take(a);
      else dram.drop(a);
    end
    dc_note_valid = send;
    dc_note_fill = send ? fill : 1'b0;
    dc_note_addr = send ? a : '0;
    note_sent = send;
    note_counted = send && counted;
    note_probe = send && probe;
    note_check_at = send ? check : 0;
  endfunction

  function automatic void drive_credit();
    dc_inv_credit = 1'b0;
    credit_sent = 1'b0;
    credit_walk = -1;
    if (ctrl_reset) return;
    if (extra_credit_at == cyc) begin
      dc_inv_credit = 1'b1;
      return;
    end
    if (inv_hold || cyc < inv_hold_until || return_queue.size() == 0) return;
    if (return_queue[0].ready > cyc) return;
    dc_inv_credit = 1'b1;
    credit_sent = 1'b1;
    credit_walk = return_queue[0].walk;
    credit_slice = slice_of(return_queue[0].addr);
    void'(return_queue.pop_front());
  endfunction

  // outputs seen before the inputs change in mid-cycle; a registered output holds them to the next edge
  logic [4+4+32+4+1+1+46-1:0] outputs_mid;
  function automatic logic [4+4+32+4+1+1+46-1:0] port_outputs();
    return {lk_req_ready, lk_rsp_valid, lk_rsp_id, lk_rsp_present, dc_note_credit, dc_inv_valid, dc_inv_addr};
  endfunction

  always @(negedge clk) begin
    outputs_mid = port_outputs();
    for (int k = 0; k < 4; k++) drive_lane(k);
    drive_note();
    drive_credit();
  end

  // MONITOR
  function automatic void check_unknowns();
    if ($isunknown(lk_req_ready)) fail("lk_req_ready unknown");
    if ($isunknown(lk_rsp_valid)) fail("lk_rsp_valid unknown");
    if ($isunknown(dc_note_credit)) fail("dc_note_credit unknown");
    if ($isunknown(dc_inv_valid)) fail("dc_inv_valid unknown");
    if (scan_out !== 16'd0) fail($sformatf("scan_out %h outside shift mode", scan_out));
    for (int k = 0; k < 4; k++) begin
      if (lk_rsp_valid[k] === 1'b1 && ($isunknown(lk_rsp_id[8*k +: 8]) || $isunknown(lk_rsp_present[k])))
        fail($sformatf("lane %0d response id or present unknown", k));
    end
    if (dc_inv_valid === 1'b1 && $isunknown(dc_inv_addr)) fail("dc_inv_addr unknown");
  endfunction

  function automatic bit contended_late(int k, pending_t p);
    for (int l = 0; l < 4; l++) begin
      if (l != k && last_lookup_accept[l][p.slice] > p.accepted) return 1'b1;
    end
    for (int s = 0; s < 8; s++) begin
      if (s != p.slice && last_lookup_accept[k][s] > p.accepted) return 1'b1;
    end
    if (last_note_slice[p.slice] > p.accepted - 100) return 1'b1;
    if (last_inv_slice[p.slice] > p.accepted - 100) return 1'b1;
    if (last_credit_slice[p.slice] > p.accepted - 100) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit contended_early(int k, int s, longint n);
    for (int l = 0; l < 4; l++) begin
      if (l != k && last_lookup_accept[l][s] >= n - 24) return 1'b1;
    end
    for (int t = 0; t < 8; t++) begin
      if (t != s && last_lookup_accept[k][t] >= n - 24) return 1'b1;
    end
    if (map.open_walks[s] > 0) return 1'b1;
    if (n < reset_high + 600) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void collect_responses();
    bit [7:0] id;
    bit present;
    int position;
    longint latency;
    pending_t p;
    for (int k = 0; k < 4; k++) begin
      if (lk_rsp_valid[k] === 1'b1 && !$isunknown(lk_rsp_id[8*k +: 8])) begin
        id = lk_rsp_id[8*k +: 8];
        present = lk_rsp_present[k];
        if (!pending[k][id].valid) begin
          fail($sformatf("lane %0d: response with id %0d and no request pending on this lane", k, id));
        end else begin
          p = pending[k][id];
          p.answer = p.orphan ? ANSWER_FREE : dram.expect_answer(p.addr, p.accepted, map);
          position = -1;
          for (int i = 0; i < order_q[k][p.slice].size(); i++) begin
            if (order_q[k][p.slice][i] == id && position < 0) position = i;
          end
          if (position != 0)
            fail($sformatf("lane %0d id %0d: response out of order among slice %0d's responses", k, id, p.slice));
          if (position >= 0) order_q[k][p.slice].delete(position);
          latency = cyc - p.accepted;
          if (latency < 8)
            fail($sformatf("lane %0d id %0d %s: latency %0d, below 8", k, id, where(p.addr), latency));
          if (p.exact && !p.orphan && latency != 8)
            fail($sformatf("lane %0d id %0d %s: latency %0d without contention, expected 8", k, id,
                           where(p.addr), latency));
          if (p.exact && !p.orphan) judged_exact++;
          if (p.max_latency > 0) bounded_worst = (latency > bounded_worst) ? latency : bounded_worst;
          if (p.max_latency > 0 && !p.orphan && latency > p.max_latency)
            fail($sformatf("lane %0d id %0d %s: latency %0d above the round-robin bound of %0d", k, id, where(p.addr),
                           latency, p.max_latency));
          if (!p.contended && !p.orphan && !contended_late(k, p)) begin
            judged_bound++;
            if (latency > 9)
              fail($sformatf("lane %0d id %0d %s: uncontended latency %0d above the bound of 9", k, id,
                             where(p.addr), latency));
          end
          // after the final drain the map must equal the model wherever the model is exact
          if (final_sweep && !p.orphan && !map.set_loose(p.slice, set_of(p.addr))
              && !map.region_busy(region_of(p.addr), cyc)) begin
            judged_model++;
            if (present !== map.predict(p.addr, cyc))
              fail($sformatf("lane %0d id %0d %s: answer %b after the drain, reference model %b", k, id,
                             where(p.addr), present, map.predict(p.addr, cyc)));
          end
          if (p.answer == ANSWER_PRESENT) judged_present++;
          if (p.answer == ANSWER_ABSENT) judged_absent++;
          if ($isunknown(lk_rsp_present[k])) begin
            fail($sformatf("lane %0d id %0d: present unknown", k, id));
          end else if (p.answer == ANSWER_PRESENT && !present) begin
            fail($sformatf("safety: lane %0d id %0d accepted in cycle %0d, %s held by the DRAM cache, answered absent",
                           k, id, p.accepted, where(p.addr)));
          end else if (p.answer == ANSWER_ABSENT && present) begin
            fail($sformatf("precision: lane %0d id %0d accepted in cycle %0d, %s must be absent, answered present",
                           k, id, p.accepted, where(p.addr)));
          end
          trace(p.addr, $sformatf("response lane %0d id %0d present %b (accepted %0d, required %s)", k, id, present,
                                  p.accepted, p.answer.name()));
          if (present && count_enabled && !p.orphan) count_present++;
          if (measuring) measured_responses++;
          responses_total++;
          pending[k][id].valid = 1'b0;
          id_busy[k][id] = 1'b0;
          pending_total--;
          lane_pending[k]--;
        end
      end
    end
  endfunction

  function automatic void accept_lookup(int k);
    bit [45:0] a;
    bit [7:0] id;
    int s;
    pending_t p;
    if (!(lane_busy[k] && lk_req_ready[k] === 1'b1)) return;
    a = lane_addr[k];
    id = lane_id[k];
    s = slice_of(a);
    if (ready_must_be_low(cyc)) fail($sformatf("lane %0d: lookup handshake while the block is in reset", k));
    p.valid = 1'b1;
    p.addr = a;
    p.accepted = cyc;
    p.slice = s;
    p.answer = ANSWER_FREE;
    p.exact = exact_phase;
    p.contended = contended_early(k, s, cyc) || lane_pending[k] > 0;
    p.orphan = 1'b0;
    p.max_latency = lane_max_latency[k];
    pending[k][id] = p;
    order_q[k][s].push_back(id);
    pending_total++;
    lane_pending[k]++;
    last_lookup_accept[k][s] = cyc;
    if (lane_first_accept[k] < 0) lane_first_accept[k] = cyc;
    if (lane_check_at[k] != 0 && lane_check_at[k] != cyc)
      fail($sformatf("lane %0d: directed lookup %s planned for cycle %0d accepted in cycle %0d", k, where(a),
                     lane_check_at[k], cyc));
    if (count_enabled) count_lookups++;
    lane_busy[k] = 1'b0;
  endfunction

  function automatic void accept_note();
    bit [45:0] a;
    bit fill;
    int s;
    longint captured;
    lookup_item_t item;
    if (!note_sent) return;
    if (!note_counted) begin
      trace(dc_note_addr, $sformatf("notification sent without a credit, controller holds %0d", note_credits));
      dropped_notes++;
      return;
    end
    a = dc_note_addr;
    fill = dc_note_fill;
    s = slice_of(a);
    trace(a, fill ? "fill accepted" : "evict accepted");
    captured = map.captures;
    dram.accepted(fill, a, cyc);
    map.notify(fill, a, cyc);
    if (map.captures != captured)
      trace({map.walks[map.walks.size() - 1].region, 6'd0}, $sformatf("captured as victim, vector %h",
            map.walks[map.walks.size() - 1].victim));
    last_note_slice[s] = cyc;
    last_note_accept = cyc;
    note_accept_total++;
    note_accept_slice[s]++;
    if (count_enabled) begin
      if (fill) count_fills++;
      else count_evicts++;
    end
    recent.push_back(a);
    if (recent.size() > 8) void'(recent.pop_front());
    if (fill && known_slice[s].size() < 4096) known_slice[s].push_back(a);
    if (note_check_at != 0 && note_check_at != cyc)
      fail($sformatf("directed notification %s planned for cycle %0d accepted in cycle %0d", where(a), note_check_at, cyc));
    if (note_probe) begin
      // the same line on every lane in the next cycle; strict only when the lanes are open
      for (int k = 0; k < 4; k++) begin
        item.at = cyc + 1;
        item.addr = a;
        item.check_at = (first_ready >= 0 && first_ready <= cyc) ? cyc + 1 : 0;
        item.max_latency = 0;
        lane_queue[k].push_back(item);
      end
    end
  endfunction

  function automatic void accept_inv();
    bit [45:0] a;
    int w;
    int s;
    string msg;
    return_t ret;
    longint ready;
    a = dc_inv_addr;
    if (ctrl_reset) return;
    inv_outstanding++;
    if (inv_outstanding > INV_CREDITS)
      fail($sformatf("invalidation %s sent without a credit (%0d outstanding)", where(a), inv_outstanding));
    s = slice_of(a);
    trace(a, "invalidation");
    msg = map.invalidate(a, cyc, w);
    if (w >= 0 && map.walks[w].exact) inv_exact++;
    if (msg != "") fail($sformatf("invalidation %s: %s", where(a), msg));
    if (!dram.ever_filled(a)) fail($sformatf("invalidation %s of a line never filled since reset", where(a)));
    dram.drop(a);
    dram.invalidated(a, cyc, w);
    last_inv_slice[s] = cyc;
    last_inv_cycle = cyc;
    inv_total++;
    if (count_enabled) count_invs++;
    ready = cyc + 1 + return_min + pick(return_max - return_min + 1);
    if (return_queue.size() > 0 && return_queue[return_queue.size() - 1].ready > ready)
      ready = return_queue[return_queue.size() - 1].ready;
    ret.addr = a;
    ret.walk = w;
    ret.ready = ready;
    return_queue.push_back(ret);
  endfunction

  // Requests in flight when the reset reaches the logic may be lost. They stay matchable until the
  // reset is released, so that a late response to one of them is not taken for a stray response.
  function automatic void orphan_pending();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 256; i++) pending[k][i].orphan = 1'b1;
      lane_first_accept[k] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      known_slice[s].delete();
      last_note_slice[s] = -1000;
      last_inv_slice[s] = -1000;
      last_credit_slice[s] = -1000;
    end
    recent.delete();
    dram.reset();
    map.reset();
    return_queue.delete();
    inv_outstanding = 0;
    count_lookups = 0;
    count_present = 0;
    count_fills = 0;
    count_evicts = 0;
    count_invs = 0;
    count_enabled = 1'b1;
    first_ready = -1;
    first_credit = -1;
  endfunction

  function automatic void drop_orphans();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 256; i++) begin
        if (pending[k][i].valid && pending[k][i].orphan) begin
          pending[k][i].valid = 1'b0;
          id_busy[k][i] = 1'b0;
          pending_total--;
          lane_pending[k]--;
        end
      end
      if (lane_busy[k]) id_busy[k][lane_id[k]] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        order_q[k][s].delete();
        last_lookup_accept[k][s] = -1000;
      end
    end
  endfunction

  function automatic void monitor_cycle();
    // reset pin
    if (rst_n === 1'b0) begin
      if (!reset_low_seen) begin
        reset_low_seen = 1'b1;
        reset_low = cyc;
        reset_high = -1;
      end
    end else if (reset_low_seen) begin
      reset_low_seen = 1'b0;
      reset_high = cyc;
    end
    if (!x_armed && cyc >= reset_low + 8) x_armed = 1'b1;
    if (x_armed) check_unknowns();
    if (x_armed && port_outputs() !== outputs_mid)
      fail("a lookup or DRAM-cache output changed in mid-cycle after the inputs changed");

    // nothing is taken while the logic behind the ports is in reset or clearing its arrays
    if (ready_must_be_low(cyc)) begin
      if (lk_req_ready !== 4'b0000) fail($sformatf("lk_req_ready %b while the block is in reset or clearing", lk_req_ready));
    end
    if (credits_held_in_reset(cyc) && dc_note_credit === 1'b1)
      fail("dc_note_credit pulse while the block is in reset or clearing");
    if (outputs_held_in_reset(cyc)) begin
      if (lk_rsp_valid !== 4'b0000) fail("lk_rsp_valid during reset");
      if (dc_inv_valid === 1'b1) fail("dc_inv_valid during reset");
    end
    if (first_ready < 0 && block_running(cyc) && lk_req_ready === 4'b1111) first_ready = cyc;

    // Outputs before the first reset has acted come from the power-up state and are not judged.
    if (x_armed) collect_responses();
    accept_note();
    for (int k = 0; k < 4; k++) accept_lookup(k);
    if (dc_inv_valid === 1'b1 && !outputs_held_in_reset(cyc)) accept_inv();

    // credits
    if (credit_sent) begin
      last_credit_slice[credit_slice] = cyc;
      if (credit_walk >= 0) trace({map.walks[credit_walk].region, 6'd0}, "credit returned");
      inv_outstanding--;
      map.credit(credit_walk, cyc);
    end
    if (dc_note_credit === 1'b1) begin
      if (ctrl_reset) begin
        if (block_running(cyc)) fail("dc_note_credit pulse while the controller is in reset: the credit is lost");
      end else begin
        note_credits++;
        if (note_credits > NOTE_CREDITS)
          fail($sformatf("controller holds %0d notification credits: a notification was taken without a credit",
                         note_credits));
      end
      if (first_credit < 0 && block_running(cyc)) first_credit = cyc;
      last_note_credit = cyc;
    end

    if (cyc == reset_low + LOGIC_RESET_CYCLES) orphan_pending();
    if (cyc == reset_high) drop_orphans();

    // lost responses
    if (cyc[7:0] == 8'd0) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 256; i++) begin
          if (pending[k][i].valid && pending[k][i].accepted < cyc - 4000) begin
            fail($sformatf("lane %0d id %0d %s accepted in cycle %0d: no response", k, i, where(pending[k][i].addr),
                           pending[k][i].accepted));
            pending[k][i].valid = 1'b0;
            pending_total--;
            lane_pending[k]--;
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    monitor_cycle();
    cyc = cyc + 1;
  end

  // APB MASTER
  always @(negedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      if (apb_state == 1 || apb_state == 2) apb_aborted = 1'b1;
      apb_state = 0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else begin
      case (apb_state)
        1: begin
          apb_penable = 1'b1;
          apb_state = 2;
        end
        2: ;
        default: begin
          if (apb_go) begin
            apb_go = 1'b0;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = apb_req_write;
            apb_paddr = apb_req_addr;
            apb_pwdata = apb_req_wdata;
            apb_state = 1;
          end else begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_state = 0;
          end
        end
      endcase
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn === 1'b0) begin
      if (!apb_low_seen) begin
        apb_low_seen = 1'b1;
        apb_reset_low = apb_cyc;
        apb_reset_high = -1;
      end
    end else if (apb_low_seen) begin
      apb_low_seen = 1'b0;
      apb_reset_high = apb_cyc;
    end
    if (!apb_x_armed && apb_cyc >= apb_reset_low + 6) apb_x_armed = 1'b1;
    if (apb_x_armed) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
    end
    if (apb_cyc >= apb_reset_low + 2 && (apb_reset_high < 0 || apb_cyc <= apb_reset_high + 1)) begin
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1)
        fail("APB transfer completed while the APB logic is in reset");
    end
    if (apb_state == 2 && apb_presetn === 1'b1 && apb_pready === 1'b1) begin
      if ($isunknown(apb_prdata) && !apb_pwrite) fail("apb_prdata unknown at the end of a read");
      apb_result = apb_prdata;
      apb_result_err = apb_pslverr;
      apb_done = 1'b1;
      apb_state = 3;
    end
    apb_cyc = apb_cyc + 1;
  end

  // SCENARIO HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(0.05);
  endtask

  task automatic apb_start(bit write, bit [11:0] addr, bit [31:0] data);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = data;
    apb_done = 1'b0;
    apb_aborted = 1'b0;
    apb_go = 1'b1;
  endtask

  task automatic apb_finish(output bit [31:0] data, output bit err, output bit ok);
    for (int i = 0; i < 6000; i++) begin
      if (apb_done || apb_aborted) break;
      wait_cycles(1);
    end
    ok = apb_done;
    if (!apb_done && !apb_aborted) fail($sformatf("APB access to %h did not complete", apb_req_addr));
    apb_go = 1'b0;
    data = apb_result;
    err = apb_result_err;
  endtask

  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] data, output bit err);
    bit ok;
    apb_start(write, addr, wdata);
    wait_cycles(1);
    apb_finish(data, err, ok);
    if (!ok) fail($sformatf("APB access to %h aborted", addr));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_err);
    bit [31:0] unused;
    bit err;
    apb_access(1'b1, addr, data, unused, err);
    if (err !== expect_err) fail($sformatf("APB write %h: PSLVERR %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string name);
    bit [31:0] data;
    bit err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err) fail($sformatf("APB read of %s: PSLVERR", name));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("APB read of %s: %h, expected %h (mask %h)", name, data, value, mask));
  endtask

  task automatic set_lanes(int mode, int rate);
    for (int k = 0; k < 4; k++) begin
      lane_mode[k] = mode;
      lane_rate[k] = rate;
      lane_slice[k] = k;
    end
  endtask

  task automatic set_pool(bit [7:0] slices, int set_base, int sets, int tags, int lines);
    note_slices = slices;
    pool_set_base = set_base;
    pool_sets = sets;
    pool_tags = tags;
    pool_lines = lines;
  endtask

  task automatic set_notes(int rate, int fill_pct, bit exact);
    note_rate = rate;
    fill_bias = fill_pct;
    note_exact = exact;
  endtask

  task automatic set_returns(int low, int high);
    return_min = low;
    return_max = high;
  endtask

  task automatic stop_traffic();
    set_lanes(LANE_OFF, 0);
    note_rate = 0;
  endtask

  function automatic bit lanes_idle();
    for (int k = 0; k < 4; k++) begin
      if (lane_busy[k] || lane_queue[k].size() > 0) return 1'b0;
    end
    return pending_total == 0;
  endfunction

  // wait until nothing is in flight; stop_traffic() first
  task automatic wait_idle(int quiet, int limit);
    for (int i = 0; i < limit; i++) begin
      wait_cycles(1);
      if (lanes_idle() && note_queue.size() == 0 && note_credits >= NOTE_CREDITS && return_queue.size() == 0
          && inv_outstanding == 0 && cyc - last_inv_cycle > quiet && cyc - last_note_accept > quiet)
        return;
    end
    fail($sformatf("traffic did not drain within %0d cycles (pending %0d, credits %0d, invalidations out %0d)",
                   limit, pending_total, note_credits, inv_outstanding));
  endtask

  task automatic wait_notes(int limit);
    for (int i = 0; i < limit; i++) begin
      if (note_queue.size() == 0) return;
      wait_cycles(1);
    end
    fail("directed notifications were not sent");
  endtask

  task automatic note_at(bit fill, bit [45:0] a, longint at, longint check);
    note_item_t item;
    item.at = at;
    item.fill = fill;
    item.addr = a;
    item.without_credit = 1'b0;
    item.quiet = 0;
    item.probe = 1'b0;
    item.check_at = check;
    note_queue.push_back(item);
  endtask

  task automatic note(bit fill, bit [45:0] a);
    note_at(fill, a, 0, 0);
  endtask

  task automatic look(int k, bit [45:0] a, longint at, longint check);
    lookup_item_t item;
    item.at = at;
    item.addr = a;
    item.check_at = check;
    item.max_latency = 0;
    lane_queue[k].push_back(item);
  endtask

  task automatic look_bound(int k, bit [45:0] a, longint at, int bound);
    lookup_item_t item;
    item.at = at;
    item.addr = a;
    item.check_at = 0;
    item.max_latency = bound;
    lane_queue[k].push_back(item);
  endtask

  task automatic look_all(bit [45:0] a);
    for (int k = 0; k < 4; k++) look(k, a, 0, 0);
  endtask

  task automatic wait_walk_done(int w, int limit);
    for (int i = 0; i < limit; i++) begin
      if (map.done_cycle(w) >= 0) return;
      wait_cycles(1);
    end
    fail($sformatf("walk of region %h did not end", map.walks[w].region));
  endtask

  // wait for a number of invalidations outstanding, then make sure no more leave
  task automatic wait_outstanding(int count, int limit, string what);
    for (int i = 0; i < limit && inv_outstanding < count; i++) wait_cycles(1);
    wait_cycles(60);
    if (inv_outstanding != count)
      fail($sformatf("%s: %0d invalidations outstanding, expected %0d", what, inv_outstanding, count));
  endtask

  // for walks in a loose set, whose end the model cannot tell
  task automatic wait_walk_sent(int w, int limit);
    for (int i = 0; i < limit; i++) begin
      if ((map.walks[w].victim & ~map.walks[w].seen) == 64'd0 && map.walks[w].outstanding == 0) return;
      wait_cycles(1);
    end
    fail($sformatf("walk of region %h did not invalidate its lines", map.walks[w].region));
  endtask

  task automatic wait_ready(int limit);
    for (int i = 0; i < limit; i++) begin
      wait_cycles(1);
      if (lk_req_ready === 4'b1111 && note_credits == NOTE_CREDITS && !ctrl_reset) return;
    end
    fail("the block did not open its ports after reset");
  endtask

  task automatic controller_reset_enter();
    ctrl_reset = 1'b1;
    note_credits = 0;
    return_queue.delete();
    note_queue.delete();
  endtask

  // rst_n falls and rises in mid-cycle, as an asynchronous pin can
  task automatic core_reset_enter();
    #(0.2);
    rst_n = 1'b0;
    controller_reset_enter();
  endtask

  task automatic core_reset_release(int ctrl_offset);
    if (ctrl_offset < 0) begin
      ctrl_reset = 1'b0;
      wait_cycles(-ctrl_offset);
      #(0.2);
      rst_n = 1'b1;
    end else begin
      #(0.2);
      rst_n = 1'b1;
      if (ctrl_offset > 0) wait_cycles(ctrl_offset);
      ctrl_reset = 1'b0;
    end
  endtask

  task automatic compare_counters(string when);
    apb_expect(REG_LOOKUP_COUNT, 32'(count_lookups), '1, {"LOOKUP_COUNT ", when});
    apb_expect(REG_PRESENT_COUNT, 32'(count_present), '1, {"PRESENT_COUNT ", when});
    apb_expect(REG_FILL_COUNT, 32'(count_fills), '1, {"FILL_COUNT ", when});
    apb_expect(REG_EVICT_COUNT, 32'(count_evicts), '1, {"EVICT_COUNT ", when});
    apb_expect(REG_INV_COUNT, 32'(count_invs), '1, {"INV_COUNT ", when});
  endtask

  // every line seen since reset, spread over the lanes
  task automatic sweep(int limit);
    int n;
    int step;
    n = dram.known.size();
    step = (n > limit) ? (n + limit - 1) / limit : 1;
    for (int i = 0; i < n; i += step) look(i % 4, dram.known[i], 0, 0);
  endtask

  task automatic finish_run();
    string msg;
    int unfinished;
    stop_traffic();
    inv_hold = 1'b0;
    inv_hold_until = 0;
    set_returns(0, 3);
    wait_idle(300, 40000);
    compare_counters("at the end of the run");
    final_sweep = 1'b1;
    sweep(2000);
    wait_idle(20, 40000);
    final_sweep = 1'b0;
    unfinished = map.unfinished(msg);
    if (unfinished > 0) fail($sformatf("%0d predicted walks did not invalidate every line:%s", unfinished, msg));
    if (note_credits != NOTE_CREDITS) fail($sformatf("controller holds %0d notification credits at the end", note_credits));
    $display("INFO responses %0d (required present %0d, required absent %0d, latency exactly 8 %0d, within 9 %0d)",
             responses_total, judged_present, judged_absent, judged_exact, judged_bound);
    $display("INFO notifications %0d, invalidations %0d (%0d against a predicted walk), walks predicted %0d, fills held by walks %0d",
             note_accept_total, inv_total, inv_exact, map.captures, map.pending_fills);
    $display("INFO final sweep answers compared with the reference model %0d", judged_model);
    if (bounded_worst > 0) $display("INFO worst latency under a round-robin bound %0d", bounded_worst);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // WORKLOAD
  task automatic stream_phase(int base, output real rate);
    longint start;
    for (int k = 0; k < 4; k++) begin
      lane_mode[k] = LANE_OWN;
      lane_slice[k] = base + k;
      lane_rate[k] = 100;
    end
    exact_phase = 1'b1;
    wait_cycles(64);
    measured_responses = 0;
    measuring = 1'b1;
    start = cyc;
    wait_cycles(2048);
    measuring = 1'b0;
    rate = real'(measured_responses) / real'(cyc - start);
    set_lanes(LANE_OFF, 0);
    wait_idle(10, 2000);
    exact_phase = 1'b0;
  endtask

  task automatic test_workload();
    real upper;
    real lower;
    real rate;
    set_returns(0, 4);
    set_pool(8'hFF, 0, 4, 3, 16);
    set_notes(100, 100, 1'b1);
    note_reserve = 0;
    for (int i = 0; i < 4000 && count_fills < 300; i++) wait_cycles(1);
    note_rate = 0;
    note_reserve = 2;
    wait_idle(100, 5000);
    stream_phase(0, upper);
    stream_phase(4, lower);
    rate = (upper < lower) ? upper : lower;
    $display("FIGURE lookup_rate_upper %.4f", upper);
    $display("FIGURE lookup_rate_lower %.4f", lower);
    $display("FIGURE lookup_rate %.4f", rate);
    if (rate < 3.96) fail($sformatf("lookup rate %.4f below 3.96", rate));
    compare_counters("after the measured phases");

    // all lanes on one slice: the skid buffers fill and ready must hold them back
    for (int k = 0; k < 4; k++) begin
      lane_mode[k] = LANE_OWN;
      lane_slice[k] = 6;
      lane_rate[k] = 100;
    end
    wait_cycles(600);
    set_lanes(LANE_OFF, 0);
    wait_idle(10, 2000);

    // mixed traffic for activity
    $display("FIGURE mixed_start_ns %0d", $time);
    set_pool(8'hFF, 0, 8, 12, 16);
    set_notes(40, 60, 1'b0);
    set_returns(0, 24);
    set_lanes(LANE_KNOWN, 70);
    wait_cycles(4000);
    $display("FIGURE mixed_end_ns %0d", $time);
  endtask

  // VISIBILITY
  task automatic visibility_case(int number, bit fill, int k, int depth);
    int s;
    int x;
    bit [28:0] t;
    bit [45:0] v1;
    bit [45:0] v2;
    bit [45:0] other;
    longint c;
    s = (number * 3 + k) % 8;
    x = 100 + number % 50;
    t = 29'h0123_0000 + 29'(number);
    v1 = make_addr(s, x, t, 1);
    v2 = make_addr(s, x, t, 2);
    if (!fill) begin
      note(1'b1, v1);
      note(1'b1, v2);
      wait_notes(200);
      wait_cycles(40);
    end
    c = cyc + depth + 4;
    // older updates to the same slice
    for (int j = 0; j < depth; j++) begin
      other = make_addr(s, 180 + (number + j) % 60, 29'h0456_0000 + 29'(number * 16 + j), j % 64);
      note_at(1'b1, other, c - 1 - depth + j, c - 1 - depth + j);
    end
    note_at(fill, v1, c - 1, c - 1);
    note_at(fill, v2, c, c);
    look(k, v2, c + 1, c + 1);
    look((k + 1) % 4, v1, c + 1, c + 1);
    look(k, v2, c + 2, 0);
    look((k + 2) % 4, v2, c + 9, 0);
    wait_cycles(depth + 40);
  endtask

  task automatic test_visibility();
    int number;
    int depths [4];
    bit [45:0] w;
    bit [45:0] y;
    bit [45:0] z;
    longint c;
    depths[0] = 0;
    depths[1] = 3;
    depths[2] = 8;
    depths[3] = 14;
    set_returns(0, 4);
    number = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < 4; d++) begin
        for (int k = 0; k < 4; k++) begin
          visibility_case(number, kind == 0, k, depths[d]);
          number++;
        end
      end
    end

    // four lanes in one cycle, one line each, and one line on every lane
    for (int s = 0; s < 8; s++) begin
      c = cyc + 6;
      for (int k = 0; k < 4; k++) begin
        w = make_addr(s, 77, 29'h0777_0000 + 29'(s), 10 + k);
        note_at(1'b1, w, c - 3 + k, c - 3 + k);
        look(k, w, c + 1, c + 1);
        look(k, make_addr(s, 77, 29'h0777_0000 + 29'(s), 13), c + 2, c + 2);
      end
      wait_cycles(40);
    end

    // youngest update wins
    for (int s = 0; s < 8; s++) begin
      y = make_addr(s, 78, 29'h0888_0000 + 29'(s), 5);
      z = make_addr(s, 79, 29'h0999_0000 + 29'(s), 5);
      c = cyc + 12;
      note_at(1'b1, y, c - 4, c - 4);
      note_at(1'b1, z, c - 3, c - 3);
      note_at(1'b0, y, c - 2, c - 2);
      note_at(1'b0, z, c - 1, c - 1);
      note_at(1'b1, y, c, c);
      look(s % 4, y, c + 1, c + 1);
      look((s + 1) % 4, z, c + 1, c + 1);
      note_at(1'b1, z, c + 1, c + 1);
      note_at(1'b0, z, c + 2, c + 2);
      look((s + 2) % 4, z, c + 3, c + 3);
      wait_cycles(50);
    end

    // random stress: lookups of the lines notified just before
    set_pool(8'hFF, 0, 4, 6, 8);
    set_notes(50, 60, 1'b0);
    set_lanes(LANE_RECENT, 80);
    wait_cycles(3000);
  endtask

  // WALKS
  function automatic bit [28:0] walk_tag(int group, int index);
    return 29'h0A00_0000 + 29'(group << 8) + 29'(index);
  endfunction

  task automatic expect_capture(int s, bit [45:0] planned, string what);
    int w;
    w = map.last_capture[s];
    if (w < 0 || map.walks[w].region != region_of(planned))
      fail($sformatf("bench: %s did not take %s as victim", what, where(planned)));
  endtask

  task automatic walk_held_fill(int s, int x, int group);
    int w;
    longint c;
    longint others;
    bit [45:0] r0 [64];
    note_slices = 8'hFF & ~(8'd1 << s);
    inv_hold = 1'b1;
    for (int l = 0; l < 64; l++) r0[l] = make_addr(s, x, walk_tag(group, 0), l);
    for (int l = 0; l < 32; l++) note(1'b1, r0[l]);
    for (int i = 1; i < 8; i++) begin
      note(1'b1, make_addr(s, x, walk_tag(group, i), 0));
      note(1'b1, make_addr(s, x, walk_tag(group, i), 1));
    end
    note(1'b1, make_addr(s, x, walk_tag(group, 8), 0));
    wait_notes(2000);
    expect_capture(s, r0[0], "walk case 1");
    w = map.last_capture[s];
    wait_outstanding(INV_CREDITS, 1000, "walk case 1 with every credit held");

    // the walked lines, while the walk waits for credits
    for (int l = 0; l < 32; l++) look(l % 4, r0[l], 0, 0);
    wait_cycles(30);

    // fill of a walked region, evicts before and after the send
    others = note_accept_total - note_accept_slice[s];
    c = cyc + 4;
    note_at(1'b1, r0[40], c, c);
    for (int k = 0; k < 4; k++) look(k, r0[40], c + 1, 0);
    if (dram.holds(r0[5])) fail("bench: line 5 of the walked region is still held");
    note_at(1'b1, r0[5], c + 1, c + 1);
    note_at(1'b0, r0[20], c + 2, c + 2);
    note_at(1'b0, r0[17], c + 3, c + 3);
    note_at(1'b0, r0[40], c + 4, c + 4);
    look(0, r0[5], c + 2, 0);
    look(1, r0[20], c + 3, 0);
    look(2, r0[17], c + 4, 0);
    look(3, r0[40], c + 5, 0);
    for (int l = 16; l < 32; l++) look(l % 4, r0[l], c + 8, 0);
    wait_cycles(200);
    if (note_accept_total - note_accept_slice[s] - others < 20)
      fail("notifications to other slices stalled during the walk");

    // release the credits: the walk ends and line 5 is installed
    inv_hold = 1'b0;
    wait_walk_done(w, 4000);
    wait_cycles(WALK_SETTLE + 2);
    for (int l = 0; l < 41; l++) look(l % 4, r0[l], 0, 0);
    wait_cycles(100);
    look_all(r0[17]);
    look_all(r0[20]);
    look_all(r0[5]);
    wait_cycles(40);
  endtask

  // lowest line of a region, from line 7 up, that the controller does not hold
  function automatic bit [45:0] free_line(bit [39:0] region);
    bit [45:0] a;
    for (int l = 7; l < 64; l++) begin
      a = {region, 6'(l)};
      if (!dram.holds(a)) return a;
    end
    return {region, 6'd63};
  endfunction

  // a walk of twenty lines takes every invalidation credit, which the controller then holds
  task automatic hold_credits(int s, int x, int group);
    inv_hold = 1'b1;
    for (int l = 0; l < 20; l++) note(1'b1, make_addr(s, x, walk_tag(group, 0), l));
    for (int i = 1; i < 8; i++) begin
      note(1'b1, make_addr(s, x, walk_tag(group, i), 0));
      note(1'b1, make_addr(s, x, walk_tag(group, i), 1));
    end
    wait_notes(2000);
    wait_cycles(20);
    note(1'b1, make_addr(s, x, walk_tag(group, 8), 0));
    wait_notes(200);
    expect_capture(s, make_addr(s, x, walk_tag(group, 0), 0), "walk holding the credits");
    wait_outstanding(INV_CREDITS, 1000, "walk holding every invalidation credit");
  endtask

  // Every walker entry of slice s is taken while no invalidation credit is left, so no walk can end. The
  // first eleven regions get a pending fill; the fill for the twelfth waits at the head of the update queue,
  // and the notifications behind it fill the queue with the whole credit pool.
  task automatic walk_full(int s, int x, int group, int holder, int holder_set);
    int first;
    int w;
    int held;
    int rate;
    longint others;
    bit [45:0] a;
    bit [45:0] pend_line [12];
    bit [45:0] queued [10];

    note_slices = 8'hFF & ~(8'd1 << s) & ~(8'd1 << holder);
    hold_credits(holder, holder_set, group + 4);
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 3; l++) note(1'b1, make_addr(s, x, walk_tag(group, i), l));
    end
    wait_notes(2000);
    wait_cycles(20);

    // eleven walks, then their pending fills, then the twelfth walk and its fill
    first = map.walks.size();
    for (int i = 0; i < 12; i++) begin
      if (i == 11) begin
        for (int j = 0; j < 11; j++) begin
          pend_line[j] = free_line(map.walks[first + j].region);
          note(1'b1, pend_line[j]);
        end
        wait_notes(400);
      end
      note(1'b1, make_addr(s, x, walk_tag(group + 1, i), 0));
      wait_notes(400);
      wait_cycles(2);
      if (map.last_capture[s] != first + i)
        fail($sformatf("bench: fill %0d of the full-walker case took no victim", i));
    end
    pend_line[11] = free_line(map.walks[first + 11].region);
    note(1'b1, pend_line[11]);
    for (int j = 0; j < 4; j++) note(1'b1, make_addr(s, x, walk_tag(group + 2, j), 0));
    wait_notes(400);
    wait_cycles(20);
    for (int j = 0; j < 4; j++) look_all(make_addr(s, x, walk_tag(group + 2, j), 0));
    for (int i = 0; i < 12; i++) begin
      look(i % 4, pend_line[i], 0, 0);
      look((i + 1) % 4, {map.walks[first + i].region, 6'd0}, 0, 0);
      look((i + 2) % 4, make_addr(s, x, walk_tag(group + 1, i), 0), 0, 0);
    end
    others = note_accept_total - note_accept_slice[s];
    note_reserve = 2;
    wait_cycles(200);
    note_reserve = 6;
    if (note_accept_total - note_accept_slice[s] - others < 20)
      fail("notifications to other slices stalled while the walker was full");

    // the held fill and the four behind it keep their credits
    rate = note_rate;
    note_rate = 0;
    wait_cycles(80);
    held = NOTE_CREDITS - note_credits;
    if (held != 5)
      fail($sformatf("slice %0d with a full walker holds %0d notification credits, expected 5", s, held));

    // the rest of the pool: fills of one region and an evict of its line 0, all held in the queue
    for (int j = 0; j < 10; j++) begin
      queued[j] = make_addr(s, x ^ 8'h40, walk_tag(group + 3, 0), j);
      note(1'b1, queued[j]);
    end
    note(1'b0, queued[0]);
    wait_notes(400);
    wait_cycles(4);
    if (note_credits != 0) fail($sformatf("controller holds %0d notification credits, expected none", note_credits));
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 10; j++) look(k, queued[(j + 3 * k) % 10], 0, 0);
    end
    for (int i = 0; i < 12; i++) look(i % 4, pend_line[i], 0, 0);
    wait_cycles(120);

    // release: every walk ends, and every install goes into the full set
    inv_hold = 1'b0;
    for (int i = 0; i < 12; i++) wait_walk_sent(first + i, 4000);
    wait_cycles(300);
    note_rate = rate;
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 3; l++) look((i + l) % 4, make_addr(s, x, walk_tag(group, i), l), 0, 0);
    end
    for (int i = 0; i < 12; i++) begin
      look(i % 4, pend_line[i], 0, 0);
      look((i + 1) % 4, make_addr(s, x, walk_tag(group + 1, i), 0), 0, 0);
    end
    for (int j = 0; j < 4; j++) look(j, make_addr(s, x, walk_tag(group + 2, j), 0), 0, 0);
    for (int j = 0; j < 10; j++) look(j % 4, queued[j], 0, 0);
    wait_cycles(100);
  endtask

  // An invalidation crosses an evict and a refill of its line (CE-8). The refill is installed while the
  // controller has lost its copy, and a later walk of the region finds the line unsent when a new fill of it
  // reaches the pending vector (CE-9). Both lines may be answered present after their walks.
  task automatic walk_crossing(int s, int x, int group, int holder, int holder_set);
    int w;
    longint c;
    bit [45:0] line;
    note_slices = 8'hFF & ~(8'd1 << s) & ~(8'd1 << holder);
    line = make_addr(s, x, walk_tag(group, 0), 1);
    note(1'b1, line);
    for (int i = 1; i < 8; i++) note(1'b1, make_addr(s, x, walk_tag(group, i), 0));
    wait_notes(400);
    wait_cycles(20);

    // CE-8: the evict and the refill wait behind the fill that moves the region into the walker
    c = cyc + 4;
    note_at(1'b1, make_addr(s, x, walk_tag(group, 8), 0), c, c);
    note_at(1'b0, line, c + 1, c + 1);
    note_at(1'b1, line, c + 2, c + 2);
    for (int k = 0; k < 4; k++) look(k, line, c + 3 + 4 * k, 0);
    wait_notes(100);
    expect_capture(s, line, "crossing case");
    w = map.last_capture[s];
    wait_walk_done(w, 2000);
    if (dram.holds(line) || dram.lines[line].inv_cycle < dram.lines[line].cycle)
      fail("bench: the invalidation did not cross the evict and the refill");
    wait_cycles(WALK_SETTLE + 40);
    look_all(line);
    wait_cycles(40);

    // CE-9: seven misses walk the other ways, the eighth walks the region again while no credit is left
    hold_credits(holder, holder_set, group + 1);
    for (int i = 0; i < 8; i++) note(1'b1, make_addr(s, x, walk_tag(group + 2, i), 0));
    wait_notes(400);
    wait_cycles(20);
    c = cyc + 4;
    note_at(1'b1, line, c, c);
    for (int k = 0; k < 4; k++) look(k, line, c + 1 + k, 0);
    wait_cycles(40);
    inv_hold = 1'b0;
    for (int i = 0; i < 2000 && dram.lines[line].inv_cycle < c; i++) wait_cycles(1);
    if (dram.lines[line].inv_cycle < c) fail("bench: the line under a pending fill was not invalidated");
    wait_cycles(200);
    look_all(line);
    wait_cycles(40);
  endtask

  task automatic walk_end_race();
    int s;
    int x;
    int w;
    int trial;
    longint c;
    bit [45:0] d0;
    bit [45:0] d9;
    trial = 0;
    for (int delta = -6; delta <= 6; delta++) begin
      s = (trial * 3) % 8;
      x = 60 + trial;
      note_slices = 8'hFF & ~(8'd1 << s);
      inv_hold = 1'b1;
      for (int i = 0; i < 8; i++) note(1'b1, make_addr(s, x, walk_tag(5 + trial, i), 0));
      d0 = make_addr(s, x, walk_tag(5 + trial, 0), 0);
      d9 = make_addr(s, x, walk_tag(5 + trial, 0), 9);
      note(1'b1, make_addr(s, x, walk_tag(5 + trial, 8), 0));
      wait_notes(2000);
      expect_capture(s, d0, "walk end case");
      w = map.last_capture[s];
      for (int i = 0; i < 300 && map.walks[w].seen[0] == 1'b0; i++) wait_cycles(1);
      if (map.walks[w].seen[0] == 1'b0) fail("bench: invalidation of the walked line did not come");
      c = cyc + 8;
      note_at(1'b1, d9, c, c);
      inv_hold_until = c + delta;
      inv_hold = 1'b0;
      look(trial % 4, d9, c + 1, 0);
      look((trial + 1) % 4, d9, c + 3, 0);
      look((trial + 2) % 4, d9, c + 6, 0);
      look((trial + 3) % 4, d9, c + 12, 0);
      look(trial % 4, d9, c + 24, 0);
      look((trial + 1) % 4, d0, c + 30, 0);
      wait_cycles(80);
      look_all(d9);
      look_all(d0);
      wait_cycles(40);
      trial++;
    end
    inv_hold_until = 0;
  endtask

  task automatic test_walk();
    bit [7:0] pattern [8];
    pattern = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h69, 8'h96, 8'h4B, 8'hB4};
    set_returns(2, 10);
    set_pool(8'hFF, 0, 4, 5, 16);
    set_notes(30, 60, 1'b1);
    note_reserve = 6;
    set_lanes(LANE_KNOWN, 30);
    wait_cycles(200);
    for (int s = 0; s < 8; s++) walk_held_fill(s, 10 + s, 100 + s);

    // each slice twice, with complementary sets, so that every set bit of every entry is installed both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 8; s++)
        walk_full(s, pass == 0 ? pattern[s] : ~pattern[s], 120 + 8 * (8 * pass + s), (s + 3) % 8, 200 + 8 * pass + s);
    end
    walk_crossing(1, 30, 250, 6, 230);
    walk_crossing(6, 31, 254, 1, 231);
    note_slices = 8'hFF;
    walk_end_race();
  endtask

  // Twelve regions with all 64 lines are walked in one slice, one in each walker entry, so that every line of
  // every entry is sent and cleared once. The captures come while the controller holds the credits, so no
  // walk ends before the last entry is taken.
  task automatic wide_walks(int s, int x, int group);
    int first;
    inv_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 64; l++) note(1'b1, make_addr(s, x, walk_tag(group, i), l));
    end
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < 64; l++) note(1'b1, make_addr(s, x + 1, walk_tag(group + 1, i), l));
    end
    for (int i = 4; i < 8; i++) begin
      note(1'b1, make_addr(s, x + 1, walk_tag(group + 1, i), 0));
      note(1'b1, make_addr(s, x + 1, walk_tag(group + 1, i), 1));
    end
    wait_notes(4000);
    wait_cycles(20);
    first = map.walks.size();
    for (int i = 0; i < 12; i++) note(1'b1, make_addr(s, i < 8 ? x : x + 1, walk_tag(group + 2, i), 0));
    wait_notes(400);
    for (int i = 0; i < 12; i++) begin
      if (map.walks.size() <= first + i || map.walks[first + i].victim != '1)
        fail($sformatf("bench: wide walk %0d did not take a full region", i));
    end
    wait_cycles(40);
    inv_hold = 1'b0;
    for (int i = 0; i < 12 && map.walks.size() > first + i; i++) wait_walk_done(first + i, 4000);
    wait_cycles(WALK_SETTLE + 2);
    for (int i = 0; i < 12; i++) begin
      look(i % 4, make_addr(s, i < 8 ? x : x + 1, walk_tag(i < 8 ? group : group + 1, i % 8), 5 * i), 0, 0);
      look((i + 1) % 4, make_addr(s, i < 8 ? x : x + 1, walk_tag(group + 2, i), 0), 0, 0);
    end
    wait_cycles(60);
  endtask

  // REPLACEMENT AND EMPTY MAP
  task automatic test_replace();
    int s;
    int x;
    int w;
    longint c;
    bit [28:0] t0;
    bit [28:0] t8;
    bit [45:0] u3;
    bit [45:0] u4;
    bit [45:0] u9;
    bit [45:0] saved [$];

    // empty map: the cleared tag words are zero, so tag 0 is looked up too
    for (int k = 0; k < 8; k++) begin
      look(k % 4, make_addr(k, 0, 29'd0, 0), 0, 0);
      look((k + 1) % 4, make_addr(k, 255, 29'd0, 63), 0, 0);
      look((k + 2) % 4, make_addr(k, 128, 29'd0, 31), 0, 0);
    end
    set_lanes(LANE_ANY, 100);
    wait_cycles(400);
    set_lanes(LANE_OFF, 0);
    wait_idle(10, 2000);

    // one lookup at a time from every lane to every slice: exactly n+8
    exact_phase = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 8; t++) begin
        look(k, random_addr(t), 0, 0);
        wait_cycles(12);
      end
    end
    wait_idle(10, 2000);
    exact_phase = 1'b0;

    // A lane streams to two lower-numbered slices and sends one lookup to a third. That slice is kept busy by
    // updates and by the other lanes, so the lookup waits inside the slice and its response meets the stream
    // rather than the gap that it left. It must come out while the stream still runs.
    for (int k = 0; k < 4; k++) begin
      for (int order = 0; order < 2; order++) begin
        c = cyc + 4;
        for (int t = 0; t < 160; t++) begin
          if (t == 60) look_bound(k, random_addr(order == 0 ? 2 : 7), c + t, 60);
          else look(k, random_addr((order == 0 ? 0 : 5) + t % 2), c + t, 0);
        end
        for (int j = 1; j < 4; j++) begin
          for (int t = 44; t < 70; t++) look((k + j) % 4, random_addr(order == 0 ? 2 : 7), c + t, 0);
        end
        for (int i = 0; i < 14; i++)
          note_at(1'b1, make_addr(order == 0 ? 2 : 7, 140 + 2 * k + order, 29'h0330_0000 + 29'(i), i), c + 40 + i, 0);
        wait_cycles(220);
      end
    end
    wait_idle(10, 2000);

    // Three lanes stream to one slice and the fourth sends one lookup to it. That lookup waits for at most
    // one grant of each other lane and the six lookups queued in the slice.
    for (int k = 0; k < 4; k++) begin
      c = cyc + 4;
      for (int j = 1; j < 4; j++) begin
        for (int t = 0; t < 160; t++) look((k + j) % 4, random_addr(3), c + t, 0);
      end
      look_bound(k, random_addr(3), c + 60, 8 + 3 + 6);
      wait_cycles(300);
      wait_idle(10, 2000);
    end

    // tag replacement: the new tag and vector must replace the old words whole
    set_returns(0, 4);
    s = 2;
    x = 33;
    t0 = 29'h00F0_F0F0;
    t8 = 29'h0101_0101;
    note(1'b1, make_addr(s, x, t0, 5));
    for (int i = 1; i < 8; i++) note(1'b1, make_addr(s, x, 29'h0020_0000 + 29'(i), 5));
    wait_notes(1000);
    wait_cycles(20);
    note(1'b1, make_addr(s, x, t8, 6));
    wait_notes(1000);
    expect_capture(s, make_addr(s, x, t0, 5), "tag replacement");
    w = map.last_capture[s];
    wait_walk_done(w, 2000);
    wait_cycles(WALK_SETTLE + 2);
    look_all(make_addr(s, x, t0, 5));
    look_all(make_addr(s, x, t8, 6));
    look_all(make_addr(s, x, t8, 5));
    look_all(make_addr(s, x, t0 | t8, 5));
    look_all(make_addr(s, x, t0 | t8, 6));
    look_all(make_addr(s, x, t0, 6));
    wait_cycles(60);

    // evict clears a line, the last evict frees the way
    s = 4;
    x = 50;
    u3 = make_addr(s, x, 29'h0333_3333, 3);
    u4 = make_addr(s, x, 29'h0333_3333, 4);
    u9 = make_addr(s, x, 29'h0333_3333, 9);
    note(1'b1, u3);
    note(1'b1, u4);
    wait_notes(100);
    wait_cycles(30);
    c = cyc + 4;
    note_at(1'b0, u3, c, c);
    look(0, u3, c + 1, c + 1);
    look(1, u4, c + 1, c + 1);
    note_at(1'b0, u4, c + 20, c + 20);
    look(2, u4, c + 21, c + 21);
    look(3, u3, c + 21, c + 21);
    wait_cycles(60);
    note(1'b1, u9);
    wait_notes(100);
    wait_cycles(30);
    look_all(u3);
    look_all(u4);
    look_all(u9);
    wait_cycles(40);

    // promotion by a fill hit changes the victim
    s = 6;
    x = 60;
    for (int i = 0; i < 8; i++) note(1'b1, make_addr(s, x, walk_tag(40, i), 0));
    note(1'b1, make_addr(s, x, walk_tag(40, 0), 1));
    wait_notes(1000);
    wait_cycles(20);
    note(1'b1, make_addr(s, x, walk_tag(40, 8), 0));
    wait_notes(100);
    expect_capture(s, make_addr(s, x, walk_tag(40, 1), 0), "promotion case");
    note(1'b1, make_addr(s, x, walk_tag(40, 9), 0));
    wait_notes(100);
    expect_capture(s, make_addr(s, x, walk_tag(40, 2), 0), "second replacement");
    wait_cycles(100);

    wide_walks(0, 120, 44);
    wide_walks(5, 122, 47);

    // many replacements, each invalidation checked against the model
    set_pool(8'b1100_0011, 90, 2, 12, 6);
    set_notes(60, 70, 1'b1);
    set_returns(0, 12);
    set_lanes(LANE_KNOWN, 50);
    wait_cycles(3000);
    stop_traffic();
    wait_idle(100, 20000);
    compare_counters("before the core reset");

    // after a core reset every line is absent again
    for (int i = 0; i < dram.known.size() && i < 1200; i++) saved.push_back(dram.known[i]);
    core_reset_enter();
    wait_cycles(40);
    core_reset_release(0);
    wait_ready(2000);
    foreach (saved[i]) look(i % 4, saved[i], 0, 0);
    wait_idle(10, 10000);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [31:0] data;
    bit err;
    bit ok;
    bit [45:0] probe_line;
    note_item_t item;
    longint release_cycle;

    set_pool(8'hFF, 0, 4, 12, 16);
    set_notes(50, 60, 1'b0);
    set_returns(0, 20);
    set_lanes(LANE_KNOWN, 60);
    wait_cycles(1500);

    // every lane holds a request to its own slice through reset entry
    for (int k = 0; k < 4; k++) begin
      lane_mode[k] = LANE_OWN;
      lane_slice[k] = k;
      lane_rate[k] = 100;
    end
    wait_cycles(4);

    // an APB read reaches the core as it enters reset, and completes with either outcome
    apb_start(1'b0, REG_ID, 32'd0);
    for (int i = 0; i < 100 && apb_state != 2; i++) wait_cycles(1);
    core_reset_enter();
    note_rate = 0;
    wait_cycles(4);
    for (int k = 0; k < 4; k++) lane_rate[k] = 0;
    for (int k = 0; k < 4; k++) begin
      if (!lane_busy[k]) fail($sformatf("bench: lane %0d holds no request through the reset", k));
    end
    exact_phase = 1'b1;

    // register access while the core is in reset
    apb_finish(data, err, ok);
    $display("INFO APB read across the core reset: PSLVERR %b", err);
    if (!ok) fail("APB read across the core reset did not complete");
    else if (err ? data !== 32'd0 : data !== ID_VALUE)
      fail($sformatf("APB read across the core reset: PSLVERR %b PRDATA %h", err, data));
    wait_cycles(100);
    apb_access(1'b1, REG_CTRL, 32'd0, data, err);
    if (err !== 1'b1) fail("APB write during core reset: PSLVERR low");
    apb_access(1'b0, REG_ID, 32'd0, data, err);
    if (err !== 1'b1 || data !== 32'd0) fail($sformatf("APB read during core reset: PSLVERR %b PRDATA %h", err, data));
    for (int i = 0; i < 400 && cyc < reset_low + 300; i++) wait_cycles(1);

    // the controller leaves reset one cycle before the block; its first fill goes with the first credit
    probe_line = make_addr(5, 9, 29'h0555_5555, 33);
    item.at = 0;
    item.fill = 1'b1;
    item.addr = probe_line;
    item.without_credit = 1'b0;
    item.quiet = 0;
    item.probe = 1'b1;
    item.check_at = 0;
    core_reset_release(-1);
    note_queue.push_back(item);
    release_cycle = cyc;

    // an early status read sees the core still in reset or clearing
    wait_cycles(30);
    apb_access(1'b0, REG_STATUS, 32'd0, data, err);
    if (!err && data[0] !== 1'b0) fail($sformatf("STATUS %h reports INIT_DONE during the array clear", data));

    for (int i = 0; i < 3000 && (first_ready < 0 || lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3]); i++)
      wait_cycles(1);
    exact_phase = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (lane_first_accept[k] != first_ready)
        fail($sformatf("lane %0d: first handshake in cycle %0d, ready opened in cycle %0d", k, lane_first_accept[k],
                       first_ready));
    end
    wait_notes(3000);
    wait_cycles(40);
    if (!dram.holds(probe_line)) fail("bench: the first fill after reset was not sent");
    if (!dram.lines.exists(probe_line) || dram.lines[probe_line].cycle != first_credit + 1)
      fail($sformatf("bench: the first fill after reset was not sent in the cycle after the first credit (%0d)",
                     first_credit));
    $display("INFO reset released in cycle %0d, ready in cycle %0d, first credit in cycle %0d", release_cycle,
             first_ready, first_credit);
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS after reset");
    apb_expect(REG_CTRL, 32'd1, '1, "CTRL after reset");
    apb_expect(REG_ID, ID_VALUE, '1, "ID after reset");

    // traffic again, then a second reset with the controller released together with the block
    set_notes(50, 60, 1'b0);
    set_lanes(LANE_KNOWN, 60);
    wait_cycles(1500);
    core_reset_enter();
    wait_cycles(60);
    core_reset_release(0);
    wait_ready(3000);
    set_notes(40, 60, 1'b0);
    set_lanes(LANE_KNOWN, 50);
    wait_cycles(1000);
  endtask

  // APB RESET
  task automatic apb_reset_during(bit write, bit [11:0] addr, bit [31:0] wdata, int phase_wait);
    bit [31:0] data;
    bit err;
    bit ok;
    longint lookups_before;
    apb_start(write, addr, wdata);
    for (int i = 0; i < 200 && apb_state != phase_wait; i++) wait_cycles(1);
    wait_cycles(20);
    lookups_before = count_lookups;
    #(3.3);
    apb_presetn = 1'b0;
    wait_cycles(70);
    apb_finish(data, err, ok);
    if (ok && phase_wait != 0) $display("INFO APB access completed before the reset took it");
    // the next access is set up in the first APB cycle after the reset ends
    apb_start(1'b0, REG_ID, 32'd0);
    #(1.7);
    apb_presetn = 1'b1;
    wait_cycles(1);
    apb_finish(data, err, ok);
    if (!ok || err || data !== ID_VALUE)
      fail($sformatf("first APB read after apb reset: ok %b PSLVERR %b data %h", ok, err, data));
    if (count_lookups - lookups_before < 20) fail("lookups stalled during the APB reset");
    apb_write(REG_CTRL, 32'd1, 1'b0);
    apb_expect(REG_CTRL, 32'd1, '1, "CTRL after apb reset");
  endtask

  task automatic test_apb_reset();
    set_pool(8'hFF, 0, 4, 6, 16);
    set_notes(30, 60, 1'b1);
    set_returns(0, 10);
    set_lanes(LANE_KNOWN, 40);
    wait_cycles(300);
    apb_reset_during(1'b0, REG_LOOKUP_COUNT, 32'd0, 2);
    apb_reset_during(1'b1, REG_CTRL, 32'd1, 2);
    apb_reset_during(1'b0, REG_STATUS, 32'd0, 1);
    apb_reset_during(1'b0, REG_ID, 32'd0, 0);
    stop_traffic();
    wait_idle(50, 5000);
    compare_counters("after the APB resets");
  endtask

  // APB ACCESSES ACROSS A CORE RESET
  // The core acknowledges a request at the third clock edge after the APB edge that raises it, and the
  // APB side ends the access about 34 clock edges later. Here rst_n falls `offset` clock edges after
  // that APB edge (0 to 40), so the reset reaches the core's logic after the acknowledge: from then on
  // the snapshot stays as taken and the request is not acknowledged again (Interface specification,
  // Reset of the core clock domain alone). A read of CTRL, which holds 0, ends with 0, with PSLVERR low
  // or high; CTRL's reset value 1 in PRDATA would be a snapshot taken again during or after the reset.
  // A write of 0 to CTRL takes effect once, before the reset, so CTRL reads its reset value 1 after it.
  task automatic access_reset_case(bit write, int offset, int length);
    bit [31:0] data;
    bit err;
    bit ok;
    if (!write) apb_write(REG_CTRL, 32'd0, 1'b0);
    apb_start(write, REG_CTRL, 32'd0);
    @(posedge apb_pclk iff apb_state == 2);
    repeat (offset) @(posedge clk);
    core_reset_enter();
    wait_cycles(length);
    core_reset_release(0);
    apb_finish(data, err, ok);
    if (!ok) fail($sformatf("APB %s of CTRL across a core reset at offset %0d was abandoned", write ? "write" : "read",
                            offset));
    wait_ready(3000);
    if (!write && data !== 32'd0)
      fail($sformatf("APB read of CTRL (0) across a core reset %0d cycles long at offset %0d: PRDATA %h PSLVERR %b, a snapshot taken again",
                     length, offset, data, err));
    if (write) begin
      apb_access(1'b0, REG_CTRL, 32'd0, data, err);
      if (err || data !== 32'd1)
        fail($sformatf("CTRL %h PSLVERR %b after a write of 0 across a core reset at offset %0d: the write was taken again after the reset",
                       data, err, offset));
    end
  endtask

  task automatic test_access_reset();
    for (int offset = 0; offset <= 40; offset++) access_reset_case(1'b0, offset, 4);
    for (int offset = 0; offset <= 40; offset += 8) access_reset_case(1'b0, offset, 40);
    for (int offset = 0; offset <= 40; offset++) access_reset_case(1'b1, offset, 4);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after the resets");
  endtask

  // REGISTERS
  // fills of fresh lines of one slice use up the credits, then the notification goes without one
  task automatic send_without_credit(bit [45:0] a, int slice, int quiet);
    note_item_t item;
    burn_slice = slice;
    item.at = 0;
    item.fill = 1'b1;
    item.addr = a;
    item.without_credit = 1'b1;
    item.quiet = quiet;
    item.probe = 1'b0;
    item.check_at = 0;
    note_queue.push_back(item);
    wait_notes(3000);
    if (dropped_notes == 0) fail("bench: the notification without credit was not sent");
    dropped_notes = 0;
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit err;
    bit [45:0] dropped;

    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_expect(12'h002, ID_VALUE, '1, "ID at a byte offset");
    apb_expect(REG_CTRL, 32'd1, '1, "CTRL reset value");
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS when idle");
    apb_expect(REG_COUNT_CLEAR, 32'd0, '1, "COUNT_CLEAR");
    apb_expect(REG_ERROR_LOG, 32'd0, '1, "ERROR_LOG reset value");
    apb_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_CTRL, 32'd1, '1, "CTRL after writing ones");
    apb_expect(12'h006, 32'd1, '1, "CTRL at a byte offset");
    apb_write(REG_ID, 32'd0, 1'b0);
    apb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    apb_write(REG_LOOKUP_COUNT, 32'h1234, 1'b0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0);

    // unmapped addresses
    for (int i = 0; i < 5; i++) begin
      bit [11:0] addr;
      case (i)
        0: addr = 12'h028;
        1: addr = 12'h02C;
        2: addr = 12'h100;
        3: addr = 12'h7FC;
        default: addr = 12'hFFC;
      endcase
      apb_access(1'b0, addr, 32'd0, data, err);
      if (err !== 1'b1 || data !== 32'd0) fail($sformatf("read of unmapped %h: PSLVERR %b PRDATA %h", addr, err, data));
      apb_write(addr, 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_CTRL, 32'd1, '1, "CTRL after unmapped writes");

    // counters after a sustained run
    set_pool(8'hFF, 0, 4, 12, 16);
    set_notes(40, 60, 1'b0);
    set_returns(0, 10);
    set_lanes(LANE_KNOWN, 80);
    wait_cycles(3000);
    stop_traffic();
    wait_idle(100, 20000);
    compare_counters("after a sustained run");

    // invalidation credits held by the block
    inv_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 2; l++) note(1'b1, make_addr(1, 140, walk_tag(60, i), l));
    end
    for (int l = 0; l < 5; l++) note(1'b1, make_addr(1, 141, walk_tag(61, 0), l));
    for (int i = 1; i < 8; i++) begin
      note(1'b1, make_addr(1, 141, walk_tag(61, i), 0));
      note(1'b1, make_addr(1, 141, walk_tag(61, i), 1));
    end
    wait_notes(2000);
    wait_cycles(40);
    note(1'b1, make_addr(1, 141, walk_tag(61, 8), 0));
    wait_notes(100);
    wait_outstanding(5, 1000, "walk of five lines with the credits held");
    apb_expect(REG_STATUS, 32'h0000_0B01, 32'h0000_1F01, "STATUS with 5 invalidations outstanding");
    inv_hold = 1'b0;
    wait_idle(50, 5000);
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS after the credits came back");

    // COUNT_CLEAR
    apb_write(REG_COUNT_CLEAR, 32'd2, 1'b0);
    compare_counters("after a COUNT_CLEAR write without bit 0");
    apb_write(REG_COUNT_CLEAR, 32'd1, 1'b0);
    count_lookups = 0;
    count_present = 0;
    count_fills = 0;
    count_evicts = 0;
    count_invs = 0;
    compare_counters("after COUNT_CLEAR");

    // COUNT_EN low stops the counters
    apb_write(REG_CTRL, 32'd0, 1'b0);
    apb_expect(REG_CTRL, 32'd0, '1, "CTRL with COUNT_EN low");
    count_enabled = 1'b0;
    set_notes(40, 60, 1'b0);
    set_lanes(LANE_KNOWN, 60);
    wait_cycles(600);
    stop_traffic();
    wait_idle(100, 20000);
    compare_counters("with COUNT_EN low");
    apb_write(REG_CTRL, 32'd1, 1'b0);
    count_enabled = 1'b1;
    set_notes(40, 60, 1'b0);
    set_lanes(LANE_KNOWN, 60);
    wait_cycles(600);
    stop_traffic();
    wait_idle(100, 20000);
    compare_counters("with COUNT_EN high again");

    // notification sent in the cycle after the last credit was used
    dropped = make_addr(2, 251, 29'h1EEE_EEEE, 7);
    send_without_credit(dropped, 1, 0);
    wait_idle(50, 5000);
    if (note_credits > NOTE_CREDITS) note_credits = NOTE_CREDITS;
    apb_expect(REG_ERROR_LOG, 32'd1, '1, "ERROR_LOG after a notification right after the last credit");
    look_all(dropped);
    wait_cycles(20);
    apb_write(REG_ERROR_LOG, 32'd1, 1'b0);
    apb_expect(REG_ERROR_LOG, 32'd0, '1, "ERROR_LOG after clearing bit 0");

    // invalidation credit beyond 16
    extra_credit_at = cyc + 3;
    wait_cycles(10);
    apb_expect(REG_ERROR_LOG, 32'd2, '1, "ERROR_LOG after an extra invalidation credit");
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS after an extra invalidation credit");
    apb_write(REG_ERROR_LOG, 32'd0, 1'b0);
    apb_expect(REG_ERROR_LOG, 32'd2, '1, "ERROR_LOG after writing 0");
    apb_write(REG_ERROR_LOG, 32'd2, 1'b0);
    apb_expect(REG_ERROR_LOG, 32'd0, '1, "ERROR_LOG after clearing bit 1");

    // the block sends exactly 16 invalidations without returns; thirteen victims fill a walker of up to
    // twelve entries, so the update queue of slice 3 stops and no credit can come back while the
    // notification without credit is sent
    inv_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 10; l++) note(1'b1, make_addr(3, 142, walk_tag(62, i), l));
    end
    wait_notes(3000);
    wait_cycles(20);
    for (int i = 8; i < 21; i++) note(1'b1, make_addr(3, 142, walk_tag(62, i), 0));
    wait_notes(400);
    wait_outstanding(INV_CREDITS, 1000, "eight walks of ten lines with the credits held");
    dropped = make_addr(4, 251, 29'h1DDD_DDDD, 9);
    send_without_credit(dropped, 3, 40);
    wait_cycles(40);
    look_all(dropped);
    look_all(make_addr(3, 142, walk_tag(62, 20), 0));
    apb_expect(REG_ERROR_LOG, 32'd1, '1, "ERROR_LOG after a notification while the credits are all out");
    inv_hold = 1'b0;
  endtask

  // CREDITS AT START-UP
  task automatic credits_case(int ctrl_offset, int group);
    core_reset_enter();
    wait_cycles(40);
    core_reset_release(ctrl_offset);
    wait_ready(3000);
    wait_cycles(40);
    if (note_credits != NOTE_CREDITS)
      fail($sformatf("controller released %0d cycles after the block holds %0d credits", ctrl_offset, note_credits));
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS after reset");

    // twenty invalidations with the credits held: exactly sixteen leave
    set_returns(0, 4);
    inv_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < 6; l++) note(1'b1, make_addr(2, 70, walk_tag(group, i), l));
    end
    wait_notes(3000);
    wait_cycles(20);
    for (int j = 0; j < 4; j++) note(1'b1, make_addr(2, 70, walk_tag(group + 1, j), 0));
    wait_notes(200);
    wait_outstanding(INV_CREDITS, 1000, "four walks of six lines with the credits held");
    apb_expect(REG_STATUS, 32'h0000_0001, 32'h0000_1F01, "STATUS with every invalidation credit out");
    inv_hold = 1'b0;
    wait_idle(50, 5000);
    apb_expect(REG_STATUS, 32'h0000_1001, 32'h0000_1F01, "STATUS with every invalidation credit back");
  endtask

  task automatic test_credits();
    credits_case(-3, 70);
    set_pool(8'hFF, 0, 4, 6, 16);
    set_notes(40, 60, 1'b1);
    set_lanes(LANE_KNOWN, 40);
    wait_cycles(500);
    stop_traffic();
    wait_idle(50, 5000);
    credits_case(16, 72);
    set_notes(40, 60, 1'b1);
    set_lanes(LANE_KNOWN, 40);
    wait_cycles(500);
  endtask

  // RANDOM
  task automatic test_random();
    bit exact;
    bit [31:0] data;
    bit err;
    exact = seed[0];
    for (int phase = 0; phase < 12; phase++) begin
      for (int k = 0; k < 4; k++) begin
        lane_mode[k] = 1 + pick(4);
        lane_rate[k] = 10 + pick(91);
        lane_slice[k] = pick(8);
      end
      set_pool(8'(1 + pick(255)), pick(256), 1 + pick(6), 4 + pick(11), 4 + pick(61));
      set_notes(pick(81), 40 + pick(41), exact);
      note_reserve = pick(6);
      // sparse phases leave lookups alone in their slice, where the bound of 9 is checked
      if (pick(3) == 0) begin
        for (int k = 0; k < 4; k++) lane_rate[k] = 2 + pick(6);
        note_rate = pick(3);
      end
      set_returns(pick(4), 4 + pick(40));
      if (pick(3) == 0) begin
        inv_hold = 1'b1;
        wait_cycles(100 + pick(200));
        inv_hold = 1'b0;
      end
      if (!exact && phase == 5) begin
        core_reset_enter();
        wait_cycles(20 + pick(40));
        core_reset_release(pick(21) - 4);
        stop_traffic();
        wait_ready(3000);
        for (int k = 0; k < 4; k++) begin
          lane_mode[k] = 1 + pick(4);
          lane_rate[k] = 10 + pick(91);
        end
        note_rate = pick(81);
      end
      apb_access(1'b0, REG_STATUS, 32'd0, data, err);
      if (err || data[0] !== 1'b1) fail($sformatf("STATUS %h PSLVERR %b during random traffic", data, err));
      wait_cycles(600 + pick(400));
    end
  endtask

  // START-UP AND TEST SELECTION
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    forever #(5.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    longint limit;
    #(1.0);
    limit = 400000;
    #(real'(limit) * period_ns);
    $display("ERROR watchdog: the run did not finish in %0d cycles", limit);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_busy[k] = 1'b0;
      lane_addr[k] = '0;
      lane_id[k] = '0;
      lane_check_at[k] = 0;
      lane_max_latency[k] = 0;
      lane_mode[k] = LANE_OFF;
      lane_rate[k] = 0;
      lane_slice[k] = k;
      next_id[k] = '0;
      lane_first_accept[k] = -1;
      lane_pending[k] = 0;
      for (int i = 0; i < 256; i++) begin
        id_busy[k][i] = 1'b0;
        pending[k][i].valid = 1'b0;
      end
      for (int s = 0; s < 8; s++) last_lookup_accept[k][s] = -1000;
    end
    for (int s = 0; s < 8; s++) begin
      last_note_slice[s] = -1000;
      last_inv_slice[s] = -1000;
      last_credit_slice[s] = -1000;
      note_accept_slice[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("watch=%h", watch_addr)) watching = 1'b1;
    if ($test$plusargs("watch_set")) watch_set = 1'b1;
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rand64());
    $display("INFO test %s seed %0d", test_name, seed);

    // both resets from time zero, released in mid-cycle
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    ctrl_reset = 1'b1;
    wait_cycles(16);
    #(0.2);
    rst_n = 1'b1;
    ctrl_reset = 1'b0;
    #(3.1);
    apb_presetn = 1'b1;
    wait_ready(3000);

    case (test_name)
      "workload": test_workload();
      "visibility": test_visibility();
      "walk": test_walk();
      "replace": test_replace();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "access_reset": test_access_reset();
      "registers": test_registers();
      "credits": test_credits();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
