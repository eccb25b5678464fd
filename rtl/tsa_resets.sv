// ==============================================================
// tsa_resets.sv   reset synchronizers of every clock domain
// ==============================================================

module tsa_resets (
  input  logic clk_core,
  input  logic clk_ft,
  input  logic clk_link,
  input  logic clk_apb,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_ft_n,
  input  logic rst_emu_n,
  input  logic presetn,
  output logic core_reset,
  output logic ft_reset,
  output logic link_reset,
  output logic apb_reset,
  output logic link_reset_core,
  output logic core_reset_late,
  output logic link_reset_core_late,
  output logic link_reset_late,
  output logic core_reset_apb,
  output logic link_reset_apb
);

  // ============================================================
  // Domain resets
  // ============================================================

  tsa_reset_sync u_core_reset (
    .clock     (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  tsa_reset_sync u_ft_reset (
    .clock     (clk_ft),
    .reset_n   (rst_ft_n),
    .scan_mode (scan_mode),
    .reset     (ft_reset)
  );

  tsa_reset_sync u_link_reset (
    .clock     (clk_link),
    .reset_n   (rst_emu_n),
    .scan_mode (scan_mode),
    .reset     (link_reset)
  );

  tsa_reset_sync u_apb_reset (
    .clock     (clk_apb),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // Core side of the bridge follows the link reset
  tsa_reset_sync u_link_reset_core (
    .clock     (clk_core),
    .reset_n   (rst_emu_n),
    .scan_mode (scan_mode),
    .reset     (link_reset_core)
  );

  // ============================================================
  // Copies asserted at an edge
  // ============================================================

  // A synchronizer output asserts at once, so it can change inside the
  // setup window of an edge of its own clock. State that a reset keeps is
  // steered only from these copies, two flops behind, so that every bit of
  // it sees the same value at each edge.
  tsa_sync u_core_reset_late (
    .clock    (clk_core),
    .data_in  (core_reset),
    .data_out (core_reset_late)
  );

  tsa_sync u_link_reset_core_late (
    .clock    (clk_core),
    .data_in  (link_reset_core),
    .data_out (link_reset_core_late)
  );

  tsa_sync u_link_reset_late (
    .clock    (clk_link),
    .data_in  (link_reset),
    .data_out (link_reset_late)
  );

  // ============================================================
  // Status copies in pclk
  // ============================================================

  // The domain resets themselves are synchronized, so that STATUS shows
  // the reset as the domain sees it
  tsa_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clock    (clk_apb),
    .data_in  ({link_reset, core_reset}),
    .data_out ({link_reset_apb, core_reset_apb})
  );

endmodule
