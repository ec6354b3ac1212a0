// DFI command port

module mte_dfi_cmd (
  input  logic                 clk,
  input  logic                 core_rst_n_next,
  input  logic [1:0]           phase_next,
  input  logic [3:0]           issue_valid,
  input  logic [3:0][1:0]      issue_op,
  input  logic [3:0]           issue_rank,
  input  logic [3:0][2:0]      issue_bank_group,
  input  logic [3:0][1:0]      issue_bank,
  input  logic [3:0][10:0]     issue_column,
  input  logic [3:0][13:0]     issue_ca0,
  input  logic [3:0][9:0]      issue_ca1,
  input  logic [3:0][1:0][5:0] rank_latency,
  input  logic [5:0]           write_latency,
  output logic [223:0]         dfi_address,
  output logic [63:0]          dfi_cs_n
);

  localparam logic [1:0] OP_READ    = 2'd1;
  localparam logic [1:0] OP_WRITE   = 2'd2;
  localparam logic [1:0] OP_COMMAND = 2'd3;

  logic [3:0]        capture_valid_q;
  logic [3:0]        capture_rank_q;
  logic [3:0][1:0]   capture_lead_q;
  logic [3:0][13:0]  capture_first_q;
  logic [3:0][9:0]   capture_second_q;
  logic [3:0]        place_valid_q;
  logic [3:0]        place_rank_q;
  logic [3:0][1:0]   place_lead_q;
  logic [3:0][13:0]  place_first_q;
  logic [3:0][9:0]   place_second_q;
  logic [3:0]        fire;
  logic [3:0][13:0]  first_word_q;
  logic [3:0][9:0]   second_word_q;
  logic [3:0][1:0]   select_n_q;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        core_rst_n;
    logic [1:0]  phase;
    logic [1:0]  latency_low;
    logic [13:0] first_word;
    logic [9:0]  second_word;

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

    // Format both CA words
    always_comb begin
      if (issue_op[n] == OP_WRITE) begin
        latency_low = write_latency[1:0];
      end else if (issue_rank[n]) begin
        latency_low = rank_latency[n][1][1:0];
      end else begin
        latency_low = rank_latency[n][0][1:0];
      end
    end

    always_comb begin
      if (issue_op[n] == OP_COMMAND) begin
        first_word  = issue_ca0[n];
        second_word = issue_ca1[n];
      end else begin
        first_word  = {3'd0, issue_bank_group[n], issue_bank[n], 1'b0, (issue_op[n] == OP_READ) ? 5'b11101 : 5'b01101};
        second_word = {1'b0, issue_column[n][10:2]};
      end
    end

    // Capture the slot's command at its last edge
    // The lead is the phase of the cycle before the command cycle, so that
    // the data of a READ or WRITE starts on a phase 0 cycle.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        capture_valid_q[n] <= 1'b0;
      end else if (phase == 2'd3) begin
        capture_valid_q[n] <= issue_valid[n] && (issue_op[n] != 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 2'd3) begin
        capture_rank_q[n]   <= issue_rank[n];
        capture_lead_q[n]   <= (issue_op[n] == OP_COMMAND) ? 2'd3 : ~latency_low;
        capture_first_q[n]  <= first_word;
        capture_second_q[n] <= second_word;
      end
    end

    // Hold it through the placement window
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        place_valid_q[n] <= 1'b0;
      end else if (phase == 2'd2) begin
        place_valid_q[n] <= capture_valid_q[n];
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 2'd2) begin
        place_rank_q[n]   <= capture_rank_q[n];
        place_lead_q[n]   <= capture_lead_q[n];
        place_first_q[n]  <= capture_first_q[n];
        place_second_q[n] <= capture_second_q[n];
      end
    end

    // Port registers
    assign fire[n] = place_valid_q[n] && (phase == place_lead_q[n]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        first_word_q[n]  <= 14'd0;
        second_word_q[n] <= 10'd0;
        select_n_q[n]    <= 2'b11;
      end else begin
        first_word_q[n]  <= fire[n] ? place_first_q[n] : 14'd0;
        second_word_q[n] <= fire[n] ? place_second_q[n] : 10'd0;
        select_n_q[n][0] <= !(fire[n] && !place_rank_q[n]);
        select_n_q[n][1] <= !(fire[n] && place_rank_q[n]);
      end
    end
  end

  // Map lanes onto command phases
  // Lane 2s + l owns phases 4l and 4l + 1 of subchannel s. The other CA
  // bits and chip selects never change and are tied off.
  always_comb begin
    dfi_address = 224'd0;
    dfi_cs_n    = 64'hffff_ffff_ffff_ffff;
    for (int n = 0; n < 4; n++) begin
      dfi_address[(n / 2) * 112 + (4 * (n % 2)) * 14 +: 14]    = first_word_q[n];
      dfi_address[(n / 2) * 112 + (4 * (n % 2) + 1) * 14 +: 10] = second_word_q[n];
      dfi_cs_n[(n / 2) * 32 + (4 * (n % 2)) * 4 + 2 * (n % 2) +: 2] = select_n_q[n];
    end
  end

endmodule
