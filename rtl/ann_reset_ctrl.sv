// ===========================================================================
// ann_reset_ctrl.sv  Reset synchronizers and the core reset event
// ===========================================================================

module ann_reset_ctrl (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic ref_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic ref_rst_n,
  input  logic pll_lock,
  output logic core_rst_n,
  output logic south_port_rst_n,
  output logic north_port_rst_n,
  output logic apb_rst_n,
  output logic ref_domain_rst_n,
  output logic core_event_n,
  output logic core_running,
  output logic lock_status,
  output logic ref_running
);

  logic core_source_n;
  logic core_event_raw_n;
  logic lock_bounded;

  // ==========================================================================
  // APB and reference domains
  // ==========================================================================

  ann_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  ann_reset_sync u_ref_reset_sync (
    .clk         (ref_clk),
    .async_rst_n (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_domain_rst_n)
  );

  // ==========================================================================
  // Lock, bounded in test mode
  // ==========================================================================

  // In test mode the PLL runs from scan_clk and may lock or lose lock at any
  // time. Lock counts as 1 there, so that neither the core reset event nor
  // the lock synchronizer sees it: the event follows the three reset ports
  // alone, and STATUS.lock reads 1. test_mode is static and changes only in
  // reset. In functional mode lock passes unchanged.
  assign lock_bounded = pll_lock | test_mode;

  // ==========================================================================
  // Core reset event
  // ==========================================================================

  // Any of the four sources sets the event at once, and the APB domain holds
  // it for two pclk edges after the source ends. The APB registers take the
  // event as a synchronous reset on those edges, so the core can only leave
  // reset after STATUS.core_reset is set and CTRL.enable is cleared.
  assign core_event_raw_n = rst_n & presetn & ref_rst_n & lock_bounded;

  ann_reset_sync u_core_event_sync (
    .clk         (apb_clk),
    .async_rst_n (core_event_raw_n),
    .test_mode   (test_mode),
    .rst_n       (core_event_n)
  );

  // The sources also act directly, so the core enters reset on the first
  // core edge even before the APB domain has clocked. Scan modes take the core
  // reset port alone.
  assign core_source_n = test_mode ? rst_n : (core_event_raw_n & core_event_n);

  ann_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_source_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // Copies for the port gates at each edge, so that the gate path from reset
  // to pin does not carry the fanout of the core reset
  ann_reset_sync u_south_port_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_source_n),
    .test_mode   (test_mode),
    .rst_n       (south_port_rst_n)
  );

  ann_reset_sync u_north_port_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_source_n),
    .test_mode   (test_mode),
    .rst_n       (north_port_rst_n)
  );

  // ==========================================================================
  // Status to the APB domain
  // ==========================================================================

  ann_level_sync u_core_running_sync (
    .clk      (apb_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  ann_level_sync u_ref_running_sync (
    .clk      (apb_clk),
    .async_in (ref_domain_rst_n),
    .sync_out (ref_running)
  );

  ann_lock_sync u_lock_sync (
    .clk       (apb_clk),
    .lock      (lock_bounded),
    .lock_sync (lock_status)
  );

endmodule
