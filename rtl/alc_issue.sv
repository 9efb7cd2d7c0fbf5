// ----------------------------------------------------------------------------
// alc_issue.sv  VLIW port register, word queue, issue register and stall
// ----------------------------------------------------------------------------

module alc_issue
  import alc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ports_open,
  input  logic                 ports_open_next,

  input  logic                 vliw_valid,
  input  logic [WORD_BITS-1:0] vliw_word,
  output logic                 vliw_stall,

  input  logic                 advance,
  output logic                 issue_valid,
  output logic [WORD_BITS-1:0] issue_word
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STALL_LEVEL = 3;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                 port_valid;
  logic                 port_valid_q;
  logic [WORD_BITS-1:0] port_word_q;

  assign port_valid = vliw_valid && ports_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_word_q  <= '0;
    end else begin
      port_valid_q <= port_valid;
      port_word_q  <= vliw_word;
    end
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] queue_count_q;
  logic [2:0] queue_count_next;
  logic       queue_empty;
  logic       issue_valid_q;
  logic       issue_free;
  logic       issue_load;
  logic       issue_from_queue;
  logic       queue_write;

  assign queue_empty      = (queue_count_q == 3'd0);
  assign issue_free       = !issue_valid_q || advance;
  assign issue_load       = issue_free && (!queue_empty || port_valid_q);
  assign issue_from_queue = issue_free && !queue_empty;
  assign queue_write      = port_valid_q && !(issue_free && queue_empty);
  assign queue_count_next = queue_count_q + {2'd0, queue_write} - {2'd0, issue_from_queue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      queue_count_q   <= 3'd0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (issue_from_queue) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue_word;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word_q;

    alc_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (queue_write && write_pointer_q == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= port_word_q;
      end
    end

    assign queue_word[index] = word_q;
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================
  // The datapath decodes its register reads and bypass selects from this
  // register, so the word must come straight from flops.

  logic                 issue_clk;
  logic [WORD_BITS-1:0] issue_word_q;

  alc_clock_gate u_issue_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word_q <= '0;
    end else if (queue_empty) begin
      issue_word_q <= port_word_q;
    end else begin
      issue_word_q <= queue_word[read_pointer_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else if (issue_free) begin
      issue_valid_q <= issue_load;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_word  = issue_word_q;

  // ==========================================================================
  // Stall
  // ==========================================================================
  // Raised when three or more taken words wait for the issue register at the
  // end of the cycle, which leaves room for the one word that the sequencer
  // can still send after it.

  logic [2:0] waiting_next;
  logic       vliw_stall_q;

  assign waiting_next = queue_count_next + {2'd0, port_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vliw_stall_q <= 1'b1;
    end else begin
      vliw_stall_q <= !ports_open_next || (waiting_next >= 3'(STALL_LEVEL));
    end
  end

  assign vliw_stall = vliw_stall_q;

endmodule
