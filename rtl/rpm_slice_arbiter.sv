// Macro arbiter: array clear after reset, then one lookup, update read or update write per cycle.
module rpm_slice_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rsp_credit_pulse,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_set,
  input  logic [28:0] lookup_tag,
  input  logic [5:0]  lookup_line,
  input  logic        queue_valid,
  input  logic        queue_fill,
  input  logic [7:0]  queue_set,
  input  logic [28:0] queue_tag,
  input  logic [5:0]  queue_line,
  input  logic        install_request,
  input  logic [7:0]  install_set,
  input  logic [28:0] install_tag,
  input  logic        walker_has_free,
  input  logic        update_busy,
  input  logic        write_slot,
  input  logic        write_enable,
  input  logic [7:0]  write_set,
  output logic        grant_lookup,
  output logic        grant_update,
  output logic        start_install,
  output logic        queue_pop,
  output logic [7:0]  mem_addr,
  output logic        tag_ce,
  output logic        tag_we,
  output logic        tag_clear,
  output logic        vec_ce,
  output logic        vec_we,
  output logic [7:0]  key_set,
  output logic [28:0] key_tag,
  output logic [5:0]  key_line,
  output logic        init_done
);

  logic        clearing;
  logic [7:0]  clear_set;
  logic [3:0]  rsp_credits;
  logic        prefer_update;
  logic        lookup_ready;
  logic        update_ready;
  logic        update_slot;
  logic        contested;
  logic [7:0]  update_set;
  logic [28:0] update_tag;

  // ARRAY CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
      end
      if (clear_set == 8'd255) begin
        clearing <= 1'b0;
      end
      init_done <= !clearing;
    end
  end

  // RESPONSE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= 4'd8;
    end else begin
      rsp_credits <= rsp_credits + {3'd0, rsp_credit_pulse} - {3'd0, grant_lookup};
    end
  end

  // GRANTS
  // An update reads only with the pipeline empty, and a lookup may also take the cycle between read and write.
  // A fill leaves the queue only while the walker has a free entry.
  assign lookup_ready = lookup_valid && rsp_credits != 4'd0;
  assign update_ready = install_request || (queue_valid && (!queue_fill || walker_has_free));
  assign update_slot = init_done && !update_busy;
  assign contested = update_slot && update_ready && lookup_ready;
  assign grant_update = update_slot && update_ready && (!lookup_ready || prefer_update);
  assign grant_lookup = init_done && !write_slot && lookup_ready && !grant_update;
  assign start_install = install_request;
  assign queue_pop = grant_update && !install_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_update <= 1'b0;
    end else if (contested) begin
      prefer_update <= !prefer_update;
    end
  end

  // ACCESS KEY
  assign update_set = install_request ? install_set : queue_set;
  assign update_tag = install_request ? install_tag : queue_tag;
  assign key_set = grant_update ? update_set : lookup_set;
  assign key_tag = grant_update ? update_tag : lookup_tag;
  assign key_line = grant_update ? queue_line : lookup_line;

  // MACRO CONTROL
  assign tag_clear = clearing;
  assign tag_ce = clearing || grant_lookup || grant_update || write_enable;
  assign tag_we = clearing || write_enable;
  assign vec_ce = grant_lookup || grant_update || write_enable;
  assign vec_we = write_enable;

  always_comb begin
    if (clearing) begin
      mem_addr = clear_set;
    end else if (write_slot) begin
      mem_addr = write_set;
    end else begin
      mem_addr = key_set;
    end
  end

  // The state before the first reset is arbitrary, so the checks wait for one. Only assertions read
  // the flag, so synthesis keeps no register for it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(rsp_credit_pulse && rsp_credits == 4'd8 && !grant_lookup));
    end
  end

endmodule
