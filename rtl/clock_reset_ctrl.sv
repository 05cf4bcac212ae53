// Clock and reset control

module clock_reset_ctrl (
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       ring_clk,
  input  logic       ref_clk,
  input  logic       por_n,
  input  logic       test_mode,

  input  logic [2:0] stop_req_ref,
  input  logic [2:0] soft_rst_ref,
  output logic [2:0] stopped_ref,

  input  logic       core_drain_done,
  input  logic       smp_drain_done,
  input  logic       ring_drain_done,
  output logic       core_drain_req,
  output logic       smp_drain_req,
  output logic       ring_drain_req,
  output logic       core_drain_toggle,
  input  logic       core_drain_echo,

  output logic       core_clk_gated,
  output logic       smp_clk_gated,
  output logic       ring_clk_gated,
  output logic       ref_clk_gated,

  output logic       core_por_rst_n,
  output logic       smp_por_rst_n,
  output logic       ring_por_rst_n,
  output logic       ref_rst_n,
  output logic       core_rst_north_n,
  output logic       core_rst_west_n,
  output logic       core_rst_smp_n,
  output logic       core_reset_hold,
  output logic       smp_rst_n,
  output logic       ring_rst_n
);

  logic core_stop_req;
  logic smp_stop_req;
  logic ring_stop_req;
  logic core_soft_rst;
  logic core_soft_rst_late;
  logic smp_soft_rst;
  logic ring_soft_rst;
  logic core_echo;
  logic core_gate_enable;
  logic smp_gate_enable;
  logic ring_gate_enable;
  logic core_stopped;
  logic smp_stopped;
  logic ring_stopped;
  logic core_rst_n;
  logic core_raw_rst_n;
  logic smp_raw_rst_n;
  logic ring_raw_rst_n;
  logic core_in_reset;
  logic smp_in_reset;
  logic ring_in_reset;

  // Por-only resets on the free clocks
  reset_sync u_core_por_sync (
    .clk        (core_clk),
    .arst_n     (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (core_por_rst_n)
  );

  reset_sync u_smp_por_sync (
    .clk        (smp_clk),
    .arst_n     (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (smp_por_rst_n)
  );

  reset_sync u_ring_por_sync (
    .clk        (ring_clk),
    .arst_n     (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (ring_por_rst_n)
  );

  reset_sync u_ref_por_sync (
    .clk        (ref_clk),
    .arst_n     (por_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (ref_rst_n)
  );

  // Power-manager requests into each free clock
  sync_cell u_sync_stop_core (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (stop_req_ref[0]),
    .q     (core_stop_req)
  );

  sync_cell u_sync_stop_smp (
    .clk   (smp_clk),
    .rst_n (smp_por_rst_n),
    .d     (stop_req_ref[1]),
    .q     (smp_stop_req)
  );

  sync_cell u_sync_stop_ring (
    .clk   (ring_clk),
    .rst_n (ring_por_rst_n),
    .d     (stop_req_ref[2]),
    .q     (ring_stop_req)
  );

  sync_cell u_sync_soft_core (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (soft_rst_ref[0]),
    .q     (core_soft_rst)
  );

  sync_cell u_sync_soft_smp (
    .clk   (smp_clk),
    .rst_n (smp_por_rst_n),
    .d     (soft_rst_ref[1]),
    .q     (smp_soft_rst)
  );

  sync_cell u_sync_soft_ring (
    .clk   (ring_clk),
    .rst_n (ring_por_rst_n),
    .d     (soft_rst_ref[2]),
    .q     (ring_soft_rst)
  );

  sync_cell u_sync_drain_echo (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (core_drain_echo),
    .q     (core_echo)
  );

  // Hold off the loads that a core soft reset keeps
  // The clear reaches about 12,000 core flops asynchronously, and their outputs reach the kept registers
  // and SRAM enables one or two cycles later. The synchronized level therefore blocks those loads, and
  // the raw reset follows it a cycle later, so that every kept load is held off before the clear starts.
  // A soft reset lasts at least one ref_clk cycle (four core cycles), and after it the cleared flops stay
  // in reset until their synchronizers release.
  always_ff @(posedge core_clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      core_soft_rst_late <= 1'b0;
    end else begin
      core_soft_rst_late <= core_soft_rst;
    end
  end

  assign core_reset_hold = !test_mode && core_soft_rst;

  // Raw domain resets
  assign core_raw_rst_n = por_n & !core_soft_rst_late;
  assign smp_raw_rst_n  = por_n & !smp_soft_rst;
  assign ring_raw_rst_n = por_n & !ring_soft_rst;

  // Root gates
  // Each gate is held open while its stop controller is in reset, so the
  // domain reset synchronizer is clocked from the first edge after por_n.
  clock_gate u_core_gate (
    .clk       (core_clk),
    .enable    (core_gate_enable | !core_por_rst_n),
    .test_mode (test_mode),
    .gclk      (core_clk_gated)
  );

  clock_gate u_smp_gate (
    .clk       (smp_clk),
    .enable    (smp_gate_enable | !smp_por_rst_n),
    .test_mode (test_mode),
    .gclk      (smp_clk_gated)
  );

  clock_gate u_ring_gate (
    .clk       (ring_clk),
    .enable    (ring_gate_enable | !ring_por_rst_n),
    .test_mode (test_mode),
    .gclk      (ring_clk_gated)
  );

  // Hold the time base clock off until its reset is released
  clock_gate u_ref_gate (
    .clk       (ref_clk),
    .enable    (ref_rst_n),
    .test_mode (test_mode),
    .gclk      (ref_clk_gated)
  );

  // Domain reset synchronizers on the gated clocks
  reset_sync u_core_rst_sync (
    .clk        (core_clk_gated),
    .arst_n     (core_raw_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_smp_rst_sync (
    .clk        (smp_clk_gated),
    .arst_n     (smp_raw_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (smp_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk        (ring_clk_gated),
    .arst_n     (ring_raw_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (ring_rst_n)
  );

  // Core reset stages, one per floorplan region
  reset_stage u_core_rst_north (
    .clk        (core_clk_gated),
    .arst_n     (core_raw_rst_n),
    .d          (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (core_rst_north_n)
  );

  reset_stage u_core_rst_west (
    .clk        (core_clk_gated),
    .arst_n     (core_raw_rst_n),
    .d          (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (core_rst_west_n)
  );

  reset_stage u_core_rst_smp (
    .clk        (core_clk_gated),
    .arst_n     (core_raw_rst_n),
    .d          (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (por_n),
    .rst_n      (core_rst_smp_n)
  );

  // Stop controllers
  assign core_in_reset = core_soft_rst | !core_rst_north_n;
  assign smp_in_reset  = smp_soft_rst | !smp_rst_n;
  assign ring_in_reset = ring_soft_rst | !ring_rst_n;

  stop_ctrl #(
    .CONFIRM (1'b1)
  ) u_core_stop (
    .clk            (core_clk),
    .rst_n          (core_por_rst_n),
    .stop_req       (core_stop_req),
    .in_reset       (core_in_reset),
    .drain_done     (core_drain_done),
    .confirm_echo   (core_echo),
    .confirm_toggle (core_drain_toggle),
    .drain_req      (core_drain_req),
    .gate_enable    (core_gate_enable),
    .stopped        (core_stopped)
  );

  stop_ctrl u_smp_stop (
    .clk            (smp_clk),
    .rst_n          (smp_por_rst_n),
    .stop_req       (smp_stop_req),
    .in_reset       (smp_in_reset),
    .drain_done     (smp_drain_done),
    .confirm_echo   (1'b0),
    .confirm_toggle (),
    .drain_req      (smp_drain_req),
    .gate_enable    (smp_gate_enable),
    .stopped        (smp_stopped)
  );

  stop_ctrl u_ring_stop (
    .clk            (ring_clk),
    .rst_n          (ring_por_rst_n),
    .stop_req       (ring_stop_req),
    .in_reset       (ring_in_reset),
    .drain_done     (ring_drain_done),
    .confirm_echo   (1'b0),
    .confirm_toggle (),
    .drain_req      (ring_drain_req),
    .gate_enable    (ring_gate_enable),
    .stopped        (ring_stopped)
  );

  // Stopped flags back to the time base
  sync_cell #(
    .WIDTH (3)
  ) u_sync_stopped (
    .clk   (ref_clk_gated),
    .rst_n (ref_rst_n),
    .d     ({ring_stopped, smp_stopped, core_stopped}),
    .q     (stopped_ref)
  );

endmodule
