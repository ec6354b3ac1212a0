// Traffic and read-compare engine

module mte (
  input  logic          clk_host,
  output logic [223:0]  dfi_address,
  output logic [63:0]   dfi_cs_n,
  output logic [639:0]  dfi_wrdata,
  output logic [15:0]   dfi_wrdata_en,
  output logic [15:0]   dfi_rddata_en,
  input  logic [639:0]  dfi_rddata,
  input  logic [15:0]   dfi_rddata_valid,
  output logic [1:0]    dfi_rd_fail,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          fail_valid,
  output logic [63:0]   fail_data,
  input  logic          fail_ready,
  output logic          seq_phase,
  input  logic          rst_n,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [21:0]   scan_in,
  output logic [21:0]   scan_out
);

  // Reorder depth of mte_pc at its default
  localparam int REORDER_DEPTH = 6;

  logic                 clk_host_root;
  logic                 clk_seq_root;
  logic                 hclk_root;
  logic                 core_rst_n_next;
  logic [3:0]           pc_rst_n;
  logic                 rank_align;
  logic [1:0]           phase;
  logic [1:0]           phase_next;
  logic                 hrst_n;
  logic [15:0]          mux_pattern;
  logic [5:0]           write_latency;
  logic [2:0]           reorder_limit;
  logic [3:0][1:0][5:0] rank_latency;
  logic                 clear_top;
  logic                 run_start;
  logic                 run_stop;
  logic                 run_active;
  logic                 run_done;
  logic                 phase_error;
  logic [31:0]          predict_miss;
  logic [3:0][1:0]      release_count;
  logic                 datapath_busy;
  logic [3:0][31:0]     lane_stalls;
  logic [3:0][7:0]      reorder_balance;
  logic                 sequence_write;
  logic                 sequence_read;
  logic [5:0]           sequence_word;
  logic [31:0]          sequence_data;
  logic                 sequence_grant;
  logic [31:0]          sequence_read_data;
  logic [3:0]           issue_valid;
  logic [3:0][1:0]      issue_op;
  logic [3:0]           issue_rank;
  logic [3:0][2:0]      issue_bank_group;
  logic [3:0][1:0]      issue_bank;
  logic [3:0][10:0]     issue_column;
  logic [3:0][7:0]      issue_index;
  logic [3:0][13:0]     issue_ca0;
  logic [3:0][9:0]      issue_ca1;
  logic                 preg_req;
  logic [1:0]           preg_pc;
  logic                 preg_write;
  logic [7:0]           preg_addr;
  logic [31:0]          preg_wdata;
  logic                 preg_ack;
  logic [31:0]          preg_rdata;
  logic                 store_write_req;
  logic [1:0]           store_pc;
  logic [2:0]           store_bank;
  logic [7:0]           store_index;
  logic [63:0]          store_data;
  logic [3:0]           pc_rank_phase;
  logic [3:0]           pc_rd_valid;
  logic [3:0]           pc_rd_missing;
  logic [3:0][7:0]      pc_rd_tag;
  logic [3:0][3:0]      pc_rd_order;
  logic [3:0][319:0]    pc_rd_data;
  logic [3:0][319:0]    pc_exp_data;
  logic [3:0]           pc_rd_fail;
  logic [3:0]           pc_reorder_release;
  logic [3:0]           pc_wr_req;
  logic [3:0]           pc_wr_valid;
  logic [3:0][319:0]    pc_wr_data;
  logic [3:0]           pc_reg_sel;
  logic [3:0]           pc_reg_write;
  logic [3:0][7:0]      pc_reg_addr;
  logic [3:0][31:0]     pc_reg_wdata;
  logic [3:0]           pc_reg_ack;
  logic [3:0][31:0]     pc_reg_rdata;
  logic [3:0]           pc_record_valid;
  logic [3:0][63:0]     pc_record_data;
  logic [3:0]           pc_record_ready;

  // Clocks and resets
  mte_clocks u_clocks (
    .clk_host        (clk_host),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .clk_host_root   (clk_host_root),
    .clk_seq_root    (clk_seq_root),
    .hclk_root       (hclk_root),
    .core_rst_n_next (core_rst_n_next),
    .rank_align      (rank_align),
    .phase           (phase),
    .phase_next      (phase_next),
    .seq_phase       (seq_phase),
    .hrst_n          (hrst_n)
  );

  // Registers
  mte_regs #(
    .REORDER_DEPTH (REORDER_DEPTH)
  ) u_regs (
    .hclk               (hclk_root),
    .hrst_n             (hrst_n),
    .hresetn            (hresetn),
    .rst_n              (rst_n),
    .clk_host           (clk_host_root),
    .clk_seq            (clk_seq_root),
    .core_rst_n_next    (core_rst_n_next),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .mux_pattern        (mux_pattern),
    .write_latency      (write_latency),
    .reorder_limit      (reorder_limit),
    .rank_latency       (rank_latency),
    .clear_top          (clear_top),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .run_active         (run_active),
    .run_done           (run_done),
    .phase_error        (phase_error),
    .predict_miss       (predict_miss),
    .lane_stalls        (lane_stalls),
    .reorder_balance    (reorder_balance),
    .sequence_write     (sequence_write),
    .sequence_read      (sequence_read),
    .sequence_word      (sequence_word),
    .sequence_data      (sequence_data),
    .sequence_grant     (sequence_grant),
    .sequence_read_data (sequence_read_data),
    .preg_req           (preg_req),
    .preg_pc            (preg_pc),
    .preg_write         (preg_write),
    .preg_addr          (preg_addr),
    .preg_wdata         (preg_wdata),
    .preg_ack           (preg_ack),
    .preg_rdata         (preg_rdata),
    .store_write_req    (store_write_req),
    .store_pc           (store_pc),
    .store_bank         (store_bank),
    .store_index        (store_index),
    .store_data         (store_data)
  );

  // Sequencer
  mte_seq u_seq (
    .clk_host           (clk_host_root),
    .clk_seq            (clk_seq_root),
    .core_rst_n_next    (core_rst_n_next),
    .scan_en            (scan_en),
    .write_latency      (write_latency),
    .reorder_limit      (reorder_limit),
    .rank_latency       (rank_latency),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .clear_top          (clear_top),
    .run_active         (run_active),
    .run_done           (run_done),
    .release_count      (release_count),
    .datapath_busy      (datapath_busy),
    .sequence_write     (sequence_write),
    .sequence_read      (sequence_read),
    .sequence_word      (sequence_word),
    .sequence_data      (sequence_data),
    .sequence_grant     (sequence_grant),
    .sequence_read_data (sequence_read_data),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_rank         (issue_rank),
    .issue_bank_group   (issue_bank_group),
    .issue_bank         (issue_bank),
    .issue_column       (issue_column),
    .issue_index        (issue_index),
    .issue_ca0          (issue_ca0),
    .issue_ca1          (issue_ca1),
    .lane_stalls        (lane_stalls),
    .reorder_balance    (reorder_balance)
  );

  // Datapath
  mte_datapath u_datapath (
    .clk_host           (clk_host_root),
    .clk_seq            (clk_seq_root),
    .core_rst_n_next    (core_rst_n_next),
    .phase_next         (phase_next),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_op           (issue_op),
    .issue_rank         (issue_rank),
    .issue_bank_group   (issue_bank_group),
    .issue_bank         (issue_bank),
    .issue_column       (issue_column),
    .issue_index        (issue_index),
    .issue_ca0          (issue_ca0),
    .issue_ca1          (issue_ca1),
    .mux_pattern        (mux_pattern),
    .write_latency      (write_latency),
    .reorder_limit      (reorder_limit),
    .rank_latency       (rank_latency),
    .run_active         (run_active),
    .clear_top          (clear_top),
    .release_count      (release_count),
    .datapath_busy      (datapath_busy),
    .predict_miss       (predict_miss),
    .phase_error        (phase_error),
    .preg_req           (preg_req),
    .preg_pc            (preg_pc),
    .preg_write         (preg_write),
    .preg_addr          (preg_addr),
    .preg_wdata         (preg_wdata),
    .preg_ack           (preg_ack),
    .preg_rdata         (preg_rdata),
    .store_write_req    (store_write_req),
    .store_pc           (store_pc),
    .store_bank         (store_bank),
    .store_index        (store_index),
    .store_data         (store_data),
    .dfi_address        (dfi_address),
    .dfi_cs_n           (dfi_cs_n),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata         (dfi_rddata),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .dfi_rd_fail        (dfi_rd_fail),
    .fail_valid         (fail_valid),
    .fail_data          (fail_data),
    .fail_ready         (fail_ready),
    .pc_rank_phase      (pc_rank_phase),
    .pc_rd_valid        (pc_rd_valid),
    .pc_rd_missing      (pc_rd_missing),
    .pc_rd_tag          (pc_rd_tag),
    .pc_rd_order        (pc_rd_order),
    .pc_rd_data         (pc_rd_data),
    .pc_exp_data        (pc_exp_data),
    .pc_rd_fail         (pc_rd_fail),
    .pc_reorder_release (pc_reorder_release),
    .pc_wr_req          (pc_wr_req),
    .pc_wr_valid        (pc_wr_valid),
    .pc_wr_data         (pc_wr_data),
    .pc_reg_sel         (pc_reg_sel),
    .pc_reg_write       (pc_reg_write),
    .pc_reg_addr        (pc_reg_addr),
    .pc_reg_wdata       (pc_reg_wdata),
    .pc_reg_ack         (pc_reg_ack),
    .pc_reg_rdata       (pc_reg_rdata),
    .pc_record_valid    (pc_record_valid),
    .pc_record_data     (pc_record_data),
    .pc_record_ready    (pc_record_ready)
  );

  // Partition reset copies
  // Each partition's rst_n pin takes its own copy of the core reset.
  for (genvar p = 0; p < 4; p++) begin : g_pc_reset
    mte_copy_reg u_reset_copy (
      .clk   (clk_host_root),
      .next  (core_rst_n_next),
      .value (pc_rst_n[p])
    );
  end

  // Partitions
  mte_pc u_pc0 (
    .clk_host        (clk_host_root),
    .rst_n           (pc_rst_n[0]),
    .rank_align      (rank_align),
    .rank_phase      (pc_rank_phase[0]),
    .rd_valid        (pc_rd_valid[0]),
    .rd_missing      (pc_rd_missing[0]),
    .rd_tag          (pc_rd_tag[0]),
    .rd_order        (pc_rd_order[0]),
    .rd_data         (pc_rd_data[0]),
    .exp_data        (pc_exp_data[0]),
    .rd_fail         (pc_rd_fail[0]),
    .reorder_release (pc_reorder_release[0]),
    .wr_req          (pc_wr_req[0]),
    .wr_valid        (pc_wr_valid[0]),
    .wr_data         (pc_wr_data[0]),
    .reg_sel         (pc_reg_sel[0]),
    .reg_write       (pc_reg_write[0]),
    .reg_addr        (pc_reg_addr[0]),
    .reg_wdata       (pc_reg_wdata[0]),
    .reg_ack         (pc_reg_ack[0]),
    .reg_rdata       (pc_reg_rdata[0]),
    .record_valid    (pc_record_valid[0]),
    .record_data     (pc_record_data[0]),
    .record_ready    (pc_record_ready[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:6]),
    .scan_out        (scan_out[9:6])
  );

  mte_pc u_pc1 (
    .clk_host        (clk_host_root),
    .rst_n           (pc_rst_n[1]),
    .rank_align      (rank_align),
    .rank_phase      (pc_rank_phase[1]),
    .rd_valid        (pc_rd_valid[1]),
    .rd_missing      (pc_rd_missing[1]),
    .rd_tag          (pc_rd_tag[1]),
    .rd_order        (pc_rd_order[1]),
    .rd_data         (pc_rd_data[1]),
    .exp_data        (pc_exp_data[1]),
    .rd_fail         (pc_rd_fail[1]),
    .reorder_release (pc_reorder_release[1]),
    .wr_req          (pc_wr_req[1]),
    .wr_valid        (pc_wr_valid[1]),
    .wr_data         (pc_wr_data[1]),
    .reg_sel         (pc_reg_sel[1]),
    .reg_write       (pc_reg_write[1]),
    .reg_addr        (pc_reg_addr[1]),
    .reg_wdata       (pc_reg_wdata[1]),
    .reg_ack         (pc_reg_ack[1]),
    .reg_rdata       (pc_reg_rdata[1]),
    .record_valid    (pc_record_valid[1]),
    .record_data     (pc_record_data[1]),
    .record_ready    (pc_record_ready[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:10]),
    .scan_out        (scan_out[13:10])
  );

  mte_pc u_pc2 (
    .clk_host        (clk_host_root),
    .rst_n           (pc_rst_n[2]),
    .rank_align      (rank_align),
    .rank_phase      (pc_rank_phase[2]),
    .rd_valid        (pc_rd_valid[2]),
    .rd_missing      (pc_rd_missing[2]),
    .rd_tag          (pc_rd_tag[2]),
    .rd_order        (pc_rd_order[2]),
    .rd_data         (pc_rd_data[2]),
    .exp_data        (pc_exp_data[2]),
    .rd_fail         (pc_rd_fail[2]),
    .reorder_release (pc_reorder_release[2]),
    .wr_req          (pc_wr_req[2]),
    .wr_valid        (pc_wr_valid[2]),
    .wr_data         (pc_wr_data[2]),
    .reg_sel         (pc_reg_sel[2]),
    .reg_write       (pc_reg_write[2]),
    .reg_addr        (pc_reg_addr[2]),
    .reg_wdata       (pc_reg_wdata[2]),
    .reg_ack         (pc_reg_ack[2]),
    .reg_rdata       (pc_reg_rdata[2]),
    .record_valid    (pc_record_valid[2]),
    .record_data     (pc_record_data[2]),
    .record_ready    (pc_record_ready[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:14]),
    .scan_out        (scan_out[17:14])
  );

  mte_pc u_pc3 (
    .clk_host        (clk_host_root),
    .rst_n           (pc_rst_n[3]),
    .rank_align      (rank_align),
    .rank_phase      (pc_rank_phase[3]),
    .rd_valid        (pc_rd_valid[3]),
    .rd_missing      (pc_rd_missing[3]),
    .rd_tag          (pc_rd_tag[3]),
    .rd_order        (pc_rd_order[3]),
    .rd_data         (pc_rd_data[3]),
    .exp_data        (pc_exp_data[3]),
    .rd_fail         (pc_rd_fail[3]),
    .reorder_release (pc_reorder_release[3]),
    .wr_req          (pc_wr_req[3]),
    .wr_valid        (pc_wr_valid[3]),
    .wr_data         (pc_wr_data[3]),
    .reg_sel         (pc_reg_sel[3]),
    .reg_write       (pc_reg_write[3]),
    .reg_addr        (pc_reg_addr[3]),
    .reg_wdata       (pc_reg_wdata[3]),
    .reg_ack         (pc_reg_ack[3]),
    .reg_rdata       (pc_reg_rdata[3]),
    .record_valid    (pc_record_valid[3]),
    .record_data     (pc_record_data[3]),
    .record_ready    (pc_record_ready[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:18]),
    .scan_out        (scan_out[21:18])
  );

  // Top scan chains are stitched after synthesis.
  assign scan_out[5:0] = 6'd0;

  // Divider alignment
  // The raw rst_n disables the check too, because each core reset copy is a
  // register that holds any value at power-up until the low rst_n has flushed it.
  for (genvar p = 0; p < 4; p++) begin : g_phase_check
    rank_phase_match : assert property (@(posedge clk_host_root) disable iff (!rst_n || !pc_rst_n[p] || scan_mode)
      pc_rank_phase[p] == phase[0]);
  end

endmodule
