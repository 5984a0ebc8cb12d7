// Reset synchronizer for assertion and release, bypassed in scan mode.
module wsb_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

  logic rst_n_synced;

  // The stages have no reset pin, so the reset acts only while the clock runs.
  wsb_sync #(
      .WIDTH(1)
  ) u_sync (
      .clk(clk),
      .d  (rst_n_in),
      .q  (rst_n_synced)
  );

  assign rst_n_out = scan_mode ? rst_n_in : rst_n_synced;

endmodule
