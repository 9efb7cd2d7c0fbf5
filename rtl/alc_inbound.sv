// ----------------------------------------------------------------------------
// alc_inbound.sv  Inbound ping-pong banks and stream word register
// ----------------------------------------------------------------------------

module alc_inbound (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ports_open_next,

  input  logic             sin_valid,
  input  logic [31:0]      sin_data,
  output logic             sin_ready,

  input  logic [7:0]       threshold,
  input  logic [15:0]      frame,

  input  logic             advance,
  input  logic             pop,
  output logic             word_ready,
  output logic [31:0]      stream_word,

  output logic [1:0]       bank_write,
  output logic [1:0]       bank_read,
  output logic [1:0][7:0]  bank_address,
  output logic [31:0]      bank_write_data,
  input  logic [1:0][31:0] bank_read_data
);

  // ==========================================================================
  // Fill
  // ==========================================================================
  // A beat is counted when it is taken and written to its bank in the next
  // cycle, so the pass decision is known a cycle ahead of the write.

  logic        sin_ready_q;
  logic        accept;
  logic        fill_bank_q;
  logic [7:0]  fill_count_q;
  logic [7:0]  fill_threshold_q;
  logic [15:0] frame_count_q;
  logic [15:0] frame_length_q;
  logic [7:0]  fill_limit;
  logic [15:0] frame_limit;
  logic        frame_end;
  logic        fill_last;

  assign accept      = sin_valid && sin_ready_q;
  assign fill_limit  = (fill_count_q == 8'd0) ? threshold : fill_threshold_q;
  assign frame_limit = (frame_count_q == 16'd0) ? frame : frame_length_q;
  assign frame_end   = (frame_count_q == frame_limit);
  assign fill_last   = (fill_count_q == fill_limit) || frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_q      <= 1'b0;
      fill_count_q     <= 8'd0;
      fill_threshold_q <= 8'd0;
      frame_count_q    <= 16'd0;
      frame_length_q   <= 16'd0;
    end else if (accept) begin
      if (fill_count_q == 8'd0) begin
        fill_threshold_q <= threshold;
      end
      if (frame_count_q == 16'd0) begin
        frame_length_q <= frame;
      end
      fill_bank_q   <= fill_bank_q ^ fill_last;
      fill_count_q  <= fill_last ? 8'd0 : fill_count_q + 8'd1;
      frame_count_q <= frame_end ? 16'd0 : frame_count_q + 16'd1;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic        beat_q;
  logic        beat_bank_q;
  logic        beat_last_q;
  logic        beat_clk;
  logic [31:0] beat_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q      <= 1'b0;
      beat_bank_q <= 1'b0;
      beat_last_q <= 1'b0;
    end else begin
      beat_q <= accept;
      if (accept) begin
        beat_bank_q <= fill_bank_q;
        beat_last_q <= fill_last;
      end
    end
  end

  alc_clock_gate u_beat_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data_q <= 32'd0;
    end else begin
      beat_data_q <= sin_data;
    end
  end

  // ==========================================================================
  // Pops
  // ==========================================================================
  // A popped word is loaded in the next executed cycle from the SRAM output,
  // which holds until that SRAM is accessed again. Its bank therefore returns
  // to the stream side only at the end of that load.

  logic [1:0]      passed_q;
  logic [1:0][7:0] address_q;
  logic [1:0][7:0] last_index_q;
  logic            pop_bank_q;
  logic            pop_last;
  logic            pending_q;
  logic            pending_bank_q;
  logic            pending_last_q;
  logic            returning;

  assign pop_last   = (address_q[pop_bank_q] == last_index_q[pop_bank_q]);
  assign word_ready = passed_q[pop_bank_q];
  assign returning  = advance && pending_q && pending_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_bank_q     <= 1'b0;
      pending_q      <= 1'b0;
      pending_bank_q <= 1'b0;
      pending_last_q <= 1'b0;
    end else begin
      if (pop && pop_last) begin
        pop_bank_q <= !pop_bank_q;
      end
      if (advance) begin
        pending_q <= pop;
      end
      if (pop) begin
        pending_bank_q <= pop_bank_q;
        pending_last_q <= pop_last;
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0] pass;
  logic [1:0] give_back;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic fill_here;

    assign fill_here         = accept && (fill_bank_q == 1'(bank));
    assign bank_write[bank]  = beat_q && (beat_bank_q == 1'(bank));
    assign bank_read[bank]   = pop && (pop_bank_q == 1'(bank));
    assign pass[bank]        = bank_write[bank] && beat_last_q;
    assign give_back[bank]   = returning && (pending_bank_q == 1'(bank));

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

        if (fill_here) begin
          address_q[bank] <= fill_count_q;
        end else if (pass[bank]) begin
          address_q[bank] <= 8'd0;
        end else if (bank_read[bank]) begin
          address_q[bank] <= address_q[bank] + 8'd1;
        end

        if (pass[bank]) begin
          last_index_q[bank] <= address_q[bank];
        end
      end
    end
  end

  assign bank_address    = address_q;
  assign bank_write_data = beat_data_q;

  // ==========================================================================
  // Stream word register
  // ==========================================================================

  logic        stream_clk;
  logic [31:0] stream_word_q;

  alc_clock_gate u_stream_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance && pending_q),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_word_q <= 32'd0;
    end else begin
      stream_word_q <= bank_read_data[pending_bank_q];
    end
  end

  assign stream_word = stream_word_q;

  // ==========================================================================
  // Ready
  // ==========================================================================
  // The next beat goes to the bank that the fill points at after this edge,
  // which must still belong to the stream side after this edge.

  logic       fill_bank_next;
  logic [1:0] passed_next;

  assign fill_bank_next = fill_bank_q ^ (accept && fill_last);
  assign passed_next    = (passed_q | pass) & ~give_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_ready_q <= 1'b0;
    end else begin
      sin_ready_q <= ports_open_next && !passed_next[fill_bank_next];
    end
  end

  assign sin_ready = sin_ready_q;

endmodule
