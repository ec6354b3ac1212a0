// Subchannel merge

module mte_merge (
  input  logic              clk,
  input  logic              core_rst_n_next,
  input  logic [1:0]        phase_next,
  input  logic              scan_en,
  input  logic [15:0]       mux_pattern,
  input  logic [3:0]        later_write,
  input  logic [3:0]        ahead_write,
  input  logic [3:0]        current_write,
  input  logic [3:0]        pc_wr_valid,
  input  logic [3:0][319:0] pc_wr_data,
  output logic [3:0]        pc_wr_req,
  output logic [3:0][319:0] write_buffer,
  output logic [639:0]      dfi_wrdata,
  output logic [15:0]       dfi_wrdata_en
);

  logic                       core_rst_n;
  logic [1:0]                 phase;
  logic [3:0]                 wr_req_q;
  logic [3:0][1:0][3:0][39:0] buffer;
  logic [3:0][1:0]            write_half_next;
  logic [3:0][1:0]            write_half_q;
  logic [1:0][7:0][1:0][3:0]  place_select;
  logic [1:0][7:0][39:0]      wrdata_q;
  logic [15:0]                wrdata_en_q;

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

  // Request PRBS half-bursts
  // The partition registers a request on a rank edge and presents the data
  // on the next one. For a write in slot w it samples the two requests at the
  // start and at phase 2 of slot w - 1, so half-burst 0 arrives at phase 2 of
  // slot w - 1 and half-burst 1 at the start of slot w.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_req_q <= 4'd0;
    end else if (phase == 2'd0) begin
      wr_req_q <= ahead_write;
    end else if (phase == 2'd2) begin
      wr_req_q <= later_write;
    end
  end

  assign pc_wr_req = wr_req_q;

  // Write buffer
  // Each half-burst is held from the mid edge after it arrives until it has
  // left the port, and feeds the expected store meanwhile.
  for (genvar n = 0; n < 4; n++) begin : g_buffer
    logic                  buffer_clock;
    logic [1:0][3:0][39:0] buffer_q;

    mte_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (pc_wr_valid[n] & ~phase[0]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_q <= pc_wr_data[n];
    end

    assign buffer[n]       = buffer_q;
    assign write_buffer[n] = buffer_q;
  end

  // Choose the buffer half of each port cycle
  // Phases 2 and 3 choose for the first two cycles of the next slot, phases 0
  // and 1 for the last two of this slot.
  for (genvar n = 0; n < 4; n++) begin : g_half
    logic active;

    assign active             = phase[1] ? ahead_write[n] : current_write[n];
    assign write_half_next[n] = core_rst_n ? {active && phase[0], active && !phase[0]} : 2'd0;

    always_ff @(posedge clk) begin
      write_half_q[n] <= write_half_next[n];
    end
  end

  // Placement selects
  // Position b carries beat k of its owner's half, where k counts the
  // owner's positions below b.
  function automatic logic [2:0] count_same_below(input logic [7:0] pattern, input int position);
    count_same_below = 3'd0;
    for (int m = 0; m < 8; m++) begin
      if (m < position && pattern[m] == pattern[position]) begin
        count_same_below = count_same_below + 3'd1;
      end
    end
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_subchannel
    logic [7:0]   pattern;
    logic [639:0] pair_buffer;

    assign pattern     = mux_pattern[s * 8 +: 8];
    assign pair_buffer = {buffer[2 * s + 1], buffer[2 * s]};

    for (genvar b = 0; b < 8; b++) begin : g_position
      logic        position_rst_n;
      logic [15:0] select_next;
      logic [15:0] select_q;
      logic [39:0] beat;

      for (genvar p = 0; p < 2; p++) begin : g_owner
        for (genvar k = 0; k < 4; k++) begin : g_beat
          assign place_select[s][b][p][k] = (pattern[b] == p) && (count_same_below(pattern, b) == 3'(k));
        end
      end

      // Register placement and half together
      // Bit (2p + h) * 4 + k picks beat k of half h of owner p. It loads from
      // the half's next state, so only the gather lies before the port register.
      for (genvar p = 0; p < 2; p++) begin : g_select_owner
        for (genvar h = 0; h < 2; h++) begin : g_select_half
          for (genvar k = 0; k < 4; k++) begin : g_select_beat
            assign select_next[(p * 2 + h) * 4 + k] = place_select[s][b][p][k] && write_half_next[2 * s + p][h];
          end
        end
      end

      always_ff @(posedge clk) begin
        select_q <= select_next;
      end

      // Gather the candidates of this position
      // Only beats k with b - 4 <= k <= b can land on position b.
      always_comb begin
        beat = 40'd0;
        for (int p = 0; p < 2; p++) begin
          for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
              if (k <= b && b - k <= 4) begin
                beat = beat | ({40{select_q[(p * 2 + h) * 4 + k]}} & pair_buffer[((p * 2 + h) * 4 + k) * 40 +: 40]);
              end
            end
          end
        end
      end

      // Write data port register
      // Positions with no write data are 0, and so is every position in reset.
      mte_copy_reg u_reset_copy (
        .clk   (clk),
        .next  (core_rst_n_next),
        .value (position_rst_n)
      );

      always_ff @(posedge clk) begin
        wrdata_q[s][b] <= position_rst_n ? beat : 40'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wrdata_en_q <= 16'd0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        wrdata_en_q[b] <= mux_pattern[b] ? |write_half_q[2 * (b / 8) + 1] : |write_half_q[2 * (b / 8)];
      end
    end
  end

  assign dfi_wrdata    = wrdata_q;
  assign dfi_wrdata_en = wrdata_en_q;

endmodule
