// Engine testbench

`timescale 1ns/1ps

module mte_tb;
  import mte_ref_pkg::*;

  // Clocks and resets
  real host_period;
  real host_high;
  real host_low;
  logic clk_host;
  logic hclk;
  logic scan_clk;
  logic rst_n;
  logic hresetn;
  longint cycle;

  // PHY port
  logic [223:0] dfi_address;
  logic [63:0] dfi_cs_n;
  logic [639:0] dfi_wrdata;
  logic [15:0] dfi_wrdata_en;
  logic [15:0] dfi_rddata_en;
  logic [1:0] dfi_rd_fail;
  logic [639:0] dfi_rddata;
  logic [15:0] dfi_rddata_valid;

  // AHB-Lite port
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Fail record port and test
  logic fail_valid;
  logic [63:0] fail_data;
  logic fail_ready;
  logic seq_phase;
  logic scan_mode;
  logic scan_en;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  mte dut (
    .clk_host         (clk_host),
    .rst_n            (rst_n),
    .dfi_address      (dfi_address),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rd_fail      (dfi_rd_fail),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .fail_valid       (fail_valid),
    .fail_data        (fail_data),
    .fail_ready       (fail_ready),
    .seq_phase        (seq_phase),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  mte_tb_phy phy (
    .clk_host         (clk_host),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .dfi_address      (dfi_address),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid)
  );

  mte_tb_ahb ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  mte_tb_fail sink (
    .clk_host   (clk_host),
    .rst_n      (rst_n),
    .seq_phase  (seq_phase),
    .fail_valid (fail_valid),
    .fail_data  (fail_data),
    .fail_ready (fail_ready)
  );

  mte_ref model (
    .clk_host         (clk_host),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .seq_phase        (seq_phase),
    .dfi_address      (dfi_address),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rd_fail      (dfi_rd_fail),
    .fail_valid       (fail_valid),
    .fail_data        (fail_data),
    .fail_ready       (fail_ready)
  );

  // Clock generation
  initial begin
    clk_host = 0;
    hclk = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", host_period)) begin
      host_period = 0.909;
    end
    host_high = real'($rtoi(host_period * 500.0 + 0.5)) / 1000.0;
    host_low = host_period - host_high;
  end

  initial begin
    #5.0;
    forever begin
      clk_host = 1;
      #(host_high);
      clk_host = 0;
      #(host_low);
    end
  end

  initial begin
    #3.3;
    forever begin
      hclk = 1;
      #2.0;
      hclk = 0;
      #2.0;
    end
  end

  always @(posedge clk_host) begin
    cycle <= cycle + 1;
  end

  // Both resets are low when the clocks start
  initial begin
    rst_n = 0;
    hresetn = 0;
  end

  // Test state
  string test_name;
  bit measure_next_run;
  realtime test_start;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;

  // Progress
  function automatic void progress(string text);
    $display("[%9.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_test();
    $display("[%9.1f ns] %s: %0d AHB transfers, %0d reads and %0d writes at the DIMM, %0d errors", $realtime, test_name,
             ahb.transfers, phy.reads_seen, phy.writes_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 400000.0;
    while ($realtime < limit) begin
      #1000.0;
      if (error_count > 200) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    end
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_test();
  end

  // Test steps and runs
  class scenario;

    // Every AHB access goes through here, so the master's code is expanded once
    task access(input logic [15:0] address, input bit write, input logic [31:0] data, input logic [2:0] size,
                input bit at_once, output logic [31:0] read_data, output int response);
      ahb.transfer(address, write, data, size, at_once, read_data, response);
    endtask

    task wait_host(int count);
      repeat (count) @(posedge clk_host);
    endtask

    task wait_hclk(int count);
      repeat (count) @(posedge hclk);
    endtask

    // Reset entry: count the clock edges after a reset falls until a port
    // group is idle and stays idle, sampling 0.1 ns after each edge. Fails
    // when the group is not idle by its bound, within a window that ends
    // before the reset rises. After rst_n, fail_valid (a clk_seq port) has its
    // own bound: the first clk_seq edge after the third clk_host edge.
    function bit host_outputs_idle();
      return (&dfi_cs_n) && dfi_address == '0 && dfi_wrdata == '0 && dfi_wrdata_en == '0 && dfi_rddata_en == '0
             && dfi_rd_fail == '0 && !seq_phase;
    endfunction

    function bit ahb_outputs_idle();
      return ahb_hreadyout && !ahb_hresp && ahb_hrdata == '0;
    endfunction

    task check_reset_entry(bit host, int bound, int window);
      int edges;
      int fail_edges;
      int fail_bound;
      int phase;
      bit valid_at_fall;
      edges = -1;
      fail_edges = -1;
      // Edge k after the fall starts phase (phase + k) mod 4; phase 0 is a clk_seq edge
      phase = model.phase_of(cycle);
      fail_bound = 4 + (4 - phase) % 4;
      valid_at_fall = fail_valid;
      for (int count = 1; count <= window; count++) begin
        if (host) @(posedge clk_host);
        else @(posedge hclk);
        #0.1;
        if (host ? host_outputs_idle() : ahb_outputs_idle()) begin
          if (edges < 0) edges = count;
        end else begin
          edges = -1;
        end
        if (!fail_valid) begin
          if (fail_edges < 0) fail_edges = count;
        end else begin
          fail_edges = -1;
        end
      end
      if (edges < 0 || edges > bound) begin
        report_error($sformatf("%s outputs not idle within %0d %s edges of the reset's fall (idle from edge %0d)",
                               host ? "PHY" : "AHB", bound, host ? "clk_host" : "hclk", edges));
      end else begin
        progress($sformatf("%s outputs idle from %s edge %0d after the reset fell", host ? "PHY" : "AHB",
                           host ? "clk_host" : "hclk", edges));
      end
      if (host) begin
        if (fail_edges < 0 || fail_edges > fail_bound) begin
          report_error($sformatf("fail_valid not low within %0d clk_host edges of the reset's fall in phase %0d (low from edge %0d)",
                                 fail_bound, phase, fail_edges));
        end else begin
          progress($sformatf("fail_valid %0d when rst_n fell in phase %0d, low from clk_host edge %0d, bound %0d",
                             valid_at_fall, phase, fail_edges, fail_bound));
        end
      end
    endtask

    // Register access
    function string response_name(int response);
      return (response == OKAY) ? "OKAY" : (response == ERROR) ? "ERROR" : "cut by reset";
    endfunction

    task check_response(logic [15:0] address, bit write, int response, bit expect_error);
      if (response == CUT || (response == ERROR) != expect_error) begin
        report_error($sformatf("AHB %s of %h got %s, expected %s", write ? "write" : "read", address, response_name(response),
                               expect_error ? "ERROR" : "OKAY"));
      end
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] ignored;
      int response;
      bit expect_error;
      expect_error = model.write_error(address, 3'b010);
      if (address == ADDR_RUN_CONTROL && data[0] && !data[1] && !expect_error && !model.running) begin
        model.prepare_run(measure_next_run);
      end
      access(address, 1, data, 3'b010, 0, ignored, response);
      check_response(address, 1, response, expect_error);
      if (response == OKAY) begin
        model.note_write(address, data);
      end
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] value);
      int response;
      logic [31:0] expected;
      bit exact;
      access(address, 0, 32'h0, 3'b010, 0, value, response);
      check_response(address, 0, response, model.read_error(address, 3'b010));
      if (response == OKAY) begin
        model.predict_read(address, expected, exact);
        if (exact && value !== expected) begin
          report_error($sformatf("register %h reads %h, model expects %h", address, value, expected));
        end
      end
    endtask

    task reg_check(logic [15:0] address);
      logic [31:0] value;
      reg_read(address, value);
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
      end
    endtask

    task part_write(int pc, int word, logic [31:0] data);
      reg_write(partition_address(pc, word), data);
    endtask

    task part_read(int pc, int word, output logic [31:0] value);
      reg_read(partition_address(pc, word), value);
    endtask

    // Read a partition register that the model cannot predict, for the test to check
    task part_read_unchecked(int pc, int word, output logic [31:0] value);
      int response;
      access(partition_address(pc, word), 0, 32'h0, 3'b010, 0, value, response);
      check_response(partition_address(pc, word), 0, response, 0);
    endtask

    // Settings, written to the engine and to the DIMM model
    task set_mux(logic [15:0] pattern);
      reg_write(ADDR_MUX_PATTERN, {16'h0, pattern});
      phy.mux_pattern = pattern;
    endtask

    task set_write_latency(int latency);
      reg_write(ADDR_WRITE_LATENCY, 32'(latency));
      phy.write_latency = latency;
    endtask

    task set_rank_latency(int pc, int rank0, int rank1);
      reg_write(ADDR_RANK_LATENCY + 16'(4 * pc), {18'h0, 6'(rank1), 2'b00, 6'(rank0)});
      phy.rank_latency[pc][0] = rank0;
      phy.rank_latency[pc][1] = rank1;
    endtask

    task setup_partition(int pc, logic [39:0] mask, logic [30:0] seed);
      part_write(pc, WORD_DQ_MASK_LOW, mask[31:0]);
      part_write(pc, WORD_DQ_MASK_HIGH, {24'h0, mask[39:32]});
      part_write(pc, WORD_PRBS_SEED, {1'b0, seed});
      part_write(pc, WORD_CLEAR, 32'h1);
    endtask

    task load_sequence(logic [63:0] entries[$]);
      if (entries.size() > 32) begin
        report_error("bench sequence has more than 32 entries");
      end
      for (int e = 0; e < entries.size(); e++) begin
        reg_write(ADDR_SEQUENCE + 16'(8 * e), entries[e][31:0]);
        reg_write(ADDR_SEQUENCE + 16'(8 * e + 4), entries[e][63:32]);
      end
      if (entries.size() < 32) begin
        reg_write(ADDR_SEQUENCE + 16'(8 * entries.size()), 32'h0);
        reg_write(ADDR_SEQUENCE + 16'(8 * entries.size() + 4), 32'h0);
      end
    endtask

    // Start a run and wait for its done bit
    task start_run(bit measure);
      measure_next_run = measure;
      reg_write(ADDR_RUN_CONTROL, 32'h1);
      measure_next_run = 0;
    endtask

    task wait_done(real timeout_ns);
      logic [31:0] status;
      realtime limit;
      limit = $realtime + timeout_ns;
      forever begin
        reg_read(ADDR_STATUS, status);
        if (status[1]) begin
          break;
        end
        if ($realtime > limit) begin
          report_error($sformatf("run not done after %0.0f ns", timeout_ns));
          break;
        end
      end
      if (status[0]) begin
        report_error($sformatf("STATUS %h has running and done both set", status));
      end
      model.run_finished();
      reg_expect(ADDR_RUN_CONTROL, 32'h1, 32'h0, "run bit after done");
    endtask

    task run_sequence(bit measure, real timeout_ns);
      start_run(measure);
      wait_done(timeout_ns);
    endtask

    // Wait until the fail port has been quiet for a while
    task wait_records_drained();
      realtime limit;
      limit = $realtime + 20000.0;
      forever begin
        wait_host(64);
        if (!fail_valid && cycle - model.last_record_cycle > 200) begin
          break;
        end
        if ($realtime > limit) begin
          report_error("fail port still busy after 20 us");
          break;
        end
      end
    endtask

    // Wait until every issued read has been seen at the port
    task wait_traffic_over(real timeout_ns);
      realtime limit;
      limit = $realtime + timeout_ns;
      forever begin
        wait_host(16);
        if (model.half_bursts_open() == 0 && model.bursts_left(0) + model.bursts_left(1) + model.bursts_left(2)
            + model.bursts_left(3) == 0) begin
          break;
        end
        if ($realtime > limit) begin
          report_error("traffic not over in time");
          break;
        end
      end
      wait_host(64);
    endtask

    // Counter checks
    task check_partition(int pc, bit full);
      logic [31:0] value;
      part_read(pc, WORD_CHECKED, value);
      part_read(pc, WORD_FAILED, value);
      part_read(pc, WORD_MISSING, value);
      part_read(pc, WORD_DROPS, value);
      part_read(pc, WORD_WINDOW_PEAK, value);
      part_read(pc, WORD_FIRST_FAIL, value);
      part_read(pc, WORD_FIRST_FAIL_MAP_LOW, value);
      part_read(pc, WORD_FIRST_FAIL_MAP_HIGH, value);
      if (full || model.first_valid[pc]) begin
        for (int w = 0; w < 10; w++) begin
          part_read(pc, WORD_FIRST_FAIL_DATA + w, value);
        end
      end
      for (int q = 0; q < 40; q++) begin
        if (full || model.error_counts[pc][q] != 0 || q == 0 || q == 39) begin
          part_read(pc, WORD_ERROR_COUNT + q, value);
        end
      end
    endtask

    task check_stalls(int lane);
      logic [31:0] value;
      int rule3;
      int other;
      reg_read(ADDR_LANE_STALLS + 16'(4 * lane), value);
      rule3 = int'(value[15:0]);
      other = int'(value[31:16]);
      if (rule3 < model.stalls_rule3[lane] || rule3 > model.stalls_rule3[lane] + model.ambiguous_rule3[lane]) begin
        report_error($sformatf("LANE_STALLS%0d rule 3 count %0d, model expects %0d to %0d", lane, rule3,
                               model.stalls_rule3[lane], model.stalls_rule3[lane] + model.ambiguous_rule3[lane]));
      end
      if (other < model.stalls_other[lane] || other > model.stalls_other[lane] + model.ambiguous_other[lane]) begin
        report_error($sformatf("LANE_STALLS%0d rules 1, 2 and 4 count %0d, model expects %0d to %0d", lane, other,
                               model.stalls_other[lane], model.stalls_other[lane] + model.ambiguous_other[lane]));
      end
    endtask

    task check_top();
      reg_check(ADDR_PREDICT_MISS);
      reg_check(ADDR_REORDER_BALANCE);
      for (int lane = 0; lane < 4; lane++) begin
        check_stalls(lane);
      end
      reg_expect(ADDR_STATUS, 32'h4, 32'h0, "phase error");
    endtask

    task check_all(bit full);
      progress("read back counters, first fails and stalls");
      for (int pc = 0; pc < 4; pc++) begin
        check_partition(pc, full);
      end
      check_top();
    endtask

    // Compare the failures the model saw with those the test injected
    task expect_fails(int pc0, int pc1, int pc2, int pc3);
      int expected [4];
      expected = '{pc0, pc1, pc2, pc3};
      for (int pc = 0; pc < 4; pc++) begin
        if (model.fails_seen[pc] != expected[pc]) begin
          report_error($sformatf("bench: pseudo-channel %0d had %0d failing half-bursts, the test injected %0d", pc,
                                 model.fails_seen[pc], expected[pc]));
        end
        model.fails_seen[pc] = 0;
      end
    endtask

    function logic [319:0] dq_bit(int beat, int dq);
      logic [319:0] mask;
      mask = '0;
      mask[beat * 40 + dq] = 1'b1;
      return mask;
    endfunction

    function logic [319:0] every_dq(int beat);
      logic [319:0] mask;
      mask = '0;
      mask[beat * 40 +: 40] = '1;
      return mask;
    endfunction

    // Power-up with both resets low as the clocks start
    task power_up();
      logic [31:0] value;
      int response;
      int tries;
      progress("power-up with rst_n and hresetn low before the clocks start");
      wait_hclk(6);
      #0.5;
      hresetn = 1;
      wait_host(20);
      #0.1;
      rst_n = 1;
      tries = 0;
      forever begin
        access(ADDR_ID, 0, 32'h0, 3'b010, 0, value, response);
        tries++;
        if (response == OKAY) begin
          break;
        end
        if (tries > 40) begin
          report_error("ID never answered OKAY after reset");
          break;
        end
      end
      if (value !== ID_VALUE) begin
        report_error($sformatf("ID read got OKAY with %h after %0d wait states", value, ahb.last_wait));
      end
      progress($sformatf("core answers after %0d accesses", tries));
      reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after reset");
    endtask

    // Test runs
    task test_workload();
      logic [63:0] entries [$];
      logic [319:0] column_flip;
      real rate;
      int slowest;
      progress("configure full-rate traffic on four pseudo-channels");
      set_mux(16'h3ca5);
      set_write_latency(26);
      set_rank_latency(0, 24, 24);
      set_rank_latency(1, 31, 31);
      set_rank_latency(2, 40, 40);
      set_rank_latency(3, 17, 17);
      setup_partition(0, 40'h0, 31'h1234567);
      setup_partition(1, 40'h0, 31'h7654321);
      setup_partition(2, 40'h20, 31'h0abcdef);
      setup_partition(3, 40'h20_0000_0000, 31'h2468ace);

      // Write loops to both ranks, then alternating read loops
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 1, 0, 64, 0));
      end
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 1, 0, 3, 2, 0, 64, 128));
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int rank = 0; rank < 2; rank++) begin
          for (int pc = 0; pc < 4; pc++) begin
            entries.push_back(loop_entry(OP_READ, pc, rank, 0, rank ? 3 : 1, rank ? 2 : 1, 0, 64, 128 * rank));
          end
        end
      end
      load_sequence(entries);

      // Inject mismatches, two of them on masked DQs
      phy.restart_faults();
      phy.flip_bits(0, 5, 0, dq_bit(2, 3));
      phy.flip_bits(0, 40, 1, dq_bit(7, 35) | dq_bit(0, 12));
      phy.flip_bits(0, 90, 0, {8'hff, 176'h0});
      phy.flip_bits(1, 12, 1, dq_bit(0, 0));
      phy.flip_bits(1, 60, 0, dq_bit(5, 39));
      column_flip = '0;
      for (int beat = 0; beat < 8; beat++) begin
        column_flip |= dq_bit(beat, 20);
      end
      phy.flip_bits(1, 100, 1, column_flip);
      phy.flip_bits(2, 8, 0, dq_bit(1, 5));
      phy.flip_bits(2, 30, 0, dq_bit(1, 6));
      phy.flip_bits(2, 70, 1, dq_bit(3, 31) | dq_bit(6, 32));
      phy.flip_bits(3, 20, 0, dq_bit(0, 37));
      phy.flip_bits(3, 50, 1, dq_bit(2, 36));
      phy.flip_bits(3, 110, 0, dq_bit(3, 1) | dq_bit(6, 38));
      phy.flip_bits(0, 200, 1, dq_bit(0, 39));
      phy.flip_bits(1, 170, 0, dq_bit(3, 25));
      phy.flip_bits(2, 240, 0, dq_bit(7, 0));
      phy.flip_bits(3, 230, 1, dq_bit(5, 33));
      sink.ready_percent = 70;
      reg_write(ADDR_CLEAR, 32'h1);

      progress("run 512 write and 1024 read bursts");
      run_sequence(1, 20000.0);
      wait_records_drained();
      expect_fails(4, 4, 3, 3);
      check_all(1);

      // Figures
      rate = model.check_rate(slowest);
      for (int pc = 0; pc < 4; pc++) begin
        if (model.checked[pc] != model.rate_count[pc]) begin
          report_error($sformatf("bench: pseudo-channel %0d checked %0d half-bursts, %0d at the port", pc, model.checked[pc],
                                 model.rate_count[pc]));
        end
      end
      progress($sformatf("slowest partition %0d checked %0d half-bursts in %0d clk_rank cycles", slowest,
                         model.rate_count[slowest], (model.rate_last[slowest] - model.rate_first[slowest] + 1) / 2));
      if (model.latency_samples == 0) begin
        report_error("no isolated failing half-burst was measured for the fail latency");
      end
      $display("FIGURE check_rate_pct %0.1f", $floor(rate * 10.0) / 10.0);
      $display("FIGURE fail_latency_cycles %0d", model.latency_worst);
      if (model.latency_worst != CHECK_LATENCY) begin
        report_error($sformatf("fail latency %0d cycles, the specification states %0d", model.latency_worst, CHECK_LATENCY));
      end
    endtask

    task test_resets();
      logic [63:0] entries [$];
      logic [31:0] value;
      logic [31:0] write_response_value;
      int response;
      int write_response;
      realtime rise_time;
      realtime access_start;
      string answers;
      bit seen_okay;

      progress("configure and fill the store of every pseudo-channel");
      set_mux(16'h6699);
      set_write_latency(20);
      set_rank_latency(0, 26, 26);
      set_rank_latency(1, 35, 35);
      set_rank_latency(2, 44, 44);
      set_rank_latency(3, 16, 16);
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h1111 * (pc + 3)));
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 0, 0, 128, 0));
      end
      load_sequence(entries);
      run_sequence(0, 10000.0);
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 256, 0));
      end
      load_sequence(entries);

      // hresetn alone in traffic and in a read
      progress("hresetn alone during full-rate reads and a register read");
      start_run(0);
      #150.0;
      fork
        begin
          access(ADDR_RANK_LATENCY + 16'h4, 0, 32'h0, 3'b010, 0, value, response);
        end
        begin
          wait_hclk(3);
          #0.5;
          hresetn = 0;
          fork
            check_reset_entry(0, 3, 5);
          join_none
        end
      join
      if (response != CUT) begin
        report_error($sformatf("read cut by hresetn ended with %s", response_name(response)));
      end
      wait_hclk(6);
      #0.5;
      hresetn = 1;
      access(ADDR_WRITE_LATENCY, 0, 32'h0, 3'b010, 1, value, response);
      if (response != OKAY || value !== 32'd20) begin
        report_error($sformatf("first read after hresetn got %s with %h, expected OKAY with 00000014", response_name(response),
                               value));
      end
      reg_expect(ADDR_RANK_LATENCY + 16'h4, 32'hffffffff, 32'h2323, "read after hresetn");

      // hresetn alone in a write
      progress("hresetn alone during a register write");
      fork
        begin
          access(ADDR_STORE_ADDRESS, 1, 32'h0123, 3'b010, 0, value, response);
        end
        begin
          wait_hclk(3);
          #0.5;
          hresetn = 0;
        end
      join
      wait_hclk(5);
      #0.5;
      hresetn = 1;
      access(ADDR_STORE_ADDRESS, 1, 32'h1042, 3'b010, 1, value, response);
      if (response != OKAY) begin
        report_error($sformatf("first write after hresetn got %s", response_name(response)));
      end else begin
        model.note_write(ADDR_STORE_ADDRESS, 32'h1042);
      end
      reg_check(ADDR_STORE_ADDRESS);

      // A write cut by hresetn is taken whole or not at all
      progress("register writes cut by hresetn 1 to 4 hclk cycles after they start");
      answers = "";
      for (int offset = 1; offset <= 4; offset++) begin
        logic [31:0] previous;
        logic [31:0] cut_data;
        bit exact;
        reg_write(ADDR_STORE_DATA_LOW, 32'h5eed0000 + 32'(offset));
        model.predict_read(ADDR_STORE_DATA_LOW, previous, exact);
        cut_data = 32'hc0de0000 + 32'(offset);
        fork
          begin
            access(ADDR_STORE_DATA_LOW, 1, cut_data, 3'b010, 0, value, response);
          end
          begin
            wait_hclk(offset);
            #0.5;
            hresetn = 0;
          end
        join
        wait_hclk(5);
        #0.5;
        hresetn = 1;
        access(ADDR_STORE_DATA_LOW, 0, 32'h0, 3'b010, 1, value, response);
        if (response != OKAY) begin
          report_error($sformatf("first read after hresetn got %s", response_name(response)));
        end else if (value === cut_data) begin
          model.note_write(ADDR_STORE_DATA_LOW, cut_data);
          answers = {answers, "W"};
        end else if (value === previous) begin
          answers = {answers, "-"};
        end else begin
          report_error($sformatf("write of %h cut by hresetn left STORE_DATA_LOW at %h, expected it or %h", cut_data, value,
                                 previous));
        end
      end
      progress($sformatf("cut writes taken (W) or not (-) by start offset 1 to 4: %s", answers));
      wait_done(5000.0);
      check_all(0);
      expect_fails(0, 0, 0, 0);

      // rst_n alone in traffic and in a read, after errors on every DQ
      progress("rst_n alone during full-rate reads that failed on every DQ, with fail_ready low, and a partition register read");
      phy.restart_faults();
      for (int pc = 0; pc < 4; pc++) begin
        phy.flip_bits(pc, 2, pc % 2, every_dq(pc + 1));
        phy.flip_bits(pc, 5, 1, dq_bit(3, 39));
      end
      sink.ready_percent = 0;
      start_run(0);
      #200.0;
      for (int pc = 0; pc < 4; pc++) begin
        if (model.error_counts[pc][39] != 2) begin
          report_error($sformatf("bench: pseudo-channel %0d saw %0d errors on DQ 39 before rst_n, the test injected 2", pc,
                                 model.error_counts[pc][39]));
        end
      end
      expect_fails(2, 2, 2, 2);
      fork
        begin
          access(partition_address(2, WORD_CHECKED), 0, 32'h0, 3'b010, 0, value, response);
        end
        begin
          wait_hclk(3);
          #0.37;
          if (!fail_valid) begin
            report_error("bench: no fail record was waiting when rst_n fell");
          end
          rst_n = 0;
          fork
            check_reset_entry(1, 4, 16);
          join_none
        end
      join
      sink.ready_percent = 100;
      if (response != ERROR) begin
        report_error($sformatf("read cut by rst_n ended with %s, expected ERROR", response_name(response)));
      end
      wait_host(20);
      access(ADDR_ID, 0, 32'h0, 3'b010, 0, value, response);
      if (response != ERROR) begin
        report_error($sformatf("read during rst_n got %s, expected ERROR", response_name(response)));
      end
      wait_host(80);
      #0.1;
      rst_n = 1;
      rise_time = $realtime;

      // Access from the first cycle after rst_n rises
      progress("back-to-back write and read from the first cycle after rst_n rises");
      seen_okay = 0;
      for (int tries = 0; tries < 40; tries++) begin
        access_start = $realtime;
        access(ADDR_WRITE_LATENCY, 1, 32'd30, 3'b010, 0, write_response_value, write_response);
        if (write_response == OKAY) begin
          model.note_write(ADDR_WRITE_LATENCY, 32'd30);
        end
        access(ADDR_WRITE_LATENCY, 0, 32'h0, 3'b010, 0, value, response);
        if (seen_okay && (write_response != OKAY || response != OKAY)) begin
          report_error("an access got ERROR after an earlier one got OKAY following rst_n");
        end
        if (write_response == OKAY && response == OKAY && value !== 32'd30) begin
          report_error($sformatf("write after reset taken with OKAY, read gives %0d", value));
        end
        if (write_response != OKAY && response == OKAY && value !== 32'd24) begin
          report_error($sformatf("write after reset got ERROR, yet WRITE_LATENCY reads %0d", value));
        end
        if (write_response != OKAY && access_start - rise_time > 24 * host_period + 6 * 4.0) begin
          report_error($sformatf("access started %0.1f ns after rst_n rose still gets ERROR", access_start - rise_time));
        end
        if (write_response == OKAY && response == OKAY) begin
          if (seen_okay) begin
            break;
          end
          seen_okay = 1;
          progress($sformatf("first OKAY pair started %0.1f ns after rst_n rose", access_start - rise_time));
        end
      end
      if (!seen_okay) begin
        report_error("no access got OKAY after rst_n");
      end

      // Reset values
      reg_check(ADDR_MUX_PATTERN);
      reg_check(ADDR_REORDER_LIMIT);
      for (int pc = 0; pc < 4; pc++) begin
        reg_check(ADDR_RANK_LATENCY + 16'(4 * pc));
        reg_check(partition_address(pc, WORD_CHECKED));
        reg_check(partition_address(pc, WORD_PRBS_SEED));
      end

      // Read every counter and the capture, which rst_n alone must have cleared
      progress("counters, first fails and error counts after rst_n");
      for (int pc = 0; pc < 4; pc++) begin
        check_partition(pc, 1);
      end
      reg_expect(ADDR_RUN_CONTROL, 32'h1, 32'h0, "run bit after rst_n");
      reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after rst_n");

      // Sweep a single access across the end of the core reset
      progress("start an access 4 to 16 hclk cycles after a short rst_n");
      answers = "";
      for (int offset = 4; offset <= 16; offset++) begin
        @(posedge clk_host);
        #0.1;
        rst_n = 0;
        wait_host(10);
        #0.1;
        rst_n = 1;
        rise_time = $realtime;
        wait_hclk(offset);
        #0.5;
        access_start = $realtime;
        access(ADDR_WRITE_LATENCY, 1, 32'(offset + 20), 3'b010, 1, write_response_value, write_response);
        if (write_response == OKAY) begin
          model.note_write(ADDR_WRITE_LATENCY, 32'(offset + 20));
        end
        access(ADDR_WRITE_LATENCY, 0, 32'h0, 3'b010, 0, value, response);
        if (response == OKAY && value !== ((write_response == OKAY) ? 32'(offset + 20) : 32'd24)) begin
          report_error($sformatf("write %0.1f ns after rst_n rose got %s, then WRITE_LATENCY reads %0d", access_start - rise_time,
                                 response_name(write_response), value));
        end
        if (write_response != OKAY && access_start - rise_time > 24 * host_period + 5 * 4.0) begin
          report_error($sformatf("write started %0.1f ns after rst_n rose got ERROR", access_start - rise_time));
        end
        if (write_response == CUT || response == CUT) begin
          report_error("access after rst_n cut by reset");
        end
        answers = {answers, (write_response == OKAY) ? "O" : "E"};
      end
      progress($sformatf("answers by start cycle from 4 to 16: %s", answers));
      for (int tries = 0; tries < 20; tries++) begin
        access(ADDR_ID, 0, 32'h0, 3'b010, 0, value, response);
        if (response == OKAY) begin
          break;
        end
      end

      // Short rst_n in a write must not repeat it
      progress("short rst_n during a register write");
      fork
        begin
          access(ADDR_MUX_PATTERN, 1, 32'h5a5a, 3'b010, 0, value, response);
        end
        begin
          wait_hclk(3);
          #0.37;
          rst_n = 0;
          wait_host(10);
          #0.1;
          rst_n = 1;
        end
      join
      if (response != ERROR) begin
        report_error($sformatf("write cut by rst_n ended with %s, expected ERROR", response_name(response)));
      end
      wait_host(40);
      for (int tries = 0; tries < 20; tries++) begin
        access(ADDR_ID, 0, 32'h0, 3'b010, 0, value, response);
        if (response == OKAY) begin
          break;
        end
      end
      reg_check(ADDR_MUX_PATTERN);

      // rst_n alone in write traffic
      progress("rst_n alone during full-rate writes");
      set_mux(16'h6699);
      set_write_latency(20);
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 2, 1024, 64, 100));
      end
      load_sequence(entries);
      start_run(0);
      #120.0;
      @(posedge clk_host);
      #0.1;
      for (int pc = 0; pc < 4; pc++) begin
        if (model.bursts_left(pc) == 0 || model.bursts_left(pc) == 64) begin
          report_error($sformatf("bench: rst_n did not land in the writes of pseudo-channel %0d", pc));
        end
      end
      progress($sformatf("rst_n falls after %0d of 256 write bursts", 256 - model.bursts_left(0) - model.bursts_left(1)
                         - model.bursts_left(2) - model.bursts_left(3)));
      rst_n = 0;
      fork
        check_reset_entry(1, 4, 16);
      join_none
      wait_host(20);
      #0.1;
      rst_n = 1;
      wait_host(40);
      for (int tries = 0; tries < 20; tries++) begin
        access(ADDR_ID, 0, 32'h0, 3'b010, 0, value, response);
        if (response == OKAY) begin
          break;
        end
      end
      reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after rst_n in writes");

      // Traffic after the resets
      progress("short traffic after the resets");
      set_mux(16'h6699);
      set_write_latency(20);
      set_rank_latency(0, 26, 26);
      set_rank_latency(1, 35, 35);
      set_rank_latency(2, 44, 44);
      set_rank_latency(3, 16, 16);

      // Write and read back one burst with the generator as rst_n left it
      progress("one burst with the reset seed on every pseudo-channel");
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 4, 0, 1, 512, 1, 200));
      end
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 4, 0, 1, 512, 1, 200));
      end
      load_sequence(entries);
      phy.restart_faults();
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      for (int pc = 0; pc < 4; pc++) begin
        reg_expect(partition_address(pc, WORD_CHECKED), 32'hffffffff, 32'h2, "half-bursts checked with the reset seed");
      end

      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h2222 * (pc + 1)));
        entries.push_back(loop_entry(OP_WRITE, pc, 1, 2, 1, 3, 0, 16, 40));
      end
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 1, 2, 1, 3, 0, 16, 40));
      end
      load_sequence(entries);
      phy.restart_faults();
      phy.flip_bits(3, 4, 1, dq_bit(6, 26));
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      check_all(0);
      expect_fails(0, 0, 0, 1);
    endtask

    // Slow read then three fast reads, four times, on every pseudo-channel
    function void reorder_entries(ref logic [63:0] entries [$]);
      for (int j = 0; j < 4; j++) begin
        for (int pc = 0; pc < 4; pc++) begin
          entries.push_back(loop_entry(OP_READ, pc, slow_rank(pc), j, 0, 0, 16 * j, 1, 128 + 2 * j));
          entries.push_back(loop_entry(OP_READ, pc, 1 - slow_rank(pc), 3 * j, 1, 0, 48 * j, 3, 6 * j));
        end
      end
    endfunction

    function int slow_rank(int pc);
      return (pc == 0 || pc == 1) ? 1 : 0;
    endfunction

    task test_reorder();
      logic [63:0] entries [$];
      logic [31:0] value;
      progress("configure ranks 16 cycles apart, with a latency of each value modulo 4");
      set_mux(16'haaaa);
      set_write_latency(24);
      set_rank_latency(0, 20, 36);
      set_rank_latency(1, 18, 34);
      set_rank_latency(2, 47, 31);
      set_rank_latency(3, 41, 25);
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h3579 + pc));
        entries.push_back(loop_entry(OP_WRITE, pc, 1 - slow_rank(pc), 0, 1, 0, 0, 12, 0));
        entries.push_back(loop_entry(OP_WRITE, pc, slow_rank(pc), 0, 1, 0, 0, 4, 128));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);

      // Fail and drop half-bursts that wait in the window behind a slow read
      progress("back-to-back cross-rank reads at REORDER_LIMIT 6, with waiting half-bursts failing or missing");
      entries.delete();
      reorder_entries(entries);
      load_sequence(entries);
      phy.restart_faults();
      phy.flip_bits(0, 0, 1, dq_bit(3, 10));
      phy.flip_bits(0, 2, 0, dq_bit(0, 33));
      phy.drop_beats(0, 6, 1, 8'h08);
      phy.flip_bits(1, 1, 0, dq_bit(5, 21));
      phy.drop_beats(1, 2, 1, 8'hff);
      phy.drop_beats(1, 5, 0, 8'h40);
      phy.flip_bits(1, 7, 1, dq_bit(2, 38));
      phy.flip_bits(2, 0, 0, dq_bit(6, 2));
      phy.drop_beats(2, 3, 0, 8'h03);
      phy.flip_bits(2, 9, 1, dq_bit(1, 17));
      phy.drop_beats(3, 1, 1, 8'h80);
      phy.flip_bits(3, 2, 0, dq_bit(4, 29));
      phy.drop_beats(3, 13, 0, 8'hff);
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(3, 4, 3, 3);
      for (int pc = 0; pc < 4; pc++) begin
        if (model.window_peak[pc] != 6) begin
          report_error($sformatf("bench: predicted window peak %0d on pseudo-channel %0d, the scenario needs 6",
                                 model.window_peak[pc], pc));
        end
        if (model.stalls_rule3[pc] + model.ambiguous_rule3[pc] != 0) begin
          report_error($sformatf("bench: the model sees rule 3 holding lane %0d at REORDER_LIMIT 6", pc));
        end
      end
      if (!model.first_valid[3] || !model.first_fail[3].missing || !model.first_valid[1] || model.first_fail[1].missing) begin
        report_error("bench: the first fails of pseudo-channels 1 and 3 are not a failing and a missing waiting half-burst");
      end
      check_all(0);
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(ADDR_LANE_STALLS + 16'(4 * lane), 32'hffff, 32'h0, $sformatf("rule 3 stalls of lane %0d at limit 6", lane));
      end

      // Fail each half-burst on a DQ of its own, so that a map that leaks from a waiting entry into another
      // half-burst's record or error counts shows
      progress("every half-burst of the cross-rank reads fails on a DQ of its own");
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
      end
      phy.restart_faults();
      for (int pc = 0; pc < 4; pc++) begin
        for (int key = 0; key < 32; key++) begin
          phy.flip_bits(pc, key / 2, key % 2, dq_bit(key % 8, (key + 5 * pc) % 40));
        end
      end
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(32, 32, 32, 32);
      for (int pc = 0; pc < 4; pc++) begin
        if (model.window_peak[pc] != 6) begin
          report_error($sformatf("bench: predicted window peak %0d on pseudo-channel %0d with every half-burst failing",
                                 model.window_peak[pc], pc));
        end
        progress($sformatf("pseudo-channel %0d gave %0d of 32 records", pc, model.record_received[pc]));
      end
      check_all(1);

      progress("the same reads at REORDER_LIMIT 4");
      reg_write(ADDR_REORDER_LIMIT, 32'd4);
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
      end
      reg_write(ADDR_CLEAR, 32'h1);
      phy.restart_faults();
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      check_all(0);
      for (int lane = 0; lane < 4; lane++) begin
        if (model.stalls_rule3[lane] == 0) begin
          report_error($sformatf("bench: the model sees no rule 3 stall of lane %0d at REORDER_LIMIT 4", lane));
        end
        reg_read(ADDR_LANE_STALLS + 16'(4 * lane), value);
        if (value[15:0] == 0) begin
          report_error($sformatf("lane %0d reports no rule 3 stall at REORDER_LIMIT 4", lane));
        end
        progress($sformatf("lane %0d held %0d slots by rule 3, window peak %0d", lane, value[15:0], model.window_peak[lane]));
      end
      reg_expect(ADDR_REORDER_BALANCE, 32'hffffffff, 32'h0, "balance after reorder");
    endtask

    task test_collide();
      logic [63:0] entries [$];
      progress("configure slow and fast ranks");
      set_mux(16'h5a5a);
      set_write_latency(40);
      set_rank_latency(1, 18, 34);
      set_rank_latency(2, 18, 34);
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h1f2e3d + pc));
      end
      entries.push_back(loop_entry(OP_WRITE, 1, 1, 0, 1, 3, 0, 8, 0));
      entries.push_back(loop_entry(OP_WRITE, 2, 0, 0, 1, 3, 0, 8, 16));
      entries.push_back(loop_entry(OP_WRITE, 1, 0, 0, 1, 3, 0, 8, 16));
      entries.push_back(loop_entry(OP_WRITE, 2, 1, 0, 1, 3, 0, 8, 0));
      load_sequence(entries);
      run_sequence(0, 5000.0);

      progress("slow-rank loop then fast-rank loop, and reads after writes on every lane");
      entries.delete();
      entries.push_back(loop_entry(OP_READ, 1, 1, 0, 1, 3, 0, 8, 0));
      entries.push_back(loop_entry(OP_READ, 2, 0, 0, 1, 3, 0, 8, 16));
      entries.push_back(loop_entry(OP_READ, 1, 0, 0, 1, 3, 0, 8, 16));
      entries.push_back(loop_entry(OP_READ, 2, 1, 0, 1, 3, 0, 8, 0));
      entries.push_back(loop_entry(OP_WRITE, 2, 0, 0, 1, 1, 0, 4, 64));
      entries.push_back(loop_entry(OP_READ, 2, 0, 0, 1, 3, 0, 8, 16));

      // Read back just-written bursts, so rule 5 holds each read on every lane
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 2, 0, 2, 96));
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 2, 0, 2, 96));
      end
      load_sequence(entries);
      phy.restart_faults();
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      for (int lane = 0; lane < 4; lane++) begin
        if (model.rule5_slots[lane] == 0) begin
          report_error($sformatf("bench: rule 5 never held a read of lane %0d", lane));
        end
      end
      progress($sformatf("rule 5 held reads for %0d %0d %0d %0d slots", model.rule5_slots[0], model.rule5_slots[1],
                         model.rule5_slots[2], model.rule5_slots[3]));
      check_all(0);
    endtask

    task test_march();
      logic [63:0] entries [$];
      progress("configure a short write latency and long read latencies");
      set_mux(16'haaaa);
      set_write_latency(16);
      set_rank_latency(0, 40, 40);
      set_rank_latency(1, 44, 44);
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h600d + 7 * pc));
      end
      entries.push_back(loop_entry(OP_WRITE, 0, 0, 0, 1, 0, 0, 8, 0));
      entries.push_back(loop_entry(OP_WRITE, 1, 0, 0, 1, 0, 0, 4, 0));
      load_sequence(entries);
      run_sequence(0, 5000.0);

      progress("read each index, then write it, then read it again");
      entries.delete();
      entries.push_back(loop_entry(OP_READ, 0, 0, 0, 1, 0, 0, 8, 0));
      entries.push_back(loop_entry(OP_READ, 1, 0, 0, 0, 0, 0, 1, 0));

      // Write one burst twice, so that its reads below expect the second
      entries.push_back(loop_entry(OP_WRITE, 1, 0, 0, 0, 0, 0, 1, 0));
      entries.push_back(loop_entry(OP_WRITE, 1, 0, 0, 0, 0, 0, 1, 0));
      entries.push_back(loop_entry(OP_WRITE, 0, 0, 0, 1, 0, 0, 8, 0));
      for (int k = 1; k < 4; k++) begin
        entries.push_back(loop_entry(OP_READ, 1, 0, k, 0, 0, 16 * k, 1, 2 * k));
        entries.push_back(loop_entry(OP_WRITE, 1, 0, k, 0, 0, 16 * k, 1, 2 * k));
      end
      entries.push_back(loop_entry(OP_READ, 0, 0, 0, 1, 0, 0, 8, 0));
      entries.push_back(loop_entry(OP_READ, 1, 0, 0, 1, 0, 0, 4, 0));
      load_sequence(entries);
      phy.restart_faults();
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      check_all(0);
    endtask

    task test_missing();
      logic [63:0] entries [$];
      progress("configure four pseudo-channels");
      set_mux(16'h5a69);
      set_write_latency(24);
      set_rank_latency(0, 24, 24);
      set_rank_latency(1, 35, 35);
      set_rank_latency(2, 30, 30);
      set_rank_latency(3, 19, 19);
      for (int pc = 0; pc < 4; pc++) begin
        setup_partition(pc, 40'h0, 31'(32'h4242 + pc));
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 0, 0, 16, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);

      // Drop whole and partial half-bursts on every pseudo-channel, and fail every DQ once
      progress("the DIMM drops half-bursts and returns one read late");
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 16, 0));
      end
      load_sequence(entries);
      phy.restart_faults();
      phy.drop_beats(0, 3, 1, 8'hff);
      phy.flip_bits(0, 7, 0, dq_bit(2, 9));
      phy.drop_beats(0, 10, 0, 8'h20);
      phy.flip_bits(0, 12, 1, every_dq(3));
      phy.drop_beats(1, 2, 0, 8'h01);
      phy.flip_bits(1, 5, 1, every_dq(0));
      phy.drop_beats(1, 9, 1, 8'h80);
      phy.drop_beats(1, 12, 0, 8'hff);
      phy.drop_beats(2, 6, 0, 8'hff);
      phy.drop_beats(2, 6, 1, 8'hff);
      phy.flip_bits(2, 11, 0, every_dq(5));
      phy.delay_read(2, 15, 4);
      phy.drop_beats(3, 4, 1, 8'h10);
      phy.flip_bits(3, 8, 0, every_dq(7));
      phy.drop_beats(3, 11, 0, 8'h0c);
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(4, 4, 5, 3);
      check_all(1);

      progress("checking goes on after the missing half-bursts");
      phy.restart_faults();
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 8, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      check_all(0);
    endtask

    // Saturate the 16-bit counters of pseudo-channels 0 and 2
    task test_saturate();
      logic [63:0] entries [$];
      progress("fill the stores of pseudo-channels 0 and 2");
      set_mux(16'haaaa);
      set_write_latency(24);
      set_rank_latency(0, 16, 16);
      set_rank_latency(2, 16, 16);
      for (int pc = 0; pc < 4; pc += 2) begin
        setup_partition(pc, 40'h0, 31'(32'h51a7e + pc));
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 0, 0, 128, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);

      // Fail every DQ in every half-burst, with fail_ready low while the reads return
      entries.delete();
      for (int e = 0; e < 16; e++) begin
        entries.push_back(loop_entry(OP_READ, 0, 0, 0, 1, 0, 0, 256, 0));
        entries.push_back(loop_entry(OP_READ, 2, 0, 0, 1, 0, 0, 256, 0));
      end
      load_sequence(entries);
      phy.restart_faults();
      phy.corrupt[0] = every_dq(1);
      phy.corrupt[2] = every_dq(6);
      for (int run = 0; run < 9; run++) begin
        if (run == 8) begin
          progress("a short run past the saturation of DROPS");
          entries.delete();
          entries.push_back(loop_entry(OP_READ, 0, 0, 0, 1, 0, 0, 64, 0));
          entries.push_back(loop_entry(OP_READ, 2, 0, 0, 1, 0, 0, 64, 0));
          load_sequence(entries);
        end else begin
          progress($sformatf("run %0d of 8 with 8192 failing half-bursts on each pseudo-channel", run + 1));
        end
        sink.ready_percent = 0;
        start_run(0);
        wait_traffic_over(40000.0);
        sink.ready_percent = 100;
        wait_done(5000.0);
        wait_records_drained();
        progress($sformatf("each DQ has failed %0d times, %0d and %0d records dropped", model.error_counts[0][0],
                           model.record_total[0] - model.record_received[0], model.record_total[2] - model.record_received[2]));
      end
      expect_fails(8192 * 8 + 128, 0, 8192 * 8 + 128, 0);
      for (int pc = 0; pc < 4; pc += 2) begin
        if (model.error_counts[pc][35] <= 65535 || model.record_total[pc] - model.record_received[pc] <= 65535) begin
          report_error($sformatf("bench: pseudo-channel %0d does not reach the saturation of ERROR_COUNT and DROPS", pc));
        end
        check_partition(pc, 1);
      end
      check_top();
    endtask

    task test_records();
      logic [63:0] entries [$];
      logic [31:0] value;
      int response;
      int drops [4];
      progress("fill the store of every pseudo-channel");
      set_mux(16'haaaa);
      set_write_latency(24);
      for (int pc = 0; pc < 4; pc++) begin
        set_rank_latency(pc, 28, 28);
        setup_partition(pc, 40'h0, 31'(32'h5eed + pc));
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 0, 0, 16, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);

      progress("every check fails while fail_ready is low");
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 16, 0));
      end
      load_sequence(entries);
      phy.restart_faults();
      for (int pc = 0; pc < 4; pc++) begin
        phy.corrupt[pc] = dq_bit(1, 9 * pc + 2);
      end
      sink.ready_percent = 0;
      wait_host(8);
      start_run(0);
      wait_traffic_over(5000.0);
      wait_host(200);
      for (int pc = 0; pc < 4; pc++) begin
        part_read(pc, WORD_FAILED, value);
        access(partition_address(pc, WORD_DROPS), 0, 32'h0, 3'b010, 0, value, response);
        check_response(partition_address(pc, WORD_DROPS), 0, response, 0);
        drops[pc] = int'(value[15:0]);
        if (!value[31] || value[15:0] == 0) begin
          report_error($sformatf("pseudo-channel %0d DROPS %h with fail_ready low, expected drops and the overflow flag", pc,
                                 value));
        end
        if (32 - drops[pc] < 4) begin
          report_error($sformatf("pseudo-channel %0d kept %0d records, its queue holds 4", pc, 32 - drops[pc]));
        end
      end
      progress($sformatf("drops with fail_ready low: %0d %0d %0d %0d", drops[0], drops[1], drops[2], drops[3]));

      progress("drain the kept records");
      sink.ready_percent = 100;
      wait_done(5000.0);
      wait_records_drained();
      for (int pc = 0; pc < 4; pc++) begin
        if (model.record_received[pc] != 32 - drops[pc]) begin
          report_error($sformatf("pseudo-channel %0d gave %0d records, DROPS says %0d of 32 were kept", pc,
                                 model.record_received[pc], 32 - drops[pc]));
        end
        progress($sformatf("pseudo-channel %0d kept %0d records, %0d numbers missing between them", pc,
                           model.record_received[pc], model.record_gaps[pc]));
      end
      expect_fails(32, 32, 32, 32);
      check_all(0);

      progress("new records show the gap of the dropped ones");
      phy.restart_faults();
      phy.flip_bits(0, 2, 0, dq_bit(0, 1));
      phy.flip_bits(0, 5, 0, dq_bit(0, 1));
      phy.flip_bits(3, 1, 1, dq_bit(4, 30));
      sink.ready_percent = 50;
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 8, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(2, 0, 0, 1);
      if (model.record_gaps[0] != drops[0] || model.record_gaps[3] != drops[3]) begin
        report_error($sformatf("record number gaps %0d and %0d, expected %0d and %0d", model.record_gaps[0],
                               model.record_gaps[3], drops[0], drops[3]));
      end
      check_all(0);

      progress("a partition clear restarts drops and record numbers");
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
        part_read(pc, WORD_DROPS, value);
        if (value[15:0] != 0) begin
          report_error($sformatf("pseudo-channel %0d DROPS %h after clear", pc, value));
        end
      end
      phy.restart_faults();
      phy.flip_bits(1, 0, 0, dq_bit(7, 17));
      sink.ready_percent = 100;
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 1, 0, 0);
      check_all(0);

      // Clear each partition in mid-traffic while every half-burst fails, so that one retires on the clear edge
      progress("fill all 256 store entries of every pseudo-channel");
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 0, 0, 128, 0));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);

      progress("a partition clear in mid-traffic while every half-burst fails");
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 0, 0, 256, 0));
      end
      load_sequence(entries);
      phy.restart_faults();
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
        phy.corrupt[pc] = dq_bit(pc + 2, 5 * pc + 3) | dq_bit(6, 36 - pc);
        model.loosen_records(pc);
      end
      start_run(0);
      wait_first_checks(16, 2000.0);
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
      end
      wait_done(5000.0);
      wait_records_drained();
      expect_fails(512, 512, 512, 512);
      for (int pc = 0; pc < 4; pc++) begin
        check_capture_after_clear(pc, 512);
      end

      progress("a clear with no traffic leaves the first fail invalid");
      for (int pc = 0; pc < 4; pc++) begin
        part_write(pc, WORD_CLEAR, 32'h1);
        model.tighten_records(pc);
        check_partition(pc, 1);
      end
    endtask

    // Wait until every pseudo-channel has checked some half-bursts at the port
    task wait_first_checks(int count, real timeout_ns);
      realtime limit;
      limit = $realtime + timeout_ns;
      while (model.checked[0] < count || model.checked[1] < count || model.checked[2] < count
             || model.checked[3] < count) begin
        wait_host(4);
        if ($realtime > limit) begin
          report_error($sformatf("fewer than %0d half-bursts checked on some pseudo-channel after %0.0f ns", count,
                                 timeout_ns));
          break;
        end
      end
    endtask

    // The first half-burst counted after a clear must be the one captured, with its own data and map
    task check_capture_after_clear(int pc, int total);
      logic [31:0] checked;
      logic [31:0] failed;
      logic [31:0] missing;
      logic [31:0] first;
      logic [31:0] value;
      logic [39:0] map;
      logic [319:0] data;
      logic [319:0] expected_data;
      logic [39:0] expected_map;
      logic [7:0] expected_index;

      // Read the counters and the capture
      part_read_unchecked(pc, WORD_CHECKED, checked);
      part_read_unchecked(pc, WORD_FAILED, failed);
      part_read_unchecked(pc, WORD_MISSING, missing);
      part_read_unchecked(pc, WORD_FIRST_FAIL, first);
      part_read_unchecked(pc, WORD_FIRST_FAIL_MAP_LOW, value);
      map[31:0] = value;
      part_read_unchecked(pc, WORD_FIRST_FAIL_MAP_HIGH, value);
      map[39:32] = value[7:0];
      for (int w = 0; w < 10; w++) begin
        part_read_unchecked(pc, WORD_FIRST_FAIL_DATA + w, value);
        data[w * 32 +: 32] = value;
      end
      progress($sformatf("pseudo-channel %0d checked %0d of %0d half-bursts after the clear, FIRST_FAIL %h", pc, checked,
                         total, first));

      // Compare with the half-burst that the count places first
      if (checked == 0 || checked >= 32'(total)) begin
        report_error($sformatf("bench: the clear of pseudo-channel %0d did not land in mid-traffic (CHECKED %0d)", pc,
                               checked));
      end
      if (failed !== checked || missing !== 32'h0) begin
        report_error($sformatf("pseudo-channel %0d CHECKED %0d, FAILED %0d, MISSING %0d after the clear, every half-burst failed",
                               pc, checked, failed, missing));
      end
      expected_index = 8'(total - int'(checked));
      if (first !== {1'b1, 22'h0, 1'b0, expected_index}) begin
        report_error($sformatf("pseudo-channel %0d FIRST_FAIL %h after the clear, the first half-burst counted has index %0d",
                               pc, first, expected_index));
      end
      expected_map = '0;
      for (int b = 0; b < 8; b++) begin
        expected_map |= phy.corrupt[pc][b * 40 +: 40];
      end
      if (map !== expected_map) begin
        report_error($sformatf("pseudo-channel %0d first-fail map %h after the clear, expected %h", pc, map, expected_map));
      end
      expected_data = model.store[pc][first[7:0]] ^ phy.corrupt[pc];
      if (data !== expected_data) begin
        report_error($sformatf("pseudo-channel %0d FIRST_FAIL_DATA is not the received data of index %0d, words %b differ",
                               pc, first[7:0], word_difference(data, expected_data)));
      end
    endtask

    function logic [9:0] word_difference(logic [319:0] seen, logic [319:0] expected);
      logic [9:0] words;
      for (int w = 0; w < 10; w++) begin
        words[w] = seen[w * 32 +: 32] !== expected[w * 32 +: 32];
      end
      return words;
    endfunction

    task test_regs();
      logic [63:0] entries [$];
      logic [31:0] value;
      logic [319:0] store_words [2];
      int response;

      progress("reset values");
      reg_check(ADDR_ID);
      reg_check(ADDR_MUX_PATTERN);
      reg_check(ADDR_WRITE_LATENCY);
      reg_check(ADDR_REORDER_LIMIT);
      reg_check(ADDR_PREDICT_MISS);
      reg_check(ADDR_REORDER_BALANCE);
      reg_expect(ADDR_RUN_CONTROL, 32'hffffffff, 32'h0, "RUN_CONTROL reset value");
      for (int n = 0; n < 4; n++) begin
        reg_check(ADDR_RANK_LATENCY + 16'(4 * n));
        reg_expect(ADDR_LANE_STALLS + 16'(4 * n), 32'hffffffff, 32'h0, "LANE_STALLS reset value");
        reg_check(partition_address(n, WORD_PRBS_SEED));
        check_partition(n, 1);
      end

      progress("read back every writable register");
      set_mux(16'h3c5a);
      set_write_latency(37);
      reg_write(ADDR_REORDER_LIMIT, 32'd5);
      reg_check(ADDR_REORDER_LIMIT);
      reg_write(ADDR_REORDER_LIMIT, 32'd7);
      reg_check(ADDR_REORDER_LIMIT);
      reg_write(ADDR_REORDER_LIMIT, 32'd4);
      reg_check(ADDR_REORDER_LIMIT);
      reg_write(ADDR_REORDER_LIMIT, 32'd6);
      for (int n = 0; n < 4; n++) begin
        set_rank_latency(n, 16 + 5 * n, 56 - 3 * n);
        reg_check(ADDR_RANK_LATENCY + 16'(4 * n));
      end
      reg_check(ADDR_MUX_PATTERN);
      reg_check(ADDR_WRITE_LATENCY);
      for (int e = 0; e < 32; e += 31) begin
        reg_write(ADDR_SEQUENCE + 16'(8 * e), 32'hc0ffee00 + 32'(e));
        reg_write(ADDR_SEQUENCE + 16'(8 * e + 4), 32'h5eed0000 + 32'(e));
        reg_check(ADDR_SEQUENCE + 16'(8 * e));
        reg_check(ADDR_SEQUENCE + 16'(8 * e + 4));
      end
      reg_write(ADDR_STORE_ADDRESS, 32'h235c);
      reg_check(ADDR_STORE_ADDRESS);
      reg_write(ADDR_STORE_DATA_LOW, 32'h89abcdef);
      reg_write(ADDR_STORE_DATA_HIGH, 32'h01234567);
      reg_check(ADDR_STORE_DATA_LOW);
      reg_check(ADDR_STORE_DATA_HIGH);
      for (int n = 0; n < 4; n++) begin
        part_write(n, WORD_DQ_MASK_LOW, 32'hdeadbeef ^ 32'(n));
        part_write(n, WORD_DQ_MASK_HIGH, 32'ha5 ^ 32'(n));
        part_write(n, WORD_PRBS_SEED, 32'h13572468 + 32'(n));
        reg_check(partition_address(n, WORD_DQ_MASK_LOW));
        reg_check(partition_address(n, WORD_DQ_MASK_HIGH));
        reg_check(partition_address(n, WORD_PRBS_SEED));
      end

      progress("unmapped addresses read 0 and ignore writes");
      reg_write(16'h0054, 32'hffffffff);
      reg_write(partition_address(1, 'h30), 32'hffffffff);
      reg_check(16'h001c);
      reg_check(16'h0054);
      reg_check(16'h00fc);
      reg_check(16'h020c);
      reg_check(16'h0ffc);
      reg_check(partition_address(0, 'h04));
      reg_check(partition_address(1, 'h30));
      reg_check(partition_address(3, 'hff));

      progress("ERROR for other sizes and unaligned addresses");
      access(ADDR_ID, 0, 32'h0, 3'b000, 0, value, response);
      check_response(ADDR_ID, 0, response, 1);
      access(ADDR_ID, 0, 32'h0, 3'b001, 0, value, response);
      check_response(ADDR_ID, 0, response, 1);
      access(ADDR_ID, 0, 32'h0, 3'b011, 0, value, response);
      check_response(ADDR_ID, 0, response, 1);
      access(ADDR_MUX_PATTERN + 16'h2, 0, 32'h0, 3'b010, 0, value, response);
      check_response(ADDR_MUX_PATTERN + 16'h2, 0, response, 1);
      access(ADDR_MUX_PATTERN + 16'h1, 1, 32'h0000ffff, 3'b010, 0, value, response);
      check_response(ADDR_MUX_PATTERN + 16'h1, 1, response, 1);
      access(ADDR_MUX_PATTERN, 1, 32'h0000ff00, 3'b000, 0, value, response);
      check_response(ADDR_MUX_PATTERN, 1, response, 1);
      access(ADDR_WRITE_LATENCY, 1, 32'd20, 3'b001, 0, value, response);
      check_response(ADDR_WRITE_LATENCY, 1, response, 1);
      reg_check(ADDR_MUX_PATTERN);
      reg_check(ADDR_WRITE_LATENCY);

      progress("store writes while stopped and a COMMAND entry");
      set_mux(16'haaaa);
      set_write_latency(24);
      for (int n = 0; n < 4; n++) begin
        set_rank_latency(n, 24, 28);
        setup_partition(n, 40'h0, 31'(32'h7777 * (n + 1)));
      end

      // A run writes the entries first, and the AHB words written after done replace its data
      entries.push_back(loop_entry(OP_WRITE, 1, 1, 6, 0, 3, 640, 1, 10));
      load_sequence(entries);
      run_sequence(0, 5000.0);
      entries.delete();
      store_words[0] = {10{32'h8badf00d}} ^ {10{32'h01010101}};
      store_words[1] = {10{32'h13579bdf}};
      for (int h = 0; h < 2; h++) begin
        for (int bank = 0; bank < 5; bank++) begin
          logic [63:0] word;
          for (int b = 0; b < 8; b++) begin
            word[b * 8 +: 8] = store_words[h][b * 40 + bank * 8 +: 8];
          end
          reg_write(ADDR_STORE_ADDRESS, {18'h0, 2'd1, 1'b0, 3'(bank), 8'(10 + h)});
          reg_write(ADDR_STORE_DATA_LOW, word[31:0]);
          reg_write(ADDR_STORE_DATA_HIGH, word[63:32]);
        end
      end
      phy.restart_faults();
      phy.preload(1, 0, 2, 1, 256, store_words[0], store_words[1] ^ dq_bit(4, 33));
      entries.push_back(loop_entry(OP_READ, 1, 0, 2, 0, 1, 256, 1, 10));
      entries.push_back(command_entry(0, 1, 0, 14'h1a2b, 10'h2c3));
      entries.push_back(loop_entry(OP_WRITE, 2, 0, 5, 0, 2, 0, 6, 20));
      entries.push_back(loop_entry(OP_READ, 2, 0, 5, 0, 2, 0, 6, 20));

      // A WRITE replaces the AHB word written to its entry earlier
      entries.push_back(loop_entry(OP_WRITE, 2, 1, 1, 0, 0, 0, 1, 92));
      entries.push_back(loop_entry(OP_READ, 2, 1, 1, 0, 0, 0, 1, 92));
      load_sequence(entries);
      reg_write(ADDR_CLEAR, 32'h1);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(0, 1, 0, 0);
      if (model.stalls_other[2] < 10) begin
        report_error($sformatf("bench: the model counts %0d rule 1 stalls on lane 2, the loops need 10", model.stalls_other[2]));
      end
      check_all(0);

      progress("writes to settings, sequence and store while a run is going");
      entries.delete();
      entries.push_back(loop_entry(OP_WRITE, 3, 1, 0, 1, 0, 0, 128, 0));
      entries.push_back(loop_entry(OP_READ, 3, 1, 0, 1, 0, 0, 256, 0));
      load_sequence(entries);
      start_run(0);
      reg_expect(ADDR_RUN_CONTROL, 32'h1, 32'h1, "run bit while running");
      reg_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS while running");
      reg_write(ADDR_STORE_ADDRESS, 32'h3005);
      reg_write(ADDR_STORE_DATA_LOW, 32'hffffffff);
      reg_write(ADDR_STORE_DATA_HIGH, 32'hffffffff);
      reg_write(ADDR_SEQUENCE + 16'h28, 32'h0);
      reg_write(ADDR_MUX_PATTERN, 32'h5555);
      reg_write(ADDR_WRITE_LATENCY, 32'd30);
      reg_write(ADDR_REORDER_LIMIT, 32'd4);
      reg_write(ADDR_RANK_LATENCY + 16'h8, 32'h1010);
      part_write(0, WORD_DQ_MASK_LOW, 32'h0);
      reg_check(ADDR_SEQUENCE + 16'h28);
      reg_check(ADDR_MUX_PATTERN);
      reg_check(ADDR_WRITE_LATENCY);
      reg_check(ADDR_REORDER_LIMIT);
      reg_check(ADDR_RANK_LATENCY + 16'h8);
      reg_check(ADDR_STORE_ADDRESS);
      reg_check(ADDR_STORE_DATA_LOW);
      reg_check(ADDR_STORE_DATA_HIGH);
      wait_done(10000.0);
      wait_records_drained();
      expect_fails(0, 0, 0, 0);
      check_partition(3, 0);

      progress("stop a run");
      entries.delete();
      entries.push_back(loop_entry(OP_READ, 3, 1, 0, 1, 0, 0, 256, 0));
      load_sequence(entries);
      start_run(0);
      #300.0;
      reg_write(ADDR_RUN_CONTROL, 32'h1);
      reg_write(ADDR_RUN_CONTROL, 32'h2);
      if (model.bursts_left(3) == 0) begin
        report_error("bench: the stopped loop issued every burst");
      end
      progress($sformatf("stop left %0d bursts of 256 unissued", model.bursts_left(3)));
      wait_done(5000.0);
      wait_records_drained();
      check_partition(3, 0);

      // A stop ends issue at once for the waiting entry too: the model takes any command
      // more than 16 clk_host cycles after the stop, or after done, as an error, and the
      // next run must start from its own entry 0.
      progress("stop a run while its lane holds a running and a waiting entry");
      entries.delete();
      entries.push_back(loop_entry(OP_READ, 3, 1, 0, 1, 0, 0, 256, 0));
      entries.push_back(loop_entry(OP_READ, 3, 0, 4, 3, 1, 512, 256, 128));
      load_sequence(entries);
      start_run(0);
      #300.0;
      reg_write(ADDR_RUN_CONTROL, 32'h2);
      if (model.bursts_left(3) <= 256) begin
        report_error("bench: the first loop ended before the stop, so no entry was waiting");
      end
      progress($sformatf("stop left %0d bursts of 512 unissued", model.bursts_left(3)));
      wait_done(5000.0);
      wait_records_drained();
      wait_host(400);
      check_partition(3, 0);
      entries.delete();
      entries.push_back(loop_entry(OP_READ, 3, 1, 0, 1, 0, 0, 8, 0));
      load_sequence(entries);
      run_sequence(0, 5000.0);
      wait_records_drained();
      check_partition(3, 0);

      progress("start and stop in one write start nothing");
      reg_write(ADDR_RUN_CONTROL, 32'h3);
      wait_host(200);
      reg_expect(ADDR_STATUS, 32'h1, 32'h0, "STATUS after start and stop together");

      progress("top clear");
      reg_write(ADDR_CLEAR, 32'h1);
      check_top();
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(ADDR_LANE_STALLS + 16'(4 * lane), 32'hffffffff, 32'h0, "LANE_STALLS after clear");
      end

      // Clear counters that hold errors, then read every word back
      progress("partition clear after errors on every pseudo-channel");
      phy.restart_faults();
      for (int pc = 0; pc < 4; pc++) begin
        phy.flip_bits(pc, 1, pc % 2, every_dq(pc));
      end
      entries.delete();
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_WRITE, pc, 0, 0, 1, 1, 0, 2, 40));
      end
      for (int pc = 0; pc < 4; pc++) begin
        entries.push_back(loop_entry(OP_READ, pc, 0, 0, 1, 1, 0, 2, 40));
      end
      load_sequence(entries);
      run_sequence(0, 5000.0);
      wait_records_drained();
      expect_fails(1, 1, 1, 1);
      for (int pc = 0; pc < 4; pc++) begin
        reg_expect(partition_address(pc, WORD_ERROR_COUNT + 21), 32'hffffffff, 32'h1, "ERROR_COUNT of DQ 21 before clear");
        part_write(pc, WORD_CLEAR, 32'h1);
        check_partition(pc, 1);
      end
    endtask

  endclass

  // Test selection
  scenario runner;

  initial begin
    runner = new;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    measure_next_run = 0;
    test_start = $realtime;
    runner.power_up();
    case (test_name)
      "workload": runner.test_workload();
      "resets": runner.test_resets();
      "reorder": runner.test_reorder();
      "collide": runner.test_collide();
      "march": runner.test_march();
      "missing": runner.test_missing();
      "records": runner.test_records();
      "saturate": runner.test_saturate();
      "regs": runner.test_regs();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
