// Reset synchronisers, per-slice reset registers and the lookup ready enable.
module rpm_top_reset (
  input  logic       clk,
  input  logic       apb_clk,
  input  logic       rst_n,
  input  logic       apb_presetn,
  input  logic       scan_mode,
  input  logic [7:0] init_done,
  output logic       core_rst_n,
  output logic       core_active,
  output logic [7:0] slice_rst_n,
  output logic       lookup_allow,
  output logic       init_all,
  output logic       apb_rst_n
);

  logic       core_synced;
  logic       apb_synced;
  logic       top_reset_q;
  logic [7:0] slice_reset_q;
  logic [7:0] init_done_q;
  logic       init_all_q;

  // CORE RESET SYNCHRONISER
  // Two flops, the first of which feeds only the second, so that a metastable first stage is seen by
  // one flop alone. The second stage clears the lookup ready registers and feeds the reset registers,
  // which put the logic behind the ports into reset from the same clock edge.
  rpm_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_synced)
  );

  // RESET DISTRIBUTION
  always_ff @(posedge clk) begin
    top_reset_q <= core_synced;
    slice_reset_q <= {8{core_synced}};
  end

  // Shift mode holds every synchronised reset inactive.
  assign core_rst_n = top_reset_q | scan_mode;
  assign slice_rst_n = slice_reset_q | {8{scan_mode}};
  assign core_active = top_reset_q;

  // SLICE INITIALISATION
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done_q <= '0;
      init_all_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      init_all_q <= &init_done_q;
    end
  end

  assign init_all = init_all_q;

  // LOOKUP READY ENABLE
  // The ready registers clear at the edge at which the reset registers fall, so lk_req_ready is low in
  // every cycle in which the logic behind it is in reset. init_all_q falls only when the reset reaches
  // it, a cycle later, so the synchroniser and the reset register are both in the term.
  assign lookup_allow = (core_synced | scan_mode) & core_rst_n & init_all_q;

  // APB RESET SYNCHRONISER
  rpm_sync #(
    .STAGES (2)
  ) u_apb_sync (
    .clk (apb_clk),
    .d   (apb_presetn),
    .q   (apb_synced)
  );

  assign apb_rst_n = apb_synced | scan_mode;

endmodule
