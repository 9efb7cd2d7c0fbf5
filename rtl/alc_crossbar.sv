// ----------------------------------------------------------------------------
// alc_crossbar.sv  Write crossbar with fixed source priority
// ----------------------------------------------------------------------------

module alc_crossbar
  import alc_pkg::*;
(
  input  logic                                    advance,

  input  logic [SOURCE_COUNT-1:0]                 request,
  input  logic [SOURCE_COUNT-1:0][3:0]            destination,
  input  logic [SOURCE_COUNT-1:0][SPEC_BITS-1:0]  address,
  input  logic [SOURCE_COUNT-1:0][DATA_BITS-1:0]  data,

  output logic [RF_COUNT-1:0]                     file_write,
  output logic [RF_COUNT-1:0][SPEC_BITS-1:0]      file_address,
  output logic [RF_COUNT-1:0][DATA_BITS-1:0]      file_data,
  output logic [RF_COUNT-1:0]                     alu0_owns_file,
  output logic [RF_COUNT-1:0]                     alu1_owns_file,

  output logic                                    out_due,
  output logic                                    out_write,
  output logic [DATA_BITS-1:0]                    out_data,
  output logic                                    sp0_write,
  output logic [DATA_BITS-1:0]                    sp0_data,
  output logic                                    sp1_write,
  output logic [DATA_BITS-1:0]                    sp1_data,
  output logic                                    sp0_pointer_load,
  output logic [8:0]                              sp0_pointer_value,
  output logic                                    sp1_pointer_load,
  output logic [8:0]                              sp1_pointer_value,
  output logic                                    conflict
);

  localparam int CODES = 16;

  // ==========================================================================
  // Grants per destination code
  // ==========================================================================

  logic [CODES-1:1][SOURCE_COUNT-1:0] hit;
  logic [CODES-1:1][SOURCE_COUNT-1:0] grant;
  logic [CODES-1:1]                   taken;
  logic [CODES-1:1]                   dropped;

  always_comb begin
    for (int code = 1; code < CODES; code++) begin
      logic higher;

      higher = 1'b0;
      for (int source = 0; source < SOURCE_COUNT; source++) begin
        hit[code][source]   = request[source] && destination[source] == 4'(code);
        grant[code][source] = hit[code][source] && !higher;
        higher              = higher || hit[code][source];
      end
      taken[code]   = higher;
      dropped[code] = hit[code] != grant[code];
    end
  end

  // ==========================================================================
  // Routed data and address
  // ==========================================================================

  logic [DEST_SP1:1][DATA_BITS-1:0]          routed_data;
  logic [DEST_DIV_B:1][SPEC_BITS-1:0]        routed_address;
  logic [DEST_SP1PTR:DEST_SP0PTR][8:0]       routed_pointer;

  always_comb begin
    routed_data    = '0;
    routed_address = '0;
    routed_pointer = '0;
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      for (int code = 1; code <= int'(DEST_SP1); code++) begin
        routed_data[code] = routed_data[code] | ({DATA_BITS{grant[code][source]}} & data[source]);
      end
      for (int code = 1; code <= int'(DEST_DIV_B); code++) begin
        routed_address[code] = routed_address[code] | ({SPEC_BITS{grant[code][source]}} & address[source]);
      end
      for (int code = int'(DEST_SP0PTR); code <= int'(DEST_SP1PTR); code++) begin
        routed_pointer[code] = routed_pointer[code] | ({9{grant[code][source]}} & data[source][8:0]);
      end
    end
  end

  // ==========================================================================
  // Register files
  // ==========================================================================

  for (genvar file = 0; file < RF_COUNT; file++) begin : g_file
    localparam int CODE = int'(DEST_ALU0_A) + file;

    assign file_write[file]     = advance && taken[CODE];
    assign file_address[file]   = routed_address[CODE];
    assign file_data[file]      = routed_data[CODE];
    assign alu0_owns_file[file] = grant[CODE][SOURCE_ALU0];
    assign alu1_owns_file[file] = grant[CODE][SOURCE_ALU1];
  end

  // ==========================================================================
  // Outbound stream and scratchpad
  // ==========================================================================

  assign out_due           = taken[DEST_OUT];
  assign out_write         = advance && taken[DEST_OUT];
  assign out_data          = routed_data[DEST_OUT];
  assign sp0_write         = advance && taken[DEST_SP0];
  assign sp0_data          = routed_data[DEST_SP0];
  assign sp1_write         = advance && taken[DEST_SP1];
  assign sp1_data          = routed_data[DEST_SP1];
  assign sp0_pointer_load  = advance && taken[DEST_SP0PTR];
  assign sp0_pointer_value = routed_pointer[DEST_SP0PTR];
  assign sp1_pointer_load  = advance && taken[DEST_SP1PTR];
  assign sp1_pointer_value = routed_pointer[DEST_SP1PTR];
  assign conflict          = advance && |dropped;

endmodule
