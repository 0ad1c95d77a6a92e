// Core reset synchronizer with its test bypass, and the status pad mux.
module test_ctrl (
  input  logic       clk,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  output logic       rst_n_core,
  input  logic [7:0] ctx_valid,
  input  logic [7:0] scan_out,    // chain tails
  output logic [7:0] status
);

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n_pad),
    .bypass    (test_mode),
    .rst_n_sync(rst_n_core)
  );

  assign status = test_mode ? scan_out : ctx_valid;

endmodule
