// ----------------------------------------------------------------------------
// alc_control.sv  Freeze decode and memory requests of the issued word
// ----------------------------------------------------------------------------

module alc_control
  import alc_pkg::*;
(
  input  logic       issue_valid,
  input  logic [1:0] memory_op,
  input  logic       out_due,
  input  logic       inbound_ready,
  input  logic       outbound_ready,

  output logic       advance,
  output logic       pop,
  output logic [1:0] spad_read
);

  // Freeze causes
  logic pop_starved;
  logic out_blocked;

  assign pop_starved = (memory_op == MEM_POP) && !inbound_ready;
  assign out_blocked = out_due && !outbound_ready;
  assign advance     = issue_valid && !pop_starved && !out_blocked;

  // Requests of executed cycles only
  assign pop          = advance && (memory_op == MEM_POP);
  assign spad_read[0] = advance && (memory_op == MEM_SPRD0);
  assign spad_read[1] = advance && (memory_op == MEM_SPRD1);

endmodule
