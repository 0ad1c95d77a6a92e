// Alternate start of the scheduler: its reset value never reaches an output.
module alternate_start_miter (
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

  // OUTPUTS OF BOTH COPIES
  logic [7:0]       ctx_valid,     unreset_valid;
  logic [7:0]       ctx_ready,     unreset_ready;
  logic [7:0]       ctx_new,       unreset_new;
  logic [7:0][4:0]  ctx_bin,       unreset_bin;
  logic [7:0][7:0]  ctx_level,     unreset_level;
  logic [7:0][9:0]  ctx_start,     unreset_start;
  logic [7:0][9:0]  ctx_last,      unreset_last;
  logic [7:0]       ctx_live,      unreset_live;
  logic [7:0]       ctx_alternate, unreset_alternate;
  logic             lost_pulse,    unreset_lost;

  scheduler u_scheduler (.*);

  scheduler_unreset u_unreset (
    .clk, .rst_n, .det_valid, .det_bin, .det_mode, .det_level, .det_tick, .tick_count,
    .ticks_written, .pause, .ctx_init, .ctx_release, .ctx_synced, .ctx_ended, .ctx_retry,
    .ctx_valid     (unreset_valid),
    .ctx_ready     (unreset_ready),
    .ctx_new       (unreset_new),
    .ctx_bin       (unreset_bin),
    .ctx_level     (unreset_level),
    .ctx_start     (unreset_start),
    .ctx_last      (unreset_last),
    .ctx_live      (unreset_live),
    .ctx_alternate (unreset_alternate),
    .lost_pulse    (unreset_lost)
  );

  // ENVIRONMENT
  // The demodulator asks for a retry only of a context that holds an
  // alternate, and a release of the cycle before masks it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      assume (!(ctx_retry[i] && ctx_valid[i] && !ctx_release[i]) || ctx_alternate[i]);
    end
  end

  // EQUAL OUTPUTS AND STATE
  // Every register but the alternate start is the same in both copies, and
  // the alternate start is the same wherever an alternate is held.
  always_comb begin
    assert ({ctx_valid, ctx_ready, ctx_new, ctx_bin, ctx_level, ctx_start, ctx_last, ctx_live,
             ctx_alternate, lost_pulse}
         == {unreset_valid, unreset_ready, unreset_new, unreset_bin, unreset_level, unreset_start,
             unreset_last, unreset_live, unreset_alternate, unreset_lost});
    assert (u_scheduler.tag_start == u_unreset.tag_start);
    assert (u_scheduler.tag_last == u_unreset.tag_last);
    assert (u_scheduler.score == u_unreset.score);
    assert (u_scheduler.hunt_age == u_unreset.hunt_age);
    assert (u_scheduler.age == u_unreset.age);
    assert (u_scheduler.clamp == u_unreset.clamp);
    assert (u_scheduler.ready_due == u_unreset.ready_due);
    assert (u_scheduler.alternate_bin == u_unreset.alternate_bin);
    assert (u_scheduler.alternate_level == u_unreset.alternate_level);
    assert (u_scheduler.alternate_clamp == u_unreset.alternate_clamp);
    assert (u_scheduler.tick_parity == u_unreset.tick_parity);
    assert ({u_scheduler.s1_valid, u_scheduler.s1_bin, u_scheduler.s1_level, u_scheduler.s1_start,
             u_scheduler.s1_clamp}
         == {u_unreset.s1_valid, u_unreset.s1_bin, u_unreset.s1_level, u_unreset.s1_start,
             u_unreset.s1_clamp});
    assert ({u_scheduler.s2_valid, u_scheduler.s2_bin, u_scheduler.s2_level, u_scheduler.s2_start,
             u_scheduler.s2_clamp, u_scheduler.s2_tag_bin_near, u_scheduler.s2_tag_tick_near,
             u_scheduler.s2_tag_stronger, u_scheduler.s2_tag_bin_absorb, u_scheduler.s2_ahead_bin_near,
             u_scheduler.s2_ahead_bin_absorb, u_scheduler.s2_ahead_tick_near, u_scheduler.s2_ahead_stronger}
         == {u_unreset.s2_valid, u_unreset.s2_bin, u_unreset.s2_level, u_unreset.s2_start,
             u_unreset.s2_clamp, u_unreset.s2_tag_bin_near, u_unreset.s2_tag_tick_near,
             u_unreset.s2_tag_stronger, u_unreset.s2_tag_bin_absorb, u_unreset.s2_ahead_bin_near,
             u_unreset.s2_ahead_bin_absorb, u_unreset.s2_ahead_tick_near, u_unreset.s2_ahead_stronger});
    assert ({u_scheduler.s3_write, u_scheduler.s3_touch, u_scheduler.s3_claimed, u_scheduler.s3_clamp}
         == {u_unreset.s3_write, u_unreset.s3_touch, u_unreset.s3_claimed, u_unreset.s3_clamp});
    for (int i = 0; i < 8; i++) begin
      assert (!ctx_alternate[i] || (u_scheduler.alternate_start[i] == u_unreset.alternate_start[i]));
    end
  end

endmodule
