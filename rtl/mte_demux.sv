// Subchannel demux

module mte_demux (
  input  logic                  clk,
  input  logic                  core_rst_n_next,
  input  logic [1:0]            phase_next,
  input  logic                  scan_en,
  input  logic [15:0]           mux_pattern,
  input  logic [639:0]          dfi_rddata,
  input  logic [15:0]           dfi_rddata_valid,
  input  logic [3:0]            arrival_active,
  input  logic [3:0]            capture_active,
  input  logic [3:0]            handoff_valid,
  input  logic [3:0]            handoff_missing,
  input  logic [3:0][7:0]       handoff_tag,
  input  logic [3:0][3:0]       handoff_order,
  output logic [15:0]           valid_capture,
  output logic [3:0]            pc_rd_valid,
  output logic [3:0]            pc_rd_missing,
  output logic [3:0][7:0]       pc_rd_tag,
  output logic [3:0][3:0]       pc_rd_order,
  output logic [3:0][319:0]     pc_rd_data
);

  logic [1:0][7:0][39:0]        rddata;
  logic [15:0]                  valid_q;
  logic [3:0][3:0][4:0]         steer_select;
  logic [3:0][3:0][4:0]         steer_select_q;
  logic [3:0]                   steer_valid_q;
  logic [3:0]                   rd_valid_q;
  logic [3:0]                   rd_missing_q;
  logic [3:0][7:0]              rd_tag_q;
  logic [3:0][3:0]              rd_order_q;

  // Port input registers
  // Data loads only in cycles that carry predicted beats. Valids load in
  // every cycle for the miss count.
  for (genvar s = 0; s < 2; s++) begin : g_port
    logic             port_clock;
    logic [7:0][39:0] rddata_q;

    mte_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (arrival_active[2 * s] | arrival_active[2 * s + 1]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      rddata_q <= dfi_rddata[s * 320 +: 320];
    end

    assign rddata[s] = rddata_q;
  end

  always_ff @(posedge clk) begin
    valid_q <= dfi_rddata_valid;
  end

  assign valid_capture = valid_q;

  // Steering selects
  // Output beat j of a pseudo-channel is its j-th owned position, which lies
  // in positions j to j + 4 because each owner has four of the eight.
  function automatic logic [2:0] count_below(input logic [7:0] bits, input int position);
    count_below = 3'd0;
    for (int m = 0; m < 8; m++) begin
      if (m < position) begin
        count_below = count_below + {2'd0, bits[m]};
      end
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_select
    logic [7:0] owned;

    // The even pseudo-channel owns the clear bits of the pattern
    assign owned = (n % 2 == 1) ? mux_pattern[(n / 2) * 8 +: 8] : ~mux_pattern[(n / 2) * 8 +: 8];

    for (genvar j = 0; j < 4; j++) begin : g_beat
      for (genvar i = 0; i < 5; i++) begin : g_position
        assign steer_select[n][j][i] = owned[j + i] && (count_below(owned, j + i) == 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    steer_select_q <= steer_select;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic                core_rst_n;
    logic                phase_odd;
    logic                steer_clock;
    logic                first_clock;
    logic                second_clock;
    logic                handoff_clock;
    logic [319:0]        word;
    logic [3:0][39:0]    steered;
    logic [3:0][39:0]    steer_q;
    logic [3:0][39:0]    first_half_q;
    logic [3:0][39:0]    second_half_q;
    logic [319:0]        rd_data_q;

    // Reset and phase copies
    mte_copy_reg u_reset_copy (
      .clk   (clk),
      .next  (core_rst_n_next),
      .value (core_rst_n)
    );

    mte_copy_reg u_phase_copy (
      .clk   (clk),
      .next  (phase_next[0]),
      .value (phase_odd)
    );

    // Steer owned beats into order
    assign word = rddata[n / 2];

    for (genvar j = 0; j < 4; j++) begin : g_beat
      logic [4:0]  select;
      logic [39:0] beat;

      assign select = steer_select_q[n][j];

      always_comb begin
        beat = 40'd0;
        for (int i = 0; i < 5; i++) begin
          beat = beat | ({40{select[i]}} & word[(j + i) * 40 +: 40]);
        end
      end

      assign steered[j] = beat;
    end

    mte_clock_gate u_steer_gate (
      .clk         (clk),
      .enable      (capture_active[n]),
      .test_enable (scan_en),
      .gated_clk   (steer_clock)
    );

    always_ff @(posedge steer_clock) begin
      steer_q <= steered;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        steer_valid_q[n] <= 1'b0;
      end else begin
        steer_valid_q[n] <= capture_active[n];
      end
    end

    // Assemble half-bursts
    // The first cycle of a half-burst leaves the steering register on a mid
    // edge and the second on the following rank edge.
    mte_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (steer_valid_q[n] & ~phase_odd),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_half_q <= steer_q;
    end

    mte_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (steer_valid_q[n] & phase_odd),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
      second_half_q <= steer_q;
    end

    // Hand-off registers
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        rd_valid_q[n] <= 1'b0;
      end else if (!phase_odd) begin
        rd_valid_q[n] <= handoff_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!phase_odd) begin
        rd_missing_q[n] <= handoff_missing[n];
        rd_tag_q[n]     <= handoff_tag[n];
        rd_order_q[n]   <= handoff_order[n];
      end
    end

    mte_clock_gate u_handoff_gate (
      .clk         (clk),
      .enable      (handoff_valid[n] & ~phase_odd),
      .test_enable (scan_en),
      .gated_clk   (handoff_clock)
    );

    always_ff @(posedge handoff_clock) begin
      rd_data_q <= {second_half_q, first_half_q};
    end

    assign pc_rd_data[n] = rd_data_q;
  end

  assign pc_rd_valid   = rd_valid_q;
  assign pc_rd_missing = rd_missing_q;
  assign pc_rd_tag     = rd_tag_q;
  assign pc_rd_order   = rd_order_q;

endmodule
