// Register file and bridge

module mte_regs #(
  parameter int REORDER_DEPTH = 6
) (
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 hresetn,
  input  logic                 rst_n,
  input  logic                 clk_host,
  input  logic                 clk_seq,
  input  logic                 core_rst_n_next,
  input  logic                 scan_en,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [15:0]          mux_pattern,
  output logic [5:0]           write_latency,
  output logic [2:0]           reorder_limit,
  output logic [3:0][1:0][5:0] rank_latency,
  output logic                 clear_top,
  output logic                 run_start,
  output logic                 run_stop,
  input  logic                 run_active,
  input  logic                 run_done,
  input  logic                 phase_error,
  input  logic [31:0]          predict_miss,
  input  logic [3:0][31:0]     lane_stalls,
  input  logic [3:0][7:0]      reorder_balance,
  output logic                 sequence_write,
  output logic                 sequence_read,
  output logic [5:0]           sequence_word,
  output logic [31:0]          sequence_data,
  input  logic                 sequence_grant,
  input  logic [31:0]          sequence_read_data,
  output logic                 preg_req,
  output logic [1:0]           preg_pc,
  output logic                 preg_write,
  output logic [7:0]           preg_addr,
  output logic [31:0]          preg_wdata,
  input  logic                 preg_ack,
  input  logic [31:0]          preg_rdata,
  output logic                 store_write_req,
  output logic [1:0]           store_pc,
  output logic [2:0]           store_bank,
  output logic [7:0]           store_index,
  output logic [63:0]          store_data
);

  localparam logic [31:0] IDENTITY = 32'h4d544531;

  logic                 core_rst_n;
  logic                 bridge_request;
  logic [12:2]          bridge_address;
  logic                 bridge_outside;
  logic                 bridge_write;
  logic [31:0]          bridge_write_data;
  logic                 request_sync;
  logic                 host_sync;
  logic [1:0]           host_hold_q;
  logic                 link_reset;
  logic                 check_off;
  logic                 start;
  logic                 access_q;
  logic                 access_active;
  logic                 sequence_wait_q;
  logic                 partition_wait_q;
  logic                 partition_answer_q;
  logic                 acknowledge_q;
  logic                 access_clk;
  logic [12:2]          access_address_q;
  logic                 access_outside_q;
  logic                 access_write_q;
  logic [31:0]          access_data_q;
  logic                 page_low;
  logic                 page_sequence;
  logic                 page_store;
  logic                 page_partition;
  logic [5:0]           word;
  logic                 local_access;
  logic                 protected_write;
  logic                 write_error;
  logic                 write_enable;
  logic                 sequence_answer;
  logic                 partition_answer;
  logic                 response_load;
  logic                 response_clk;
  logic [31:0]          local_read_data;
  logic [31:0]          response_data;
  logic [31:0]          read_data_q;
  logic                 error_q;
  logic                 preg_req_q;
  logic                 clear_top_q;
  logic                 run_start_q;
  logic                 run_stop_q;
  logic                 store_write_req_q;
  logic                 mux_load;
  logic                 mux_clk;
  logic [15:0]          mux_pattern_q;
  logic [5:0]           write_latency_q;
  logic [2:0]           reorder_limit_q;
  logic [2:0]           reorder_limit_clamped;
  logic [3:0]           rank_load;
  logic [3:0]           rank_clk;
  logic [3:0][1:0][5:0] rank_latency_q;
  logic                 store_address_load;
  logic                 store_address_clk;
  logic                 store_low_load;
  logic                 store_low_clk;
  logic                 store_high_load;
  logic                 store_high_clk;
  logic [1:0]           store_pc_q;
  logic [2:0]           store_bank_q;
  logic [7:0]           store_index_q;
  logic [31:0]          store_low_q;
  logic [31:0]          store_high_q;

  // Core reset copy
  // The copy runs on clk_host and loads the core reset's next state, so it
  // equals the core reset in every clk_host cycle, as clk_seq registers expect.
  mte_copy_reg u_reset_copy (
    .clk   (clk_host),
    .next  (core_rst_n_next),
    .value (core_rst_n)
  );

  // AHB side
  mte_regs_ahb u_ahb (
    .hclk               (hclk),
    .hrst_n             (hrst_n),
    .hresetn            (hresetn),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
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
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_outside     (bridge_outside),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (acknowledge_q),
    .bridge_read_data   (read_data_q),
    .bridge_error       (error_q)
  );

  // Bridge synchronizers
  mte_sync u_request_sync (
    .clk      (clk_seq),
    .async_in (bridge_request),
    .sync_out (request_sync)
  );

  mte_sync u_host_sync (
    .clk      (clk_seq),
    .async_in (hrst_n),
    .sync_out (host_sync)
  );

  // Link reset
  // Hold the handshake clear for four clk_seq cycles after either reset, which covers three hclk
  // cycles, so that a request cut by a reset has left the synchronizer before the next is taken.
  always_ff @(posedge clk_seq) begin
    if (!host_sync || !core_rst_n) begin
      host_hold_q <= 2'd3;
    end else if (host_hold_q != 2'd0) begin
      host_hold_q <= host_hold_q - 2'd1;
    end
  end

  assign link_reset = ~core_rst_n | ~host_sync | (host_hold_q != 2'd0);

  // Request capture
  assign start = request_sync & ~acknowledge_q & ~access_q & ~sequence_wait_q
               & ~partition_wait_q & ~link_reset;

  mte_clock_gate u_access_gate (
    .clk         (clk_seq),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address_q <= bridge_address;
    access_outside_q <= bridge_outside;
    access_write_q   <= bridge_write;
    access_data_q    <= bridge_write_data;
  end

  // Address decode
  assign page_low       = ~access_outside_q & (access_address_q[12:8] == 5'b00000);
  assign page_sequence  = ~access_outside_q & (access_address_q[12:8] == 5'b00001);
  assign page_store     = ~access_outside_q & (access_address_q[12:8] == 5'b00010);
  assign page_partition = ~access_outside_q & access_address_q[12];
  assign word           = access_address_q[7:2];

  assign local_access = ~page_partition & ~(page_sequence & ~access_write_q);

  assign protected_write = access_write_q
                         & ((page_low & ((word == 6'd4) | (word == 6'd5) | (word == 6'd6)
                                         | (word[5:2] == 4'd2)))
                            | page_sequence
                            | (page_store & (word == 6'd2)));

  assign write_error   = protected_write & run_active;
  assign access_active = access_q & ~link_reset;
  assign write_enable  = access_active & access_write_q & ~write_error;

  // Access state
  always_ff @(posedge clk_seq) begin
    if (link_reset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= start;
    end
  end

  always_ff @(posedge clk_seq) begin
    if (link_reset) begin
      sequence_wait_q <= 1'b0;
    end else if (access_active && page_sequence && !access_write_q) begin
      sequence_wait_q <= 1'b1;
    end else if (sequence_grant) begin
      sequence_wait_q <= 1'b0;
    end
  end

  // Keep waiting for an outstanding partition answer through a fabric reset.
  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      partition_wait_q <= 1'b0;
    end else if (access_active && page_partition) begin
      partition_wait_q <= 1'b1;
    end else if (preg_ack) begin
      partition_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_seq) begin
    if (link_reset) begin
      partition_answer_q <= 1'b0;
    end else if (access_active && page_partition) begin
      partition_answer_q <= 1'b1;
    end else if (preg_ack) begin
      partition_answer_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      preg_req_q <= 1'b0;
    end else begin
      preg_req_q <= access_active & page_partition;
    end
  end

  // Response
  assign sequence_answer  = sequence_wait_q & sequence_grant & ~link_reset;
  assign partition_answer = partition_wait_q & partition_answer_q & preg_ack & ~link_reset;
  assign response_load    = (access_active & local_access) | sequence_answer | partition_answer;

  always_comb begin
    local_read_data = 32'd0;
    if (page_low) begin
      case (word)
        6'd0:    local_read_data = IDENTITY;
        6'd1:    local_read_data = {31'd0, run_active};
        6'd2:    local_read_data = {29'd0, phase_error, run_done, run_active};
        6'd4:    local_read_data = {16'd0, mux_pattern_q};
        6'd5:    local_read_data = {26'd0, write_latency_q};
        6'd6:    local_read_data = {29'd0, reorder_limit_q};
        6'd8:    local_read_data = {18'd0, rank_latency_q[0][1], 2'd0, rank_latency_q[0][0]};
        6'd9:    local_read_data = {18'd0, rank_latency_q[1][1], 2'd0, rank_latency_q[1][0]};
        6'd10:   local_read_data = {18'd0, rank_latency_q[2][1], 2'd0, rank_latency_q[2][0]};
        6'd11:   local_read_data = {18'd0, rank_latency_q[3][1], 2'd0, rank_latency_q[3][0]};
        6'd12:   local_read_data = predict_miss;
        6'd16:   local_read_data = lane_stalls[0];
        6'd17:   local_read_data = lane_stalls[1];
        6'd18:   local_read_data = lane_stalls[2];
        6'd19:   local_read_data = lane_stalls[3];
        6'd20:   local_read_data = reorder_balance;
        default: local_read_data = 32'd0;
      endcase
    end else if (page_store) begin
      case (word)
        6'd0:    local_read_data = {18'd0, store_pc_q, 1'b0, store_bank_q, store_index_q};
        6'd1:    local_read_data = store_low_q;
        6'd2:    local_read_data = store_high_q;
        default: local_read_data = 32'd0;
      endcase
    end
  end

  always_comb begin
    if (sequence_wait_q) begin
      response_data = sequence_read_data;
    end else if (partition_wait_q) begin
      response_data = preg_rdata;
    end else begin
      response_data = local_read_data;
    end
  end

  mte_clock_gate u_response_gate (
    .clk         (clk_seq),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data_q <= response_data;
    error_q     <= access_active & write_error;
  end

  always_ff @(posedge clk_seq) begin
    if (link_reset) begin
      acknowledge_q <= 1'b0;
    end else if (response_load) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Control pulses
  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      run_start_q       <= 1'b0;
      run_stop_q        <= 1'b0;
      clear_top_q       <= 1'b0;
      store_write_req_q <= 1'b0;
    end else begin
      run_start_q       <= write_enable & page_low & (word == 6'd1) & access_data_q[0] & ~access_data_q[1];
      run_stop_q        <= write_enable & page_low & (word == 6'd1) & access_data_q[1];
      clear_top_q       <= write_enable & page_low & (word == 6'd3) & access_data_q[0];
      store_write_req_q <= write_enable & page_store & (word == 6'd2);
    end
  end

  // Mux pattern
  assign mux_load = ~core_rst_n | (write_enable & page_low & (word == 6'd4));

  mte_clock_gate u_mux_gate (
    .clk         (clk_seq),
    .enable      (mux_load),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    if (!core_rst_n) begin
      mux_pattern_q <= 16'haaaa;
    end else begin
      mux_pattern_q <= access_data_q[15:0];
    end
  end

  // Write latency and reorder limit
  assign reorder_limit_clamped = (access_data_q[2:0] > 3'(REORDER_DEPTH)) ? 3'(REORDER_DEPTH)
                                                                          : access_data_q[2:0];

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      write_latency_q <= 6'd24;
    end else if (write_enable && page_low && (word == 6'd5)) begin
      write_latency_q <= access_data_q[5:0];
    end
  end

  always_ff @(posedge clk_seq) begin
    if (!core_rst_n) begin
      reorder_limit_q <= 3'(REORDER_DEPTH);
    end else if (write_enable && page_low && (word == 6'd6)) begin
      reorder_limit_q <= reorder_limit_clamped;
    end
  end

  // Rank latencies
  for (genvar n = 0; n < 4; n++) begin : g_rank
    assign rank_load[n] = ~core_rst_n | (write_enable & page_low & (word == 6'(8 + n)));

    mte_clock_gate u_rank_gate (
      .clk         (clk_seq),
      .enable      (rank_load[n]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[n])
    );

    logic [1:0][5:0] latency_q;

    always_ff @(posedge rank_clk[n]) begin
      if (!core_rst_n) begin
        latency_q[0] <= 6'd24;
        latency_q[1] <= 6'd24;
      end else begin
        latency_q[0] <= access_data_q[5:0];
        latency_q[1] <= access_data_q[13:8];
      end
    end

    assign rank_latency_q[n] = latency_q;
  end

  // Store address
  assign store_address_load = ~core_rst_n | (write_enable & page_store & (word == 6'd0));

  mte_clock_gate u_store_address_gate (
    .clk         (clk_seq),
    .enable      (store_address_load),
    .test_enable (scan_en),
    .gated_clk   (store_address_clk)
  );

  always_ff @(posedge store_address_clk) begin
    if (!core_rst_n) begin
      store_index_q <= 8'd0;
      store_bank_q  <= 3'd0;
      store_pc_q    <= 2'd0;
    end else begin
      store_index_q <= access_data_q[7:0];
      store_bank_q  <= access_data_q[10:8];
      store_pc_q    <= access_data_q[13:12];
    end
  end

  // Store holding register
  assign store_low_load  = ~core_rst_n | (write_enable & page_store & (word == 6'd1));
  assign store_high_load = ~core_rst_n | (write_enable & page_store & (word == 6'd2));

  mte_clock_gate u_store_low_gate (
    .clk         (clk_seq),
    .enable      (store_low_load),
    .test_enable (scan_en),
    .gated_clk   (store_low_clk)
  );

  mte_clock_gate u_store_high_gate (
    .clk         (clk_seq),
    .enable      (store_high_load),
    .test_enable (scan_en),
    .gated_clk   (store_high_clk)
  );

  always_ff @(posedge store_low_clk) begin
    store_low_q <= core_rst_n ? access_data_q : 32'd0;
  end

  always_ff @(posedge store_high_clk) begin
    store_high_q <= core_rst_n ? access_data_q : 32'd0;
  end

  // Outputs
  assign mux_pattern     = mux_pattern_q;
  assign write_latency   = write_latency_q;
  assign reorder_limit   = reorder_limit_q;
  assign rank_latency    = rank_latency_q;
  assign clear_top       = clear_top_q;
  assign run_start       = run_start_q;
  assign run_stop        = run_stop_q;
  assign sequence_write  = write_enable & page_sequence;
  assign sequence_read   = sequence_wait_q;
  assign sequence_word   = word;
  assign sequence_data   = access_data_q;
  assign preg_req        = preg_req_q;
  assign preg_pc         = access_address_q[11:10];
  assign preg_write      = access_write_q;
  assign preg_addr       = access_address_q[9:2];
  assign preg_wdata      = access_data_q;
  assign store_write_req = store_write_req_q;
  assign store_pc        = store_pc_q;
  assign store_bank      = store_bank_q;
  assign store_index     = store_index_q;
  assign store_data      = {store_high_q, store_low_q};

  // The raw resets disable the checks too, because the synchronized resets are
  // registers that hold any value at power-up until a low reset has flushed them.
  assign check_off = link_reset | ~hresetn | ~rst_n;

  // Handshake order
  acknowledge_rise : assert property (@(posedge clk_seq) disable iff (check_off)
    !$rose(acknowledge_q) || $past(request_sync));

  acknowledge_fall : assert property (@(posedge clk_seq) disable iff (check_off)
    !$fell(acknowledge_q) || $past(!request_sync));

  // Response stability
  response_stable : assert property (@(posedge clk_seq) disable iff (check_off || !core_rst_n)
    !(acknowledge_q && $past(acknowledge_q)) || ($stable(read_data_q) && $stable(error_q)));

  partition_stable : assert property (@(posedge clk_seq) disable iff (check_off || !core_rst_n)
    !(partition_wait_q && $past(partition_wait_q))
    || ($stable(access_address_q) && $stable(access_write_q) && $stable(access_data_q)));

endmodule
