// ----------------------------------------------------------------------------
// alc_regfile.sv  Flop register file with ALU bypass on the read port
// ----------------------------------------------------------------------------

module alc_regfile
  import alc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [SPEC_BITS-1:0] read_specifier,
  input  logic                 bypass_alu0,
  input  logic                 bypass_alu1,
  input  logic [DATA_BITS-1:0] alu0_result,
  input  logic [DATA_BITS-1:0] alu1_result,
  output logic [DATA_BITS-1:0] read_data,

  input  logic                 write_enable,
  input  logic [SPEC_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0] write_data
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [RF_DEPTH-1:0][DATA_BITS-1:0] entry;

  for (genvar index = 0; index < RF_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] value_q;

    alc_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (write_enable && write_address == SPEC_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= write_data;
      end
    end

    assign entry[index] = value_q;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [DATA_BITS-1:0] stored;
  logic                 keep_stored;

  always_comb begin
    stored = '0;
    for (int index = 0; index < RF_DEPTH; index++) begin
      if (read_specifier == SPEC_BITS'(index)) begin
        stored = entry[index];
      end
    end
  end

  // The selects are one-hot and settle early, so the result buses pass
  // through a single AND-OR level on their way to the operand registers.
  assign keep_stored = !(bypass_alu0 || bypass_alu1);
  assign read_data   = ({DATA_BITS{bypass_alu0}} & alu0_result)
                     | ({DATA_BITS{bypass_alu1}} & alu1_result)
                     | ({DATA_BITS{keep_stored}} & stored);

endmodule
