// Receiver core: sample input, search, replay, queue, host port and test logic.
module makalu_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sample_data,
  input  logic       sample_strobe,
  input  logic       sample_iq,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic [7:0] status,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  // RESETS AND TEST
  logic       rst_n_core;
  logic [7:0] scan_out;

  // Chain tails. Synthesis folds the tied-low mux inputs, and the scan stage
  // puts back one mux a status pad that carries the chain's last flop.
  assign scan_out = 8'd0;

  // SAMPLE PATH
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        tick_valid;
  logic        ring_wr_valid;
  logic [63:0] ring_wr_data;
  logic [31:0] tick_count;
  logic [7:0]  ticks_written;

  // HISTORY WRITES
  logic        history_write_valid;
  logic        history_write_last;
  logic [8:0]  history_write_address;
  logic [1:0]  history_write_field;
  logic [15:0] history_write_data;

  // DETECTIONS
  logic        det_valid;
  logic [4:0]  det_bin;
  logic        det_mode;
  logic [7:0]  det_level;
  logic [31:0] det_tick;
  logic [9:0]  sweep_max;

  // RING PORTS
  logic         dm_req;
  logic [9:0]   dm_addr;
  logic         dm_grant;
  logic [127:0] dm_data;
  logic         dm_valid;

  // CONTEXTS
  logic [7:0]       ctx_valid;
  logic [7:0]       ctx_ready;
  logic [7:0]       ctx_new;
  logic [7:0][4:0]  ctx_bin;
  logic [7:0][7:0]  ctx_level;
  logic [7:0][9:0]  ctx_start;
  logic [7:0]       ctx_init;
  logic [7:0]       ctx_release;
  logic [7:0]       ctx_synced;
  logic [7:0]       ctx_live;
  logic [7:0][9:0]  ctx_last;
  logic [7:0]       ctx_ended;
  logic [7:0]       ctx_alternate;
  logic [7:0]       ctx_retry;

  // STAGING AND COMMIT
  logic        stage_wr_en;
  logic [8:0]  stage_wr_addr;
  logic [31:0] stage_wr_data;
  logic [31:0] stage_wr_bm;
  logic        commit_valid;
  logic [2:0]  commit_ctx;
  logic [31:0] commit_header0;
  logic [31:0] commit_header1;
  logic        commit_done;
  logic [2:0]  commit_done_ctx;

  // EVENTS AND CONTROLS
  logic       lost_pulse;
  logic       crc_error_pulse;
  logic       overrun_pulse;
  logic       nosync_pulse;
  logic       frame_pulse;
  logic [7:0] threshold;
  logic       rx_enable;
  logic       pause;

  // HOST FIFO READS
  logic [9:0]  fifo_words;
  logic        fifo_rd_en;
  logic        fifo_rd_next;
  logic [31:0] fifo_rd_data;
  logic        fifo_pop;

  // MARCH TEST
  logic            bist_start_request;
  logic            bist_own;
  logic            bist_done;
  logic            bist_running;
  logic [5:0]      bist_fail;
  logic [5:0][8:0] bist_fail_addr;
  logic [15:0]     bist_cycles;

  logic        ring0_bist_en;
  logic        ring0_bist_men;
  logic        ring0_bist_wen;
  logic        ring0_bist_ren;
  logic [8:0]  ring0_bist_addr;
  logic [63:0] ring0_bist_din;
  logic [63:0] ring0_bist_bm;
  logic [63:0] ring0_dout;
  logic        ring1_bist_en;
  logic        ring1_bist_men;
  logic        ring1_bist_wen;
  logic        ring1_bist_ren;
  logic [8:0]  ring1_bist_addr;
  logic [63:0] ring1_bist_din;
  logic [63:0] ring1_bist_bm;
  logic [63:0] ring1_dout;
  logic        history_bist_en;
  logic        history_bist_men;
  logic        history_bist_wen;
  logic        history_bist_ren;
  logic [8:0]  history_bist_addr;
  logic [63:0] history_bist_din;
  logic [63:0] history_bist_bm;
  logic [63:0] history_dout;
  logic        context_bist_en;
  logic        context_bist_men;
  logic        context_bist_wen;
  logic        context_bist_ren;
  logic [5:0]  context_bist_addr;
  logic [63:0] context_bist_din;
  logic [63:0] context_bist_bm;
  logic [63:0] context_dout;
  logic        queue0_bist_en;
  logic        queue0_bist_wr_en;
  logic [8:0]  queue0_bist_wr_addr;
  logic [31:0] queue0_bist_wr_data;
  logic        queue0_bist_rd_en;
  logic [8:0]  queue0_bist_rd_addr;
  logic [31:0] queue0_dout;
  logic        queue1_bist_en;
  logic        queue1_bist_wr_en;
  logic [8:0]  queue1_bist_wr_addr;
  logic [31:0] queue1_bist_wr_data;
  logic        queue1_bist_rd_en;
  logic [8:0]  queue1_bist_rd_addr;
  logic [31:0] queue1_dout;

  test_ctrl u_test_ctrl (
    .clk       (clk),
    .rst_n_pad (rst_n),
    .test_mode (test_mode),
    .rst_n_core(rst_n_core),
    .ctx_valid (ctx_valid),
    .scan_out  (scan_out),
    .status    (status)
  );

  sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .sample_data  (sample_data),
    .sample_strobe(sample_strobe),
    .sample_iq    (sample_iq),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .tick_valid   (tick_valid),
    .ring_wr_valid(ring_wr_valid),
    .ring_wr_data (ring_wr_data),
    .tick_count   (tick_count),
    .ticks_written(ticks_written)
  );

  channelizer u_channelizer (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .scan_en              (scan_en),
    .smp_valid            (smp_valid),
    .smp_i                (smp_i),
    .smp_q                (smp_q),
    .tick_valid           (tick_valid),
    .tick_count           (tick_count),
    .history_write_valid  (history_write_valid),
    .history_write_last   (history_write_last),
    .history_write_address(history_write_address),
    .history_write_field  (history_write_field),
    .history_write_data   (history_write_data)
  );

  correlator u_correlator (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .scan_en              (scan_en),
    .history_write_valid  (history_write_valid),
    .history_write_last   (history_write_last),
    .history_write_address(history_write_address),
    .history_write_field  (history_write_field),
    .history_write_data   (history_write_data),
    .tick_valid           (tick_valid),
    .tick_count           (tick_count),
    .ticks_written        (ticks_written),
    .threshold            (threshold),
    .rx_enable            (rx_enable),
    .det_valid            (det_valid),
    .det_bin              (det_bin),
    .det_mode             (det_mode),
    .det_level            (det_level),
    .det_tick             (det_tick),
    .sweep_max            (sweep_max),
    .bist_own             (bist_own),
    .history_bist_en      (history_bist_en),
    .history_bist_men     (history_bist_men),
    .history_bist_wen     (history_bist_wen),
    .history_bist_ren     (history_bist_ren),
    .history_bist_addr    (history_bist_addr),
    .history_bist_din     (history_bist_din),
    .history_bist_bm      (history_bist_bm),
    .history_dout         (history_dout)
  );

  capture_ring u_capture_ring (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_data   (ring_wr_data),
    .tick_count     (tick_count),
    .dm_req         (dm_req),
    .dm_addr        (dm_addr),
    .dm_grant       (dm_grant),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .bist_own       (bist_own),
    .ring0_bist_en  (ring0_bist_en),
    .ring0_bist_men (ring0_bist_men),
    .ring0_bist_wen (ring0_bist_wen),
    .ring0_bist_ren (ring0_bist_ren),
    .ring0_bist_addr(ring0_bist_addr),
    .ring0_bist_din (ring0_bist_din),
    .ring0_bist_bm  (ring0_bist_bm),
    .ring0_dout     (ring0_dout),
    .ring1_bist_en  (ring1_bist_en),
    .ring1_bist_men (ring1_bist_men),
    .ring1_bist_wen (ring1_bist_wen),
    .ring1_bist_ren (ring1_bist_ren),
    .ring1_bist_addr(ring1_bist_addr),
    .ring1_bist_din (ring1_bist_din),
    .ring1_bist_bm  (ring1_bist_bm),
    .ring1_dout     (ring1_dout)
  );

  scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .det_valid     (det_valid & ~bist_own),  // march data in the history claims nothing
    .det_bin       (det_bin),
    .det_mode      (det_mode),
    .det_level     (det_level),
    .det_tick      (det_tick),
    .tick_count    (tick_count),
    .ticks_written (ticks_written),
    .pause         (pause),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready),
    .ctx_new       (ctx_new),
    .ctx_bin       (ctx_bin),
    .ctx_level     (ctx_level),
    .ctx_start     (ctx_start),
    .ctx_init      (ctx_init),
    .ctx_release   (ctx_release),
    .ctx_synced    (ctx_synced),
    .ctx_live      (ctx_live),
    .ctx_last      (ctx_last),
    .ctx_ended     (ctx_ended),
    .ctx_alternate (ctx_alternate),
    .ctx_retry     (ctx_retry),
    .lost_pulse    (lost_pulse)
  );

  demodulator u_demodulator (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .pause            (pause),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_new          (ctx_new),
    .ctx_bin          (ctx_bin),
    .ctx_level        (ctx_level),
    .ctx_start        (ctx_start),
    .ctx_init         (ctx_init),
    .ctx_release      (ctx_release),
    .ctx_synced       (ctx_synced),
    .ctx_live         (ctx_live),
    .ctx_last         (ctx_last),
    .ctx_ended        (ctx_ended),
    .ctx_alternate    (ctx_alternate),
    .ctx_retry        (ctx_retry),
    .tick_count       (tick_count),
    .dm_req           (dm_req),
    .dm_addr          (dm_addr),
    .dm_grant         (dm_grant),
    .dm_data          (dm_data),
    .dm_valid         (dm_valid),
    .stage_wr_en      (stage_wr_en),
    .stage_wr_addr    (stage_wr_addr),
    .stage_wr_data    (stage_wr_data),
    .stage_wr_bm      (stage_wr_bm),
    .commit_valid     (commit_valid),
    .commit_ctx       (commit_ctx),
    .commit_header0   (commit_header0),
    .commit_header1   (commit_header1),
    .commit_done      (commit_done),
    .commit_done_ctx  (commit_done_ctx),
    .crc_error_pulse  (crc_error_pulse),
    .overrun_pulse    (overrun_pulse),
    .nosync_pulse     (nosync_pulse),
    .bist_own         (bist_own),
    .context_bist_en  (context_bist_en),
    .context_bist_men (context_bist_men),
    .context_bist_wen (context_bist_wen),
    .context_bist_ren (context_bist_ren),
    .context_bist_addr(context_bist_addr),
    .context_bist_din (context_bist_din),
    .context_bist_bm  (context_bist_bm),
    .context_dout     (context_dout)
  );

  frame_queue u_frame_queue (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .stage_wr_en        (stage_wr_en),
    .stage_wr_addr      (stage_wr_addr),
    .stage_wr_data      (stage_wr_data),
    .stage_wr_bm        (stage_wr_bm),
    .commit_valid       (commit_valid),
    .commit_ctx         (commit_ctx),
    .commit_header0     (commit_header0),
    .commit_header1     (commit_header1),
    .commit_done        (commit_done),
    .commit_done_ctx    (commit_done_ctx),
    .frame_pulse        (frame_pulse),
    .fifo_words         (fifo_words),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_next       (fifo_rd_next),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_pop           (fifo_pop),
    .bist_own           (bist_own),
    .queue0_bist_en     (queue0_bist_en),
    .queue0_bist_wr_en  (queue0_bist_wr_en),
    .queue0_bist_wr_addr(queue0_bist_wr_addr),
    .queue0_bist_wr_data(queue0_bist_wr_data),
    .queue0_bist_rd_en  (queue0_bist_rd_en),
    .queue0_bist_rd_addr(queue0_bist_rd_addr),
    .queue0_dout        (queue0_dout),
    .queue1_bist_en     (queue1_bist_en),
    .queue1_bist_wr_en  (queue1_bist_wr_en),
    .queue1_bist_wr_addr(queue1_bist_wr_addr),
    .queue1_bist_wr_data(queue1_bist_wr_data),
    .queue1_bist_rd_en  (queue1_bist_rd_en),
    .queue1_bist_rd_addr(queue1_bist_rd_addr),
    .queue1_dout        (queue1_dout)
  );

  host_spi u_host_spi (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .rst_n_pad      (rst_n),
    .test_mode      (test_mode),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .threshold      (threshold),
    .rx_enable      (rx_enable),
    .pause          (pause),
    .lost_pulse     (lost_pulse),
    .crc_error_pulse(crc_error_pulse),
    .overrun_pulse  (overrun_pulse),
    .nosync_pulse   (nosync_pulse),
    .frame_pulse    (frame_pulse),
    .ctx_valid      (ctx_valid),
    .bist_own       (bist_own),
    .ticks_written  (ticks_written),
    .tick_count     (tick_count),
    .sweep_max      (sweep_max),
    .fifo_words     (fifo_words),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_next   (fifo_rd_next),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_pop       (fifo_pop)
  );

  jtag_tap u_jtag_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .rst_n             (rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_request(bist_start_request),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .bist_cycles       (bist_cycles)
  );

  mbist u_mbist (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .bist_start_request (bist_start_request),
    .bist_own           (bist_own),
    .ring0_bist_en      (ring0_bist_en),
    .ring0_bist_men     (ring0_bist_men),
    .ring0_bist_wen     (ring0_bist_wen),
    .ring0_bist_ren     (ring0_bist_ren),
    .ring0_bist_addr    (ring0_bist_addr),
    .ring0_bist_din     (ring0_bist_din),
    .ring0_bist_bm      (ring0_bist_bm),
    .ring0_dout         (ring0_dout),
    .ring1_bist_en      (ring1_bist_en),
    .ring1_bist_men     (ring1_bist_men),
    .ring1_bist_wen     (ring1_bist_wen),
    .ring1_bist_ren     (ring1_bist_ren),
    .ring1_bist_addr    (ring1_bist_addr),
    .ring1_bist_din     (ring1_bist_din),
    .ring1_bist_bm      (ring1_bist_bm),
    .ring1_dout         (ring1_dout),
    .history_bist_en    (history_bist_en),
    .history_bist_men   (history_bist_men),
    .history_bist_wen   (history_bist_wen),
    .history_bist_ren   (history_bist_ren),
    .history_bist_addr  (history_bist_addr),
    .history_bist_din   (history_bist_din),
    .history_bist_bm    (history_bist_bm),
    .history_dout       (history_dout),
    .context_bist_en    (context_bist_en),
    .context_bist_men   (context_bist_men),
    .context_bist_wen   (context_bist_wen),
    .context_bist_ren   (context_bist_ren),
    .context_bist_addr  (context_bist_addr),
    .context_bist_din   (context_bist_din),
    .context_bist_bm    (context_bist_bm),
    .context_dout       (context_dout),
    .queue0_bist_en     (queue0_bist_en),
    .queue0_bist_wr_en  (queue0_bist_wr_en),
    .queue0_bist_wr_addr(queue0_bist_wr_addr),
    .queue0_bist_wr_data(queue0_bist_wr_data),
    .queue0_bist_rd_en  (queue0_bist_rd_en),
    .queue0_bist_rd_addr(queue0_bist_rd_addr),
    .queue0_dout        (queue0_dout),
    .queue1_bist_en     (queue1_bist_en),
    .queue1_bist_wr_en  (queue1_bist_wr_en),
    .queue1_bist_wr_addr(queue1_bist_wr_addr),
    .queue1_bist_wr_data(queue1_bist_wr_data),
    .queue1_bist_rd_en  (queue1_bist_rd_en),
    .queue1_bist_rd_addr(queue1_bist_rd_addr),
    .queue1_dout        (queue1_dout),
    .bist_done          (bist_done),
    .bist_running       (bist_running),
    .bist_fail          (bist_fail),
    .bist_fail_addr     (bist_fail_addr),
    .bist_cycles        (bist_cycles)
  );

endmodule
