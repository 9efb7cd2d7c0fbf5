// ----------------------------------------------------------------------------
// alc_cluster.sv  Arithmetic cluster top level
// ----------------------------------------------------------------------------

module alc_cluster
  import alc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,

  input  logic                   vliw_valid,
  input  logic [WORD_BITS-1:0]   vliw_word,
  output logic                   vliw_stall,

  input  logic                   sin_valid,
  input  logic [31:0]            sin_data,
  output logic                   sin_ready,

  output logic                   sout_valid,
  output logic [31:0]            sout_data,
  input  logic                   sout_ready,

  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset_n;
  logic ring_reset_n;
  logic ring_reset_clk_n;
  logic ports_open;
  logic ports_open_next;
  logic settings_reload;

  alc_reset u_reset (
    .clk              (clk),
    .clk_ring         (clk_ring),
    .rst_n            (rst_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (test_mode),
    .reset_n          (reset_n),
    .ring_reset_n     (ring_reset_n),
    .ring_reset_clk_n (ring_reset_clk_n),
    .ports_open       (ports_open),
    .ports_open_next  (ports_open_next),
    .settings_reload  (settings_reload)
  );

  // ==========================================================================
  // Register ring and settings in use
  // ==========================================================================

  logic [FLAG_COUNT-1:0] flags;
  logic [FLAG_COUNT-1:0] flag_clear;
  logic [RING_BITS-1:0]  ring_settings;
  logic                  ring_toggle;
  logic [1:0][8:0]       spad_lower;
  logic [1:0][8:0]       spad_upper;
  logic [7:0]            in_threshold;
  logic [7:0]            out_threshold;
  logic [15:0]           in_frame;
  logic [15:0]           out_frame;

  alc_ring u_ring (
    .clk_ring     (clk_ring),
    .ring_reset_n (ring_reset_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .flags        (flags),
    .settings     (ring_settings),
    .toggle       (ring_toggle)
  );

  alc_settings u_settings (
    .clk           (clk),
    .rst_n         (reset_n),
    .ring_reset_n  (ring_reset_clk_n),
    .scan_en       (scan_en),
    .ring_settings (ring_settings),
    .ring_toggle   (ring_toggle),
    .reload        (settings_reload),
    .sp0_lower     (spad_lower[0]),
    .sp0_upper     (spad_upper[0]),
    .sp1_lower     (spad_lower[1]),
    .sp1_upper     (spad_upper[1]),
    .in_threshold  (in_threshold),
    .out_threshold (out_threshold),
    .in_frame      (in_frame),
    .out_frame     (out_frame),
    .flag_clear    (flag_clear)
  );

  // ==========================================================================
  // Issue and freeze
  // ==========================================================================

  logic                 issue_valid;
  logic [WORD_BITS-1:0] issue_word;
  logic                 advance;
  logic                 pop;
  logic [1:0]           spad_read;
  logic                 out_due;
  logic                 inbound_ready;
  logic                 outbound_ready;

  alc_issue u_issue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .ports_open      (ports_open),
    .ports_open_next (ports_open_next),
    .vliw_valid      (vliw_valid),
    .vliw_word       (vliw_word),
    .vliw_stall      (vliw_stall),
    .advance         (advance),
    .issue_valid     (issue_valid),
    .issue_word      (issue_word)
  );

  alc_control u_control (
    .issue_valid    (issue_valid),
    .memory_op      (issue_word[MEM_LSB +: 2]),
    .out_due        (out_due),
    .inbound_ready  (inbound_ready),
    .outbound_ready (outbound_ready),
    .advance        (advance),
    .pop            (pop),
    .spad_read      (spad_read)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [31:0]      stream_word;
  logic [15:0]      spad_data;
  logic             out_write;
  logic [15:0]      out_data;
  logic [1:0]       sp_write;
  logic [1:0][15:0] sp_data;
  logic [1:0]       sp_pointer_load;
  logic [1:0][8:0]  sp_pointer_value;
  logic             overflow_event;
  logic             divide_by_zero_event;
  logic             conflict_event;
  logic             spad_conflict;

  alc_datapath u_datapath (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .issue_word           (issue_word),
    .advance              (advance),
    .stream_word          (stream_word),
    .spad_data            (spad_data),
    .out_due              (out_due),
    .out_write            (out_write),
    .out_data             (out_data),
    .sp0_write            (sp_write[0]),
    .sp0_data             (sp_data[0]),
    .sp1_write            (sp_write[1]),
    .sp1_data             (sp_data[1]),
    .sp0_pointer_load     (sp_pointer_load[0]),
    .sp0_pointer_value    (sp_pointer_value[0]),
    .sp1_pointer_load     (sp_pointer_load[1]),
    .sp1_pointer_value    (sp_pointer_value[1]),
    .overflow_event       (overflow_event),
    .divide_by_zero_event (divide_by_zero_event),
    .conflict_event       (conflict_event)
  );

  alc_flags u_flags (
    .clk                  (clk),
    .rst_n                (reset_n),
    .overflow_event       (overflow_event),
    .divide_by_zero_event (divide_by_zero_event),
    .conflict_event       (conflict_event || spad_conflict),
    .clear                (flag_clear),
    .flags                (flags)
  );

  // ==========================================================================
  // Inbound stream
  // ==========================================================================

  logic [1:0]       ibuf_write;
  logic [1:0]       ibuf_read;
  logic [1:0][7:0]  ibuf_address;
  logic [31:0]      ibuf_write_data;
  logic [1:0][31:0] ibuf_read_data;

  alc_inbound u_inbound (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .ports_open_next (ports_open_next),
    .sin_valid       (sin_valid),
    .sin_data        (sin_data),
    .sin_ready       (sin_ready),
    .threshold       (in_threshold),
    .frame           (in_frame),
    .advance         (advance),
    .pop             (pop),
    .word_ready      (inbound_ready),
    .stream_word     (stream_word),
    .bank_write      (ibuf_write),
    .bank_read       (ibuf_read),
    .bank_address    (ibuf_address),
    .bank_write_data (ibuf_write_data),
    .bank_read_data  (ibuf_read_data)
  );

  alc_sram_256x32 u_ibuf0 (
    .clk        (clk),
    .write      (ibuf_write[0]),
    .read       (ibuf_read[0]),
    .address    (ibuf_address[0]),
    .write_data (ibuf_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (ibuf_read_data[0])
  );

  alc_sram_256x32 u_ibuf1 (
    .clk        (clk),
    .write      (ibuf_write[1]),
    .read       (ibuf_read[1]),
    .address    (ibuf_address[1]),
    .write_data (ibuf_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (ibuf_read_data[1])
  );

  // ==========================================================================
  // Outbound stream
  // ==========================================================================

  logic [1:0]       obuf_write;
  logic [1:0]       obuf_read;
  logic [1:0][7:0]  obuf_address;
  logic [31:0]      obuf_write_data;
  logic [1:0][31:0] obuf_read_data;

  alc_outbound u_outbound (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .threshold       (out_threshold),
    .frame           (out_frame),
    .out_write       (out_write),
    .out_data        (out_data),
    .bank_ready      (outbound_ready),
    .sout_valid      (sout_valid),
    .sout_data       (sout_data),
    .sout_ready      (sout_ready),
    .bank_write      (obuf_write),
    .bank_read       (obuf_read),
    .bank_address    (obuf_address),
    .bank_write_data (obuf_write_data),
    .bank_read_data  (obuf_read_data)
  );

  alc_sram_256x32 u_obuf0 (
    .clk        (clk),
    .write      (obuf_write[0]),
    .read       (obuf_read[0]),
    .address    (obuf_address[0]),
    .write_data (obuf_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (obuf_read_data[0])
  );

  alc_sram_256x32 u_obuf1 (
    .clk        (clk),
    .write      (obuf_write[1]),
    .read       (obuf_read[1]),
    .address    (obuf_address[1]),
    .write_data (obuf_write_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (obuf_read_data[1])
  );

  // ==========================================================================
  // Scratchpad
  // ==========================================================================

  logic [1:0]       spad_write;
  logic [1:0]       spad_bank_read;
  logic [1:0][7:0]  spad_address;
  logic [1:0][31:0] spad_write_data;
  logic [1:0][31:0] spad_write_mask;
  logic [1:0][31:0] spad_read_data;

  alc_scratchpad u_scratchpad (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lower           (spad_lower),
    .upper           (spad_upper),
    .advance         (advance),
    .read            (spad_read),
    .write           (sp_write),
    .write_halfword  (sp_data),
    .pointer_load    (sp_pointer_load),
    .pointer_value   (sp_pointer_value),
    .data            (spad_data),
    .conflict_event  (spad_conflict),
    .bank_write      (spad_write),
    .bank_read       (spad_bank_read),
    .bank_address    (spad_address),
    .bank_write_data (spad_write_data),
    .bank_write_mask (spad_write_mask),
    .bank_read_data  (spad_read_data)
  );

  alc_sram_256x32 u_spad0 (
    .clk        (clk),
    .write      (spad_write[0]),
    .read       (spad_bank_read[0]),
    .address    (spad_address[0]),
    .write_data (spad_write_data[0]),
    .write_mask (spad_write_mask[0]),
    .read_data  (spad_read_data[0])
  );

  alc_sram_256x32 u_spad1 (
    .clk        (clk),
    .write      (spad_write[1]),
    .read       (spad_bank_read[1]),
    .address    (spad_address[1]),
    .write_data (spad_write_data[1]),
    .write_mask (spad_write_mask[1]),
    .read_data  (spad_read_data[1])
  );

endmodule
