// ----------------------------------------------------------------------------
// alc_sram_256x32.sv  Single-port 256 x 32 SRAM with bit mask
// ----------------------------------------------------------------------------

module alc_sram_256x32 (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  // A write with read also high returns the written word (write-through).
  // A_DLY must be tied high, and the BIST port is held inactive.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        (write_mask),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
