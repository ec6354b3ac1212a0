// Engine datapath

module mte_datapath (
  input  logic                 clk_host,
  input  logic                 clk_seq,
  input  logic                 core_rst_n_next,
  input  logic [1:0]           phase_next,
  input  logic                 scan_en,
  input  logic [3:0]           issue_valid,
  input  logic [3:0][1:0]      issue_op,
  input  logic [3:0]           issue_rank,
  input  logic [3:0][2:0]      issue_bank_group,
  input  logic [3:0][1:0]      issue_bank,
  input  logic [3:0][10:0]     issue_column,
  input  logic [3:0][7:0]      issue_index,
  input  logic [3:0][13:0]     issue_ca0,
  input  logic [3:0][9:0]      issue_ca1,
  input  logic [15:0]          mux_pattern,
  input  logic [5:0]           write_latency,
  input  logic [2:0]           reorder_limit,
  input  logic [3:0][1:0][5:0] rank_latency,
  input  logic                 run_active,
  input  logic                 clear_top,
  output logic [3:0][1:0]      release_count,
  output logic                 datapath_busy,
  output logic [31:0]          predict_miss,
  output logic                 phase_error,
  input  logic                 preg_req,
  input  logic [1:0]           preg_pc,
  input  logic                 preg_write,
  input  logic [7:0]           preg_addr,
  input  logic [31:0]          preg_wdata,
  output logic                 preg_ack,
  output logic [31:0]          preg_rdata,
  input  logic                 store_write_req,
  input  logic [1:0]           store_pc,
  input  logic [2:0]           store_bank,
  input  logic [7:0]           store_index,
  input  logic [63:0]          store_data,
  output logic [223:0]         dfi_address,
  output logic [63:0]          dfi_cs_n,
  output logic [639:0]         dfi_wrdata,
  output logic [15:0]          dfi_wrdata_en,
  output logic [15:0]          dfi_rddata_en,
  input  logic [639:0]         dfi_rddata,
  input  logic [15:0]          dfi_rddata_valid,
  output logic [1:0]           dfi_rd_fail,
  output logic                 fail_valid,
  output logic [63:0]          fail_data,
  input  logic                 fail_ready,
  input  logic [3:0]           pc_rank_phase,
  output logic [3:0]           pc_rd_valid,
  output logic [3:0]           pc_rd_missing,
  output logic [3:0][7:0]      pc_rd_tag,
  output logic [3:0][3:0]      pc_rd_order,
  output logic [3:0][319:0]    pc_rd_data,
  output logic [3:0][319:0]    pc_exp_data,
  input  logic [3:0]           pc_rd_fail,
  input  logic [3:0]           pc_reorder_release,
  output logic [3:0]           pc_wr_req,
  input  logic [3:0]           pc_wr_valid,
  input  logic [3:0][319:0]    pc_wr_data,
  output logic [3:0]           pc_reg_sel,
  output logic [3:0]           pc_reg_write,
  output logic [3:0][7:0]      pc_reg_addr,
  output logic [3:0][31:0]     pc_reg_wdata,
  input  logic [3:0]           pc_reg_ack,
  input  logic [3:0][31:0]     pc_reg_rdata,
  input  logic [3:0]           pc_record_valid,
  input  logic [3:0][63:0]     pc_record_data,
  output logic [3:0]           pc_record_ready
);

  logic              core_rst_n;
  logic [1:0]        phase;
  logic [15:0]       valid_capture;
  logic [3:0]        arrival_active;
  logic [3:0]        capture_active;
  logic              outstanding;
  logic [3:0]        later_write;
  logic [3:0]        ahead_write;
  logic [3:0][7:0]   ahead_index;
  logic [3:0]        current_read;
  logic [3:0]        current_write;
  logic [3:0][7:0]   current_index;
  logic [3:0]        previous_read;
  logic [3:0][7:0]   previous_index;
  logic [3:0]        handoff_valid;
  logic [3:0]        handoff_missing;
  logic [3:0][7:0]   handoff_tag;
  logic [3:0][3:0]   handoff_order;
  logic [3:0][319:0] write_buffer;
  logic [3:0]        record_take;
  logic [3:0]        response_pending;
  logic [3:0][31:0]  response_data;
  logic [3:0]        link_phase_error;
  logic [31:0]       response_selected;
  logic [1:0]        rd_fail_q;
  logic              preg_ack_q;
  logic [31:0]       preg_rdata_q;
  logic              busy_q;

  // Reset and phase copies
  // Every unit below takes its own copies, loaded from the same next state.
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

  // Command port
  mte_dfi_cmd u_dfi_cmd (
    .clk              (clk_host),
    .core_rst_n_next  (core_rst_n_next),
    .phase_next       (phase_next),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_rank       (issue_rank),
    .issue_bank_group (issue_bank_group),
    .issue_bank       (issue_bank),
    .issue_column     (issue_column),
    .issue_ca0        (issue_ca0),
    .issue_ca1        (issue_ca1),
    .rank_latency     (rank_latency),
    .write_latency    (write_latency),
    .dfi_address      (dfi_address),
    .dfi_cs_n         (dfi_cs_n)
  );

  // Predictor
  mte_predict u_predict (
    .clk             (clk_host),
    .core_rst_n_next (core_rst_n_next),
    .phase_next      (phase_next),
    .clear_top       (clear_top),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_rank      (issue_rank),
    .issue_index     (issue_index),
    .rank_latency    (rank_latency),
    .write_latency   (write_latency),
    .mux_pattern     (mux_pattern),
    .valid_capture   (valid_capture),
    .dfi_rddata_en   (dfi_rddata_en),
    .arrival_active  (arrival_active),
    .capture_active  (capture_active),
    .predict_miss    (predict_miss),
    .outstanding     (outstanding),
    .later_write     (later_write),
    .ahead_write     (ahead_write),
    .ahead_index     (ahead_index),
    .current_read    (current_read),
    .current_write   (current_write),
    .current_index   (current_index),
    .previous_read   (previous_read),
    .previous_index  (previous_index),
    .handoff_valid   (handoff_valid),
    .handoff_missing (handoff_missing),
    .handoff_tag     (handoff_tag),
    .handoff_order   (handoff_order)
  );

  // Read demux
  mte_demux u_demux (
    .clk              (clk_host),
    .core_rst_n_next  (core_rst_n_next),
    .phase_next       (phase_next),
    .scan_en          (scan_en),
    .mux_pattern      (mux_pattern),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .arrival_active   (arrival_active),
    .capture_active   (capture_active),
    .handoff_valid    (handoff_valid),
    .handoff_missing  (handoff_missing),
    .handoff_tag      (handoff_tag),
    .handoff_order    (handoff_order),
    .valid_capture    (valid_capture),
    .pc_rd_valid      (pc_rd_valid),
    .pc_rd_missing    (pc_rd_missing),
    .pc_rd_tag        (pc_rd_tag),
    .pc_rd_order      (pc_rd_order),
    .pc_rd_data       (pc_rd_data)
  );

  // Write merge
  mte_merge u_merge (
    .clk             (clk_host),
    .core_rst_n_next (core_rst_n_next),
    .phase_next      (phase_next),
    .scan_en         (scan_en),
    .mux_pattern     (mux_pattern),
    .later_write     (later_write),
    .ahead_write     (ahead_write),
    .current_write   (current_write),
    .pc_wr_valid     (pc_wr_valid),
    .pc_wr_data      (pc_wr_data),
    .pc_wr_req       (pc_wr_req),
    .write_buffer    (write_buffer),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_en   (dfi_wrdata_en)
  );

  // Expected store
  mte_exp_store u_exp_store (
    .clk             (clk_host),
    .core_rst_n_next (core_rst_n_next),
    .phase_next      (phase_next),
    .ahead_write     (ahead_write),
    .ahead_index     (ahead_index),
    .current_read    (current_read),
    .current_write   (current_write),
    .current_index   (current_index),
    .previous_read   (previous_read),
    .previous_index  (previous_index),
    .write_buffer    (write_buffer),
    .store_write_req (store_write_req),
    .store_pc        (store_pc),
    .store_bank      (store_bank),
    .store_index     (store_index),
    .store_data      (store_data),
    .pc_exp_data     (pc_exp_data)
  );

  // Fail records
  mte_fail u_fail (
    .clk_host        (clk_host),
    .clk_seq         (clk_seq),
    .core_rst_n_next (core_rst_n_next),
    .phase_next      (phase_next),
    .scan_en         (scan_en),
    .pc_record_valid (pc_record_valid),
    .pc_record_data  (pc_record_data),
    .record_take     (record_take),
    .fail_valid      (fail_valid),
    .fail_data       (fail_data),
    .fail_ready      (fail_ready)
  );

  // Partition links
  for (genvar n = 0; n < 4; n++) begin : g_link
    mte_partition_link #(
      .PC (2'(n))
    ) u_link (
      .clk                (clk_host),
      .core_rst_n_next    (core_rst_n_next),
      .phase_next         (phase_next),
      .scan_en            (scan_en),
      .clear_top          (clear_top),
      .preg_req           (preg_req),
      .preg_pc            (preg_pc),
      .preg_write         (preg_write),
      .preg_addr          (preg_addr),
      .preg_wdata         (preg_wdata),
      .record_take        (record_take[n]),
      .pc_rank_phase      (pc_rank_phase[n]),
      .pc_reorder_release (pc_reorder_release[n]),
      .pc_reg_ack         (pc_reg_ack[n]),
      .pc_reg_rdata       (pc_reg_rdata[n]),
      .pc_reg_sel         (pc_reg_sel[n]),
      .pc_reg_write       (pc_reg_write[n]),
      .pc_reg_addr        (pc_reg_addr[n]),
      .pc_reg_wdata       (pc_reg_wdata[n]),
      .pc_record_ready    (pc_record_ready[n]),
      .response_pending   (response_pending[n]),
      .response_data      (response_data[n]),
      .release_count      (release_count[n]),
      .phase_error        (link_phase_error[n])
    );
  end

  // Read fail port register
  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      rd_fail_q <= 2'd0;
    end else begin
      rd_fail_q[0] <= pc_rd_fail[0] | pc_rd_fail[1];
      rd_fail_q[1] <= pc_rd_fail[2] | pc_rd_fail[3];
    end
  end

  assign dfi_rd_fail = rd_fail_q;

  // Partition register answer
  // Only one access is outstanding at a time, so at most one link is
  // pending at a slot boundary.
  always_comb begin
    response_selected = 32'd0;
    for (int n = 0; n < 4; n++) begin
      response_selected = response_selected | ({32{response_pending[n]}} & response_data[n]);
    end
  end

  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      preg_ack_q <= 1'b0;
    end else if (phase == 2'd0) begin
      preg_ack_q <= |response_pending;
    end
  end

  always_ff @(posedge clk_host) begin
    if (phase == 2'd0 && |response_pending) begin
      preg_rdata_q <= response_selected;
    end
  end

  assign preg_ack   = preg_ack_q;
  assign preg_rdata = preg_rdata_q;

  // Busy flag
  // Records already queued at the top do not hold it, because a run is done
  // once its records have left the partitions.
  always_ff @(posedge clk_host) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
    end else if (phase == 2'd0) begin
      busy_q <= outstanding | (|pc_record_valid);
    end
  end

  assign datapath_busy = busy_q;
  assign phase_error   = |link_phase_error;

endmodule
