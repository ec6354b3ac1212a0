// Fail record collection

module mte_fail (
  input  logic             clk_host,
  input  logic             clk_seq,
  input  logic             core_rst_n_next,
  input  logic [1:0]       phase_next,
  input  logic             scan_en,
  input  logic [3:0]       pc_record_valid,
  input  logic [3:0][63:0] pc_record_data,
  output logic [3:0]       record_take,
  output logic             fail_valid,
  output logic [63:0]      fail_data,
  input  logic             fail_ready
);

  logic             core_rst_n;
  logic [1:0]       phase;
  logic [3:0]       seen_q;
  logic [3:0]       grant_q;
  logic [1:0]       last_q;
  logic [3:0]       grant_next;
  logic [2:0]       write_pointer_q;
  logic [2:0]       write_published_q;
  logic [2:0]       read_pointer_q;
  logic             space;
  logic [255:0]     offered;
  logic [63:0]      record;
  logic [3:0][63:0] entry;
  logic             fail_valid_q;
  logic             fail_load;
  logic             fail_clock;
  logic [63:0]      fail_data_q;

  // Reset and phase copies
  mte_copy_reg u_reset_copy (
    .clk   (clk_host),
    .next  (core_rst_n_next),
    .value (core_rst_n)
  );

  mte_copy_reg #(
    .WIDTH (2)
  ) u_phase_copy (
    .clk   (clk_host),
    .next  (phase_next),
    .value (phase)
  );

  // Sample the offered records on mid edges
  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      seen_q <= 4'd0;
    end else if (!phase[0]) begin
      seen_q <= pc_record_valid;
    end
  end

  // Grant one partition on each rank edge
  // The partition granted on the last rank edge is left out, because its
  // sampled valid predates the take. A grant raises record_ready on the
  // next mid edge, where the record is also written into the queue.
  assign space = !(3'(write_pointer_q - read_pointer_q) == 3'd4);

  always_comb begin
    logic found;
    found      = 1'b0;
    grant_next = 4'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] candidate;
      candidate = last_q + 2'(offset);
      if (!found && seen_q[candidate] && !grant_q[candidate] && space) begin
        found                 = 1'b1;
        grant_next[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      grant_q <= 4'd0;
      last_q  <= 2'd0;
    end else if (phase[0]) begin
      grant_q <= grant_next;
      for (int n = 0; n < 4; n++) begin
        if (grant_next[n]) begin
          last_q <= 2'(n);
        end
      end
    end
  end

  assign record_take = grant_q;

  // Tag the granted record with its pseudo-channel
  for (genvar n = 0; n < 4; n++) begin : g_tag
    assign offered[n * 64 +: 64] = {64{grant_q[n]}} & {pc_record_data[n][63:56], 2'(n), pc_record_data[n][53:0]};
  end

  assign record = offered[63:0] | offered[127:64] | offered[191:128] | offered[255:192];

  // Queue
  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      write_pointer_q <= 3'd0;
    end else if (!phase[0] && |grant_q) begin
      write_pointer_q <= write_pointer_q + 3'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_q;

    mte_clock_gate u_entry_gate (
      .clk         (clk_host),
      .enable      (!phase[0] && |grant_q && write_pointer_q[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= record;
    end

    assign entry[i] = entry_q;
  end

  // Publish new entries to clk_seq
  // Values read by clk_seq registers change on the edge after the slot
  // boundary, never on it. In zero-delay simulation clk_seq rises a delta
  // after clk_host, so a value changed on the boundary would be seen one slot
  // earlier than in silicon.
  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      write_published_q <= 3'd0;
    end else if (phase == 2'd0) begin
      write_published_q <= write_pointer_q;
    end
  end

  // Fail record port
  assign fail_load = !fail_valid_q || fail_ready;

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      fail_valid_q   <= 1'b0;
      read_pointer_q <= 3'd0;
    end else if (fail_load) begin
      fail_valid_q <= (read_pointer_q != write_published_q);
      if (read_pointer_q != write_published_q) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  mte_clock_gate u_fail_gate (
    .clk         (clk_seq),
    .enable      (fail_load && (read_pointer_q != write_published_q)),
    .test_enable (scan_en),
    .gated_clk   (fail_clock)
  );

  always_ff @(posedge fail_clock) begin
    fail_data_q <= entry[read_pointer_q[1:0]];
  end

  assign fail_valid = fail_valid_q;
  assign fail_data  = fail_data_q;

endmodule
