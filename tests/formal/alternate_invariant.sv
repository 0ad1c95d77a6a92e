// Alternate bins of the scheduler: a context holds one only while it is valid.
module alternate_invariant (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             det_valid,
  input  logic [4:0]       det_bin,
  input  logic             det_mode,
  input  logic [7:0]       det_level,
  input  logic [31:0]      det_tick,
  input  logic [31:0]      tick_count,
  input  logic [7:0]       ticks_written,
  input  logic             pause,
  input  logic [7:0]       ctx_init,
  input  logic [7:0]       ctx_release,
  input  logic [7:0]       ctx_synced,
  input  logic [7:0]       ctx_ended,
  input  logic [7:0]       ctx_retry
);

  logic [7:0]       ctx_valid;
  logic [7:0]       ctx_ready;
  logic [7:0]       ctx_new;
  logic [7:0][4:0]  ctx_bin;
  logic [7:0][7:0]  ctx_level;
  logic [7:0][9:0]  ctx_start;
  logic [7:0][9:0]  ctx_last;
  logic [7:0]       ctx_live;
  logic [7:0]       ctx_alternate;
  logic             lost_pulse;

  scheduler u_scheduler (.*);

  // A claim takes only a free context, so the alternate that a claim clears
  // is already clear unless the release of the same cycle clears it too. An
  // alternate is kept only while no context is free, so no claim comes with
  // one, and the claim's clear decides nothing.
  always_comb begin
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        assert (!ctx_alternate[i] || ctx_valid[i]);
        assert (!(u_scheduler.claimed[i] && !ctx_release[i] && ctx_alternate[i]));
        assert (!(u_scheduler.claimed[i] && u_scheduler.alternate[i]));
      end
    end
  end

endmodule
