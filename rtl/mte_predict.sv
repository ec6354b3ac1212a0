// Mux-phase predictor

module mte_predict (
  input  logic                 clk,
  input  logic                 core_rst_n_next,
  input  logic [1:0]           phase_next,
  input  logic                 clear_top,
  input  logic [3:0]           issue_valid,
  input  logic [3:0][1:0]      issue_op,
  input  logic [3:0]           issue_rank,
  input  logic [3:0][7:0]      issue_index,
  input  logic [3:0][1:0][5:0] rank_latency,
  input  logic [5:0]           write_latency,
  input  logic [15:0]          mux_pattern,
  input  logic [15:0]          valid_capture,
  output logic [15:0]          dfi_rddata_en,
  output logic [3:0]           arrival_active,
  output logic [3:0]           capture_active,
  output logic [31:0]          predict_miss,
  output logic                 outstanding,
  output logic [3:0]           later_write,
  output logic [3:0]           ahead_write,
  output logic [3:0][7:0]      ahead_index,
  output logic [3:0]           current_read,
  output logic [3:0]           current_write,
  output logic [3:0][7:0]      current_index,
  output logic [3:0]           previous_read,
  output logic [3:0][7:0]      previous_index,
  output logic [3:0]           handoff_valid,
  output logic [3:0]           handoff_missing,
  output logic [3:0][7:0]      handoff_tag,
  output logic [3:0][3:0]      handoff_order
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // Slot wheel
  // An entry is written for data slot c + 2 + ceil(L / 4) of a command of
  // slot c, so for L up to 56 it lies at most 16 slots ahead. Sixteen
  // entries cover that, because an entry is read and cleared one slot before
  // its data slot, before any later command can reach it again.
  logic                   core_rst_n;
  logic [1:0]             phase;
  logic [3:0]             ahead_slot_q;
  logic [3:0]             issued_read_q;
  logic [3:0]             issued_write_q;
  logic [3:0][7:0]        issued_index_q;
  logic [3:0][5:0]        issued_latency_q;
  logic [3:0][3:0]        span_q;
  logic [3:0][3:0]        target_q;
  logic [3:0][2:0]        read_count_q;
  logic [3:0][15:0]       wheel_read_q;
  logic [3:0][15:0]       wheel_write_q;
  logic [3:0][15:0][7:0]  wheel_index_q;
  logic [3:0][15:0][2:0]  wheel_order_q;
  logic [3:0]             later_write_q;
  logic [3:0]             ahead_read_q;
  logic [3:0]             ahead_write_q;
  logic [3:0][7:0]        ahead_index_q;
  logic [3:0][2:0]        ahead_order_q;
  logic [3:0]             current_read_q;
  logic [3:0]             current_write_q;
  logic [3:0][7:0]        current_index_q;
  logic [3:0][2:0]        current_order_q;
  logic [3:0]             previous_read_q;
  logic [3:0][7:0]        previous_index_q;
  logic [3:0][2:0]        previous_order_q;
  logic [3:0]             next_active;
  logic [15:0]            rddata_en_q;
  logic [3:0]             arrival_active_q;
  logic [3:0]             capture_active_q;
  logic [15:0]            expected_valid;
  logic [1:0]             mismatch_q;
  logic [1:0][15:0]       miss_count_q;
  logic [31:0]            predict_miss_q;
  logic [3:0]             beats_ok;
  logic [3:0]             beats_ok_q;
  logic [3:0]             first_ok_q;
  logic [3:0]             half_ok_q;
  logic                   clear;

  // Reset and phase copies
  mte_copy_reg u_reset_copy (
    .clk   (clk),
    .next  (core_rst_n_next),
    .value (core_rst_n)
  );

  mte_copy_reg #(
    .WIDTH (2)
  ) u_phase_copy (
    .clk   (clk),
    .next  (phase_next),
    .value (phase)
  );

  assign clear = clear_top && (phase == 2'd0);

  // Slot counter
  // During slot t the counter holds t + 2, the entry that moves ahead at the
  // next slot boundary.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ahead_slot_q <= 4'd0;
    end else if (phase == 2'd3) begin
      ahead_slot_q <= ahead_slot_q + 4'd1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic       lane_rst_n;
    logic [1:0] lane_phase;
    logic       phase_two;
    logic       phase_three;
    logic [3:0] later_slot;

    // Lane copies of reset and phase
    // The phase copy also holds the decoded phases 2 and 3, which load from
    // the next phase, so the wheel enables start at a register.
    mte_copy_reg u_reset_copy (
      .clk   (clk),
      .next  (core_rst_n_next),
      .value (lane_rst_n)
    );

    mte_copy_reg #(
      .WIDTH (4)
    ) u_phase_copy (
      .clk   (clk),
      .next  ({phase_next == 2'd3, phase_next == 2'd2, phase_next}),
      .value ({phase_three, phase_two, lane_phase})
    );

    // Capture reads and writes at the last edge of their issue slot
    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        issued_read_q[n]  <= 1'b0;
        issued_write_q[n] <= 1'b0;
      end else if (phase_three) begin
        issued_read_q[n]  <= issue_valid[n] && (issue_op[n] == OP_READ);
        issued_write_q[n] <= issue_valid[n] && (issue_op[n] == OP_WRITE);
      end
    end

    always_ff @(posedge clk) begin
      if (phase_three) begin
        issued_index_q[n] <= issue_index[n];
      end
    end

    // Take the latency of a command only
    // The wheel index is worked out from this register, so it is reset and never loaded from
    // the unknown fields of an empty issue slot.
    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        issued_latency_q[n] <= 6'd0;
      end else if (phase_three && issue_valid[n]) begin
        if (issue_op[n] == OP_WRITE) begin
          issued_latency_q[n] <= write_latency;
        end else if (issue_rank[n]) begin
          issued_latency_q[n] <= rank_latency[n][1];
        end else begin
          issued_latency_q[n] <= rank_latency[n][0];
        end
      end
    end

    // Find the data slot in two steps
    // The data slot is c + 2 + ceil(L / 4), and the counter already reads
    // c + 3 one cycle after the capture, so floor((L - 1) / 4) is added.
    always_ff @(posedge clk) begin
      span_q[n]   <= 4'((issued_latency_q[n] - 6'd1) >> 2);
      target_q[n] <= ahead_slot_q + span_q[n];
    end

    // Enter the command on the edge into phase 3
    // Slot boundaries only read and clear the wheel, so this write never
    // meets a clear on the same edge.
    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        wheel_read_q[n]  <= 16'd0;
        wheel_write_q[n] <= 16'd0;
      end else if (phase_two) begin
        wheel_read_q[n][target_q[n]]  <= wheel_read_q[n][target_q[n]] | issued_read_q[n];
        wheel_write_q[n][target_q[n]] <= wheel_write_q[n][target_q[n]] | issued_write_q[n];
      end else if (phase_three) begin
        wheel_read_q[n][ahead_slot_q]  <= 1'b0;
        wheel_write_q[n][ahead_slot_q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (phase_two && (issued_read_q[n] || issued_write_q[n])) begin
        wheel_index_q[n][target_q[n]] <= issued_index_q[n];
        wheel_order_q[n][target_q[n]] <= read_count_q[n];
      end
    end

    // Number reads in issue order
    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        read_count_q[n] <= 3'd0;
      end else if (phase_two && issued_read_q[n]) begin
        read_count_q[n] <= read_count_q[n] + 3'd1;
      end
    end

    // Move the schedule one slot at each slot boundary
    assign later_slot = ahead_slot_q + 4'd1;

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        later_write_q[n]   <= 1'b0;
        ahead_read_q[n]    <= 1'b0;
        ahead_write_q[n]   <= 1'b0;
        current_read_q[n]  <= 1'b0;
        current_write_q[n] <= 1'b0;
        previous_read_q[n] <= 1'b0;
      end else if (phase_three) begin
        later_write_q[n]   <= wheel_write_q[n][later_slot];
        ahead_read_q[n]    <= wheel_read_q[n][ahead_slot_q];
        ahead_write_q[n]   <= wheel_write_q[n][ahead_slot_q];
        current_read_q[n]  <= ahead_read_q[n];
        current_write_q[n] <= ahead_write_q[n];
        previous_read_q[n] <= current_read_q[n];
      end
    end

    always_ff @(posedge clk) begin
      if (phase_three) begin
        ahead_index_q[n]    <= wheel_index_q[n][ahead_slot_q];
        ahead_order_q[n]    <= wheel_order_q[n][ahead_slot_q];
        current_index_q[n]  <= ahead_index_q[n];
        current_order_q[n]  <= ahead_order_q[n];
        previous_index_q[n] <= current_index_q[n];
        previous_order_q[n] <= current_order_q[n];
      end
    end

    // Predict the pseudo-channel's beats for the next cycle
    assign next_active[n] = phase_three ? ahead_read_q[n] : current_read_q[n];

    // Check its owned beats of the captured word
    // The even pseudo-channel owns the clear bits of the pattern.
    if (n % 2 == 0) begin : g_even
      assign beats_ok[n] = &(valid_capture[(n / 2) * 8 +: 8] | mux_pattern[(n / 2) * 8 +: 8]);
    end else begin : g_odd
      assign beats_ok[n] = &(valid_capture[(n / 2) * 8 +: 8] | ~mux_pattern[(n / 2) * 8 +: 8]);
    end

    // Combine the two cycles of each half-burst
    always_ff @(posedge clk) begin
      beats_ok_q[n] <= beats_ok[n];
      first_ok_q[n] <= beats_ok_q[n];
      if (lane_phase[0]) begin
        half_ok_q[n] <= beats_ok_q[n] && first_ok_q[n];
      end
    end

    // Describe the half-burst for the next mid edge
    // Phase 0 hands off half-burst 0 and phase 2 half-burst 1 of the read
    // whose data slot ended at the last slot boundary.
    assign handoff_valid[n]   = previous_read_q[n];
    assign handoff_missing[n] = previous_read_q[n] && !half_ok_q[n];
    assign handoff_tag[n]     = previous_index_q[n] + {7'd0, lane_phase[1]};
    assign handoff_order[n]   = {previous_order_q[n], lane_phase[1]};
  end

  // Read enable port register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rddata_en_q      <= 16'd0;
      arrival_active_q <= 4'd0;
      capture_active_q <= 4'd0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        rddata_en_q[b] <= mux_pattern[b] ? next_active[2 * (b / 8) + 1] : next_active[2 * (b / 8)];
      end
      arrival_active_q <= next_active;
      capture_active_q <= arrival_active_q;
    end
  end

  // Compare the captured valids with the prediction
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      expected_valid[b] = mux_pattern[b] ? capture_active_q[2 * (b / 8) + 1] : capture_active_q[2 * (b / 8)];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mismatch_q <= 2'd0;
    end else begin
      mismatch_q[0] <= |(expected_valid[7:0] ^ valid_capture[7:0]);
      mismatch_q[1] <= |(expected_valid[15:8] ^ valid_capture[15:8]);
    end
  end

  // Miss counters
  for (genvar s = 0; s < 2; s++) begin : g_miss
    always_ff @(posedge clk) begin
      if (!core_rst_n || clear) begin
        miss_count_q[s] <= 16'd0;
      end else if (mismatch_q[s] && !(&miss_count_q[s])) begin
        miss_count_q[s] <= miss_count_q[s] + 16'd1;
      end
    end
  end

  // Publish the counts once a slot
  // Values read by clk_seq registers change on the edge after the slot
  // boundary, never on it. In zero-delay simulation clk_seq rises a delta
  // after clk_host, so a value changed on the boundary would be seen one slot
  // earlier than in silicon.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      predict_miss_q <= 32'd0;
    end else if (phase == 2'd0) begin
      predict_miss_q <= {miss_count_q[1], miss_count_q[0]};
    end
  end

  assign dfi_rddata_en  = rddata_en_q;
  assign arrival_active = arrival_active_q;
  assign capture_active = capture_active_q;
  assign predict_miss   = predict_miss_q;

  // Reads and writes not yet through the schedule
  assign outstanding = (|issued_read_q) | (|issued_write_q) | (|wheel_read_q) | (|wheel_write_q)
                     | (|ahead_read_q) | (|ahead_write_q) | (|current_read_q) | (|current_write_q)
                     | (|previous_read_q);

  assign later_write    = later_write_q;
  assign ahead_write    = ahead_write_q;
  assign ahead_index    = ahead_index_q;
  assign current_read   = current_read_q;
  assign current_write  = current_write_q;
  assign current_index  = current_index_q;
  assign previous_read  = previous_read_q;
  assign previous_index = previous_index_q;

endmodule
