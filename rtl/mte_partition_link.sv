// Partition link

module mte_partition_link #(
  parameter logic [1:0] PC = 2'd0
) (
  input  logic        clk,
  input  logic        core_rst_n_next,
  input  logic [1:0]  phase_next,
  input  logic        scan_en,
  input  logic        clear_top,
  input  logic        preg_req,
  input  logic [1:0]  preg_pc,
  input  logic        preg_write,
  input  logic [7:0]  preg_addr,
  input  logic [31:0] preg_wdata,
  input  logic        record_take,
  input  logic        pc_rank_phase,
  input  logic        pc_reorder_release,
  input  logic        pc_reg_ack,
  input  logic [31:0] pc_reg_rdata,
  output logic        pc_reg_sel,
  output logic        pc_reg_write,
  output logic [7:0]  pc_reg_addr,
  output logic [31:0] pc_reg_wdata,
  output logic        pc_record_ready,
  output logic        response_pending,
  output logic [31:0] response_data,
  output logic [1:0]  release_count,
  output logic        phase_error
);

  logic        core_rst_n;
  logic [1:0]  phase;
  logic        request;
  logic        request_clock;
  logic        reg_sel_q;
  logic        reg_write_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        response_clock;
  logic        response_pending_q;
  logic [31:0] response_data_q;
  logic        record_ready_q;
  logic        release_early_q;
  logic        release_late_q;
  logic [1:0]  release_count_q;
  logic        phase_seen_q;
  logic        phase_error_q;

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

  // Register request
  // The request is raised on the edge into phase 1 and dropped on the edge
  // into phase 3, so the partition samples it on exactly one rank edge.
  assign request = preg_req && (preg_pc == PC) && (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_sel_q <= 1'b0;
    end else if (phase == 2'd0) begin
      reg_sel_q <= request;
    end else if (phase == 2'd2) begin
      reg_sel_q <= 1'b0;
    end
  end

  mte_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    reg_write_q <= preg_write;
    reg_addr_q  <= preg_addr;
    reg_wdata_q <= preg_wdata;
  end

  assign pc_reg_sel   = reg_sel_q;
  assign pc_reg_write = reg_write_q;
  assign pc_reg_addr  = reg_addr_q;
  assign pc_reg_wdata = reg_wdata_q;

  // Register response
  // The acknowledge is sampled on mid edges, so it is seen whichever rank
  // edge the partition answers on, and is passed on at the next slot
  // boundary.
  mte_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pc_reg_ack & ~phase[0]),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data_q <= pc_reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      response_pending_q <= 1'b0;
    end else if (!phase[0] && pc_reg_ack) begin
      response_pending_q <= 1'b1;
    end else if (phase == 2'd0) begin
      response_pending_q <= 1'b0;
    end
  end

  assign response_pending = response_pending_q;
  assign response_data    = response_data_q;

  // Record ready
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_ready_q <= 1'b0;
    end else if (!phase[0]) begin
      record_ready_q <= record_take;
    end
  end

  assign pc_record_ready = record_ready_q;

  // Count reorder releases per slot
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_early_q <= 1'b0;
      release_late_q  <= 1'b0;
      release_count_q <= 2'd0;
    end else begin
      if (phase == 2'd0) begin
        release_early_q <= pc_reorder_release;
      end
      if (phase == 2'd2) begin
        release_late_q <= pc_reorder_release;
      end
      if (phase == 2'd0) begin
        release_count_q <= {1'b0, release_early_q} + {1'b0, release_late_q};
      end
    end
  end

  assign release_count = release_count_q;

  // Check the divider phase
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_seen_q <= 1'b0;
    end else if (clear_top && phase == 2'd0) begin
      phase_seen_q <= 1'b0;
    end else if (pc_rank_phase != phase[0]) begin
      phase_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_error_q <= 1'b0;
    end else if (phase == 2'd0) begin
      phase_error_q <= phase_seen_q;
    end
  end

  assign phase_error = phase_error_q;

endmodule
