// Expected-burst store

module mte_exp_store (
  input  logic              clk,
  input  logic              core_rst_n_next,
  input  logic [1:0]        phase_next,
  input  logic [3:0]        ahead_write,
  input  logic [3:0][7:0]   ahead_index,
  input  logic [3:0]        current_read,
  input  logic [3:0]        current_write,
  input  logic [3:0][7:0]   current_index,
  input  logic [3:0]        previous_read,
  input  logic [3:0][7:0]   previous_index,
  input  logic [3:0][319:0] write_buffer,
  input  logic              store_write_req,
  input  logic [1:0]        store_pc,
  input  logic [2:0]        store_bank,
  input  logic [7:0]        store_index,
  input  logic [63:0]       store_data,
  output logic [3:0][319:0] pc_exp_data
);

  // Bank access plan
  // Each register set loads on every edge for the access on the next one.
  // Reads fall on mid edges one slot after the read's data slot, so the word
  // reaches the partition on the rank edge where the half-burst does.
  // Writes fall on rank edges, the generated half-bursts in their own data
  // slot and AHB words in the slot of their request.
  //
  //   phase   next access   source
  //   3       read          half-burst 0 of the read in the ending slot
  //   0       write         half-burst 1 of this slot's write, or an AHB word
  //   1       read          half-burst 1 of the previous slot's read
  //   2       write         half-burst 0 of the next slot's write

  for (genvar n = 0; n < 4; n++) begin : g_pc
    logic        core_rst_n;
    logic [1:0]  phase;
    logic        enable_any;
    logic        write_next;
    logic [7:0]  address_next;
    logic        ahb_write;
    logic [4:0]  enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic        ahb_select_next;
    logic [7:0]  current_next_index;
    logic [7:0]  previous_next_index;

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

    assign current_next_index  = current_index[n] + 8'd1;
    assign previous_next_index = previous_index[n] + 8'd1;

    // AHB words take the slot only when no generated half-burst does
    assign ahb_write = store_write_req && (store_pc == 2'(n)) && !current_write[n];

    // Choose the next access
    always_comb begin
      case (phase)
        2'd3: begin
          enable_any   = current_read[n];
          write_next   = 1'b0;
          address_next = current_index[n];
        end
        2'd0: begin
          enable_any   = current_write[n];
          write_next   = 1'b1;
          address_next = current_write[n] ? current_next_index : store_index;
        end
        2'd1: begin
          enable_any   = previous_read[n];
          write_next   = 1'b0;
          address_next = previous_next_index;
        end
        default: begin
          enable_any   = ahead_write[n];
          write_next   = 1'b1;
          address_next = ahead_index[n];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        enable_q <= 5'd0;
        write_q  <= 1'b0;
      end else begin
        for (int k = 0; k < 5; k++) begin
          enable_q[k] <= enable_any || (phase == 2'd0 && ahb_write && store_bank == 3'(k));
        end
        write_q <= write_next;
      end
    end

    assign ahb_select_next = core_rst_n && (phase == 2'd0) && ahb_write;

    always_ff @(posedge clk) begin
      address_q <= address_next;
    end

    // Banks
    // Bank k holds DQ 8k to 8k + 7 of the 8 beats, bank 4 the ECC lane.
    // The ECC bank stands far from the other four, so each bank takes its
    // own copy of the AHB write select.
    for (genvar k = 0; k < 5; k++) begin : g_bank
      logic        ahb_select;
      logic [63:0] bank_write_data;
      logic [63:0] bank_read_data;

      mte_copy_reg u_select_copy (
        .clk   (clk),
        .next  (ahb_select_next),
        .value (ahb_select)
      );

      for (genvar b = 0; b < 8; b++) begin : g_beat
        assign bank_write_data[b * 8 +: 8] = ahb_select ? store_data[b * 8 +: 8] : write_buffer[n][b * 40 + k * 8 +: 8];
        assign pc_exp_data[n][b * 40 + k * 8 +: 8] = bank_read_data[b * 8 +: 8];
      end

      mte_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable_q[k]),
        .write      (write_q),
        .address    (address_q),
        .write_data (bank_write_data),
        .read_data  (bank_read_data)
      );
    end
  end

endmodule
