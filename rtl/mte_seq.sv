// Command sequencer

module mte_seq (
  input  logic                 clk_host,
  input  logic                 clk_seq,
  input  logic                 core_rst_n_next,
  input  logic                 scan_en,
  input  logic [5:0]           write_latency,
  input  logic [2:0]           reorder_limit,
  input  logic [3:0][1:0][5:0] rank_latency,
  input  logic                 run_start,
  input  logic                 run_stop,
  input  logic                 clear_top,
  output logic                 run_active,
  output logic                 run_done,
  input  logic [3:0][1:0]      release_count,
  input  logic                 datapath_busy,
  input  logic                 sequence_write,
  input  logic                 sequence_read,
  input  logic [5:0]           sequence_word,
  input  logic [31:0]          sequence_data,
  output logic                 sequence_grant,
  output logic [31:0]          sequence_read_data,
  output logic [3:0]           issue_valid,
  output logic [3:0][1:0]      issue_op,
  output logic [3:0]           issue_rank,
  output logic [3:0][2:0]      issue_bank_group,
  output logic [3:0][1:0]      issue_bank,
  output logic [3:0][10:0]     issue_column,
  output logic [3:0][7:0]      issue_index,
  output logic [3:0][13:0]     issue_ca0,
  output logic [3:0][9:0]      issue_ca1,
  output logic [3:0][31:0]     lane_stalls,
  output logic [3:0][7:0]      reorder_balance
);

  localparam logic [1:0] OP_END     = 2'd0;
  localparam logic [1:0] OP_COMMAND = 2'd3;

  logic              core_rst_n;
  logic [7:0]        group_rst_n;
  logic [7:0][31:0]  group_data;
  logic [3:0]        lane_rst_n;
  logic [63:0]       row_load;
  logic [63:0]       row_clk;
  logic [63:0][31:0] store;
  logic [4:0]        entry_select;
  logic [63:0]       entry;
  logic [1:0]        entry_op;
  logic [23:0]       entry_word;
  logic              running_q;
  logic              done_q;
  logic [1:0]        quiet_q;
  logic              quiet;
  logic              finish;
  logic              dispatching_q;
  logic [4:0]        pointer_q;
  logic              fetch_valid_q;
  logic              fetch_taken;
  logic              fetch_slot;
  logic              fetch_load;
  logic              fetch_enable;
  logic              fetch_clk;
  logic [1:0]        fetch_pc_q;
  logic [1:0]        fetch_op_q;
  logic              fetch_rank_q;
  logic [2:0]        fetch_bank_group_q;
  logic [7:0]        fetch_count_q;
  logic [23:0]       fetch_word_q;
  logic              start;
  logic              stop;
  logic [3:0]        lane_ready;
  logic [3:0]        lane_load;
  logic [3:0]        lane_idle;
  logic [3:0][23:0]  issue_word;

  // Core reset copies
  // The copies run on clk_host and load the core reset's next state, so each
  // equals the core reset in every clk_host cycle, as clk_seq registers expect.
  mte_copy_reg u_reset_copy (
    .clk   (clk_host),
    .next  (core_rst_n_next),
    .value (core_rst_n)
  );

  for (genvar g = 0; g < 8; g++) begin : g_group
    mte_copy_reg u_reset_copy (
      .clk   (clk_host),
      .next  (core_rst_n_next),
      .value (group_rst_n[g])
    );

    assign group_data[g] = group_rst_n[g] ? sequence_data : 32'd0;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_reset
    mte_copy_reg u_reset_copy (
      .clk   (clk_host),
      .next  (core_rst_n_next),
      .value (lane_rst_n[n])
    );
  end

  // Sequence store
  // Each row is written only from AHB while stopped, so its clock is gated by the row write.
  // Rows take reset and data from the copy of their group of eight.
  for (genvar w = 0; w < 64; w++) begin : g_row
    assign row_load[w] = ~group_rst_n[w / 8] | (sequence_write & (sequence_word == 6'(w)));

    mte_clock_gate u_row_gate (
      .clk         (clk_seq),
      .enable      (row_load[w]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[w])
    );

    logic [31:0] row_q;

    always_ff @(posedge row_clk[w]) begin
      row_q <= group_data[w / 8];
    end

    assign store[w] = row_q;
  end

  // Entry select
  // A register read takes the entry mux in a slot in which dispatch cannot load.
  assign sequence_grant = sequence_read & ~fetch_slot;
  assign entry_select   = sequence_grant ? sequence_word[5:1] : pointer_q;
  assign entry          = {store[{entry_select, 1'b1}], store[{entry_select, 1'b0}]};
  assign sequence_read_data = sequence_word[0] ? entry[63:32] : entry[31:0];

  // Run state
  assign start  = run_start & ~running_q;
  assign stop   = run_stop & running_q;
  assign quiet  = running_q & ~dispatching_q & ~fetch_valid_q & (&lane_idle) & ~datapath_busy;
  assign finish = quiet & (quiet_q == 2'd3);

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
      quiet_q   <= 2'd0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
        done_q    <= 1'b0;
      end else if (finish) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
      if (quiet && (quiet_q != 2'd3)) begin
        quiet_q <= quiet_q + 2'd1;
      end else if (!quiet) begin
        quiet_q <= 2'd0;
      end
    end
  end

  // Dispatch
  // Dispatch ends at the first END entry or after entry 31.
  assign entry_op     = entry[1:0];
  assign fetch_taken  = fetch_valid_q & lane_ready[fetch_pc_q];
  assign fetch_slot   = dispatching_q & (~fetch_valid_q | fetch_taken);
  assign fetch_load   = fetch_slot & ~stop;
  assign fetch_enable = fetch_load & (entry_op != OP_END);

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      dispatching_q <= 1'b0;
      pointer_q     <= 5'd0;
      fetch_valid_q <= 1'b0;
    end else if (start) begin
      dispatching_q <= 1'b1;
      pointer_q     <= 5'd0;
      fetch_valid_q <= 1'b0;
    end else if (stop) begin
      dispatching_q <= 1'b0;
      fetch_valid_q <= 1'b0;
    end else if (fetch_load) begin
      dispatching_q <= fetch_enable & (pointer_q != 5'd31);
      pointer_q     <= pointer_q + 5'd1;
      fetch_valid_q <= fetch_enable;
    end else if (fetch_taken) begin
      fetch_valid_q <= 1'b0;
    end
  end

  // Pack the entry for its lane. A COMMAND carries its two CA words where a burst keeps
  // its step, bank, column and store index.
  assign entry_word = (entry_op == OP_COMMAND) ? entry[63:40]
                                               : {entry[10:8], entry[12:11], entry[23:13], entry[39:32]};

  mte_clock_gate u_fetch_gate (
    .clk         (clk_seq),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_pc_q         <= entry[3:2];
    fetch_op_q         <= entry_op;
    fetch_rank_q       <= entry[4];
    fetch_bank_group_q <= entry[7:5];
    fetch_count_q      <= entry[31:24];
    fetch_word_q       <= entry_word;
  end

  // Issue lanes
  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_load[n] = fetch_taken & (fetch_pc_q == 2'(n)) & ~stop;

    mte_seq_lane u_lane (
      .clk_seq          (clk_seq),
      .core_rst_n       (lane_rst_n[n]),
      .scan_en          (scan_en),
      .flush            (stop),
      .write_latency    (write_latency),
      .rank_latency     (rank_latency[n]),
      .reorder_limit    (reorder_limit),
      .clear_stalls     (clear_top),
      .release_count    (release_count[n]),
      .entry_ready      (lane_ready[n]),
      .entry_load       (lane_load[n]),
      .entry_op         (fetch_op_q),
      .entry_rank       (fetch_rank_q),
      .entry_bank_group (fetch_bank_group_q),
      .entry_count      (fetch_count_q),
      .entry_word       (fetch_word_q),
      .idle             (lane_idle[n]),
      .issue_valid      (issue_valid[n]),
      .issue_op         (issue_op[n]),
      .issue_rank       (issue_rank[n]),
      .issue_bank_group (issue_bank_group[n]),
      .issue_word       (issue_word[n]),
      .stalls           (lane_stalls[n]),
      .balance          (reorder_balance[n])
    );

    // COMMAND words share the flip-flops of a burst's bank, column and store index.
    assign issue_bank[n]   = issue_word[n][20:19];
    assign issue_column[n] = issue_word[n][18:8];
    assign issue_index[n]  = issue_word[n][7:0];
    assign issue_ca0[n]    = issue_word[n][13:0];
    assign issue_ca1[n]    = issue_word[n][23:14];
  end

  assign run_active = running_q;
  assign run_done   = done_q;

endmodule
