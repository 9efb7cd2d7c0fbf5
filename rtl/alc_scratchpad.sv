// ----------------------------------------------------------------------------
// alc_scratchpad.sv  Scratchpad pointers, bank access and data register
// ----------------------------------------------------------------------------

module alc_scratchpad (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0][8:0]  lower,
  input  logic [1:0][8:0]  upper,

  input  logic             advance,
  input  logic [1:0]       read,
  input  logic [1:0]       write,
  input  logic [1:0][15:0] write_halfword,
  input  logic [1:0]       pointer_load,
  input  logic [1:0][8:0]  pointer_value,

  output logic [15:0]      data,
  output logic             conflict_event,

  output logic [1:0]       bank_write,
  output logic [1:0]       bank_read,
  output logic [1:0][7:0]  bank_address,
  output logic [1:0][31:0] bank_write_data,
  output logic [1:0][31:0] bank_write_mask,
  input  logic [1:0][31:0] bank_read_data
);

  // ==========================================================================
  // Pointers and bank access
  // ==========================================================================
  // A read and a write on one bank form a single access. The SRAM writes
  // through, so the read returns the halfword just written.

  logic [1:0][8:0] pointer_q;
  logic [1:0]      collision;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       access;
    logic [8:0] pointer_next;

    assign access       = read[bank] || write[bank];
    assign pointer_next = (pointer_q[bank] == upper[bank]) ? lower[bank] : pointer_q[bank] + 9'd1;
    assign collision[bank] = read[bank] && write[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q[bank] <= 9'd0;
      end else if (pointer_load[bank]) begin
        pointer_q[bank] <= pointer_value[bank];
      end else if (access) begin
        pointer_q[bank] <= pointer_next;
      end
    end

    assign bank_write[bank]      = write[bank];
    assign bank_read[bank]       = read[bank];
    assign bank_address[bank]    = pointer_q[bank][8:1];
    assign bank_write_data[bank] = {write_halfword[bank], write_halfword[bank]};
    assign bank_write_mask[bank] = pointer_q[bank][0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  assign conflict_event = |collision;

  // ==========================================================================
  // Data register
  // ==========================================================================
  // Loaded in the next executed cycle after the read from the SRAM output,
  // which holds until that bank is accessed again. The halfword select is
  // registered with the word.

  logic        pending_q;
  logic        pending_bank_q;
  logic        pending_half_q;
  logic        word_clk;
  logic [31:0] word_q;
  logic        half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q      <= 1'b0;
      pending_bank_q <= 1'b0;
      pending_half_q <= 1'b0;
    end else if (advance) begin
      pending_q <= |read;
      if (|read) begin
        pending_bank_q <= read[1];
        pending_half_q <= read[1] ? pointer_q[1][0] : pointer_q[0][0];
      end
    end
  end

  alc_clock_gate u_word_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (advance && pending_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= 32'd0;
      half_q <= 1'b0;
    end else begin
      word_q <= bank_read_data[pending_bank_q];
      half_q <= pending_half_q;
    end
  end

  assign data = half_q ? word_q[31:16] : word_q[15:0];

endmodule
