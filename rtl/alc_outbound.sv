// ----------------------------------------------------------------------------
// alc_outbound.sv  Outbound halfword packing, ping-pong banks and drain
// ----------------------------------------------------------------------------

module alc_outbound (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       threshold,
  input  logic [15:0]      frame,

  input  logic             out_write,
  input  logic [15:0]      out_data,
  output logic             bank_ready,

  output logic             sout_valid,
  output logic [31:0]      sout_data,
  input  logic             sout_ready,

  output logic [1:0]       bank_write,
  output logic [1:0]       bank_read,
  output logic [1:0][7:0]  bank_address,
  output logic [31:0]      bank_write_data,
  input  logic [1:0][31:0] bank_read_data
);

  logic [1:0]      passed_q;
  logic [1:0][7:0] address_q;
  logic [1:0][7:0] last_index_q;

  // ==========================================================================
  // Frame and pairing
  // ==========================================================================
  // The first halfword of a pair waits in the pair register. The second, or
  // a first one that ends its frame, writes the whole word in its own cycle.

  logic        pair_full_q;
  logic [15:0] pair_q;
  logic [15:0] half_count_q;
  logic [15:0] frame_length_q;
  logic [15:0] frame_limit;
  logic        frame_end;
  logic        word_write;

  assign frame_limit = (half_count_q == 16'd0) ? frame : frame_length_q;
  assign frame_end   = (half_count_q == frame_limit);
  assign word_write  = out_write && (pair_full_q || frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full_q    <= 1'b0;
      half_count_q   <= 16'd0;
      frame_length_q <= 16'd0;
    end else if (out_write) begin
      if (half_count_q == 16'd0) begin
        frame_length_q <= frame;
      end
      pair_full_q  <= !pair_full_q && !frame_end;
      half_count_q <= frame_end ? 16'd0 : half_count_q + 16'd1;
    end
  end

  // out_data arrives late from the crossbar, so the pair register loads
  // through a clock gate and takes it with no select in front
  logic pair_clk;

  alc_clock_gate u_pair_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (out_write && !pair_full_q),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 16'd0;
    end else begin
      pair_q <= out_data;
    end
  end

  // An odd last halfword of a frame is padded with zero in bits 31:16
  assign bank_write_data[31:16] = pair_full_q ? out_data : 16'd0;
  assign bank_write_data[15:0]  = pair_full_q ? pair_q : out_data;

  // ==========================================================================
  // Fill
  // ==========================================================================

  logic       fill_bank_q;
  logic [7:0] fill_count;
  logic [7:0] fill_threshold_q;
  logic [7:0] fill_limit;
  logic       fill_last;

  assign fill_count = address_q[fill_bank_q];
  assign fill_limit = (fill_count == 8'd0) ? threshold : fill_threshold_q;
  assign fill_last  = (fill_count == fill_limit) || frame_end;
  assign bank_ready = !passed_q[fill_bank_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_q      <= 1'b0;
      fill_threshold_q <= 8'd0;
    end else if (word_write) begin
      if (fill_count == 8'd0) begin
        fill_threshold_q <= threshold;
      end
      fill_bank_q <= fill_bank_q ^ fill_last;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  // A read is issued only when the word held at the SRAM output moves on in
  // the same cycle, so no read data is lost while sout_ready is low. The
  // output register loads on sout_ready alone, which keeps one beat a cycle.

  logic            read_bank_q;
  logic            read_last;
  logic            read_issue;
  logic            held_q;
  logic            held_bank_q;
  logic            held_last_q;
  logic [1:0]      prefetch_count_q;
  logic            prefetch_write_q;
  logic            prefetch_read_q;
  logic            prefetch_load;
  logic            take;
  logic            sout_valid_q;
  logic            returning;

  assign read_last     = (address_q[read_bank_q] == last_index_q[read_bank_q]);
  assign prefetch_load = held_q && (prefetch_count_q != 2'd2);
  assign read_issue    = passed_q[read_bank_q] && (!held_q || prefetch_load);
  assign take          = (prefetch_count_q != 2'd0) && (!sout_valid_q || sout_ready);
  assign returning     = prefetch_load && held_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q      <= 1'b0;
      held_q           <= 1'b0;
      held_bank_q      <= 1'b0;
      held_last_q      <= 1'b0;
      prefetch_count_q <= 2'd0;
      prefetch_write_q <= 1'b0;
      prefetch_read_q  <= 1'b0;
    end else begin
      if (read_issue) begin
        read_bank_q <= read_bank_q ^ read_last;
        held_bank_q <= read_bank_q;
        held_last_q <= read_last;
      end
      held_q <= read_issue || (held_q && !prefetch_load);

      if (prefetch_load) begin
        prefetch_write_q <= !prefetch_write_q;
      end
      if (take) begin
        prefetch_read_q <= !prefetch_read_q;
      end
      prefetch_count_q <= prefetch_count_q + {1'b0, prefetch_load} - {1'b0, take};
    end
  end

  // Prefetch entries, each loaded straight from the SRAM outputs
  logic [1:0][31:0] prefetch_word;

  for (genvar entry = 0; entry < 2; entry++) begin : g_prefetch
    logic        entry_clk;
    logic [31:0] word_q;

    alc_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (prefetch_load && (prefetch_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= bank_read_data[held_bank_q];
      end
    end

    assign prefetch_word[entry] = word_q;
  end

  // Output register
  logic        output_clk;
  logic [31:0] sout_data_q;

  alc_clock_gate u_output_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sout_data_q <= 32'd0;
    end else begin
      sout_data_q <= prefetch_word[prefetch_read_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sout_valid_q <= 1'b0;
    end else if (!sout_valid_q || sout_ready) begin
      sout_valid_q <= (prefetch_count_q != 2'd0);
    end
  end

  assign sout_valid = sout_valid_q;
  assign sout_data  = sout_data_q;

  // ==========================================================================
  // Banks
  // ==========================================================================
  // A bank returns to the cluster when its last word leaves the SRAM output
  // for the prefetch register.

  logic [1:0] pass;
  logic [1:0] give_back;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = word_write && (fill_bank_q == 1'(bank));
    assign bank_read[bank]  = read_issue && (read_bank_q == 1'(bank));
    assign pass[bank]       = bank_write[bank] && fill_last;
    assign give_back[bank]  = returning && (held_bank_q == 1'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        passed_q[bank]     <= 1'b0;
        address_q[bank]    <= 8'd0;
        last_index_q[bank] <= 8'd0;
      end else begin
        if (pass[bank]) begin
          passed_q[bank] <= 1'b1;
        end else if (give_back[bank]) begin
          passed_q[bank] <= 1'b0;
        end

        if (pass[bank] || (bank_read[bank] && read_last)) begin
          address_q[bank] <= 8'd0;
        end else if (bank_write[bank] || bank_read[bank]) begin
          address_q[bank] <= address_q[bank] + 8'd1;
        end

        if (pass[bank]) begin
          last_index_q[bank] <= address_q[bank];
        end
      end
    end
  end

  assign bank_address = address_q;

endmodule
