// Clocks and resets

module mte_clocks (
  input  logic       clk_host,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       clk_host_root,
  output logic       clk_seq_root,
  output logic       hclk_root,
  output logic       core_rst_n_next,
  output logic       rank_align,
  output logic [1:0] phase,
  output logic [1:0] phase_next,
  output logic       seq_phase,
  output logic       hrst_n
);

  logic       reset_sync;
  logic       reset_seen_q;
  logic       rank_align_q;
  logic       align_load_q;
  logic [4:0] stretch_q;
  logic [1:0] phase_q;
  logic       seq_clock_q;
  logic       seq_clock_buffered;
  logic       seq_phase_q;

  // Scan clock muxes
  mte_clock_mux u_host_mux (
    .clk_func    (clk_host),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_host_root)
  );

  mte_clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (hclk_root)
  );

  // Core reset synchronizer
  mte_sync u_reset_sync (
    .clk      (clk_host_root),
    .async_in (rst_n),
    .sync_out (reset_sync)
  );

  // Release pulse
  // The low reset level flushes reset_seen_q, so the pulse comes only from a release.
  always_ff @(posedge clk_host_root) begin
    reset_seen_q <= reset_sync;
    rank_align_q <= reset_sync & ~reset_seen_q;
    align_load_q <= rank_align_q;
  end

  // Reset stretch
  // Count 16 cycles from the pulse, held clear while the synchronized reset is low. The core
  // reset then ends on the edge that starts phase 3, between clk_rank edges, and clk_seq
  // registers take it at the end of that cycle.
  always_ff @(posedge clk_host_root) begin
    if (!reset_sync) begin
      stretch_q <= 5'd0;
    end else if (reset_seen_q && !stretch_q[4]) begin
      stretch_q <= stretch_q + 5'd1;
    end
  end

  // Every unit keeps its own copy of the core reset, loaded from this next
  // state, so that each copy sits beside its loads and all release together.
  assign core_rst_n_next = reset_sync & stretch_q[4];

  // Phase counter
  // Load the registered pulse, as each partition does, so that the cycle two after the pulse is phase 0.
  // The units keep their own copies of the count, loaded from phase_next.
  assign phase_next = align_load_q ? 2'd0 : phase_q + 2'd1;

  always_ff @(posedge clk_host_root) begin
    phase_q <= phase_next;
  end

  // Sequencer clock divider
  always_ff @(posedge clk_host_root) begin
    seq_clock_q <= ~phase_next[1];
  end

  mte_clock_buf u_seq_buf (
    .clk_in  (seq_clock_q),
    .clk_out (seq_clock_buffered)
  );

  mte_clock_mux u_seq_mux (
    .clk_func    (seq_clock_buffered),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_seq_root)
  );

  // Sequencer phase output
  always_ff @(posedge clk_host_root) begin
    seq_phase_q <= core_rst_n_next & (phase_next == 2'd3);
  end

  // Fabric reset synchronizer
  mte_sync u_host_reset_sync (
    .clk      (hclk_root),
    .async_in (hresetn),
    .sync_out (hrst_n)
  );

  assign rank_align = rank_align_q;
  assign phase      = phase_q;
  assign seq_phase  = seq_phase_q;

endmodule
